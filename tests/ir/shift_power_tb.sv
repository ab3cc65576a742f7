// Continuous scan shift of random data on the routed netlist, for shift power.
// We fill the four chains with random bits through the staggered group clocks,
// as the scan shift test does, and then keep shifting for a window that is
// dumped to a VCD. In the window every flop must take a new value on about
// half of its shifts, or the run fails.
`timescale 1ns / 1ps

module shift_power_tb;

  `include "scan_chain_sizes.svh"

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        test_mode = 1'b1;
  logic        scan_en = 1'b0;
  logic [3:0]  scan_in = 4'b0;
  wire  [3:0]  scan_out;
  wire  [15:0] rpt_data;
  wire         rpt_clk;
  wire         rpt_valid;
  wire         spi_miso;
  wire         irq;
  wire         bist_done;
  wire         bist_fail;

  logic chain_state [4][MAX_LENGTH];
  logic last_state [4][MAX_LENGTH];
  int seed = 1;
  string vcd_file = "shift.vcd";
  int window_shifts = 256;
  longint toggles = 0;
  longint flop_shifts = 0;
  int stuck = 0;

  serles_btk dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .pix_clk   (1'b0),
    .pix_fval  (1'b0),
    .pix_lval  (1'b0),
    .pix_data  (12'd0),
    .rpt_data  (rpt_data),
    .rpt_valid (rpt_valid),
    .rpt_clk   (rpt_clk),
    .spi_sck   (1'b0),
    .spi_cs_n  (1'b0),
    .spi_mosi  (1'b0),
    .spi_miso  (spi_miso),
    .irq       (irq),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out),
    .bist_done (bist_done),
    .bist_fail (bist_fail)
  );

  `include "scan_chain_probes.svh"

  always #5 clk = ~clk;

  // One shift is four clk cycles, in which G0 to G3 pulse in turn. scan_in
  // changes after the falling edge of the G3 pulse, as in the shift test.
  task automatic shift_random();
    for (int c = 0; c < 4; c++) begin
      scan_in[c] = 1'($urandom);
    end
    repeat (4) @(posedge clk);
    @(negedge clk);
    #1;
  endtask

  initial begin
    int changed [4][MAX_LENGTH];
    real rate;
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("window_shifts=%d", window_shifts));
    void'($value$plusargs("vcd=%s", vcd_file));
    void'($urandom(seed));

    // reset, then scan_en rises with clk low
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);
    #1;
    scan_en = 1'b1;

    // Fill with a margin past the longest chain, so that no flop still holds
    // its reset value when the window opens.
    repeat (MAX_LENGTH + 8) shift_random();
    $display("shift: window opens at %.1f ns after %0d shifts", $realtime, MAX_LENGTH + 8);
    $dumpfile(vcd_file);
    $dumpvars(0, dut);

    last_state = chain_state;
    for (int c = 0; c < 4; c++) begin
      for (int b = 0; b < MAX_LENGTH; b++) begin
        changed[c][b] = 0;
      end
    end
    repeat (window_shifts) begin
      shift_random();
      for (int c = 0; c < 4; c++) begin
        for (int b = 0; b < CHAIN_LENGTH[c]; b++) begin
          if (chain_state[c][b] !== last_state[c][b]) begin
            changed[c][b]++;
            toggles++;
          end
        end
        flop_shifts += CHAIN_LENGTH[c];
      end
      last_state = chain_state;
    end
    $dumpflush;
    $display("shift: window closes at %.1f ns after %0d shifts", $realtime, window_shifts);

    // A flop that never changed in the window is not on a working chain.
    for (int c = 0; c < 4; c++) begin
      for (int b = 0; b < CHAIN_LENGTH[c]; b++) begin
        if (changed[c][b] == 0) begin
          if (stuck < 5) begin
            $display("shift: chain %0d bit %0d never changed", c, b);
          end
          stuck++;
        end
      end
    end
    rate = real'(toggles) / real'(flop_shifts);
    $display("shift: %0d flop shifts, %0d toggles, rate %.3f, %0d flops stuck", flop_shifts, toggles,
             rate, stuck);
    if (stuck == 0 && rate > 0.45 && rate < 0.55) begin
      $display("shift: PASS");
      $display("1 passed, 0 failed");
    end else begin
      $display("shift: FAIL");
      $display("0 passed, 1 failed");
      $fatal(1, "shift toggle rate out of range");
    end
    $finish;
  end

endmodule
