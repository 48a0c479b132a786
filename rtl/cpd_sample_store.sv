// ----------------------------------------------------------------------------
// cpd_sample_store.sv
// Upstream buffer and delay line writes, sample counts
// ----------------------------------------------------------------------------

module cpd_sample_store (
    input  logic        clk,
    input  logic        rst_n,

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

    assign accept          = ref_valid & ~memory_blocked;
    assign completes_block = accept & (instant[8:0] == 9'd511);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            instant            <= 12'd0;
            store_write        <= 1'b0;
            period_start       <= 1'b0;
            period_block       <= 3'd0;
            ev_dropped_instant <= 1'b0;
        end else begin
            store_write        <= accept;
            period_start       <= completes_block;
            ev_dropped_instant <= ref_valid & memory_blocked;
            if (accept) begin
                instant <= instant + 12'd1;
            end
            if (completes_block) begin
                period_block <= instant[11:9];
            end
        end
    end

    always_ff @(posedge clk) begin
        if (accept) begin
            store_instant   <= instant;
            store_reference <= ref_sample;
            store_upstream  <= ref_us_sample;
        end
    end

    // ------------------------------------------------------------------------
    // Reference and upstream counts
    // ------------------------------------------------------------------------

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            reference_count <= 12'd0;
            upstream_blocks <= 2'd0;
        end else begin
            if (counts_clear || reference_restart) begin
                reference_count <= 12'd0;
            end else if (accept && ref_epoch == epoch && reference_count != 12'd4095) begin
                reference_count <= reference_count + 12'd1;
            end

            if (counts_clear) begin
                upstream_blocks <= 2'd0;
            end else if (completes_block && upstream_blocks != 2'd2) begin
                upstream_blocks <= upstream_blocks + 2'd1;
            end
        end
    end

endmodule
