// Two readout units on the same inputs, one of them mutated by the proof script
module readout_pair
  import btk_pkg::*;
#(
  parameter bit ORDERED_REPORT = 1'b1
) (
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                scan_en,
  input  logic [N_LABELS-1:0][LABEL_BITS-1:0] eq_table,
  input  logic [7:0]                          label_count,
  input  logic                                lb_overflow,
  input  logic                                window_end,
  input  logic                                moments_done,
  input  logic                                rpt_first_word,
  input  logic                                rpt_busy,
  input  logic [11:0]                         window_number,
  input  logic                                ro_grant,
  input  logic [REC_BITS-1:0]                 ro_rdata
);

  // every output of the unit, packed
  localparam int OUT_BITS = 1 + 1 + 1 + LABEL_BITS + REC_BITS + 1 + REC_COUNT_BITS + 1 + REC_WEIGHT_BITS
                          + REC_MX_BITS + REC_MY_BITS + 1 + 8 + 1 + 1 + 28;

  logic [OUT_BITS-1:0] reference_out;
  logic [OUT_BITS-1:0] mutant_out;
  logic                reference_sp_end;

  readout u_reference (
    .*,
    .readout_busy(reference_out[0]), .ro_req(reference_out[1]), .ro_write(reference_out[2]),
    .ro_label(reference_out[3 +: LABEL_BITS]), .ro_wdata(reference_out[10 +: REC_BITS]),
    .sp_valid(reference_out[266]), .sp_count(reference_out[267 +: REC_COUNT_BITS]),
    .sp_sat(reference_out[280]), .sp_weight(reference_out[281 +: REC_WEIGHT_BITS]),
    .sp_mx(reference_out[305 +: REC_MX_BITS]), .sp_my(reference_out[337 +: REC_MY_BITS]),
    .sp_end(reference_sp_end), .sp_roots(reference_out[368 +: 8]), .sp_overflow(reference_out[376]),
    .readable_half(reference_out[377]), .last_labels(reference_out[378 +: 28])
  );

  assign reference_out[367] = reference_sp_end;

  readout u_mutant (
    .*,
    .readout_busy(mutant_out[0]), .ro_req(mutant_out[1]), .ro_write(mutant_out[2]),
    .ro_label(mutant_out[3 +: LABEL_BITS]), .ro_wdata(mutant_out[10 +: REC_BITS]),
    .sp_valid(mutant_out[266]), .sp_count(mutant_out[267 +: REC_COUNT_BITS]),
    .sp_sat(mutant_out[280]), .sp_weight(mutant_out[281 +: REC_WEIGHT_BITS]),
    .sp_mx(mutant_out[305 +: REC_MX_BITS]), .sp_my(mutant_out[337 +: REC_MY_BITS]),
    .sp_end(mutant_out[367]), .sp_roots(mutant_out[368 +: 8]), .sp_overflow(mutant_out[376]),
    .readable_half(mutant_out[377]), .last_labels(mutant_out[378 +: 28])
  );

  // start from the chip reset
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  // The report's first word follows the window's track update, which follows
  // the end of the spot stream, and a report has one first word.
  logic spots_ended = 1'b0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      spots_ended <= 1'b0;
    end else if (rpt_first_word) begin
      spots_ended <= 1'b0;
    end else if (reference_sp_end) begin
      spots_ended <= 1'b1;
    end
  end

  // state codes of the pass sequence
  localparam logic [2:0] WAIT_REPORT = 3'd4;
  localparam logic [2:0] PASS2 = 3'd5;

  always_comb begin
    if (!started) begin
      assume (!rst_n);
    end
    if (ORDERED_REPORT) begin
      assume (!rpt_first_word || spots_ended);
    end else begin
      // without the order, empty windows are enough for a counterexample
      assume (label_count == '0 && ro_rdata == '0);
    end

    assert (mutant_out == reference_out);

    // induction lemmas: both units hold the same state, apart from the
    // mutated flag, which may stay set for the first cycle of pass 2
    if (ORDERED_REPORT) begin
      if (rst_n) begin
        assert (!spots_ended || (u_reference.state == WAIT_REPORT && !u_reference.first_word_seen));
      end
      assert (!u_reference.first_word_seen || u_reference.state == WAIT_REPORT);
      assert (u_mutant.first_word_seen == u_reference.first_word_seen
              || (u_mutant.state == PASS2 && u_mutant.first_word_seen));
      assert (u_mutant.state == u_reference.state);
      assert (u_mutant.acc_valid == u_reference.acc_valid);
      assert (u_mutant.root_count == u_reference.root_count);
      assert (u_mutant.readable_half == u_reference.readable_half);
      assert (u_mutant.last_labels == u_reference.last_labels);
      assert (u_mutant.req_valid == u_reference.req_valid);
      assert (u_mutant.ro_write == u_reference.ro_write);
      assert (u_mutant.req_first == u_reference.req_first);
      assert (u_mutant.ro_label == u_reference.ro_label);
      assert (u_mutant.pending == u_reference.pending);
      assert (u_mutant.root_q == u_reference.root_q);
      assert (u_mutant.root_known == u_reference.root_known);
      assert (u_mutant.root_open == u_reference.root_open);
      assert (u_mutant.ret_valid == u_reference.ret_valid);
      assert (u_mutant.ret_first == u_reference.ret_first);
      assert (u_mutant.acc_low == u_reference.acc_low);
      assert (u_mutant.acc_high == u_reference.acc_high);
    end
  end

endmodule
