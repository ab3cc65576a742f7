// BIST collar of one SRAM: range check, compare and sticky fail flag.
// The read data are compared a byte at a time in the cycle after the read, so
// the slow macro output meets only an XOR and a small OR before its flop.
// The byte flags are taken in every cycle and qualified by the delayed read
// strobe one stage later, so that the flags' cone holds no control net and
// they are placed beside the macro's data pins.
module bist_collar #(
  parameter int WORDS = 256,
  parameter int BITS = 64,
  parameter int AW = $clog2(WORDS)
) (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,

  // from the sequencer
  input  logic            bist_en,
  input  logic            bist_clear,
  input  logic            bist_men,
  input  logic            bist_wen,
  input  logic            bist_ren,
  input  logic [9:0]      bist_addr,
  input  logic            bist_data,
  input  logic            bist_expect,

  // to the SRAM wrapper
  output logic            sram_bist_en,
  output logic            sram_bist_men,
  output logic            sram_bist_wen,
  output logic            sram_bist_ren,
  output logic [AW-1:0]   sram_bist_addr,
  output logic [BITS-1:0] sram_bist_din,
  input  logic [BITS-1:0] sram_dout,

  output logic            fail
);

  localparam int GROUPS = (BITS + 7) / 8;

  logic              in_range;
  logic              read_pending;
  logic              compare_valid;
  logic [BITS-1:0]   difference;
  logic [GROUPS-1:0] group_mismatch;
  logic [GROUPS-1:0] mismatch;

  // skip addresses beyond this macro
  if (AW < 10) begin : g_range
    assign in_range = (bist_addr[9:AW] == '0);
  end else begin : g_full
    assign in_range = 1'b1;
  end

  assign sram_bist_en = bist_en;
  assign sram_bist_men = bist_men & in_range;
  assign sram_bist_wen = bist_wen;
  assign sram_bist_ren = bist_ren;
  assign sram_bist_addr = bist_addr[AW-1:0];
  assign sram_bist_din = {BITS{bist_data}};

  // compare, one flag per byte
  assign difference = sram_dout ^ {BITS{bist_expect}};

  always_comb begin
    group_mismatch = '0;
    for (int i = 0; i < BITS; i++) begin
      group_mismatch[i / 8] = group_mismatch[i / 8] | difference[i];
    end
  end

  // Outside BIST the flags stop following the macro output. Read and compare
  // strobes are already low then, so the fail flag is not affected. The clear
  // only comes with bist_en, but it opens the gate by itself, so that the
  // functional mode's case analysis on bist_en leaves these flops clocked.
  // Reset opens the gate too: a reset that is low from power-up has no falling
  // edge in simulation, so these flops would only clear on a clock edge.
  logic compare_load;
  logic compare_clk;

  assign compare_load = bist_en | bist_clear | !rst_n;

  btk_clkgate u_gate_compare (
    .clk         (clk),
    .enable      (compare_load),
    .test_enable (scan_en),
    .gclk        (compare_clk)
  );

  always_ff @(posedge compare_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
      compare_valid <= 1'b0;
      mismatch <= '0;
      fail <= 1'b0;
    end else if (bist_clear) begin
      read_pending <= 1'b0;
      compare_valid <= 1'b0;
      mismatch <= '0;
      fail <= 1'b0;
    end else begin
      read_pending <= sram_bist_men & bist_ren;
      compare_valid <= read_pending;
      mismatch <= group_mismatch;
      fail <= fail | (compare_valid & (|mismatch));
    end
  end

endmodule
