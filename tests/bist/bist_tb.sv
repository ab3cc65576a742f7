// Memory BIST of the netlist, started and read back over SPI at the pads
`timescale 1ns / 1ps

module bist_tb;

  localparam int FAULT_BIT = 5;
  localparam realtime CLK_PERIOD = 10.0;
  localparam realtime SPI_HALF = 20.0;
  localparam int MARCH_CYCLES = 10240;

  // BIST_RESULT bit of each macro
  localparam string MACROS [11] = '{"map0", "map1", "map2", "map3", "linebuf", "bgtable",
                                    "labelrow", "moment0", "moment1", "moment2", "moment3"};

  localparam logic [12:0] REG_ID = 13'h00;
  localparam logic [12:0] REG_CTRL = 13'h01;
  localparam logic [12:0] REG_STATUS = 13'h0E;
  localparam logic [12:0] REG_BIST_RESULT = 13'h12;
  localparam logic [31:0] CHIP_ID = 32'h4254_4B01;
  localparam logic [31:0] BIST_START = 32'h4;
  localparam logic [31:0] BIST_INVERT = 32'h20;

  logic        clk = 1'b0;
  logic        pix_clk = 1'b0;
  logic        rst_n;
  logic        spi_sck = 1'b0;
  logic        spi_cs_n = 1'b1;
  logic        spi_mosi = 1'b0;
  logic        fault_value = 1'b1;
  wire  [15:0] rpt_data;
  wire         rpt_clk;
  wire         rpt_valid;
  wire         spi_miso;
  wire         irq;
  wire  [3:0]  scan_out;
  wire         bist_done;
  wire         bist_fail;

  logic        fail_expected = 1'b0;
  bit          running = 1'b0;
  bit          fail_seen = 1'b0;
  int          errors = 0;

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

  `include "bist_fault_sites.svh"

  always #(CLK_PERIOD / 2) clk = ~clk;

  // The sensor clock runs at 40 MHz, asynchronous to clk, with no frame.
  initial begin
    #3.1;
    forever #12.5 pix_clk = ~pix_clk;
  end

  task automatic fail(input string what);
    $display("bist: ERROR at %0t: %s", $realtime, what);
    errors++;
  endtask

  // Mode 0 master. The master changes spi_mosi after each falling edge and
  // samples spi_miso just before each rising edge, where it holds the bit that
  // the chip launched on the rising edge before.
  task automatic spi_frame(input bit read, input logic [12:0] address, input logic [31:0] write_word,
                           output logic [31:0] read_word);
    logic [47:0] bits;
    int edges;
    bits = {read, 2'd0, address, write_word};
    edges = read ? 56 : 48;
    read_word = 'x;
    spi_cs_n = 1'b0;
    #(SPI_HALF);
    for (int edge_number = 1; edge_number <= edges; edge_number++) begin
      spi_mosi = edge_number <= 48 ? bits[48 - edge_number] : 1'b0;
      #(SPI_HALF - 1.0);
      if (edge_number >= 25) begin
        read_word = {read_word[30:0], spi_miso};
      end
      #1.0 spi_sck = 1'b1;
      #(SPI_HALF) spi_sck = 1'b0;
    end
    spi_mosi = 1'b0;
    #(SPI_HALF);
    spi_cs_n = 1'b1;
    #(2 * SPI_HALF);
  endtask

  task automatic read_register(input logic [12:0] index, output logic [31:0] value);
    spi_frame(1'b1, index, 32'd0, value);
    if ($isunknown(value)) begin
      fail($sformatf("register 0x%02h reads %h", index, value));
    end
  endtask

  task automatic write_register(input logic [12:0] index, input logic [31:0] value);
    logic [31:0] unused;
    spi_frame(1'b0, index, value, unused);
  endtask

  // BIST pins during the run
  always @(posedge clk) begin
    if (running) begin
      if ($isunknown({bist_done, bist_fail})) begin
        fail($sformatf("bist_done %b, bist_fail %b", bist_done, bist_fail));
      end
      if (bist_fail === 1'b1) begin
        fail_seen = 1'b1;
      end
    end
  end

  initial begin
    string fault;
    logic [31:0] expected_result;
    logic [31:0] value;
    realtime start_time;
    realtime done_time;
    realtime elapsed_cycles;
    bit invert;

    $timeformat(-9, 1, " ns", 0);

    // fault and expectation
    expected_result = 32'd0;
    if ($value$plusargs("fault=%s", fault)) begin
      for (int m = 0; m < 11; m++) begin
        if (MACROS[m] == fault) begin
          expected_result = 32'd1 << m;
        end
      end
      void'($value$plusargs("fault_value=%b", fault_value));
      plant_fault(fault);
      $display("bist: read bit %0d of %s stuck at %b", FAULT_BIT, fault, fault_value);
    end

    // With BIST_INVERT every collar must flag its macro.
    invert = $test$plusargs("invert");
    if (invert) begin
      expected_result = 32'h7FF;
    end
    void'($value$plusargs("expect_result=%h", expected_result));
    fail_expected = expected_result != 0;
    $display("bist: expecting BIST_RESULT 0x%03h", expected_result);

    // reset of the specification's least length, falling from X at power-up,
    // then the wait before the first SPI frame
    #3.7 rst_n = 1'b0;
    #200.0 rst_n = 1'b1;
    #100.0;

    // The ID proves the read path, since a pass reads all zeros.
    read_register(REG_ID, value);
    if (value !== CHIP_ID) begin
      fail($sformatf("ID reads %h, expected %h", value, CHIP_ID));
    end
    read_register(REG_STATUS, value);
    if (value[2:0] !== 3'b000) begin
      fail($sformatf("STATUS reads %h before BIST", value));
    end
    if (bist_done !== 1'b0 || bist_fail !== 1'b0) begin
      fail($sformatf("bist_done %b, bist_fail %b after reset", bist_done, bist_fail));
    end

    // start, with RUN left at 0
    write_register(REG_CTRL, invert ? BIST_START | BIST_INVERT : BIST_START);
    start_time = $realtime - 4 * SPI_HALF;
    running = 1'b1;
    fork
      wait (bist_done === 1'b1);
      #((MARCH_CYCLES + 200) * CLK_PERIOD);
    join_any
    disable fork;
    running = 1'b0;
    done_time = $realtime;
    if (bist_done !== 1'b1) begin
      fail("bist_done did not rise");
    end

    // March C- takes 10,240 cycles, then at most 8 more, after a start that
    // the core takes within 210 ns of the last SPI edge.
    elapsed_cycles = (done_time - start_time) / CLK_PERIOD;
    $display("bist: bist_done rose %0.1f cycles after the last edge of the start", elapsed_cycles);
    if (elapsed_cycles < MARCH_CYCLES || elapsed_cycles > MARCH_CYCLES + 8 + 21) begin
      fail($sformatf("bist_done after %0.1f cycles, outside %0d to %0d", elapsed_cycles, MARCH_CYCLES,
                     MARCH_CYCLES + 29));
    end

    // result pins and registers
    if (bist_fail !== fail_expected || fail_seen !== fail_expected) begin
      fail($sformatf("bist_fail %b at done (seen high during the run: %b), expected %b", bist_fail, fail_seen,
                     fail_expected));
    end
    read_register(REG_BIST_RESULT, value);
    $display("bist: BIST_RESULT 0x%03h", value);
    if (value !== expected_result) begin
      fail($sformatf("BIST_RESULT %h, expected %h", value, expected_result));
    end
    read_register(REG_STATUS, value);
    if (value[2:1] !== {fail_expected, 1'b1}) begin
      fail($sformatf("STATUS reads %h after BIST, expected bits 2:1 = %b1", value, fail_expected));
    end
    if (bist_done !== 1'b1) begin
      fail("bist_done fell after the run");
    end

    if (errors == 0) begin
      $display("bist: PASS");
    end else begin
      $display("bist: FAIL, %0d errors", errors);
      $fatal(1, "memory BIST simulation failed");
    end
    $finish;
  end

endmodule
