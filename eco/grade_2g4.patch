Hold the kernel SRAM's A_BIST_EN checks until the wrapper's first reset, so that power-up values are not judged

--- a/rtl/eps_kernel_ram.sv
+++ b/rtl/eps_kernel_ram.sv
@@ -151,14 +151,26 @@
   end
 
   // Check the SRAM's rule around A_BIST_EN
+  // The checks start after the first reset. Until then the select and the
+  // enables hold their power-up values, and a reset input that is low from
+  // time 0 with no falling edge acts only at the first clock edge.
   logic sram_operation;
+  logic reset_seen = 1'b0;
 
   assign sram_operation = (sram_men && (sram_wen || sram_ren)) || (sram_bist_men && (port_write || port_read));
 
-  assert property (@(posedge clk) disable iff (!rst_n) $changed(sram_bist_en) |-> !sram_operation && !$past(sram_operation))
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      reset_seen <= 1'b1;
+    end else begin
+      reset_seen <= reset_seen;
+    end
+  end
+
+  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) $changed(sram_bist_en) |-> !sram_operation && !$past(sram_operation))
     else $error("SRAM operation next to a change of A_BIST_EN");
 
-  assert property (@(posedge clk) disable iff (!rst_n) $past($changed(sram_bist_en)) |-> !sram_operation)
+  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) $past($changed(sram_bist_en)) |-> !sram_operation)
     else $error("SRAM operation in the cycle after a change of A_BIST_EN");
 
 endmodule
