// ----------------------------------------------------------------------------
// cpd_engine_sequencer.sv
// FFT pass sequencer and parity bank addressing
// ----------------------------------------------------------------------------

module cpd_engine_sequencer (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_mode,
    input  logic        datapath_clk,

    // transform control
    input  logic        start,
    input  logic [1:0]  kind,
    input  logic        cancel,
    input  logic [11:0] window_start,
    input  logic        store_write,
    output logic        active,
    output logic        done,
    output logic [1:0]  transform_kind,

    // pass settings
    input  logic [9:0]  forward_scale,
    input  logic [9:0]  inverse_scale,
    output logic        pass_first,
    output logic        pass_reads_p0,
    output logic        pass_inverse,
    output logic        pass_scale,
    output logic        pass_conjugate,

    // reads, issued this cycle
    output logic        ub_read,
    output logic [8:0]  first_pass_addr,
    output logic [3:0]  dl_read,
    output logic [8:0]  dl_read_addr,
    output logic        acc_read,
    output logic [3:0]  wb_read,
    output logic [8:0]  read_addr_even,
    output logic [8:0]  read_addr_odd,
    output logic        tw_read,
    output logic [7:0]  tw_read_addr,

    // operand select, aligned with read data
    output logic        operand_parity,
    output logic [2:0]  operand_dl_select,
    output logic        operand_twiddle_upper,
    output logic        operand_valid,

    // writes, from the last butterfly stage
    output logic [3:0]  wb_write,
    output logic [1:0]  cr_write,
    output logic [8:0]  write_addr_even,
    output logic [8:0]  write_addr_odd,
    output logic        write_swap,
    output logic        result_valid
);

    localparam logic [1:0] KIND_UPSTREAM  = 2'd0;
    localparam logic [1:0] KIND_REFERENCE = 2'd1;
    localparam logic [1:0] KIND_INVERSE   = 2'd2;

    localparam int STAGES = 8;

    // ------------------------------------------------------------------------
    // Point addressing
    // ------------------------------------------------------------------------

    // Butterfly j of pass p pairs i0 (j with a zero inserted at bit 9-p) and
    // i1 = i0 + 512 >> p. The two differ in one bit, so they always sit in
    // opposite banks, and i0 has the parity of j. Both return word n[9:1].
    function automatic logic [8:0] word_first(input logic [8:0] index, input logic [3:0] pass);
        logic [8:0] low_mask;
        low_mask = 9'h1FF >> pass;
        return (index & ~low_mask) | ((index & low_mask) >> 1);
    endfunction

    function automatic logic [8:0] word_second(input logic [8:0] index, input logic [3:0] pass);
        return word_first(index, pass) | (9'h100 >> pass);
    endfunction

    // ------------------------------------------------------------------------
    // Pass state
    // ------------------------------------------------------------------------

    logic [3:0]           pass;
    logic [8:0]           index;
    logic [11:0]          position;
    logic                 issued_all;
    logic [STAGES:1]      tag_valid;
    logic [STAGES:1][8:0] tag_index;
    logic [3:1][2:0]      tag_dl_select;
    logic [3:1]           tag_upper;
    logic                 issue;
    logic                 stall;
    logic                 pipeline_draining;

    assign pass_first     = (pass == 4'd0);
    assign pass_reads_p0  = pass[0];
    assign pass_inverse   = (transform_kind == KIND_INVERSE);
    assign pass_scale     = pass_inverse ? inverse_scale[pass] : forward_scale[pass];
    assign pass_conjugate = (transform_kind == KIND_REFERENCE) & (pass == 4'd9);

    // A sample write takes the UB and DL ports for one cycle, so the first
    // pass of phases A and C holds its issue then.
    assign stall             = pass_first & (transform_kind != KIND_INVERSE) & store_write;
    assign issue             = active & ~issued_all & ~stall;
    assign pipeline_draining = |tag_valid[STAGES-1:1];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            active         <= 1'b0;
            done           <= 1'b0;
            transform_kind <= KIND_UPSTREAM;
            pass           <= 4'd0;
            issued_all     <= 1'b0;
        end else begin
            done <= 1'b0;

            if (cancel) begin
                active     <= 1'b0;
                issued_all <= 1'b0;
            end else if (start) begin
                active         <= 1'b1;
                transform_kind <= kind;
                pass           <= 4'd0;
                issued_all     <= 1'b0;
            end else if (active) begin
                if (issue && index == 9'd511) begin
                    issued_all <= 1'b1;
                end

                // The next pass starts when only the last result is left in the
                // pipeline, because its write reaches the bank one cycle before
                // the first read.
                if (issued_all && !pipeline_draining) begin
                    if (pass == 4'd9) begin
                        active <= 1'b0;
                        done   <= 1'b1;
                    end else begin
                        pass <= pass + 4'd1;
                    end
                    issued_all <= 1'b0;
                end
            end
        end
    end

    // Index and window position
    // The gates are also open while the reset is asserted, because a
    // two-state simulator that starts with the reset already low applies it
    // only at a clock edge.
    logic pass_end;
    logic index_clk;
    logic position_clk;

    assign pass_end = active & issued_all & ~pipeline_draining;

    cpd_clock_gate u_index_gate (
        .clk         (clk),
        .enable      ((~cancel & (start | issue | pass_end)) | ~rst_n),
        .test_enable (scan_mode),
        .gated_clk   (index_clk)
    );

    cpd_clock_gate u_position_gate (
        .clk         (clk),
        .enable      ((~cancel & (start | issue)) | ~rst_n),
        .test_enable (scan_mode),
        .gated_clk   (position_clk)
    );

    always_ff @(posedge index_clk or negedge rst_n) begin
        if (!rst_n) begin
            index <= 9'd0;
        end else if (issue && !start) begin
            index <= index + 9'd1;
        end else begin
            index <= 9'd0;
        end
    end

    always_ff @(posedge position_clk or negedge rst_n) begin
        if (!rst_n) begin
            position <= 12'd0;
        end else if (start) begin
            position <= window_start;
        end else begin
            position <= position + 12'd1;
        end
    end

    // ------------------------------------------------------------------------
    // Tag pipeline
    // ------------------------------------------------------------------------

    logic [8:0] issue_word_first;
    logic [8:0] issue_word_second;
    logic [8:0] issue_twiddle;
    logic       issue_parity;

    assign issue_word_first  = word_first(index, pass);
    assign issue_word_second = word_second(index, pass);
    assign issue_twiddle     = 9'(index << pass);
    assign issue_parity      = ^index;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            tag_valid <= '0;
        end else if (cancel) begin
            tag_valid <= '0;
        end else begin
            tag_valid <= {tag_valid[STAGES-1:1], issue};
        end
    end

    // The tags run on the butterfly's gated clock, which is open while the
    // sequencer is active, and the last result leaves before it falls.
    always_ff @(posedge datapath_clk) begin
        tag_index[1]     <= index;
        tag_dl_select[1] <= {position[11:10], position[0]};
        tag_upper[1]     <= issue_twiddle[8];
        for (int stage = 2; stage <= STAGES; stage++) begin
            tag_index[stage] <= tag_index[stage-1];
        end
        for (int stage = 2; stage <= 3; stage++) begin
            tag_dl_select[stage] <= tag_dl_select[stage-1];
            tag_upper[stage]     <= tag_upper[stage-1];
        end
    end

    // ------------------------------------------------------------------------
    // Read requests
    // ------------------------------------------------------------------------

    assign first_pass_addr = index;
    assign ub_read         = issue & pass_first & (transform_kind == KIND_UPSTREAM);
    assign acc_read        = issue & pass_first & (transform_kind == KIND_INVERSE);
    assign dl_read_addr    = position[9:1];

    always_comb begin
        dl_read = 4'b0000;
        if (issue && pass_first && transform_kind == KIND_REFERENCE) begin
            dl_read[position[11:10]] = 1'b1;
        end
    end

    assign wb_read[0]     = issue & ~pass_first & pass_reads_p0;
    assign wb_read[1]     = issue & ~pass_first & pass_reads_p0;
    assign wb_read[2]     = issue & ~pass_first & ~pass_reads_p0;
    assign wb_read[3]     = issue & ~pass_first & ~pass_reads_p0;
    assign read_addr_even = issue_parity ? issue_word_second : issue_word_first;
    assign read_addr_odd  = issue_parity ? issue_word_first  : issue_word_second;

    assign tw_read      = issue;
    assign tw_read_addr = issue_twiddle[7:0];

    // ------------------------------------------------------------------------
    // Operand select and write requests
    // ------------------------------------------------------------------------

    assign operand_parity        = ^tag_index[3];
    assign operand_dl_select     = tag_dl_select[3];
    assign operand_twiddle_upper = tag_upper[3];
    assign operand_valid         = tag_valid[4];

    logic [8:0] result_word_first;
    logic [8:0] result_word_second;
    logic       result_parity;

    assign result_word_first  = word_first(tag_index[STAGES], pass);
    assign result_word_second = word_second(tag_index[STAGES], pass);
    assign result_parity      = ^tag_index[STAGES];
    assign result_valid       = tag_valid[STAGES];

    // Even passes write P0 and odd passes P1, except that the last pass of
    // the reference transform writes its conjugate to CR.
    assign wb_write[0]     = result_valid & ~pass[0];
    assign wb_write[1]     = result_valid & ~pass[0];
    assign wb_write[2]     = result_valid & pass[0] & ~pass_conjugate;
    assign wb_write[3]     = result_valid & pass[0] & ~pass_conjugate;
    assign cr_write[0]     = result_valid & pass_conjugate;
    assign cr_write[1]     = result_valid & pass_conjugate;
    assign write_addr_even = result_parity ? result_word_second : result_word_first;
    assign write_addr_odd  = result_parity ? result_word_first  : result_word_second;
    assign write_swap      = result_parity;

endmodule
