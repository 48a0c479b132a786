# =============================================================================
# rev2_rtl.patch
# Release 1.2 register and IDCODE changes
# =============================================================================

diff --git a/rtl/cpd_locator.sv b/rtl/cpd_locator.sv
--- a/rtl/cpd_locator.sv
+++ b/rtl/cpd_locator.sv
@@ -6,7 +6,7 @@
 module cpd_locator #(
     parameter int          BUTTERFLIES       = 1,
     parameter logic [6:0]  RING_NODE_ADDRESS = 7'h21,
-    parameter logic [31:0] IDCODE            = 32'h1C0D_1001
+    parameter logic [31:0] IDCODE            = 32'h2C0D_1001
 ) (
     // core clock and reset
     input  logic        core_clk,
diff --git a/rtl/cpd_register_file.sv b/rtl/cpd_register_file.sv
--- a/rtl/cpd_register_file.sv
+++ b/rtl/cpd_register_file.sv
@@ -106,7 +106,7 @@ module cpd_register_file (
     localparam logic [15:0] ADDR_BIST_STATUS      = 16'h0025;
     localparam logic [7:0]  PAGE_TWIDDLE          = 8'h01;
 
-    localparam logic [31:0] ID_VALUE   = 32'h4350_4401;
+    localparam logic [31:0] ID_VALUE   = 32'h4350_4402;
     localparam logic [15:0] GAIN_RESET = 16'd19898;
 
     localparam logic [1:0] CODE_OK       = 2'd0;
@@ -127,6 +127,7 @@ module cpd_register_file (
     logic        access_clk;
 
     logic [9:0]  errors;
+    logic        errors_pending;
     logic [9:0]  error_events;
     logic [9:0]  error_clear;
     logic [15:0] skipped_blocks;
@@ -229,8 +230,8 @@ module cpd_register_file (
         case (req_addr)
             ADDR_ID:               read_value = ID_VALUE;
             ADDR_CONTROL:          read_value = 32'd0;
-            ADDR_STATUS:           read_value = {24'd0, run_done, bist_done, bist_active, upstream_ready,
-                                                 reference_ready, twiddles_loaded, run_state};
+            ADDR_STATUS:           read_value = {23'd0, errors_pending, run_done, bist_done, bist_active,
+                                                 upstream_ready, reference_ready, twiddles_loaded, run_state};
             ADDR_ERRORS:           read_value = {22'd0, errors};
             ADDR_OFFSET:           read_value = {20'd0, hold_offset};
             ADDR_PRODUCT:          read_value = {29'd0, hold_product};
@@ -447,6 +448,8 @@ module cpd_register_file (
         .gated_clk   (skew_clk)
     );
 
+    assign errors_pending = |errors;
+
     // An event in the cycle of a clearing write sets its flag
     always_ff @(posedge error_clk or negedge rst_n) begin
         if (!rst_n) begin
diff --git a/rtl/cpd_tap.sv b/rtl/cpd_tap.sv
--- a/rtl/cpd_tap.sv
+++ b/rtl/cpd_tap.sv
@@ -4,7 +4,7 @@
 // ----------------------------------------------------------------------------
 
 module cpd_tap #(
-    parameter logic [31:0] IDCODE = 32'h1C0D_1001
+    parameter logic [31:0] IDCODE = 32'h2C0D_1001
 ) (
     input  logic        tck,
     input  logic        trst_n,
