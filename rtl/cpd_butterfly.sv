// ----------------------------------------------------------------------------
// cpd_butterfly.sv
// Radix-2 butterfly, four stages, scaling and saturation
// ----------------------------------------------------------------------------

module cpd_butterfly (
    input  logic        clk,

    // pass settings, constant through a pass and its drain
    input  logic        inverse,
    input  logic        scale,
    input  logic        conjugate,

    input  logic [31:0] operand_a,
    input  logic [31:0] operand_b,
    input  logic [31:0] twiddle_entry,
    input  logic        twiddle_upper,

    output logic [31:0] result_0,
    output logic [31:0] result_1,
    output logic        saturated
);

    // ------------------------------------------------------------------------
    // Saturation functions
    // ------------------------------------------------------------------------

    function automatic logic [16:0] clamp_16(input logic signed [35:0] value);
        if (value > 36'sd32767) begin
            return {1'b1, 16'h7FFF};
        end else if (value < -36'sd32768) begin
            return {1'b1, 16'h8000};
        end else begin
            return {1'b0, value[15:0]};
        end
    endfunction

    function automatic logic [16:0] negate_16(input logic [15:0] value);
        if (value == 16'h8000) begin
            return {1'b1, 16'h7FFF};
        end else begin
            return {1'b0, 16'(-value)};
        end
    endfunction

    // ------------------------------------------------------------------------
    // Stage 1: sum, difference, twiddle unfold
    // ------------------------------------------------------------------------

    logic signed [15:0] a_real;
    logic signed [15:0] a_imag;
    logic signed [15:0] b_real;
    logic signed [15:0] b_imag;
    logic signed [16:0] entry_cos;
    logic signed [16:0] entry_sin;
    logic signed [16:0] quadrant_cos;
    logic signed [16:0] quadrant_sin;

    assign a_real    = operand_a[15:0];
    assign a_imag    = operand_a[31:16];
    assign b_real    = operand_b[15:0];
    assign b_imag    = operand_b[31:16];
    assign entry_cos = 17'(signed'(twiddle_entry[15:0]));
    assign entry_sin = 17'(signed'(twiddle_entry[31:16]));

    // The table holds one quadrant, and k >= 256 takes (C, S) = (-S, C) from
    // entry k - 256.
    assign quadrant_cos = twiddle_upper ? -entry_sin : entry_cos;
    assign quadrant_sin = twiddle_upper ? entry_cos  : entry_sin;

    logic signed [16:0] sum_real;
    logic signed [16:0] sum_imag;
    logic signed [16:0] diff_real;
    logic signed [16:0] diff_imag;
    logic signed [16:0] cosine;
    logic signed [16:0] sine;

    always_ff @(posedge clk) begin
        sum_real  <= 17'(a_real) + 17'(b_real);
        sum_imag  <= 17'(a_imag) + 17'(b_imag);
        diff_real <= 17'(a_real) - 17'(b_real);
        diff_imag <= 17'(a_imag) - 17'(b_imag);
        cosine    <= quadrant_cos;
        sine      <= inverse ? -quadrant_sin : quadrant_sin;
    end

    // ------------------------------------------------------------------------
    // Stage 2: partial products
    // ------------------------------------------------------------------------

    // Each twiddle is split into a signed upper part and an unsigned lower
    // byte, so every product here is 17 x 9 bits and stage 3 only adds.
    logic signed [8:0]  cos_high;
    logic signed [8:0]  cos_low;
    logic signed [8:0]  sin_high;
    logic signed [8:0]  sin_low;
    logic signed [17:0] sum_rounded_real;
    logic signed [17:0] sum_rounded_imag;

    assign cos_high = cosine[16:8];
    assign cos_low  = {1'b0, cosine[7:0]};
    assign sin_high = sine[16:8];
    assign sin_low  = {1'b0, sine[7:0]};

    assign sum_rounded_real = 18'(sum_real) + 18'(scale);
    assign sum_rounded_imag = 18'(sum_imag) + 18'(scale);

    logic signed [25:0] real_cos_high;
    logic signed [25:0] real_cos_low;
    logic signed [25:0] imag_sin_high;
    logic signed [25:0] imag_sin_low;
    logic signed [25:0] imag_cos_high;
    logic signed [25:0] imag_cos_low;
    logic signed [25:0] real_sin_high;
    logic signed [25:0] real_sin_low;
    logic signed [16:0] sum_scaled_real;
    logic signed [16:0] sum_scaled_imag;

    always_ff @(posedge clk) begin
        real_cos_high   <= 26'(diff_real) * 26'(cos_high);
        real_cos_low    <= 26'(diff_real) * 26'(cos_low);
        imag_sin_high   <= 26'(diff_imag) * 26'(sin_high);
        imag_sin_low    <= 26'(diff_imag) * 26'(sin_low);
        imag_cos_high   <= 26'(diff_imag) * 26'(cos_high);
        imag_cos_low    <= 26'(diff_imag) * 26'(cos_low);
        real_sin_high   <= 26'(diff_real) * 26'(sin_high);
        real_sin_low    <= 26'(diff_real) * 26'(sin_low);
        sum_scaled_real <= scale ? sum_rounded_real[17:1] : sum_rounded_real[16:0];
        sum_scaled_imag <= scale ? sum_rounded_imag[17:1] : sum_rounded_imag[16:0];
    end

    // ------------------------------------------------------------------------
    // Stage 3: product sums with rounding constant
    // ------------------------------------------------------------------------

    logic signed [35:0] rounding;

    assign rounding = scale ? 36'sd32768 : 36'sd16384;

    logic signed [35:0] product_real;
    logic signed [35:0] product_imag;
    logic signed [16:0] sum_aligned_real;
    logic signed [16:0] sum_aligned_imag;

    always_ff @(posedge clk) begin
        product_real     <= ((36'(real_cos_high) + 36'(imag_sin_high)) <<< 8)
                          + 36'(real_cos_low) + 36'(imag_sin_low) + rounding;
        product_imag     <= ((36'(imag_cos_high) - 36'(real_sin_high)) <<< 8)
                          + 36'(imag_cos_low) - 36'(real_sin_low) + rounding;
        sum_aligned_real <= sum_scaled_real;
        sum_aligned_imag <= sum_scaled_imag;
    end

    // ------------------------------------------------------------------------
    // Stage 4: shift, saturate, optional conjugate
    // ------------------------------------------------------------------------

    logic signed [35:0] shifted_real;
    logic signed [35:0] shifted_imag;
    logic        [16:0] clamped_0_real;
    logic        [16:0] clamped_0_imag;
    logic        [16:0] clamped_1_real;
    logic        [16:0] clamped_1_imag;
    logic        [16:0] negated_0_imag;
    logic        [16:0] negated_1_imag;

    assign shifted_real   = scale ? (product_real >>> 16) : (product_real >>> 15);
    assign shifted_imag   = scale ? (product_imag >>> 16) : (product_imag >>> 15);
    assign clamped_0_real = clamp_16(36'(sum_aligned_real));
    assign clamped_0_imag = clamp_16(36'(sum_aligned_imag));
    assign clamped_1_real = clamp_16(shifted_real);
    assign clamped_1_imag = clamp_16(shifted_imag);
    assign negated_0_imag = negate_16(clamped_0_imag[15:0]);
    assign negated_1_imag = negate_16(clamped_1_imag[15:0]);

    always_ff @(posedge clk) begin
        result_0  <= {conjugate ? negated_0_imag[15:0] : clamped_0_imag[15:0], clamped_0_real[15:0]};
        result_1  <= {conjugate ? negated_1_imag[15:0] : clamped_1_imag[15:0], clamped_1_real[15:0]};
        saturated <= clamped_0_real[16] | clamped_0_imag[16] | clamped_1_real[16] | clamped_1_imag[16]
                   | (conjugate & (negated_0_imag[16] | negated_1_imag[16]));
    end

endmodule
