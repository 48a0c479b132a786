// ----------------------------------------------------------------------------
// cpd_readout.sv
// Average scaling and delay-profile stream
// ----------------------------------------------------------------------------

module cpd_readout (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_mode,
    input  logic        average_clk,

    // ACC scaling into the first inverse pass
    input  logic [4:0]  out_shift,
    input  logic [63:0] acc0_rdata,
    input  logic [63:0] acc1_rdata,
    output logic [31:0] scaled_a,
    output logic [31:0] scaled_b,
    output logic        scaled_saturated,

    // stream control
    input  logic        stream_start,
    input  logic        cancel,
    output logic        stream_started,
    output logic        stream_done,

    // P1 reads
    output logic [1:0]  p1_read,
    output logic [8:0]  read_addr,
    input  logic [31:0] wb2_rdata,
    input  logic [31:0] wb3_rdata,

    // profile stream
    output logic [31:0] prof_tdata,
    output logic        prof_tvalid,
    output logic        prof_tlast,
    input  logic        prof_tready
);

    localparam int QUEUE_DEPTH = 4;

    // ------------------------------------------------------------------------
    // ACC scaling by OUT_SHIFT
    // ------------------------------------------------------------------------

    // (a + 2^(sh-1)) >>> sh is formed as t = 2a >>> sh, then (t >>> 1) + t[0].
    // The range is checked on t >>> 1 alongside the 16-bit increment.
    function automatic logic [16:0] scale_out(input logic [31:0] value, input logic [4:0] shift);
        logic signed [32:0] shifted;
        logic signed [31:0] half;
        logic               round_up;
        logic               above;
        logic               below;
        shifted  = signed'({value, 1'b0}) >>> shift;
        half     = shifted[32:1];
        round_up = shifted[0];
        above    = (half > 32'sd32767) | ((half == 32'sd32767) & round_up);
        below    = (half < -32'sd32769) | ((half == -32'sd32769) & ~round_up);
        if (above) begin
            return {1'b1, 16'h7FFF};
        end else if (below) begin
            return {1'b1, 16'h8000};
        end else begin
            return {1'b0, half[15:0] + 16'(round_up)};
        end
    endfunction

    logic [16:0] scaled_a_real;
    logic [16:0] scaled_a_imag;
    logic [16:0] scaled_b_real;
    logic [16:0] scaled_b_imag;

    assign scaled_a_real = scale_out(acc0_rdata[31:0],  out_shift);
    assign scaled_a_imag = scale_out(acc0_rdata[63:32], out_shift);
    assign scaled_b_real = scale_out(acc1_rdata[31:0],  out_shift);
    assign scaled_b_imag = scale_out(acc1_rdata[63:32], out_shift);

    always_ff @(posedge average_clk) begin
        scaled_a         <= {scaled_a_imag[15:0], scaled_a_real[15:0]};
        scaled_b         <= {scaled_b_imag[15:0], scaled_b_real[15:0]};
        scaled_saturated <= scaled_a_real[16] | scaled_a_imag[16] | scaled_b_real[16] | scaled_b_imag[16];
    end

    // ------------------------------------------------------------------------
    // Lag reads
    // ------------------------------------------------------------------------

    // Lag L sits at point bitrev10(L), word L[8:0] reversed, bank parity(L).
    function automatic logic [8:0] point_word(input logic [9:0] lag);
        for (int i = 0; i < 9; i++) begin
            point_word[i] = lag[8-i];
        end
    endfunction

    logic       reading;
    logic       completing;
    logic [9:0] issue_lag;
    logic [9:0] popped;
    logic [3:1] tag_valid;
    logic [3:1] tag_parity;
    logic [3:1] tag_last;
    logic [2:0] queue_count;
    logic [1:0] in_flight;
    logic [2:0] outstanding;
    logic       issue;

    // Reads are issued only while the queue and output register can take
    // every beat in flight.
    assign in_flight   = 2'(tag_valid[1]) + 2'(tag_valid[2]) + 2'(tag_valid[3]);
    assign outstanding = 3'(in_flight) + queue_count + 3'(prof_tvalid);
    assign issue       = reading & ~issue_lag[9] & (outstanding < 3'(QUEUE_DEPTH + 1));
    assign p1_read[0]  = issue & ~(^issue_lag);
    assign p1_read[1]  = issue & (^issue_lag);
    assign read_addr   = point_word(issue_lag);

    always_ff @(posedge clk) begin
        tag_parity <= {tag_parity[2:1], ^issue_lag};
        tag_last   <= {tag_last[2:1], (issue_lag == 10'd511)};
    end

    // ------------------------------------------------------------------------
    // Queue and output register
    // ------------------------------------------------------------------------

    // prof_tready only enables the output register and moves the queue
    // pointers, because the port leaves little of the cycle.
    logic [31:0] queue_data [QUEUE_DEPTH];
    logic        queue_last [QUEUE_DEPTH];
    logic [1:0]  write_pointer;
    logic [1:0]  read_pointer;
    logic        pop;
    logic        push;
    logic        flush;
    logic        completion;
    logic        load_output;
    logic        from_queue;
    logic        bypass;
    logic        enqueue;
    logic [9:0]  next_lag;
    logic [31:0] push_data;

    assign pop         = prof_tvalid & prof_tready;
    assign flush       = cancel & ~stream_started;
    assign completion  = completing | (cancel & stream_started);
    assign push        = tag_valid[3] & ~cancel & ~completing;
    assign push_data   = tag_parity[3] ? wb3_rdata : wb2_rdata;
    assign next_lag    = popped + 10'(pop);
    assign load_output = ~prof_tvalid | prof_tready;
    assign from_queue  = load_output & (queue_count != 3'd0);
    assign bypass      = load_output & (queue_count == 3'd0) & push;
    assign enqueue     = push & ~bypass;

    // One gate for each entry
    for (genvar entry = 0; entry < QUEUE_DEPTH; entry++) begin : g_queue
        logic        entry_clk;
        logic [31:0] entry_data;
        logic        entry_last;

        cpd_clock_gate u_entry_gate (
            .clk         (clk),
            .enable      (push & (write_pointer == 2'(entry))),
            .test_enable (scan_mode),
            .gated_clk   (entry_clk)
        );

        always_ff @(posedge entry_clk) begin
            entry_data <= push_data;
            entry_last <= tag_last[3];
        end

        assign queue_data[entry] = entry_data;
        assign queue_last[entry] = entry_last;
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_pointer <= 2'd0;
            read_pointer  <= 2'd0;
            queue_count   <= 3'd0;
        end else if (flush || completion) begin
            write_pointer <= 2'd0;
            read_pointer  <= 2'd0;
            queue_count   <= 3'd0;
        end else begin
            if (enqueue) begin
                write_pointer <= write_pointer + 2'd1;
            end
            if (from_queue) begin
                read_pointer <= read_pointer + 2'd1;
            end
            queue_count <= queue_count + 3'(enqueue) - 3'(from_queue);
        end
    end

    // A stop while streaming keeps the beat on offer and then completes the
    // packet with zero beats, reading nothing more from the banks. The last
    // beat's data and tlast stay on the port after it transfers.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            prof_tvalid <= 1'b0;
            prof_tdata  <= 32'd0;
            prof_tlast  <= 1'b0;
        end else if (flush) begin
            prof_tvalid <= 1'b0;
        end else if (load_output) begin
            if (completion && prof_tvalid && prof_tlast) begin
                prof_tvalid <= 1'b0;
            end else if (completion) begin
                prof_tvalid <= 1'b1;
                prof_tdata  <= 32'd0;
                prof_tlast  <= (next_lag == 10'd511);
            end else if (from_queue) begin
                prof_tvalid <= 1'b1;
                prof_tdata  <= queue_data[read_pointer];
                prof_tlast  <= queue_last[read_pointer];
            end else if (bypass) begin
                prof_tvalid <= 1'b1;
                prof_tdata  <= push_data;
                prof_tlast  <= tag_last[3];
            end else begin
                prof_tvalid <= 1'b0;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Stream state
    // ------------------------------------------------------------------------

    logic finished;

    assign finished = pop & prof_tlast;

    // Lag counters
    // The gates are also open while the reset is asserted, because a
    // two-state simulator that starts with the reset already low applies it
    // only at a clock edge.
    logic counting;
    logic issue_clk;
    logic popped_clk;

    assign counting = ~flush & ~finished;

    // prof_tready stays off the issue gate, whose clock pin arrives well
    // ahead of the registers that the port budget counts from. A stream
    // finishes only after its last lag is issued, so issue is low then.
    cpd_clock_gate u_issue_gate (
        .clk         (clk),
        .enable      (stream_start | (~flush & issue) | ~rst_n),
        .test_enable (scan_mode),
        .gated_clk   (issue_clk)
    );

    cpd_clock_gate u_popped_gate (
        .clk         (clk),
        .enable      (stream_start | (counting & pop) | ~rst_n),
        .test_enable (scan_mode),
        .gated_clk   (popped_clk)
    );

    always @(posedge clk) begin
        if (finished) begin
            assert (!issue);
        end
    end

    always_ff @(posedge issue_clk or negedge rst_n) begin
        if (!rst_n) begin
            issue_lag <= 10'd0;
        end else if (stream_start) begin
            issue_lag <= 10'd0;
        end else begin
            issue_lag <= issue_lag + 10'd1;
        end
    end

    always_ff @(posedge popped_clk or negedge rst_n) begin
        if (!rst_n) begin
            popped <= 10'd0;
        end else if (stream_start) begin
            popped <= 10'd0;
        end else begin
            popped <= popped + 10'd1;
        end
    end

    // Stream control
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            reading        <= 1'b0;
            completing     <= 1'b0;
            stream_started <= 1'b0;
            stream_done    <= 1'b0;
            tag_valid      <= 3'b000;
        end else begin
            stream_done <= 1'b0;
            tag_valid   <= {tag_valid[2:1], issue};

            if (stream_start) begin
                reading <= 1'b1;
            end else if (flush || finished) begin
                reading        <= 1'b0;
                completing     <= 1'b0;
                stream_started <= 1'b0;
                stream_done    <= finished;
                tag_valid      <= 3'b000;
            end else begin
                if (completion) begin
                    reading    <= 1'b0;
                    completing <= 1'b1;
                    tag_valid  <= 3'b000;
                end
                stream_started <= stream_started | (load_output & (from_queue | bypass));
            end
        end
    end

endmodule
