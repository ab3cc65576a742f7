// Two-port SRAM wrapper (write on A, read on B), selects the kit macro by size
module btk_sram_2p #(
  parameter int WORDS = 256,
  parameter int BITS = 32,
  parameter int AW = $clog2(WORDS)
) (
  input  logic            clk,
  input  logic            scan_en,

  // write port A
  input  logic            a_men,
  input  logic            a_wen,
  input  logic [AW-1:0]   a_addr,
  input  logic [BITS-1:0] a_din,
  input  logic [BITS-1:0] a_bm,

  // read port B
  input  logic            b_men,
  input  logic            b_ren,
  input  logic [AW-1:0]   b_addr,
  output logic [BITS-1:0] b_dout,

  // BIST port, writes through A and reads through B
  input  logic            bist_en,
  input  logic            bist_men,
  input  logic            bist_wen,
  input  logic            bist_ren,
  input  logic [AW-1:0]   bist_addr,
  input  logic [BITS-1:0] bist_din
);

  logic            macro_a_men;
  logic            macro_b_men;
  logic            macro_bist_a_men;
  logic            macro_bist_b_men;
  logic [BITS-1:0] bist_bm;
  logic [BITS-1:0] zero_data;
  logic [BITS-1:0] unused_a_dout;

  // no access while the scan chains shift
  assign macro_a_men = a_men & ~scan_en;
  assign macro_b_men = b_men & ~scan_en;
  assign macro_bist_a_men = bist_men & bist_wen & ~scan_en;
  assign macro_bist_b_men = bist_men & bist_ren & ~scan_en;
  assign bist_bm = '1;
  assign zero_data = '0;

  generate
    if (WORDS == 256 && BITS == 32) begin : g_256x32
      RM_IHPSG13_2P_256x32_c2_bm_bist u_macro (
        .A_CLK       (clk),
        .A_MEN       (macro_a_men),
        .A_WEN       (a_wen),
        .A_REN       (1'b0),
        .A_ADDR      (a_addr),
        .A_DIN       (a_din),
        .A_DLY       (1'b1),
        .A_DOUT      (unused_a_dout),
        .A_BM        (a_bm),
        .A_BIST_CLK  (clk),
        .A_BIST_EN   (bist_en),
        .A_BIST_MEN  (macro_bist_a_men),
        .A_BIST_WEN  (bist_wen),
        .A_BIST_REN  (1'b0),
        .A_BIST_ADDR (bist_addr),
        .A_BIST_DIN  (bist_din),
        .A_BIST_BM   (bist_bm),
        .B_CLK       (clk),
        .B_MEN       (macro_b_men),
        .B_WEN       (1'b0),
        .B_REN       (b_ren),
        .B_ADDR      (b_addr),
        .B_DIN       (zero_data),
        .B_DLY       (1'b1),
        .B_DOUT      (b_dout),
        .B_BM        (zero_data),
        .B_BIST_CLK  (clk),
        .B_BIST_EN   (bist_en),
        .B_BIST_MEN  (macro_bist_b_men),
        .B_BIST_WEN  (1'b0),
        .B_BIST_REN  (bist_ren),
        .B_BIST_ADDR (bist_addr),
        .B_BIST_DIN  (zero_data),
        .B_BIST_BM   (zero_data)
      );
    end else if (WORDS == 256 && BITS == 16) begin : g_256x16
      RM_IHPSG13_2P_256x16_c2_bm_bist u_macro (
        .A_CLK       (clk),
        .A_MEN       (macro_a_men),
        .A_WEN       (a_wen),
        .A_REN       (1'b0),
        .A_ADDR      (a_addr),
        .A_DIN       (a_din),
        .A_DLY       (1'b1),
        .A_DOUT      (unused_a_dout),
        .A_BM        (a_bm),
        .A_BIST_CLK  (clk),
        .A_BIST_EN   (bist_en),
        .A_BIST_MEN  (macro_bist_a_men),
        .A_BIST_WEN  (bist_wen),
        .A_BIST_REN  (1'b0),
        .A_BIST_ADDR (bist_addr),
        .A_BIST_DIN  (bist_din),
        .A_BIST_BM   (bist_bm),
        .B_CLK       (clk),
        .B_MEN       (macro_b_men),
        .B_WEN       (1'b0),
        .B_REN       (b_ren),
        .B_ADDR      (b_addr),
        .B_DIN       (zero_data),
        .B_DLY       (1'b1),
        .B_DOUT      (b_dout),
        .B_BM        (zero_data),
        .B_BIST_CLK  (clk),
        .B_BIST_EN   (bist_en),
        .B_BIST_MEN  (macro_bist_b_men),
        .B_BIST_WEN  (1'b0),
        .B_BIST_REN  (bist_ren),
        .B_BIST_ADDR (bist_addr),
        .B_BIST_DIN  (zero_data),
        .B_BIST_BM   (zero_data)
      );
    end else begin : g_unsupported
      $error("btk_sram_2p: no kit macro of %0d x %0d", WORDS, BITS);
    end
  endgenerate

endmodule
