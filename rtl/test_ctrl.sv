// Test control: clock muxes, group clock gates, shift phase counter and resets.
// In shift a two-bit phase counter on the ungated clock opens group gate g only
// in phase g, so the four groups shift 10 ns apart. In functional and capture
// modes every gate passes every edge, and in test mode the resets come from rst_n.
module test_ctrl (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       pix_clk,
  input  logic       spi_sck,
  input  logic       spi_cs_n,
  input  logic       test_mode,
  input  logic       scan_en,
  input  logic       pix_path_reset,

  output logic       clk_g0,
  output logic       clk_g1,
  output logic       clk_g2,
  output logic       clk_g3,
  output logic       pix_clk_g,
  output logic       spi_clk_g,
  output logic       rst_core_n,
  output logic       rst_pix_n,
  output logic       rst_spi_n,
  output logic       rst_spi_toggle_n,
  output logic       spi_ready
);

  logic       shift;
  logic [1:0] phase;
  logic [3:0] gate_enable;
  logic       pix_clk_muxed;
  logic       spi_clk_muxed;
  logic       pix_arst_n;
  logic       cs_high;
  logic       spi_armed;
  logic       spi_frame_rst_n;
  logic [4:0] wake;
  logic       wake_release;
  logic       spi_toggle_rst_n;

  assign shift = test_mode & scan_en;

  // shift phase counter, kept out of the scan chains
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= 2'd0;
    end else if (shift) begin
      phase <= phase + 2'd1;
    end else begin
      phase <= 2'd0;
    end
  end

  // group gate enables
  always_comb begin
    for (int g = 0; g < 4; g++) begin
      gate_enable[g] = ~shift | (phase == 2'(g));
    end
  end

  // group clock gates
  btk_clkgate u_group_gate0 (
    .clk         (clk),
    .enable      (gate_enable[0]),
    .test_enable (1'b0),
    .gclk        (clk_g0)
  );

  btk_clkgate u_group_gate1 (
    .clk         (clk),
    .enable      (gate_enable[1]),
    .test_enable (1'b0),
    .gclk        (clk_g1)
  );

  btk_clkgate u_group_gate2 (
    .clk         (clk),
    .enable      (gate_enable[2]),
    .test_enable (1'b0),
    .gclk        (clk_g2)
  );

  btk_clkgate u_group_gate3 (
    .clk         (clk),
    .enable      (gate_enable[3]),
    .test_enable (1'b0),
    .gclk        (clk_g3)
  );

  // pixel domain, onto clk in test mode, behind its own copy of gate 0
  btk_clkmux u_pix_mux (
    .clk0   (pix_clk),
    .clk1   (clk),
    .select (test_mode),
    .clk    (pix_clk_muxed)
  );

  btk_clkgate u_pix_gate (
    .clk         (pix_clk_muxed),
    .enable      (gate_enable[0]),
    .test_enable (1'b0),
    .gclk        (pix_clk_g)
  );

  // SPI domain, onto clk in test mode, behind its own copy of gate 3
  btk_clkmux u_spi_mux (
    .clk0   (spi_sck),
    .clk1   (clk),
    .select (test_mode),
    .clk    (spi_clk_muxed)
  );

  btk_clkgate u_spi_gate (
    .clk         (spi_clk_muxed),
    .enable      (gate_enable[3]),
    .test_enable (1'b0),
    .gclk        (spi_clk_g)
  );

  // core and pixel resets
  btk_reset_sync u_core_reset (
    .clk        (clk_g3),
    .arst_n     (rst_n),
    .test_mode  (test_mode),
    .test_rst_n (rst_n),
    .rst_n      (rst_core_n)
  );

  // The pixel path reset is a scan flop, so test mode keeps it off the
  // synchronizer's own reset pins, or a shift pattern would clear them.
  assign pix_arst_n = rst_n & ~(pix_path_reset & ~test_mode);

  btk_reset_sync u_pix_reset (
    .clk        (pix_clk_g),
    .arst_n     (pix_arst_n),
    .test_mode  (test_mode),
    .test_rst_n (rst_n),
    .rst_n      (rst_pix_n)
  );

  // SPI frame reset
  btk_sync #(.WIDTH(1), .RESET_VALUE(1'b0)) u_cs_sync (
    .clk   (clk_g3),
    .rst_n (rst_core_n),
    .d     (spi_cs_n),
    .q     (cs_high)
  );

  // Frames are taken only once spi_cs_n has been seen high after the chip
  // reset, so a frame that was already running at reset release is ignored.
  always_ff @(posedge clk_g3 or negedge rst_core_n) begin
    if (!rst_core_n) begin
      spi_armed <= 1'b0;
    end else if (cs_high) begin
      spi_armed <= 1'b1;
    end
  end

  // SPI wake-up steps
  always_ff @(posedge clk_g3 or negedge rst_core_n) begin
    if (!rst_core_n) begin
      wake <= '0;
    end else begin
      wake <= {wake[3:0], 1'b1};
    end
  end

  // With spi_sck stopped, a reset that is low from power-up may never clear the
  // SPI flops in simulation. We release both SPI resets for step 1 and assert them
  // again at step 2, so they fall while spi_sck is idle. Each step changes one
  // bit of the thermometer code, so neither reset can glitch.
  assign wake_release = wake[0] & ~wake[1];
  assign spi_toggle_rst_n = wake_release | wake[2];

  // The toggles clear at step 2 and the core synchronizers hold them from step 4.
  // The core takes requests from step 5 on.
  assign spi_ready = wake[4];

  // Arming takes three edges, so it can't keep the frame reset high at step 2.
  assign spi_frame_rst_n = wake_release | (~spi_cs_n & spi_armed);

  // In test mode the SPI shift logic takes rst_n alone, so spi_cs_n can't
  // clear chain flops during shift.
  btk_clkmux u_spi_reset_mux (
    .clk0   (spi_frame_rst_n),
    .clk1   (rst_n),
    .select (test_mode),
    .clk    (rst_spi_n)
  );

  btk_clkmux u_spi_toggle_reset_mux (
    .clk0   (spi_toggle_rst_n),
    .clk1   (rst_n),
    .select (test_mode),
    .clk    (rst_spi_toggle_n)
  );

endmodule
