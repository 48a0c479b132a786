// ----------------------------------------------------------------------------
// cpd_sample_align.sv
// Sample instant detection and spacing check
// ----------------------------------------------------------------------------

module cpd_sample_align (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_mode,

    input  logic [31:0] dsa_tdata,
    input  logic        dsa_tvalid,
    input  logic [31:0] dsb_tdata,
    input  logic        dsb_tvalid,
    input  logic [31:0] us_tdata,
    input  logic        us_tvalid,

    output logic        instant_valid,
    output logic [31:0] a_sample,
    output logic [31:0] b_sample,
    output logic [31:0] us_sample,
    output logic        skew_event
);

    // Cycles after an accepted instant in which another one is refused
    localparam logic [4:0] HOLDOFF_CYCLES = 5'd19;

    logic [4:0] holdoff;
    logic       all_valid;
    logic       any_valid;
    logic       accept;
    logic       sample_clk;

    // ------------------------------------------------------------------------
    // Instant and skew decision
    // ------------------------------------------------------------------------

    assign all_valid = dsa_tvalid & dsb_tvalid & us_tvalid;
    assign any_valid = dsa_tvalid | dsb_tvalid | us_tvalid;
    assign accept    = all_valid & (holdoff == 5'd0);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            holdoff       <= 5'd0;
            instant_valid <= 1'b0;
            skew_event    <= 1'b0;
        end else begin
            instant_valid <= accept;
            skew_event    <= any_valid & ~accept;

            if (accept) begin
                holdoff <= HOLDOFF_CYCLES;
            end else if (holdoff != 5'd0) begin
                holdoff <= holdoff - 5'd1;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Sample capture
    // ------------------------------------------------------------------------

    cpd_clock_gate u_sample_gate (
        .clk         (clk),
        .enable      (accept),
        .test_enable (scan_mode),
        .gated_clk   (sample_clk)
    );

    always_ff @(posedge sample_clk) begin
        a_sample  <= dsa_tdata;
        b_sample  <= dsb_tdata;
        us_sample <= us_tdata;
    end

endmodule
