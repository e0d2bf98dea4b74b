--- a/rtl/eps_cfg_xfer.sv
+++ b/rtl/eps_cfg_xfer.sv
@@ -50,6 +50,7 @@
   input  logic                      kernel_write_allowed,
   output logic                      stop_request,
   output logic                      kernel_valid_set,
+  output logic                      software_start,
   input  logic                      ready,
   input  logic                      ready_event,
   input  logic [7:0]                ready_seq,
@@ -63,6 +64,7 @@
   localparam logic [1:0] KIND_COMMIT = 2'd0;
   localparam logic [1:0] KIND_CONTROL = 2'd1;
   localparam logic [1:0] KIND_KERNEL = 2'd2;
+  localparam logic [1:0] KIND_START = 2'd3;
 
   // Every toggle is read through its synchronizer plus one more flop, while
   // the partner's reset state is read through the synchronizer alone. A reset
@@ -141,6 +143,10 @@
   assign request_new = core_linked && request_seen != acknowledge_toggle && !kernel_write_held;
   assign kernel_write_end = kernel_write_held & kernel_write_ready;
 
+  // pass a start request to the start register
+  // It stands for one cycle of the start pin, in the cycle the request is taken.
+  assign software_start = request_new && request_kind == KIND_START;
+
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       acknowledge_toggle <= 1'b0;
--- a/rtl/eps_pkg.sv
+++ b/rtl/eps_pkg.sv
@@ -69,7 +69,7 @@
   localparam logic [7:0] REG_ERROR = 8'h11;
 
   localparam logic [3:0] RING_NODE = 4'h5;
-  localparam logic [31:0] RING_ID = 32'h4550_5301;
+  localparam logic [31:0] RING_ID = 32'h4550_5302;
 
   // TAP
   localparam int IR_BITS = 4;
@@ -77,6 +77,6 @@
   localparam logic [IR_BITS-1:0] IR_MBIST_RUN = 4'b1000;
   localparam logic [IR_BITS-1:0] IR_MBIST_STATUS = 4'b1001;
   localparam logic [IR_BITS-1:0] IR_BYPASS = 4'b1111;
-  localparam logic [31:0] IDCODE = 32'h0E55_0001;
+  localparam logic [31:0] IDCODE = 32'h1E55_0001;
 
 endpackage
--- a/rtl/eps_ring_node.sv
+++ b/rtl/eps_ring_node.sv
@@ -44,6 +44,7 @@
   localparam logic [1:0] KIND_COMMIT = 2'd0;
   localparam logic [1:0] KIND_CONTROL = 2'd1;
   localparam logic [1:0] KIND_KERNEL = 2'd2;
+  localparam logic [1:0] KIND_START = 2'd3;
 
   localparam logic [TIME_BITS-1:0] MIN_PERIOD = TIME_BITS'(2) << FRACTION_BITS;
   localparam logic [TIME_BITS-1:0] MIN_WIDTH = TIME_BITS'(1) << FRACTION_BITS;
@@ -172,7 +173,7 @@
   logic kernel_sent;
 
   assign commit_write = write_done && frame_address == REG_COMMIT;
-  assign control_write = write_done && frame_address == REG_CONTROL && write_data[1:0] != 2'b00;
+  assign control_write = write_done && frame_address == REG_CONTROL && write_data[2:0] != 3'b000;
   assign kernel_write = write_done && frame_address == REG_KERNEL_HIGH;
   assign request_blocked = request_busy | core_in_reset | request_valid;
   assign illegal_commit = commit_write & !setting_legal;
@@ -265,8 +266,9 @@
       request_seq <= next_commit_seq;
     end
 
+    // A start request carries the control bits, which the core ignores
     if (control_sent) begin
-      request_kind <= KIND_CONTROL;
+      request_kind <= write_data[2] ? KIND_START : KIND_CONTROL;
       request_control <= write_data[1:0];
     end
 
--- a/rtl/eps_start.sv
+++ b/rtl/eps_start.sv
@@ -8,6 +8,7 @@
   input  logic                 test_mode,
 
   input  logic                 start,
+  input  logic                 software_start,
 
   // pending set
   input  logic                 ready,
@@ -50,12 +51,13 @@
   logic                  flush_last;
 
   // capture start at E0
-  // The pin arrives 4.1 ns into the cycle, so no logic stands before this register.
+  // The pin arrives 4.1 ns into the cycle, so only the software start is
+  // added before this register.
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       start_captured <= 1'b0;
     end else begin
-      start_captured <= start;
+      start_captured <= start | software_start;
     end
   end
 
--- a/rtl/riomar_eps.sv
+++ b/rtl/riomar_eps.sv
@@ -132,6 +132,7 @@
   logic [63:0]               kernel_data;
   logic                      stop_request;
   logic                      kernel_valid_set;
+  logic                      software_start;
 
   // core status
   logic                      ready;
@@ -190,6 +191,7 @@
     .kernel_write_allowed     (kernel_write_allowed),
     .stop_request             (stop_request),
     .kernel_valid_set         (kernel_valid_set),
+    .software_start           (software_start),
     .ready                    (ready),
     .ready_event              (ready_event),
     .ready_seq                (ready_seq),
@@ -212,6 +214,7 @@
     .rst_n                (core_rst_n),
     .test_mode            (test_mode),
     .start                (start),
+    .software_start       (software_start),
     .ready                (ready),
     .pending_width        (pending_width),
     .stop_request         (stop_request),
