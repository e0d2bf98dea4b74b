// Riomar-EPS testbench classes

`timescale 1ns / 1ps

package eps_tb_pkg;

  import eps_pkg::*;
  import eps_model::*;

  localparam int BUS_BITS = LANES * SAMPLE_BITS;
  localparam int START_LATENCY = 12;

  // A byte that ring_in_data holds at rising edge E is held by ring_out_data
  // at rising edge E + 6, where the next node samples it.
  localparam int RING_LATENCY = 6;

  // March C- operations of a BIST run, and the cycles of set-up and drain around them
  localparam int MARCH_CYCLES = 4 * 256 * 10;
  localparam int BIST_SETUP_CYCLES = 64;

  // Ring and TAP clocks, as eps_tb drives them at every core period
  localparam real RING_PERIOD_NS = 40.0;
  localparam real TCK_PERIOD_NS = 50.0;

  // BIST done passes two tck flops and the result copy before a Capture-DR
  // can read it, which takes up to five tck periods.
  localparam real TAP_CROSSING_TCK = 5.0;

  // A data scan begun at a rising edge of tck captures three tck periods later
  localparam real TAP_CAPTURE_TCK = 3.0;

  // A STATUS read returns within 14 ring_clk periods of its call, and a core
  // status bit reaches the node within 3.
  localparam real RING_READ_PERIODS = 14.0;
  localparam real RING_STATUS_PERIODS = 3.0;

  localparam longint Q = 64'd1 << FRACTION_BITS;

  // Core clock period of the run, 7.5 ns unless +period_ns gives another
  function automatic real core_period_ns();
    real period;
    period = 7.5;
    void'($value$plusargs("period_ns=%f", period));
    return period;
  endfunction

  typedef logic [BUS_BITS-1:0] bus_t;

  // segment kinds
  localparam int IGNORE = 0;
  localparam int LEVEL = 1;
  localparam int RUN = 2;

  // ring frame outcomes
  localparam int SERVED = 0;
  localparam int REFUSED = 1;
  localparam int PASSED = 2;
  localparam int DROPPED = 3;

  // STATUS bits
  localparam int BUSY = 0;
  localparam int READY = 1;
  localparam int RUNNING = 2;
  localparam int STOPPING = 3;
  localparam int KERNEL_VALID = 4;
  localparam int BIST_ACTIVE = 5;
  localparam int CORE_RESET = 6;
  localparam int IN_FLIGHT = 7;

  // expected stream, one segment per stretch of known behaviour
  class stream_segment;
    int kind;
    longint first;
    logic [LEVEL_BITS-1:0] level;
    setting_t setting;
    longint origin;
    longint stop_cycle;
    string label;
    stream_segment choices[$];
    stream_segment restart;

    function new(int kind, longint first, string label);
      this.kind = kind;
      this.first = first;
      this.label = label;
      level = '0;
      setting = RESET_SETTING;
      origin = 0;
      stop_cycle = -1;
    endfunction

    function stream_segment copy(longint first);
      stream_segment other;
      other = new(kind, first, label);
      other.level = level;
      other.setting = setting;
      other.origin = origin;
      other.stop_cycle = stop_cycle;
      other.restart = restart;
      return other;
    endfunction

    function void take(stream_segment other);
      kind = other.kind;
      level = other.level;
      setting = other.setting;
      origin = other.origin;
      stop_cycle = other.stop_cycle;
      restart = other.restart;
      label = other.label;
      choices.delete();
    endfunction

    function bus_t expected(longint index);
      if (restart != null && index >= restart.origin) return restart.expected(index);
      if (kind == LEVEL) return level_samples(level);
      return cycle_samples(setting, index - origin, stop_cycle);
    endfunction
  endclass

  class ring_frame;
    logic [7:0] bytes [6];
    int length;
    int outcome;
    bit read;
    logic [31:0] data;
    bit done;
    longint sent;
    string label;

    function new(logic [7:0] header, logic [7:0] address, logic [31:0] value, int outcome, string label);
      bytes[0] = header;
      bytes[1] = address;
      for (int index = 0; index < 4; index++) bytes[index+2] = value[index*8 +: 8];
      length = 6;
      this.outcome = outcome;
      read = !header[3];
      data = '0;
      done = 1'b0;
      sent = 0;
      this.label = label;
    endfunction
  endclass

  class eps_bench;

    virtual eps_tb_if vif;
    string test_name;
    int unsigned seed;
    longint watchdog_ns;

    // core period, and the clk edges so far with the instant of the last
    real period_ns;
    longint cycle = -1;
    realtime cycle_start = 0.0;
    longint ring_cycle = -1;

    // checked stream
    bus_t captured[$];
    stream_segment segments[$];
    int current = 0;
    longint checked = 0;
    bit mismatch_seen = 1'b0;
    longint mismatch_cycle = 0;
    stream_segment mismatch_segment;
    string mismatch_text;

    // figures
    int latency_max = -1;
    int ring_latency_min = 1000;
    int ring_latency_max = -1;

    // ring master
    ring_frame ring_queue[$];
    logic [7:0] ring_bytes[$];
    longint ring_first_out = 0;
    bit ring_watch = 1'b0;

    // core cycles of the last Capture-DR and Update-DR
    longint dr_capture_cycle = 0;
    longint dr_update_cycle = 0;

    // start held over several cycles
    bit start_hold = 1'b0;
    int start_hold_count = 0;

    // what the bench expects of the device
    setting_t shadow;
    setting_t pending;
    int ignored_starts = 0;
    stream_segment run;

    // bench-owned generator, so runs repeat whatever the simulator seeds
    longint unsigned random_state = 64'h9e37_79b9_7f4a_7c15;

    function new(virtual eps_tb_if vif);
      this.vif = vif;
      // times on ring_clk and tck are counted against this period
      period_ns = core_period_ns();
      shadow = RESET_SETTING;
      pending = RESET_SETTING;
    endfunction

    function void fail(string reason);
      $display("BENCH FAIL %s", reason);
      $fatal(1, "%s", reason);
    endfunction

    function void note(string text);
      $display("[%0d ns, cycle %0d] %s", $time, cycle, text);
    endfunction

    // Bound a time on another clock in core cycles
    // A stretch of ns holds at least floor(ns / period) and at most
    // ceil(ns / period) rising edges of clk, wherever it begins.
    function longint edges_at_least(real ns);
      return longint'($floor(ns / period_ns));
    endfunction

    function longint edges_at_most(real ns);
      return longint'($ceil(ns / period_ns));
    endfunction

    function longint ring_cycles(real periods);
      return edges_at_most(periods * RING_PERIOD_NS);
    endfunction

    function longint tck_cycles(real periods);
      return edges_at_most(periods * TCK_PERIOD_NS);
    endfunction

    // clk edges up to this instant, once every edge of the instant is counted
    // A clk edge at the same instant as an edge of ring_clk or tck still takes
    // the other domain's old values, so it counts as before that edge for a
    // request into the core, and as after it for what the core sends out.
    task edges_now(output longint into_core, output longint out_of_core);
      #0;
      into_core = cycle;
      out_of_core = cycle_start == $realtime ? cycle - 1 : cycle;
    endtask

    task tck_edge(output longint out_of_core);
      longint into_core;
      @(posedge vif.tck);
      edges_now(into_core, out_of_core);
    endtask

    task count_cycles();
      forever begin
        @(posedge vif.clk);
        cycle++;
        cycle_start = $realtime;
      end
    endtask

    task count_ring_cycles();
      forever begin
        @(posedge vif.ring_clk);
        ring_cycle++;
      end
    endtask

    function stream_segment level_segment(longint first, logic [LEVEL_BITS-1:0] level, string label);
      stream_segment segment;
      segment = new(LEVEL, first, label);
      segment.level = level;
      return segment;
    endfunction

    function stream_segment run_segment(longint origin, setting_t setting, string label);
      stream_segment segment;
      segment = new(RUN, origin, label);
      segment.origin = origin;
      segment.setting = setting;
      return segment;
    endfunction

    function string lane_differences(bus_t got, bus_t wanted);
      string text;
      int shown;
      text = "";
      shown = 0;
      for (int lane = 0; lane < LANES; lane++) begin
        if (got[lane*SAMPLE_BITS +: SAMPLE_BITS] !== wanted[lane*SAMPLE_BITS +: SAMPLE_BITS] && shown < 4) begin
          text = {text, $sformatf(" lane %0d got %0d expected %0d", lane, got[lane*SAMPLE_BITS +: SAMPLE_BITS],
                                  wanted[lane*SAMPLE_BITS +: SAMPLE_BITS])};
          shown++;
        end
      end
      return text;
    endfunction

    function void add_segment(stream_segment segment);
      if (segment.first < checked)
        fail($sformatf("bench error: segment %s begins at checked cycle %0d", segment.label, segment.first));
      if (segments.size() != 0) begin
        if (segment.first < segments[segments.size()-1].first)
          fail($sformatf("bench error: segment %s out of order", segment.label));
      end
      segments.push_back(segment);
    endfunction

    function stream_segment last_segment();
      return segments[segments.size()-1];
    endfunction

    // compare every captured cycle that a resolved segment covers
    function void advance();
      bus_t wanted;
      if (segments.size() == 0) return;
      while (!mismatch_seen && checked < captured.size()) begin
        while (current + 1 < segments.size()) begin
          if (segments[current+1].first > checked) break;
          current++;
        end
        if (segments[current].choices.size() != 0) break;
        if (segments[current].kind != IGNORE) begin
          wanted = segments[current].expected(checked);
          if (captured[checked] !== wanted) begin
            mismatch_seen = 1'b1;
            mismatch_cycle = checked;
            mismatch_segment = segments[current];
            mismatch_text = $sformatf("dac_data mismatch at cycle %0d in %s%s", checked, segments[current].label,
                                      lane_differences(captured[checked], wanted));
            if (segments[current].kind == RUN)
              mismatch_text = {mismatch_text, $sformatf(" (run cycle %0d, %s)", checked - segments[current].origin,
                                                        describe(segments[current].setting))};
            note(mismatch_text);
            break;
          end
        end
        checked++;
      end
    endfunction

    task capture();
      forever begin
        @(negedge vif.clk);
        if (cycle >= 0) begin
          captured.push_back(vif.dac_data);
          advance();
        end
      end
    endtask

    // look for a shifted copy of the expected stream before failing
    task diagnose();
      string shift_text;
      bit same;
      forever begin
        @(negedge vif.clk);
        if (mismatch_seen && cycle >= mismatch_cycle + 24) begin
          shift_text = "";
          for (int shift = -10; shift <= 10; shift++) begin
            same = 1'b1;
            for (longint index = mismatch_cycle; index < mismatch_cycle + 8; index++) begin
              if (index + shift < 0 || index + shift >= captured.size()) same = 1'b0;
              else if (captured[index+shift] !== mismatch_segment.expected(index)) same = 1'b0;
            end
            if (same && shift < 0) shift_text = $sformatf(", output equals the model %0d cycles early", -shift);
            if (same && shift > 0) shift_text = $sformatf(", output equals the model %0d cycles late", shift);
          end
          fail({mismatch_text, shift_text});
        end
      end
    endtask

    // keep the candidates that match the captured stream
    function int resolve(stream_segment segment, string what);
      longint last;
      longint index;
      int position;
      stream_segment matching[$];
      stream_segment best;
      longint best_index;
      position = -1;
      foreach (segments[entry]) if (segments[entry] == segment) position = entry;
      if (position < 0) fail($sformatf("bench error: %s not in the segment list", what));
      last = captured.size() - 1;
      if (position + 1 < segments.size()) begin
        if (segments[position+1].first - 1 < last) last = segments[position+1].first - 1;
      end
      if (last < segment.first) fail($sformatf("bench error: %s resolved before its first cycle", what));
      best_index = segment.first - 1;
      foreach (segment.choices[choice]) begin
        index = segment.first;
        while (index <= last && captured[index] === segment.choices[choice].expected(index)) index++;
        if (index > last) matching.push_back(segment.choices[choice]);
        else if (index > best_index) begin
          best_index = index;
          best = segment.choices[choice];
        end
      end
      if (matching.size() == 0)
        fail($sformatf("%s: none of %0d candidates matches cycles %0d to %0d, best (%s) fails at cycle %0d:%s", what,
                       segment.choices.size(), segment.first, last, best.label, best_index,
                       lane_differences(captured[best_index], best.expected(best_index))));
      segment.take(matching[0]);
      advance();
      return matching.size();
    endfunction

    task measure_latency(longint start_edge, stream_segment prior, stream_segment started);
      int latency;
      while (captured.size() <= start_edge + 2 * START_LATENCY) @(negedge vif.clk);
      if (started.expected(start_edge + START_LATENCY) === prior.expected(start_edge + START_LATENCY)) return;
      latency = 1;
      while (latency < 2 * START_LATENCY && captured[start_edge+latency] === prior.expected(start_edge + latency)) latency++;
      if (latency > latency_max) latency_max = latency;
      if (latency != START_LATENCY) fail($sformatf("start latency %0d cycles, specified %0d", latency, START_LATENCY));
    endtask

    // returned frames, checked in the order they were sent
    function void ring_received();
      ring_frame frame;
      int latency;
      logic [7:0] header;
      if (ring_queue.size() == 0)
        fail($sformatf("unexpected frame of %0d bytes on ring_out, header %02h", ring_bytes.size(), ring_bytes[0]));
      frame = ring_queue.pop_front();
      if (frame.outcome == DROPPED)
        fail($sformatf("%s: frame passed on, header %02h", frame.label, ring_bytes[0]));
      latency = int'(ring_first_out - frame.sent) + 1;
      if (latency < ring_latency_min) ring_latency_min = latency;
      if (latency > ring_latency_max) ring_latency_max = latency;
      if (latency != RING_LATENCY)
        fail($sformatf("%s: frame returned after %0d ring cycles, specified %0d", frame.label, latency, RING_LATENCY));
      if (ring_bytes.size() != frame.length)
        fail($sformatf("%s: %0d bytes returned, %0d sent", frame.label, ring_bytes.size(), frame.length));
      header = frame.bytes[0];
      if (frame.outcome == SERVED) header = header | 8'h04;
      if (frame.outcome == REFUSED) header = header | 8'h06;
      if (ring_bytes[0] !== header)
        fail($sformatf("%s: returned header %02h, expected %02h", frame.label, ring_bytes[0], header));
      for (int index = 1; index < frame.length; index++) begin
        if (frame.read && frame.outcome == SERVED && index >= 2) frame.data[(index-2)*8 +: 8] = ring_bytes[index];
        else if (ring_bytes[index] !== frame.bytes[index])
          fail($sformatf("%s: returned byte %0d is %02h, sent %02h", frame.label, index, ring_bytes[index],
                         frame.bytes[index]));
      end
      frame.done = 1'b1;
    endfunction

    task monitor_ring();
      forever begin
        @(negedge vif.ring_clk);
        if (vif.ring_rst_n !== 1'b1) begin
          if (ring_watch && vif.ring_out_valid !== 1'b0) fail("ring_out_valid is not low during ring reset");
          ring_bytes.delete();
        end else if (ring_watch) begin
          if (vif.ring_out_valid === 1'b1) begin
            if (ring_bytes.size() == 0) ring_first_out = ring_cycle;
            ring_bytes.push_back(vif.ring_out_data);
          end else begin
            if (vif.ring_out_valid !== 1'b0) fail("ring_out_valid is unknown");
            if (ring_bytes.size() != 0) begin
              ring_received();
              ring_bytes.delete();
            end
          end

          // a dropped frame must stay away for a whole frame time
          if (ring_queue.size() != 0 && ring_bytes.size() == 0) begin
            if (ring_cycle - ring_queue[0].sent > 24) begin
              if (ring_queue[0].outcome != DROPPED)
                fail($sformatf("%s: frame not returned on ring_out", ring_queue[0].label));
              ring_queue[0].done = 1'b1;
              void'(ring_queue.pop_front());
            end
          end
        end
      end
    endtask

    task ring_send(ring_frame frame);
      @(negedge vif.ring_clk);
      frame.sent = ring_cycle + 1;
      ring_queue.push_back(frame);
      for (int index = 0; index < frame.length; index++) begin
        if (index > 0) @(negedge vif.ring_clk);
        vif.ring_in_valid = 1'b1;
        vif.ring_in_data = frame.bytes[index];
      end
      @(negedge vif.ring_clk);
      vif.ring_in_valid = 1'b0;
      vif.ring_in_data = 8'h00;
    endtask

    task ring_write(logic [7:0] address, logic [31:0] value, int outcome = SERVED);
      ring_frame frame;
      frame = new({RING_NODE, 4'b1000}, address, value, outcome, $sformatf("write %02h", address));
      ring_send(frame);
    endtask

    task ring_read(logic [7:0] address, output logic [31:0] value);
      ring_frame frame;
      frame = new({RING_NODE, 4'b0000}, address, 32'h0, SERVED, $sformatf("read %02h", address));
      ring_send(frame);
      while (!frame.done) @(negedge vif.ring_clk);
      value = frame.data;
    endtask

    task ring_drain();
      while (ring_queue.size() != 0) @(negedge vif.ring_clk);
    endtask

    task expect_register(logic [7:0] address, logic [31:0] value, string what);
      logic [31:0] got;
      ring_read(address, got);
      if (got !== value) fail($sformatf("%s: register %02h reads %08h, expected %08h", what, address, got, value));
    endtask

    task read_status(output logic [31:0] status);
      ring_read(REG_STATUS, status);
    endtask

    task wait_status(logic [31:0] mask, logic [31:0] value, int limit, string what);
      logic [31:0] status;
      for (int attempt = 0; attempt < limit; attempt++) begin
        read_status(status);
        if ((status & mask) == value) return;
      end
      fail($sformatf("%s: STATUS %08h after %0d reads", what, status, limit));
    endtask

    task wait_request_done();
      wait_status(32'h1 << IN_FLIGHT, 32'h0, 40, "request in flight");
    endtask

    task expect_error(logic [31:0] flags, string what);
      expect_register(REG_ERROR, flags, what);
      if (flags != 0) begin
        ring_write(REG_ERROR, flags);
        expect_register(REG_ERROR, 32'h0, {what, ", cleared"});
      end
    endtask

    // the count crosses from the core, so poll until it arrives
    task expect_ignored_count(string what);
      logic [31:0] got;
      for (int attempt = 0; attempt < 10; attempt++) begin
        ring_read(REG_START_IGNORED, got);
        if (got == ignored_starts) return;
        if (got > ignored_starts) break;
      end
      fail($sformatf("%s: START_IGNORED reads %0d, expected %0d", what, got, ignored_starts));
    endtask

    // TAP master, data sampled on the rising edge of tck
    task tap_cycle(bit mode, bit data, output bit out);
      @(negedge vif.tck);
      vif.tms = mode;
      vif.tdi = data;
      @(posedge vif.tck);
      out = vif.tdo;
    endtask

    // one TAP cycle for each TMS character, with tdo of each cycle returned
    task tap_walk(string modes, logic [63:0] data_in, output logic [63:0] data_out);
      bit out;
      data_out = '0;
      for (int index = 0; index < modes.len(); index++) begin
        tap_cycle(modes[index] == "1", data_in[index], out);
        data_out[index] = out;
      end
    endtask

    task tap_idle(int count);
      bit out;
      repeat (count) tap_cycle(1'b0, 1'b0, out);
    endtask

    task tap_reset_state();
      bit out;
      repeat (6) tap_cycle(1'b1, 1'b0, out);
      tap_cycle(1'b0, 1'b0, out);
    endtask

    // shift from Run-Test/Idle and return there
    task tap_ir(logic [IR_BITS-1:0] code, output logic [IR_BITS-1:0] captured_ir);
      bit out;
      tap_cycle(1'b1, 1'b0, out);
      tap_cycle(1'b1, 1'b0, out);
      tap_cycle(1'b0, 1'b0, out);
      tap_cycle(1'b0, 1'b0, out);
      for (int index = 0; index < IR_BITS; index++) begin
        tap_cycle(index == IR_BITS - 1, code[index], out);
        captured_ir[index] = out;
      end
      tap_cycle(1'b1, 1'b0, out);
      tap_cycle(1'b0, 1'b0, out);
    endtask

    task tap_dr(int bits, logic [63:0] data_in, output logic [63:0] data_out);
      bit out;
      longint into_core;
      longint out_of_core;
      data_out = '0;
      tap_cycle(1'b1, 1'b0, out);
      tap_cycle(1'b0, 1'b0, out);
      tap_cycle(1'b0, 1'b0, out);

      // Capture-DR reads done from the core, and Update-DR flips a request into it
      edges_now(into_core, dr_capture_cycle);
      for (int index = 0; index < bits; index++) begin
        tap_cycle(index == bits - 1, data_in[index], out);
        data_out[index] = out;
      end
      tap_cycle(1'b1, 1'b0, out);
      tap_cycle(1'b0, 1'b0, out);
      edges_now(dr_update_cycle, out_of_core);
    endtask

    task tap_instruction(logic [IR_BITS-1:0] code);
      logic [IR_BITS-1:0] captured_ir;
      tap_ir(code, captured_ir);
      if (captured_ir !== 4'b0101) fail($sformatf("IR captured %b, expected 0101", captured_ir));
    endtask

    task read_bist_status(output logic [17:0] status);
      logic [63:0] out;
      tap_instruction(IR_MBIST_STATUS);
      tap_dr(18, 64'h0, out);
      status = out[17:0];
    endtask

    task wait_bist_done(int limit);
      logic [17:0] status;
      for (int attempt = 0; attempt < limit; attempt++) begin
        read_bist_status(status);
        if (status[0]) begin
          note($sformatf("MBIST_STATUS done, pass %0d, fail %04h", status[1], status[17:2]));
          if (status !== {16'h0000, 2'b11}) fail($sformatf("memory BIST failed, MBIST_STATUS %05h", status));
          return;
        end
        run_for(200);
      end
      fail("memory BIST not done");
    endtask

    // bound the BIST run from the cycle in which its March can begin
    // The first capture comes before a whole March could have run and must
    // not see done. The second comes after the set-up, the drain and the
    // crossing to the TAP too, and must hold the result.
    task expect_bist_window(longint earliest_start, longint latest_start, logic [LANES-1:0] fail_lanes, string what);
      logic [63:0] out;
      logic [17:0] expected;
      longint early_limit;
      longint late_limit;
      longint edge_wait;
      longint capture_least;
      longint capture_most;
      longint edges;
      expected = {fail_lanes, fail_lanes == '0, 1'b1};
      early_limit = earliest_start + MARCH_CYCLES;
      late_limit = latest_start + MARCH_CYCLES + BIST_SETUP_CYCLES + tck_cycles(TAP_CROSSING_TCK);
      tap_instruction(IR_MBIST_STATUS);

      // core edges to the next tck rising edge, and from it to the capture
      edge_wait = edges_at_most(TCK_PERIOD_NS);
      capture_least = edges_at_least(TAP_CAPTURE_TCK * TCK_PERIOD_NS);
      capture_most = edges_at_most(TAP_CAPTURE_TCK * TCK_PERIOD_NS);

      // not done before a whole March
      // The scan begins at the last tck edge whose capture cannot pass the
      // limit, so it captures within one tck period before it.
      if (cycle + edge_wait + capture_most > early_limit)
        fail($sformatf("bench error: %s: cycle %0d is too late to look before cycle %0d", what, cycle, early_limit));
      tck_edge(edges);
      while (edges + edge_wait + capture_most - 1 < early_limit) tck_edge(edges);
      tap_dr(1, 64'h0, out);
      if (dr_capture_cycle > early_limit)
        fail($sformatf("bench error: %s: early capture at cycle %0d, after cycle %0d", what, dr_capture_cycle, early_limit));
      if (out[0] !== 1'b0)
        fail($sformatf("%s: done at cycle %0d, %0d cycles after the March could begin, which is less than a March of %0d",
                       what, dr_capture_cycle, dr_capture_cycle - earliest_start, MARCH_CYCLES));
      note($sformatf("%s: not done at cycle %0d, %0d cycles after the March could begin, %0d before the limit", what,
                     dr_capture_cycle, dr_capture_cycle - earliest_start, early_limit - dr_capture_cycle));

      // done within the run length
      // The scan begins at the first tck edge whose capture cannot come before the limit.
      tck_edge(edges);
      while (edges + capture_least < late_limit) tck_edge(edges);
      tap_dr(18, 64'h0, out);
      if (dr_capture_cycle < late_limit)
        fail($sformatf("bench error: %s: late capture at cycle %0d, before cycle %0d", what, dr_capture_cycle, late_limit));
      if (out[17:0] !== expected)
        fail($sformatf("%s: MBIST_STATUS %05h at cycle %0d, %0d cycles after the March had to begin, expected %05h", what,
                       out[17:0], dr_capture_cycle, dr_capture_cycle - latest_start, expected));
      note($sformatf("%s: done by cycle %0d, %0d cycles after the March had to begin, %0d after the limit, pass %0d, fail %04h",
                     what, dr_capture_cycle, dr_capture_cycle - latest_start, dr_capture_cycle - late_limit, out[1],
                     out[17:2]));
    endtask

    // BIST run on SRAMs with one stuck cell each, started while the engine is stopped
    task bist_with_fault(logic [LANES-1:0] lanes, logic [7:0] address, int position, bit stuck, string what);
      logic [63:0] out;
      eps_sram_fault::lanes = lanes;
      eps_sram_fault::address = address;
      eps_sram_fault::position = position;
      eps_sram_fault::stuck = stuck;
      eps_sram_fault::seen = '0;
      note($sformatf("%s: bit %0d of word %02h stuck at %0d in the SRAMs of lanes %04h", what, position, address, stuck,
                     lanes));
      tap_instruction(IR_MBIST_RUN);
      tap_dr(1, 64'h1, out);
      expect_bist_window(dr_update_cycle, dr_update_cycle, lanes, what);
      if (eps_sram_fault::seen !== lanes)
        fail($sformatf("bench error: %s: the stuck cell changed reads in lanes %04h, expected %04h", what,
                       eps_sram_fault::seen, lanes));
      eps_sram_fault::lanes = '0;
    endtask

    task run_for(int cycles);
      repeat (cycles) @(negedge vif.clk);
    endtask

    function setting_t make_setting(longint period, longint delay, longint width, int level, int amplitude,
                                    int rise_shape, int fall_shape);
      setting_t setting;
      setting.period = period[TIME_BITS-1:0];
      setting.delay = delay[TIME_BITS-1:0];
      setting.width = width[TIME_BITS-1:0];
      setting.level = level[LEVEL_BITS-1:0];
      setting.amplitude = amplitude[AMPLITUDE_BITS-1:0];
      setting.rise_shape = rise_shape[1:0];
      setting.fall_shape = fall_shape[1:0];
      return setting;
    endfunction

    function longint q(real value);
      return longint'(value * 4096.0);
    endfunction

    // shadow registers over the ring, changed fields only
    task write_setting(setting_t setting);
      if (setting.period != shadow.period) begin
        ring_write(REG_PERIOD_LOW, setting.period[31:0]);
        ring_write(REG_PERIOD_HIGH, {28'h0, setting.period[35:32]});
      end
      if (setting.delay != shadow.delay) begin
        ring_write(REG_DELAY_LOW, setting.delay[31:0]);
        ring_write(REG_DELAY_HIGH, {28'h0, setting.delay[35:32]});
      end
      if (setting.width != shadow.width) begin
        ring_write(REG_WIDTH_LOW, setting.width[31:0]);
        ring_write(REG_WIDTH_HIGH, {28'h0, setting.width[35:32]});
      end
      if (setting.level != shadow.level) ring_write(REG_LEVEL, {18'h0, setting.level});
      if (setting.amplitude != shadow.amplitude) ring_write(REG_AMPLITUDE, {17'h0, setting.amplitude});
      if (setting.rise_shape != shadow.rise_shape || setting.fall_shape != shadow.fall_shape)
        ring_write(REG_SHAPE, {28'h0, setting.fall_shape, setting.rise_shape});
      ring_drain();
      shadow = setting;
    endtask

    // commit numbers run from 1 to 255 and skip 0
    function logic [7:0] next_commit(logic [7:0] number);
      return number == 8'd255 ? 8'd1 : number + 8'd1;
    endfunction

    task send_commit(output logic [7:0] number);
      logic [31:0] status;
      wait_request_done();
      read_status(status);
      number = next_commit(status[15:8]);
      ring_write(REG_COMMIT, 32'h0);
    endtask

    task wait_ready(logic [7:0] number);
      logic [31:0] mask;
      logic [31:0] value;
      mask = (32'h1 << BUSY) | (32'h1 << READY) | 32'h00ff_ff00;
      value = (32'h1 << READY) | {8'h00, number, number, 8'h00};
      wait_status(mask, value, 40, $sformatf("ready after commit %0d", number));
      pending = shadow;
    endtask

    task configure(setting_t setting);
      logic [7:0] number;
      note($sformatf("commit %s", describe(setting)));
      write_setting(setting);
      send_commit(number);
      ring_drain();
      wait_ready(number);
    endtask

    // kernel transfer over the ring
    task load_kernel(int first_word, int count);
      note($sformatf("load kernel words %0d to %0d", first_word, first_word + count - 1));
      ring_write(REG_KERNEL_ADDR, first_word);
      for (int word = first_word; word < first_word + count; word++) begin
        ring_write(REG_KERNEL_LOW, eps_model::kernel[word][31:0]);
        ring_write(REG_KERNEL_HIGH, eps_model::kernel[word][63:32]);
      end
      ring_drain();
      expect_register(REG_KERNEL_ADDR, (first_word + count) % 256, "kernel address after the load");
      set_kernel_valid();
    endtask

    task set_kernel_valid();
      wait_request_done();
      ring_write(REG_CONTROL, 32'h2);
      ring_drain();
      wait_status((32'h1 << KERNEL_VALID) | (32'h1 << IN_FLIGHT), 32'h1 << KERNEL_VALID, 20, "kernel valid");
    endtask

    // start strobe sampled on the next rising edge
    task pulse_start(output longint start_edge);
      @(negedge vif.clk);
      vif.start = 1'b1;
      start_edge = cycle + 1;
      @(negedge vif.clk);
      vif.start = 1'b0;
    endtask

    task start_run(string label);
      longint start_edge;
      stream_segment prior;
      stream_segment started;
      bit known;
      pulse_start(start_edge);
      prior = last_segment().copy(start_edge + START_LATENCY);
      known = last_segment().choices.size() == 0;
      started = run_segment(start_edge + START_LATENCY, pending, label);
      run = started;
      add_segment(started);
      note($sformatf("start %s, %s", label, describe(pending)));

      // measure only where the stream before the start is known
      if (known) begin
        fork
          measure_latency(start_edge, prior, started);
        join_none
      end
    endtask

    task start_ignored(string why);
      longint start_edge;
      pulse_start(start_edge);
      ignored_starts++;
      note($sformatf("start while %s, expected to be ignored", why));
    endtask

    // start high for a number of cycles, one start in each
    task start_burst(int count, string why);
      @(negedge vif.clk);
      vif.start = 1'b1;
      run_for(count);
      vif.start = 1'b0;
      ignored_starts += count;
      note($sformatf("%0d starts in a row while %s, expected to be ignored", count, why));
    endtask

    // start high until start_hold is cleared, counted in start_hold_count
    task hold_start();
      @(negedge vif.clk);
      vif.start = 1'b1;
      start_hold_count = 0;
      while (start_hold) begin
        @(negedge vif.clk);
        start_hold_count++;
      end
      vif.start = 1'b0;
    endtask

    // stop the core clock low after its next falling edge
    task hold_core_clock();
      run_for(1);
      vif.clk_held = 1'b1;
      note("core clock held");
    endtask

    task release_core_clock();
      vif.clk_held = 1'b0;
      run_for(1);
      note("core clock released");
    endtask

    // a stop lands at a cycle that the crossing decides, so it is resolved later
    function stream_segment open_stop(longint request_cycle, string label);
      stream_segment segment;
      longint first;
      first = request_cycle + 1;
      if (first < checked) first = checked;
      if (first < run.origin) first = run.origin;
      segment = run.copy(first);
      segment.label = label;
      segment.choices.push_back(run.copy(first));
      add_segment(segment);
      return segment;
    endfunction

    function bit cycle_rises(setting_t setting, longint run_cycle);
      for (int lane = 0; lane < LANES; lane++)
        if (sample_state(setting, run_cycle * LANES + lane, -1).rising) return 1'b1;
      return 1'b0;
    endfunction

    // cycles from a stop to the idle cycle, ceil(W / 16)
    function longint flush_cycles(setting_t setting);
      return (longint'(setting.width) + 16 * Q - 1) / (16 * Q);
    endfunction

    // first core cycle in which a start would be taken after a stop at run cycle stop_cycle
    function longint stopped_cycle(stream_segment segment, longint stop_cycle);
      longint flush;
      flush = (longint'(segment.setting.width) + 16 * Q - 1) / (16 * Q);
      return segment.origin - START_LATENCY + stop_cycle + flush + 1;
    endfunction

    // candidates differ only where a cycle before them holds a rising edge
    function longint close_stop(stream_segment segment, string what);
      longint lowest;
      longint highest;
      longint chosen;
      longint equivalent;
      stream_segment model;
      stream_segment choice;
      model = segment.choices[0];
      segment.choices.delete();
      lowest = segment.first - model.origin;
      highest = cycle - model.origin;
      for (longint candidate = lowest; candidate <= highest; candidate++) begin
        if (candidate == lowest || cycle_rises(model.setting, candidate - 1)) begin
          choice = model.copy(segment.first);
          choice.stop_cycle = candidate;
          choice.label = $sformatf("%s at run cycle %0d", segment.label, candidate);
          segment.choices.push_back(choice);
        end
      end
      void'(resolve(segment, what));
      chosen = segment.stop_cycle;
      equivalent = chosen + 1;
      while (equivalent <= highest && !cycle_rises(model.setting, equivalent - 1)) equivalent++;
      if (equivalent - 1 > chosen)
        note($sformatf("%s took effect in run cycles %0d to %0d (window %0d to %0d)", what, chosen, equivalent - 1,
                       lowest, highest));
      else
        note($sformatf("%s took effect at run cycle %0d (window %0d to %0d)", what, chosen, lowest, highest));
      return chosen;
    endfunction

    task request_stop(output stream_segment segment);
      longint request_cycle;
      wait_request_done();
      request_cycle = cycle;
      ring_write(REG_CONTROL, 32'h1);
      segment = open_stop(request_cycle, {run.label, ", stopped"});
      ring_drain();
    endtask

    task wait_stopped();
      wait_status((32'h1 << RUNNING) | (32'h1 << STOPPING), 32'h0, 400, "engine stop");
    endtask

    task stop_run(output longint stop_cycle);
      stream_segment segment;
      request_stop(segment);
      wait_stopped();
      run_for(2 * START_LATENCY);
      stop_cycle = close_stop(segment, "stop");
    endtask

    // resets
    // every reset is low from time 0, and acts on the first edge of its clock
    task reset_all();
      stream_segment unknown;
      note("reset every domain");
      unknown = new(IGNORE, 0, "first clock edge");
      add_segment(unknown);
      add_segment(level_segment(1, '0, "reset"));
      @(negedge vif.ring_clk);
      ring_watch = 1'b1;
      #300.0;
      @(negedge vif.clk);
      vif.rst_n = 1'b1;
      @(negedge vif.ring_clk);
      vif.ring_rst_n = 1'b1;
      @(negedge vif.tck);
      vif.trst_n = 1'b1;
      repeat (4) @(negedge vif.tck);
      tap_idle(1);
      wait_status((32'h1 << READY) | (32'h1 << CORE_RESET) | (32'h1 << KERNEL_VALID) | (32'h1 << RUNNING), 32'h1 << READY,
                  40, "ready after reset");
      expect_register(REG_ID, RING_ID, "ring ID");
    endtask

    // core reset alone, with a start on the first two edges after release
    // The last ready number before the reset must not be 0, so that the
    // reset's own ready event can be told apart.
    task core_reset(bit commit_during_reset, logic [7:0] commit_number);
      logic [31:0] status;
      logic [31:0] kernel_address;
      logic [31:0] mask;
      @(posedge vif.clk);
      #1.0;
      vif.rst_n = 1'b0;
      run = level_segment(cycle, '0, "core reset");
      add_segment(run);
      note("core reset asserted");

      // core in reset with busy clear, and the old ready number still shown
      wait_status((32'h1 << CORE_RESET) | (32'h1 << BUSY), 32'h1 << CORE_RESET, 10, "core in reset");
      read_status(status);
      if (status[23:16] == 8'd0) fail($sformatf("bench error: ready number 0 before the core reset, STATUS %08h", status));
      if (status[15:8] !== commit_number)
        fail($sformatf("commit number %0d in core reset, expected %0d", status[15:8], commit_number));

      // requests refused in the node, the kernel address kept
      if (commit_during_reset) begin
        ring_write(REG_COMMIT, 32'h0, REFUSED);
        ring_read(REG_KERNEL_ADDR, kernel_address);
        ring_write(REG_KERNEL_HIGH, 32'h0, REFUSED);
        ring_write(REG_CONTROL, 32'h0);
        ring_drain();
        note("a CONTROL write of 0 was served while the core was in reset");
        expect_register(REG_KERNEL_ADDR, kernel_address, "kernel address after a kernel write refused in the node");
        expect_error(32'h4, "commit and kernel write while the core is in reset");
      end

      @(negedge vif.clk);
      vif.rst_n = 1'b1;
      vif.start = 1'b1;
      run_for(2);
      vif.start = 1'b0;
      note("core reset released, start held over the first two edges");
      pending = RESET_SETTING;

      // then a ready event with number 0
      mask = (32'h1 << CORE_RESET) | (32'h1 << READY) | (32'h1 << BUSY) | (32'h1 << KERNEL_VALID) | (32'h1 << RUNNING) |
             32'h00ff_ff00;
      wait_status(mask, (32'h1 << READY) | {16'h0, commit_number, 8'h00}, 20, "ready event 0 after the core reset");
      run_for(300);
      expect_ignored_count("start on the first two edges after the core reset");
    endtask

    // ring reset alone, with a frame whose header meets the given edge after release
    task ring_reset(int header_edge);
      ring_frame frame;
      bit dropped;
      dropped = header_edge <= 2;
      ring_drain();
      @(negedge vif.ring_clk);
      vif.ring_rst_n = 1'b0;
      note("ring reset asserted");
      repeat (5) @(negedge vif.ring_clk);
      vif.ring_rst_n = 1'b1;
      repeat (header_edge - 1) @(negedge vif.ring_clk);
      frame = new({RING_NODE, 4'b1000}, REG_LEVEL, 32'h0000_1234, dropped ? DROPPED : SERVED,
                  $sformatf("frame on edge %0d after ring reset", header_edge));
      frame.sent = ring_cycle + 1;
      ring_queue.push_back(frame);
      for (int index = 0; index < 6; index++) begin
        if (index > 0) @(negedge vif.ring_clk);
        vif.ring_in_valid = 1'b1;
        vif.ring_in_data = frame.bytes[index];
      end
      @(negedge vif.ring_clk);
      vif.ring_in_valid = 1'b0;
      vif.ring_in_data = 8'h00;
      ring_drain();
      if (dropped) note($sformatf("ring reset released, the frame on edge %0d was dropped", header_edge));
      else note($sformatf("ring reset released, the frame on edge %0d was served", header_edge));
      shadow = RESET_SETTING;
      if (!dropped) shadow.level = 14'h1234;
      ignored_starts = 0;
      expect_register(REG_LEVEL, {18'h0, shadow.level}, "level after the frame");
      expect_register(REG_PERIOD_LOW, RESET_PERIOD[31:0], "period after ring reset");
      expect_register(REG_WIDTH_LOW, RESET_WIDTH[31:0], "width after ring reset");
      expect_register(REG_AMPLITUDE, RESET_AMPLITUDE, "amplitude after ring reset");
      expect_register(REG_KERNEL_ADDR, 32'h0, "kernel address after ring reset");
      expect_register(REG_START_IGNORED, 32'h0, "ignored starts after ring reset");
      expect_register(REG_ERROR, 32'h0, "errors after ring reset");
    endtask

    // sustained full rate with a steady window for power
    task test_workload();
      setting_t settings[3];
      longint stop_cycle;
      longint edges;
      longint samples;
      longint steady_first;
      longint steady_last;
      realtime steady_start_ns;
      realtime steady_end_ns;
      settings[0] = make_setting(q(2.0), q(0.25), q(1.0), 1200, 9000, 0, 1);
      settings[1] = make_setting(q(2.0), 0, q(1.0), 2500, -7000, 2, 3);
      settings[2] = make_setting(q(2.0), q(0.5), q(1.0), 2000, 11000, 3, 0);
      load_kernel(0, 256);

      // short runs through every shape
      for (int index = 0; index < 2; index++) begin
        configure(settings[index]);
        start_run($sformatf("full rate %0d", index));
        run_for(64);
        stop_run(stop_cycle);
      end

      configure(settings[2]);
      start_run("full rate steady");
      run_for(3 * START_LATENCY);
      steady_first = cycle + 1;
      run_for(1);
      steady_start_ns = $realtime;
      run_for(2000);
      steady_last = cycle;
      steady_end_ns = $realtime;
      run_for(2);
      if (checked <= steady_last) fail("steady window not checked");

      // count from the checked stream and the model's edges
      edges = 0;
      samples = 0;
      for (longint index = steady_first; index <= steady_last; index++) begin
        edges += cycle_edges(run.setting, index - run.origin, -1);
        if (index < checked) samples += LANES;
      end
      $display("FIGURE samples_per_cycle %0.2f", real'(samples) / real'(steady_last - steady_first + 1));
      $display("FIGURE edges_per_cycle %0.2f", real'(edges) / real'(steady_last - steady_first + 1));
      $display("FIGURE steady_start_ns %0.1f", steady_start_ns);
      $display("FIGURE steady_end_ns %0.1f", steady_end_ns);
      stop_run(stop_cycle);
    endtask

    function longint pick(longint low, longint high);
      random_state ^= random_state << 13;
      random_state ^= random_state >> 7;
      random_state ^= random_state << 17;
      return low + longint'(random_state % longint'(high - low + 1));
    endfunction

    function setting_t random_setting();
      longint period;
      longint width;
      longint delay;
      case (pick(0, 2))
        0: period = 2 * Q + pick(0, 64);
        1: period = pick(2 * Q, 24 * Q);
        default: period = pick(100 * Q, 3000 * Q);
      endcase
      width = pick(Q, period - Q);
      delay = pick(0, period - 1);
      if (delay > 400 * Q) delay = pick(0, 400 * Q);
      return make_setting(period, delay, width, int'(pick(0, 16383)), int'(pick(-16384, 16383)), int'(pick(0, 3)),
                          int'(pick(0, 3)));
    endfunction

    task test_random();
      setting_t setting;
      longint length;
      longint stop_cycle;
      random_state ^= longint'(seed) * 64'h2545_f491_4f6c_dd1d;
      load_kernel(0, 256);
      for (int trial = 0; trial < 6; trial++) begin
        setting = random_setting();
        configure(setting);
        start_run($sformatf("random %0d", trial));
        length = (longint'(setting.delay) + longint'(setting.width)) / (LANES * Q) + 12 + pick(0, 40);
        if (length > 300) length = 300;
        run_for(int'(length));
        case (pick(0, 2))
          1: start_ignored("running");
          2: start_burst(16, "running");
          default: ;
        endcase
        run_for(4);
        stop_run(stop_cycle);
      end
      expect_ignored_count("ignored starts");
      expect_error(32'h0, "no error");
    endtask

    // edges on, just before and just after sample instants
    task test_edges();
      setting_t settings[$];
      longint stop_cycle;
      settings.push_back(make_setting(16 * Q, 3 * Q, 5 * Q, 3000, 9000, 0, 0));
      settings.push_back(make_setting(16 * Q, 3 * Q - 1, 5 * Q + 1, 3000, 9000, 1, 1));
      settings.push_back(make_setting(16 * Q, 3 * Q + 1, 5 * Q - 1, 3000, 9000, 2, 2));
      settings.push_back(make_setting(16 * Q, 3 * Q, 5 * Q - 1, 3000, 9000, 3, 0));
      settings.push_back(make_setting(16 * Q, 3 * Q, 5 * Q + 1, 3000, 9000, 0, 3));
      settings.push_back(make_setting(7 * Q, 2 * Q, 3 * Q, 8000, -6000, 1, 2));
      settings.push_back(make_setting(5 * Q + 1, Q - 1, 2 * Q, 500, 12000, 3, 1));
      settings.push_back(make_setting(3 * Q - 1, 0, Q + 1, 200, 16383, 2, 0));
      load_kernel(0, 256);
      foreach (settings[index]) begin
        configure(settings[index]);
        start_run($sformatf("edges %0d", index));
        run_for(24);
        stop_run(stop_cycle);
      end
    endtask

    // stop with start held high, so that the engine restarts in its first stopped cycle
    // The engine is idle ceil(W / 16) cycles after the stop cycle and stopped one
    // cycle later, so sample 0 of the restart takes the place of that stopped cycle.
    task restart_when_stopped(string label);
      stream_segment segment;
      stream_segment model;
      stream_segment choice;
      longint request_cycle;
      longint lowest;
      longint highest;
      longint flush;
      longint planned;
      wait_request_done();
      start_hold = 1'b1;
      fork
        hold_start();
      join_none
      request_cycle = cycle;
      ring_write(REG_CONTROL, 32'h1);
      segment = open_stop(request_cycle, {run.label, ", stopped with start held"});
      ring_drain();
      run_for(40);
      start_hold = 1'b0;
      run_for(2 + 3 * START_LATENCY);
      ignored_starts += start_hold_count - 1;

      // candidates for the stop cycle and the restart
      model = segment.choices[0];
      segment.choices.delete();
      flush = (longint'(model.setting.width) + 16 * Q - 1) / (16 * Q);
      lowest = segment.first - model.origin;
      highest = cycle - model.origin;

      // Every stop cycle of the window is listed with its own restart, since
      // stops that give the same samples still restart in different cycles.
      for (int offset = 0; offset <= 4; offset++) begin
        for (longint candidate = lowest; candidate <= highest; candidate++) begin
          planned = model.origin + candidate + flush + 1 + (offset + 1) / 2 * (offset % 2 == 0 ? 1 : -1);
          if (planned <= segment.first || planned > cycle) continue;
          choice = model.copy(segment.first);
          choice.stop_cycle = candidate;
          choice.restart = run_segment(planned, pending, label);
          choice.label = $sformatf("stop at run cycle %0d, restart at cycle %0d", candidate, planned);
          segment.choices.push_back(choice);
        end
      end
      void'(resolve(segment, label));
      note($sformatf("%s: %s, start held for %0d cycles", label, segment.label, start_hold_count));
      planned = segment.origin + segment.stop_cycle + flush + 1;
      if (segment.restart.origin != planned)
        fail($sformatf("%s: sample 0 at cycle %0d, expected %0d for the stop at run cycle %0d", label,
                       segment.restart.origin, planned, segment.stop_cycle));
      run = segment.restart;
    endtask

    // clear START_IGNORED while ignored starts cross, which counts them after the clear
    task clear_during_burst();
      logic [31:0] counted_before;
      logic [31:0] counted_after;
      longint start_ring_cycle;
      longint clear_edge;
      ring_frame frame;
      expect_ignored_count("ignored starts before the bursts");
      ring_write(REG_START_IGNORED, 32'h0);
      ignored_starts = 0;

      // burst held in the core by its clock, cleared on the ring
      start_burst(16, "running, before a clear");
      hold_core_clock();
      repeat (30) @(negedge vif.ring_clk);
      ring_read(REG_START_IGNORED, counted_before);
      ring_write(REG_START_IGNORED, 32'h0);
      expect_register(REG_START_IGNORED, 32'h0, "ignored starts cleared while the core clock is held");
      release_core_clock();
      repeat (30) @(negedge vif.ring_clk);
      ring_read(REG_START_IGNORED, counted_after);
      note($sformatf("%0d of 16 ignored starts counted before the clear, %0d after", counted_before, counted_after));
      if (counted_before + counted_after != 16)
        fail($sformatf("ignored starts: %0d before the clear and %0d after, of 16", counted_before, counted_after));

      // burst during the clear frame
      // The ring adds one ignored start per ring_clk cycle, so no more than
      // one per ring edge between the first start and the clear is lost.
      frame = new({RING_NODE, 4'b1000}, REG_START_IGNORED, 32'h0, SERVED, "clear during a burst");
      fork
        ring_send(frame);
        begin
          repeat (3) @(negedge vif.ring_clk);
          @(negedge vif.clk);
          start_ring_cycle = ring_cycle;
          vif.start = 1'b1;
          run_for(16);
          vif.start = 1'b0;
        end
      join
      clear_edge = frame.sent + 5;
      repeat (30) @(negedge vif.ring_clk);
      ring_read(REG_START_IGNORED, counted_after);
      note($sformatf("%0d of 16 ignored starts counted after a clear on ring edge %0d, first start after edge %0d",
                     counted_after, clear_edge, start_ring_cycle));
      if (counted_after > 16 || counted_after < 16 - (clear_edge - start_ring_cycle))
        fail($sformatf("%0d ignored starts counted after a clear that met a burst of 16", counted_after));
      ignored_starts = int'(counted_after);
    endtask

    task test_tail_stop();
      longint stop_cycle;
      setting_t long_pulse;
      stream_segment segment;
      load_kernel(0, 256);

      // tail of a pulse that never began
      configure(make_setting(q(37.25), q(37.0), q(10.0), 1000, 8000, 1, 2));
      start_run("delay plus width beyond the period");
      run_for(30);
      start_ignored("running");
      run_for(20);
      stop_run(stop_cycle);
      expect_ignored_count("start while running");

      // stop inside a long pulse, and a start while stopping
      // The stop's frame and two STATUS reads end well inside its flush.
      long_pulse = make_setting(q(15200.5), q(300.25), q(15000.75), 700, 9500, 3, 1);
      if (ring_cycles(3.0 * RING_READ_PERIODS) >= flush_cycles(long_pulse))
        fail("bench error: the long pulse stops faster than the ring can show it");
      configure(long_pulse);
      start_run("long pulse");
      run_for(40);
      start_hold = 1'b1;
      fork
        hold_start();
      join_none
      request_stop(segment);
      wait_status((32'h1 << RUNNING) | (32'h1 << STOPPING), (32'h1 << RUNNING) | (32'h1 << STOPPING), 10, "stopping");
      start_hold = 1'b0;
      run_for(2);
      ignored_starts += start_hold_count;
      note($sformatf("start held for %0d cycles over the stop, expected to be ignored", start_hold_count));
      wait_stopped();
      run_for(2 * START_LATENCY);
      stop_cycle = close_stop(segment, "stop in mid-pulse");
      expect_ignored_count("start while stopping");
      if (!sample_state(long_pulse, stop_cycle * LANES, -1).naive)
        fail($sformatf("stop at run cycle %0d did not land inside the pulse", stop_cycle));

      // pulses that straddle a cycle at the stop
      configure(make_setting(16 * Q, 4 * Q, 8 * Q, 4000, 6000, 0, 0));
      start_run("D 4");
      run_for(20);
      clear_during_burst();
      stop_run(stop_cycle);
      configure(make_setting(16 * Q, 12 * Q, 8 * Q, 4000, 6000, 2, 2));
      start_run("D 12");
      run_for(20);
      restart_when_stopped("restart with start held, W 8");
      run_for(20);
      configure(make_setting(q(20.0), q(3.5), q(18.0), 3000, 5000, 1, 3));
      stop_run(stop_cycle);
      start_run("W 18");
      run_for(20);
      restart_when_stopped("restart with start held, W 18");
      run_for(20);
      stop_run(stop_cycle);

      // stop while stopped does nothing
      wait_request_done();
      ring_write(REG_CONTROL, 32'h1);
      ring_drain();
      run_for(40);
      wait_status((32'h1 << RUNNING) | (32'h1 << STOPPING), 32'h0, 1, "stop while stopped");
      expect_ignored_count("ignored starts");
      expect_error(32'h0, "no error");
    endtask

    task test_arming();
      longint stop_cycle;
      load_kernel(0, 256);
      configure(make_setting(16 * Q, 12 * Q, 8 * Q, 1000, 10000, 0, 1));
      start_run("D 12");
      run_for(30);
      stop_run(stop_cycle);
      configure(make_setting(q(200.5), 0, q(50.25), 1500, 8000, 2, 3));
      start_run("D 0, large period");
      run_for(30);
      stop_run(stop_cycle);
      configure(make_setting(q(300.75), q(40.5), q(100.25), 2500, -8000, 1, 0));
      start_run("D 40.5, large period");
      run_for(40);
      stop_run(stop_cycle);
      configure(make_setting(q(2000.0), q(1500.125), q(20.0), 300, 12000, 3, 3));
      start_run("D 1500.125, large period");
      run_for(110);
      stop_run(stop_cycle);

      // rise times that pass through the upper bits before the first rise
      configure(make_setting(q(1048640.0), q(200.0), q(100.0), 2000, 9000, 1, 2));
      start_run("P 2^20 + 64");
      run_for(40);
      stop_run(stop_cycle);
      configure(make_setting(q(16777215.5), q(200.25), q(100.5), 2500, -9000, 2, 1));
      start_run("P just below 2^24");
      run_for(40);
      stop_run(stop_cycle);
    endtask

    // start near a commit: ignored, or accepted with exactly one of the two sets
    task test_commit();
      setting_t first_setting;
      setting_t second_setting;
      setting_t alternate[2];
      setting_t older;
      setting_t newer;
      stream_segment segment;
      stream_segment choice;
      longint start_edge;
      longint stop_cycle;
      logic [7:0] number;
      string outcomes;
      int newer_in_row;
      first_setting = make_setting(1000 * Q, 0, 400 * Q, 1500, 7000, 0, 0);
      second_setting = make_setting(16 * Q + 1, q(1.5), q(4.25), 9000, -9000, 2, 1);
      alternate[0] = make_setting(16 * Q, 0, 8 * Q, 1000, 6000, 1, 2);
      alternate[1] = make_setting(q(10.5), q(0.5), q(3.25), 3000, -5000, 3, 0);
      load_kernel(0, 256);
      configure(first_setting);
      start_run("first setting");
      run_for(30);

      // commit while running leaves the running pulse alone
      configure(second_setting);
      run_for(40);

      // kernel write while running
      ring_write(REG_KERNEL_ADDR, 32'd17);
      ring_write(REG_KERNEL_LOW, 32'h0);
      ring_write(REG_KERNEL_HIGH, 32'h0);
      ring_drain();
      expect_error(32'h2, "kernel write while running");
      wait_status(32'h1 << KERNEL_VALID, 32'h1 << KERNEL_VALID, 1, "kernel valid after a refused write");
      expect_register(REG_KERNEL_ADDR, 32'd18, "kernel address after a write refused by the core");
      stop_run(stop_cycle);

      // hold the core clock, so that requests meet one in flight
      wait_request_done();
      hold_core_clock();
      ring_write(REG_CONTROL, 32'h2);
      ring_drain();
      wait_status(32'h1 << IN_FLIGHT, 32'h1 << IN_FLIGHT, 1, "request in flight while the core clock is held");
      ring_write(REG_COMMIT, 32'h0, REFUSED);
      ring_write(REG_CONTROL, 32'h1, REFUSED);
      ring_write(REG_KERNEL_HIGH, 32'h0, REFUSED);
      ring_write(REG_CONTROL, 32'h0);
      ring_drain();
      note("a CONTROL write of 0 was served while a request was in flight");
      expect_register(REG_KERNEL_ADDR, 32'd18, "kernel address after a write refused in the node");
      expect_error(32'h4, "requests while another is in flight");
      release_core_clock();
      wait_request_done();
      wait_status((32'h1 << KERNEL_VALID) | (32'h1 << RUNNING), 32'h1 << KERNEL_VALID, 1, "after the request in flight");
      expect_error(32'h0, "no error after the request in flight");

      // new level and amplitude, then a quick restart
      start_run("second setting");
      run_for(30);
      stop_run(stop_cycle);
      start_run("second setting again");
      run_for(30);
      request_stop(segment);
      wait_stopped();
      start_run("quick restart");
      run_for(2 * START_LATENCY);
      void'(close_stop(segment, "stop before the quick restart"));
      run_for(20);
      stop_run(stop_cycle);
      expect_ignored_count("no ignored start yet");

      // start at every offset after a commit
      configure(alternate[0]);
      outcomes = "";
      newer_in_row = 0;
      for (int offset = 0; offset < 64 && newer_in_row < 3; offset++) begin
        older = pending;
        newer = alternate[(offset + 1) % 2];
        write_setting(newer);
        send_commit(number);
        run_for(offset);
        pulse_start(start_edge);
        segment = last_segment().copy(start_edge + START_LATENCY);
        choice = last_segment().copy(start_edge + START_LATENCY);
        choice.label = "ignored";
        segment.choices.push_back(choice);
        choice = run_segment(start_edge + START_LATENCY, older, "accepted with the older set");
        segment.choices.push_back(choice);
        choice = run_segment(start_edge + START_LATENCY, newer, "accepted with the newer set");
        segment.choices.push_back(choice);
        add_segment(segment);
        run_for(3 * START_LATENCY);
        if (resolve(segment, $sformatf("start %0d cycles after a commit", offset)) != 1)
          fail($sformatf("start %0d cycles after a commit: outcome is ambiguous", offset));
        note($sformatf("start %0d cycles after the commit frame: %s", offset, segment.label));
        if (segment.kind == RUN && segment.origin == start_edge + START_LATENCY) begin
          run = segment;
          outcomes = {outcomes, segment.setting == newer ? "n" : "o"};
          newer_in_row = segment.setting == newer ? newer_in_row + 1 : 0;
          stop_run(stop_cycle);
        end else begin
          ignored_starts++;
          outcomes = {outcomes, "i"};
          newer_in_row = 0;
        end
        wait_ready(number);
        expect_ignored_count($sformatf("ignored starts after offset %0d", offset));
      end
      note($sformatf("outcomes by offset (o older set, i ignored, n newer set): %s", outcomes));
      if (newer_in_row < 3) fail("starts never reached the newer set");
      expect_error(32'h0, "no error");
    endtask

    task test_mbist();
      logic [63:0] words [256];
      longint active_cycle;
      logic [63:0] out;
      logic [17:0] bist_status;
      logic [31:0] status;
      logic [7:0] number;
      longint stop_cycle;
      longint request_cycle;
      longint march_start;
      longint latest_start;
      longint fall_cycle;
      longint stop_seen;  // core cycles that the ring and the TAP take to show a BIST stop
      stream_segment segment;
      ring_frame frame;
      setting_t illegal[4];
      setting_t long_pulse;

      // TAP identification and bypass
      tap_reset_state();
      tap_dr(32, 64'h0, out);
      if (out[31:0] !== IDCODE) fail($sformatf("IDCODE after reset reads %08h", out[31:0]));
      tap_instruction(IR_BYPASS);
      tap_dr(9, 64'h0b3, out);
      if (out[8:0] !== 9'h166) fail($sformatf("BYPASS returned %03h for 0b3", out[8:0]));
      tap_instruction(4'b0110);
      tap_dr(9, 64'h0b3, out);
      if (out[8:0] !== 9'h166) fail($sformatf("unused code 0110 returned %03h, expected bypass", out[8:0]));
      tap_instruction(IR_IDCODE);
      tap_dr(32, 64'h0, out);
      if (out[31:0] !== IDCODE) fail($sformatf("IDCODE reads %08h", out[31:0]));

      // IDCODE shifted in two halves with a pause between them
      tap_walk({"100", {15{"0"}}, "1", "0010", {15{"0"}}, "110"}, 64'h0, out);
      if ({out[38:23], out[18:3]} !== IDCODE)
        fail($sformatf("IDCODE over Pause-DR reads %08h", {out[38:23], out[18:3]}));

      // data scan that skips Shift-DR
      tap_walk("1010110", 64'h0, out);
      tap_dr(32, 64'h0, out);
      if (out[31:0] !== IDCODE) fail($sformatf("IDCODE after an empty scan reads %08h", out[31:0]));

      // BYPASS loaded in two halves with a pause between them
      tap_walk("11000100100110", 64'h0c30, out);
      if ({out[11:10], out[5:4]} !== 4'b0101) fail($sformatf("IR over Pause-IR captured %b", {out[11:10], out[5:4]}));
      tap_dr(9, 64'h0b3, out);
      if (out[8:0] !== 9'h166) fail($sformatf("BYPASS loaded over Pause-IR returned %03h for 0b3", out[8:0]));

      // instruction scan that skips Shift-IR updates the captured 0101, which selects bypass
      tap_instruction(IR_IDCODE);
      tap_walk("11010110", 64'h0, out);
      tap_dr(9, 64'h0b3, out);
      if (out[8:0] !== 9'h166) fail($sformatf("empty instruction scan returned %03h for 0b3, expected bypass", out[8:0]));
      read_bist_status(bist_status);
      if (bist_status !== 18'h0) fail($sformatf("MBIST_STATUS %05h before any run", bist_status));
      note("TAP IDCODE, BYPASS and MBIST_STATUS checked");

      // frames that the node only passes on
      frame = new(8'h38, REG_LEVEL, 32'h0000_0123, PASSED, "write to node 3");
      ring_send(frame);
      frame = new({RING_NODE, 4'b1100}, REG_LEVEL, 32'h0000_0456, PASSED, "write already served");
      ring_send(frame);
      frame = new({RING_NODE, 4'b1000}, REG_LEVEL, 32'h0000_0789, PASSED, "short write");
      frame.length = 4;
      ring_send(frame);
      ring_drain();
      expect_register(REG_LEVEL, 32'h0, "level after frames that were not served");
      note("ring ID, pass-through and short frames checked");

      // each legality rule
      illegal[0] = make_setting(2 * Q - 1, 0, Q - 2, 0, 8192, 0, 0);
      illegal[1] = make_setting(16 * Q, 0, Q - 1, 0, 8192, 0, 0);
      illegal[2] = make_setting(16 * Q, 0, 15 * Q + 1, 0, 8192, 0, 0);
      illegal[3] = make_setting(16 * Q, 16 * Q, 8 * Q, 0, 8192, 0, 0);
      foreach (illegal[index]) begin
        if (legal(illegal[index])) fail("bench error: illegal setting is legal");
        write_setting(illegal[index]);
        wait_request_done();
        read_status(status);
        ring_write(REG_COMMIT, 32'h0, REFUSED);
        ring_drain();
        expect_error(32'h1, $sformatf("illegal commit %0d", index));
        wait_status(32'h0000_ff00, {16'h0, status[15:8], 8'h00}, 1, "commit number after a refused commit");
      end
      write_setting(make_setting(2 * Q, 2 * Q - 1, Q, 0, 8192, 0, 0));
      send_commit(number);
      ring_drain();
      wait_ready(number);
      note("legality rules checked");

      // memory BIST at full rate
      load_kernel(0, 256);
      configure(make_setting(q(2.0), q(0.25), q(1.0), 4000, 8000, 1, 3));
      start_run("full rate before BIST");
      run_for(40);
      tap_instruction(IR_MBIST_RUN);
      request_cycle = cycle;
      tap_dr(1, 64'h1, out);
      segment = open_stop(request_cycle, "stopped by BIST");
      note("MBIST_RUN at full rate");
      wait_status(32'h1 << BIST_ACTIVE, 32'h1 << BIST_ACTIVE, 10, "BIST active");
      active_cycle = cycle;
      wait_stopped();
      run_for(2 * START_LATENCY);
      stop_cycle = close_stop(segment, "stop for BIST");
      march_start = stopped_cycle(segment, stop_cycle);
      note($sformatf("engine stopped for BIST at cycle %0d", march_start));
      start_ignored("BIST is active");
      ring_write(REG_KERNEL_ADDR, 32'd3);
      ring_write(REG_KERNEL_LOW, 32'h0);
      ring_write(REG_KERNEL_HIGH, 32'h0);
      ring_drain();
      expect_error(32'h2, "kernel write during BIST");

      // set kernel valid and a second MBIST_RUN during the run do nothing
      wait_request_done();
      ring_write(REG_CONTROL, 32'h2);
      ring_drain();
      wait_request_done();
      wait_status((32'h1 << KERNEL_VALID) | (32'h1 << BIST_ACTIVE), 32'h1 << BIST_ACTIVE, 1, "kernel valid set during BIST");
      tap_instruction(IR_MBIST_RUN);
      tap_dr(1, 64'h1, out);
      note("set kernel valid and MBIST_RUN during the BIST run");
      expect_bist_window(march_start, march_start, '0, "BIST after a stop at full rate");
      wait_bist_done(200);

      // one operation per cycle, ten per word, over four backgrounds
      // The read that showed BIST active may have ended two reads and the
      // status crossing after BIST began.
      if (cycle - active_cycle < MARCH_CYCLES - ring_cycles(2.0 * RING_READ_PERIODS + RING_STATUS_PERIODS))
        fail($sformatf("BIST done %0d cycles after it was seen active, a March takes %0d", cycle - active_cycle,
                       MARCH_CYCLES));
      note($sformatf("BIST done seen %0d cycles after it was seen active", cycle - active_cycle));
      wait_status((32'h1 << BIST_ACTIVE) | (32'h1 << KERNEL_VALID) | (32'h1 << RUNNING), 32'h0, 10, "after BIST");
      start_ignored("the kernel is invalid after BIST");
      run_for(40);
      expect_ignored_count("starts during and after BIST");

      // every word left by the March holds background 3, which shapes 1 to 3 now read
      if (checked != captured.size()) fail("bench error: unchecked cycles before the table change");
      foreach (words[word]) words[word] = eps_model::kernel[word];
      for (int word = 64; word < 256; word++) eps_model::kernel[word] = {8{8'h0F}};
      load_kernel(0, 64);
      configure(make_setting(q(7.25), q(0.5), q(3.0), 8000, 600, 1, 2));
      start_run("on the words that BIST left");
      run_for(40);
      stop_run(stop_cycle);
      foreach (words[word]) eps_model::kernel[word] = words[word];

      // reload, then run again
      load_kernel(0, 256);
      configure(make_setting(q(2.0), q(0.25), q(1.0), 4000, 8000, 1, 3));
      start_run("full rate after BIST");
      run_for(40);
      stop_run(stop_cycle);

      // test mode clears kernel valid
      run_for(1);
      vif.test_mode = 1'b1;
      run_for(10);
      vif.test_mode = 1'b0;
      run_for(4);
      wait_status((32'h1 << KERNEL_VALID) | (32'h1 << READY), 32'h1 << READY, 4, "kernel valid after test mode");
      start_ignored("the kernel is invalid after test mode");
      expect_ignored_count("start after test mode");

      // any write clears the count
      ring_write(REG_START_IGNORED, 32'h0000_0005);
      ignored_starts = 0;
      expect_register(REG_START_IGNORED, 32'h0, "ignored starts after a write");
      expect_error(32'h0, "no error");

      // MBIST_RUN in a long pulse, whose falling edge reads the kernel while the engine stops
      // The pulse falls after twice the time that the MBIST_RUN scan, the
      // stop's crossing to the node and two STATUS reads can take, so the
      // stop is seen before the fall at any core period.
      stop_seen = tck_cycles(7.0) + ring_cycles(2.0 * RING_READ_PERIODS + RING_STATUS_PERIODS);
      fall_cycle = 40 + 2 * stop_seen + 16;
      long_pulse = make_setting(fall_cycle * LANES * Q + 200 * Q, q(8.0), fall_cycle * LANES * Q - q(8.0), 3000, 9000, 0,
                                0);
      fall_cycle = (longint'(long_pulse.delay) + longint'(long_pulse.width)) / (LANES * Q);
      tap_instruction(IR_MBIST_RUN);
      load_kernel(0, 64);
      configure(long_pulse);
      start_run("long pulse before BIST");
      run_for(40);
      request_cycle = cycle;
      tap_dr(1, 64'h1, out);
      segment = open_stop(request_cycle, "long pulse, stopped by BIST");
      note("MBIST_RUN in a long pulse");
      wait_status((32'h1 << BIST_ACTIVE) | (32'h1 << STOPPING), (32'h1 << BIST_ACTIVE) | (32'h1 << STOPPING), 10,
                  "stopping for BIST");
      if (cycle - segment.origin + START_LATENCY + 16 > fall_cycle)
        fail($sformatf("bench error: the engine was seen stopping at run cycle %0d, too close to the fall at run cycle %0d",
                       cycle - segment.origin + START_LATENCY, fall_cycle));
      // report how far ahead of the fall the stop was seen
      note($sformatf("engine seen stopping at run cycle %0d, the pulse falls at run cycle %0d",
                     cycle - segment.origin + START_LATENCY, fall_cycle));
      start_ignored("the engine stops for BIST");
      wait_stopped();
      latest_start = cycle;
      wait_status((32'h1 << BIST_ACTIVE) | (32'h1 << KERNEL_VALID) | (32'h1 << RUNNING), 32'h1 << BIST_ACTIVE, 1,
                  "BIST active once the engine has stopped");
      run_for(2 * START_LATENCY);
      stop_cycle = close_stop(segment, "stop for BIST in a long pulse");
      if (!sample_state(long_pulse, stop_cycle * LANES, -1).naive)
        fail($sformatf("stop for BIST at run cycle %0d did not land inside the pulse", stop_cycle));

      // The output cannot show where a stop in one long pulse landed. The
      // March is therefore bounded from a stop in the run cycle that the
      // engine held at Update-DR to the STATUS read that showed it stopped.
      march_start = stopped_cycle(segment, dr_update_cycle + START_LATENCY - segment.origin);
      note($sformatf("engine stopped for BIST between cycles %0d and %0d", march_start, latest_start));
      expect_bist_window(march_start, latest_start, '0, "BIST after a stop in a long pulse");

      // stuck cells
      // A fail flag that toggled instead of holding would show on one of the
      // first two runs, whose last faulty reads are one cycle apart.
      bist_with_fault('1, 8'h5A, 2, 1'b0, "BIST with a stuck cell in every SRAM");
      bist_with_fault('1, 8'hA5, 2, 1'b0, "BIST with a stuck cell at an odd word");
      bist_with_fault(16'h1842, 8'h3C, 45, 1'b1, "BIST with one faulty SRAM in each partition");
      expect_ignored_count("starts while the engine stopped for BIST");
      expect_error(32'h0, "no error after the BIST runs");
    endtask

    task test_reload();
      setting_t setting;
      longint stop_cycle;
      longint start_edge;
      stream_segment segment;
      stream_segment choice;
      string outcomes;
      longint write_wins;  // core cycles after which the ring's kernel write beats a start
      logic [63:0] words [256];
      setting = make_setting(q(5.375), q(1.1875), q(2.5), 5000, 7500, 0, 3);
      load_kernel(0, 256);
      configure(setting);
      start_run("first table");
      run_for(40);
      stop_run(stop_cycle);

      // rotate the shapes to make a second table
      run_for(4);
      if (checked != captured.size()) fail("bench error: unchecked cycles before the table change");
      foreach (words[word]) words[word] = eps_model::kernel[word];
      foreach (words[word]) eps_model::kernel[word] = words[(word + 64) % 256];

      // starts during the reload are refused
      ring_write(REG_KERNEL_ADDR, 32'd0);
      ring_write(REG_KERNEL_LOW, eps_model::kernel[0][31:0]);
      ring_write(REG_KERNEL_HIGH, eps_model::kernel[0][63:32]);
      ring_drain();
      wait_status(32'h1 << KERNEL_VALID, 32'h0, 4, "kernel valid cleared by the first kernel write");
      start_ignored("the first kernel word was written");
      for (int word = 1; word < 256; word++) begin
        ring_write(REG_KERNEL_LOW, eps_model::kernel[word][31:0]);
        ring_write(REG_KERNEL_HIGH, eps_model::kernel[word][63:32]);
        if (word == 128) begin
          ring_drain();
          start_ignored("half of the kernel was written");
        end
      end
      ring_drain();
      expect_ignored_count("starts during the reload");
      set_kernel_valid();
      start_run("second table");
      run_for(40);
      stop_run(stop_cycle);
      expect_error(32'h0, "no error");

      // start near the first kernel write of a reload, at every offset
      // The write crosses on the next ring_clk edge and four clk edges, so from
      // write_wins cycles on it is taken ahead of the start.
      write_wins = ring_cycles(0.5) + 6;
      outcomes = "";
      for (int offset = 2; offset <= write_wins + 4; offset++) begin
        ring_write(REG_KERNEL_ADDR, 32'd0);
        ring_write(REG_KERNEL_LOW, eps_model::kernel[0][31:0]);
        wait_request_done();
        ring_write(REG_KERNEL_HIGH, eps_model::kernel[0][63:32]);
        run_for(offset);
        pulse_start(start_edge);
        segment = last_segment().copy(start_edge + START_LATENCY);
        choice = last_segment().copy(start_edge + START_LATENCY);
        choice.label = "ignored";
        segment.choices.push_back(choice);
        choice = run_segment(start_edge + START_LATENCY, pending, "accepted");
        segment.choices.push_back(choice);
        add_segment(segment);
        run_for(3 * START_LATENCY);
        if (resolve(segment, $sformatf("start %0d cycles after a kernel write", offset)) != 1)
          fail($sformatf("start %0d cycles after a kernel write: outcome is ambiguous", offset));
        ring_drain();
        wait_request_done();
        expect_register(REG_KERNEL_ADDR, 32'd1, "kernel address after a write that met a start");

        // either the start won and the core refused the write, or the write cleared kernel valid
        if (segment.kind == RUN && segment.origin == start_edge + START_LATENCY) begin
          run = segment;
          outcomes = {outcomes, "s"};
          wait_status((32'h1 << KERNEL_VALID) | (32'h1 << RUNNING), (32'h1 << KERNEL_VALID) | (32'h1 << RUNNING), 1,
                      "kernel valid after the start won");
          expect_error(32'h2, "kernel write refused for a start");
          stop_run(stop_cycle);
        end else begin
          ignored_starts++;
          outcomes = {outcomes, "w"};
          wait_status(32'h1 << KERNEL_VALID, 32'h0, 1, "kernel valid after the write won");
          expect_error(32'h0, "kernel write before a start");
          set_kernel_valid();
        end
        expect_ignored_count($sformatf("start %0d cycles after a kernel write", offset));
      end
      note($sformatf("outcomes by offset (s start won, w write won): %s", outcomes));
      // a start from write_wins cycles on always loses
      if (outcomes.substr(0, 0) != "s")
        fail("the offsets did not begin with a start that won");
      for (int index = write_wins - 2; index < outcomes.len(); index++)
        if (outcomes[index] != "w") fail($sformatf("a start %0d cycles after a kernel write won over it", index + 2));
    endtask

    task test_reset_start();
      longint stop_cycle;
      logic [31:0] status;
      load_kernel(0, 256);
      configure(make_setting(q(10.5), q(2.25), q(4.0), 3000, 6000, 1, 2));
      start_run("before the core reset");
      run_for(30);
      read_status(status);
      core_reset(1'b0, status[15:8]);

      // a zero kernel leaves the naive levels alone
      if (checked != captured.size()) fail("bench error: unchecked cycles before the table change");
      foreach (eps_model::kernel[word]) eps_model::kernel[word] = '0;
      load_kernel(0, 256);
      start_run("reset setting without a commit");
      run_for(40);
      for (longint index = run.origin; index < run.origin + 24; index++) begin
        for (int lane = 0; lane < LANES; lane++) begin
          if (captured[index][lane*SAMPLE_BITS +: SAMPLE_BITS] !== (lane < 8 ? 14'd8192 : 14'd0))
            fail($sformatf("reset setting: cycle %0d lane %0d is %0d", index, lane,
                           captured[index][lane*SAMPLE_BITS +: SAMPLE_BITS]));
        end
      end
      note("the reset setting gives eight high and eight low samples in every cycle");
      stop_run(stop_cycle);
      expect_error(32'h0, "no error");
    endtask

    // commit in flight when a ring reset arrives: performed once or dropped, never repeated
    task commit_meets_ring_reset(setting_t older, setting_t newer, int delay);
      ring_frame frame;
      stream_segment segment;
      stream_segment choice;
      longint start_edge;
      longint stop_cycle;
      configure(older);
      write_setting(newer);
      wait_request_done();
      frame = new({RING_NODE, 4'b1000}, REG_COMMIT, 32'h0, DROPPED,
                  $sformatf("commit cut by a ring reset %0d cycles after its last byte", delay));
      ring_send(frame);
      repeat (delay) @(negedge vif.ring_clk);
      #5.0;
      vif.ring_rst_n = 1'b0;
      repeat (5) @(negedge vif.ring_clk);
      vif.ring_rst_n = 1'b1;
      ring_drain();
      shadow = RESET_SETTING;
      ignored_starts = 0;
      wait_status((32'h1 << BUSY) | (32'h1 << READY) | (32'h1 << IN_FLIGHT) | (32'h1 << RUNNING), 32'h1 << READY, 40,
                  "ready after a ring reset that cut a commit");
      expect_error(32'h0, "errors after a ring reset that cut a commit");

      // the next start shows which set the core holds
      pulse_start(start_edge);
      segment = last_segment().copy(start_edge + START_LATENCY);
      choice = run_segment(start_edge + START_LATENCY, older, "the commit was dropped");
      segment.choices.push_back(choice);
      choice = run_segment(start_edge + START_LATENCY, newer, "the commit was performed");
      segment.choices.push_back(choice);
      add_segment(segment);
      run_for(3 * START_LATENCY);
      if (resolve(segment, $sformatf("start after a commit cut %0d cycles after its last byte", delay)) != 1)
        fail("bench error: both settings give the same output");
      note($sformatf("ring reset %0d cycles after a commit: %s", delay, segment.label));
      run = segment;
      pending = segment.setting;
      run_for(20);
      stop_run(stop_cycle);
    endtask

    task test_resets();
      setting_t settings[3];
      setting_t alternate[2];
      longint stop_cycle;
      logic [63:0] out;
      logic [17:0] bist_status;
      logic [31:0] idcode;
      logic [31:0] status;
      logic [7:0] number;
      bit bit_out;
      settings[0] = make_setting(16 * Q, 0, 8 * Q, 2000, 5000, 0, 0);
      settings[1] = make_setting(q(12.5), q(3.75), q(5.0), 6000, 4000, 0, 0);
      settings[2] = make_setting(q(9.0), q(1.0), q(4.5), 1000, 9000, 0, 0);
      alternate[0] = make_setting(q(7.5), q(2.0), q(3.0), 4000, 7000, 0, 0);
      alternate[1] = make_setting(q(11.25), q(0.5), q(6.0), 2500, -6000, 0, 0);
      load_kernel(0, 256);
      configure(settings[0]);
      start_run("before the first ring reset");
      run_for(20);

      // a stop is the last request before the ring reset, with the request toggle odd
      stop_run(stop_cycle);
      start_run("restarted before the first ring reset");
      run_for(20);

      // ring reset while running creates no request
      ring_reset(1);
      run_for(20);
      wait_status((32'h1 << RUNNING) | (32'h1 << READY) | (32'h1 << KERNEL_VALID) | (32'h1 << BUSY) | (32'h1 << IN_FLIGHT),
                  (32'h1 << RUNNING) | (32'h1 << READY) | (32'h1 << KERNEL_VALID), 1, "status after ring reset");
      run_for(200);
      stop_run(stop_cycle);
      start_run("after a ring reset that followed a stop");
      run_for(30);

      // ring reset after two commits
      configure(settings[1]);
      configure(settings[2]);
      ring_reset(2);
      stop_run(stop_cycle);
      start_run("after a ring reset that followed two commits");
      run_for(30);

      // a frame on the third edge after a ring reset is served
      ring_reset(3);
      run_for(20);
      stop_run(stop_cycle);

      // ring reset while a commit is in flight
      for (int delay = 0; delay < 4; delay++) commit_meets_ring_reset(alternate[delay % 2], alternate[(delay + 1) % 2], delay);

      // commit numbers up to 255
      configure(settings[0]);
      read_status(status);
      number = status[15:8];
      while (number != 8'd255) begin
        read_status(status);
        if (status[IN_FLIGHT]) continue;
        if (status[15:8] !== number) fail($sformatf("commit number %0d, expected %0d", status[15:8], number));
        ring_write(REG_COMMIT, 32'h0);
        number = next_commit(number);
      end
      ring_drain();
      wait_ready(8'd255);
      note("commit numbers reached 255");
      start_run("before the core reset");
      run_for(20);

      // the commit after 255 is number 1, and a core reset drops it
      wait_request_done();
      ring_write(REG_COMMIT, 32'h0);
      core_reset(1'b1, 8'd1);
      note("the commit after 255 was number 1, and the core reset left ready number 0");

      // a start with the kernel invalid, then the reset setting
      start_ignored("the kernel is invalid after the core reset");
      run_for(20);
      expect_ignored_count("start with the kernel invalid");
      load_kernel(0, 64);
      start_run("reset setting after the core reset");
      run_for(30);
      stop_run(stop_cycle);

      // the next commit is number 2
      configure(settings[1]);

      // TAP reset right after MBIST_RUN
      tap_instruction(IR_MBIST_RUN);
      tap_dr(1, 64'h1, out);
      @(negedge vif.tck);
      vif.trst_n = 1'b0;
      vif.tms = 1'b1;
      note("TAP reset right after MBIST_RUN");
      repeat (3) @(negedge vif.tck);
      vif.trst_n = 1'b1;
      repeat (4) @(negedge vif.tck);
      tap_idle(1);
      wait_status(32'h1 << BIST_ACTIVE, 32'h1 << BIST_ACTIVE, 10, "BIST continues after the TAP reset");
      wait_bist_done(200);
      wait_status((32'h1 << BIST_ACTIVE) | (32'h1 << KERNEL_VALID), 32'h0, 10, "BIST over");

      // A lone TAP reset must create no request after a whole run either,
      // not only right after MBIST_RUN as above
      tap_instruction(IR_MBIST_RUN);
      tap_dr(1, 64'h1, out);
      note("MBIST_RUN ahead of a lone TAP reset");
      wait_bist_done(200);
      wait_status((32'h1 << BIST_ACTIVE) | (32'h1 << KERNEL_VALID), 32'h0, 10, "BIST over before the lone TAP reset");

      // TMS on the first two edges after the TAP reset is ignored
      load_kernel(0, 64);
      @(negedge vif.tck);
      vif.trst_n = 1'b0;
      vif.tms = 1'b1;
      repeat (3) @(negedge vif.tck);
      vif.trst_n = 1'b1;
      vif.tms = 1'b0;
      tap_cycle(1'b0, 1'b0, bit_out);
      tap_cycle(1'b1, 1'b0, bit_out);
      tap_cycle(1'b0, 1'b0, bit_out);
      tap_cycle(1'b1, 1'b0, bit_out);
      tap_cycle(1'b0, 1'b0, bit_out);
      tap_cycle(1'b0, 1'b0, bit_out);
      for (int index = 0; index < 32; index++) begin
        tap_cycle(index == 31, 1'b0, bit_out);
        idcode[index] = bit_out;
      end
      tap_cycle(1'b1, 1'b0, bit_out);
      tap_cycle(1'b0, 1'b0, bit_out);
      if (idcode !== IDCODE) fail($sformatf("TMS on the first edges after TAP reset was not ignored, DR read %08h", idcode));
      note("TMS on the first two edges after the TAP reset was ignored");

      // no second BIST run, kernel kept
      run_for(2000);
      wait_status((32'h1 << BIST_ACTIVE) | (32'h1 << KERNEL_VALID), 32'h1 << KERNEL_VALID, 1,
                  "no BIST run after the TAP resets");
      read_bist_status(bist_status);
      if (bist_status !== 18'h3) fail($sformatf("MBIST_STATUS %05h after the TAP resets", bist_status));
      start_run("kernel kept after the TAP reset");
      run_for(30);
      stop_run(stop_cycle);

      // core reset alone after a whole run
      tap_instruction(IR_MBIST_RUN);
      tap_dr(1, 64'h1, out);
      note("MBIST_RUN ahead of a lone core reset");
      wait_bist_done(200);
      wait_status((32'h1 << BIST_ACTIVE) | (32'h1 << KERNEL_VALID), 32'h0, 10, "BIST over before the lone core reset");
      core_reset(1'b0, 8'd2);
      run_for(2000);
      wait_status(32'h1 << BIST_ACTIVE, 32'h0, 1, "no BIST run after the core reset");
      read_bist_status(bist_status);
      if (bist_status !== 18'h0) fail($sformatf("MBIST_STATUS %05h after the core reset, expected no result", bist_status));
      note("no BIST run after the lone core reset");
      expect_ignored_count("ignored starts");
      expect_error(32'h0, "no error");
    endtask

    task watchdog();
      #(watchdog_ns * 1.0);
      fail($sformatf("watchdog: test %s still running after %0d ns", test_name, watchdog_ns));
    endtask

    task main();
      string path;
      int file;
      test_name = "workload";
      seed = 1;
      watchdog_ns = 1_500_000;
      void'($value$plusargs("test=%s", test_name));
      void'($value$plusargs("seed=%d", seed));
      $display("eps_tb: test %s, seed %0d, KERNEL_TAPS %0d", test_name, seed, KERNEL_TAPS);

      // kernel table of this build
      path = $sformatf("tests/cases/kernel_taps%0d.memh", KERNEL_TAPS);
      file = $fopen(path, "r");
      if (file == 0) fail($sformatf("kernel table %s not found", path));
      $fclose(file);
      foreach (eps_model::kernel[word]) eps_model::kernel[word] = '0;
      $readmemh(path, eps_model::kernel);
      for (int shape = 0; shape < 4; shape++)
        if (tap(eps_model::kernel[shape*64], 0) != -longint'(STEP_UNIT))
          fail($sformatf("kernel table %s: shape %0d does not start at -%0d", path, shape, STEP_UNIT));

      fork
        count_cycles();
        count_ring_cycles();
        capture();
        diagnose();
        monitor_ring();
        watchdog();
      join_none

      reset_all();
      case (test_name)
        "workload": test_workload();
        "random": test_random();
        "edges": test_edges();
        "tail_stop": test_tail_stop();
        "commit": test_commit();
        "resets": test_resets();
        "mbist": test_mbist();
        "arming": test_arming();
        "reload": test_reload();
        "reset_start": test_reset_start();
        default: fail($sformatf("unknown test %s", test_name));
      endcase

      // every captured cycle checked
      run_for(4);
      ring_drain();
      if (mismatch_seen) begin
        run_for(30);
        fail(mismatch_text);
      end
      foreach (segments[index])
        if (segments[index].choices.size() != 0) fail($sformatf("%s never resolved", segments[index].label));
      if (checked != captured.size()) fail($sformatf("only %0d of %0d cycles checked", checked, captured.size()));
      if (latency_max >= 0) $display("FIGURE start_latency_cycles %0d", latency_max);
      $display("FIGURE cycles %0d", cycle);
      note($sformatf("%0d cycles checked, ring frames returned after %0d to %0d ring cycles", checked, ring_latency_min,
                     ring_latency_max));
      $display("BENCH PASS");
      $finish;
    endtask

  endclass

endpackage
