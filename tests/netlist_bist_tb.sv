// ----------------------------------------------------------------------------
// netlist_bist_tb.sv
// Netlist memory BIST, status read over TAP and ring
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

module netlist_bist_tb;

    // ========================================================================
    // Timing
    // ========================================================================

    localparam real CORE_PERIOD = 7.5;
    localparam real RING_PERIOD = 32.0;
    localparam real TCK_PERIOD  = 50.0;

    localparam real RESET_NS = 320.0;
    localparam real TRST_NS  = 100.0;

    // Inputs change 40% of a period after the rising edge, the latest that
    // the port budgets allow.
    localparam real TAP_INPUT_NS  = 0.4 * TCK_PERIOD;
    localparam real RING_INPUT_NS = 0.4 * RING_PERIOD;

    // March C- makes ten passes over 512 words. The wait ends at twice that.
    localparam int  MARCH_CYCLES = 10 * 512;
    localparam int  LIMIT_CYCLES = 2 * MARCH_CYCLES;
    localparam int  POLL_GAP_TCK = 20;
    localparam real END_NS       = 250_000.0;

    localparam logic [31:0] IDCODE       = 32'h2C0D_1001;
    localparam logic [3:0]  IR_BIST      = 4'b1000;
    localparam logic [6:0]  NODE_ADDRESS = 7'h21;
    localparam logic [15:0] ID_ADDRESS   = 16'h0000;
    localparam logic [31:0] ID_VALUE     = 32'h4350_4402;
    localparam logic [15:0] BIST_ADDRESS = 16'h0025;
    localparam logic [7:0]  REPLY_OK     = 8'h01;
    localparam logic [15:0] TAP_PASS     = 16'h4000;
    localparam logic [31:0] RING_PASS    = 32'h0001_0000;

    string macro_names [14] = '{"DL0", "DL1", "DL2", "DL3", "UB", "WB0", "WB1", "WB2", "WB3",
                                "TW", "CR0", "CR1", "ACC0", "ACC1"};

    // ========================================================================
    // Device under test
    // ========================================================================

    logic        core_clk;
    logic        core_rst_n;
    logic [31:0] prof_tdata;
    logic        prof_tvalid;
    logic        prof_tlast;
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
    logic [7:0]  scan_out;

    cpd_locator dut (
        .core_clk       (core_clk),
        .core_rst_n     (core_rst_n),
        .dsa_tdata      (32'd0),
        .dsa_tvalid     (1'b0),
        .dsb_tdata      (32'd0),
        .dsb_tvalid     (1'b0),
        .us_tdata       (32'd0),
        .us_tvalid      (1'b0),
        .prof_tdata     (prof_tdata),
        .prof_tvalid    (prof_tvalid),
        .prof_tlast     (prof_tlast),
        .prof_tready    (1'b1),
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
        .scan_en        (1'b0),
        .scan_in        (8'd0),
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

    int core_cycles;

    always @(posedge core_clk) begin
        core_cycles++;
    end

    // ========================================================================
    // Verdict
    // ========================================================================

    task automatic fail(input string reason);
        $display("FAIL netlist_bist: %s", reason);
        $finish;
    endtask

    // Status mismatches are counted, so that TAP and ring both report.
    int complaints = 0;

    task automatic complain(input string reason);
        $display("netlist_bist: %s", reason);
        complaints++;
    endtask

    function automatic string failing_macros(input logic [13:0] bits);
        string names;
        names = "";
        for (int i = 0; i < 14; i++) begin
            if (bits[i] !== 1'b0) begin
                if (names != "") begin
                    names = {names, " "};
                end
                names = {names, macro_names[i]};
            end
        end
        return names;
    endfunction

    initial begin
        #(END_NS);
        fail($sformatf("no verdict after %0.0f ns", END_NS));
    end

    // ========================================================================
    // TAP
    // ========================================================================

    // Each step starts just after a rising TCK and ends on the next one,
    // where tdo (launched on the falling edge) is taken.
    task automatic tap_step(input logic mode, input logic data, output logic sampled);
        #(TAP_INPUT_NS);
        tms = mode;
        tdi = data;
        @(posedge tck);
        sampled = tdo;
    endtask

    task automatic tap_move(input logic mode);
        logic sampled;
        tap_step(mode, 1'b0, sampled);
    endtask

    // Shift from and back to Run-Test/Idle, bit 0 first
    task automatic tap_shift(input logic to_ir, input int length, input logic [31:0] data_in,
                             output logic [31:0] data_out);
        logic sampled;
        data_out = '0;
        tap_move(1'b1);
        if (to_ir) begin
            tap_move(1'b1);
        end
        tap_move(1'b0);
        tap_move(1'b0);
        for (int i = 0; i < length; i++) begin
            tap_step(i == length - 1, data_in[i], sampled);
            data_out[i] = sampled;
        end
        tap_move(1'b1);
        tap_move(1'b0);
    endtask

    // ========================================================================
    // Register ring
    // ========================================================================

    logic [7:0] reply [18];
    int         reply_position;
    logic       reply_complete;

    initial begin
        reply_position = 18;
        reply_complete = 1'b0;
    end

    always @(negedge ring_clk) begin
        if (ring_out_valid === 1'b1) begin
            if (ring_out_start === 1'b1) begin
                reply_position = 0;
            end
            if (reply_position < 18) begin
                reply[reply_position] = ring_out_data;
                if (reply_position == 17) begin
                    reply_complete = 1'b1;
                end
                reply_position++;
            end
        end
    end

    task automatic ring_read(input logic [15:0] address, output logic [7:0] status,
                             output logic [31:0] data);
        logic [7:0] frame [18];
        foreach (frame[i]) begin
            frame[i] = 8'h00;
        end
        frame[0] = {1'b0, NODE_ADDRESS};
        frame[1] = address[15:8];
        frame[2] = address[7:0];

        reply_complete = 1'b0;
        for (int i = 0; i < 18; i++) begin
            @(posedge ring_clk);
            #(RING_INPUT_NS);
            ring_in_valid = 1'b1;
            ring_in_start = (i == 0);
            ring_in_data  = frame[i];
        end
        @(posedge ring_clk);
        #(RING_INPUT_NS);
        ring_in_valid = 1'b0;
        ring_in_start = 1'b0;
        ring_in_data  = 8'h00;

        for (int i = 0; i < 8 && reply_complete !== 1'b1; i++) begin
            @(posedge ring_clk);
        end
        if (reply_complete !== 1'b1) begin
            fail($sformatf("no reply frame on the ring for address 0x%04h", address));
        end
        if (reply[0] !== frame[0] || reply[1] !== frame[1] || reply[2] !== frame[2]) begin
            fail($sformatf("ring header forwarded as %h %h %h, sent %h %h %h",
                           reply[0], reply[1], reply[2], frame[0], frame[1], frame[2]));
        end
        status = reply[17];
        data   = {reply[13], reply[14], reply[15], reply[16]};
    endtask

    // ========================================================================
    // Sequence
    // ========================================================================

    logic [31:0] shifted;
    logic [15:0] tap_status;
    logic [7:0]  ring_status;
    logic [31:0] ring_data;
    int          start_cycle;
    int          elapsed;
    int          polls;
    logic        seen_active;

    initial begin
        core_rst_n    = 1'b0;
        ring_rst_n    = 1'b0;
        trst_n        = 1'b0;
        tms           = 1'b1;
        tdi           = 1'b0;
        ring_in_data  = 8'h00;
        ring_in_valid = 1'b0;
        ring_in_start = 1'b0;

        // Resets
        #(TRST_NS);
        trst_n = 1'b1;
        #(RESET_NS - TRST_NS);
        core_rst_n = 1'b1;
        ring_rst_n = 1'b1;
        repeat (8) @(posedge ring_clk);

        // TAP identity
        @(posedge tck);
        tap_move(1'b0);
        tap_shift(1'b0, 32, 32'd0, shifted);
        if (shifted !== IDCODE) begin
            fail($sformatf("IDCODE read 0x%08h, expected 0x%08h", shifted, IDCODE));
        end
        $display("netlist_bist: IDCODE 0x%08h", shifted);

        // BIST instruction
        tap_shift(1'b1, 4, 32'(IR_BIST), shifted);
        if (shifted[1:0] !== 2'b01) begin
            fail($sformatf("Capture-IR read %b, expected xx01", shifted[3:0]));
        end
        start_cycle = core_cycles;

        // Completion
        polls       = 0;
        seen_active = 1'b0;
        do begin
            repeat (POLL_GAP_TCK) tap_move(1'b0);
            tap_shift(1'b0, 16, 32'd0, shifted);
            tap_status = shifted[15:0];
            polls++;
            elapsed = core_cycles - start_cycle;
            if ($isunknown(tap_status)) begin
                fail($sformatf("BIST status 0x%04h has unknown bits after %0d core cycles",
                               tap_status, elapsed));
            end
            if (tap_status[15]) begin
                seen_active = 1'b1;
            end
        end while (!tap_status[14] && elapsed < LIMIT_CYCLES);

        if (!tap_status[14]) begin
            fail($sformatf("BIST not done after %0d core cycles, status 0x%04h", elapsed, tap_status));
        end
        if (!seen_active) begin
            fail("BIST status never read active");
        end
        if (elapsed < MARCH_CYCLES) begin
            fail($sformatf("BIST done after %0d core cycles, March C- needs %0d", elapsed, MARCH_CYCLES));
        end
        $display("netlist_bist: TAP status 0x%04h, done within %0d core cycles (%0d reads)",
                 tap_status, elapsed, polls);
        if (tap_status !== TAP_PASS) begin
            complain($sformatf("TAP status 0x%04h, failing macros: %s", tap_status,
                               failing_macros(tap_status[13:0])));
        end

        // Register ring
        ring_read(ID_ADDRESS, ring_status, ring_data);
        if (ring_status !== REPLY_OK || ring_data !== ID_VALUE) begin
            fail($sformatf("ID read 0x%08h status 0x%02h over the ring, expected 0x%08h status 0x%02h",
                           ring_data, ring_status, ID_VALUE, REPLY_OK));
        end
        ring_read(BIST_ADDRESS, ring_status, ring_data);
        $display("netlist_bist: BIST_STATUS 0x%08h, reply status 0x%02h", ring_data, ring_status);
        if (ring_status !== REPLY_OK) begin
            complain($sformatf("BIST_STATUS reply status 0x%02h, expected 0x%02h", ring_status, REPLY_OK));
        end else if (ring_data !== RING_PASS) begin
            complain($sformatf("BIST_STATUS 0x%08h, failing macros: %s", ring_data,
                               failing_macros(ring_data[13:0])));
        end

        if (complaints != 0) begin
            fail($sformatf("%0d status reads differ from a passing BIST", complaints));
        end
        $display("PASS netlist_bist: 14 macros pass, done over TAP and ring after %0d core cycles",
                 elapsed);
        $finish;
    end

endmodule
