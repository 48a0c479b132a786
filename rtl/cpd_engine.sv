// ----------------------------------------------------------------------------
// cpd_engine.sv
// Transform, accumulate and readout engine
// ----------------------------------------------------------------------------

module cpd_engine #(
    parameter int BUTTERFLIES = 1
) (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_mode,

    // phase control
    input  logic         phase_start,
    input  logic [1:0]   phase_kind,
    input  logic         cancel,
    input  logic         first_block,
    input  logic [2:0]   block_index,
    output logic         phase_done,
    output logic         stream_started,

    // working settings
    input  logic [11:0]  offset,
    input  logic [9:0]   fwd_scale,
    input  logic [9:0]   inv_scale,
    input  logic [4:0]   mac_shift,
    input  logic [4:0]   out_shift,

    // sample store writes
    input  logic         store_write,
    input  logic [11:0]  store_instant,
    input  logic [31:0]  store_reference,
    input  logic [31:0]  store_upstream,

    // twiddle table access
    input  logic         tw_req,
    input  logic         tw_we,
    input  logic [7:0]   tw_addr,
    input  logic [31:0]  tw_wdata,
    output logic         tw_done,
    output logic [31:0]  tw_rdata,

    // events
    output logic         ev_fft_saturation,
    output logic         ev_mac_saturation,
    output logic         ev_readout_saturation,

    // profile stream
    output logic [31:0]  prof_tdata,
    output logic         prof_tvalid,
    output logic         prof_tlast,
    input  logic         prof_tready,

    // UB
    output logic         ub_en,
    output logic         ub_we,
    output logic [8:0]   ub_addr,
    output logic [63:0]  ub_wdata,
    output logic [63:0]  ub_wmask,
    input  logic [63:0]  ub_rdata,

    // DL0 to DL3
    output logic [3:0]   dl_en,
    output logic         dl_we,
    output logic [8:0]   dl_addr,
    output logic [63:0]  dl_wdata,
    output logic [63:0]  dl_wmask,
    input  logic [63:0]  dl0_rdata,
    input  logic [63:0]  dl1_rdata,
    input  logic [63:0]  dl2_rdata,
    input  logic [63:0]  dl3_rdata,

    // WB0 to WB3
    output logic [3:0]   wb_en,
    output logic [3:0]   wb_we,
    output logic [35:0]  wb_addr,
    input  logic [31:0]  wb0_rdata,
    input  logic [31:0]  wb1_rdata,
    input  logic [31:0]  wb2_rdata,
    input  logic [31:0]  wb3_rdata,

    // CR0, CR1
    output logic [1:0]   cr_en,
    output logic [1:0]   cr_we,
    output logic [17:0]  cr_addr,
    input  logic [31:0]  cr0_rdata,
    input  logic [31:0]  cr1_rdata,

    // write data to WB and CR by bank parity
    output logic [31:0]  wdata_even,
    output logic [31:0]  wdata_odd,

    // TW
    output logic         tw_en,
    output logic         tw_macro_we,
    output logic [7:0]   tw_macro_addr,
    output logic [31:0]  tw_macro_wdata,
    input  logic [31:0]  tw_macro_rdata,

    // ACC0, ACC1
    output logic [1:0]   acc_en,
    output logic [1:0]   acc_we,
    output logic [17:0]  acc_addr,
    output logic [63:0]  acc_wdata,
    input  logic [63:0]  acc0_rdata,
    input  logic [63:0]  acc1_rdata
);

    localparam logic [1:0] PHASE_UPSTREAM  = 2'd0;
    localparam logic [1:0] PHASE_MAC       = 2'd1;
    localparam logic [1:0] PHASE_REFERENCE = 2'd2;
    localparam logic [1:0] PHASE_READOUT   = 2'd3;

    localparam logic [1:0] KIND_UPSTREAM   = 2'd0;
    localparam logic [1:0] KIND_REFERENCE  = 2'd1;
    localparam logic [1:0] KIND_INVERSE    = 2'd2;

    // Two butterflies per cycle need two-port working banks and a second
    // twiddle table, which this engine does not have.
    if (BUTTERFLIES != 1) begin : g_butterflies_check
        $error("cpd_engine: only BUTTERFLIES = 1 is built, two butterflies per cycle are not");
    end

    // ------------------------------------------------------------------------
    // Phase dispatch
    // ------------------------------------------------------------------------

    logic        transform_start;
    logic [1:0]  transform_kind_next;
    logic        mac_start;
    logic        transform_active;
    logic        transform_done;
    logic [1:0]  transform_kind;
    logic        mac_done;
    logic        stream_start;
    logic        stream_done;
    logic [11:0] window_start;

    assign transform_start = phase_start & (phase_kind != PHASE_MAC);
    assign mac_start       = phase_start & (phase_kind == PHASE_MAC);

    always_comb begin
        case (phase_kind)
            PHASE_UPSTREAM:  transform_kind_next = KIND_UPSTREAM;
            PHASE_REFERENCE: transform_kind_next = KIND_REFERENCE;
            PHASE_READOUT:   transform_kind_next = KIND_INVERSE;
            default:         transform_kind_next = KIND_UPSTREAM;
        endcase
    end

    // Reference window of block b+1 starts OFFSET samples before instant 512b.
    assign window_start = {block_index, 9'd0} - offset;

    assign stream_start = transform_done & (transform_kind == KIND_INVERSE);
    assign phase_done   = (transform_done & (transform_kind != KIND_INVERSE)) | mac_done | stream_done;

    // ------------------------------------------------------------------------
    // Pass sequencer
    // ------------------------------------------------------------------------

    logic       pass_first;
    logic       pass_reads_p0;
    logic       pass_inverse;
    logic       pass_scale;
    logic       pass_conjugate;
    logic       seq_ub_read;
    logic [8:0] seq_first_pass_addr;
    logic [3:0] seq_dl_read;
    logic [8:0] seq_dl_read_addr;
    logic       seq_acc_read;
    logic [3:0] seq_wb_read;
    logic [8:0] seq_read_addr_even;
    logic [8:0] seq_read_addr_odd;
    logic       seq_tw_read;
    logic [7:0] seq_tw_read_addr;
    logic       operand_parity;
    logic [2:0] operand_dl_select;
    logic       operand_twiddle_upper;
    logic       operand_valid;
    logic [3:0] seq_wb_write;
    logic [1:0] seq_cr_write;
    logic [8:0] seq_write_addr_even;
    logic [8:0] seq_write_addr_odd;
    logic       seq_write_swap;
    logic       result_valid;
    logic       datapath_clk;

    cpd_engine_sequencer u_sequencer (
        .clk                   (clk),
        .rst_n                 (rst_n),
        .scan_mode             (scan_mode),
        .datapath_clk          (datapath_clk),
        .start                 (transform_start),
        .kind                  (transform_kind_next),
        .cancel                (cancel),
        .window_start          (window_start),
        .store_write           (store_write),
        .active                (transform_active),
        .done                  (transform_done),
        .transform_kind        (transform_kind),
        .forward_scale         (fwd_scale),
        .inverse_scale         (inv_scale),
        .pass_first            (pass_first),
        .pass_reads_p0         (pass_reads_p0),
        .pass_inverse          (pass_inverse),
        .pass_scale            (pass_scale),
        .pass_conjugate        (pass_conjugate),
        .ub_read               (seq_ub_read),
        .first_pass_addr       (seq_first_pass_addr),
        .dl_read               (seq_dl_read),
        .dl_read_addr          (seq_dl_read_addr),
        .acc_read              (seq_acc_read),
        .wb_read               (seq_wb_read),
        .read_addr_even        (seq_read_addr_even),
        .read_addr_odd         (seq_read_addr_odd),
        .tw_read               (seq_tw_read),
        .tw_read_addr          (seq_tw_read_addr),
        .operand_parity        (operand_parity),
        .operand_dl_select     (operand_dl_select),
        .operand_twiddle_upper (operand_twiddle_upper),
        .operand_valid         (operand_valid),
        .wb_write              (seq_wb_write),
        .cr_write              (seq_cr_write),
        .write_addr_even       (seq_write_addr_even),
        .write_addr_odd        (seq_write_addr_odd),
        .write_swap            (seq_write_swap),
        .result_valid          (result_valid)
    );

    // ------------------------------------------------------------------------
    // Butterfly datapath clock
    // ------------------------------------------------------------------------

    logic average_clk;

    cpd_clock_gate u_datapath_gate (
        .clk         (clk),
        .enable      (transform_active),
        .test_enable (scan_mode),
        .gated_clk   (datapath_clk)
    );

    // The scaled average feeds only the first pass of the inverse transform
    cpd_clock_gate u_average_gate (
        .clk         (clk),
        .enable      (transform_active & pass_first & pass_inverse),
        .test_enable (scan_mode),
        .gated_clk   (average_clk)
    );

    // ------------------------------------------------------------------------
    // Operand select
    // ------------------------------------------------------------------------

    logic [63:0] dl_word;
    logic [31:0] bank_even;
    logic [31:0] bank_odd;
    logic [31:0] operand_a;
    logic [31:0] operand_b;
    logic [31:0] twiddle_entry;
    logic        twiddle_upper;

    always_comb begin
        case (operand_dl_select[2:1])
            2'd0:    dl_word = dl0_rdata;
            2'd1:    dl_word = dl1_rdata;
            2'd2:    dl_word = dl2_rdata;
            default: dl_word = dl3_rdata;
        endcase
    end

    assign bank_even = pass_reads_p0 ? wb0_rdata : wb2_rdata;
    assign bank_odd  = pass_reads_p0 ? wb1_rdata : wb3_rdata;

    // In the upstream window x[n] comes from the older block, in half
    // (b-1) mod 2 of word n, and x[n+512] from the block just completed.
    always_ff @(posedge datapath_clk) begin
        if (pass_first && transform_kind == KIND_UPSTREAM) begin
            operand_a <= block_index[0] ? ub_rdata[31:0]  : ub_rdata[63:32];
            operand_b <= block_index[0] ? ub_rdata[63:32] : ub_rdata[31:0];
        end else if (pass_first) begin
            operand_a <= operand_dl_select[0] ? dl_word[63:32] : dl_word[31:0];
            operand_b <= 32'd0;
        end else begin
            operand_a <= operand_parity ? bank_odd  : bank_even;
            operand_b <= operand_parity ? bank_even : bank_odd;
        end
        twiddle_entry <= tw_macro_rdata;
        twiddle_upper <= operand_twiddle_upper;
    end

    // ------------------------------------------------------------------------
    // Butterfly
    // ------------------------------------------------------------------------

    logic [31:0] scaled_a;
    logic [31:0] scaled_b;
    logic        scaled_saturated;
    logic        from_average;
    logic [31:0] butterfly_a;
    logic [31:0] butterfly_b;
    logic [31:0] result_0;
    logic [31:0] result_1;
    logic        result_saturated;

    // The first inverse pass takes its operands straight from the readout
    // scaling register, which stands in for the operand register.
    assign from_average = pass_first & pass_inverse;
    assign butterfly_a  = from_average ? scaled_a : operand_a;
    assign butterfly_b  = from_average ? scaled_b : operand_b;

    cpd_butterfly u_butterfly (
        .clk           (datapath_clk),
        .inverse       (pass_inverse),
        .scale         (pass_scale),
        .conjugate     (pass_conjugate),
        .operand_a     (butterfly_a),
        .operand_b     (butterfly_b),
        .twiddle_entry (twiddle_entry),
        .twiddle_upper (twiddle_upper),
        .result_0      (result_0),
        .result_1      (result_1),
        .saturated     (result_saturated)
    );

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ev_fft_saturation     <= 1'b0;
            ev_readout_saturation <= 1'b0;
        end else begin
            ev_fft_saturation     <= result_valid & result_saturated;
            ev_readout_saturation <= operand_valid & from_average & scaled_saturated;
        end
    end

    // ------------------------------------------------------------------------
    // Accumulator
    // ------------------------------------------------------------------------

    logic [1:0] mac_p1_read;
    logic [1:0] mac_cr_read;
    logic [8:0] mac_read_addr;

    cpd_accumulator u_accumulator (
        .clk               (clk),
        .rst_n             (rst_n),
        .scan_mode         (scan_mode),
        .start             (mac_start),
        .cancel            (cancel),
        .first_block       (first_block),
        .mac_shift         (mac_shift),
        .done              (mac_done),
        .saturation_event  (ev_mac_saturation),
        .p1_read           (mac_p1_read),
        .cr_read           (mac_cr_read),
        .read_addr         (mac_read_addr),
        .wb2_rdata         (wb2_rdata),
        .wb3_rdata         (wb3_rdata),
        .cr0_rdata         (cr0_rdata),
        .cr1_rdata         (cr1_rdata),
        .inverse_read      (seq_acc_read),
        .inverse_read_addr (seq_first_pass_addr),
        .acc_en            (acc_en),
        .acc_we            (acc_we),
        .acc_addr          (acc_addr),
        .acc_wdata         (acc_wdata),
        .acc0_rdata        (acc0_rdata),
        .acc1_rdata        (acc1_rdata)
    );

    // ------------------------------------------------------------------------
    // Readout
    // ------------------------------------------------------------------------

    logic [1:0] readout_p1_read;
    logic [8:0] readout_read_addr;

    cpd_readout u_readout (
        .clk              (clk),
        .rst_n            (rst_n),
        .scan_mode        (scan_mode),
        .average_clk      (average_clk),
        .out_shift        (out_shift),
        .acc0_rdata       (acc0_rdata),
        .acc1_rdata       (acc1_rdata),
        .scaled_a         (scaled_a),
        .scaled_b         (scaled_b),
        .scaled_saturated (scaled_saturated),
        .stream_start     (stream_start),
        .cancel           (cancel),
        .stream_started   (stream_started),
        .stream_done      (stream_done),
        .p1_read          (readout_p1_read),
        .read_addr        (readout_read_addr),
        .wb2_rdata        (wb2_rdata),
        .wb3_rdata        (wb3_rdata),
        .prof_tdata       (prof_tdata),
        .prof_tvalid      (prof_tvalid),
        .prof_tlast       (prof_tlast),
        .prof_tready      (prof_tready)
    );

    // ------------------------------------------------------------------------
    // Macro ports
    // ------------------------------------------------------------------------

    cpd_engine_ports u_ports (
        .clk                 (clk),
        .rst_n               (rst_n),
        .scan_mode           (scan_mode),
        .store_write         (store_write),
        .store_instant       (store_instant),
        .store_reference     (store_reference),
        .store_upstream      (store_upstream),
        .seq_ub_read         (seq_ub_read),
        .seq_first_pass_addr (seq_first_pass_addr),
        .seq_dl_read         (seq_dl_read),
        .seq_dl_read_addr    (seq_dl_read_addr),
        .seq_wb_read         (seq_wb_read),
        .seq_read_addr_even  (seq_read_addr_even),
        .seq_read_addr_odd   (seq_read_addr_odd),
        .seq_wb_write        (seq_wb_write),
        .seq_cr_write        (seq_cr_write),
        .seq_write_addr_even (seq_write_addr_even),
        .seq_write_addr_odd  (seq_write_addr_odd),
        .seq_write_swap      (seq_write_swap),
        .result_0            (result_0),
        .result_1            (result_1),
        .seq_tw_read         (seq_tw_read),
        .seq_tw_read_addr    (seq_tw_read_addr),
        .mac_p1_read         (mac_p1_read),
        .mac_cr_read         (mac_cr_read),
        .mac_read_addr       (mac_read_addr),
        .readout_p1_read     (readout_p1_read),
        .readout_read_addr   (readout_read_addr),
        .tw_req              (tw_req),
        .tw_we               (tw_we),
        .tw_addr             (tw_addr),
        .tw_wdata            (tw_wdata),
        .tw_done             (tw_done),
        .ub_en               (ub_en),
        .ub_we               (ub_we),
        .ub_addr             (ub_addr),
        .ub_wdata            (ub_wdata),
        .ub_wmask            (ub_wmask),
        .dl_en               (dl_en),
        .dl_we               (dl_we),
        .dl_addr             (dl_addr),
        .dl_wdata            (dl_wdata),
        .dl_wmask            (dl_wmask),
        .wb_en               (wb_en),
        .wb_we               (wb_we),
        .wb_addr             (wb_addr),
        .cr_en               (cr_en),
        .cr_we               (cr_we),
        .cr_addr             (cr_addr),
        .wdata_even          (wdata_even),
        .wdata_odd           (wdata_odd),
        .tw_en               (tw_en),
        .tw_macro_we         (tw_macro_we),
        .tw_macro_addr       (tw_macro_addr),
        .tw_macro_wdata      (tw_macro_wdata)
    );

    assign tw_rdata = tw_macro_rdata;

endmodule
