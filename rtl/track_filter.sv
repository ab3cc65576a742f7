// Alpha-beta filter state of one track slot with its serial multiply-accumulate.
// One 28-bit adder forms 256 * base + residual * coefficient in five radix-4
// Booth steps, so x, y, vx and vy take five steps each and px, py one each.
// The products use the kept residual whether or not the spot survives, and the
// write picks the coasting value instead, so the first steps can run before
// the conflicts between slots are settled.
module track_filter (
  input  logic        clk,
  // kept residual and new track
  input  logic        keep,
  input  logic [18:0] keep_dx,
  input  logic [18:0] keep_dy,
  input  logic        start,
  input  logic [15:0] start_zx,
  input  logic [15:0] start_zy,
  // update step, same for every slot
  input  logic        step_first,
  input  logic        step_axis_y,
  input  logic        step_velocity,
  input  logic        step_predict,
  input  logic        booth_one,
  input  logic        booth_two,
  input  logic        booth_negative,
  input  logic        write_position,
  input  logic        write_velocity,
  input  logic        write_prediction,
  // slot status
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

  logic [18:0] residual_x;
  logic [18:0] residual_y;
  logic [25:0] accumulator;

  // residual of the kept spot
  always_ff @(posedge clk) begin
    if (keep) begin
      residual_x <= keep_dx;
      residual_y <= keep_dy;
    end
  end

  // velocity of a slot without a spot, zero for a new track
  logic [15:0] hold_vx;
  logic [15:0] hold_vy;

  always_comb begin
    hold_vx = starting ? 16'b0 : vx;
    hold_vy = starting ? 16'b0 : vy;
  end

  // first addend
  logic [17:0] base;
  logic [27:0] addend_a;

  // The prediction adds x to v, whose base selection the velocity steps share.
  always_comb begin
    if (step_velocity || step_predict) begin
      base = step_axis_y ? {{2{hold_vy[15]}}, hold_vy} : {{2{hold_vx[15]}}, hold_vx};
    end else begin
      base = step_axis_y ? py : px;
    end
    addend_a = step_first ? {{10{base[17]}}, base} : {accumulator[25:0], 2'b0};
  end

  // Booth partial product
  logic [18:0] multiplicand;
  logic [19:0] partial;
  logic [27:0] addend_b;
  logic [27:0] sum;

  always_comb begin
    if (step_predict) begin
      multiplicand = step_axis_y ? {y[17], y} : {x[17], x};
    end else begin
      multiplicand = step_axis_y ? residual_y : residual_x;
    end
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
  logic [17:0] position;
  logic [15:0] velocity;
  logic [17:0] prediction;

  always_comb begin
    position = sum[25:8];
    if (sum[27] && (sum[26:23] != 4'hF)) begin
      velocity = 16'h8000;
    end else if (!sum[27] && (sum[26:23] != 4'h0)) begin
      velocity = 16'h7FFF;
    end else begin
      velocity = sum[23:8];
    end
    if (sum[18] != sum[17]) begin
      prediction = sum[18] ? 18'h20000 : 18'h1FFFF;
    end else begin
      prediction = sum[17:0];
    end
  end

  // A new track takes its position into px and py at once. The report reads
  // only active slots, so a free slot may change while a report is leaving.
  always_ff @(posedge clk) begin
    if (enable && write_position && !step_axis_y) begin
      x <= has_spot ? position : px;
    end
    if (enable && write_position && step_axis_y) begin
      y <= has_spot ? position : py;
    end
    if (enable && write_velocity && !step_axis_y) begin
      vx <= has_spot ? velocity : hold_vx;
    end
    if (enable && write_velocity && step_axis_y) begin
      vy <= has_spot ? velocity : hold_vy;
    end
    if (start) begin
      px <= {2'b0, start_zx};
      py <= {2'b0, start_zy};
    end else if (enable && write_prediction) begin
      if (step_axis_y) begin
        py <= prediction;
      end else begin
        px <= prediction;
      end
    end
  end

endmodule
