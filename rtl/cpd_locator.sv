// ----------------------------------------------------------------------------
// cpd_locator.sv
// Common-path-distortion locator top level
// ----------------------------------------------------------------------------

module cpd_locator #(
    parameter int          BUTTERFLIES       = 1,
    parameter logic [6:0]  RING_NODE_ADDRESS = 7'h21,
    parameter logic [31:0] IDCODE            = 32'h2C0D_1001
) (
    // core clock and reset
    input  logic        core_clk,
    input  logic        core_rst_n,

    // sample streams
    input  logic [31:0] dsa_tdata,
    input  logic        dsa_tvalid,
    input  logic [31:0] dsb_tdata,
    input  logic        dsb_tvalid,
    input  logic [31:0] us_tdata,
    input  logic        us_tvalid,

    // delay profile
    output logic [31:0] prof_tdata,
    output logic        prof_tvalid,
    output logic        prof_tlast,
    input  logic        prof_tready,

    // register ring
    input  logic        ring_clk,
    input  logic        ring_rst_n,
    input  logic [7:0]  ring_in_data,
    input  logic        ring_in_valid,
    input  logic        ring_in_start,
    output logic [7:0]  ring_out_data,
    output logic        ring_out_valid,
    output logic        ring_out_start,

    // test access port
    input  logic        tck,
    input  logic        tms,
    input  logic        tdi,
    input  logic        trst_n,
    output logic        tdo,
    output logic        tdo_en,

    // scan, stitched in layout
    input  logic        scan_en,
    input  logic [7:0]  scan_in,
    output logic [7:0]  scan_out
);

    // Scan chains are stitched in layout, so the RTL ties their outputs low.
    assign scan_out = 8'd0;

    // ------------------------------------------------------------------------
    // Resets
    // ------------------------------------------------------------------------

    logic scan_mode;
    logic core_reset_n;
    logic ring_reset_n;
    logic core_running;

    cpd_reset_sync u_core_reset_sync (
        .clk         (core_clk),
        .rst_n_async (core_rst_n),
        .scan_mode   (scan_mode),
        .rst_n_out   (core_reset_n)
    );

    cpd_reset_sync u_ring_reset_sync (
        .clk         (ring_clk),
        .rst_n_async (ring_rst_n),
        .scan_mode   (scan_mode),
        .rst_n_out   (ring_reset_n)
    );

    // The ring node reads the core reset's state as data, so both its
    // assertion and its release pass through this synchronizer.
    cpd_sync u_core_state_sync (
        .clk   (ring_clk),
        .rst_n (ring_reset_n),
        .d     (core_rst_n),
        .q     (core_running)
    );

    // ------------------------------------------------------------------------
    // Test access port and memory BIST
    // ------------------------------------------------------------------------

    logic        bist_mode;
    logic        bist_request;
    logic        bist_accepted;
    logic        bist_active;
    logic        bist_done;
    logic [13:0] bist_fail;
    logic        bist_start;
    logic        bist_en;
    logic        bist_clear;
    logic        bist_men;
    logic        bist_men_tw;
    logic        bist_we;
    logic        bist_re;
    logic [8:0]  bist_addr;
    logic        bist_wdata_bit;
    logic        bist_compare;
    logic        bist_compare_tw;
    logic        bist_expect_bit;
    logic [13:0] bist_mismatch_fail;

    cpd_tap #(
        .IDCODE (IDCODE)
    ) u_tap (
        .tck           (tck),
        .trst_n        (trst_n),
        .tms           (tms),
        .tdi           (tdi),
        .tdo           (tdo),
        .tdo_en        (tdo_en),
        .bist_mode     (bist_mode),
        .bist_request  (bist_request),
        .scan_mode     (scan_mode),
        .bist_accepted (bist_accepted),
        .bist_active   (bist_active),
        .bist_done     (bist_done),
        .bist_fail     (bist_fail)
    );

    cpd_bist u_bist (
        .clk                (core_clk),
        .rst_n              (core_reset_n),
        .scan_mode          (scan_mode),
        .bist_mode          (bist_mode),
        .bist_request       (bist_request),
        .bist_accepted      (bist_accepted),
        .bist_active        (bist_active),
        .bist_done          (bist_done),
        .bist_fail          (bist_fail),
        .bist_start         (bist_start),
        .bist_en            (bist_en),
        .bist_clear         (bist_clear),
        .bist_men           (bist_men),
        .bist_men_tw        (bist_men_tw),
        .bist_we            (bist_we),
        .bist_re            (bist_re),
        .bist_addr          (bist_addr),
        .bist_wdata_bit     (bist_wdata_bit),
        .bist_compare       (bist_compare),
        .bist_compare_tw    (bist_compare_tw),
        .bist_expect_bit    (bist_expect_bit),
        .bist_mismatch_fail (bist_mismatch_fail)
    );

    // ------------------------------------------------------------------------
    // Register ring and register file
    // ------------------------------------------------------------------------

    logic        req;
    logic        req_write;
    logic [15:0] req_addr;
    logic [31:0] req_wdata;
    logic        ack;
    logic [1:0]  ack_code;
    logic [31:0] ack_rdata;

    cpd_ring_node #(
        .NODE_ADDRESS (RING_NODE_ADDRESS)
    ) u_ring_node (
        .clk            (ring_clk),
        .rst_n          (ring_reset_n),
        .core_running   (core_running),
        .ring_in_data   (ring_in_data),
        .ring_in_valid  (ring_in_valid),
        .ring_in_start  (ring_in_start),
        .ring_out_data  (ring_out_data),
        .ring_out_valid (ring_out_valid),
        .ring_out_start (ring_out_start),
        .req            (req),
        .req_write      (req_write),
        .req_addr       (req_addr),
        .req_wdata      (req_wdata),
        .ack            (ack),
        .ack_code       (ack_code),
        .ack_rdata      (ack_rdata)
    );

    logic [11:0] hold_offset;
    logic [2:0]  hold_product;
    logic [31:0] hold_frequency;
    logic [15:0] hold_gain;
    logic [11:0] hold_run_length;
    logic [9:0]  hold_fwd_scale;
    logic [9:0]  hold_inv_scale;
    logic [4:0]  hold_mac_shift;
    logic [4:0]  hold_out_shift;
    logic [11:0] work_offset;
    logic [2:0]  work_product;
    logic [31:0] work_frequency;
    logic [15:0] work_gain;
    logic [11:0] work_run_length;
    logic [9:0]  work_fwd_scale;
    logic [9:0]  work_inv_scale;
    logic [4:0]  work_mac_shift;
    logic [4:0]  work_out_shift;
    logic        cmd_start;
    logic        cmd_stop;
    logic        cmd_twiddles_loaded;
    logic [1:0]  run_state;
    logic        twiddles_loaded;
    logic        twiddle_allowed;
    logic        reference_ready;
    logic        upstream_ready;
    logic        run_done;
    logic [12:0] block_count;
    logic [15:0] max_block_cycles;
    logic        ev_stream_skew;
    logic        ev_dropped_instant;
    logic        ev_start_refused;
    logic        ev_overrun;
    logic        ev_fft_saturation;
    logic        ev_mac_saturation;
    logic        ev_readout_saturation;
    logic        ev_run_aborted;
    logic        ev_profile_aborted;
    logic        ev_skipped_block;
    logic        tw_req;
    logic        tw_we;
    logic [7:0]  tw_addr;
    logic [31:0] tw_wdata;
    logic        tw_done;
    logic [31:0] tw_rdata;

    cpd_register_file u_register_file (
        .clk                   (core_clk),
        .rst_n                 (core_reset_n),
        .scan_mode             (scan_mode),
        .req                   (req),
        .req_write             (req_write),
        .req_addr              (req_addr),
        .req_wdata             (req_wdata),
        .ack                   (ack),
        .ack_code              (ack_code),
        .ack_rdata             (ack_rdata),
        .hold_offset           (hold_offset),
        .hold_product          (hold_product),
        .hold_frequency        (hold_frequency),
        .hold_gain             (hold_gain),
        .hold_run_length       (hold_run_length),
        .hold_fwd_scale        (hold_fwd_scale),
        .hold_inv_scale        (hold_inv_scale),
        .hold_mac_shift        (hold_mac_shift),
        .hold_out_shift        (hold_out_shift),
        .cmd_start             (cmd_start),
        .cmd_stop              (cmd_stop),
        .cmd_twiddles_loaded   (cmd_twiddles_loaded),
        .run_state             (run_state),
        .twiddles_loaded       (twiddles_loaded),
        .reference_ready       (reference_ready),
        .upstream_ready        (upstream_ready),
        .run_done              (run_done),
        .work_offset           (work_offset),
        .work_product          (work_product),
        .work_frequency        (work_frequency),
        .work_gain             (work_gain),
        .work_run_length       (work_run_length),
        .work_fwd_scale        (work_fwd_scale),
        .work_inv_scale        (work_inv_scale),
        .work_mac_shift        (work_mac_shift),
        .work_out_shift        (work_out_shift),
        .block_count           (block_count),
        .max_block_cycles      (max_block_cycles),
        .bist_active           (bist_active),
        .bist_done             (bist_done),
        .bist_fail             (bist_fail),
        .ev_stream_skew        (ev_stream_skew),
        .ev_dropped_instant    (ev_dropped_instant),
        .ev_start_refused      (ev_start_refused),
        .ev_overrun            (ev_overrun),
        .ev_fft_saturation     (ev_fft_saturation),
        .ev_mac_saturation     (ev_mac_saturation),
        .ev_readout_saturation (ev_readout_saturation),
        .ev_run_aborted        (ev_run_aborted),
        .ev_profile_aborted    (ev_profile_aborted),
        .ev_skipped_block      (ev_skipped_block),
        .twiddle_allowed       (twiddle_allowed),
        .tw_req                (tw_req),
        .tw_we                 (tw_we),
        .tw_addr               (tw_addr),
        .tw_wdata              (tw_wdata),
        .tw_done               (tw_done),
        .tw_rdata              (tw_rdata)
    );

    // ------------------------------------------------------------------------
    // Sample input and reference generator
    // ------------------------------------------------------------------------

    logic        instant_valid;
    logic [31:0] a_sample;
    logic [31:0] b_sample;
    logic [31:0] us_sample;
    logic        epoch;
    logic        ref_valid;
    logic [31:0] ref_sample;
    logic [31:0] ref_us_sample;
    logic        ref_epoch;

    cpd_sample_align u_sample_align (
        .clk           (core_clk),
        .rst_n         (core_reset_n),
        .scan_mode     (scan_mode),
        .dsa_tdata     (dsa_tdata),
        .dsa_tvalid    (dsa_tvalid),
        .dsb_tdata     (dsb_tdata),
        .dsb_tvalid    (dsb_tvalid),
        .us_tdata      (us_tdata),
        .us_tvalid     (us_tvalid),
        .instant_valid (instant_valid),
        .a_sample      (a_sample),
        .b_sample      (b_sample),
        .us_sample     (us_sample),
        .skew_event    (ev_stream_skew)
    );

    cpd_reference_gen u_reference_gen (
        .clk           (core_clk),
        .rst_n         (core_reset_n),
        .scan_mode     (scan_mode),
        .instant_valid (instant_valid),
        .a_sample      (a_sample),
        .b_sample      (b_sample),
        .us_sample     (us_sample),
        .product       (work_product),
        .frequency     (work_frequency),
        .gain          (work_gain),
        .epoch         (epoch),
        .ref_valid     (ref_valid),
        .ref_sample    (ref_sample),
        .ref_us_sample (ref_us_sample),
        .ref_epoch     (ref_epoch)
    );

    // ------------------------------------------------------------------------
    // Sample store and scheduler
    // ------------------------------------------------------------------------

    logic        memory_blocked;
    logic        reference_restart;
    logic        counts_clear;
    logic        store_write;
    logic [11:0] store_instant;
    logic [31:0] store_reference;
    logic [31:0] store_upstream;
    logic        period_start;
    logic [2:0]  period_block;
    logic [11:0] reference_count;
    logic [1:0]  upstream_blocks;

    // Sample store's copy of the wrappers' BIST enable pipeline
    // Each wrapper holds the same pipeline, so one copy gives the OR of their
    // blocked outputs. The copy beside the store keeps its gate enable off an
    // OR of fourteen wrappers across the die.
    logic store_bist_macro;
    logic store_bist_last;
    logic store_bist_settled;

    (* keep *)
    always_ff @(posedge core_clk) begin
        store_bist_macro   <= bist_en;
        store_bist_last    <= store_bist_macro;
        store_bist_settled <= store_bist_last;
    end

    assign memory_blocked = bist_active | bist_en | store_bist_macro | store_bist_last | store_bist_settled;

    cpd_sample_store u_sample_store (
        .clk                (core_clk),
        .rst_n              (core_reset_n),
        .scan_mode          (scan_mode),
        .ref_valid          (ref_valid),
        .ref_sample         (ref_sample),
        .ref_us_sample      (ref_us_sample),
        .ref_epoch          (ref_epoch),
        .epoch              (epoch),
        .reference_restart  (reference_restart),
        .counts_clear       (counts_clear),
        .memory_blocked     (memory_blocked),
        .store_write        (store_write),
        .store_instant      (store_instant),
        .store_reference    (store_reference),
        .store_upstream     (store_upstream),
        .period_start       (period_start),
        .period_block       (period_block),
        .reference_count    (reference_count),
        .upstream_blocks    (upstream_blocks),
        .ev_dropped_instant (ev_dropped_instant)
    );

    logic       engine_phase_done;
    logic       engine_stream_started;
    logic       phase_start;
    logic [1:0] phase_kind;
    logic       first_block;
    logic [2:0] block_index;
    logic       engine_cancel;

    cpd_scheduler u_scheduler (
        .clk                   (core_clk),
        .rst_n                 (core_reset_n),
        .scan_mode             (scan_mode),
        .cmd_start             (cmd_start),
        .cmd_stop              (cmd_stop),
        .cmd_twiddles_loaded   (cmd_twiddles_loaded),
        .bist_active           (bist_active),
        .bist_start            (bist_start),
        .hold_offset           (hold_offset),
        .hold_product          (hold_product),
        .hold_frequency        (hold_frequency),
        .hold_gain             (hold_gain),
        .hold_run_length       (hold_run_length),
        .hold_fwd_scale        (hold_fwd_scale),
        .hold_inv_scale        (hold_inv_scale),
        .hold_mac_shift        (hold_mac_shift),
        .hold_out_shift        (hold_out_shift),
        .work_offset           (work_offset),
        .work_product          (work_product),
        .work_frequency        (work_frequency),
        .work_gain             (work_gain),
        .work_run_length       (work_run_length),
        .work_fwd_scale        (work_fwd_scale),
        .work_inv_scale        (work_inv_scale),
        .work_mac_shift        (work_mac_shift),
        .work_out_shift        (work_out_shift),
        .period_start          (period_start),
        .period_block          (period_block),
        .reference_count       (reference_count),
        .upstream_blocks       (upstream_blocks),
        .epoch                 (epoch),
        .reference_restart     (reference_restart),
        .counts_clear          (counts_clear),
        .engine_phase_done     (engine_phase_done),
        .engine_stream_started (engine_stream_started),
        .phase_start           (phase_start),
        .phase_kind            (phase_kind),
        .first_block           (first_block),
        .block_index           (block_index),
        .engine_cancel          (engine_cancel),
        .run_state             (run_state),
        .twiddles_loaded       (twiddles_loaded),
        .twiddle_allowed       (twiddle_allowed),
        .reference_ready       (reference_ready),
        .upstream_ready        (upstream_ready),
        .run_done              (run_done),
        .block_count           (block_count),
        .max_block_cycles      (max_block_cycles),
        .ev_start_refused      (ev_start_refused),
        .ev_overrun            (ev_overrun),
        .ev_run_aborted        (ev_run_aborted),
        .ev_profile_aborted    (ev_profile_aborted),
        .ev_skipped_block      (ev_skipped_block)
    );

    // ------------------------------------------------------------------------
    // Engine
    // ------------------------------------------------------------------------

    logic        ub_en;
    logic        ub_we;
    logic [8:0]  ub_addr;
    logic [63:0] ub_wdata;
    logic [63:0] ub_wmask;
    logic [63:0] ub_rdata;
    logic [3:0]  dl_en;
    logic        dl_we;
    logic [8:0]  dl_addr;
    logic [63:0] dl_wdata;
    logic [63:0] dl_wmask;
    logic [63:0] dl0_rdata;
    logic [63:0] dl1_rdata;
    logic [63:0] dl2_rdata;
    logic [63:0] dl3_rdata;
    logic [3:0]  wb_en;
    logic [3:0]  wb_we;
    logic [35:0] wb_addr;
    logic [31:0] wb0_rdata;
    logic [31:0] wb1_rdata;
    logic [31:0] wb2_rdata;
    logic [31:0] wb3_rdata;
    logic [1:0]  cr_en;
    logic [1:0]  cr_we;
    logic [17:0] cr_addr;
    logic [31:0] cr0_rdata;
    logic [31:0] cr1_rdata;
    logic [31:0] wdata_even;
    logic [31:0] wdata_odd;
    logic        tw_en;
    logic        tw_macro_we;
    logic [7:0]  tw_macro_addr;
    logic [31:0] tw_macro_wdata;
    logic [31:0] tw_rdata_macro;
    logic [1:0]  acc_en;
    logic [1:0]  acc_we;
    logic [17:0] acc_addr;
    logic [63:0] acc_wdata;
    logic [63:0] acc0_rdata;
    logic [63:0] acc1_rdata;

    cpd_engine #(
        .BUTTERFLIES (BUTTERFLIES)
    ) u_engine (
        .clk                   (core_clk),
        .rst_n                 (core_reset_n),
        .scan_mode             (scan_mode),
        .phase_start           (phase_start),
        .phase_kind            (phase_kind),
        .cancel                (engine_cancel),
        .first_block           (first_block),
        .block_index           (block_index),
        .phase_done            (engine_phase_done),
        .stream_started        (engine_stream_started),
        .offset                (work_offset),
        .fwd_scale             (work_fwd_scale),
        .inv_scale             (work_inv_scale),
        .mac_shift             (work_mac_shift),
        .out_shift             (work_out_shift),
        .store_write           (store_write),
        .store_instant         (store_instant),
        .store_reference       (store_reference),
        .store_upstream        (store_upstream),
        .tw_req                (tw_req),
        .tw_we                 (tw_we),
        .tw_addr               (tw_addr),
        .tw_wdata              (tw_wdata),
        .tw_done               (tw_done),
        .tw_rdata              (tw_rdata),
        .ev_fft_saturation     (ev_fft_saturation),
        .ev_mac_saturation     (ev_mac_saturation),
        .ev_readout_saturation (ev_readout_saturation),
        .prof_tdata            (prof_tdata),
        .prof_tvalid           (prof_tvalid),
        .prof_tlast            (prof_tlast),
        .prof_tready           (prof_tready),
        .ub_en                 (ub_en),
        .ub_we                 (ub_we),
        .ub_addr               (ub_addr),
        .ub_wdata              (ub_wdata),
        .ub_wmask              (ub_wmask),
        .ub_rdata              (ub_rdata),
        .dl_en                 (dl_en),
        .dl_we                 (dl_we),
        .dl_addr               (dl_addr),
        .dl_wdata              (dl_wdata),
        .dl_wmask              (dl_wmask),
        .dl0_rdata             (dl0_rdata),
        .dl1_rdata             (dl1_rdata),
        .dl2_rdata             (dl2_rdata),
        .dl3_rdata             (dl3_rdata),
        .wb_en                 (wb_en),
        .wb_we                 (wb_we),
        .wb_addr               (wb_addr),
        .wb0_rdata             (wb0_rdata),
        .wb1_rdata             (wb1_rdata),
        .wb2_rdata             (wb2_rdata),
        .wb3_rdata             (wb3_rdata),
        .cr_en                 (cr_en),
        .cr_we                 (cr_we),
        .cr_addr               (cr_addr),
        .cr0_rdata             (cr0_rdata),
        .cr1_rdata             (cr1_rdata),
        .wdata_even            (wdata_even),
        .wdata_odd             (wdata_odd),
        .tw_en                 (tw_en),
        .tw_macro_we           (tw_macro_we),
        .tw_macro_addr         (tw_macro_addr),
        .tw_macro_wdata        (tw_macro_wdata),
        .tw_macro_rdata        (tw_rdata_macro),
        .acc_en                (acc_en),
        .acc_we                (acc_we),
        .acc_addr              (acc_addr),
        .acc_wdata             (acc_wdata),
        .acc0_rdata            (acc0_rdata),
        .acc1_rdata            (acc1_rdata)
    );

    // ------------------------------------------------------------------------
    // Macros, in BIST index order
    // ------------------------------------------------------------------------

    cpd_sram_512x64 u_dl0 (
        .clk             (core_clk),
        .scan_mode       (scan_mode),
        .scan_shift      (scan_en),
        .func_en         (dl_en[0]),
        .func_we         (dl_we),
        .func_addr       (dl_addr),
        .func_wdata      (dl_wdata),
        .func_wmask      (dl_wmask),
        .rdata           (dl0_rdata),
        .bist_en         (bist_en),
        .bist_clear      (bist_clear),
        .bist_men        (bist_men),
        .bist_we         (bist_we),
        .bist_re         (bist_re),
        .bist_addr       (bist_addr),
        .bist_wdata_bit  (bist_wdata_bit),
        .bist_compare    (bist_compare),
        .bist_expect_bit (bist_expect_bit),
        .bist_fail       (bist_mismatch_fail[0])
    );

    cpd_sram_512x64 u_dl1 (
        .clk             (core_clk),
        .scan_mode       (scan_mode),
        .scan_shift      (scan_en),
        .func_en         (dl_en[1]),
        .func_we         (dl_we),
        .func_addr       (dl_addr),
        .func_wdata      (dl_wdata),
        .func_wmask      (dl_wmask),
        .rdata           (dl1_rdata),
        .bist_en         (bist_en),
        .bist_clear      (bist_clear),
        .bist_men        (bist_men),
        .bist_we         (bist_we),
        .bist_re         (bist_re),
        .bist_addr       (bist_addr),
        .bist_wdata_bit  (bist_wdata_bit),
        .bist_compare    (bist_compare),
        .bist_expect_bit (bist_expect_bit),
        .bist_fail       (bist_mismatch_fail[1])
    );

    cpd_sram_512x64 u_dl2 (
        .clk             (core_clk),
        .scan_mode       (scan_mode),
        .scan_shift      (scan_en),
        .func_en         (dl_en[2]),
        .func_we         (dl_we),
        .func_addr       (dl_addr),
        .func_wdata      (dl_wdata),
        .func_wmask      (dl_wmask),
        .rdata           (dl2_rdata),
        .bist_en         (bist_en),
        .bist_clear      (bist_clear),
        .bist_men        (bist_men),
        .bist_we         (bist_we),
        .bist_re         (bist_re),
        .bist_addr       (bist_addr),
        .bist_wdata_bit  (bist_wdata_bit),
        .bist_compare    (bist_compare),
        .bist_expect_bit (bist_expect_bit),
        .bist_fail       (bist_mismatch_fail[2])
    );

    cpd_sram_512x64 u_dl3 (
        .clk             (core_clk),
        .scan_mode       (scan_mode),
        .scan_shift      (scan_en),
        .func_en         (dl_en[3]),
        .func_we         (dl_we),
        .func_addr       (dl_addr),
        .func_wdata      (dl_wdata),
        .func_wmask      (dl_wmask),
        .rdata           (dl3_rdata),
        .bist_en         (bist_en),
        .bist_clear      (bist_clear),
        .bist_men        (bist_men),
        .bist_we         (bist_we),
        .bist_re         (bist_re),
        .bist_addr       (bist_addr),
        .bist_wdata_bit  (bist_wdata_bit),
        .bist_compare    (bist_compare),
        .bist_expect_bit (bist_expect_bit),
        .bist_fail       (bist_mismatch_fail[3])
    );

    cpd_sram_512x64 u_ub (
        .clk             (core_clk),
        .scan_mode       (scan_mode),
        .scan_shift      (scan_en),
        .func_en         (ub_en),
        .func_we         (ub_we),
        .func_addr       (ub_addr),
        .func_wdata      (ub_wdata),
        .func_wmask      (ub_wmask),
        .rdata           (ub_rdata),
        .bist_en         (bist_en),
        .bist_clear      (bist_clear),
        .bist_men        (bist_men),
        .bist_we         (bist_we),
        .bist_re         (bist_re),
        .bist_addr       (bist_addr),
        .bist_wdata_bit  (bist_wdata_bit),
        .bist_compare    (bist_compare),
        .bist_expect_bit (bist_expect_bit),
        .bist_fail       (bist_mismatch_fail[4])
    );

    cpd_sram_512x32 u_wb0 (
        .clk             (core_clk),
        .scan_mode       (scan_mode),
        .scan_shift      (scan_en),
        .func_en         (wb_en[0]),
        .func_we         (wb_we[0]),
        .func_addr       (wb_addr[8:0]),
        .func_wdata      (wdata_even),
        .func_wmask      ({32{1'b1}}),
        .rdata           (wb0_rdata),
        .bist_en         (bist_en),
        .bist_clear      (bist_clear),
        .bist_men        (bist_men),
        .bist_we         (bist_we),
        .bist_re         (bist_re),
        .bist_addr       (bist_addr),
        .bist_wdata_bit  (bist_wdata_bit),
        .bist_compare    (bist_compare),
        .bist_expect_bit (bist_expect_bit),
        .bist_fail       (bist_mismatch_fail[5])
    );

    cpd_sram_512x32 u_wb1 (
        .clk             (core_clk),
        .scan_mode       (scan_mode),
        .scan_shift      (scan_en),
        .func_en         (wb_en[1]),
        .func_we         (wb_we[1]),
        .func_addr       (wb_addr[17:9]),
        .func_wdata      (wdata_odd),
        .func_wmask      ({32{1'b1}}),
        .rdata           (wb1_rdata),
        .bist_en         (bist_en),
        .bist_clear      (bist_clear),
        .bist_men        (bist_men),
        .bist_we         (bist_we),
        .bist_re         (bist_re),
        .bist_addr       (bist_addr),
        .bist_wdata_bit  (bist_wdata_bit),
        .bist_compare    (bist_compare),
        .bist_expect_bit (bist_expect_bit),
        .bist_fail       (bist_mismatch_fail[6])
    );

    cpd_sram_512x32 u_wb2 (
        .clk             (core_clk),
        .scan_mode       (scan_mode),
        .scan_shift      (scan_en),
        .func_en         (wb_en[2]),
        .func_we         (wb_we[2]),
        .func_addr       (wb_addr[26:18]),
        .func_wdata      (wdata_even),
        .func_wmask      ({32{1'b1}}),
        .rdata           (wb2_rdata),
        .bist_en         (bist_en),
        .bist_clear      (bist_clear),
        .bist_men        (bist_men),
        .bist_we         (bist_we),
        .bist_re         (bist_re),
        .bist_addr       (bist_addr),
        .bist_wdata_bit  (bist_wdata_bit),
        .bist_compare    (bist_compare),
        .bist_expect_bit (bist_expect_bit),
        .bist_fail       (bist_mismatch_fail[7])
    );

    cpd_sram_512x32 u_wb3 (
        .clk             (core_clk),
        .scan_mode       (scan_mode),
        .scan_shift      (scan_en),
        .func_en         (wb_en[3]),
        .func_we         (wb_we[3]),
        .func_addr       (wb_addr[35:27]),
        .func_wdata      (wdata_odd),
        .func_wmask      ({32{1'b1}}),
        .rdata           (wb3_rdata),
        .bist_en         (bist_en),
        .bist_clear      (bist_clear),
        .bist_men        (bist_men),
        .bist_we         (bist_we),
        .bist_re         (bist_re),
        .bist_addr       (bist_addr),
        .bist_wdata_bit  (bist_wdata_bit),
        .bist_compare    (bist_compare),
        .bist_expect_bit (bist_expect_bit),
        .bist_fail       (bist_mismatch_fail[8])
    );

    cpd_sram_256x32 u_tw (
        .clk             (core_clk),
        .scan_mode       (scan_mode),
        .scan_shift      (scan_en),
        .func_en         (tw_en),
        .func_we         (tw_macro_we),
        .func_addr       (tw_macro_addr),
        .func_wdata      (tw_macro_wdata),
        .func_wmask      ({32{1'b1}}),
        .rdata           (tw_rdata_macro),
        .bist_en         (bist_en),
        .bist_clear      (bist_clear),
        .bist_men        (bist_men_tw),
        .bist_we         (bist_we),
        .bist_re         (bist_re),
        .bist_addr       (bist_addr[7:0]),
        .bist_wdata_bit  (bist_wdata_bit),
        .bist_compare    (bist_compare_tw),
        .bist_expect_bit (bist_expect_bit),
        .bist_fail       (bist_mismatch_fail[9])
    );

    cpd_sram_512x32 u_cr0 (
        .clk             (core_clk),
        .scan_mode       (scan_mode),
        .scan_shift      (scan_en),
        .func_en         (cr_en[0]),
        .func_we         (cr_we[0]),
        .func_addr       (cr_addr[8:0]),
        .func_wdata      (wdata_even),
        .func_wmask      ({32{1'b1}}),
        .rdata           (cr0_rdata),
        .bist_en         (bist_en),
        .bist_clear      (bist_clear),
        .bist_men        (bist_men),
        .bist_we         (bist_we),
        .bist_re         (bist_re),
        .bist_addr       (bist_addr),
        .bist_wdata_bit  (bist_wdata_bit),
        .bist_compare    (bist_compare),
        .bist_expect_bit (bist_expect_bit),
        .bist_fail       (bist_mismatch_fail[10])
    );

    cpd_sram_512x32 u_cr1 (
        .clk             (core_clk),
        .scan_mode       (scan_mode),
        .scan_shift      (scan_en),
        .func_en         (cr_en[1]),
        .func_we         (cr_we[1]),
        .func_addr       (cr_addr[17:9]),
        .func_wdata      (wdata_odd),
        .func_wmask      ({32{1'b1}}),
        .rdata           (cr1_rdata),
        .bist_en         (bist_en),
        .bist_clear      (bist_clear),
        .bist_men        (bist_men),
        .bist_we         (bist_we),
        .bist_re         (bist_re),
        .bist_addr       (bist_addr),
        .bist_wdata_bit  (bist_wdata_bit),
        .bist_compare    (bist_compare),
        .bist_expect_bit (bist_expect_bit),
        .bist_fail       (bist_mismatch_fail[11])
    );

    cpd_sram_512x64 u_acc0 (
        .clk             (core_clk),
        .scan_mode       (scan_mode),
        .scan_shift      (scan_en),
        .func_en         (acc_en[0]),
        .func_we         (acc_we[0]),
        .func_addr       (acc_addr[8:0]),
        .func_wdata      (acc_wdata),
        .func_wmask      ({64{1'b1}}),
        .rdata           (acc0_rdata),
        .bist_en         (bist_en),
        .bist_clear      (bist_clear),
        .bist_men        (bist_men),
        .bist_we         (bist_we),
        .bist_re         (bist_re),
        .bist_addr       (bist_addr),
        .bist_wdata_bit  (bist_wdata_bit),
        .bist_compare    (bist_compare),
        .bist_expect_bit (bist_expect_bit),
        .bist_fail       (bist_mismatch_fail[12])
    );

    cpd_sram_512x64 u_acc1 (
        .clk             (core_clk),
        .scan_mode       (scan_mode),
        .scan_shift      (scan_en),
        .func_en         (acc_en[1]),
        .func_we         (acc_we[1]),
        .func_addr       (acc_addr[17:9]),
        .func_wdata      (acc_wdata),
        .func_wmask      ({64{1'b1}}),
        .rdata           (acc1_rdata),
        .bist_en         (bist_en),
        .bist_clear      (bist_clear),
        .bist_men        (bist_men),
        .bist_we         (bist_we),
        .bist_re         (bist_re),
        .bist_addr       (bist_addr),
        .bist_wdata_bit  (bist_wdata_bit),
        .bist_compare    (bist_compare),
        .bist_expect_bit (bist_expect_bit),
        .bist_fail       (bist_mismatch_fail[13])
    );

endmodule
