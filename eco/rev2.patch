diff -ruN a/rtl/moorea_rob.sv b/rtl/moorea_rob.sv
--- a/rtl/moorea_rob.sv
+++ b/rtl/moorea_rob.sv
@@ -202,6 +202,7 @@
   logic                                  mbist_accept;
   logic                                  mbist_busy;
   logic [15:0]                           mbist_status;
+  logic                                  mbist_start_ignored;
   // The control unit follows done alone, which the engine holds until the
   // next start.
   /* verilator lint_off UNUSEDSIGNAL */
@@ -615,7 +616,8 @@
     .bank_fail(bank_mbist_fail),
     .top_done(engine_done),
     .top_fail(engine_fail),
-    .status(mbist_status)
+    .status(mbist_status),
+    .start_ignored(mbist_start_ignored)
   );
 
   // Counters
@@ -654,6 +656,7 @@
     .clk(clk),
     .core_reset(core_reset),
     .mbist_status(mbist_status),
+    .start_ignored(mbist_start_ignored),
     .dispatched_count(dispatched_count),
     .retired_count(retired_count),
     .flush_count(flush_count),
diff -ruN a/rtl/rob_ahb.sv b/rtl/rob_ahb.sv
--- a/rtl/rob_ahb.sv
+++ b/rtl/rob_ahb.sv
@@ -32,6 +32,7 @@
   input  logic        clk,
   input  logic        core_reset,
   input  logic [15:0] mbist_status,
+  input  logic        start_ignored,
   input  logic [31:0] dispatched_count,
   input  logic [31:0] retired_count,
   input  logic [31:0] flush_count,
@@ -230,7 +231,7 @@
 
   always_comb begin
     case (request_word)
-      MBIST_STATUS_WORD: core_read_value = {16'b0, mbist_status};
+      MBIST_STATUS_WORD: core_read_value = {15'b0, start_ignored, mbist_status};
       DISPATCHED_WORD: core_read_value = dispatched_count;
       RETIRED_WORD: core_read_value = retired_count;
       FLUSHES_WORD: core_read_value = flush_count;
diff -ruN a/rtl/rob_mbist_control.sv b/rtl/rob_mbist_control.sv
--- a/rtl/rob_mbist_control.sv
+++ b/rtl/rob_mbist_control.sv
@@ -26,7 +26,8 @@
   input  logic                           top_done,
   input  logic [1:0]                     top_fail,
 
-  output logic [15:0]                    status
+  output logic [15:0]                    status,
+  output logic                           start_ignored
 );
 
   localparam int ENGINES = CLUSTERS + 1;
@@ -89,6 +90,15 @@
   // Start
   assign accept = (ahb_request || tap_start) && ring_empty && !flush_active && !busy;
 
+  // Start ignored
+  always_ff @(posedge clk) begin
+    if (reset || accept) begin
+      start_ignored <= 1'b0;
+    end else if (ahb_request || tap_start) begin
+      start_ignored <= 1'b1;
+    end
+  end
+
   // An engine counts as finished only after its done has been seen low, so a
   // done held from the previous run is not taken for this one.
   always_ff @(posedge clk) begin
diff -ruN a/rtl/rob_pkg.sv b/rtl/rob_pkg.sv
--- a/rtl/rob_pkg.sv
+++ b/rtl/rob_pkg.sv
@@ -43,8 +43,8 @@
   localparam int SRAMS = 10;
 
   // Identification
-  localparam logic [31:0] IDCODE = 32'h14D5_2001;
+  localparam logic [31:0] IDCODE = 32'h24D5_2001;
   localparam logic [15:0] AHB_ID_TAG = 16'h524F;
-  localparam logic [7:0] VERSION = 8'h01;
+  localparam logic [7:0] VERSION = 8'h02;
 
 endpackage
diff -ruN a/rtl/rob_ring.sv b/rtl/rob_ring.sv
--- a/rtl/rob_ring.sv
+++ b/rtl/rob_ring.sv
@@ -54,6 +54,7 @@
   logic                  ready_next;
   logic [PC_BITS-1:0]    entry_pc;
   logic                  draw;
+  logic                  mbist_busy_last;
 
   assign draw = dispatch_valid && dispatch_ready;
 
@@ -62,9 +63,11 @@
     if (reset) begin
       mask_write_valid <= 1'b0;
       stall <= 1'b0;
+      mbist_busy_last <= 1'b0;
     end else begin
       mask_write_valid <= draw;
-      stall <= dispatch_valid && !dispatch_ready;
+      stall <= dispatch_valid && !dispatch_ready && !mbist_busy && !mbist_busy_last;
+      mbist_busy_last <= mbist_busy;
     end
     mask_write_group <= dispatch_group;
     mask_write_mask <= dispatch_mask;
