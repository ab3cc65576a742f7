// Single-port SRAM wrapper, selects the kit macro by size
module btk_sram_1p #(
  parameter int WORDS = 256,
  parameter int BITS = 64,
  parameter int AW = $clog2(WORDS)
) (
  input  logic            clk,
  input  logic            scan_en,

  // functional port
  input  logic            men,
  input  logic            wen,
  input  logic            ren,
  input  logic [AW-1:0]   addr,
  input  logic [BITS-1:0] din,
  input  logic [BITS-1:0] bm,
  output logic [BITS-1:0] dout,

  // BIST port
  input  logic            bist_en,
  input  logic            bist_men,
  input  logic            bist_wen,
  input  logic            bist_ren,
  input  logic [AW-1:0]   bist_addr,
  input  logic [BITS-1:0] bist_din
);

  logic            macro_men;
  logic            macro_bist_men;
  logic [BITS-1:0] bist_bm;

  // no access while the scan chains shift
  assign macro_men = men & ~scan_en;
  assign macro_bist_men = bist_men & ~scan_en;
  assign bist_bm = '1;

  generate
    if (WORDS == 1024 && BITS == 64) begin : g_1024x64
      RM_IHPSG13_1P_1024x64_c2_bm_bist u_macro (
        .A_CLK       (clk),
        .A_MEN       (macro_men),
        .A_WEN       (wen),
        .A_REN       (ren),
        .A_ADDR      (addr),
        .A_DIN       (din),
        .A_DLY       (1'b1),
        .A_DOUT      (dout),
        .A_BM        (bm),
        .A_BIST_CLK  (clk),
        .A_BIST_EN   (bist_en),
        .A_BIST_MEN  (macro_bist_men),
        .A_BIST_WEN  (bist_wen),
        .A_BIST_REN  (bist_ren),
        .A_BIST_ADDR (bist_addr),
        .A_BIST_DIN  (bist_din),
        .A_BIST_BM   (bist_bm)
      );
    end else if (WORDS == 256 && BITS == 64) begin : g_256x64
      RM_IHPSG13_1P_256x64_c2_bm_bist u_macro (
        .A_CLK       (clk),
        .A_MEN       (macro_men),
        .A_WEN       (wen),
        .A_REN       (ren),
        .A_ADDR      (addr),
        .A_DIN       (din),
        .A_DLY       (1'b1),
        .A_DOUT      (dout),
        .A_BM        (bm),
        .A_BIST_CLK  (clk),
        .A_BIST_EN   (bist_en),
        .A_BIST_MEN  (macro_bist_men),
        .A_BIST_WEN  (bist_wen),
        .A_BIST_REN  (bist_ren),
        .A_BIST_ADDR (bist_addr),
        .A_BIST_DIN  (bist_din),
        .A_BIST_BM   (bist_bm)
      );
    end else if (WORDS == 256 && BITS == 32) begin : g_256x32
      RM_IHPSG13_1P_256x32_c2_bm_bist u_macro (
        .A_CLK       (clk),
        .A_MEN       (macro_men),
        .A_WEN       (wen),
        .A_REN       (ren),
        .A_ADDR      (addr),
        .A_DIN       (din),
        .A_DLY       (1'b1),
        .A_DOUT      (dout),
        .A_BM        (bm),
        .A_BIST_CLK  (clk),
        .A_BIST_EN   (bist_en),
        .A_BIST_MEN  (macro_bist_men),
        .A_BIST_WEN  (bist_wen),
        .A_BIST_REN  (bist_ren),
        .A_BIST_ADDR (bist_addr),
        .A_BIST_DIN  (bist_din),
        .A_BIST_BM   (bist_bm)
      );
    end else begin : g_unsupported
      $error("btk_sram_1p: no kit macro of %0d x %0d", WORDS, BITS);
    end
  endgenerate

endmodule
