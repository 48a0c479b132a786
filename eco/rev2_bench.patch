# =============================================================================
# rev2_bench.patch
# Release 1.2 bench checks of errors_pending, ID and IDCODE
# =============================================================================

diff --git a/tb/cpd_locator_tb.sv b/tb/cpd_locator_tb.sv
--- a/tb/cpd_locator_tb.sv
+++ b/tb/cpd_locator_tb.sv
@@ -12,8 +12,8 @@ module cpd_locator_tb;
     // ========================================================================
 
     localparam logic [6:0]  NODE_ADDRESS  = 7'h21;
-    localparam logic [31:0] IDCODE_VALUE  = 32'h1C0D_1001;
-    localparam logic [31:0] ID_VALUE      = 32'h4350_4401;
+    localparam logic [31:0] IDCODE_VALUE  = 32'h2C0D_1001;
+    localparam logic [31:0] ID_VALUE      = 32'h4350_4402;
 
     localparam logic [15:0] REG_ID               = 16'h0000;
     localparam logic [15:0] REG_CONTROL          = 16'h0001;
@@ -53,11 +53,15 @@ module cpd_locator_tb;
     localparam int STATE_PENDING = 1;
     localparam int STATE_RUNNING = 2;
 
-    localparam int STATUS_TWIDDLES    = 2;
-    localparam int STATUS_REFERENCE   = 3;
-    localparam int STATUS_BIST_ACTIVE = 5;
-    localparam int STATUS_BIST_DONE   = 6;
-    localparam int STATUS_RUN_DONE    = 7;
+    localparam int STATUS_TWIDDLES       = 2;
+    localparam int STATUS_REFERENCE      = 3;
+    localparam int STATUS_BIST_ACTIVE    = 5;
+    localparam int STATUS_BIST_DONE      = 6;
+    localparam int STATUS_RUN_DONE       = 7;
+    localparam int STATUS_ERRORS_PENDING = 8;
+
+    // run state, errors_pending and the bits that read 0
+    localparam logic [31:0] STATUS_STATE_AND_ERRORS = 32'hFFFF_FF03;
 
     localparam int CODE_OK       = 0;
     localparam int CODE_RESET    = 1;
@@ -652,13 +656,41 @@ module cpd_locator_tb;
         reg_check(REG_STATUS, 32'(state), 32'h3);
     endtask
 
+    // Flags are sticky. A flag read as 1 is still set at the next access,
+    // and ERRORS read as 0 after a clear was also 0 at the access before.
     task automatic check_error_bit(input int bit_index, input bit expected);
-        reg_check(REG_ERRORS, 32'(expected) << bit_index, 32'h1 << bit_index);
+        int          code;
+        logic [31:0] data;
+        ring_push(1'b0, NODE_ADDRESS, REG_ERRORS, '0, CODE_OK, 32'(expected) << bit_index, 32'h1 << bit_index);
+        if (expected)
+            ring_push(1'b0, NODE_ADDRESS, REG_STATUS, '0, CODE_OK, 32'h1 << STATUS_ERRORS_PENDING,
+                      32'h1 << STATUS_ERRORS_PENDING);
+        ring_collect(code, data);
+        if (expected)
+            ring_collect(code, data);
     endtask
 
     task automatic clear_errors();
-        reg_write(REG_ERRORS, ERRORS_ALL);
-        reg_check(REG_ERRORS, 32'h0, ERRORS_ALL);
+        int          code;
+        logic [31:0] data;
+        ring_push(1'b1, NODE_ADDRESS, REG_ERRORS, ERRORS_ALL, CODE_OK, '0, '0);
+        ring_push(1'b0, NODE_ADDRESS, REG_STATUS, '0, CODE_OK, 32'h0, 32'h1 << STATUS_ERRORS_PENDING);
+        ring_push(1'b0, NODE_ADDRESS, REG_ERRORS, '0, CODE_OK, 32'h0, ERRORS_ALL);
+        repeat (3)
+            ring_collect(code, data);
+    endtask
+
+    // STATUS fields that follow from ERRORS and the run state
+    function automatic logic [31:0] state_and_pending(input logic [31:0] errors, input int state);
+        return (32'(errors != 0) << STATUS_ERRORS_PENDING) | 32'(state);
+    endfunction
+
+    // ERRORS and STATUS in back-to-back frames
+    task automatic check_errors_pending(input logic [31:0] errors, input int state);
+        ring_push(1'b0, NODE_ADDRESS, REG_ERRORS, '0, CODE_OK, errors, 32'hFFFF_FFFF);
+        ring_push(1'b0, NODE_ADDRESS, REG_STATUS, '0, CODE_OK, state_and_pending(errors, state),
+                  STATUS_STATE_AND_ERRORS);
+        ring_collect_all();
     endtask
 
     task automatic command(input logic [31:0] bits);
@@ -1350,8 +1382,6 @@ module cpd_locator_tb;
     task automatic finish_run_checks(input int mode, input int which);
         logic [31:0] errors;
         logic [31:0] expected;
-        reg_check(REG_STATUS, (32'h1 << STATUS_RUN_DONE) | STATE_IDLE, (32'h1 << STATUS_RUN_DONE) | 32'h3);
-        reg_check(REG_BLOCK_COUNT, case_settings[4] + 1, 32'h1FFF);
         expected = case_settings[11] & ERRORS_SATURATION;
         if (mode == MODE_SETTINGS && which == 1)
             expected[ERROR_TWIDDLE_REFUSED] = 1'b1;
@@ -1359,6 +1389,9 @@ module cpd_locator_tb;
             expected[ERROR_STREAM_SKEW] = 1'b1;
         if (fast_block > 0)
             expected[ERROR_OVERRUN] = 1'b1;
+        reg_check(REG_STATUS, (32'h1 << STATUS_RUN_DONE) | state_and_pending(expected, STATE_IDLE),
+                  (32'h1 << STATUS_RUN_DONE) | (32'h1 << STATUS_ERRORS_PENDING) | 32'h3);
+        reg_check(REG_BLOCK_COUNT, case_settings[4] + 1, 32'h1FFF);
         reg_read(REG_ERRORS, errors);
         check_value($sformatf("ERRORS after run %0d of %s", which, case_name), errors & ERRORS_ALL, expected);
         if (mode == MODE_STRESS)
@@ -1705,6 +1738,7 @@ module cpd_locator_tb;
         reg_write(REG_BLOCK_COUNT, 32'h1234);
         reg_write(REG_BIST_STATUS, 32'hFFFF_FFFF);
         reg_check(REG_ID, ID_VALUE);
+        note($sformatf("ID 0x%08h over the ring", ID_VALUE));
         reg_check(REG_STATUS, 32'h0, 32'hFFFF_FFE7);
         reg_check(REG_BLOCK_COUNT, 32'h0);
         reg_check(REG_BIST_STATUS, 32'h0);
@@ -1864,8 +1898,9 @@ module cpd_locator_tb;
         tap_bist_wait(status);
         check_value("BIST status over the TAP when done", 32'(status), 32'h4000);
         reg_check(REG_BIST_STATUS, 32'h1_0000);
-        reg_check(REG_STATUS, 32'h1 << STATUS_BIST_DONE,
-                  (32'h1 << STATUS_BIST_DONE) | (32'h1 << STATUS_BIST_ACTIVE) | (32'h1 << STATUS_TWIDDLES));
+        reg_check(REG_STATUS, (32'h1 << STATUS_BIST_DONE) | (32'h1 << STATUS_ERRORS_PENDING),
+                  (32'h1 << STATUS_BIST_DONE) | (32'h1 << STATUS_BIST_ACTIVE) | (32'h1 << STATUS_TWIDDLES)
+                  | STATUS_STATE_AND_ERRORS);
         note("BIST passed on all 14 macros");
 
         // done stays after the instruction changes
@@ -2099,6 +2134,7 @@ module cpd_locator_tb;
         clear_errors();
         readout_stops();
         samples_on = 1'b0;
+        errors_pending_flags();
     endtask
 
     // STOP in the readout, before and during the stream
@@ -2166,6 +2202,73 @@ module cpd_locator_tb;
         clear_errors();
     endtask
 
+    // Four flags raised by their own events, then cleared one at a time.
+    // Each write to ERRORS is followed without an idle cycle by frames that
+    // read STATUS and ERRORS, so errors_pending is seen by the next access.
+    task automatic errors_pending_flags();
+        logic [31:0] raised;
+        int          order [$];
+
+        note("errors_pending as four flags are raised");
+        check_errors_pending(32'h0, STATE_IDLE);
+
+        // refused START, STATUS in the next frame
+        raised = 32'h1 << ERROR_START_REFUSED;
+        reg_write(REG_OFFSET, 32'd3073);
+        ring_push(1'b1, NODE_ADDRESS, REG_CONTROL, CONTROL_START, CODE_OK, '0, '0);
+        ring_push(1'b0, NODE_ADDRESS, REG_STATUS, '0, CODE_OK, state_and_pending(raised, STATE_IDLE),
+                  STATUS_STATE_AND_ERRORS);
+        ring_collect_all();
+        check_errors_pending(raised, STATE_IDLE);
+
+        // skew cycle after instant 2
+        skew_at       = {2};
+        skew_injected = 0;
+        start_samples(4);
+        wait (instant_next >= 4);
+        wait_core_cycles(40);
+        samples_on = 1'b0;
+        if (skew_injected != 1)
+            fail("bench: no skew cycle injected");
+        raised[ERROR_STREAM_SKEW] = 1'b1;
+        check_errors_pending(raised, STATE_IDLE);
+
+        // twiddle read while a run is pending
+        reg_write(REG_OFFSET, 32'h0);
+        command(CONTROL_TWIDDLES);
+        command(CONTROL_START);
+        reg_expect_code(1'b0, REG_TWIDDLE + 16'd9, CODE_REFUSED);
+        raised[ERROR_TWIDDLE_REFUSED] = 1'b1;
+        check_errors_pending(raised, STATE_PENDING);
+
+        command(CONTROL_STOP);
+        raised[ERROR_RUN_ABORTED] = 1'b1;
+        check_errors_pending(raised, STATE_IDLE);
+
+        // writes that clear nothing
+        ring_push(1'b1, NODE_ADDRESS, REG_ERRORS, 32'h0, CODE_OK, '0, '0);
+        ring_push(1'b0, NODE_ADDRESS, REG_STATUS, '0, CODE_OK, state_and_pending(raised, STATE_IDLE),
+                  STATUS_STATE_AND_ERRORS);
+        ring_push(1'b1, NODE_ADDRESS, REG_ERRORS, ERRORS_ALL & ~raised, CODE_OK, '0, '0);
+        ring_push(1'b0, NODE_ADDRESS, REG_STATUS, '0, CODE_OK, state_and_pending(raised, STATE_IDLE),
+                  STATUS_STATE_AND_ERRORS);
+        ring_collect_all();
+        check_errors_pending(raised, STATE_IDLE);
+
+        note("errors_pending as the flags are cleared one at a time");
+        order = {ERROR_STREAM_SKEW, ERROR_START_REFUSED, ERROR_TWIDDLE_REFUSED, ERROR_RUN_ABORTED};
+        order.shuffle();
+        foreach (order[i]) begin
+            raised[order[i]] = 1'b0;
+            ring_push(1'b1, NODE_ADDRESS, REG_ERRORS, 32'h1 << order[i], CODE_OK, '0, '0);
+            ring_push(1'b0, NODE_ADDRESS, REG_STATUS, '0, CODE_OK, state_and_pending(raised, STATE_IDLE),
+                      STATUS_STATE_AND_ERRORS);
+            ring_push(1'b0, NODE_ADDRESS, REG_ERRORS, '0, CODE_OK, raised, 32'hFFFF_FFFF);
+            ring_collect_all();
+        end
+        note($sformatf("flags cleared in the order %0d, %0d, %0d, %0d", order[0], order[1], order[2], order[3]));
+    endtask
+
     // ------------------------------------------------------------------------
     // BIST over the TAP, with and without faulty macros
     // ------------------------------------------------------------------------
@@ -2223,7 +2326,7 @@ module cpd_locator_tb;
         check_value("BIST status over the TAP when done", 32'(status), 32'h4000 | 32'(expected));
         reg_check(REG_BIST_STATUS, 32'h1_0000 | 32'(expected));
         reg_check(REG_STATUS, 32'h1 << STATUS_BIST_DONE,
-                  (32'h1 << STATUS_BIST_DONE) | (32'h1 << STATUS_BIST_ACTIVE));
+                  (32'h1 << STATUS_BIST_DONE) | (32'h1 << STATUS_BIST_ACTIVE) | STATUS_STATE_AND_ERRORS);
         note($sformatf("fail bits 0x%04h after %0d reads while running", status[13:0], running_polls));
     endtask
 
@@ -2417,6 +2520,7 @@ module cpd_locator_tb;
         logic [3:0]  instruction;
         logic [2:0]  which;
         int          code;
+        int          skews;
         logic [31:0] data;
         note("minimum-length resets from random states");
         fill_random_samples();
@@ -2428,6 +2532,13 @@ module cpd_locator_tb;
             end
             instruction = ($urandom_range(2) == 0) ? IR_IDCODE : ($urandom_range(1) == 1 ? IR_BYPASS : 4'b0110);
             tap_instruction(instruction);
+
+            // STREAM_SKEW set before the resets
+            skews = skew_injected;
+            skew_at.push_back(instant_next);
+            wait (skew_injected > skews);
+            wait_core_cycles(40);
+
             which = (round < 4) ? 3'(1 << (round % 3)) : 3'($urandom_range(7, 1));
             if (round == 3)
                 which = 3'b111;
@@ -2463,8 +2574,7 @@ module cpd_locator_tb;
 
             for (int i = 0; i < HOLDING_COUNT; i++)
                 reg_check(REG_OFFSET + 16'(i), which[0] ? holding_default[i] : values[i]);
-            if (which[0])
-                reg_check(REG_ERRORS, 32'h0);
+            check_errors_pending(which[0] ? 32'h0 : 32'h1 << ERROR_STREAM_SKEW, STATE_IDLE);
             if (which[2] || instruction == IR_IDCODE)
                 tap_expect_idcode($sformatf("reset round %0d", round));
             else
@@ -2473,6 +2583,40 @@ module cpd_locator_tb;
         samples_on = 1'b0;
     endtask
 
+    // Only the core reset clears ERRORS, so errors_pending must outlast a
+    // ring reset and TRST. After the ring reset the first frame starts on
+    // the fourth rising ring edge, the earliest that the node takes bytes.
+    // The core reset ends just after a rising ring edge, so that the next
+    // one takes byte 0 of the STATUS read.
+    task automatic errors_pending_across_resets();
+        logic [31:0] raised;
+        note("errors_pending across a ring reset, TRST and a core reset");
+        reg_write(REG_ERRORS, ERRORS_ALL);
+        reg_write(REG_OFFSET, 32'd3073);
+        command(CONTROL_START);
+        raised = 32'h1 << ERROR_START_REFUSED;
+        check_errors_pending(raised, STATE_IDLE);
+
+        // ring reset alone
+        pulse_ring_reset(RING_RESET_NS);
+        repeat (3) @(posedge ring_clk);
+        check_errors_pending(raised, STATE_IDLE);
+
+        // TRST alone
+        pulse_trst(TRST_NS);
+        tap_expect_idcode("first scan after TRST with errors pending");
+        check_errors_pending(raised, STATE_IDLE);
+
+        // core reset alone
+        @(posedge ring_clk);
+        #4;
+        pulse_core_reset(CORE_RESET_NS);
+        ring_push(1'b0, NODE_ADDRESS, REG_STATUS, '0, CODE_OK, 32'h0, 32'hFFFF_FFFF);
+        ring_push(1'b0, NODE_ADDRESS, REG_ERRORS, '0, CODE_OK, 32'h0, 32'hFFFF_FFFF);
+        ring_collect_all();
+        note("STATUS 0 in the first ring cycle after the core reset");
+    endtask
+
     // ========================================================================
     // Main sequence
     // ========================================================================
@@ -2659,6 +2803,7 @@ module cpd_locator_tb;
         ring_reset_after_odd_accesses();
         trst_during_bist();
         minimum_resets_from_random_state();
+        errors_pending_across_resets();
         test_done = 1'b1;
     end
 
diff --git a/tests/netlist_bist_tb.sv b/tests/netlist_bist_tb.sv
--- a/tests/netlist_bist_tb.sv
+++ b/tests/netlist_bist_tb.sv
@@ -29,11 +29,11 @@ module netlist_bist_tb;
     localparam int  POLL_GAP_TCK = 20;
     localparam real END_NS       = 250_000.0;
 
-    localparam logic [31:0] IDCODE       = 32'h1C0D_1001;
+    localparam logic [31:0] IDCODE       = 32'h2C0D_1001;
     localparam logic [3:0]  IR_BIST      = 4'b1000;
     localparam logic [6:0]  NODE_ADDRESS = 7'h21;
     localparam logic [15:0] ID_ADDRESS   = 16'h0000;
-    localparam logic [31:0] ID_VALUE     = 32'h4350_4401;
+    localparam logic [31:0] ID_VALUE     = 32'h4350_4402;
     localparam logic [15:0] BIST_ADDRESS = 16'h0025;
     localparam logic [7:0]  REPLY_OK     = 8'h01;
     localparam logic [15:0] TAP_PASS     = 16'h4000;
