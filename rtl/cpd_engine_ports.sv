// ----------------------------------------------------------------------------
// cpd_engine_ports.sv
// Macro port multiplexers and address registers
// ----------------------------------------------------------------------------

module cpd_engine_ports (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_mode,

    // sample store writes
    input  logic         store_write,
    input  logic [11:0]  store_instant,
    input  logic [31:0]  store_reference,
    input  logic [31:0]  store_upstream,

    // sequencer reads and writes
    input  logic         seq_ub_read,
    input  logic [8:0]   seq_first_pass_addr,
    input  logic [3:0]   seq_dl_read,
    input  logic [8:0]   seq_dl_read_addr,
    input  logic [3:0]   seq_wb_read,
    input  logic [8:0]   seq_read_addr_even,
    input  logic [8:0]   seq_read_addr_odd,
    input  logic [3:0]   seq_wb_write,
    input  logic [1:0]   seq_cr_write,
    input  logic [8:0]   seq_write_addr_even,
    input  logic [8:0]   seq_write_addr_odd,
    input  logic         seq_write_swap,
    input  logic [31:0]  result_0,
    input  logic [31:0]  result_1,
    input  logic         seq_tw_read,
    input  logic [7:0]   seq_tw_read_addr,

    // accumulator and readout reads of P1 and CR
    input  logic [1:0]   mac_p1_read,
    input  logic [1:0]   mac_cr_read,
    input  logic [8:0]   mac_read_addr,
    input  logic [1:0]   readout_p1_read,
    input  logic [8:0]   readout_read_addr,

    // twiddle table access
    input  logic         tw_req,
    input  logic         tw_we,
    input  logic [7:0]   tw_addr,
    input  logic [31:0]  tw_wdata,
    output logic         tw_done,

    // UB
    output logic         ub_en,
    output logic         ub_we,
    output logic [8:0]   ub_addr,
    output logic [63:0]  ub_wdata,
    output logic [63:0]  ub_wmask,

    // DL0 to DL3, one shared address and data bus
    output logic [3:0]   dl_en,
    output logic         dl_we,
    output logic [8:0]   dl_addr,
    output logic [63:0]  dl_wdata,
    output logic [63:0]  dl_wmask,

    // WB0 to WB3 and CR0, CR1, data shared by bank parity
    output logic [3:0]   wb_en,
    output logic [3:0]   wb_we,
    output logic [35:0]  wb_addr,
    output logic [1:0]   cr_en,
    output logic [1:0]   cr_we,
    output logic [17:0]  cr_addr,
    output logic [31:0]  wdata_even,
    output logic [31:0]  wdata_odd,

    // TW
    output logic         tw_en,
    output logic         tw_macro_we,
    output logic [7:0]   tw_macro_addr,
    output logic [31:0]  tw_macro_wdata
);

    // ------------------------------------------------------------------------
    // UB and DL
    // ------------------------------------------------------------------------

    logic [31:0] ub_data;
    logic        ub_mask_high;
    logic [31:0] dl_data;
    logic        dl_mask_high;
    logic [3:0]  dl_write;
    logic        store_clk;

    always_comb begin
        dl_write                       = 4'b0000;
        dl_write[store_instant[11:10]] = store_write;
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ub_en <= 1'b0;
            ub_we <= 1'b0;
            dl_en <= 4'b0000;
            dl_we <= 1'b0;
        end else begin
            ub_en <= store_write | seq_ub_read;
            ub_we <= store_write;
            dl_en <= dl_write | seq_dl_read;
            dl_we <= store_write;
        end
    end

    always_ff @(posedge clk) begin
        ub_addr <= store_write ? store_instant[8:0] : seq_first_pass_addr;
        dl_addr <= store_write ? store_instant[9:1] : seq_dl_read_addr;
    end

    cpd_clock_gate u_store_gate (
        .clk         (clk),
        .enable      (store_write),
        .test_enable (scan_mode),
        .gated_clk   (store_clk)
    );

    always_ff @(posedge store_clk) begin
        ub_data      <= store_upstream;
        ub_mask_high <= store_instant[9];
        dl_data      <= store_reference;
        dl_mask_high <= store_instant[0];
    end

    assign ub_wdata = {ub_data, ub_data};
    assign ub_wmask = {{32{ub_mask_high}}, {32{~ub_mask_high}}};
    assign dl_wdata = {dl_data, dl_data};
    assign dl_wmask = {{32{dl_mask_high}}, {32{~dl_mask_high}}};

    // ------------------------------------------------------------------------
    // WB and CR
    // ------------------------------------------------------------------------

    // Requests come from one phase at a time, so each address is a plain
    // AND-OR of the enabled sources.
    logic [3:0] wb_read;
    logic [1:0] cr_read;
    logic [8:0] wb0_next_addr;
    logic [8:0] wb1_next_addr;
    logic [8:0] wb2_next_addr;
    logic [8:0] wb3_next_addr;
    logic [8:0] cr0_next_addr;
    logic [8:0] cr1_next_addr;
    logic       result_clk;

    assign wb_read = seq_wb_read | {mac_p1_read, 2'b00} | {readout_p1_read, 2'b00};
    assign cr_read = mac_cr_read;

    assign wb0_next_addr = ({9{seq_wb_read[0]}}     & seq_read_addr_even)
                         | ({9{seq_wb_write[0]}}    & seq_write_addr_even);
    assign wb1_next_addr = ({9{seq_wb_read[1]}}     & seq_read_addr_odd)
                         | ({9{seq_wb_write[1]}}    & seq_write_addr_odd);
    assign wb2_next_addr = ({9{seq_wb_read[2]}}     & seq_read_addr_even)
                         | ({9{seq_wb_write[2]}}    & seq_write_addr_even)
                         | ({9{mac_p1_read[0]}}     & mac_read_addr)
                         | ({9{readout_p1_read[0]}} & readout_read_addr);
    assign wb3_next_addr = ({9{seq_wb_read[3]}}     & seq_read_addr_odd)
                         | ({9{seq_wb_write[3]}}    & seq_write_addr_odd)
                         | ({9{mac_p1_read[1]}}     & mac_read_addr)
                         | ({9{readout_p1_read[1]}} & readout_read_addr);
    assign cr0_next_addr = ({9{seq_cr_write[0]}}    & seq_write_addr_even)
                         | ({9{mac_cr_read[0]}}     & mac_read_addr);
    assign cr1_next_addr = ({9{seq_cr_write[1]}}    & seq_write_addr_odd)
                         | ({9{mac_cr_read[1]}}     & mac_read_addr);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            wb_en <= 4'b0000;
            wb_we <= 4'b0000;
            cr_en <= 2'b00;
            cr_we <= 2'b00;
        end else begin
            wb_en <= wb_read | seq_wb_write;
            wb_we <= seq_wb_write;
            cr_en <= cr_read | seq_cr_write;
            cr_we <= seq_cr_write;
        end
    end

    always_ff @(posedge clk) begin
        wb_addr <= {wb3_next_addr, wb2_next_addr, wb1_next_addr, wb0_next_addr};
        cr_addr <= {cr1_next_addr, cr0_next_addr};
    end

    cpd_clock_gate u_result_gate (
        .clk         (clk),
        .enable      ((|seq_wb_write) | (|seq_cr_write)),
        .test_enable (scan_mode),
        .gated_clk   (result_clk)
    );

    always_ff @(posedge result_clk) begin
        wdata_even <= seq_write_swap ? result_1 : result_0;
        wdata_odd  <= seq_write_swap ? result_0 : result_1;
    end

    // ------------------------------------------------------------------------
    // TW
    // ------------------------------------------------------------------------

    logic [2:1] tw_pending;
    logic       twiddle_clk;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            tw_en       <= 1'b0;
            tw_macro_we <= 1'b0;
            tw_pending  <= 2'b00;
            tw_done     <= 1'b0;
        end else begin
            tw_en       <= tw_req | seq_tw_read;
            tw_macro_we <= tw_req & tw_we;
            tw_pending  <= {tw_pending[1], tw_req};
            tw_done     <= tw_pending[2];
        end
    end

    always_ff @(posedge clk) begin
        tw_macro_addr <= tw_req ? tw_addr : seq_tw_read_addr;
    end

    cpd_clock_gate u_twiddle_gate (
        .clk         (clk),
        .enable      (tw_req),
        .test_enable (scan_mode),
        .gated_clk   (twiddle_clk)
    );

    always_ff @(posedge twiddle_clk) begin
        tw_macro_wdata <= tw_wdata;
    end

endmodule
