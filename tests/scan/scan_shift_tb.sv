// Scan shift and capture through the four chains of the stitched netlist.
// We shift with the design's own group clocks from clk and check every bit at
// scan_out twice: a load that comes back unchanged (flush), and after one, two
// and three capture edges an unload that must match, bit for bit and in
// position, the state of every flop read by name after the capture.
`timescale 1ns / 1ps

module scan_shift_tb;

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
  logic load_bits [4][MAX_LENGTH];
  logic expected_bits [4][MAX_LENGTH];
  int errors = 0;
  int seed = 1;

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

  // One shift cycle is four clk cycles, in which G0 to G3 pulse in turn.
  // scan_out is read before G0 pulses, and scan_in is held past the falling
  // edge of the G3 pulse, where the report flops at the chain heads shift.
  task automatic shift_cycle(input logic [3:0] data_in, output logic [3:0] data_out);
    data_out = scan_out;
    scan_in = data_in;
    repeat (4) @(posedge clk);
    @(negedge clk);
    #1;
  endtask

  // Unloads what the chains hold while loading load_bits, and compares each
  // chain's bits with expected_bits when check is set.
  task automatic shift_chains(input bit check, input string what);
    logic [3:0] data_in;
    logic [3:0] data_out;
    int mismatches [4] = '{0, 0, 0, 0};
    scan_en = 1'b1;
    for (int cycle = 0; cycle < MAX_LENGTH; cycle++) begin
      for (int c = 0; c < 4; c++) begin
        int bit_in = MAX_LENGTH - 1 - cycle;
        data_in[c] = bit_in < CHAIN_LENGTH[c] ? load_bits[c][bit_in] : 1'b0;
      end
      shift_cycle(data_in, data_out);
      for (int c = 0; c < 4; c++) begin
        int bit_out = CHAIN_LENGTH[c] - 1 - cycle;
        if (check && bit_out >= 0 && data_out[c] !== expected_bits[c][bit_out]) begin
          if (mismatches[c] < 5) begin
            $display("scan: %s chain %0d bit %0d: scan_out %b, expected %b", what, c, bit_out,
                     data_out[c], expected_bits[c][bit_out]);
          end
          mismatches[c]++;
        end
      end
    end
    if (check) begin
      for (int c = 0; c < 4; c++) begin
        $display("scan: %s chain %0d: %0d bits, %0d wrong", what, c, CHAIN_LENGTH[c], mismatches[c]);
        errors += mismatches[c];
      end
    end
  endtask

  // Every flop must hold the bit that was shifted to its place.
  task automatic check_loaded(input string what);
    int wrong = 0;
    for (int c = 0; c < 4; c++) begin
      for (int b = 0; b < CHAIN_LENGTH[c]; b++) begin
        if (chain_state[c][b] !== load_bits[c][b]) begin
          if (wrong < 5) begin
            $display("scan: %s chain %0d bit %0d holds %b, loaded %b", what, c, b,
                     chain_state[c][b], load_bits[c][b]);
          end
          wrong++;
        end
      end
    end
    $display("scan: %s, %0d flops wrong", what, wrong);
    errors += wrong;
  endtask

  task automatic new_pattern();
    for (int c = 0; c < 4; c++) begin
      for (int b = 0; b < MAX_LENGTH; b++) begin
        load_bits[c][b] = 1'($urandom);
      end
    end
  endtask

  // Capture edges with scan_en low, then the flops' own state is what the
  // next unload must bring out.
  task automatic capture(input int edges);
    scan_en = 1'b0;
    repeat (edges) @(posedge clk);
    @(negedge clk);
    #1;
    expected_bits = chain_state;
  endtask

  initial begin
    int ones;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    $display("scan: chains of %0d, %0d, %0d and %0d flops", CHAIN_LENGTH[0], CHAIN_LENGTH[1],
             CHAIN_LENGTH[2], CHAIN_LENGTH[3]);

    // reset, then scan_en rises with clk low
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);
    #1;

    // load and flush
    new_pattern();
    shift_chains(1'b0, "load");
    check_loaded("first load");
    expected_bits = load_bits;
    new_pattern();
    shift_chains(1'b1, "flush");
    check_loaded("second load");

    // one, two and three capture edges
    for (int edges = 1; edges <= 3; edges++) begin
      capture(edges);
      ones = 0;
      for (int c = 0; c < 4; c++) begin
        for (int b = 0; b < CHAIN_LENGTH[c]; b++) begin
          ones += int'(expected_bits[c][b] != load_bits[c][b]);
        end
      end
      $display("scan: %0d capture edges changed %0d flops", edges, ones);
      new_pattern();
      shift_chains(1'b1, $sformatf("unload after %0d capture edges", edges));
      check_loaded($sformatf("load after %0d capture edges", edges));
    end

    if (errors == 0) begin
      $display("scan: PASS");
    end else begin
      $display("scan: FAIL, %0d errors", errors);
    end
    $display("%0d passed, %0d failed", errors == 0, errors != 0);
    if (errors != 0) begin
      $fatal(1, "scan shift failed");
    end
    $finish;
  end

endmodule
