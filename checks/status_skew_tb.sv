// Engine status crossing under skew

`timescale 1ns / 1ps

module status_skew_tb;

  import eps_pkg::*;

  localparam realtime RING_PERIOD_NS = 40.0;
  localparam realtime TCK_PERIOD_NS = 50.0;
  localparam realtime CLK_FIRST_RISE_NS = 0.37;

  // Engine states, which the STATUS field [3:2] shows in the same code
  localparam logic [1:0] ENGINE_STOPPED = 2'b00;
  localparam logic [1:0] ENGINE_RUNNING = 2'b01;
  localparam logic [1:0] ENGINE_STOPPING = 2'b11;

  // Engine bits at the input of the core state synchronizer
  localparam int RUNNING_BIT = 3;
  localparam int STOPPING_BIT = 2;

  // STATUS bits
  localparam logic [31:0] BUSY = 32'h01;
  localparam logic [31:0] READY = 32'h02;
  localparam logic [31:0] ENGINE_FIELD = 32'h0C;
  localparam logic [31:0] KERNEL_VALID = 32'h10;
  localparam logic [31:0] CORE_RESET = 32'h40;
  localparam logic [31:0] IN_FLIGHT = 32'h80;

  // Pulse of the runs, in samples
  // The first width keeps the engine stopping for 128 cycles, far longer
  // than the status lag, and each step adds one cycle to the stop.
  localparam longint PULSE_PERIOD = 8192;
  localparam longint FIRST_WIDTH = 2048;
  localparam longint WIDTH_STEP = 16;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic tck = 1'b0;
  logic rst_n;
  logic ring_rst_n;
  logic trst_n;
  logic start = 1'b0;
  logic [7:0] ring_in_data = 8'h00;
  logic ring_in_valid = 1'b0;
  logic [LANES*SAMPLE_BITS-1:0] dac_data;
  logic [7:0] ring_out_data;
  logic ring_out_valid;
  logic tdo;
  logic [7:0] scan_out;

  riomar_eps dut (
    .clk(clk),
    .rst_n(rst_n),
    .start(start),
    .dac_data(dac_data),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .ring_in_data(ring_in_data),
    .ring_in_valid(ring_in_valid),
    .ring_out_data(ring_out_data),
    .ring_out_valid(ring_out_valid),
    .tck(tck),
    .trst_n(trst_n),
    .tms(1'b1),
    .tdi(1'b0),
    .tdo(tdo),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(8'h00),
    .scan_out(scan_out)
  );

  `include "clock.svh"

  // Run the core clock at +period_ns, with the skew of +skew_ns
  real period_ns = 7.5;
  real skew_ns;
  realtime lag_window;
  int steps;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    skew_ns = period_ns - 0.1;
    void'($value$plusargs("skew_ns=%f", skew_ns));
    lag_window = 3.0 * RING_PERIOD_NS + 2.0 * period_ns;
    steps = int'($ceil(RING_PERIOD_NS / period_ns)) + 2;
    status_skew_pkg::lag_ns = skew_ns;
    run_clock(clk, CLK_FIRST_RISE_NS, period_ns / 2.0);
  end

  // The ring clock rises an odd number of picoseconds after the core clock,
  // so that no rising edges meet at any core period of whole even
  // picoseconds. The edges are still watched below.
  initial run_clock(ring_clk, 1.931, RING_PERIOD_NS / 2.0);
  initial run_clock(tck, 3.11, TCK_PERIOD_NS / 2.0);

  realtime clk_rose_at = -1.0;
  realtime ring_rose_at = -1.0;
  int coincident_edges = 0;

  always @(posedge clk) begin
    clk_rose_at = $realtime;
    if (ring_rose_at == $realtime) coincident_edges++;
  end

  always @(posedge ring_clk) begin
    ring_rose_at = $realtime;
    if (clk_rose_at == $realtime) coincident_edges++;
  end

  // What the run is doing, for the reports
  string late_name = "no bit";
  string stop_kind = "stop";
  longint width = FIRST_WIDTH;

  function automatic string state_name(logic [1:0] state);
    case (state)
      ENGINE_STOPPED: return "stopped";
      ENGINE_RUNNING: return "running";
      ENGINE_STOPPING: return "stopping";
      default: return $sformatf("invalid (%b)", state);
    endcase
  endfunction

  task automatic give_verdict(string verdict);
    $display("status skew: %s", verdict);
    $finish;
  endtask

  task automatic bench_error(string reason);
    $error("status skew: bench error at %0.3f ns, %s", $realtime, reason);
    give_verdict($sformatf("FAIL bench error, %s", reason));
  endtask

  // Engine state history
  logic [1:0] engine_state;
  logic [1:0] previous_state = 2'bxx;
  realtime left_at [4] = '{default: -1.0e9};

  assign engine_state = dut.u_start.state;

  function automatic bit held_within(logic [1:0] state, realtime window);
    return engine_state === state || left_at[state] >= $realtime - window;
  endfunction

  // Judge the field that a STATUS read would take at every ring edge
  bit judging = 1'b0;
  longint edges_judged = 0;
  longint edges_failed = 0;

  always @(posedge ring_clk) begin
    logic [1:0] shown;
    string held;
    shown = dut.u_ring_node.status[3:2];
    if (judging) begin
      edges_judged++;
      if ($isunknown(shown) || shown == 2'b10 || !held_within(shown, lag_window)) begin
        edges_failed++;
        held = "";
        foreach (left_at[state]) begin
          if (state != 2 && held_within(2'(state), lag_window))
            held = {held, held == "" ? "" : " or ", state_name(2'(state))};
        end
        if (edges_failed <= 20) begin
          $error("status skew: FAIL at %0.3f ns STATUS[3:2] = %b reads %s, but the engine was %s within %0.3f ns %s",
                 $realtime, shown, state_name(shown), held, lag_window,
                 $sformatf("(%s %0.3f ns late, %s, width %0d samples)", late_name, skew_ns, stop_kind, width));
        end
      end
    end
  end

  // Note each stop end and whether a ring edge took the late bit in flight
  int stop_ends [2];
  int covered_ends [2];

  task automatic watch_stop_end();
    realtime ended;
    int edges_before;
    int phase;
    bit covered;
    string kind;
    string late;
    longint stop_width;
    ended = $realtime;
    edges_before = status_skew_pkg::late_edges;
    phase = status_skew_pkg::lag_bit == RUNNING_BIT ? 0 : 1;
    kind = stop_kind;
    late = late_name;
    stop_width = width;
    #(4.0 * period_ns);
    covered = status_skew_pkg::late_edges > edges_before;
    stop_ends[phase]++;
    if (covered) covered_ends[phase]++;
    $display("status skew: %s, %s late, width %0d samples, stop ended at %0.3f ns, %s", kind, late, stop_width, ended,
             covered ? "a ring edge took the late bit in flight" : "no ring edge in the skew window");
  endtask

  always @(engine_state) begin
    if (!$isunknown(previous_state)) left_at[previous_state] = $realtime;
    if (judging && previous_state === ENGINE_STOPPING && engine_state !== ENGINE_STOPPING) begin
      fork
        watch_stop_end();
      join_none
    end
    previous_state = engine_state;
  end

  // Ring frames
  // A frame is sent on consecutive ring edges and comes back on ring_out six
  // edges after each byte. The field shown at the edge that takes the
  // address byte is kept, so that a STATUS read also checks the judge.
  task automatic ring_frame(logic write, logic [7:0] address, logic [31:0] value, output logic [7:0] header,
                            output logic [31:0] data, output logic [1:0] field_at_address);
    logic [7:0] bytes [6];
    logic [7:0] returned [6];
    int waited;
    bytes = '{{RING_NODE, write, 3'b000}, address, value[7:0], value[15:8], value[23:16], value[31:24]};
    for (int index = 0; index < 6; index++) begin
      @(negedge ring_clk);
      ring_in_valid = 1'b1;
      ring_in_data = bytes[index];
      @(posedge ring_clk);
      if (index == 1) field_at_address = dut.u_ring_node.status[3:2];
    end
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_in_data = 8'h00;

    // take the returned frame
    waited = 0;
    do begin
      @(posedge ring_clk);
      waited++;
    end while (ring_out_valid !== 1'b1 && waited < 12);
    for (int index = 0; index < 6; index++) begin
      if (index > 0) @(posedge ring_clk);
      if (ring_out_valid !== 1'b1) bench_error($sformatf("frame to %02h did not come back whole", address));
      returned[index] = ring_out_data;
    end
    header = returned[0];
    data = {returned[5], returned[4], returned[3], returned[2]};
    if (returned[1] !== address) bench_error($sformatf("frame to %02h came back with address %02h", address, returned[1]));
    if (header[2] !== 1'b1 || header[1] !== 1'b0)
      bench_error($sformatf("frame to %02h came back with header %02h, not served or refused", address, header));
  endtask

  task automatic ring_write(logic [7:0] address, logic [31:0] value);
    logic [7:0] header;
    logic [31:0] data;
    logic [1:0] field;
    ring_frame(1'b1, address, value, header, data, field);
  endtask

  task automatic read_status(output logic [31:0] status);
    logic [7:0] header;
    logic [1:0] field;
    ring_frame(1'b0, REG_STATUS, 32'h0, header, status, field);
    if (!$isunknown(field) && status[3:2] !== field)
      bench_error($sformatf("STATUS read %08h, while the field at its address edge was %b", status, field));
  endtask

  task automatic wait_status(logic [31:0] mask, logic [31:0] value, int limit, string what);
    logic [31:0] status;
    for (int poll = 0; poll < limit; poll++) begin
      read_status(status);
      if ((status & mask) === value) return;
    end
    bench_error($sformatf("no %s after %0d STATUS reads, last %08h", what, limit, status));
  endtask

  // Engine control
  task automatic wait_engine(logic [1:0] state, int cycles, string what);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      if (engine_state === state) return;
      @(negedge clk);
    end
    bench_error($sformatf("engine not %s %s after %0d cycles", state_name(state), what, cycles));
  endtask

  task automatic commit_width();
    logic [TIME_BITS-1:0] value;
    value = TIME_BITS'(width) << FRACTION_BITS;
    ring_write(REG_WIDTH_LOW, value[31:0]);
    ring_write(REG_WIDTH_HIGH, 32'(value[TIME_BITS-1:32]));
    ring_write(REG_COMMIT, 32'h0);
    wait_status(BUSY | READY | IN_FLIGHT, READY, 40, "ready after the commit");
  endtask

  task automatic set_kernel_valid();
    ring_write(REG_CONTROL, 32'h2);
    wait_status(KERNEL_VALID | IN_FLIGHT, KERNEL_VALID, 20, "kernel valid");
  endtask

  task automatic start_by_pin();
    @(negedge clk);
    start = 1'b1;
    @(negedge clk);
    start = 1'b0;
    wait_engine(ENGINE_RUNNING, 4, "after the start pin");
  endtask

  // Wait for the ring edge of the next sixteen that comes soonest after a
  // core edge, so that every stop request crosses at the same phase and a
  // step of the width moves the stop end by exactly one core cycle
  task automatic align_to_core_clock();
    realtime phase;
    realtime best_phase;
    int best_edge;
    @(posedge ring_clk);
    best_phase = period_ns;
    best_edge = 1;
    for (int edge_index = 1; edge_index <= 16; edge_index++) begin
      phase = $realtime + edge_index * RING_PERIOD_NS - CLK_FIRST_RISE_NS;
      phase = phase - period_ns * $floor(phase / period_ns);
      if (phase < best_phase - 0.001) begin
        best_phase = phase;
        best_edge = edge_index;
      end
    end
    repeat (best_edge - 1) @(posedge ring_clk);
  endtask

  task automatic request_stop();
    align_to_core_clock();
    ring_write(REG_CONTROL, 32'h1);
    wait_engine(ENGINE_STOPPING, 100, "after CONTROL stop");
  endtask

  // Stop, and start again in the first cycle after the stop ends
  task automatic stop_with_quick_restart();
    int cycles;
    stop_kind = "stop with a quick restart";
    request_stop();
    cycles = 0;
    @(negedge clk);
    while (!(engine_state === ENGINE_STOPPING && dut.u_start.flush_last === 1'b1)) begin
      @(negedge clk);
      if (++cycles > 1000) bench_error("the stop did not reach its last cycle");
    end
    start = 1'b1;
    @(negedge clk);
    start = 1'b0;
    if (engine_state !== ENGINE_STOPPED) bench_error("the stop did not end at the quick restart");
    @(negedge clk);
    if (engine_state !== ENGINE_RUNNING) bench_error("the quick restart was not taken in the first stopped cycle");
    wait_status(IN_FLIGHT, 32'h0, 20, "end of the stop request");
  endtask

  task automatic stop_and_wait();
    stop_kind = "stop";
    request_stop();
    wait_status(ENGINE_FIELD | IN_FLIGHT, 32'h0, 40, "stopped engine");
    wait_engine(ENGINE_STOPPED, 1, "when STATUS shows it stopped");
  endtask

  // Assert the core reset while stopping, a step of core periods after a
  // point half the skew before a ring edge
  task automatic reset_while_stopping(int step);
    realtime since_clock;
    stop_kind = "core reset while stopping";
    request_stop();
    #(lag_window);
    align_to_core_clock();
    @(posedge ring_clk);
    #(RING_PERIOD_NS - skew_ns / 2.0 + step * period_ns);

    // keep clear of the core clock edge
    since_clock = $realtime - clk_rose_at;
    if (since_clock < 0.05 || since_clock > period_ns - 0.05) #0.1;

    if (engine_state !== ENGINE_STOPPING) bench_error("the engine was no longer stopping at the core reset");
    rst_n = 1'b0;
    repeat (8) @(negedge clk);
    rst_n = 1'b1;
    wait_status(CORE_RESET | BUSY | READY | IN_FLIGHT, READY, 40, "ready after the core reset");
    set_kernel_valid();
  endtask

  // Give up long after the last step
  initial begin
    #3_000_000.0;
    bench_error("no verdict after 3 ms");
  end

  initial begin
    logic [TIME_BITS-1:0] value;
    string config_text;
    #0.1;
    config_text = $sformatf("core clock %0.3f ns, ring clock %0.1f ns, tck %0.1f ns, skew %0.3f ns, lag window %0.3f ns",
                            period_ns, RING_PERIOD_NS, TCK_PERIOD_NS, skew_ns, lag_window);
    $display("status skew: %s, %0d steps of %0d samples from width %0d", config_text, steps, WIDTH_STEP, FIRST_WIDTH);
    if (status_skew_pkg::crossings != 1)
      bench_error($sformatf("%0d core state synchronizers found, expected 1", status_skew_pkg::crossings));

    // reset every domain
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    trst_n = 1'b0;
    #300.0;
    @(negedge clk);
    rst_n = 1'b1;
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    @(negedge tck);
    trst_n = 1'b1;
    repeat (4) @(negedge ring_clk);
    wait_status(CORE_RESET | READY | IN_FLIGHT, READY, 40, "ready after reset");
    judging = 1'b1;
    $display("status skew: reset done at %0.3f ns, judging every ring edge", $realtime);

    // load the pulse period, then the kernel valid flag
    value = TIME_BITS'(PULSE_PERIOD) << FRACTION_BITS;
    ring_write(REG_PERIOD_LOW, value[31:0]);
    ring_write(REG_PERIOD_HIGH, 32'(value[TIME_BITS-1:32]));
    ring_write(REG_DELAY_LOW, 32'h0);
    ring_write(REG_DELAY_HIGH, 32'h0);
    set_kernel_valid();

    // sweep the stop end over the ring period, with each engine bit late
    foreach (stop_ends[phase]) begin
      status_skew_pkg::lag_bit = phase == 0 ? RUNNING_BIT : STOPPING_BIT;
      late_name = phase == 0 ? "running" : "stopping";
      for (int step = 0; step < steps; step++) begin
        width = FIRST_WIDTH + step * WIDTH_STEP;
        $display("status skew: %s late by %0.3f ns, step %0d of %0d, width %0d samples, at %0.3f ns", late_name, skew_ns,
                 step + 1, steps, width, $realtime);
        commit_width();
        start_by_pin();
        stop_with_quick_restart();
        stop_and_wait();
        start_by_pin();
        reset_while_stopping(step);
      end
    end
    judging = 1'b0;
    status_skew_pkg::lag_bit = -1;
    #(8.0 * period_ns);

    // verdict
    if (edges_failed > 0) begin
      give_verdict($sformatf("FAIL %0d of %0d ring edges showed a state the engine was not in within the lag window, %s",
                             edges_failed, edges_judged, config_text));
    end
    for (int phase = 0; phase < 2; phase++) begin
      if (covered_ends[phase] == 0) begin
        $error("status skew: no stop end with the %s bit late had a ring edge inside the skew window",
               phase == 0 ? "running" : "stopping");
        give_verdict($sformatf("FAIL the skew window was never sampled with the %s bit late, %s",
                               phase == 0 ? "running" : "stopping", config_text));
      end
    end
    if (coincident_edges > 0) begin
      $error("status skew: %0d core and ring clock edges coincided", coincident_edges);
      give_verdict($sformatf("FAIL %0d clock edges coincided, %s", coincident_edges, config_text));
    end
    give_verdict($sformatf("PASS %0d ring edges judged, %0d of %0d stop ends sampled the skew window %s, %s",
                           edges_judged, covered_ends[0] + covered_ends[1], stop_ends[0] + stop_ends[1],
                           $sformatf("(running late %0d of %0d, stopping late %0d of %0d)", covered_ends[0], stop_ends[0],
                                     covered_ends[1], stop_ends[1]),
                           config_text));
  end

endmodule
