// Four-lane partition

module eps_part
  import eps_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst_n,
  input  logic                                  scan_en,
  input  logic                                  test_mode,
  input  logic [1:0]                            scan_in,
  output logic [1:0]                            scan_out,
  input  logic [1:0]                            cfg_part,
  input  logic                                  cfg_write,
  input  logic [3:0]                            cfg_addr,
  input  logic [TIME_BITS-1:0]                  cfg_data,
  input  logic                                  start_go,
  input  logic                                  start_stop,
  output logic [SPILL_SUMS*SPILL_OUT_BITS-1:0]  spill_out,
  input  logic [PART_LANES*SPILL_IN_BITS-1:0]   spill_in,
  output logic [PART_LANES*SAMPLE_BITS-1:0]     sample_out,
  input  logic                                  bist_enable,
  input  logic                                  bist_write,
  input  logic                                  bist_read,
  input  logic [7:0]                            bist_addr,
  input  logic [1:0]                            bist_data,
  input  logic                                  bist_invert,
  input  logic                                  bist_clear,
  output logic [PART_LANES-1:0]                 bist_fail
);

  // Chains are stitched in the layout
  assign scan_out = 2'b00;

  // Register the inputs
  logic [1:0]           part;
  logic                 cfg_write_in;
  logic [3:0]           cfg_addr_in;
  logic [TIME_BITS-1:0] cfg_data_in;
  logic                 go;
  logic                 stop;
  logic                 bist_enable_in;
  logic                 bist_write_in;
  logic                 bist_read_in;
  logic [7:0]           bist_addr_in;
  logic [1:0]           bist_data_in;
  logic                 bist_invert_in;
  logic                 bist_clear_in;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      part <= '0;
      cfg_write_in <= 1'b0;
      cfg_addr_in <= '0;
      cfg_data_in <= '0;
      go <= 1'b0;
      stop <= 1'b0;
      bist_enable_in <= 1'b0;
      bist_write_in <= 1'b0;
      bist_read_in <= 1'b0;
      bist_addr_in <= '0;
      bist_data_in <= '0;
      bist_invert_in <= 1'b0;
      bist_clear_in <= 1'b0;
    end else begin
      part <= cfg_part;
      cfg_write_in <= cfg_write;
      cfg_addr_in <= cfg_addr;
      cfg_data_in <= cfg_data;
      go <= start_go;
      stop <= start_stop;
      bist_enable_in <= bist_enable;
      bist_write_in <= bist_write;
      bist_read_in <= bist_read;
      bist_addr_in <= bist_addr;
      bist_data_in <= bist_data;
      bist_invert_in <= bist_invert;
      bist_clear_in <= bist_clear;
    end
  end

  // Configuration
  logic [TIME_BITS-1:0]                 pending_period;
  logic [TIME_BITS-1:0]                 pending_delay;
  logic [PART_LANES-1:0][TIME_BITS-1:0] pending_phase;
  logic [TIME_BITS-1:0]                 step;
  logic [TIME_BITS:0]                   step_minus_period;
  logic [TIME_BITS-1:0]                 width;
  logic                                 delay_small;
  logic [1:0]                           rise_shape;
  logic [1:0]                           fall_shape;
  logic [LEVEL_BITS-1:0]                level;
  logic [AMPLITUDE_BITS-1:0]            amplitude;
  logic                                 kernel_write;
  logic [7:0]                           kernel_address;
  logic [63:0]                          kernel_data;

  eps_part_cfg u_cfg (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .part(part),
    .write(cfg_write_in),
    .address(cfg_addr_in),
    .data(cfg_data_in),
    .load(go),
    .pending_period(pending_period),
    .pending_delay(pending_delay),
    .pending_phase(pending_phase),
    .step(step),
    .step_minus_period(step_minus_period),
    .width(width),
    .delay_small(delay_small),
    .rise_shape(rise_shape),
    .fall_shape(fall_shape),
    .level(level),
    .amplitude(amplitude),
    .kernel_write(kernel_write),
    .kernel_address(kernel_address),
    .kernel_data(kernel_data)
  );

  // Run and stop control
  // A stop counts cycles from the first stopped sample, and the lanes go
  // idle once 16 times that count reaches the width.
  logic        running;
  logic        stopping;
  logic [20:0] stop_count;
  logic        stop_done;
  logic        swap;

  assign stop_done = {stop_count, 16'h0000} >= {1'b0, width};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      stopping <= 1'b0;
      stop_count <= '0;
      swap <= 1'b0;
    end else begin
      swap <= go;
      if (go) begin
        running <= 1'b1;
        stopping <= 1'b0;
        stop_count <= '0;
      end else if (stopping) begin
        if (stop_done) begin
          running <= 1'b0;
          stopping <= 1'b0;
        end else begin
          stop_count <= stop_count + 1'b1;
        end
      end else if (stop && running) begin
        stopping <= 1'b1;
      end
    end
  end

  // Lanes
  logic lane_clk;

  eps_clock_gate u_gate_lanes (.clk(clk), .enable(go || running || !rst_n), .test_enable(scan_en), .gated_clk(lane_clk));

  logic [PART_LANES-1:0]      edge_valid;
  logic [PART_LANES-1:0]      edge_rise;
  logic [PART_LANES-1:0][7:0] edge_address;
  logic [PART_LANES-1:0]      naive;

  for (genvar lane = 0; lane < PART_LANES; lane++) begin : g_lane
    eps_lane u_lane (
      .clk(clk),
      .lane_clk(lane_clk),
      .rst_n(rst_n),
      .lane_index({part, 2'(lane)}),
      .load(go),
      .start_phase(pending_phase[lane]),
      .start_period(pending_period),
      .start_delay(pending_delay),
      .step(step),
      .step_minus_period(step_minus_period),
      .width(width),
      .delay_small(delay_small),
      .rise_shape(rise_shape),
      .fall_shape(fall_shape),
      .running(running),
      .stopping(stopping),
      .stop_count(stop_count),
      .edge_valid(edge_valid[lane]),
      .edge_rise(edge_rise[lane]),
      .edge_address(edge_address[lane]),
      .naive(naive[lane])
    );
  end

  // Kernel memories
  logic [PART_LANES-1:0][63:0] words;

  for (genvar lane = 0; lane < PART_LANES; lane++) begin : g_ram
    eps_kernel_ram u_ram (
      .clk(clk),
      .rst_n(rst_n),
      .test_mode(test_mode),
      .read_enable(edge_valid[lane]),
      .read_address(edge_address[lane]),
      .write_enable(kernel_write),
      .write_address(kernel_address),
      .write_data(kernel_data),
      .read_data(words[lane]),
      .bist_enable(bist_enable_in),
      .bist_write(bist_write_in),
      .bist_read(bist_read_in),
      .bist_address(bist_addr_in),
      .bist_data(bist_data_in),
      .bist_invert(bist_invert_in),
      .bist_clear(bist_clear_in),
      .bist_fail(bist_fail[lane])
    );
  end

  // Partial sums
  logic [PART_LANES-1:0][SPILL_OUT_BITS-1:0] own_sum;

  eps_residual u_residual (
    .clk(clk),
    .rst_n(rst_n),
    .edge_valid(edge_valid),
    .edge_rise(edge_rise),
    .words(words),
    .own_sum(own_sum),
    .spill_out(spill_out)
  );

  // Samples
  eps_output u_output (
    .clk(clk),
    .rst_n(rst_n),
    .naive(naive),
    .own_sum(own_sum),
    .spill_in(spill_in),
    .swap(swap),
    .swap_level(level),
    .swap_amplitude(amplitude),
    .sample_out(sample_out)
  );

endmodule
