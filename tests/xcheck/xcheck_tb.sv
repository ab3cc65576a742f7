// Four-state check of the control outputs after a chip reset of least length
`timescale 1ns / 1ps

module xcheck_tb;

  localparam realtime CLK_PERIOD = 10.0;
  localparam realtime SPI_HALF = 20.0;
  localparam realtime RESET_LENGTH = 200.0;
  localparam realtime RESET_SETTLE = 20.0;
  localparam logic [31:0] CHIP_ID = 32'h4254_4B01;

  logic        clk = 1'b0;
  logic        pix_clk = 1'b0;
  logic        rst_n;
  logic        spi_sck = 1'b0;
  logic        spi_cs_n = 1'b1;
  logic        spi_mosi = 1'b0;
  wire  [15:0] rpt_data;
  wire         rpt_clk;
  wire         rpt_valid;
  wire         spi_miso;
  wire         irq;
  wire  [3:0]  scan_out;
  wire         bist_done;
  wire         bist_fail;

  bit checking = 1'b0;
  string phase = "before reset";
  string phases [$];
  int checks [string];
  int unknowns [string];
  int rpt_clk_edges = 0;
  int errors = 0;

  serles_btk dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .pix_clk   (pix_clk),
    .pix_fval  (1'b0),
    .pix_lval  (1'b0),
    .pix_data  (12'd0),
    .rpt_data  (rpt_data),
    .rpt_valid (rpt_valid),
    .rpt_clk   (rpt_clk),
    .spi_sck   (spi_sck),
    .spi_cs_n  (spi_cs_n),
    .spi_mosi  (spi_mosi),
    .spi_miso  (spi_miso),
    .irq       (irq),
    .test_mode (1'b0),
    .scan_en   (1'b0),
    .scan_in   (4'b0),
    .scan_out  (scan_out),
    .bist_done (bist_done),
    .bist_fail (bist_fail)
  );

  always #(CLK_PERIOD / 2) clk = ~clk;

  // The sensor clock runs at 40 MHz, asynchronous to clk, with no frame.
  initial begin
    #3.1;
    forever #12.5 pix_clk = ~pix_clk;
  end

  // Outputs are read 1 ns after each clk edge, in both halves of the cycle.
  // The specification gives scan_out no value while rst_n is low, so it is
  // checked from the release on.
  task automatic check_outputs();
    string unknown = "";
    if ($isunknown(rpt_clk)) unknown = {unknown, $sformatf(" rpt_clk=%b", rpt_clk)};
    if ($isunknown(rpt_valid)) unknown = {unknown, $sformatf(" rpt_valid=%b", rpt_valid)};
    if ($isunknown(rpt_data)) unknown = {unknown, $sformatf(" rpt_data=%b", rpt_data)};
    if ($isunknown(irq)) unknown = {unknown, $sformatf(" irq=%b", irq)};
    if ($isunknown(bist_done)) unknown = {unknown, $sformatf(" bist_done=%b", bist_done)};
    if ($isunknown(bist_fail)) unknown = {unknown, $sformatf(" bist_fail=%b", bist_fail)};
    if ($isunknown(scan_out) && phase != "in reset") unknown = {unknown, $sformatf(" scan_out=%b", scan_out)};
    if (spi_cs_n === 1'b0 && $isunknown(spi_miso)) unknown = {unknown, $sformatf(" spi_miso=%b", spi_miso)};
    if (!checks.exists(phase)) begin
      phases.push_back(phase);
      checks[phase] = 0;
      unknowns[phase] = 0;
    end
    checks[phase]++;
    if (unknown != "") begin
      if (unknowns[phase] < 3) begin
        $display("xcheck: %s, %0t:%s", phase, $realtime, unknown);
      end
      unknowns[phase]++;
    end
  endtask

  always @(clk) begin
    #1.0;
    if (checking) begin
      check_outputs();
    end
  end

  always @(posedge rpt_clk) begin
    if (checking) begin
      rpt_clk_edges++;
    end
  end

  // Mode 0 read of one register, sampling spi_miso just before each rising
  // edge of spi_sck.
  task automatic read_register(input logic [12:0] index, output logic [31:0] value);
    logic [15:0] header;
    header = {1'b1, 2'd0, index};
    value = 'x;
    spi_cs_n = 1'b0;
    #(SPI_HALF);
    for (int edge_number = 1; edge_number <= 56; edge_number++) begin
      spi_mosi = edge_number <= 16 ? header[16 - edge_number] : 1'b0;
      #(SPI_HALF - 1.0);
      if (edge_number >= 25) begin
        value = {value[30:0], spi_miso};
      end
      #1.0 spi_sck = 1'b1;
      #(SPI_HALF) spi_sck = 1'b0;
    end
    spi_mosi = 1'b0;
    #(SPI_HALF);
    spi_cs_n = 1'b1;
    #(2 * SPI_HALF);
  endtask

  initial begin
    logic [31:0] value;
    $timeformat(-9, 1, " ns", 0);

    // A run that checks before the reset must see unknowns, which shows that
    // the check works on this netlist.
    if ($test$plusargs("check_before_reset")) begin
      rst_n = 1'b1;
      checking = 1'b1;
      #100.0;
    end

    // reset of the specification's least length, falling from X at power-up
    #0.1;
    rst_n = 1'b0;
    #(RESET_SETTLE);
    phase = "in reset";
    checking = 1'b1;
    #(RESET_LENGTH - RESET_SETTLE);
    rst_n = 1'b1;
    phase = "after reset";
    #3000.0;

    // one register read, then idle
    phase = "in the ID read";
    read_register(13'h00, value);
    if (value !== CHIP_ID) begin
      $display("xcheck: ERROR: ID reads %h, expected %h", value, CHIP_ID);
      errors++;
    end
    phase = "after the ID read";
    #2000.0;
    checking = 1'b0;

    // The report clock must run, or the outputs were only checked while idle.
    if (rpt_clk_edges < 100) begin
      $display("xcheck: ERROR: rpt_clk rose %0d times", rpt_clk_edges);
      errors++;
    end
    foreach (phases[p]) begin
      $display("xcheck: %s, %0d checks, %0d with an unknown output", phases[p], checks[phases[p]],
               unknowns[phases[p]]);
      errors += unknowns[phases[p]];
    end
    $display("xcheck: rpt_clk rose %0d times, ID read %h", rpt_clk_edges, value);
    if (errors == 0) begin
      $display("xcheck: PASS");
    end else begin
      $display("xcheck: FAIL");
      $fatal(1, "four-state check failed");
    end
    $finish;
  end

endmodule
