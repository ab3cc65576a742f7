// Track unit beside a second copy of its slot 3 on the same inputs, the copy mutated by the proof script
module track_slot_pair #(
  parameter bit ORDERED_SPOTS = 1'b1
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        sp_valid,
  input  logic [12:0] sp_count,
  input  logic        sp_sat,
  input  logic [23:0] sp_weight,
  input  logic [31:0] sp_mx,
  input  logic [29:0] sp_my,
  input  logic        sp_end,
  input  logic [7:0]  sp_roots,
  input  logic        sp_overflow,
  input  logic [12:0] size_min,
  input  logic [12:0] size_max,
  input  logic [15:0] gate,
  input  logic [7:0]  alpha,
  input  logic [7:0]  beta,
  input  logic [3:0]  max_misses,
  input  logic        track_clear,
  input  logic        rpt_busy,
  input  logic [3:0]  tr_sel
);

  localparam int SLOT = 3;

  // Both clock groups of the unit run on one clock, as they do in the
  // functional mode.
  track_unit #(
    .N_TRACKS(4)
  ) u_unit (
    .clk_a       (clk),
    .clk_b       (clk),
    .rst_n       (rst_n),
    .scan_en     (1'b0),
    .sp_valid    (sp_valid),
    .sp_count    (sp_count),
    .sp_sat      (sp_sat),
    .sp_weight   (sp_weight),
    .sp_mx       (sp_mx),
    .sp_my       (sp_my),
    .sp_end      (sp_end),
    .sp_roots    (sp_roots),
    .sp_overflow (sp_overflow),
    .size_min    (size_min),
    .size_max    (size_max),
    .gate        (gate),
    .alpha       (alpha),
    .beta        (beta),
    .max_misses  (max_misses),
    .track_clear (track_clear),
    .rpt_busy    (rpt_busy),
    .tr_done     (),
    .tr_sel      (tr_sel),
    .tr_active   (),
    .tr_new      (),
    .tr_coast    (),
    .tr_misses   (),
    .tr_x        (),
    .tr_y        (),
    .tr_vx       (),
    .tr_vy       (),
    .tr_count    (),
    .tr_spots    (),
    .tr_overflow (),
    .tr_saturated(),
    .tr_window   ()
  );

  // the copy, on the wires of slot 3
  logic        copy_in_gate;
  logic        copy_free;
  logic        copy_has_spot;
  logic [6:0]  copy_spot_index;
  logic [15:0] copy_spot_distance;
  logic        copy_active;
  logic        copy_is_new;
  logic        copy_coast;
  logic [3:0]  copy_misses;
  logic [17:0] copy_x;
  logic [17:0] copy_y;
  logic [15:0] copy_vx;
  logic [15:0] copy_vy;
  logic [12:0] copy_count;

  track_assoc #(
    .INDEX(SLOT)
  ) u_copy (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (1'b0),
    .gate            (gate),
    .max_misses      (max_misses),
    .spot_zx         (u_unit.spot_zx),
    .spot_zy         (u_unit.spot_zy),
    .match_valid     (u_unit.match_valid),
    .match_count     (u_unit.match_count),
    .match_index     (u_unit.match_index),
    .in_gate         (copy_in_gate),
    .start           (u_unit.slot_start[SLOT]),
    .start_zx        (u_unit.start_zx),
    .start_zy        (u_unit.start_zy),
    .start_count     (u_unit.start_count),
    .free            (copy_free),
    .resolve         (u_unit.resolve),
    .resolve_slot    (u_unit.resolve_slot),
    .resolve_has_spot(u_unit.resolve_has_spot),
    .resolve_index   (u_unit.resolve_index),
    .resolve_distance(u_unit.resolve_distance),
    .has_spot        (copy_has_spot),
    .spot_index      (copy_spot_index),
    .spot_distance   (copy_spot_distance),
    .step_first      (u_unit.step_first),
    .step_velocity   (u_unit.step_velocity),
    .step_predict    (u_unit.step_predict),
    .booth_one       (u_unit.booth_one),
    .booth_two       (u_unit.booth_two),
    .booth_negative  (u_unit.booth_negative),
    .write_position  (u_unit.write_position),
    .write_velocity  (u_unit.write_velocity),
    .write_prediction(u_unit.write_prediction),
    .settle          (u_unit.settle),
    .clear           (u_unit.clear_tracks),
    .active          (copy_active),
    .is_new          (copy_is_new),
    .coast           (copy_coast),
    .misses          (copy_misses),
    .x               (copy_x),
    .y               (copy_y),
    .vx              (copy_vx),
    .vy              (copy_vy),
    .count           (copy_count)
  );

  // start from the chip reset
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  // The readout sends the next window's spots from tr_done on, which the
  // window drop rule ensures.
  logic spots_ended = 1'b0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      spots_ended <= 1'b0;
    end else if (sp_end) begin
      spots_ended <= 1'b1;
    end else if (u_unit.tr_done) begin
      spots_ended <= 1'b0;
    end
  end

  always_comb begin
    if (!started) begin
      assume (!rst_n);
    end
    assume (!(sp_valid && sp_end));
    if (ORDERED_SPOTS) begin
      assume (!spots_ended || u_unit.tr_done || (!sp_valid && !sp_end));
    end

    // What the unit uses of a slot, and all that the report reads of an
    // active one, is the same in both.
    assert (copy_in_gate == u_unit.g_slot[SLOT].u_assoc.in_gate);
    assert (copy_free == u_unit.g_slot[SLOT].u_assoc.free);
    assert (copy_has_spot == u_unit.g_slot[SLOT].u_assoc.has_spot);
    assert (copy_spot_index == u_unit.g_slot[SLOT].u_assoc.spot_index);
    assert (copy_spot_distance == u_unit.g_slot[SLOT].u_assoc.spot_distance);
    assert (copy_active == u_unit.g_slot[SLOT].u_assoc.active);
    assert (copy_is_new == u_unit.g_slot[SLOT].u_assoc.is_new);
    assert (copy_coast == u_unit.g_slot[SLOT].u_assoc.coast);
    assert (copy_misses == u_unit.g_slot[SLOT].u_assoc.misses);
    assert (copy_count == u_unit.g_slot[SLOT].u_assoc.count);
    if (copy_active) begin
      assert (copy_x == u_unit.g_slot[SLOT].u_assoc.x);
      assert (copy_y == u_unit.g_slot[SLOT].u_assoc.y);
      assert (copy_vx == u_unit.g_slot[SLOT].u_assoc.vx);
      assert (copy_vy == u_unit.g_slot[SLOT].u_assoc.vy);
    end
  end

endmodule
