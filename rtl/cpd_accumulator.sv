// ----------------------------------------------------------------------------
// cpd_accumulator.sv
// Cross-spectrum multiply-accumulate into the ACC banks
// ----------------------------------------------------------------------------

module cpd_accumulator (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_mode,

    input  logic        start,
    input  logic        cancel,
    input  logic        first_block,
    input  logic [4:0]  mac_shift,
    output logic        done,
    output logic        saturation_event,

    // P1 and CR reads, one bank each per cycle
    output logic [1:0]  p1_read,
    output logic [1:0]  cr_read,
    output logic [8:0]  read_addr,
    input  logic [31:0] wb2_rdata,
    input  logic [31:0] wb3_rdata,
    input  logic [31:0] cr0_rdata,
    input  logic [31:0] cr1_rdata,

    // ACC reads for the inverse transform
    input  logic        inverse_read,
    input  logic [8:0]  inverse_read_addr,

    // ACC0, ACC1
    output logic [1:0]  acc_en,
    output logic [1:0]  acc_we,
    output logic [17:0] acc_addr,
    output logic [63:0] acc_wdata,
    input  logic [63:0] acc0_rdata,
    input  logic [63:0] acc1_rdata
);

    localparam int STAGES = 9;

    // Bins are visited as k = 0, 512, 1, 513, ... so the ACC bank (bit 9)
    // alternates every cycle. ACC reads are requested at stage 6 and writes
    // at stage 9, an odd distance, so the bank written is never the one read.
    localparam int ACC_READ_STAGE = 6;

    logic datapath_clk;

    // ------------------------------------------------------------------------
    // Visit counter
    // ------------------------------------------------------------------------

    // Bin k sits at point bitrev10(k), whose word n[9:1] is k[8:0] reversed
    // and whose parity, and so bank, equals that of k.
    function automatic logic [8:0] point_word(input logic [9:0] bin);
        for (int i = 0; i < 9; i++) begin
            point_word[i] = bin[8-i];
        end
    endfunction

    logic                 active;
    logic [9:0]           visit;
    logic                 issued_all;
    logic                 overwrite;
    logic [STAGES:1]      tag_valid;
    logic [STAGES:1][9:0] tag_bin;
    logic [3:1]           tag_parity;
    logic                 issue;
    logic [9:0]           issue_bin;

    assign issue     = active & ~issued_all;
    assign issue_bin = {visit[0], visit[9:1]};

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            active     <= 1'b0;
            done       <= 1'b0;
            issued_all <= 1'b0;
            overwrite  <= 1'b0;
        end else begin
            done <= 1'b0;

            if (cancel) begin
                active     <= 1'b0;
                issued_all <= 1'b0;
            end else if (start) begin
                active     <= 1'b1;
                issued_all <= 1'b0;
                overwrite  <= first_block;
            end else if (active) begin
                if (issue && visit == 10'd1023) begin
                    issued_all <= 1'b1;
                end
                if (issued_all && !(|tag_valid[STAGES-1:1])) begin
                    active     <= 1'b0;
                    done       <= 1'b1;
                    issued_all <= 1'b0;
                end
            end
        end
    end

    // The gate is also open while the reset is asserted, because a two-state
    // simulator that starts with the reset already low applies it only at a
    // clock edge.
    logic visit_clk;

    cpd_clock_gate u_visit_gate (
        .clk         (clk),
        .enable      ((~cancel & (start | issue)) | ~rst_n),
        .test_enable (scan_mode),
        .gated_clk   (visit_clk)
    );

    always_ff @(posedge visit_clk or negedge rst_n) begin
        if (!rst_n) begin
            visit <= 10'd0;
        end else if (start) begin
            visit <= 10'd0;
        end else begin
            visit <= visit + 10'd1;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            tag_valid <= '0;
        end else if (cancel) begin
            tag_valid <= '0;
        end else begin
            tag_valid <= {tag_valid[STAGES-1:1], issue};
        end
    end

    // The tags run on the datapath clock, which is open while the unit is
    // active, and the last write leaves before it falls.
    always_ff @(posedge datapath_clk) begin
        tag_bin[1]    <= issue_bin;
        tag_parity[1] <= ^issue_bin;
        for (int stage = 2; stage <= STAGES; stage++) begin
            tag_bin[stage] <= tag_bin[stage-1];
        end
        for (int stage = 2; stage <= 3; stage++) begin
            tag_parity[stage] <= tag_parity[stage-1];
        end
    end

    // ------------------------------------------------------------------------
    // P1 and CR reads
    // ------------------------------------------------------------------------

    assign p1_read[0] = issue & ~(^issue_bin);
    assign p1_read[1] = issue & (^issue_bin);
    assign cr_read    = p1_read;
    assign read_addr  = point_word(issue_bin);

    // ------------------------------------------------------------------------
    // Datapath clock
    // ------------------------------------------------------------------------

    cpd_clock_gate u_datapath_gate (
        .clk         (clk),
        .enable      (active),
        .test_enable (scan_mode),
        .gated_clk   (datapath_clk)
    );

    // ------------------------------------------------------------------------
    // Stage 4: operand select
    // ------------------------------------------------------------------------

    logic signed [15:0] upstream_real;
    logic signed [15:0] upstream_imag;
    logic signed [15:0] reference_real;
    logic signed [15:0] reference_imag;

    always_ff @(posedge datapath_clk) begin
        if (tag_parity[3]) begin
            upstream_real  <= wb3_rdata[15:0];
            upstream_imag  <= wb3_rdata[31:16];
            reference_real <= cr1_rdata[15:0];
            reference_imag <= cr1_rdata[31:16];
        end else begin
            upstream_real  <= wb2_rdata[15:0];
            upstream_imag  <= wb2_rdata[31:16];
            reference_real <= cr0_rdata[15:0];
            reference_imag <= cr0_rdata[31:16];
        end
    end

    // ------------------------------------------------------------------------
    // Stage 5: nibble products
    // ------------------------------------------------------------------------

    // Each reference component is cut into four nibbles, the top one signed,
    // so that a stage holds a 16 x 5 product and no more.
    function automatic logic signed [4:0] nibble(input logic signed [15:0] value, input int index);
        if (index == 3) begin
            return 5'(signed'(value[15:12]));
        end else begin
            return {1'b0, value[index*4 +: 4]};
        end
    endfunction

    logic signed [3:0][20:0] real_real_nibble;
    logic signed [3:0][20:0] imag_imag_nibble;
    logic signed [3:0][20:0] real_imag_nibble;
    logic signed [3:0][20:0] imag_real_nibble;

    always_ff @(posedge datapath_clk) begin
        for (int index = 0; index < 4; index++) begin
            real_real_nibble[index] <= 21'(upstream_real) * 21'(nibble(reference_real, index));
            imag_imag_nibble[index] <= 21'(upstream_imag) * 21'(nibble(reference_imag, index));
            real_imag_nibble[index] <= 21'(upstream_real) * 21'(nibble(reference_imag, index));
            imag_real_nibble[index] <= 21'(upstream_imag) * 21'(nibble(reference_real, index));
        end
    end

    // ------------------------------------------------------------------------
    // Stage 6: partial products
    // ------------------------------------------------------------------------

    // High parts are the products with bits 15:8 (signed) and low parts those
    // with bits 7:0 (unsigned) of the reference
    logic signed [24:0] real_real_high;
    logic signed [24:0] real_real_low;
    logic signed [24:0] imag_imag_high;
    logic signed [24:0] imag_imag_low;
    logic signed [24:0] real_imag_high;
    logic signed [24:0] real_imag_low;
    logic signed [24:0] imag_real_high;
    logic signed [24:0] imag_real_low;

    function automatic logic signed [24:0] pair(input logic signed [20:0] upper, input logic signed [20:0] lower);
        return (25'(upper) <<< 4) + 25'(lower);
    endfunction

    always_ff @(posedge datapath_clk) begin
        real_real_high <= pair(real_real_nibble[3], real_real_nibble[2]);
        real_real_low  <= pair(real_real_nibble[1], real_real_nibble[0]);
        imag_imag_high <= pair(imag_imag_nibble[3], imag_imag_nibble[2]);
        imag_imag_low  <= pair(imag_imag_nibble[1], imag_imag_nibble[0]);
        real_imag_high <= pair(real_imag_nibble[3], real_imag_nibble[2]);
        real_imag_low  <= pair(real_imag_nibble[1], real_imag_nibble[0]);
        imag_real_high <= pair(imag_real_nibble[3], imag_real_nibble[2]);
        imag_real_low  <= pair(imag_real_nibble[1], imag_real_nibble[0]);
    end

    // ------------------------------------------------------------------------
    // Stage 7: product sums
    // ------------------------------------------------------------------------

    logic signed [33:0] product_real;
    logic signed [33:0] product_imag;

    always_ff @(posedge datapath_clk) begin
        product_real <= ((34'(real_real_high) - 34'(imag_imag_high)) <<< 8)
                      + 34'(real_real_low) - 34'(imag_imag_low);
        product_imag <= ((34'(real_imag_high) + 34'(imag_real_high)) <<< 8)
                      + 34'(real_imag_low) + 34'(imag_real_low);
    end

    // ------------------------------------------------------------------------
    // Stages 8 and 9: shift by MAC_SHIFT, round and saturate
    // ------------------------------------------------------------------------

    // (p + 2^(sh-1)) >>> sh is formed as t = 2p >>> sh, then (t >>> 1) + t[0],
    // which needs no separate case for a shift of zero.
    logic signed [34:0] shifted_real;
    logic signed [34:0] shifted_imag;

    always_ff @(posedge datapath_clk) begin
        shifted_real <= signed'({product_real, 1'b0}) >>> mac_shift;
        shifted_imag <= signed'({product_imag, 1'b0}) >>> mac_shift;
    end

    // The range is checked on t >>> 1 alongside the 32-bit increment, so the
    // increment never sits in front of the comparison.
    function automatic logic [32:0] round_saturate_32(input logic signed [34:0] shifted);
        logic signed [33:0] half;
        logic               round_up;
        logic               above;
        logic               below;
        half     = shifted[34:1];
        round_up = shifted[0];
        above    = (half > 34'sh0_7FFF_FFFF) | ((half == 34'sh0_7FFF_FFFF) & round_up);
        below    = (half < -34'sh0_8000_0001) | ((half == -34'sh0_8000_0001) & ~round_up);
        if (above) begin
            return {1'b1, 32'h7FFF_FFFF};
        end else if (below) begin
            return {1'b1, 32'h8000_0000};
        end else begin
            return {1'b0, half[31:0] + 32'(round_up)};
        end
    endfunction

    logic [32:0] rounded_real;
    logic [32:0] rounded_imag;

    assign rounded_real = round_saturate_32(shifted_real);
    assign rounded_imag = round_saturate_32(shifted_imag);

    logic [31:0] term_real;
    logic [31:0] term_imag;
    logic        term_saturated;

    always_ff @(posedge datapath_clk) begin
        term_real      <= rounded_real[31:0];
        term_imag      <= rounded_imag[31:0];
        term_saturated <= rounded_real[32] | rounded_imag[32];
    end

    // ------------------------------------------------------------------------
    // Add to the average
    // ------------------------------------------------------------------------

    function automatic logic [32:0] add_saturate_32(input logic [31:0] left, input logic [31:0] right);
        logic signed [32:0] total;
        total = 33'(signed'(left)) + 33'(signed'(right));
        if (total[32] != total[31]) begin
            return {1'b1, total[32], {31{~total[32]}}};
        end else begin
            return {1'b0, total[31:0]};
        end
    endfunction

    logic [63:0] average;
    logic [32:0] sum_real;
    logic [32:0] sum_imag;
    logic [31:0] next_real;
    logic [31:0] next_imag;
    logic        sum_saturated;

    assign average       = tag_bin[STAGES][9] ? acc1_rdata : acc0_rdata;
    assign sum_real      = add_saturate_32(average[31:0],  term_real);
    assign sum_imag      = add_saturate_32(average[63:32], term_imag);
    assign next_real     = overwrite ? term_real : sum_real[31:0];
    assign next_imag     = overwrite ? term_imag : sum_imag[31:0];
    assign sum_saturated = ~overwrite & (sum_real[32] | sum_imag[32]);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            saturation_event <= 1'b0;
        end else begin
            saturation_event <= tag_valid[STAGES] & (term_saturated | sum_saturated);
        end
    end

    // ------------------------------------------------------------------------
    // ACC ports
    // ------------------------------------------------------------------------

    logic [1:0] mac_read;
    logic [1:0] mac_write;
    logic [1:0] bank_read;
    logic [8:0] bank_read_addr;

    assign mac_read[0]    = tag_valid[ACC_READ_STAGE] & ~overwrite & ~tag_bin[ACC_READ_STAGE][9];
    assign mac_read[1]    = tag_valid[ACC_READ_STAGE] & ~overwrite & tag_bin[ACC_READ_STAGE][9];
    assign mac_write[0]   = tag_valid[STAGES] & ~tag_bin[STAGES][9];
    assign mac_write[1]   = tag_valid[STAGES] & tag_bin[STAGES][9];
    assign bank_read      = mac_read | {2{inverse_read}};
    assign bank_read_addr = inverse_read ? inverse_read_addr : tag_bin[ACC_READ_STAGE][8:0];

    // Single-port banks: a read and a write of one bank in one cycle would
    // lose the read, which the bank alternation must never allow.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            acc_en <= 2'b00;
            acc_we <= 2'b00;
        end else begin
            acc_en <= bank_read | mac_write;
            acc_we <= mac_write;
            assert (!(bank_read[0] && mac_write[0]));
            assert (!(bank_read[1] && mac_write[1]));
        end
    end

    always_ff @(posedge clk) begin
        for (int bank = 0; bank < 2; bank++) begin
            acc_addr[bank*9 +: 9] <= mac_write[bank] ? tag_bin[STAGES][8:0] : bank_read_addr;
        end
    end

    logic write_clk;

    cpd_clock_gate u_write_gate (
        .clk         (clk),
        .enable      (|mac_write),
        .test_enable (scan_mode),
        .gated_clk   (write_clk)
    );

    always_ff @(posedge write_clk) begin
        acc_wdata <= {next_imag, next_real};
    end

endmodule
