Cross the engine state so that a stop ends in order, show ready only for the last commit, and keep ignored starts and ready events while the link is down

--- a/rtl/eps_cfg_xfer.sv
+++ b/rtl/eps_cfg_xfer.sv
@@ -223,7 +223,9 @@
 
   // send ready events
   // Only the newest ready event matters to the ring, so one that arrives while
-  // another is in flight replaces any event still waiting.
+  // another is in flight replaces any event still waiting. An event waits
+  // while the link is down, as the ring state reads low for two cycles after
+  // a core reset even when the ring was never reset.
   logic ready_pending;
   logic [7:0] ready_pending_seq;
   logic ready_free;
@@ -237,9 +239,6 @@
       ready_toggle <= 1'b0;
       ready_pending <= 1'b0;
       ready_pending_seq <= '0;
-    end else if (!ring_alive) begin
-      ready_toggle <= 1'b0;
-      ready_pending <= 1'b0;
     end else if (!core_linked) begin
       ready_toggle <= 1'b0;
       if (ready_event) begin
@@ -263,7 +262,8 @@
 
   // send ignored starts
   // Starts can be ignored every cycle, faster than any handshake, so they are
-  // counted here and each handshake carries the count gathered so far.
+  // counted here and each handshake carries the count gathered so far. The
+  // count goes on while the link is down, like a waiting ready event.
   logic [15:0] ignored_pending;
   logic [15:0] ignored_total;
   logic [15:0] ignored_batch;
@@ -279,9 +279,6 @@
     if (!rst_n) begin
       ignored_toggle <= 1'b0;
       ignored_pending <= '0;
-    end else if (!ring_alive) begin
-      ignored_toggle <= 1'b0;
-      ignored_pending <= '0;
     end else if (!core_linked) begin
       ignored_toggle <= 1'b0;
       ignored_pending <= ignored_total;
@@ -300,16 +297,30 @@
   end
 
   // register core status
-  logic [4:0] core_status;
+  logic [2:0] core_status;
+  logic core_running;
+  logic core_stopping;
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       core_status <= '0;
     end else begin
-      core_status <= {ready, running, stopping, kernel_valid, bist_active};
+      core_status <= {ready, kernel_valid, bist_active};
     end
   end
 
+  // register the engine state
+  // At the end of a stop running falls a cycle ahead of stopping, and the ring
+  // reads running low with stopping high as stopping. A start sampled on the
+  // edge on which the engine stops makes running rise as stopping falls, and
+  // a ring edge between the two reads stopping or stopped, both states that
+  // the engine has just left. The two flops have no reset, so a core reset
+  // clears them in the same order on the clock, which runs through the reset.
+  always_ff @(posedge clk) begin
+    core_running <= running;
+    core_stopping <= core_stopping ? core_running : stopping;
+  end
+
   // synchronize core state
   // These synchronizers are kept out of the ring reset, so STATUS is right in
   // the first frame after a ring reset.
@@ -318,7 +329,7 @@
   eps_sync #(.WIDTH(6)) u_core_state_sync (
     .clk(ring_clk),
     .rst_n(1'b1),
-    .d({core_up, core_status}),
+    .d({core_up, core_status[2], core_running, core_stopping, core_status[1:0]}),
     .q({core_up_seen, ring_ready, ring_running, ring_stopping, ring_kernel_valid, ring_bist_active})
   );
 
--- a/rtl/eps_ring_node.sv
+++ b/rtl/eps_ring_node.sv
@@ -313,8 +313,11 @@
   // read registers
   logic [31:0] status;
 
+  // show ready only for the last commit
+  // The ready level still describes the previous commit until the new one has
+  // crossed to the core and the drop of ready has crossed back.
   assign status = {8'd0, last_ready_seq, commit_seq, request_busy, core_in_reset, bist_active,
-                   kernel_valid, stopping, running | stopping, ready, busy};
+                   kernel_valid, stopping, running | stopping, ready & !busy, busy};
 
   always_comb begin
     case (ring_in_data)
