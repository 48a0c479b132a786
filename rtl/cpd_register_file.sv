// ----------------------------------------------------------------------------
// cpd_register_file.sv
// Core register map, error flags and counters
// ----------------------------------------------------------------------------

module cpd_register_file (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_mode,

    // Ring handshake, request side held by the ring node while req is high
    input  logic        req,
    input  logic        req_write,
    input  logic [15:0] req_addr,
    input  logic [31:0] req_wdata,
    output logic        ack,
    output logic [1:0]  ack_code,
    output logic [31:0] ack_rdata,

    // Holding registers
    output logic [11:0] hold_offset,
    output logic [2:0]  hold_product,
    output logic [31:0] hold_frequency,
    output logic [15:0] hold_gain,
    output logic [11:0] hold_run_length,
    output logic [9:0]  hold_fwd_scale,
    output logic [9:0]  hold_inv_scale,
    output logic [4:0]  hold_mac_shift,
    output logic [4:0]  hold_out_shift,

    // Commands
    output logic        cmd_start,
    output logic        cmd_stop,
    output logic        cmd_twiddles_loaded,

    // Status from the scheduler and BIST
    input  logic [1:0]  run_state,
    input  logic        twiddles_loaded,
    input  logic        reference_ready,
    input  logic        upstream_ready,
    input  logic        run_done,
    input  logic [11:0] work_offset,
    input  logic [2:0]  work_product,
    input  logic [31:0] work_frequency,
    input  logic [15:0] work_gain,
    input  logic [11:0] work_run_length,
    input  logic [9:0]  work_fwd_scale,
    input  logic [9:0]  work_inv_scale,
    input  logic [4:0]  work_mac_shift,
    input  logic [4:0]  work_out_shift,
    input  logic [12:0] block_count,
    input  logic [15:0] max_block_cycles,
    input  logic        bist_active,
    input  logic        bist_done,
    input  logic [13:0] bist_fail,

    // Events
    input  logic        ev_stream_skew,
    input  logic        ev_dropped_instant,
    input  logic        ev_start_refused,
    input  logic        ev_overrun,
    input  logic        ev_fft_saturation,
    input  logic        ev_mac_saturation,
    input  logic        ev_readout_saturation,
    input  logic        ev_run_aborted,
    input  logic        ev_profile_aborted,
    input  logic        ev_skipped_block,

    // Twiddle table port
    input  logic        twiddle_allowed,
    output logic        tw_req,
    output logic        tw_we,
    output logic [7:0]  tw_addr,
    output logic [31:0] tw_wdata,
    input  logic        tw_done,
    input  logic [31:0] tw_rdata
);

    // ------------------------------------------------------------------------
    // Register map
    // ------------------------------------------------------------------------

    localparam logic [15:0] ADDR_ID               = 16'h0000;
    localparam logic [15:0] ADDR_CONTROL          = 16'h0001;
    localparam logic [15:0] ADDR_STATUS           = 16'h0002;
    localparam logic [15:0] ADDR_ERRORS           = 16'h0003;
    localparam logic [15:0] ADDR_OFFSET           = 16'h0004;
    localparam logic [15:0] ADDR_PRODUCT          = 16'h0005;
    localparam logic [15:0] ADDR_FREQUENCY        = 16'h0006;
    localparam logic [15:0] ADDR_REF_GAIN         = 16'h0007;
    localparam logic [15:0] ADDR_RUN_LENGTH       = 16'h0008;
    localparam logic [15:0] ADDR_FFT_SCALE        = 16'h0009;
    localparam logic [15:0] ADDR_SHIFTS           = 16'h000A;
    localparam logic [15:0] ADDR_WORK_OFFSET      = 16'h0014;
    localparam logic [15:0] ADDR_WORK_PRODUCT     = 16'h0015;
    localparam logic [15:0] ADDR_WORK_FREQUENCY   = 16'h0016;
    localparam logic [15:0] ADDR_WORK_REF_GAIN    = 16'h0017;
    localparam logic [15:0] ADDR_WORK_RUN_LENGTH  = 16'h0018;
    localparam logic [15:0] ADDR_WORK_FFT_SCALE   = 16'h0019;
    localparam logic [15:0] ADDR_WORK_SHIFTS      = 16'h001A;
    localparam logic [15:0] ADDR_BLOCK_COUNT      = 16'h0020;
    localparam logic [15:0] ADDR_SKIPPED_BLOCKS   = 16'h0021;
    localparam logic [15:0] ADDR_DROPPED_INSTANTS = 16'h0022;
    localparam logic [15:0] ADDR_SKEW_COUNT       = 16'h0023;
    localparam logic [15:0] ADDR_MAX_BLOCK_CYCLES = 16'h0024;
    localparam logic [15:0] ADDR_BIST_STATUS      = 16'h0025;
    localparam logic [7:0]  PAGE_TWIDDLE          = 8'h01;

    localparam logic [31:0] ID_VALUE   = 32'h4350_4402;
    localparam logic [15:0] GAIN_RESET = 16'd19898;

    localparam logic [1:0] CODE_OK       = 2'd0;
    localparam logic [1:0] CODE_REFUSED  = 2'd2;
    localparam logic [1:0] CODE_UNMAPPED = 2'd3;

    // Access states
    localparam logic [1:0] STATE_HOLD    = 2'd0;
    localparam logic [1:0] STATE_IDLE    = 2'd1;
    localparam logic [1:0] STATE_TWIDDLE = 2'd2;

    logic        req_sync;
    logic [1:0]  state;
    logic        serve;
    logic        twiddle_access;
    logic        twiddle_refused;
    logic        register_write;
    logic        access_clk;

    logic [9:0]  errors;
    logic        errors_pending;
    logic [9:0]  error_events;
    logic [9:0]  error_clear;
    logic [15:0] skipped_blocks;
    logic [15:0] dropped_instants;
    logic [15:0] skew_count;

    logic [31:0] read_value;
    logic        read_mapped;

    // ------------------------------------------------------------------------
    // Request synchronizer and access sequence
    // ------------------------------------------------------------------------

    // Resets to 1 so that after a core reset a request still held high is
    // never taken for a new one. The core serves only a rising request.
    cpd_sync #(
        .RESET_VALUE (1'b1)
    ) u_req_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (req),
        .q     (req_sync)
    );

    assign serve           = (state == STATE_IDLE) & req_sync;
    assign twiddle_access  = (req_addr[15:8] == PAGE_TWIDDLE);
    assign twiddle_refused = serve & twiddle_access & ~twiddle_allowed;
    assign register_write  = serve & req_write & ~twiddle_access;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state  <= STATE_HOLD;
            ack    <= 1'b0;
            tw_req <= 1'b0;
        end else begin
            tw_req <= 1'b0;

            case (state)
                STATE_IDLE: begin
                    if (serve && twiddle_access && twiddle_allowed) begin
                        state  <= STATE_TWIDDLE;
                        tw_req <= 1'b1;
                    end else if (serve) begin
                        state <= STATE_HOLD;
                        ack   <= 1'b1;
                    end
                end
                STATE_TWIDDLE: begin
                    if (tw_done) begin
                        state <= STATE_HOLD;
                        ack   <= req_sync;
                    end
                end
                // Hold until the request falls
                default: begin
                    if (!req_sync) begin
                        state <= STATE_IDLE;
                        ack   <= 1'b0;
                    end
                end
            endcase
        end
    end

    // Reply and twiddle payload registers clock only when a request is served
    // or a twiddle access returns
    cpd_clock_gate u_clock_gate (
        .clk         (clk),
        .enable      (serve | ((state == STATE_TWIDDLE) & tw_done)),
        .test_enable (scan_mode),
        .gated_clk   (access_clk)
    );

    // ------------------------------------------------------------------------
    // Reply and twiddle request
    // ------------------------------------------------------------------------

    always_ff @(posedge access_clk) begin
        if (serve && twiddle_access) begin
            ack_code  <= twiddle_allowed ? CODE_OK : CODE_REFUSED;
            ack_rdata <= 32'd0;
            tw_we     <= req_write;
            tw_addr   <= req_addr[7:0];
            tw_wdata  <= req_wdata;
        end else if (serve) begin
            ack_code  <= read_mapped ? CODE_OK : CODE_UNMAPPED;
            ack_rdata <= read_value;
        end else if (tw_done) begin
            ack_rdata <= tw_rdata;
        end
    end

    // ------------------------------------------------------------------------
    // Read multiplexer
    // ------------------------------------------------------------------------

    always_comb begin
        read_mapped = 1'b1;

        case (req_addr)
            ADDR_ID:               read_value = ID_VALUE;
            ADDR_CONTROL:          read_value = 32'd0;
            ADDR_STATUS:           read_value = {23'd0, errors_pending, run_done, bist_done, bist_active,
                                                 upstream_ready, reference_ready, twiddles_loaded, run_state};
            ADDR_ERRORS:           read_value = {22'd0, errors};
            ADDR_OFFSET:           read_value = {20'd0, hold_offset};
            ADDR_PRODUCT:          read_value = {29'd0, hold_product};
            ADDR_FREQUENCY:        read_value = hold_frequency;
            ADDR_REF_GAIN:         read_value = {16'd0, hold_gain};
            ADDR_RUN_LENGTH:       read_value = {20'd0, hold_run_length};
            ADDR_FFT_SCALE:        read_value = {6'd0, hold_inv_scale, 6'd0, hold_fwd_scale};
            ADDR_SHIFTS:           read_value = {19'd0, hold_out_shift, 3'd0, hold_mac_shift};
            ADDR_WORK_OFFSET:      read_value = {20'd0, work_offset};
            ADDR_WORK_PRODUCT:     read_value = {29'd0, work_product};
            ADDR_WORK_FREQUENCY:   read_value = work_frequency;
            ADDR_WORK_REF_GAIN:    read_value = {16'd0, work_gain};
            ADDR_WORK_RUN_LENGTH:  read_value = {20'd0, work_run_length};
            ADDR_WORK_FFT_SCALE:   read_value = {6'd0, work_inv_scale, 6'd0, work_fwd_scale};
            ADDR_WORK_SHIFTS:      read_value = {19'd0, work_out_shift, 3'd0, work_mac_shift};
            ADDR_BLOCK_COUNT:      read_value = {19'd0, block_count};
            ADDR_SKIPPED_BLOCKS:   read_value = {16'd0, skipped_blocks};
            ADDR_DROPPED_INSTANTS: read_value = {16'd0, dropped_instants};
            ADDR_SKEW_COUNT:       read_value = {16'd0, skew_count};
            ADDR_MAX_BLOCK_CYCLES: read_value = {16'd0, max_block_cycles};
            ADDR_BIST_STATUS:      read_value = {14'd0, bist_active, bist_done, 2'd0, bist_fail};
            default: begin
                read_value  = 32'd0;
                read_mapped = 1'b0;
            end
        endcase
    end

    // ------------------------------------------------------------------------
    // Holding registers
    // ------------------------------------------------------------------------

    // Each register written by address has a gate of its own, except the
    // 3-bit product. Gates of flops with a reset value are also open while
    // the reset is asserted, because a two-state simulator that starts with
    // the reset already low applies it only at a clock edge.
    logic offset_write;
    logic frequency_write;
    logic gain_write;
    logic run_length_write;
    logic scale_write;
    logic shift_write;
    logic offset_clk;
    logic frequency_clk;
    logic gain_clk;
    logic run_length_clk;
    logic scale_clk;
    logic shift_clk;

    assign offset_write     = register_write & (req_addr == ADDR_OFFSET);
    assign frequency_write  = register_write & (req_addr == ADDR_FREQUENCY);
    assign gain_write       = register_write & (req_addr == ADDR_REF_GAIN);
    assign run_length_write = register_write & (req_addr == ADDR_RUN_LENGTH);
    assign scale_write      = register_write & (req_addr == ADDR_FFT_SCALE);
    assign shift_write      = register_write & (req_addr == ADDR_SHIFTS);

    cpd_clock_gate u_offset_gate (
        .clk         (clk),
        .enable      (offset_write | ~rst_n),
        .test_enable (scan_mode),
        .gated_clk   (offset_clk)
    );

    cpd_clock_gate u_frequency_gate (
        .clk         (clk),
        .enable      (frequency_write | ~rst_n),
        .test_enable (scan_mode),
        .gated_clk   (frequency_clk)
    );

    cpd_clock_gate u_gain_gate (
        .clk         (clk),
        .enable      (gain_write | ~rst_n),
        .test_enable (scan_mode),
        .gated_clk   (gain_clk)
    );

    cpd_clock_gate u_run_length_gate (
        .clk         (clk),
        .enable      (run_length_write | ~rst_n),
        .test_enable (scan_mode),
        .gated_clk   (run_length_clk)
    );

    cpd_clock_gate u_scale_gate (
        .clk         (clk),
        .enable      (scale_write | ~rst_n),
        .test_enable (scan_mode),
        .gated_clk   (scale_clk)
    );

    cpd_clock_gate u_shift_gate (
        .clk         (clk),
        .enable      (shift_write | ~rst_n),
        .test_enable (scan_mode),
        .gated_clk   (shift_clk)
    );

    always_ff @(posedge offset_clk or negedge rst_n) begin
        if (!rst_n) begin
            hold_offset <= 12'd0;
        end else begin
            hold_offset <= req_wdata[11:0];
        end
    end

    always_ff @(posedge frequency_clk or negedge rst_n) begin
        if (!rst_n) begin
            hold_frequency <= 32'd0;
        end else begin
            hold_frequency <= req_wdata;
        end
    end

    always_ff @(posedge gain_clk or negedge rst_n) begin
        if (!rst_n) begin
            hold_gain <= GAIN_RESET;
        end else begin
            hold_gain <= req_wdata[15:0];
        end
    end

    always_ff @(posedge run_length_clk or negedge rst_n) begin
        if (!rst_n) begin
            hold_run_length <= 12'd0;
        end else begin
            hold_run_length <= req_wdata[11:0];
        end
    end

    always_ff @(posedge scale_clk or negedge rst_n) begin
        if (!rst_n) begin
            hold_fwd_scale <= 10'h3FF;
            hold_inv_scale <= 10'h3FF;
        end else begin
            hold_fwd_scale <= req_wdata[9:0];
            hold_inv_scale <= req_wdata[25:16];
        end
    end

    always_ff @(posedge shift_clk or negedge rst_n) begin
        if (!rst_n) begin
            hold_mac_shift <= 5'd0;
            hold_out_shift <= 5'd0;
        end else begin
            hold_mac_shift <= req_wdata[4:0];
            hold_out_shift <= req_wdata[12:8];
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            hold_product <= 3'd0;
        end else if (register_write && req_addr == ADDR_PRODUCT) begin
            hold_product <= req_wdata[2:0];
        end
    end

    // ------------------------------------------------------------------------
    // Commands
    // ------------------------------------------------------------------------

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cmd_start           <= 1'b0;
            cmd_stop            <= 1'b0;
            cmd_twiddles_loaded <= 1'b0;
        end else begin
            cmd_start           <= register_write & (req_addr == ADDR_CONTROL) & req_wdata[0];
            cmd_stop            <= register_write & (req_addr == ADDR_CONTROL) & req_wdata[1];
            cmd_twiddles_loaded <= register_write & (req_addr == ADDR_CONTROL) & req_wdata[2];
        end
    end

    // ------------------------------------------------------------------------
    // Error flags and counters
    // ------------------------------------------------------------------------

    assign error_events = {ev_profile_aborted, ev_run_aborted, ev_readout_saturation,
                           ev_mac_saturation, ev_fft_saturation, ev_overrun, twiddle_refused,
                           ev_start_refused, ev_dropped_instant, ev_stream_skew};
    assign error_clear  = (register_write && (req_addr == ADDR_ERRORS)) ? req_wdata[9:0] : 10'd0;

    logic error_clk;
    logic skipped_clk;
    logic dropped_clk;
    logic skew_clk;

    cpd_clock_gate u_error_gate (
        .clk         (clk),
        .enable      ((|error_events) | (|error_clear) | ~rst_n),
        .test_enable (scan_mode),
        .gated_clk   (error_clk)
    );

    cpd_clock_gate u_skipped_gate (
        .clk         (clk),
        .enable      ((ev_skipped_block & (skipped_blocks != 16'hFFFF)) | ~rst_n),
        .test_enable (scan_mode),
        .gated_clk   (skipped_clk)
    );

    cpd_clock_gate u_dropped_gate (
        .clk         (clk),
        .enable      ((ev_dropped_instant & (dropped_instants != 16'hFFFF)) | ~rst_n),
        .test_enable (scan_mode),
        .gated_clk   (dropped_clk)
    );

    cpd_clock_gate u_skew_gate (
        .clk         (clk),
        .enable      ((ev_stream_skew & (skew_count != 16'hFFFF)) | ~rst_n),
        .test_enable (scan_mode),
        .gated_clk   (skew_clk)
    );

    assign errors_pending = |errors;

    // An event in the cycle of a clearing write sets its flag
    always_ff @(posedge error_clk or negedge rst_n) begin
        if (!rst_n) begin
            errors <= 10'd0;
        end else begin
            errors <= (errors & ~error_clear) | error_events;
        end
    end

    always_ff @(posedge skipped_clk or negedge rst_n) begin
        if (!rst_n) begin
            skipped_blocks <= 16'd0;
        end else begin
            skipped_blocks <= skipped_blocks + 16'd1;
        end
    end

    always_ff @(posedge dropped_clk or negedge rst_n) begin
        if (!rst_n) begin
            dropped_instants <= 16'd0;
        end else begin
            dropped_instants <= dropped_instants + 16'd1;
        end
    end

    always_ff @(posedge skew_clk or negedge rst_n) begin
        if (!rst_n) begin
            skew_count <= 16'd0;
        end else begin
            skew_count <= skew_count + 16'd1;
        end
    end

endmodule
