// ----------------------------------------------------------------------------
// cpd_tap.sv
// IEEE 1149.1 test access port with BIST and scan instructions
// ----------------------------------------------------------------------------

module cpd_tap #(
    parameter logic [31:0] IDCODE = 32'h2C0D_1001
) (
    input  logic        tck,
    input  logic        trst_n,
    input  logic        tms,
    input  logic        tdi,
    output logic        tdo,
    output logic        tdo_en,
    output logic        bist_mode,
    output logic        bist_request,
    output logic        scan_mode,

    // BIST status, core_clk domain
    input  logic        bist_accepted,
    input  logic        bist_active,
    input  logic        bist_done,
    input  logic [13:0] bist_fail
);

    // ------------------------------------------------------------------------
    // Controller states and instruction codes
    // ------------------------------------------------------------------------

    localparam logic [3:0] TEST_LOGIC_RESET = 4'hF;
    localparam logic [3:0] RUN_TEST_IDLE    = 4'hC;
    localparam logic [3:0] SELECT_DR_SCAN   = 4'h7;
    localparam logic [3:0] CAPTURE_DR       = 4'h6;
    localparam logic [3:0] SHIFT_DR         = 4'h2;
    localparam logic [3:0] EXIT1_DR         = 4'h1;
    localparam logic [3:0] PAUSE_DR         = 4'h3;
    localparam logic [3:0] EXIT2_DR         = 4'h0;
    localparam logic [3:0] UPDATE_DR        = 4'h5;
    localparam logic [3:0] SELECT_IR_SCAN   = 4'h4;
    localparam logic [3:0] CAPTURE_IR       = 4'hE;
    localparam logic [3:0] SHIFT_IR         = 4'hA;
    localparam logic [3:0] EXIT1_IR         = 4'h9;
    localparam logic [3:0] PAUSE_IR         = 4'hB;
    localparam logic [3:0] EXIT2_IR         = 4'h8;
    localparam logic [3:0] UPDATE_IR        = 4'hD;

    localparam logic [3:0] IR_IDCODE  = 4'b0001;
    localparam logic [3:0] IR_BIST    = 4'b1000;
    localparam logic [3:0] IR_SCAN    = 4'b1001;
    localparam logic [3:0] IR_CAPTURE = 4'b0001;

    logic [3:0]  state;
    logic [3:0]  state_next;
    logic [3:0]  ir_shift;
    logic [3:0]  ir;
    logic [31:0] dr_shift;
    logic        start_pending;
    logic        accepted_sync;
    logic        active_sync;
    logic        done_sync;
    logic        status_active;
    logic        status_done;
    logic [15:0] bist_status;

    // ------------------------------------------------------------------------
    // Controller
    // ------------------------------------------------------------------------

    always_comb begin
        case (state)
            TEST_LOGIC_RESET: state_next = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
            RUN_TEST_IDLE:    state_next = tms ? SELECT_DR_SCAN   : RUN_TEST_IDLE;
            SELECT_DR_SCAN:   state_next = tms ? SELECT_IR_SCAN   : CAPTURE_DR;
            CAPTURE_DR:       state_next = tms ? EXIT1_DR         : SHIFT_DR;
            SHIFT_DR:         state_next = tms ? EXIT1_DR         : SHIFT_DR;
            EXIT1_DR:         state_next = tms ? UPDATE_DR        : PAUSE_DR;
            PAUSE_DR:         state_next = tms ? EXIT2_DR         : PAUSE_DR;
            EXIT2_DR:         state_next = tms ? UPDATE_DR        : SHIFT_DR;
            UPDATE_DR:        state_next = tms ? SELECT_DR_SCAN   : RUN_TEST_IDLE;
            SELECT_IR_SCAN:   state_next = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
            CAPTURE_IR:       state_next = tms ? EXIT1_IR         : SHIFT_IR;
            SHIFT_IR:         state_next = tms ? EXIT1_IR         : SHIFT_IR;
            EXIT1_IR:         state_next = tms ? UPDATE_IR        : PAUSE_IR;
            PAUSE_IR:         state_next = tms ? EXIT2_IR         : PAUSE_IR;
            EXIT2_IR:         state_next = tms ? UPDATE_IR        : SHIFT_IR;
            UPDATE_IR:        state_next = tms ? SELECT_DR_SCAN   : RUN_TEST_IDLE;
            default:          state_next = TEST_LOGIC_RESET;
        endcase
    end

    // TRST acts on the controller directly, without a synchronizer, so the
    // first rising TCK after its release already follows TMS.
    always_ff @(posedge tck or negedge trst_n) begin
        if (!trst_n) begin
            state <= TEST_LOGIC_RESET;
        end else begin
            state <= state_next;
        end
    end

    // ------------------------------------------------------------------------
    // Instruction register
    // ------------------------------------------------------------------------

    always_ff @(posedge tck or negedge trst_n) begin
        if (!trst_n) begin
            ir_shift <= IR_CAPTURE;
        end else if (state == CAPTURE_IR) begin
            ir_shift <= IR_CAPTURE;
        end else if (state == SHIFT_IR) begin
            ir_shift <= {tdi, ir_shift[3:1]};
        end
    end

    // Update and test-mode flops on falling TCK
    always_ff @(negedge tck or negedge trst_n) begin
        if (!trst_n) begin
            ir        <= IR_IDCODE;
            bist_mode <= 1'b0;
            scan_mode <= 1'b0;
        end else if (state == TEST_LOGIC_RESET) begin
            ir        <= IR_IDCODE;
            bist_mode <= 1'b0;
            scan_mode <= 1'b0;
        end else if (state == UPDATE_IR) begin
            ir        <= ir_shift;
            bist_mode <= (ir_shift == IR_BIST);
            scan_mode <= (ir_shift == IR_SCAN);
        end
    end

    // Request toggle
    // Every Update-IR that loads BIST changes it, also while BIST is current,
    // and the core starts a new BIST on each change. Test-Logic-Reset leaves
    // it as it is, so that the core never sees a change without a load.
    always_ff @(negedge tck or negedge trst_n) begin
        if (!trst_n) begin
            bist_request <= 1'b0;
        end else if (state == UPDATE_IR && ir_shift == IR_BIST) begin
            bist_request <= ~bist_request;
        end
    end

    // ------------------------------------------------------------------------
    // BIST status
    // ------------------------------------------------------------------------

    cpd_sync u_accepted_sync (
        .clk   (tck),
        .rst_n (trst_n),
        .d     (bist_accepted),
        .q     (accepted_sync)
    );

    cpd_sync u_active_sync (
        .clk   (tck),
        .rst_n (trst_n),
        .d     (bist_active),
        .q     (active_sync)
    );

    cpd_sync u_done_sync (
        .clk   (tck),
        .rst_n (trst_n),
        .d     (bist_done),
        .q     (done_sync)
    );

    // Status reads active from the update that loads BIST until the core has
    // accepted this request and its new active and cleared done are both
    // seen. Without this, the synchronizers would show the previous done
    // while the core has already cleared the fail bits.
    always_ff @(negedge tck or negedge trst_n) begin
        if (!trst_n) begin
            start_pending <= 1'b0;
        end else if (state == TEST_LOGIC_RESET) begin
            start_pending <= 1'b0;
        end else if (state == UPDATE_IR) begin
            start_pending <= (ir_shift == IR_BIST);
        end else if ((accepted_sync == bist_request) && active_sync && !done_sync) begin
            start_pending <= 1'b0;
        end
    end

    // Fail bits cross only while the synchronized done is high, when the core holds them
    assign status_active = active_sync | start_pending;
    assign status_done   = done_sync & ~start_pending;
    assign bist_status   = {status_active, status_done, bist_fail & {14{status_done}}};

    // ------------------------------------------------------------------------
    // Data registers
    // ------------------------------------------------------------------------

    always_ff @(posedge tck or negedge trst_n) begin
        if (!trst_n) begin
            dr_shift <= '0;
        end else if (state == CAPTURE_DR) begin
            case (ir)
                IR_IDCODE: dr_shift <= IDCODE;
                IR_BIST:   dr_shift <= {16'd0, bist_status};
                default:   dr_shift <= '0;
            endcase
        end else if (state == SHIFT_DR) begin
            case (ir)
                IR_IDCODE: dr_shift <= {tdi, dr_shift[31:1]};
                IR_BIST:   dr_shift <= {16'd0, tdi, dr_shift[15:1]};
                default:   dr_shift <= {31'd0, tdi};
            endcase
        end
    end

    // ------------------------------------------------------------------------
    // Test data output on falling TCK
    // ------------------------------------------------------------------------

    always_ff @(negedge tck or negedge trst_n) begin
        if (!trst_n) begin
            tdo    <= 1'b0;
            tdo_en <= 1'b0;
        end else begin
            tdo_en <= (state == SHIFT_IR) | (state == SHIFT_DR);
            case (state)
                SHIFT_IR: tdo <= ir_shift[0];
                SHIFT_DR: tdo <= dr_shift[0];
                default:  tdo <= 1'b0;
            endcase
        end
    end

endmodule
