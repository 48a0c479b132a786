// ----------------------------------------------------------------------------
// reset_x_tb.sv
// Unknown outputs after minimum-length resets
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

module reset_x_tb;

    // ========================================================================
    // Timing
    // ========================================================================

    localparam real CORE_PERIOD = 7.5;
    localparam real RING_PERIOD = 32.0;
    localparam real TCK_PERIOD  = 50.0;

    localparam real CORE_RESET_NS = 256.0;
    localparam real RING_RESET_NS = 256.0;
    localparam real TRST_NS       = 50.0;

    // The inputs are unknown until the resets fall, so every flop is still
    // unknown when they do, whatever it loads, and the reset alone must
    // clear it.
    localparam real ASSERT_NS = 40.0;
    localparam real END_NS    = 7000.0;

    localparam logic [6:0] NODE_ADDRESS  = 7'h21;
    localparam logic [6:0] OTHER_ADDRESS = 7'h05;

    // ========================================================================
    // Device under test
    // ========================================================================

    logic        core_clk;
    logic        core_rst_n;
    logic [31:0] dsa_tdata;
    logic        dsa_tvalid;
    logic [31:0] dsb_tdata;
    logic        dsb_tvalid;
    logic [31:0] us_tdata;
    logic        us_tvalid;
    logic [31:0] prof_tdata;
    logic        prof_tvalid;
    logic        prof_tlast;
    logic        prof_tready;
    logic        ring_clk;
    logic        ring_rst_n;
    logic [7:0]  ring_in_data;
    logic        ring_in_valid;
    logic        ring_in_start;
    logic [7:0]  ring_out_data;
    logic        ring_out_valid;
    logic        ring_out_start;
    logic        tck;
    logic        tms;
    logic        tdi;
    logic        trst_n;
    logic        tdo;
    logic        tdo_en;
    logic        scan_en;
    logic [7:0]  scan_in;
    logic [7:0]  scan_out;

    cpd_locator dut (
        .core_clk       (core_clk),
        .core_rst_n     (core_rst_n),
        .dsa_tdata      (dsa_tdata),
        .dsa_tvalid     (dsa_tvalid),
        .dsb_tdata      (dsb_tdata),
        .dsb_tvalid     (dsb_tvalid),
        .us_tdata       (us_tdata),
        .us_tvalid      (us_tvalid),
        .prof_tdata     (prof_tdata),
        .prof_tvalid    (prof_tvalid),
        .prof_tlast     (prof_tlast),
        .prof_tready    (prof_tready),
        .ring_clk       (ring_clk),
        .ring_rst_n     (ring_rst_n),
        .ring_in_data   (ring_in_data),
        .ring_in_valid  (ring_in_valid),
        .ring_in_start  (ring_in_start),
        .ring_out_data  (ring_out_data),
        .ring_out_valid (ring_out_valid),
        .ring_out_start (ring_out_start),
        .tck            (tck),
        .tms            (tms),
        .tdi            (tdi),
        .trst_n         (trst_n),
        .tdo            (tdo),
        .tdo_en         (tdo_en),
        .scan_en        (scan_en),
        .scan_in        (scan_in),
        .scan_out       (scan_out)
    );

    // ========================================================================
    // Clocks
    // ========================================================================

    // Each clock starts at its own offset, so no two domains share an edge.
    initial begin
        core_clk = 1'b0;
        #1.1;
        forever #(CORE_PERIOD / 2.0) core_clk = ~core_clk;
    end

    initial begin
        ring_clk = 1'b0;
        #3.7;
        forever #(RING_PERIOD / 2.0) ring_clk = ~ring_clk;
    end

    initial begin
        tck = 1'b0;
        #7.3;
        forever #(TCK_PERIOD / 2.0) tck = ~tck;
    end

    // ========================================================================
    // Output checks
    // ========================================================================

    // Outputs are judged half a cycle after they change: core and ring
    // outputs at the falling edge, tdo and tdo_en (launched on falling TCK)
    // at the rising edge. scan_out carries chain data only in the test modes
    // and is not judged.
    localparam int PORTS = 8;

    string port_names [PORTS] = '{"prof_tdata", "prof_tvalid", "prof_tlast", "ring_out_data",
                                  "ring_out_valid", "ring_out_start", "tdo", "tdo_en"};

    logic checking_core;
    logic checking_ring;
    logic checking_tap;
    int   samples;
    int   unknowns;
    int   port_unknowns [PORTS];
    real  port_first    [PORTS];

    task automatic judge(input int port, input logic [31:0] value);
        samples++;
        if (^value === 1'bx) begin
            unknowns++;
            if (port_unknowns[port] == 0) begin
                port_first[port] = $realtime;
                $display("  unknown %-15s %h at %0.3f ns", port_names[port], value, $realtime);
            end
            port_unknowns[port]++;
        end
    endtask

    always @(negedge core_clk) begin
        if (checking_core) begin
            judge(0, prof_tdata);
            judge(1, {31'd0, prof_tvalid});
            judge(2, {31'd0, prof_tlast});
        end
    end

    always @(negedge ring_clk) begin
        if (checking_ring) begin
            judge(3, {24'd0, ring_out_data});
            judge(4, {31'd0, ring_out_valid});
            judge(5, {31'd0, ring_out_start});
        end
    end

    always @(posedge tck) begin
        if (checking_tap) begin
            judge(6, {31'd0, tdo});
            judge(7, {31'd0, tdo_en});
        end
    end

    // Start state
    // Some output must be unknown before the resets fall, or the run has
    // not started from unknown flops and proves nothing about the resets.
    int start_unknowns;

    function automatic int count_unknown(input logic [31:0] value);
        int found;
        found = 0;
        for (int i = 0; i < 32; i++) begin
            if (value[i] !== 1'b0 && value[i] !== 1'b1) begin
                found++;
            end
        end
        return found;
    endfunction

    // Activity
    int forwarded;
    int tdo_driven;

    always @(posedge ring_clk) begin
        if (checking_ring && ring_out_valid === 1'b1) begin
            forwarded++;
        end
    end

    always @(posedge tck) begin
        if (checking_tap && tdo_en === 1'b1) begin
            tdo_driven++;
        end
    end

    // ========================================================================
    // Resets
    // ========================================================================

    initial begin
        checking_core = 1'b0;
        checking_ring = 1'b0;
        checking_tap  = 1'b0;
        samples       = 0;
        unknowns      = 0;
        for (int port = 0; port < PORTS; port++) begin
            port_unknowns[port] = 0;
        end
        forwarded     = 0;
        tdo_driven    = 0;

        core_rst_n    = 1'b1;
        ring_rst_n    = 1'b1;
        trst_n        = 1'b1;
        dsa_tdata     = 'x;
        dsb_tdata     = 'x;
        us_tdata      = 'x;
        dsa_tvalid    = 1'bx;
        dsb_tvalid    = 1'bx;
        us_tvalid     = 1'bx;
        prof_tready   = 1'bx;
        ring_in_data  = 'x;
        ring_in_valid = 1'bx;
        ring_in_start = 1'bx;
        tms           = 1'bx;
        tdi           = 1'bx;
        scan_en       = 1'bx;
        scan_in       = 'x;

        #(ASSERT_NS - 0.5);
        start_unknowns = count_unknown(prof_tdata)
                       + count_unknown({29'd0, prof_tvalid, prof_tlast, tdo})
                       + count_unknown({24'd0, ring_out_data})
                       + count_unknown({29'd0, ring_out_valid, ring_out_start, tdo_en});
        #0.5;

        core_rst_n    = 1'b0;
        ring_rst_n    = 1'b0;
        trst_n        = 1'b0;
        dsa_tdata     = 32'd0;
        dsb_tdata     = 32'd0;
        us_tdata      = 32'd0;
        dsa_tvalid    = 1'b0;
        dsb_tvalid    = 1'b0;
        us_tvalid     = 1'b0;
        prof_tready   = 1'b1;
        ring_in_data  = 8'd0;
        ring_in_valid = 1'b0;
        ring_in_start = 1'b0;
        tms           = 1'b1;
        tdi           = 1'b0;
        scan_en       = 1'b0;
        scan_in       = 8'd0;
    end

    // Each reset is released after exactly its minimum length. The outputs
    // behind it are judged from one clock period after it asserts, which
    // leaves room for a synchronous reset, through the rest of the reset and
    // after release.
    initial begin
        #(ASSERT_NS + CORE_PERIOD);
        checking_core = 1'b1;
        #(CORE_RESET_NS - CORE_PERIOD);
        core_rst_n = 1'b1;
    end

    initial begin
        #(ASSERT_NS + RING_PERIOD);
        checking_ring = 1'b1;
        #(RING_RESET_NS - RING_PERIOD);
        ring_rst_n = 1'b1;
    end

    initial begin
        #(ASSERT_NS + TCK_PERIOD);
        checking_tap = 1'b1;
        #(TRST_NS - TCK_PERIOD);
        trst_n = 1'b1;
    end

    // ========================================================================
    // Sample streams
    // ========================================================================

    initial begin
        #(ASSERT_NS);
        @(posedge core_rst_n);
        repeat (8) @(negedge core_clk);

        // Instants at the nominal 23 or 24 cycle spacing
        for (int instant = 0; instant < 32; instant++) begin
            dsa_tdata  = $urandom;
            dsb_tdata  = $urandom;
            us_tdata   = $urandom;
            dsa_tvalid = 1'b1;
            dsb_tvalid = 1'b1;
            us_tvalid  = 1'b1;
            @(negedge core_clk);
            dsa_tvalid = 1'b0;
            dsb_tvalid = 1'b0;
            us_tvalid  = 1'b0;
            repeat ((instant % 2) ? 22 : 23) @(negedge core_clk);
        end
    end

    // ========================================================================
    // Register ring
    // ========================================================================

    task automatic send_frame(input logic write, input logic [6:0] node,
                              input logic [15:0] address, input logic [31:0] data);
        logic [7:0] frame [18];
        frame[0] = {write, node};
        frame[1] = address[15:8];
        frame[2] = address[7:0];
        frame[3] = data[31:24];
        frame[4] = data[23:16];
        frame[5] = data[15:8];
        frame[6] = data[7:0];
        for (int i = 7; i < 18; i++) begin
            frame[i] = 8'd0;
        end
        for (int i = 0; i < 18; i++) begin
            @(negedge ring_clk);
            ring_in_data  = frame[i];
            ring_in_valid = 1'b1;
            ring_in_start = (i == 0);
        end
        @(negedge ring_clk);
        ring_in_data  = 8'd0;
        ring_in_valid = 1'b0;
        ring_in_start = 1'b0;
    endtask

    initial begin
        #(ASSERT_NS);
        @(posedge ring_rst_n);
        wait (core_rst_n === 1'b1);
        repeat (4) @(negedge ring_clk);

        // Read of ID, a write of OFFSET, and a frame for another node
        send_frame(1'b0, NODE_ADDRESS, 16'h0000, 32'd0);
        send_frame(1'b1, NODE_ADDRESS, 16'h0004, 32'h0000_0123);
        send_frame(1'b0, OTHER_ADDRESS, 16'h0002, 32'hA5A5_5A5A);
    end

    // ========================================================================
    // Test access port
    // ========================================================================

    task automatic tap_step(input logic mode, input logic data);
        @(negedge tck);
        tms = mode;
        tdi = data;
    endtask

    initial begin
        #(ASSERT_NS);
        @(posedge trst_n);

        // Run-Test/Idle, then IDCODE through Shift-DR
        tap_step(1'b0, 1'b0);
        tap_step(1'b1, 1'b0);
        tap_step(1'b0, 1'b0);
        tap_step(1'b0, 1'b0);
        for (int i = 0; i < 31; i++) begin
            tap_step(1'b0, 1'b1);
        end
        tap_step(1'b1, 1'b1);
        tap_step(1'b1, 1'b0);
        tap_step(1'b0, 1'b0);

        // Shift-IR with BYPASS, then back to Test-Logic-Reset
        tap_step(1'b1, 1'b0);
        tap_step(1'b1, 1'b0);
        tap_step(1'b0, 1'b0);
        tap_step(1'b0, 1'b0);
        for (int i = 0; i < 3; i++) begin
            tap_step(1'b0, 1'b1);
        end
        tap_step(1'b1, 1'b1);
        tap_step(1'b1, 1'b0);
        for (int i = 0; i < 5; i++) begin
            tap_step(1'b1, 1'b0);
        end
    end

    // ========================================================================
    // Verdict
    // ========================================================================

    initial begin
        #(END_NS);
        $display("reset_x: start state has %0d unknown output bits", start_unknowns);
        $display("reset_x: %0d samples, %0d unknown, %0d ring bytes forwarded, %0d TCK with tdo_en",
                 samples, unknowns, forwarded, tdo_driven);
        for (int port = 0; port < PORTS; port++) begin
            if (port_unknowns[port] != 0) begin
                $display("reset_x: %-15s unknown in %0d samples from %0.3f ns",
                         port_names[port], port_unknowns[port], port_first[port]);
            end
        end
        if (start_unknowns == 0) begin
            $display("FAIL reset_x: no output was unknown before reset, so the start state was not unknown");
        end else if (unknowns != 0) begin
            $display("FAIL reset_x: %0d output samples unknown during or after reset", unknowns);
        end else if (forwarded != 3 * 18 || tdo_driven < 36) begin
            $display("FAIL reset_x: the ring or the TAP did not run after reset");
        end else begin
            $display("PASS reset_x: no output unknown during or after reset");
        end
        $finish;
    end

endmodule
