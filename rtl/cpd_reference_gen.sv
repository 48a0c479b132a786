// ----------------------------------------------------------------------------
// cpd_reference_gen.sv
// Mixing product, NCO rotation and gain per instant
// ----------------------------------------------------------------------------

module cpd_reference_gen (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_mode,

    input  logic        instant_valid,
    input  logic [31:0] a_sample,
    input  logic [31:0] b_sample,
    input  logic [31:0] us_sample,

    input  logic [2:0]  product,
    input  logic [31:0] frequency,
    input  logic [15:0] gain,
    input  logic        epoch,

    output logic        ref_valid,
    output logic [31:0] ref_sample,
    output logic [31:0] ref_us_sample,
    output logic        ref_epoch
);

    // ------------------------------------------------------------------------
    // Sequence steps
    // ------------------------------------------------------------------------

    // Only one instant is in flight, because instants are at least 20 cycles
    // apart and the sequence takes 19. Two multiplier lanes serve both
    // complex products (one component per step) and the gain. Each product
    // is summed in the step after its multiply and rounded into the vector
    // in the step after that.
    localparam logic [4:0] STEP_IDLE            = 5'd0;
    localparam logic [4:0] STEP_FIRST_MULTIPLY  = 5'd1;
    localparam logic [4:0] STEP_FIRST_CROSS     = 5'd2;
    localparam logic [4:0] STEP_FIRST_REAL      = 5'd3;
    localparam logic [4:0] STEP_FIRST_IMAG      = 5'd4;
    localparam logic [4:0] STEP_SECOND_MULTIPLY = 5'd5;
    localparam logic [4:0] STEP_SECOND_CROSS    = 5'd6;
    localparam logic [4:0] STEP_SECOND_REAL     = 5'd7;
    localparam logic [4:0] STEP_SECOND_IMAG     = 5'd8;
    localparam logic [4:0] STEP_ANGLE_FIRST     = 5'd8;
    localparam logic [4:0] STEP_ANGLE_LAST      = 5'd14;
    localparam logic [4:0] STEP_CORDIC_FIRST    = 5'd9;
    localparam logic [4:0] STEP_CORDIC_LAST     = 5'd15;
    localparam logic [4:0] STEP_GAIN_SUM        = 5'd17;
    localparam logic [4:0] STEP_GAIN_ROUND      = 5'd18;

    localparam int SUM_BITS   = 39;
    localparam int HELD_BITS  = 24;
    localparam int ANGLE_BITS = 18;

    // Arctangents in units of 2*pi/2^18, even and odd iterations
    localparam logic [7*17-1:0] ATAN_EVEN = {17'd10,   17'd41,    17'd163,  17'd652,
                                             17'd2604, 17'd10221, 17'd32768};
    localparam logic [7*17-1:0] ATAN_ODD  = {17'd5,    17'd20,    17'd81,   17'd326,
                                             17'd1303, 17'd5188,  17'd19344};

    logic [4:0]  step;
    logic [4:0]  step_next;
    logic        busy;
    logic [31:0] phase;
    logic        datapath_clk;
    logic        instant_clk;
    logic        angle_clk;
    logic        vector_real_clk;
    logic        vector_imag_clk;
    logic        operand_clk;

    // Registered step decodes
    logic        angle_step;
    logic [2:0]  angle_iteration;
    logic        cordic_step;
    logic        gain_sum;
    logic        gain_round;

    // ------------------------------------------------------------------------
    // Sequencer and NCO phase
    // ------------------------------------------------------------------------

    assign busy = (step != STEP_IDLE);

    always_comb begin
        if (instant_valid) begin
            step_next = STEP_FIRST_MULTIPLY;
        end else if (step == STEP_GAIN_ROUND) begin
            step_next = STEP_IDLE;
        end else if (busy) begin
            step_next = step + 5'd1;
        end else begin
            step_next = STEP_IDLE;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            step            <= STEP_IDLE;
            angle_step      <= 1'b0;
            angle_iteration <= 3'd0;
            cordic_step     <= 1'b0;
            gain_sum        <= 1'b0;
            gain_round      <= 1'b0;
            ref_valid       <= 1'b0;
        end else begin
            step            <= step_next;
            angle_step      <= (step_next >= STEP_ANGLE_FIRST) && (step_next <= STEP_ANGLE_LAST);
            angle_iteration <= 3'(step_next - STEP_ANGLE_FIRST);
            cordic_step     <= (step_next >= STEP_CORDIC_FIRST) && (step_next <= STEP_CORDIC_LAST);
            gain_sum        <= (step_next == STEP_GAIN_SUM);
            gain_round      <= (step_next == STEP_GAIN_ROUND);
            ref_valid       <= gain_round;
        end
    end

    always @(posedge clk) begin
        if (busy) begin
            assert (!instant_valid);
        end
    end

    // Multiplier clock gate
    cpd_clock_gate u_clock_gate (
        .clk         (clk),
        .enable      (instant_valid | busy),
        .test_enable (scan_mode),
        .gated_clk   (datapath_clk)
    );

    // Instant clock gate
    // It is also open while the reset is asserted, because a two-state
    // simulator that starts with the reset already low applies the phase
    // reset only at a clock edge.
    cpd_clock_gate u_instant_gate (
        .clk         (clk),
        .enable      (instant_valid | ~rst_n),
        .test_enable (scan_mode),
        .gated_clk   (instant_clk)
    );

    always_ff @(posedge instant_clk or negedge rst_n) begin
        if (!rst_n) begin
            phase <= 32'd0;
        end else begin
            phase <= phase + frequency;
        end
    end

    // ------------------------------------------------------------------------
    // Operand selection
    // ------------------------------------------------------------------------

    function automatic logic [15:0] negate_saturate(input logic [15:0] value);
        if (value == 16'h8000) begin
            negate_saturate = 16'h7FFF;
        end else begin
            negate_saturate = -value;
        end
    endfunction

    logic        first_is_b;
    logic        square;
    logic [31:0] first_operand;
    logic [31:0] other_operand;
    logic [31:0] b_conjugate;
    logic [31:0] other_conjugate;
    logic [31:0] multiplier_operand;
    logic [31:0] second_operand;

    // Codes 3, 5 and 7 start from B, codes 2 to 7 square their first operand
    assign first_is_b = product[0] & (product != 3'd1);
    assign square     = product[1] | product[2];

    assign first_operand   = first_is_b ? b_sample : a_sample;
    assign other_operand   = first_is_b ? a_sample : b_sample;
    assign b_conjugate     = {negate_saturate(b_sample[31:16]), b_sample[15:0]};
    assign other_conjugate = {negate_saturate(other_operand[31:16]), other_operand[15:0]};

    assign multiplier_operand = square     ? first_operand :
                                product[0] ? b_conjugate   :
                                             b_sample;
    assign second_operand     = product[1] ? other_operand : other_conjugate;

    // ------------------------------------------------------------------------
    // Instant registers
    // ------------------------------------------------------------------------

    logic [31:0] second_held;
    logic [15:0] gain_held;
    logic        third_order;
    logic [1:0]  quadrant;
    logic [31:0] us_held;
    logic        epoch_held;

    always_ff @(posedge instant_clk) begin
        second_held <= second_operand;
        gain_held   <= gain;
        third_order <= product[2];
        quadrant    <= phase[31:30];
        us_held     <= us_sample;
        epoch_held  <= epoch;
    end

    assign ref_us_sample = us_held;
    assign ref_epoch     = epoch_held;

    // ------------------------------------------------------------------------
    // Rounding and write controls
    // ------------------------------------------------------------------------

    // The final product takes its quarter turn while it is rounded, so each
    // component is placed by quadrant and, where needed, rounded negated.
    // The sum controls lead the write controls by one step.
    logic sum_first_next;
    logic sum_second_next;
    logic sum_real_next;
    logic sum_final_next;
    logic negate_next;
    logic first_next;
    logic second_next;
    logic real_next;
    logic imag_next;
    logic final_next;

    logic negate;
    logic lane1_invert;
    logic round_negate;
    logic final_write;
    logic plain_write;
    logic write_to_imag;

    assign sum_first_next  = (step_next == STEP_FIRST_CROSS)  || (step_next == STEP_FIRST_REAL);
    assign sum_second_next = (step_next == STEP_SECOND_CROSS) || (step_next == STEP_SECOND_REAL);
    assign sum_real_next   = (step_next == STEP_FIRST_CROSS)  || (step_next == STEP_SECOND_CROSS);
    assign sum_final_next  = third_order ? sum_second_next : sum_first_next;
    assign negate_next     = sum_final_next & (sum_real_next ? quadrant[1] : quadrant[1] ^ quadrant[0]);

    assign first_next  = (step_next == STEP_FIRST_REAL)  || (step_next == STEP_FIRST_IMAG);
    assign second_next = (step_next == STEP_SECOND_REAL) || (step_next == STEP_SECOND_IMAG);
    assign real_next   = (step_next == STEP_FIRST_REAL)  || (step_next == STEP_SECOND_REAL);
    assign imag_next   = (step_next == STEP_FIRST_IMAG)  || (step_next == STEP_SECOND_IMAG);
    assign final_next  = third_order ? second_next : first_next;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            negate        <= 1'b0;
            lane1_invert  <= 1'b0;
            round_negate  <= 1'b0;
            final_write   <= 1'b0;
            plain_write   <= 1'b0;
            write_to_imag <= 1'b0;
        end else begin
            negate        <= negate_next;
            lane1_invert  <= negate_next ^ sum_real_next;
            round_negate  <= negate;
            final_write   <= final_next;
            plain_write   <= third_order & first_next;
            write_to_imag <= final_next ? (real_next ? quadrant[0] : ~quadrant[0]) : imag_next;
        end
    end

    // ------------------------------------------------------------------------
    // Multiplier lanes, first stage
    // ------------------------------------------------------------------------

    // Each 21x17 product is split at bit 8 of operand B into a signed high
    // part and an unsigned low part, which the second stage adds.
    logic signed [20:0] vector_re;
    logic signed [20:0] vector_im;
    logic signed [16:0] lane0_b;
    logic signed [16:0] lane1_b;

    logic signed [8:0]  lane0_b_high;
    logic signed [8:0]  lane0_b_low;
    logic signed [8:0]  lane1_b_high;
    logic signed [8:0]  lane1_b_low;

    logic signed [29:0] lane0_high;
    logic signed [29:0] lane0_low;
    logic signed [29:0] lane1_high;
    logic signed [29:0] lane1_low;

    assign lane0_b_high = lane0_b[16:8];
    assign lane0_b_low  = {1'b0, lane0_b[7:0]};
    assign lane1_b_high = lane1_b[16:8];
    assign lane1_b_low  = {1'b0, lane1_b[7:0]};

    always_ff @(posedge datapath_clk) begin
        lane0_high <= vector_re * lane0_b_high;
        lane0_low  <= vector_re * lane0_b_low;
        lane1_high <= vector_im * lane1_b_high;
        lane1_low  <= vector_im * lane1_b_low;
    end

    // ------------------------------------------------------------------------
    // Multiplier lanes, sum stage
    // ------------------------------------------------------------------------

    logic signed [SUM_BITS-1:0] lane0_mask;
    logic signed [SUM_BITS-1:0] lane1_mask;
    logic signed [SUM_BITS-1:0] lane0_high_term;
    logic signed [SUM_BITS-1:0] lane0_low_term;
    logic signed [SUM_BITS-1:0] lane1_high_term;
    logic signed [SUM_BITS-1:0] lane1_low_term;
    logic signed [SUM_BITS-1:0] round_bias;
    logic signed [SUM_BITS-1:0] sum;
    logic signed [SUM_BITS-1:0] lane0_product;
    logic signed [SUM_BITS-1:0] lane1_product;
    logic signed [SUM_BITS-1:0] gain_re_sum;
    logic signed [SUM_BITS-1:0] gain_im_sum;
    logic signed [HELD_BITS-1:0] sum_held;
    logic signed [HELD_BITS-1:0] gain_im_held;

    // A negated component is rounded as -floor((t + 2^14) / 2^15), which equals
    // floor((-t + 2^14 - 1) / 2^15), and its clamp range moves up by one. Terms
    // are negated as ones' complement, so the one that lane 0 lacks cancels the
    // -1 and only an inverted lane 1 adds a one.
    // Each lane is inverted on its two partial products, so that the four
    // products and the bias form one carry-save sum with a single carry
    // chain. Inverting high and low apart falls 256 short of inverting
    // (high << 8) + low, and the bias adds it back.
    assign lane0_mask      = {SUM_BITS{negate}};
    assign lane1_mask      = {SUM_BITS{lane1_invert}};
    assign lane0_high_term = (SUM_BITS'(lane0_high) ^ lane0_mask) <<< 8;
    assign lane0_low_term  = SUM_BITS'(lane0_low) ^ lane0_mask;
    assign lane1_high_term = (SUM_BITS'(lane1_high) ^ lane1_mask) <<< 8;
    assign lane1_low_term  = SUM_BITS'(lane1_low) ^ lane1_mask;
    assign round_bias      = (negate ? SUM_BITS'(256) : '0) + SUM_BITS'(16384) + (lane1_invert ? SUM_BITS'(257) : '0);
    assign sum             = lane0_high_term + lane0_low_term + lane1_high_term + lane1_low_term + round_bias;

    // Gain sums
    // Each component is summed from its own lane, and no product is negated
    // in that step.
    assign lane0_product = (SUM_BITS'(lane0_high) <<< 8) + SUM_BITS'(lane0_low);
    assign gain_re_sum   = lane0_product + SUM_BITS'(65536);
    assign lane1_product = (SUM_BITS'(lane1_high) <<< 8) + SUM_BITS'(lane1_low);
    assign gain_im_sum   = lane1_product + SUM_BITS'(65536);

    // The sums are held from bit 15 up, the bits that rounding keeps
    always_ff @(posedge datapath_clk) begin
        sum_held     <= HELD_BITS'((gain_sum ? gain_re_sum : sum) >>> 15);
        gain_im_held <= HELD_BITS'(gain_im_sum >>> 17);
    end

    // ------------------------------------------------------------------------
    // Multiplier lanes, rounding stage
    // ------------------------------------------------------------------------

    function automatic logic signed [16:0] saturate16(input logic signed [HELD_BITS-1:0] value);
        if (value > HELD_BITS'(32767)) begin
            saturate16 = 17'sd32767;
        end else if (value < HELD_BITS'(-32768)) begin
            saturate16 = -17'sd32768;
        end else begin
            saturate16 = value[16:0];
        end
    endfunction

    function automatic logic signed [16:0] saturate16_negated(input logic signed [HELD_BITS-1:0] value);
        if (value > HELD_BITS'(32768)) begin
            saturate16_negated = 17'sd32768;
        end else if (value < HELD_BITS'(-32767)) begin
            saturate16_negated = -17'sd32767;
        end else begin
            saturate16_negated = value[16:0];
        end
    endfunction

    logic signed [16:0] rounded;
    logic signed [16:0] rounded_gain_re;
    logic signed [16:0] rounded_gain_im;

    assign rounded         = round_negate ? saturate16_negated(sum_held) : saturate16(sum_held);
    assign rounded_gain_re = saturate16(sum_held >>> 2);
    assign rounded_gain_im = saturate16(gain_im_held);

    // ------------------------------------------------------------------------
    // CORDIC angle, one step ahead of the vector
    // ------------------------------------------------------------------------

    // The turn directions depend on the angle alone, so they are found one
    // step early and held in flops, which keeps the angle adders and the wide
    // direction fanout off the vector path.
    logic signed [ANGLE_BITS-1:0] angle;
    logic signed [ANGLE_BITS-1:0] atan_even;
    logic signed [ANGLE_BITS-1:0] atan_odd;
    logic                         angle_turn_even;
    logic signed [ANGLE_BITS-1:0] middle_angle;
    logic                         angle_turn_odd;
    logic signed [ANGLE_BITS-1:0] next_angle;
    logic                         turn_even;
    logic                         turn_odd;

    assign atan_even = ANGLE_BITS'(ATAN_EVEN[angle_iteration*17 +: 17]);
    assign atan_odd  = ANGLE_BITS'(ATAN_ODD[angle_iteration*17 +: 17]);

    // Add or subtract in one adder
    assign angle_turn_even = ~angle[ANGLE_BITS-1];
    assign middle_angle    = angle + (atan_even ^ {ANGLE_BITS{angle_turn_even}}) + {17'd0, angle_turn_even};
    assign angle_turn_odd  = ~middle_angle[ANGLE_BITS-1];
    assign next_angle      = middle_angle + (atan_odd ^ {ANGLE_BITS{angle_turn_odd}}) + {17'd0, angle_turn_odd};

    cpd_clock_gate u_angle_gate (
        .clk         (clk),
        .enable      (instant_valid | angle_step),
        .test_enable (scan_mode),
        .gated_clk   (angle_clk)
    );

    always_ff @(posedge angle_clk) begin
        if (instant_valid) begin
            angle <= ANGLE_BITS'({phase[29:16], 2'b00});
        end else begin
            angle     <= next_angle;
            turn_even <= angle_turn_even;
            turn_odd  <= angle_turn_odd;
        end
    end

    // ------------------------------------------------------------------------
    // CORDIC vector, two iterations per step
    // ------------------------------------------------------------------------

    // The shifts are selected by one-hot iteration flops, one set for each
    // shifter. Kept apart, they spare the shifters the buffer tree that one
    // shared iteration count needed.
    logic [6:0] select_even_re;
    logic [6:0] select_even_im;
    logic [6:0] select_odd_re;
    logic [6:0] select_odd_im;
    logic [6:0] select_both_re;
    logic [6:0] select_both_im;
    logic [6:0] select_carry_re;
    logic [6:0] select_carry_im;

    logic [6:0] select_next;

    always_comb begin
        for (int k = 0; k < 7; k++) begin
            select_next[k] = (step_next == STEP_CORDIC_FIRST + 5'(k));
        end
    end

    // The multiplier gate closes after the last step, whose next step selects
    // nothing, so the flops rest at zero.
    (* keep *)
    always_ff @(posedge datapath_clk or negedge rst_n) begin
        if (!rst_n) begin
            select_even_re  <= '0;
            select_even_im  <= '0;
            select_odd_re   <= '0;
            select_odd_im   <= '0;
            select_both_re  <= '0;
            select_both_im  <= '0;
            select_carry_re <= '0;
            select_carry_im <= '0;
        end else begin
            select_even_re  <= select_next;
            select_even_im  <= select_next;
            select_odd_re   <= select_next;
            select_odd_im   <= select_next;
            select_both_re  <= select_next;
            select_both_im  <= select_next;
            select_carry_re <= select_next;
            select_carry_im <= select_next;
        end
    end

    function automatic logic signed [20:0] select_shift(input logic signed [20:0] value,
                                                        input logic [6:0] select,
                                                        input int first, input int pitch);
        logic signed [20:0] shifted;
        select_shift = '0;
        for (int k = 0; k < 7; k++) begin
            shifted      = value >>> (first + pitch * k);
            select_shift = select_shift | (shifted & {21{select[k]}});
        end
    endfunction

    // Carry into bit 2k + 1 of a + b + carry_in, for the selected k
    function automatic logic select_carry(input logic [20:0] a, input logic [20:0] b,
                                          input logic carry_in, input logic [6:0] select);
        logic [14:0] low;
        low = 15'(a[13:0]) + 15'(b[13:0]) + 15'(carry_in);
        select_carry = 1'b0;
        for (int k = 0; k < 7; k++) begin
            select_carry = select_carry | (select[k] & (low[2*k+1] ^ a[2*k+1] ^ b[2*k+1]));
        end
    endfunction

    logic signed [20:0] even_re_shifted;
    logic signed [20:0] even_im_shifted;
    logic signed [20:0] even_re_step;
    logic signed [20:0] even_im_step;
    logic               even_im_carry;
    logic               carry_re;
    logic               carry_im;
    logic signed [20:0] odd_re_shifted;
    logic signed [20:0] odd_im_shifted;
    logic signed [20:0] both_re_shifted;
    logic signed [20:0] both_im_shifted;
    logic signed [20:0] odd_re_step;
    logic signed [20:0] odd_re_cross;
    logic signed [20:0] odd_im_step;
    logic signed [20:0] odd_im_cross;
    logic signed [20:0] next_re_clear;
    logic signed [20:0] next_re_set;
    logic signed [20:0] next_im_clear;
    logic signed [20:0] next_im_set;
    logic signed [20:0] next_re;
    logic signed [20:0] next_im;

    // Even iteration
    assign even_re_shifted = select_shift(vector_re, select_even_re, 0, 2);
    assign even_im_shifted = select_shift(vector_im, select_even_im, 0, 2);
    assign even_re_step    = even_im_shifted ^ {21{turn_even}};
    assign even_im_step    = even_re_shifted ^ {21{~turn_even}};
    assign even_im_carry   = ~turn_even;

    // Odd iteration, summed with the even one
    // The odd iteration shifts the even one's result, which would put a
    // shifter between two carry chains. A shifted sum is instead the sum of
    // the shifted terms plus the carry out of the bits shifted away, and a
    // ones' complement taken over that sum moves onto its terms, so each
    // component is one carry-save sum of register values. This equals the
    // two iterations in turn while the middle values stay within 21 bits,
    // which every reachable vector does (at most 2^18.3 in magnitude, checked
    // below).
    assign carry_re        = select_carry(vector_re, even_re_step, turn_even, select_carry_re);
    assign carry_im        = select_carry(vector_im, even_im_step, even_im_carry, select_carry_im);
    assign odd_re_shifted  = select_shift(vector_re, select_odd_re, 1, 2);
    assign odd_im_shifted  = select_shift(vector_im, select_odd_im, 1, 2);
    assign both_re_shifted = select_shift(vector_re, select_both_re, 1, 4);
    assign both_im_shifted = select_shift(vector_im, select_both_im, 1, 4);
    assign odd_re_step     = odd_im_shifted ^ {21{turn_odd}};
    assign odd_re_cross    = both_re_shifted ^ {21{~turn_even ^ turn_odd}};
    assign odd_im_step     = odd_re_shifted ^ {21{~turn_odd}};
    assign odd_im_cross    = both_im_shifted ^ {21{turn_even ^ ~turn_odd}};

    // The carries from the low bits come last, so both sums are formed
    // and the carry selects one. The select is written as gates, because
    // synthesis shares two adders that feed one multiplexer, which would put
    // the carry back in front of the sum.
    assign next_re_clear = vector_re + even_re_step + odd_re_step + odd_re_cross
                         + {20'd0, turn_even} + {19'd0, turn_odd, 1'b0};
    assign next_re_set   = even_re_step + 21'd1 + vector_re + odd_re_cross + odd_re_step
                         + {20'd0, turn_even};
    assign next_im_clear = vector_im + even_im_step + odd_im_step + odd_im_cross
                         + {20'd0, even_im_carry} + {19'd0, ~turn_odd, 1'b0};
    assign next_im_set   = even_im_step + 21'd1 + vector_im + odd_im_cross + odd_im_step
                         + {20'd0, even_im_carry};
    assign next_re = (next_re_set & {21{carry_im}}) | (next_re_clear & {21{~carry_im}});
    assign next_im = (next_im_set & {21{carry_re}}) | (next_im_clear & {21{~carry_re}});

    // Reachable range of the vector
    always @(posedge clk) begin
        if (cordic_step) begin
            assert ((vector_re[20] == vector_re[19]) && (vector_im[20] == vector_im[19]));
        end
    end

    // ------------------------------------------------------------------------
    // Vector registers
    // ------------------------------------------------------------------------

    logic signed [20:0] write_value;
    logic               vector_write;
    logic               vector_real_load;
    logic               vector_imag_load;

    // Final product scaled by 4
    assign write_value = final_write ? (21'(rounded) <<< 2) : 21'(rounded);

    // A product write takes one half, and the gain rounding both
    assign vector_write     = final_write | plain_write;
    assign vector_real_load = cordic_step | instant_valid | (vector_write ? ~write_to_imag : gain_round);
    assign vector_imag_load = cordic_step | instant_valid | (vector_write ? write_to_imag : gain_round);

    cpd_clock_gate u_vector_real_gate (
        .clk         (clk),
        .enable      (vector_real_load),
        .test_enable (scan_mode),
        .gated_clk   (vector_real_clk)
    );

    cpd_clock_gate u_vector_imag_gate (
        .clk         (clk),
        .enable      (vector_imag_load),
        .test_enable (scan_mode),
        .gated_clk   (vector_imag_clk)
    );

    // The CORDIC update is tested first so it passes through one select only
    always_ff @(posedge vector_real_clk) begin
        if (cordic_step) begin
            vector_re <= next_re;
        end else if (instant_valid) begin
            vector_re <= 21'(signed'(first_operand[15:0]));
        end else if (vector_write) begin
            vector_re <= write_value;
        end else begin
            vector_re <= gain_round ? 21'(rounded_gain_re) : 21'(rounded);
        end
    end

    always_ff @(posedge vector_imag_clk) begin
        if (cordic_step) begin
            vector_im <= next_im;
        end else if (instant_valid) begin
            vector_im <= 21'(signed'(first_operand[31:16]));
        end else if (vector_write) begin
            vector_im <= write_value;
        end else begin
            vector_im <= 21'(rounded_gain_im);
        end
    end

    assign ref_sample = {vector_im[15:0], vector_re[15:0]};

    // ------------------------------------------------------------------------
    // Lane B operands
    // ------------------------------------------------------------------------

    logic swap_step;
    logic operand_load;

    assign swap_step    = (step == STEP_FIRST_MULTIPLY) || (step == STEP_SECOND_MULTIPLY);
    assign operand_load = instant_valid | swap_step | (step == STEP_FIRST_IMAG) | (step == STEP_SECOND_REAL);

    cpd_clock_gate u_operand_gate (
        .clk         (clk),
        .enable      (operand_load),
        .test_enable (scan_mode),
        .gated_clk   (operand_clk)
    );

    // The gain is loaded in STEP_SECOND_REAL, the last step that loads
    always_ff @(posedge operand_clk) begin
        if (instant_valid) begin
            lane0_b <= 17'(signed'(multiplier_operand[15:0]));
            lane1_b <= 17'(signed'(multiplier_operand[31:16]));
        end else if (swap_step) begin
            lane0_b <= lane1_b;
            lane1_b <= lane0_b;
        end else if (step == STEP_FIRST_IMAG) begin
            lane0_b <= 17'(signed'(second_held[15:0]));
            lane1_b <= 17'(signed'(second_held[31:16]));
        end else begin
            lane0_b <= 17'({1'b0, gain_held});
            lane1_b <= 17'({1'b0, gain_held});
        end
    end

endmodule
