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
    // Stage 2: partial products in carry-save form
    // ------------------------------------------------------------------------

    // Each twiddle is split into a signed upper part and an unsigned lower
    // byte, so every product is 17 x 9 bits. The two products that stage 3
    // adds are reduced together to a sum and a carry vector, and the carry
    // propagation is left to stage 3.
    logic [8:0]         cos_high;
    logic [8:0]         cos_low;
    logic [8:0]         sin_high;
    logic [8:0]         sin_low;
    logic signed [17:0] sum_rounded_real;
    logic signed [17:0] sum_rounded_imag;

    assign cos_high = cosine[16:8];
    assign cos_low  = {1'b0, cosine[7:0]};
    assign sin_high = sine[16:8];
    assign sin_low  = {1'b0, sine[7:0]};

    assign sum_rounded_real = 18'(sum_real) + 18'(scale);
    assign sum_rounded_imag = 18'(sum_imag) + 18'(scale);

    // Booth row of x times one radix-4 digit of the multiplier, held as an
    // unsigned row whose sign bit is inverted, so it reads 2^17 high
    function automatic logic [17:0] booth_row(input logic [16:0] x, input logic [2:0] triplet,
                                              input logic negate);
        logic one;
        logic two;
        logic [17:0] selected;

        one      = triplet[1] ^ triplet[0];
        two      = (triplet[2] & ~triplet[1] & ~triplet[0]) | (~triplet[2] & triplet[1] & triplet[0]);
        selected = two ? {x, 1'b0} : (one ? {x[16], x} : 18'd0);
        selected = selected ^ {18{triplet[2] ^ negate}};
        return {~selected[17], selected[16:0]};
    endfunction

    function automatic logic [55:0] carry_save(input logic [27:0] a, input logic [27:0] b,
                                               input logic [27:0] c);
        logic [26:0] carry;

        carry = (a[26:0] & b[26:0]) | (a[26:0] & c[26:0]) | (b[26:0] & c[26:0]);
        return {carry, 1'b0, a ^ b ^ c};
    endfunction

    // x * y + w * z as {carry, sum}, plus PRODUCT_BIAS. A set negate flag
    // takes the product with the negated multiplier.
    function automatic logic [55:0] product_pair(input logic [16:0] x, input logic [8:0] y,
                                                 input logic negate_y, input logic [16:0] w,
                                                 input logic [8:0] z, input logic negate_z);
        logic [10:0] y_bits;
        logic [10:0] z_bits;
        logic [4:0]  y_negative;
        logic [4:0]  z_negative;
        logic [27:0] rows [11];
        logic [55:0] level_1a, level_1b, level_1c;
        logic [55:0] level_2a, level_2b;
        logic [55:0] level_3a, level_3b;
        logic [55:0] level_4;

        y_bits = {y[8], y, 1'b0};
        z_bits = {z[8], z, 1'b0};

        // Rows, with each row's increment placed in the next row's free bits
        for (int digit = 0; digit < 5; digit++) begin
            y_negative[digit] = y_bits[2 * digit + 2] ^ negate_y;
            z_negative[digit] = z_bits[2 * digit + 2] ^ negate_z;
            rows[digit]     = 28'(booth_row(x, y_bits[2 * digit +: 3], negate_y)) << (2 * digit);
            rows[digit + 5] = 28'(booth_row(w, z_bits[2 * digit +: 3], negate_z)) << (2 * digit);
            if (digit > 0) begin
                rows[digit][2 * digit - 2]     = y_negative[digit - 1];
                rows[digit + 5][2 * digit - 2] = z_negative[digit - 1];
            end
        end
        rows[10] = 28'({y_negative[4] & z_negative[4], y_negative[4] ^ z_negative[4]}) << 8;

        // Carry-save tree
        level_1a = carry_save(rows[0], rows[1], rows[2]);
        level_1b = carry_save(rows[3], rows[4], rows[5]);
        level_1c = carry_save(rows[6], rows[7], rows[8]);
        level_2a = carry_save(level_1a[27:0], level_1a[55:28], level_1b[27:0]);
        level_2b = carry_save(level_1b[55:28], level_1c[27:0], level_1c[55:28]);
        level_3a = carry_save(level_2a[27:0], level_2a[55:28], level_2b[27:0]);
        level_3b = carry_save(level_2b[55:28], rows[9], rows[10]);
        level_4  = carry_save(level_3a[27:0], level_3a[55:28], level_3b[27:0]);
        return carry_save(level_4[27:0], level_4[55:28], level_3b[55:28]);
    endfunction

    logic [27:0] real_high_sum;
    logic [27:0] real_high_carry;
    logic [27:0] real_low_sum;
    logic [27:0] real_low_carry;
    logic [27:0] imag_high_sum;
    logic [27:0] imag_high_carry;
    logic [27:0] imag_low_sum;
    logic [27:0] imag_low_carry;
    logic signed [16:0] sum_scaled_real;
    logic signed [16:0] sum_scaled_imag;

    always_ff @(posedge clk) begin
        {real_high_carry, real_high_sum} <= product_pair(diff_real, cos_high, 1'b0, diff_imag, sin_high, 1'b0);
        {real_low_carry, real_low_sum}   <= product_pair(diff_real, cos_low,  1'b0, diff_imag, sin_low,  1'b0);
        {imag_high_carry, imag_high_sum} <= product_pair(diff_imag, cos_high, 1'b0, diff_real, sin_high, 1'b1);
        {imag_low_carry, imag_low_sum}   <= product_pair(diff_imag, cos_low,  1'b0, diff_real, sin_low,  1'b1);
        sum_scaled_real <= scale ? sum_rounded_real[17:1] : sum_rounded_real[16:0];
        sum_scaled_imag <= scale ? sum_rounded_imag[17:1] : sum_rounded_imag[16:0];
    end

    // ------------------------------------------------------------------------
    // Stage 3: product sums with rounding constant
    // ------------------------------------------------------------------------

    // Ten rows of 2^17 at digit offsets 0 to 8 (Booth rows of both products)
    localparam logic [35:0] PRODUCT_BIAS = 36'd89391104;

    logic [35:0] rounding;

    assign rounding = (scale ? 36'd32768 : 36'd16384) - (PRODUCT_BIAS << 8) - PRODUCT_BIAS;

    logic signed [35:0] product_real;
    logic signed [35:0] product_imag;
    logic signed [16:0] sum_aligned_real;
    logic signed [16:0] sum_aligned_imag;

    always_ff @(posedge clk) begin
        product_real     <= ((36'(real_high_sum) + 36'(real_high_carry)) << 8)
                          + 36'(real_low_sum) + 36'(real_low_carry) + rounding;
        product_imag     <= ((36'(imag_high_sum) + 36'(imag_high_carry)) << 8)
                          + 36'(imag_low_sum) + 36'(imag_low_carry) + rounding;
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
