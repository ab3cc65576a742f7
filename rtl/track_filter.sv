// Alpha-beta filter state of one track slot with its serial multiply-accumulate.
// Each axis has its own 28-bit adder, which forms 256 * base + residual * coefficient
// in five radix-4 Booth steps, so x and y take five steps together, vx and vy the
// next five, and px and py one more. The products use the kept residual whether or
// not the spot survived, and the write picks the coasting value instead.
module track_filter (
  input  logic        clk,
  input  logic        scan_en,
  // kept residual and new track
  input  logic        match_valid,
  input  logic        keep,
  input  logic [18:0] keep_dx,
  input  logic [18:0] keep_dy,
  input  logic        start,
  input  logic [15:0] start_zx,
  input  logic [15:0] start_zy,
  // update step, same for every slot
  input  logic        step_first,
  input  logic        step_velocity,
  input  logic        step_predict,
  input  logic        booth_one,
  input  logic        booth_two,
  input  logic        booth_negative,
  input  logic        write_position,
  input  logic        write_velocity,
  input  logic        write_prediction,
  // slot status, held through the update
  input  logic        enable,
  input  logic        has_spot,
  input  logic        starting,
  // state
  output logic [17:0] px,
  output logic [17:0] py,
  output logic [17:0] x,
  output logic [17:0] y,
  output logic [15:0] vx,
  output logic [15:0] vy
);

  // axis 0 is x, axis 1 is y
  logic [18:0] keep_residual [2];
  logic [15:0] start_position [2];
  logic [17:0] prediction [2];
  logic [17:0] position [2];
  logic [15:0] velocity [2];

  assign keep_residual[0] = keep_dx;
  assign keep_residual[1] = keep_dy;
  assign start_position[0] = start_zx;
  assign start_position[1] = start_zy;

  assign px = prediction[0];
  assign py = prediction[1];
  assign x = position[0];
  assign y = position[1];
  assign vx = velocity[0];
  assign vy = velocity[1];

  // state gates, shared by both axes
  logic residual_clk;
  logic position_load;
  logic position_clk;
  logic velocity_load;
  logic velocity_clk;
  logic prediction_load;
  logic prediction_clk;

  // The residual gate opens on every measured spot, because keep lies behind
  // the distance sum.
  btk_clkgate u_gate_residual (
    .clk         (clk),
    .enable      (match_valid),
    .test_enable (scan_en),
    .gclk        (residual_clk)
  );

  assign position_load = enable & write_position;

  btk_clkgate u_gate_position (
    .clk         (clk),
    .enable      (position_load),
    .test_enable (scan_en),
    .gclk        (position_clk)
  );

  assign velocity_load = enable & write_velocity & (has_spot | starting);

  btk_clkgate u_gate_velocity (
    .clk         (clk),
    .enable      (velocity_load),
    .test_enable (scan_en),
    .gclk        (velocity_clk)
  );

  assign prediction_load = start | (enable & write_prediction);

  btk_clkgate u_gate_prediction (
    .clk         (clk),
    .enable      (prediction_load),
    .test_enable (scan_en),
    .gclk        (prediction_clk)
  );

  for (genvar axis = 0; axis < 2; axis++) begin : g_axis
    logic [18:0] residual;
    logic [25:0] accumulator;

    // residual of the kept spot
    always_ff @(posedge residual_clk) begin
      if (keep) begin
        residual <= keep_residual[axis];
      end
    end

    // first addend
    // The velocity product of a new track is never written, and the prediction
    // step reads the velocity just written, so both take the stored velocity.
    logic [17:0] base;
    logic [27:0] addend_a;

    always_comb begin
      if (step_velocity || step_predict) begin
        base = {{2{velocity[axis][15]}}, velocity[axis]};
      end else begin
        base = prediction[axis];
      end
      addend_a = step_first ? {{10{base[17]}}, base} : {accumulator, 2'b0};
    end

    // Booth partial product
    logic [18:0] multiplicand;
    logic [19:0] partial;
    logic [27:0] addend_b;
    logic [27:0] sum;

    always_comb begin
      multiplicand = step_predict ? {position[axis][17], position[axis]} : residual;
      if (booth_two) begin
        partial = {multiplicand, 1'b0};
      end else if (booth_one) begin
        partial = {multiplicand[18], multiplicand};
      end else begin
        partial = 20'b0;
      end
      addend_b = {{8{partial[19]}}, partial} ^ {28{booth_negative}};
      sum = addend_a + addend_b + {27'b0, booth_negative};
    end

    // the partial sums stay inside 26 bits, only the last one needs 28
    always_ff @(posedge clk) begin
      accumulator <= sum[25:0];
    end

    // results
    logic [17:0] new_position;
    logic [15:0] new_velocity;
    logic [17:0] new_prediction;

    always_comb begin
      new_position = sum[25:8];
      if (sum[27] && (sum[26:23] != 4'hF)) begin
        new_velocity = 16'h8000;
      end else if (!sum[27] && (sum[26:23] != 4'h0)) begin
        new_velocity = 16'h7FFF;
      end else begin
        new_velocity = sum[23:8];
      end
      if (sum[18] != sum[17]) begin
        new_prediction = sum[18] ? 18'h20000 : 18'h1FFFF;
      end else begin
        new_prediction = sum[17:0];
      end
    end

    always_ff @(posedge position_clk) begin
      position[axis] <= has_spot ? new_position : prediction[axis];
    end

    always_ff @(posedge velocity_clk) begin
      velocity[axis] <= has_spot ? new_velocity : 16'b0;
    end

    // A new track takes its position into the prediction at once. The report
    // reads only active slots, so a free slot may change while a report leaves.
    always_ff @(posedge prediction_clk) begin
      if (start) begin
        prediction[axis] <= {2'b0, start_position[axis]};
      end else begin
        prediction[axis] <= new_prediction;
      end
    end
  end

endmodule
