// Reset synchronizer with test-mode bypass
module btk_reset_sync (
  input  logic clk,
  input  logic arst_n,
  input  logic test_mode,
  input  logic test_rst_n,
  output logic rst_n
);

  logic released;

  btk_sync #(.WIDTH(1), .RESET_VALUE(1'b0)) u_sync (
    .clk   (clk),
    .rst_n (arst_n),
    .d     (1'b1),
    .q     (released)
  );

  // In test mode the reset pin drives the flops directly, so scan controls every
  // reset. The bypass is a kit mux cell because a mux built of gates can glitch.
  btk_clkmux u_bypass (
    .clk0   (released),
    .clk1   (test_rst_n),
    .select (test_mode),
    .clk    (rst_n)
  );

endmodule
