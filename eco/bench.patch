--- a/design.json
+++ b/design.json
@@ -82,7 +82,8 @@
       "+test=mbist",
       "+test=arming",
       "+test=reload",
-      "+test=reset_start"
+      "+test=reset_start",
+      "+test=software_start"
     ],
     "timescale": "1ns/1ps"
   },
--- a/tb/eps_tb_pkg.sv
+++ b/tb/eps_tb_pkg.sv
@@ -34,6 +34,11 @@
   localparam real RING_READ_PERIODS = 14.0;
   localparam real RING_STATUS_PERIODS = 3.0;
 
+  // START_IGNORED can lag a start by about 1 us, and by more right after a
+  // core reset, so the count of a start on the first edges after one is read
+  // 2.6 us later.
+  localparam real RESET_COUNT_NS = 2600.0;
+
   localparam longint Q = 64'd1 << FRACTION_BITS;
 
   // Core clock period of the run, 7.5 ns unless +period_ns gives another
@@ -44,6 +49,10 @@
     return period;
   endfunction
 
+  // Identity of release 1.1, written out so that a wrong package is caught
+  localparam logic [31:0] EXPECTED_RING_ID = 32'h4550_5302;
+  localparam logic [31:0] EXPECTED_IDCODE = 32'h1E55_0001;
+
   typedef logic [BUS_BITS-1:0] bus_t;
 
   // segment kinds
@@ -56,6 +65,7 @@
   localparam int REFUSED = 1;
   localparam int PASSED = 2;
   localparam int DROPPED = 3;
+  localparam int SERVED_OR_REFUSED = 4;
 
   // STATUS bits
   localparam int BUSY = 0;
@@ -126,6 +136,10 @@
     logic [31:0] data;
     bit done;
     longint sent;
+    bit refused;
+    longint last_byte_cycle;
+    realtime last_byte_phase;
+    longint next_edge_cycle;
     string label;
 
     function new(logic [7:0] header, logic [7:0] address, logic [31:0] value, int outcome, string label);
@@ -138,6 +152,10 @@
       data = '0;
       done = 1'b0;
       sent = 0;
+      refused = 1'b0;
+      last_byte_cycle = -1;
+      last_byte_phase = 0.0;
+      next_edge_cycle = -1;
       this.label = label;
     endfunction
   endclass
@@ -430,6 +448,10 @@
       header = frame.bytes[0];
       if (frame.outcome == SERVED) header = header | 8'h04;
       if (frame.outcome == REFUSED) header = header | 8'h06;
+      if (frame.outcome == SERVED_OR_REFUSED) begin
+        frame.refused = ring_bytes[0] === (header | 8'h06);
+        header = header | (frame.refused ? 8'h06 : 8'h04);
+      end
       if (ring_bytes[0] !== header)
         fail($sformatf("%s: returned header %02h, expected %02h", frame.label, ring_bytes[0], header));
       for (int index = 1; index < frame.length; index++) begin
@@ -449,6 +471,12 @@
           ring_bytes.delete();
         end else if (ring_watch) begin
           if (vif.ring_out_valid === 1'b1) begin
+            // a frame sent right behind another returns right behind it
+            if (ring_queue.size() > 1 && ring_bytes.size() == ring_queue[0].length &&
+                ring_queue[1].sent == ring_queue[0].sent + ring_queue[0].length) begin
+              ring_received();
+              ring_bytes.delete();
+            end
             if (ring_bytes.size() == 0) ring_first_out = ring_cycle;
             ring_bytes.push_back(vif.ring_out_data);
           end else begin
@@ -473,6 +501,7 @@
     endtask
 
     task ring_send(ring_frame frame);
+      longint out_of_core;  // core cycles that see the frame's last byte, counted against ring_clk edges
       @(negedge vif.ring_clk);
       frame.sent = ring_cycle + 1;
       ring_queue.push_back(frame);
@@ -481,6 +510,18 @@
         vif.ring_in_valid = 1'b1;
         vif.ring_in_data = frame.bytes[index];
       end
+
+      // note the core cycles at the last byte and at the next ring edge, as the core's crossing counts them
+      @(posedge vif.ring_clk);
+      edges_now(frame.last_byte_cycle, out_of_core);
+      frame.last_byte_phase = $realtime - cycle_start;
+      fork
+        begin
+          longint out_of_core;
+          @(posedge vif.ring_clk);
+          edges_now(frame.next_edge_cycle, out_of_core);
+        end
+      join_none
       @(negedge vif.ring_clk);
       vif.ring_in_valid = 1'b0;
       vif.ring_in_data = 8'h00;
@@ -492,6 +533,24 @@
       ring_send(frame);
     endtask
 
+    // frames on consecutive ring_clk cycles, with no idle byte between them
+    task ring_send_chain(ring_frame frames[$]);
+      foreach (frames[index]) begin
+        for (int position = 0; position < frames[index].length; position++) begin
+          @(negedge vif.ring_clk);
+          if (position == 0) begin
+            frames[index].sent = ring_cycle + 1;
+            ring_queue.push_back(frames[index]);
+          end
+          vif.ring_in_valid = 1'b1;
+          vif.ring_in_data = frames[index].bytes[position];
+        end
+      end
+      @(negedge vif.ring_clk);
+      vif.ring_in_valid = 1'b0;
+      vif.ring_in_data = 8'h00;
+    endtask
+
     task ring_read(logic [7:0] address, output logic [31:0] value);
       ring_frame frame;
       frame = new({RING_NODE, 4'b0000}, address, 32'h0, SERVED, $sformatf("read %02h", address));
@@ -983,7 +1042,7 @@
       tap_idle(1);
       wait_status((32'h1 << READY) | (32'h1 << CORE_RESET) | (32'h1 << KERNEL_VALID) | (32'h1 << RUNNING), 32'h1 << READY,
                   40, "ready after reset");
-      expect_register(REG_ID, RING_ID, "ring ID");
+      expect_register(REG_ID, EXPECTED_RING_ID, "ring ID");
     endtask
 
     // core reset alone, with a start on the first two edges after release
@@ -1397,6 +1456,80 @@
       stop_run(stop_cycle);
     endtask
 
+    // STATUS read in the frames right behind a commit
+    // Busy rises when the node sends the commit, while the ready level still
+    // describes the previous commit until the drop of ready has crossed back
+    // from the core. So a read with busy set must show ready clear, and a
+    // commit number once shown ready must stay ready.
+    task status_behind_commit(setting_t setting, int chained);
+      ring_frame commit;
+      ring_frame frame;
+      ring_frame frames[$];
+      ring_frame reads[$];
+      logic [31:0] status;
+      logic [7:0] number;
+      longint last_byte;
+      int ready_read[int];
+      string history;
+      string where;
+      string earlier;
+      write_setting(setting);
+      wait_request_done();
+      read_status(status);
+      if (status[BUSY] || !status[READY])
+        fail($sformatf("bench error: STATUS %08h before the commit, expected ready and not busy", status));
+      ready_read[status[15:8]] = 0;
+      number = next_commit(status[15:8]);
+
+      // commit, then reads with no idle byte between the frames
+      commit = new({RING_NODE, 4'b1000}, REG_COMMIT, 32'h0, SERVED, $sformatf("commit %0d", number));
+      frames.push_back(commit);
+      for (int index = 1; index <= chained; index++) begin
+        frame = new({RING_NODE, 4'b0000}, REG_STATUS, 32'h0, SERVED,
+                    $sformatf("STATUS read %0d behind commit %0d", index, number));
+        frames.push_back(frame);
+        reads.push_back(frame);
+      end
+      ring_send_chain(frames);
+      ring_drain();
+
+      // go on reading until busy clears
+      status = reads[reads.size()-1].data;
+      while (status[BUSY] || !status[READY]) begin
+        if (reads.size() >= chained + 40)
+          fail($sformatf("commit %0d: STATUS %08h after %0d reads", number, status, reads.size()));
+        frame = new({RING_NODE, 4'b0000}, REG_STATUS, 32'h0, SERVED,
+                    $sformatf("STATUS read %0d behind commit %0d", reads.size() + 1, number));
+        ring_send(frame);
+        while (!frame.done) @(negedge vif.ring_clk);
+        reads.push_back(frame);
+        status = frame.data;
+      end
+
+      // check the reads in order
+      // Each read shows the register as its address byte arrived, which is
+      // counted in ring cycles from the commit's last byte.
+      history = "";
+      foreach (reads[index]) history = {history, $sformatf(" %08h", reads[index].data)};
+      last_byte = commit.sent + commit.length - 1;
+      foreach (reads[index]) begin
+        status = reads[index].data;
+        where = $sformatf("%s, %0d ring cycles after its last byte", reads[index].label, reads[index].sent + 1 - last_byte);
+        if (status[BUSY] && status[READY])
+          fail($sformatf("%s: STATUS %08h shows busy and ready, expected ready 0 while busy (reads:%s)", where, status,
+                         history));
+        if (status[READY] && !ready_read.exists(status[15:8])) ready_read[status[15:8]] = index + 1;
+        if (!status[READY] && ready_read.exists(status[15:8])) begin
+          earlier = ready_read[status[15:8]] == 0 ? "before the commit" : $sformatf("in read %0d", ready_read[status[15:8]]);
+          fail($sformatf("%s: STATUS %08h shows ready 0 for commit %0d, which read ready %s (reads:%s)", where, status,
+                         status[15:8], earlier, history));
+        end
+      end
+      note($sformatf("STATUS behind commit %0d, %0d reads back to back and %0d more:%s", number, chained,
+                     reads.size() - chained, history));
+      wait_ready(number);
+    endtask
+
     // start near a commit: ignored, or accepted with exactly one of the two sets
     task test_commit();
       setting_t first_setting;
@@ -1417,6 +1550,11 @@
       alternate[1] = make_setting(q(10.5), q(0.5), q(3.25), 3000, -5000, 3, 0);
       load_kernel(0, 256);
       configure(first_setting);
+
+      // STATUS behind a commit while stopped, then the first setting again
+      expect_register(REG_STATUS, 32'h0001_0112, "STATUS after commit 1 with the kernel valid");
+      status_behind_commit(alternate[1], 6);
+      configure(first_setting);
       start_run("first setting");
       run_for(30);
 
@@ -1531,7 +1669,7 @@
       // TAP identification and bypass
       tap_reset_state();
       tap_dr(32, 64'h0, out);
-      if (out[31:0] !== IDCODE) fail($sformatf("IDCODE after reset reads %08h", out[31:0]));
+      if (out[31:0] !== EXPECTED_IDCODE) fail($sformatf("IDCODE after reset reads %08h", out[31:0]));
       tap_instruction(IR_BYPASS);
       tap_dr(9, 64'h0b3, out);
       if (out[8:0] !== 9'h166) fail($sformatf("BYPASS returned %03h for 0b3", out[8:0]));
@@ -1540,17 +1678,17 @@
       if (out[8:0] !== 9'h166) fail($sformatf("unused code 0110 returned %03h, expected bypass", out[8:0]));
       tap_instruction(IR_IDCODE);
       tap_dr(32, 64'h0, out);
-      if (out[31:0] !== IDCODE) fail($sformatf("IDCODE reads %08h", out[31:0]));
+      if (out[31:0] !== EXPECTED_IDCODE) fail($sformatf("IDCODE reads %08h", out[31:0]));
 
       // IDCODE shifted in two halves with a pause between them
       tap_walk({"100", {15{"0"}}, "1", "0010", {15{"0"}}, "110"}, 64'h0, out);
-      if ({out[38:23], out[18:3]} !== IDCODE)
+      if ({out[38:23], out[18:3]} !== EXPECTED_IDCODE)
         fail($sformatf("IDCODE over Pause-DR reads %08h", {out[38:23], out[18:3]}));
 
       // data scan that skips Shift-DR
       tap_walk("1010110", 64'h0, out);
       tap_dr(32, 64'h0, out);
-      if (out[31:0] !== IDCODE) fail($sformatf("IDCODE after an empty scan reads %08h", out[31:0]));
+      if (out[31:0] !== EXPECTED_IDCODE) fail($sformatf("IDCODE after an empty scan reads %08h", out[31:0]));
 
       // BYPASS loaded in two halves with a pause between them
       tap_walk("11000100100110", 64'h0c30, out);
@@ -1831,9 +1969,42 @@
         if (outcomes[index] != "w") fail($sformatf("a start %0d cycles after a kernel write won over it", index + 2));
     endtask
 
+    // core reset with one start on a given clk edge after the release
+    // A start on the first two edges meets the reset synchronizer and is not
+    // counted. One on a later edge meets the phase set-up of the reset setting
+    // and is ignored and counted.
+    task start_after_core_reset(int start_edge, output int added);
+      logic [31:0] counted;
+      longint released;
+      wait_request_done();
+      @(posedge vif.clk);
+      #1.0;
+      vif.rst_n = 1'b0;
+      run = level_segment(cycle, '0, "core reset");
+      add_segment(run);
+      repeat (4) @(posedge vif.clk);
+      @(negedge vif.clk);
+      vif.rst_n = 1'b1;
+      released = cycle;
+      pending = RESET_SETTING;
+      pulse_start_at(released + start_edge);
+
+      // read the count once it has crossed
+      run_for(edges_at_most(RESET_COUNT_NS));
+      ring_read(REG_START_IGNORED, counted);
+      added = int'(counted) - ignored_starts;
+      ignored_starts = int'(counted);
+      note($sformatf("start on clk edge %0d after the core reset release (cycle %0d): START_IGNORED reads %0d, %0d more",
+                     start_edge, released + start_edge, counted, added));
+    endtask
+
     task test_reset_start();
       longint stop_cycle;
       logic [31:0] status;
+      string counts;
+      string wanted;
+      int added;
+      int first_wrong;
       load_kernel(0, 256);
       configure(make_setting(q(10.5), q(2.25), q(4.0), 3000, 6000, 1, 2));
       start_run("before the core reset");
@@ -1856,6 +2027,24 @@
       end
       note("the reset setting gives eight high and eight low samples in every cycle");
       stop_run(stop_cycle);
+
+      // one start on each of the first eight edges after a core reset
+      expect_ignored_count("ignored starts before the core resets");
+      counts = "";
+      wanted = "";
+      first_wrong = 0;
+      for (int start_edge = 1; start_edge <= 8; start_edge++) begin
+        start_after_core_reset(start_edge, added);
+        counts = start_edge == 1 ? $sformatf("%0d", added) : $sformatf("%s,%0d", counts, added);
+        wanted = start_edge == 1 ? "0" : $sformatf("%s,%0d", wanted, start_edge > 2);
+        if (added != int'(start_edge > 2) && first_wrong == 0) first_wrong = start_edge;
+      end
+      if (first_wrong != 0)
+        fail($sformatf("starts on clk edges 1 to 8 after a core reset: START_IGNORED rose by %s, expected %s, wrong at edge %0d",
+                       counts, wanted, first_wrong));
+      note($sformatf("starts on clk edges 1 to 8 after a core reset: START_IGNORED rose by %s", counts));
+      wait_status((32'h1 << CORE_RESET) | (32'h1 << READY) | (32'h1 << BUSY) | (32'h1 << RUNNING) | 32'h00ff_0000,
+                  32'h1 << READY, 20, "ready event 0 after the last core reset");
       expect_error(32'h0, "no error");
     endtask
 
@@ -2031,7 +2220,7 @@
       end
       tap_cycle(1'b1, 1'b0, bit_out);
       tap_cycle(1'b0, 1'b0, bit_out);
-      if (idcode !== IDCODE) fail($sformatf("TMS on the first edges after TAP reset was not ignored, DR read %08h", idcode));
+      if (idcode !== EXPECTED_IDCODE) fail($sformatf("TMS on the first edges after TAP reset was not ignored, DR read %08h", idcode));
       note("TMS on the first two edges after the TAP reset was ignored");
 
       // no second BIST run, kernel kept
@@ -2060,6 +2249,492 @@
       expect_error(32'h0, "no error");
     endtask
 
+    // start strobe sampled on a given rising edge
+    task pulse_start_at(longint start_edge);
+      while (cycle < start_edge - 1) @(negedge vif.clk);
+      if (cycle != start_edge - 1) fail($sformatf("bench error: start for cycle %0d pulsed in cycle %0d", start_edge, cycle));
+      vif.start = 1'b1;
+      @(negedge vif.clk);
+      vif.start = 1'b0;
+    endtask
+
+    // core cycles in which a request can be taken
+    // It cannot reach the core sooner than two synchronizer flops after the ring
+    // edge that takes its last byte. The node sends it on the next ring edge at
+    // the latest, and the core takes it after two synchronizer flops and the
+    // flop that finds the toggle's edge.
+    function longint earliest_take(ring_frame frame);
+      return frame.last_byte_cycle + 3;
+    endfunction
+
+    function longint latest_take(ring_frame frame);
+      if (frame.next_edge_cycle < 0) fail($sformatf("bench error: %s: no ring edge yet after the last byte", frame.label));
+      return frame.next_edge_cycle + 4;
+    endfunction
+
+    // CONTROL write, returned once the ring edge after its last byte has passed
+    task send_control(logic [31:0] value, int outcome, string label, output ring_frame frame);
+      frame = new({RING_NODE, 4'b1000}, REG_CONTROL, value, outcome, label);
+      ring_send(frame);
+      @(negedge vif.ring_clk);
+    endtask
+
+    // a software start lands in a cycle that the crossing decides, so it is resolved later
+    function stream_segment open_start(ring_frame frame, longint pin_edge, bit may_drop, string label);
+      stream_segment prior;
+      stream_segment segment;
+      stream_segment choice;
+      longint lowest;
+      longint highest;
+      longint first;
+      prior = last_segment();
+      if (prior.choices.size() != 0 || prior.restart != null)
+        fail($sformatf("bench error: %s follows %s, which is not settled", label, prior.label));
+      lowest = earliest_take(frame);
+      highest = latest_take(frame);
+      first = lowest + START_LATENCY;
+      if (pin_edge >= 0 && pin_edge < lowest) first = pin_edge + START_LATENCY;
+      segment = prior.copy(first);
+      segment.label = label;
+
+      // dropped
+      if (may_drop) begin
+        choice = prior.copy(first);
+        choice.label = "dropped";
+        segment.choices.push_back(choice);
+      end
+
+      // pin start first, or both in one cycle
+      if (pin_edge >= 0) begin
+        choice = prior.copy(first);
+        choice.restart = run_segment(pin_edge + START_LATENCY, pending, label);
+        choice.label = $sformatf("started by the pin at cycle %0d", pin_edge);
+        segment.choices.push_back(choice);
+      end
+
+      // taken in each cycle of the crossing
+      for (longint taken = lowest; taken <= highest; taken++) begin
+        if (pin_edge >= 0 && taken >= pin_edge) break;
+        choice = prior.copy(first);
+        choice.restart = run_segment(taken + START_LATENCY, pending, label);
+        choice.label = $sformatf("taken at cycle %0d", taken);
+        segment.choices.push_back(choice);
+      end
+      add_segment(segment);
+      note($sformatf("%s: the core can take it in cycles %0d to %0d", label, lowest, highest));
+      return segment;
+    endfunction
+
+    // the cycle that started the run, or -1 when none did
+    task close_start(stream_segment segment, output longint start_edge);
+      string label;
+      longint latest;
+      label = segment.label;
+      latest = segment.first;
+      foreach (segment.choices[choice])
+        if (segment.choices[choice].restart != null && segment.choices[choice].restart.origin > latest)
+          latest = segment.choices[choice].restart.origin;
+      while (cycle < latest + START_LATENCY) @(negedge vif.clk);
+      if (resolve(segment, label) != 1) fail($sformatf("%s: more than one outcome matches", label));
+      start_edge = -1;
+      if (segment.restart != null) begin
+        run = segment.restart;
+        start_edge = run.origin - START_LATENCY;
+      end
+      note($sformatf("%s: %s", label, segment.label));
+    endtask
+
+    task software_start(logic [31:0] value, string label, output realtime phase);
+      ring_frame frame;
+      stream_segment segment;
+      longint start_edge;
+      wait_request_done();
+      send_control(value, SERVED, $sformatf("CONTROL %0h", value), frame);
+      segment = open_start(frame, -1, 1'b0, $sformatf("%s, %s", label, describe(pending)));
+      close_start(segment, start_edge);
+      if (start_edge < 0) fail($sformatf("%s: no run started", label));
+      phase = frame.last_byte_phase;
+      note($sformatf("%s: last byte %0.2f ns into core cycle %0d, sample 0 at cycle %0d", label, phase,
+                     frame.last_byte_cycle, run.origin));
+      ring_drain();
+    endtask
+
+    task software_start_ignored(logic [31:0] value, string why);
+      ring_frame frame;
+      wait_request_done();
+      send_control(value, SERVED, $sformatf("CONTROL %0h", value), frame);
+      ring_drain();
+      wait_request_done();
+      ignored_starts++;
+      note($sformatf("software start (CONTROL %0h) while %s, expected to be ignored", value, why));
+    endtask
+
+    // pin start at an offset from a software start that waits in the crossing
+    // The core clock is held while the request crosses the ring, so the core
+    // takes it in the same cycle after the release in every trial.
+    task start_beside_pin(int offset, output byte outcome, output longint taken);
+      ring_frame frame;
+      stream_segment segment;
+      longint held;
+      longint pin_edge;
+      longint start_edge;
+      longint stop_cycle;
+      logic [31:0] counted;
+      int added;
+      wait_request_done();
+      hold_core_clock();
+      held = cycle;
+      send_control(32'h4, SERVED, "CONTROL 4 beside a pin start", frame);
+      ring_drain();
+      pin_edge = held + offset;
+      segment = open_start(frame, pin_edge, 1'b0, $sformatf("pin start %0d cycles after the release", offset));
+      fork
+        pulse_start_at(pin_edge);
+      join_none
+      release_core_clock();
+      close_start(segment, start_edge);
+      stop_run(stop_cycle);
+
+      // one start is ignored unless both came in one cycle
+      ring_read(REG_START_IGNORED, counted);
+      added = int'(counted) - ignored_starts;
+      ignored_starts += added;
+      taken = start_edge - held;
+      if (start_edge == pin_edge && added == 0) outcome = "t";
+      else if (start_edge == pin_edge && added == 1) outcome = "p";
+      else if (start_edge < pin_edge && added == 1) outcome = "s";
+      else
+        fail($sformatf("pin start at cycle %0d, software start beside it: run from cycle %0d and %0d ignored starts",
+                       pin_edge, start_edge, added));
+      expect_ignored_count("pin and software starts");
+    endtask
+
+    // software start in flight when a ring reset arrives: performed once or dropped
+    task start_meets_ring_reset(int delay, output bit performed);
+      ring_frame frame;
+      stream_segment segment;
+      longint start_edge;
+      longint stop_cycle;
+      string label;
+      expect_ignored_count("ignored starts before the ring reset");
+      wait_request_done();
+      label = $sformatf("software start cut by a ring reset %0d cycles after its last byte", delay);
+      frame = new({RING_NODE, 4'b1000}, REG_CONTROL, 32'h4, DROPPED, label);
+      ring_send(frame);
+      fork
+        begin
+          repeat (delay) @(negedge vif.ring_clk);
+          #5.0;
+          vif.ring_rst_n = 1'b0;
+          repeat (5) @(negedge vif.ring_clk);
+          vif.ring_rst_n = 1'b1;
+        end
+        begin
+          @(negedge vif.ring_clk);
+          segment = open_start(frame, -1, 1'b1, label);
+        end
+      join
+      ring_drain();
+      shadow = RESET_SETTING;
+      ignored_starts = 0;
+      wait_status((32'h1 << BUSY) | (32'h1 << READY) | (32'h1 << IN_FLIGHT), 32'h1 << READY, 40,
+                  "ready after a ring reset that cut a software start");
+      expect_error(32'h0, "errors after a ring reset that cut a software start");
+      close_start(segment, start_edge);
+      performed = start_edge >= 0;
+      if (performed) begin
+        run_for(20);
+        stop_run(stop_cycle);
+      end else begin
+        wait_status(32'h1 << RUNNING, 32'h0, 1, "engine after a dropped software start");
+      end
+      expect_ignored_count("ignored starts after a ring reset that cut a software start");
+    endtask
+
+    // software start whose header meets the given edge after a ring reset
+    task ring_reset_start(int header_edge);
+      ring_frame frame;
+      stream_segment segment;
+      longint start_edge;
+      longint stop_cycle;
+      string label;
+      bit dropped;
+      dropped = header_edge <= 2;
+      expect_ignored_count("ignored starts before the ring reset");
+      wait_request_done();
+      @(negedge vif.ring_clk);
+      vif.ring_rst_n = 1'b0;
+      repeat (5) @(negedge vif.ring_clk);
+      vif.ring_rst_n = 1'b1;
+      repeat (header_edge - 2) @(negedge vif.ring_clk);
+      label = $sformatf("software start on edge %0d after a ring reset", header_edge);
+      frame = new({RING_NODE, 4'b1000}, REG_CONTROL, 32'h4, dropped ? DROPPED : SERVED, label);
+      ring_send(frame);
+      @(negedge vif.ring_clk);
+      shadow = RESET_SETTING;
+      ignored_starts = 0;
+      if (dropped) begin
+        ring_drain();
+        run_for(100);
+        wait_status((32'h1 << RUNNING) | (32'h1 << IN_FLIGHT), 32'h0, 1, label);
+        note($sformatf("%s: dropped", label));
+      end else begin
+        segment = open_start(frame, -1, 1'b0, label);
+        close_start(segment, start_edge);
+        if (start_edge < 0) fail($sformatf("%s: no run started", label));
+        run_for(20);
+        stop_run(stop_cycle);
+      end
+      expect_ignored_count(label);
+      expect_error(32'h0, label);
+    endtask
+
+    task test_software_start();
+      setting_t first_setting;
+      setting_t long_pulse;
+      setting_t second_setting;
+      ring_frame frame;
+      ring_frame frames[$];
+      stream_segment segment;
+      logic [63:0] out;
+      logic [31:0] status;
+      logic [7:0] number;
+      longint stop_cycle;
+      longint start_edge;
+      longint taken[4];
+      byte outcome[4];
+      realtime phase;
+      realtime phases[$];
+      bit seen;
+      string outcomes;
+      int together;
+      int served;
+      bit performed;
+      first_setting = make_setting(q(10.5), 0, q(4.0), 3000, 7000, 1, 2);
+      long_pulse = make_setting(q(15200.5), q(3.25), q(15000.75), 700, 9500, 3, 1);
+      // Two frames and their STATUS reads end well inside the long pulse's flush.
+      if (ring_cycles(8.0 * RING_READ_PERIODS) >= flush_cycles(long_pulse))
+        fail("bench error: the long pulse stops faster than the ring can show it");
+      second_setting = make_setting(q(7.25), q(1.5), q(3.0), 5000, -6000, 2, 0);
+
+      // identity of release 1.1
+      expect_register(REG_ID, EXPECTED_RING_ID, "ring ID");
+      tap_reset_state();
+      tap_dr(32, 64'h0, out);
+      if (out[31:0] !== EXPECTED_IDCODE)
+        fail($sformatf("IDCODE reads %08h, expected %08h", out[31:0], EXPECTED_IDCODE));
+      note($sformatf("ring ID %08h and IDCODE %08h checked", EXPECTED_RING_ID, EXPECTED_IDCODE));
+
+      // kernel invalid, and bits [1:0] ignored beside the start bit
+      software_start_ignored(32'h4, "the kernel is invalid");
+      software_start_ignored(32'h6, "the kernel is invalid");
+      wait_status((32'h1 << KERNEL_VALID) | (32'h1 << RUNNING), 32'h0, 1, "kernel valid after CONTROL 6");
+      expect_ignored_count("software starts with the kernel invalid");
+      expect_error(32'h0, "no error");
+
+      // accepted at three phases of the ring clock
+      load_kernel(0, 256);
+      configure(first_setting);
+      for (int trial = 0; trial < 6 && phases.size() < 3; trial++) begin
+        software_start(32'h4, $sformatf("software start %0d", trial), phase);
+        seen = 1'b0;
+        foreach (phases[index]) if (phases[index] == phase) seen = 1'b1;
+        if (!seen) phases.push_back(phase);
+        run_for(30);
+        stop_run(stop_cycle);
+      end
+      note($sformatf("software starts accepted at %0d phases of the ring clock", phases.size()));
+
+      // stop and start in one write: a start only
+      software_start(32'h5, "CONTROL 5 while stopped", phase);
+      // RUNNING reaches the node within the status crossing
+      run_for(ring_cycles(RING_STATUS_PERIODS));
+      wait_status((32'h1 << RUNNING) | (32'h1 << STOPPING), 32'h1 << RUNNING, 1, "running after CONTROL 5");
+      software_start_ignored(32'h5, "running");
+      run_for(100);
+      wait_status((32'h1 << RUNNING) | (32'h1 << STOPPING), 32'h1 << RUNNING, 1, "running after CONTROL 5 while running");
+      software_start_ignored(32'h4, "running");
+      run_for(20);
+      expect_ignored_count("software starts while running");
+      stop_run(stop_cycle);
+
+      // while stopping
+      configure(long_pulse);
+      software_start(32'h4, "long pulse", phase);
+      run_for(40);
+      request_stop(segment);
+      wait_status((32'h1 << RUNNING) | (32'h1 << STOPPING), (32'h1 << RUNNING) | (32'h1 << STOPPING), 10, "stopping");
+      software_start_ignored(32'h4, "the engine stops");
+      wait_status((32'h1 << RUNNING) | (32'h1 << STOPPING), (32'h1 << RUNNING) | (32'h1 << STOPPING), 1,
+                  "still stopping after the software start");
+      wait_stopped();
+      run_for(2 * START_LATENCY);
+      void'(close_stop(segment, "stop in a long pulse"));
+      expect_ignored_count("software start while stopping");
+
+      // during phase set-up, held there by the core clock
+      // Hold the core clock a few cycles after the commit can last have been
+      // taken, so that the set-up is still under way. The STATUS read below
+      // shows it, with busy set and ready clear.
+      write_setting(second_setting);
+      wait_request_done();
+      read_status(status);
+      number = next_commit(status[15:8]);
+      frame = new({RING_NODE, 4'b1000}, REG_COMMIT, 32'h0, SERVED, "commit before a held set-up");
+      ring_send(frame);
+      @(negedge vif.ring_clk);
+      while (cycle < latest_take(frame) + 8) @(negedge vif.clk);
+      hold_core_clock();
+      wait_status((32'h1 << BUSY) | (32'h1 << READY) | (32'h1 << IN_FLIGHT), 32'h1 << BUSY, 10,
+                  "phase set-up with the core clock held");
+      send_control(32'h4, SERVED, "CONTROL 4 during phase set-up", frame);
+      ring_drain();
+      ignored_starts++;
+      release_core_clock();
+      note("software start during phase set-up, expected to be ignored");
+      wait_ready(number);
+      wait_request_done();
+      wait_status(32'h1 << RUNNING, 32'h0, 1, "engine after a software start during phase set-up");
+      expect_ignored_count("software start during phase set-up");
+
+      // refused while another request is in flight
+      wait_request_done();
+      hold_core_clock();
+      ring_write(REG_CONTROL, 32'h2);
+      ring_drain();
+      wait_status(32'h1 << IN_FLIGHT, 32'h1 << IN_FLIGHT, 1, "request in flight while the core clock is held");
+      ring_write(REG_CONTROL, 32'h4, REFUSED);
+      ring_write(REG_CONTROL, 32'h5, REFUSED);
+      ring_drain();
+      expect_error(32'h4, "software starts while a request is in flight");
+      release_core_clock();
+      wait_request_done();
+      run_for(100);
+      wait_status(32'h1 << RUNNING, 32'h0, 1, "engine after software starts refused in the node");
+      expect_ignored_count("software starts refused in the node");
+
+      // pin start before, with and after a software start
+      outcomes = "";
+      together = -1;
+      for (int offset = 2; offset < 6; offset++) begin
+        start_beside_pin(offset, outcome[offset-2], taken[offset-2]);
+        outcomes = {outcomes, string'(outcome[offset-2])};
+        if (outcome[offset-2] == "t") together = offset;
+      end
+      note($sformatf("pin start 2 to 5 cycles after the release (p pin first, t together, s software first): %s", outcomes));
+      if (together < 0) fail($sformatf("no pin start met the software start in its cycle: %s", outcomes));
+      for (int offset = 2; offset < 6; offset++) begin
+        if (offset < together && outcome[offset-2] != "p")
+          fail($sformatf("pin start %0d cycles after the release, before the software start: %s", offset, outcomes));
+        if (offset > together && (outcome[offset-2] != "s" || taken[offset-2] != together))
+          fail($sformatf("pin start %0d cycles after the release: %s, software start taken %0d cycles after", offset,
+                         outcomes, taken[offset-2]));
+      end
+
+      // lone ring reset while a software start is in flight
+      outcomes = "";
+      for (int delay = 0; delay < 4; delay++) begin
+        start_meets_ring_reset(delay, performed);
+        outcomes = {outcomes, performed ? "p" : "d"};
+      end
+      note($sformatf("ring reset 0 to 3 cycles after a software start (p performed, d dropped): %s", outcomes));
+
+      // first edges after a ring reset
+      ring_reset_start(2);
+      ring_reset_start(3);
+
+      // TAP reset while a software start crosses
+      wait_request_done();
+      frame = new({RING_NODE, 4'b1000}, REG_CONTROL, 32'h4, SERVED, "software start over a TAP reset");
+      @(negedge vif.tck);
+      vif.trst_n = 1'b0;
+      vif.tms = 1'b1;
+      fork
+        ring_send(frame);
+        begin
+          repeat (3) @(negedge vif.tck);
+          vif.trst_n = 1'b1;
+          note("TAP reset released");
+        end
+      join
+      @(negedge vif.ring_clk);
+      segment = open_start(frame, -1, 1'b0, frame.label);
+      close_start(segment, start_edge);
+      if (start_edge < 0) fail("software start over a TAP reset: no run started");
+      tap_idle(1);
+      tap_dr(32, 64'h0, out);
+      if (out[31:0] !== EXPECTED_IDCODE)
+        fail($sformatf("IDCODE after the TAP reset reads %08h, expected %08h", out[31:0], EXPECTED_IDCODE));
+      run_for(300);
+      wait_status((32'h1 << BIST_ACTIVE) | (32'h1 << RUNNING) | (32'h1 << KERNEL_VALID),
+                  (32'h1 << RUNNING) | (32'h1 << KERNEL_VALID), 1, "no BIST run after the TAP reset");
+      stop_run(stop_cycle);
+
+      // during BIST
+      tap_instruction(IR_MBIST_RUN);
+      tap_dr(1, 64'h1, out);
+      wait_status(32'h1 << BIST_ACTIVE, 32'h1 << BIST_ACTIVE, 10, "BIST active");
+      software_start_ignored(32'h4, "BIST is active");
+      wait_status(32'h1 << BIST_ACTIVE, 32'h1 << BIST_ACTIVE, 1, "BIST active after the software start");
+      wait_bist_done(200);
+      wait_status((32'h1 << BIST_ACTIVE) | (32'h1 << KERNEL_VALID) | (32'h1 << RUNNING), 32'h0, 10, "after BIST");
+      expect_ignored_count("software start during BIST");
+
+      // refused in core reset
+      @(posedge vif.clk);
+      #1.0;
+      vif.rst_n = 1'b0;
+      run = level_segment(cycle, '0, "core reset");
+      add_segment(run);
+      note("core reset asserted");
+      wait_status((32'h1 << CORE_RESET) | (32'h1 << BUSY), 32'h1 << CORE_RESET, 10, "core in reset");
+      ring_write(REG_CONTROL, 32'h4, REFUSED);
+      ring_drain();
+      expect_error(32'h4, "software start while the core is in reset");
+
+      // back-to-back software starts over the core reset release
+      // Each one is refused while the ring sees the core in reset or a request
+      // in flight, and every one served meets a core whose kernel is invalid.
+      fork
+        for (int index = 0; index < 8; index++) begin
+          frame = new({RING_NODE, 4'b1000}, REG_CONTROL, 32'h4, SERVED_OR_REFUSED,
+                      $sformatf("software start %0d over the core reset release", index));
+          frames.push_back(frame);
+          ring_send(frame);
+        end
+        begin
+          repeat (10) @(negedge vif.ring_clk);
+          @(negedge vif.clk);
+          vif.rst_n = 1'b1;
+          note("core reset released");
+        end
+      join
+      ring_drain();
+      pending = RESET_SETTING;
+      outcomes = "";
+      served = 0;
+      foreach (frames[index]) begin
+        outcomes = {outcomes, frames[index].refused ? "r" : "s"};
+        if (!frames[index].refused) served++;
+      end
+      note($sformatf("software starts over the core reset release (r refused, s served): %s", outcomes));
+      if (!frames[0].refused) fail("a software start sent in core reset was served");
+      if (served == 0) fail("no software start was served after the core reset");
+      ignored_starts += served;
+      wait_status((32'h1 << CORE_RESET) | (32'h1 << READY) | (32'h1 << BUSY) | (32'h1 << KERNEL_VALID) |
+                  (32'h1 << RUNNING) | 32'h00ff_0000, 32'h1 << READY, 20, "ready event 0 after the core reset");
+      expect_error(32'h4, "software starts while the core was in reset");
+      expect_ignored_count("software starts after the core reset");
+
+      // reset setting after the core reset
+      load_kernel(0, 64);
+      software_start(32'h4, "reset setting", phase);
+      run_for(30);
+      stop_run(stop_cycle);
+      expect_ignored_count("ignored starts");
+      expect_error(32'h0, "no error");
+    endtask
+
     task watchdog();
       #(watchdog_ns * 1.0);
       fail($sformatf("watchdog: test %s still running after %0d ns", test_name, watchdog_ns));
@@ -2107,6 +2782,7 @@
         "arming": test_arming();
         "reload": test_reload();
         "reset_start": test_reset_start();
+        "software_start": test_software_start();
         default: fail($sformatf("unknown test %s", test_name));
       endcase
 
