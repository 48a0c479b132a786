// ----------------------------------------------------------------------------
// cpd_scheduler.sv
// Run control, block phases and working settings
// ----------------------------------------------------------------------------

module cpd_scheduler (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_mode,

    // commands
    input  logic        cmd_start,
    input  logic        cmd_stop,
    input  logic        cmd_twiddles_loaded,
    input  logic        bist_active,
    input  logic        bist_start,

    // holding registers
    input  logic [11:0] hold_offset,
    input  logic [2:0]  hold_product,
    input  logic [31:0] hold_frequency,
    input  logic [15:0] hold_gain,
    input  logic [11:0] hold_run_length,
    input  logic [9:0]  hold_fwd_scale,
    input  logic [9:0]  hold_inv_scale,
    input  logic [4:0]  hold_mac_shift,
    input  logic [4:0]  hold_out_shift,

    // working registers
    output logic [11:0] work_offset,
    output logic [2:0]  work_product,
    output logic [31:0] work_frequency,
    output logic [15:0] work_gain,
    output logic [11:0] work_run_length,
    output logic [9:0]  work_fwd_scale,
    output logic [9:0]  work_inv_scale,
    output logic [4:0]  work_mac_shift,
    output logic [4:0]  work_out_shift,

    // sample store
    input  logic        period_start,
    input  logic [2:0]  period_block,
    input  logic [11:0] reference_count,
    input  logic [1:0]  upstream_blocks,
    output logic        epoch,
    output logic        reference_restart,
    output logic        counts_clear,

    // engine
    input  logic        engine_phase_done,
    input  logic        engine_stream_started,
    output logic        phase_start,
    output logic [1:0]  phase_kind,
    output logic        first_block,
    output logic [2:0]  block_index,
    output logic        engine_cancel,

    // status
    output logic [1:0]  run_state,
    output logic        twiddles_loaded,
    output logic        twiddle_allowed,
    output logic        reference_ready,
    output logic        upstream_ready,
    output logic        run_done,
    output logic [12:0] block_count,
    output logic [15:0] max_block_cycles,

    // events
    output logic        ev_start_refused,
    output logic        ev_overrun,
    output logic        ev_run_aborted,
    output logic        ev_profile_aborted,
    output logic        ev_skipped_block
);

    localparam logic [1:0] STATE_IDLE      = 2'd0;
    localparam logic [1:0] STATE_PENDING   = 2'd1;
    localparam logic [1:0] STATE_RUNNING   = 2'd2;
    localparam logic [1:0] STATE_READOUT   = 2'd3;

    localparam logic [1:0] PHASE_UPSTREAM  = 2'd0;
    localparam logic [1:0] PHASE_MAC       = 2'd1;
    localparam logic [1:0] PHASE_REFERENCE = 2'd2;
    localparam logic [1:0] PHASE_READOUT   = 2'd3;

    localparam logic [1:0] STEP_WAIT       = 2'd0;
    localparam logic [1:0] STEP_UPSTREAM   = 2'd1;
    localparam logic [1:0] STEP_MAC        = 2'd2;
    localparam logic [1:0] STEP_REFERENCE  = 2'd3;

    // ------------------------------------------------------------------------
    // Requests
    // ------------------------------------------------------------------------

    logic        stop;
    logic        start_allowed;
    logic        start_accept;
    logic        settings_change;
    logic        run_ready;
    logic [12:0] required_count;
    logic [1:0]  step;
    logic        reprime;
    logic        readout_aborting;
    logic [15:0] period_cycles;
    logic [12:0] blocks_after;
    logic        last_block;

    assign stop            = cmd_stop | bist_start;
    assign start_allowed   = (run_state == STATE_IDLE) & twiddles_loaded & ~bist_active
                           & (hold_offset <= 12'd3072);
    assign start_accept    = cmd_start & start_allowed;
    assign settings_change = (hold_product != work_product) | (hold_frequency != work_frequency)
                           | (hold_gain != work_gain);

    // The reference count restarts in the same cycle as the copy, so a period
    // start right after it already sees the cleared count.
    assign reference_restart = start_accept & settings_change;
    assign counts_clear      = bist_start;

    assign required_count  = 13'(work_offset) + 13'd512;
    assign reference_ready = (13'(reference_count) >= required_count);
    assign upstream_ready  = (upstream_blocks == 2'd2);
    assign run_ready       = reference_ready & upstream_ready;
    assign twiddle_allowed = (run_state == STATE_IDLE) & ~bist_active;

    assign blocks_after = block_count + 13'd1;
    assign last_block   = (blocks_after == 13'(work_run_length) + 13'd1);

    // ------------------------------------------------------------------------
    // Working copies
    // ------------------------------------------------------------------------

    // Gates of flops with a reset value are also open while the reset is
    // asserted, because a two-state simulator that starts with the reset
    // already low applies it only at a clock edge.
    logic settings_clk;

    cpd_clock_gate u_settings_gate (
        .clk         (clk),
        .enable      (start_accept | ~rst_n),
        .test_enable (scan_mode),
        .gated_clk   (settings_clk)
    );

    always_ff @(posedge settings_clk or negedge rst_n) begin
        if (!rst_n) begin
            work_offset     <= 12'd0;
            work_product    <= 3'd0;
            work_frequency  <= 32'd0;
            work_gain       <= 16'd19898;
            work_run_length <= 12'd0;
            work_fwd_scale  <= 10'h3FF;
            work_inv_scale  <= 10'h3FF;
            work_mac_shift  <= 5'd0;
            work_out_shift  <= 5'd0;
            epoch           <= 1'b0;
        end else begin
            work_offset     <= hold_offset;
            work_product    <= hold_product;
            work_frequency  <= hold_frequency;
            work_gain       <= hold_gain;
            work_run_length <= hold_run_length;
            work_fwd_scale  <= hold_fwd_scale;
            work_inv_scale  <= hold_inv_scale;
            work_mac_shift  <= hold_mac_shift;
            work_out_shift  <= hold_out_shift;
            if (settings_change) begin
                epoch <= ~epoch;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Run state
    // ------------------------------------------------------------------------

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            run_state          <= STATE_IDLE;
            step               <= STEP_WAIT;
            reprime            <= 1'b0;
            readout_aborting   <= 1'b0;
            twiddles_loaded    <= 1'b0;
            run_done           <= 1'b0;
            block_index        <= 3'd0;
            first_block        <= 1'b0;
            period_cycles      <= 16'd0;
            phase_start        <= 1'b0;
            phase_kind         <= PHASE_UPSTREAM;
            engine_cancel      <= 1'b0;
            ev_start_refused   <= 1'b0;
            ev_overrun         <= 1'b0;
            ev_run_aborted     <= 1'b0;
            ev_profile_aborted <= 1'b0;
            ev_skipped_block   <= 1'b0;
        end else begin
            phase_start        <= 1'b0;
            engine_cancel      <= 1'b0;
            ev_start_refused   <= cmd_start & ~start_allowed;
            ev_overrun         <= 1'b0;
            ev_run_aborted     <= 1'b0;
            ev_profile_aborted <= 1'b0;
            ev_skipped_block   <= 1'b0;

            if (period_cycles != 16'hFFFF) begin
                period_cycles <= period_cycles + 16'd1;
            end

            // twiddle table flag
            // The flag is refused while BIST runs, because the march leaves
            // the table blank.
            if (bist_start) begin
                twiddles_loaded <= 1'b0;
            end else if (cmd_twiddles_loaded && !bist_active) begin
                twiddles_loaded <= 1'b1;
            end

            // run state
            if (stop && (run_state == STATE_PENDING || run_state == STATE_RUNNING)) begin
                run_state      <= STATE_IDLE;
                step           <= STEP_WAIT;
                engine_cancel  <= 1'b1;
                ev_run_aborted <= 1'b1;
            end else if (stop && run_state == STATE_READOUT && !engine_stream_started && !engine_phase_done) begin
                run_state        <= STATE_IDLE;
                readout_aborting <= 1'b0;
                engine_cancel    <= 1'b1;
                ev_run_aborted   <= 1'b1;
            end else begin
                case (run_state)
                    STATE_IDLE: begin
                        if (start_accept) begin
                            run_state <= STATE_PENDING;
                            run_done  <= 1'b0;
                            reprime   <= 1'b0;
                        end
                    end

                    STATE_PENDING: begin
                        if (period_start && run_ready) begin
                            run_state     <= STATE_RUNNING;
                            step          <= STEP_REFERENCE;
                            block_index   <= period_block;
                            period_cycles <= 16'd1;
                            phase_start   <= 1'b1;
                            phase_kind    <= PHASE_REFERENCE;
                        end
                    end

                    // A skipped block leaves CR holding the spectrum of the wrong
                    // window, so the period after it runs phase C only.
                    STATE_RUNNING: begin
                        if (period_start && step != STEP_WAIT) begin
                            ev_overrun       <= 1'b1;
                            ev_skipped_block <= 1'b1;
                            reprime          <= 1'b1;
                        end

                        case (step)
                            STEP_WAIT: begin
                                if (period_start) begin
                                    block_index   <= period_block;
                                    period_cycles <= 16'd1;
                                    phase_start   <= 1'b1;
                                    if (reprime) begin
                                        step       <= STEP_REFERENCE;
                                        phase_kind <= PHASE_REFERENCE;
                                        reprime    <= 1'b0;
                                    end else begin
                                        step       <= STEP_UPSTREAM;
                                        phase_kind <= PHASE_UPSTREAM;
                                    end
                                end
                            end

                            STEP_UPSTREAM: begin
                                if (engine_phase_done) begin
                                    step        <= STEP_MAC;
                                    phase_start <= 1'b1;
                                    phase_kind  <= PHASE_MAC;
                                    first_block <= (block_count == 13'd0);
                                end
                            end

                            STEP_MAC: begin
                                if (engine_phase_done) begin
                                    phase_start <= 1'b1;
                                    if (last_block) begin
                                        run_state  <= STATE_READOUT;
                                        step       <= STEP_WAIT;
                                        phase_kind <= PHASE_READOUT;
                                    end else begin
                                        step       <= STEP_REFERENCE;
                                        phase_kind <= PHASE_REFERENCE;
                                    end
                                end
                            end

                            STEP_REFERENCE: begin
                                if (engine_phase_done) begin
                                    step <= STEP_WAIT;
                                end
                            end
                        endcase
                    end

                    STATE_READOUT: begin
                        if (period_start) begin
                            ev_skipped_block <= 1'b1;
                        end
                        if (stop && !readout_aborting && !engine_phase_done) begin
                            readout_aborting   <= 1'b1;
                            engine_cancel      <= 1'b1;
                            ev_profile_aborted <= 1'b1;
                        end
                        if (engine_phase_done) begin
                            run_state        <= STATE_IDLE;
                            readout_aborting <= 1'b0;
                            run_done         <= ~readout_aborting;
                        end
                    end
                endcase
            end
        end
    end

    // ------------------------------------------------------------------------
    // Block count and longest period
    // ------------------------------------------------------------------------

    // Both change only in a running state that no stop preempts
    logic count_step;
    logic longest_update;
    logic count_clk;
    logic longest_clk;

    assign count_step     = (run_state == STATE_RUNNING) & ~stop & (step == STEP_MAC) & engine_phase_done;
    assign longest_update = (run_state == STATE_RUNNING) & ~stop & (step == STEP_REFERENCE) & engine_phase_done
                          & (period_cycles > max_block_cycles);

    cpd_clock_gate u_count_gate (
        .clk         (clk),
        .enable      (start_accept | count_step | ~rst_n),
        .test_enable (scan_mode),
        .gated_clk   (count_clk)
    );

    cpd_clock_gate u_longest_gate (
        .clk         (clk),
        .enable      (start_accept | longest_update | ~rst_n),
        .test_enable (scan_mode),
        .gated_clk   (longest_clk)
    );

    always_ff @(posedge count_clk or negedge rst_n) begin
        if (!rst_n) begin
            block_count <= 13'd0;
        end else if (start_accept) begin
            block_count <= 13'd0;
        end else begin
            block_count <= blocks_after;
        end
    end

    always_ff @(posedge longest_clk or negedge rst_n) begin
        if (!rst_n) begin
            max_block_cycles <= 16'd0;
        end else if (start_accept) begin
            max_block_cycles <= 16'd0;
        end else begin
            max_block_cycles <= period_cycles;
        end
    end

endmodule
