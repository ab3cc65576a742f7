// Latch clock gate for the formal checks, in place of the kit cell
module btk_clkgate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gclk
);

  logic open;

  always_latch begin
    if (!clk) begin
      open = enable | test_enable;
    end
  end

  assign gclk = clk & open;

endmodule
