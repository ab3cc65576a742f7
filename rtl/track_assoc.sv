// One track slot: gated nearest-neighbour association, conflict loss, start and drop.
// During the spot stream the slot measures each spot against its prediction and
// keeps the nearest one inside the gate. After the stream a nearer slot holding
// the same spot takes it away. The status that the report reads settles in the
// last conflict check, and the filter then updates the state from flags held
// since then.
module track_assoc #(
  parameter int INDEX = 0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [15:0] gate,
  input  logic [3:0]  max_misses,
  // spot from the divider
  input  logic [15:0] spot_zx,
  input  logic [15:0] spot_zy,
  // same spot, one cycle later
  input  logic        match_valid,
  input  logic [12:0] match_count,
  input  logic [6:0]  match_index,
  output logic        in_gate,
  // new track
  input  logic        start,
  input  logic [15:0] start_zx,
  input  logic [15:0] start_zy,
  input  logic [12:0] start_count,
  output logic        free,
  // conflicts between slots
  input  logic        resolve,
  input  logic [3:0]  resolve_slot,
  input  logic        resolve_has_spot,
  input  logic [6:0]  resolve_index,
  input  logic [15:0] resolve_distance,
  output logic        has_spot,
  output logic [6:0]  spot_index,
  output logic [15:0] spot_distance,
  // update, same for every slot
  input  logic        step_first,
  input  logic        step_velocity,
  input  logic        step_predict,
  input  logic        booth_one,
  input  logic        booth_two,
  input  logic        booth_negative,
  input  logic        write_position,
  input  logic        write_velocity,
  input  logic        write_prediction,
  input  logic        settle,
  input  logic        clear,
  // track state
  output logic        active,
  output logic        is_new,
  output logic        coast,
  output logic [3:0]  misses,
  output logic [17:0] x,
  output logic [17:0] y,
  output logic [15:0] vx,
  output logic [15:0] vy,
  output logic [12:0] count
);

  logic        start_pending;
  logic [12:0] spot_count;
  logic [17:0] px;
  logic [17:0] py;
  logic [18:0] dx;
  logic [18:0] dy;

  assign free = !active && !start_pending;

  // residual against the prediction
  always_ff @(posedge clk) begin
    dx <= {3'b0, spot_zx} - {px[17], px};
    dy <= {3'b0, spot_zy} - {py[17], py};
  end

  // distance, gate and nearest spot
  logic [18:0] distance_sum;
  logic [15:0] distance;
  logic        within_gate;
  logic        nearer;
  logic        keep;

  always_comb begin
    distance_sum = (dx ^ {19{dx[18]}}) + (dy ^ {19{dy[18]}}) + {18'b0, dx[18]} + {18'b0, dy[18]};
    distance = (distance_sum[18:16] != 3'b0) ? 16'hFFFF : distance_sum[15:0];
    within_gate = active && (distance <= gate);
    nearer = !has_spot || (distance < spot_distance);
    keep = match_valid && within_gate && nearer;
  end

  always_ff @(posedge clk) begin
    in_gate <= match_valid && within_gate;
  end

  // The kept spot changes only with a measured spot or a start. The gate
  // opens on every measured spot, because keep lies behind the distance sum.
  logic spot_load;
  logic spot_clk;

  assign spot_load = match_valid | start;

  btk_clkgate u_gate_spot (
    .clk         (clk),
    .enable      (spot_load),
    .test_enable (scan_en),
    .gclk        (spot_clk)
  );

  always_ff @(posedge spot_clk) begin
    if (keep) begin
      spot_distance <= distance;
      spot_index <= match_index;
    end
  end

  always_ff @(posedge spot_clk) begin
    if (keep) begin
      spot_count <= match_count;
    end else if (start) begin
      spot_count <= start_count;
    end
  end

  // loss to a nearer slot, ties to the lower slot
  logic same_spot;
  logic lower_slot;
  logic loses;
  logic spot_final;

  always_comb begin
    same_spot = resolve && resolve_has_spot && (resolve_index == spot_index);
    lower_slot = int'(resolve_slot) < INDEX;
    loses = same_spot && ((resolve_distance < spot_distance) || ((resolve_distance == spot_distance) && lower_slot));
    spot_final = has_spot && !loses;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      has_spot <= 1'b0;
    end else if (clear || settle) begin
      has_spot <= 1'b0;
    end else if (keep) begin
      has_spot <= 1'b1;
    end else if (loses) begin
      has_spot <= 1'b0;
    end
  end

  // slot status for the filter, held from settle to the next one
  logic update_enable;
  logic update_spot;
  logic update_starting;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      update_enable <= 1'b0;
      update_spot <= 1'b0;
      update_starting <= 1'b0;
    end else if (settle) begin
      update_enable <= active || start_pending;
      update_spot <= spot_final;
      update_starting <= start_pending;
    end
  end

  // filter state
  track_filter u_filter (
    .clk             (clk),
    .scan_en         (scan_en),
    .match_valid     (match_valid),
    .keep            (keep),
    .keep_dx         (dx),
    .keep_dy         (dy),
    .start           (start),
    .start_zx        (start_zx),
    .start_zy        (start_zy),
    .step_first      (step_first),
    .step_velocity   (step_velocity),
    .step_predict    (step_predict),
    .booth_one       (booth_one),
    .booth_two       (booth_two),
    .booth_negative  (booth_negative),
    .write_position  (write_position),
    .write_velocity  (write_velocity),
    .write_prediction(write_prediction),
    .enable          (update_enable),
    .has_spot        (update_spot),
    .starting        (update_starting),
    .px              (px),
    .py              (py),
    .x               (x),
    .y               (y),
    .vx              (vx),
    .vy              (vy)
  );

  // start, misses and drop
  logic [3:0] misses_next;

  // misses stop at 15, so MAX_MISSES = 15 keeps a coasting track for ever
  assign misses_next = (misses == 4'd15) ? 4'd15 : misses + 4'd1;

  logic track_load;
  logic track_clk;

  // Reset opens the gate too: a reset that is low from power-up has no falling
  // edge in simulation, so these flops would only clear on a clock edge.
  assign track_load = clear | start | settle | !rst_n;

  btk_clkgate u_gate_track (
    .clk         (clk),
    .enable      (track_load),
    .test_enable (scan_en),
    .gclk        (track_clk)
  );

  always_ff @(posedge track_clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
      start_pending <= 1'b0;
      is_new <= 1'b0;
      coast <= 1'b0;
      misses <= 4'b0;
      count <= 13'b0;
    end else if (clear) begin
      active <= 1'b0;
      start_pending <= 1'b0;
    end else if (start) begin
      start_pending <= 1'b1;
    end else begin
      // settle, the last load that opens the gate
      start_pending <= 1'b0;
      if (start_pending) begin
        active <= 1'b1;
        is_new <= 1'b1;
        coast <= 1'b0;
        misses <= 4'b0;
        count <= spot_count;
      end else if (active && spot_final) begin
        is_new <= 1'b0;
        coast <= 1'b0;
        misses <= 4'b0;
        count <= spot_count;
      end else if (active) begin
        active <= (misses_next <= max_misses);
        is_new <= 1'b0;
        coast <= 1'b1;
        misses <= misses_next;
        count <= 13'b0;
      end
    end
  end

endmodule
