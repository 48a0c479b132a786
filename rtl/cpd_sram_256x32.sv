// ----------------------------------------------------------------------------
// cpd_sram_256x32.sv
// 256 x 32 single-port SRAM with BIST port and comparator
// ----------------------------------------------------------------------------

module cpd_sram_256x32 (
    input  logic         clk,
    input  logic         scan_mode,
    input  logic         scan_shift,

    // functional port
    input  logic         func_en,
    input  logic         func_we,
    input  logic [7:0]   func_addr,
    input  logic [31:0]  func_wdata,
    input  logic [31:0]  func_wmask,
    output logic [31:0]  rdata,

    // BIST port
    input  logic         bist_en,
    input  logic         bist_clear,
    input  logic         bist_men,
    input  logic         bist_we,
    input  logic         bist_re,
    input  logic [7:0]   bist_addr,
    input  logic         bist_wdata_bit,
    input  logic         bist_compare,
    input  logic         bist_expect_bit,
    output logic         bist_fail
);

    localparam int WIDTH = 32;

    logic             bist_enable_macro;
    logic             bist_enable_last;
    logic             bist_enable_settled;
    logic             bist_guard;
    logic [WIDTH-1:0] macro_dout;
    logic             blocked;
    logic             mismatch;
    logic             macro_enabled;
    logic             macro_men;
    logic             macro_ren;
    logic             macro_bist_men;
    logic             macro_bist_ren;
    logic             read_done;
    logic             read_clk;

    // BIST enable pipeline
    // Kept in each wrapper. Flat synthesis merged the fourteen copies into
    // one, whose enables then crossed the die to every macro with the SRAM
    // clock leading.
    (* keep *)
    always_ff @(posedge clk) begin
        bist_enable_macro   <= bist_en;
        bist_enable_last    <= bist_enable_macro;
        bist_enable_settled <= bist_enable_last;
    end

    // The macro allows no access in the cycle before or after a change of
    // A_BIST_EN, including an abort. Both enables are held low one cycle
    // longer after the change, because the macro samples A_BIST_EN itself on
    // the clock edge.
    assign bist_guard = (bist_en ^ bist_enable_macro)
                      | (bist_enable_macro ^ bist_enable_last)
                      | (bist_enable_last ^ bist_enable_settled);
    assign blocked    = bist_en | bist_enable_macro | bist_enable_last | bist_enable_settled;

    // Enables held off in scan shift
    // The enable registers are on the chains, so in shift they follow the
    // shifted data. The macro then sees no access and A_BIST_EN stays low,
    // so shift writes no word and never changes A_BIST_EN next to an access.
    assign macro_enabled = ~scan_shift;

    assign macro_men      = func_en & ~blocked & macro_enabled;
    assign macro_ren      = func_en & ~func_we & macro_enabled;
    assign macro_bist_men = bist_men & bist_enable_macro & ~bist_guard & macro_enabled;
    assign macro_bist_ren = bist_re & macro_enabled;

    // Macro
    RM_IHPSG13_1P_256x32_c2_bm_bist u_sram (
        .A_CLK       (clk),
        .A_MEN       (macro_men),
        .A_WEN       (func_en & func_we & macro_enabled),
        .A_REN       (macro_ren),
        .A_ADDR      (func_addr),
        .A_DIN       (func_wdata),
        .A_DLY       (1'b1),
        .A_DOUT      (macro_dout),
        .A_BM        (func_wmask),
        .A_BIST_CLK  (clk),
        .A_BIST_EN   (bist_enable_macro & macro_enabled),
        .A_BIST_MEN  (macro_bist_men),
        .A_BIST_WEN  (bist_we & macro_enabled),
        .A_BIST_REN  (macro_bist_ren),
        .A_BIST_ADDR (bist_addr),
        .A_BIST_DIN  ({WIDTH{bist_wdata_bit}}),
        .A_BIST_BM   ({WIDTH{1'b1}})
    );

    // Read data register
    // A_DOUT changes only on a read, so the register is clocked only in the
    // cycle after one and still has no logic in front of it.
    always_ff @(posedge clk) begin
        read_done <= (macro_men & macro_ren) | (macro_bist_men & macro_bist_ren);
    end

    cpd_clock_gate u_read_gate (
        .clk         (clk),
        .enable      (read_done),
        .test_enable (scan_mode),
        .gated_clk   (read_clk)
    );

    always_ff @(posedge read_clk) begin
        rdata <= macro_dout;
    end

    // Comparator and sticky fail
    assign mismatch = bist_compare & (rdata != {WIDTH{bist_expect_bit}});

    always_ff @(posedge clk) begin
        if (bist_clear) begin
            bist_fail <= 1'b0;
        end else if (mismatch) begin
            bist_fail <= 1'b1;
        end
    end

endmodule
