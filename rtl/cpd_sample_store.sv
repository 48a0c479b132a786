// ----------------------------------------------------------------------------
// cpd_sample_store.sv
// Upstream buffer and delay line writes, sample counts
// ----------------------------------------------------------------------------

module cpd_sample_store (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_mode,

    // reference generator output
    input  logic        ref_valid,
    input  logic [31:0] ref_sample,
    input  logic [31:0] ref_us_sample,
    input  logic        ref_epoch,

    // scheduler
    input  logic        epoch,
    input  logic        reference_restart,
    input  logic        counts_clear,
    input  logic        memory_blocked,

    // write request to the UB and DL ports
    output logic        store_write,
    output logic [11:0] store_instant,
    output logic [31:0] store_reference,
    output logic [31:0] store_upstream,

    // counts
    output logic        period_start,
    output logic [2:0]  period_block,
    output logic [11:0] reference_count,
    output logic [1:0]  upstream_blocks,
    output logic        ev_dropped_instant
);

    // ------------------------------------------------------------------------
    // Instant counter and write request
    // ------------------------------------------------------------------------

    logic [11:0] instant;
    logic        accept;
    logic        completes_block;
    logic        sample_clk;

    assign accept          = ref_valid & ~memory_blocked;
    assign completes_block = accept & (instant[8:0] == 9'd511);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            store_write        <= 1'b0;
            period_start       <= 1'b0;
            period_block       <= 3'd0;
            ev_dropped_instant <= 1'b0;
        end else begin
            store_write        <= accept;
            period_start       <= completes_block;
            ev_dropped_instant <= ref_valid & memory_blocked;
            if (completes_block) begin
                period_block <= instant[11:9];
            end
        end
    end

    // Gates of flops with a reset value are also open while the reset is
    // asserted, because a two-state simulator that starts with the reset
    // already low applies it only at a clock edge.
    cpd_clock_gate u_sample_gate (
        .clk         (clk),
        .enable      (accept | ~rst_n),
        .test_enable (scan_mode),
        .gated_clk   (sample_clk)
    );

    always_ff @(posedge sample_clk or negedge rst_n) begin
        if (!rst_n) begin
            instant <= 12'd0;
        end else begin
            instant <= instant + 12'd1;
        end
    end

    always_ff @(posedge sample_clk) begin
        store_instant   <= instant;
        store_reference <= ref_sample;
        store_upstream  <= ref_us_sample;
    end

    // ------------------------------------------------------------------------
    // Reference and upstream counts
    // ------------------------------------------------------------------------

    logic count_clear;
    logic count_step;
    logic count_clk;

    assign count_clear = counts_clear | reference_restart;
    assign count_step  = accept & (ref_epoch == epoch) & (reference_count != 12'd4095);

    cpd_clock_gate u_count_gate (
        .clk         (clk),
        .enable      (count_clear | count_step | ~rst_n),
        .test_enable (scan_mode),
        .gated_clk   (count_clk)
    );

    always_ff @(posedge count_clk or negedge rst_n) begin
        if (!rst_n) begin
            reference_count <= 12'd0;
        end else if (count_clear) begin
            reference_count <= 12'd0;
        end else begin
            reference_count <= reference_count + 12'd1;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            upstream_blocks <= 2'd0;
        end else if (counts_clear) begin
            upstream_blocks <= 2'd0;
        end else if (completes_block && upstream_blocks != 2'd2) begin
            upstream_blocks <= upstream_blocks + 2'd1;
        end
    end

endmodule
