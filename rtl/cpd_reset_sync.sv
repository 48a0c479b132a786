// ----------------------------------------------------------------------------
// cpd_reset_sync.sv
// Reset synchronizer, asynchronous assert and synchronous release
// ----------------------------------------------------------------------------

module cpd_reset_sync (
    input  logic clk,
    input  logic rst_n_async,
    input  logic scan_mode,
    output logic rst_n_out
);

    logic stage_first;
    logic stage_last;

    always_ff @(posedge clk or negedge rst_n_async) begin
        if (!rst_n_async) begin
            stage_first <= 1'b0;
            stage_last  <= 1'b0;
        end else begin
            stage_first <= 1'b1;
            stage_last  <= stage_first;
        end
    end

    // Scan mode holds every downstream flop out of reset so the chains
    // shift and capture without the reset pin toggling.
    assign rst_n_out = stage_last | scan_mode;

endmodule
