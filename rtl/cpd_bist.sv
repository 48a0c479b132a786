// ----------------------------------------------------------------------------
// cpd_bist.sv
// March C- controller for all fourteen SRAM macros
// ----------------------------------------------------------------------------

module cpd_bist (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_mode,
    input  logic        bist_mode,
    input  logic        bist_request,

    // status
    output logic        bist_accepted,
    output logic        bist_active,
    output logic        bist_done,
    output logic [13:0] bist_fail,
    output logic        bist_start,

    // shared bus to the wrappers
    output logic        bist_en,
    output logic        bist_clear,
    output logic        bist_men,
    output logic        bist_men_tw,
    output logic        bist_we,
    output logic        bist_re,
    output logic [8:0]  bist_addr,
    output logic        bist_wdata_bit,
    output logic        bist_compare,
    output logic        bist_compare_tw,
    output logic        bist_expect_bit,
    input  logic [13:0] bist_mismatch_fail
);

    // ------------------------------------------------------------------------
    // Sequencer states
    // ------------------------------------------------------------------------

    typedef enum logic [2:0] {
        IDLE  = 3'd0,
        ENTRY = 3'd1,
        MARCH = 3'd2,
        DRAIN = 3'd3,
        EXIT  = 3'd4
    } bist_state_t;

    // Elements: up(w0) up(r0,w1) up(r1,w0) down(r0,w1) down(r1,w0) up(r0)
    localparam logic [2:0] LAST_ELEMENT = 3'd5;

    bist_state_t state;
    logic        mode_sync;
    logic        mode_last;
    logic        request_sync;
    logic        request_last;
    logic        requested;
    logic        request_new;
    logic        proceed;
    logic        aborted;
    logic [1:0]  guard_count;
    logic        start;
    logic        busy;
    logic        gated_clk;

    logic [2:0]  element;
    logic        phase;
    logic [8:0]  address;
    logic        last_command;
    logic        two_ops;

    logic [2:0]  element_next;
    logic        phase_next;
    logic [8:0]  address_next;
    logic        issue_next;
    logic        two_ops_next;
    logic        write_next;
    logic        data_next;

    logic        read_pending;
    logic        read_pending_tw;
    logic        expect_pending;

    // ------------------------------------------------------------------------
    // Control
    // ------------------------------------------------------------------------

    cpd_sync u_mode_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (bist_mode),
        .q     (mode_sync)
    );

    cpd_sync u_request_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (bist_request),
        .q     (request_sync)
    );

    // A change of the request toggle asks for a new BIST. One that comes
    // while a BIST runs aborts it, and the new one starts from IDLE. The
    // mode and the toggle change on one TCK edge but can be synchronized a
    // cycle apart, so a start waits for a second cycle of the mode. A core
    // reset leaves a request, so a BIST that is current starts again.
    assign request_new = requested | (request_sync != request_last);
    assign start       = (state == IDLE) & mode_sync & mode_last & request_new;
    assign proceed     = mode_sync & ~request_new;
    assign busy        = start | (state != IDLE);

    assign last_command = (element == LAST_ELEMENT) & (address == 9'd511);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state         <= IDLE;
            mode_last     <= 1'b0;
            request_last  <= 1'b0;
            requested     <= 1'b1;
            bist_accepted <= 1'b0;
            aborted       <= 1'b0;
            guard_count   <= '0;
            bist_en       <= 1'b0;
            bist_active   <= 1'b0;
            bist_done     <= 1'b0;
            bist_start    <= 1'b0;
        end else begin
            bist_start   <= start;
            mode_last    <= mode_sync;
            request_last <= request_sync;
            requested    <= request_new & ~start;

            if (start) begin
                bist_accepted <= request_sync;
            end

            case (state)
                IDLE: begin
                    if (start) begin
                        state       <= ENTRY;
                        aborted     <= 1'b0;
                        guard_count <= '0;
                        bist_en     <= 1'b1;
                        bist_active <= 1'b1;
                        bist_done   <= 1'b0;
                    end
                end

                // Wrapper guard after A_BIST_EN rises
                ENTRY: begin
                    guard_count <= guard_count + 2'd1;
                    if (!proceed) begin
                        state   <= DRAIN;
                        aborted <= 1'b1;
                    end else if (guard_count == 2'd2) begin
                        state <= MARCH;
                    end
                end

                MARCH: begin
                    if (!proceed) begin
                        state   <= DRAIN;
                        aborted <= 1'b1;
                    end else if (last_command) begin
                        state <= DRAIN;
                    end
                end

                // One idle cycle after the last access before A_BIST_EN falls
                DRAIN: begin
                    state       <= EXIT;
                    guard_count <= '0;
                    bist_en     <= 1'b0;
                end

                // Wrapper guard after A_BIST_EN falls
                EXIT: begin
                    guard_count <= guard_count + 2'd1;
                    if (guard_count == 2'd2) begin
                        state       <= IDLE;
                        bist_active <= 1'b0;
                        bist_done   <= ~aborted;
                    end
                end

                default: begin
                    state <= IDLE;
                end
            endcase
        end
    end

    // ------------------------------------------------------------------------
    // Next command
    // ------------------------------------------------------------------------

    always_comb begin
        element_next = element;
        phase_next   = 1'b0;
        address_next = address;
        issue_next   = 1'b0;

        if (state == ENTRY && guard_count == 2'd2 && proceed) begin
            element_next = 3'd0;
            address_next = 9'd0;
            issue_next   = 1'b1;
        end else if (state == MARCH && proceed && !last_command) begin
            issue_next = 1'b1;
            if (two_ops && !phase) begin
                phase_next = 1'b1;
            end else if (element == 3'd3 || element == 3'd4) begin
                if (address == 9'd0) begin
                    element_next = element + 3'd1;
                    address_next = (element == 3'd3) ? 9'd511 : 9'd0;
                end else begin
                    address_next = address - 9'd1;
                end
            end else begin
                if (address == 9'd511) begin
                    element_next = element + 3'd1;
                    address_next = (element == 3'd2) ? 9'd511 : 9'd0;
                end else begin
                    address_next = address + 9'd1;
                end
            end
        end
    end

    assign two_ops      = (element != 3'd0) & (element != LAST_ELEMENT);
    assign two_ops_next = (element_next != 3'd0) & (element_next != LAST_ELEMENT);
    assign write_next   = (element_next == 3'd0) | (two_ops_next & phase_next);

    // Elements 2 and 4 read ones and write zeros
    always_comb begin
        if (element_next == 3'd2 || element_next == 3'd4) begin
            data_next = ~phase_next;
        end else if (two_ops_next) begin
            data_next = phase_next;
        end else begin
            data_next = 1'b0;
        end
    end

    // ------------------------------------------------------------------------
    // Command and compare registers
    // ------------------------------------------------------------------------

    // These and the fail bits only toggle during BIST, so they run on a
    // gated clock that scan mode opens. The gate is also open while the
    // reset is asserted, because a two-state simulator that starts with the
    // reset already low applies it only at a clock edge.
    cpd_clock_gate u_clock_gate (
        .clk         (clk),
        .enable      (busy | ~rst_n),
        .test_enable (scan_mode),
        .gated_clk   (gated_clk)
    );

    // Fail bits, cleared at the start and held from done on
    always_ff @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            bist_fail <= '0;
        end else if (start) begin
            bist_fail <= '0;
        end else if (state == MARCH || state == DRAIN || state == EXIT) begin
            bist_fail <= bist_mismatch_fail;
        end
    end

    always_ff @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            element         <= '0;
            phase           <= 1'b0;
            address         <= '0;
            bist_clear      <= 1'b0;
            bist_men        <= 1'b0;
            bist_men_tw     <= 1'b0;
            bist_we         <= 1'b0;
            bist_re         <= 1'b0;
            bist_wdata_bit  <= 1'b0;
            read_pending    <= 1'b0;
            read_pending_tw <= 1'b0;
            expect_pending  <= 1'b0;
            bist_compare    <= 1'b0;
            bist_compare_tw <= 1'b0;
            bist_expect_bit <= 1'b0;
        end else begin
            element        <= element_next;
            phase          <= phase_next;
            address        <= address_next;
            bist_clear     <= start;
            bist_men       <= issue_next;
            bist_men_tw    <= issue_next & ~address_next[8];
            bist_we        <= issue_next & write_next;
            bist_re        <= issue_next & ~write_next;
            bist_wdata_bit <= data_next;

            // Compare two cycles after the read, once the data sits in the
            // wrapper's read register
            read_pending    <= bist_re;
            read_pending_tw <= bist_men_tw & bist_re;
            expect_pending  <= bist_wdata_bit;
            bist_compare    <= read_pending;
            bist_compare_tw <= read_pending_tw;
            bist_expect_bit <= expect_pending;
        end
    end

    assign bist_addr = address;

endmodule
