// ----------------------------------------------------------------------------
// scan_shift_tb.sv
// Shift through all eight scan chains
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

module scan_shift_tb;

    // ========================================================================
    // Timing and pattern
    // ========================================================================

    // The tester drives all three clocks from one 25 MHz source.
    localparam real PERIOD   = 40.0;
    localparam real INPUT_NS = 0.4 * PERIOD;
    localparam real RESET_NS = 320.0;

    localparam int CHAINS      = 8;
    localparam int MARGIN      = 128;
    localparam int MAX_CYCLES  = 16384;
    localparam int MIN_COMPARE = 64;

    localparam logic [3:0] IR_SCAN = 4'b1001;

    // ========================================================================
    // Device under test
    // ========================================================================

    logic        clock;
    logic        core_rst_n;
    logic        ring_rst_n;
    logic [31:0] prof_tdata;
    logic        prof_tvalid;
    logic        prof_tlast;
    logic [7:0]  ring_out_data;
    logic        ring_out_valid;
    logic        ring_out_start;
    logic        tms;
    logic        tdi;
    logic        trst_n;
    logic        tdo;
    logic        tdo_en;
    logic        scan_en;
    logic [7:0]  scan_in;
    logic [7:0]  scan_out;

    cpd_locator dut (
        .core_clk       (clock),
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
        .ring_clk       (clock),
        .ring_rst_n     (ring_rst_n),
        .ring_in_data   (8'd0),
        .ring_in_valid  (1'b0),
        .ring_in_start  (1'b0),
        .ring_out_data  (ring_out_data),
        .ring_out_valid (ring_out_valid),
        .ring_out_start (ring_out_start),
        .tck            (clock),
        .tms            (tms),
        .tdi            (tdi),
        .trst_n         (trst_n),
        .tdo            (tdo),
        .tdo_en         (tdo_en),
        .scan_en        (scan_en),
        .scan_in        (scan_in),
        .scan_out       (scan_out)
    );

    initial begin
        clock = 1'b0;
        #(PERIOD);
        forever #(PERIOD / 2.0) clock = ~clock;
    end

    // ========================================================================
    // Verdict
    // ========================================================================

    task automatic fail(input string reason);
        $display("FAIL scan_shift: %s", reason);
        $finish;
    endtask

    // ========================================================================
    // Chain lengths from the map
    // ========================================================================

    int lengths [CHAINS];
    int longest;
    int cycles;
    int given;

    initial begin
        longest = 0;
        for (int chain = 0; chain < CHAINS; chain++) begin
            if (!$value$plusargs($sformatf("length%0d=%%d", chain), given)) begin
                fail($sformatf("no +length%0d given", chain));
            end
            lengths[chain] = given;
            if (lengths[chain] < 1) begin
                fail($sformatf("chain %0d length %0d", chain, lengths[chain]));
            end
            longest = (lengths[chain] > longest) ? lengths[chain] : longest;
        end
        cycles = longest + MARGIN;
        if (cycles > MAX_CYCLES) begin
            fail($sformatf("longest chain %0d exceeds the bench's %0d cycles", longest, MAX_CYCLES));
        end
    end

    // ========================================================================
    // TAP
    // ========================================================================

    // Each step starts just after a rising edge and ends on the next one.
    task automatic tap_step(input logic mode, input logic data, output logic sampled);
        #(INPUT_NS);
        tms = mode;
        tdi = data;
        @(posedge clock);
        sampled = tdo;
    endtask

    task automatic tap_move(input logic mode);
        logic sampled;
        tap_step(mode, 1'b0, sampled);
    endtask

    // ========================================================================
    // Sequence
    // ========================================================================

    logic [CHAINS-1:0] applied  [MAX_CYCLES];
    logic [CHAINS-1:0] observed [MAX_CYCLES];
    logic [31:0]       state;
    logic [3:0]        captured;
    logic              sampled;
    int                measured;
    int                errors;
    bit                match;

    initial begin
        core_rst_n = 1'b0;
        ring_rst_n = 1'b0;
        trst_n     = 1'b0;
        tms        = 1'b1;
        tdi        = 1'b0;
        scan_en    = 1'b0;
        scan_in    = '0;

        // Resets
        #(RESET_NS);
        trst_n     = 1'b1;
        core_rst_n = 1'b1;
        ring_rst_n = 1'b1;
        @(posedge clock);

        // SCAN instruction, then Run-Test/Idle with TMS held low
        tap_move(1'b0);
        tap_move(1'b1);
        tap_move(1'b1);
        tap_move(1'b0);
        tap_move(1'b0);
        for (int i = 0; i < 4; i++) begin
            tap_step(i == 3, IR_SCAN[i], sampled);
            captured[i] = sampled;
        end
        tap_move(1'b1);
        tap_move(1'b0);
        if (captured[1:0] !== 2'b01) begin
            fail($sformatf("Capture-IR read %b, expected xx01", captured));
        end

        // Shift
        #(INPUT_NS);
        scan_en = 1'b1;
        state   = 32'h2F6E_2B1D;
        for (int k = 0; k < cycles; k++) begin
            @(posedge clock);
            #(INPUT_NS);
            state       = state ^ (state << 13);
            state       = state ^ (state >> 17);
            state       = state ^ (state << 5);
            applied[k]  = state[CHAINS-1:0];
            observed[k] = scan_out;
            scan_in     = applied[k];
        end
        scan_en = 1'b0;

        // The bit applied in cycle k must leave chain c in cycle k + length.
        errors = 0;
        for (int chain = 0; chain < CHAINS; chain++) begin
            measured = 0;
            for (int delay = 1; delay <= cycles - MIN_COMPARE && measured == 0; delay++) begin
                match = 1'b1;
                for (int k = 0; k + delay < cycles && match; k++) begin
                    match = (observed[k + delay][chain] === applied[k][chain]);
                end
                if (match) begin
                    measured = delay;
                end
            end
            if (measured == lengths[chain]) begin
                $display("scan_shift: chain %0d length %0d, measured %0d", chain, lengths[chain], measured);
            end else if (measured == 0) begin
                $display("scan_shift: chain %0d length %0d, pattern not seen at scan_out[%0d]",
                         chain, lengths[chain], chain);
                errors++;
            end else begin
                $display("scan_shift: chain %0d length %0d, measured %0d", chain, lengths[chain], measured);
                errors++;
            end
        end

        if (errors > 0) begin
            fail($sformatf("%0d of %0d chains differ from the map", errors, CHAINS));
        end
        $display("PASS scan_shift: %0d chains, %0d shift cycles, every length as mapped", CHAINS, cycles);
        $finish;
    end

endmodule
