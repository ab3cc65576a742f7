// Spot centroid divider, zx = mx * 256 / weight and zy = my * 256 / weight.
// Eight stages of two non-restoring steps each take one spot per cycle. The
// first partial remainder must lie below the divisor, which holds for every spot
// because mx <= 255 * weight and my <= 63 * weight. So zy has at most 14 bits,
// and its division ends one stage early.
module track_divider #(
  parameter int PAYLOAD_BITS = 13
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,
  input  logic                    in_valid,
  input  logic                    in_end,
  input  logic [PAYLOAD_BITS-1:0] in_payload,
  input  logic [23:0]             in_weight,
  input  logic [31:0]             in_mx,
  input  logic [29:0]             in_my,
  output logic                    out_valid,
  output logic                    out_end,
  output logic [PAYLOAD_BITS-1:0] out_payload,
  output logic [15:0]             out_zx,
  output logic [15:0]             out_zy
);

  localparam int STAGES = 8;

  // signed remainder and the dividend bits still to come, quotient bits shifted in below
  typedef struct packed {
    logic [24:0] remainder;
    logic [15:0] bits;
  } partial_t;

  // A negative remainder adds the divisor back in the next step. The quotient
  // bit is the sign of the new remainder, as in a restoring division.
  function automatic partial_t divide_step(input partial_t current, input logic [23:0] divisor);
    logic        subtract;
    logic [25:0] trial;
    logic [25:0] sum;
    partial_t result;
    subtract = !current.remainder[24];
    trial = {current.remainder, current.bits[15]};
    sum = trial + ({2'b0, divisor} ^ {26{subtract}}) + {25'b0, subtract};
    result.remainder = sum[24:0];
    result.bits = {current.bits[14:0], !sum[25]};
    return result;
  endfunction

  logic [STAGES-1:0]       stage_valid;
  logic [STAGES-1:0]       stage_end;
  logic [PAYLOAD_BITS-1:0] stage_payload [STAGES];
  logic [23:0]             stage_divisor [STAGES];
  partial_t                stage_x [STAGES];
  partial_t                stage_y [STAGES];

  for (genvar s = 0; s < STAGES; s++) begin : g_stage
    logic                    source_valid;
    logic                    source_end;
    logic [PAYLOAD_BITS-1:0] source_payload;
    logic [23:0]             source_divisor;
    partial_t                source_x;
    partial_t                source_y;
    partial_t                middle_x;
    logic                    stage_clk;
    logic [PAYLOAD_BITS-1:0] payload_q;
    logic [23:0]             divisor_q;
    partial_t                x_q;
    partial_t                y_q;

    // stage input
    if (s == 0) begin : g_first
      assign source_valid = in_valid;
      assign source_end = in_end;
      assign source_payload = in_payload;
      assign source_divisor = in_weight;
      assign source_x = {1'b0, in_mx[31:8], in_mx[7:0], 8'b0};
      assign source_y = {1'b0, in_my[29:6], in_my[5:0], 10'b0};
    end else begin : g_next
      assign source_valid = stage_valid[s-1];
      assign source_end = stage_end[s-1];
      assign source_payload = stage_payload[s-1];
      assign source_divisor = stage_divisor[s-1];
      assign source_x = stage_x[s-1];
      assign source_y = stage_y[s-1];
    end

    // A stage takes its operands only with a valid spot, and an empty stage
    // keeps the last ones, which nothing reads. Each stage keeps them in
    // registers of its own, because some tools read an array that is written
    // on eight clocks as a memory and cannot map it.
    btk_clkgate u_gate_stage (
      .clk         (clk),
      .enable      (source_valid),
      .test_enable (scan_en),
      .gclk        (stage_clk)
    );

    // two quotient bits
    always_comb begin
      middle_x = divide_step(source_x, source_divisor);
    end

    if (s < STAGES - 1) begin : g_divide_y
      partial_t middle_y;

      always_comb begin
        middle_y = divide_step(source_y, source_divisor);
      end

      always_ff @(posedge stage_clk) begin
        y_q <= divide_step(middle_y, source_divisor);
      end
    end else begin : g_pass_y
      always_ff @(posedge stage_clk) begin
        y_q <= source_y;
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        stage_valid[s] <= 1'b0;
        stage_end[s] <= 1'b0;
      end else begin
        stage_valid[s] <= source_valid;
        stage_end[s] <= source_end;
      end
    end

    always_ff @(posedge stage_clk) begin
      payload_q <= source_payload;
      divisor_q <= source_divisor;
      x_q <= divide_step(middle_x, source_divisor);
    end

    assign stage_payload[s] = payload_q;
    assign stage_divisor[s] = divisor_q;
    assign stage_x[s] = x_q;
    assign stage_y[s] = y_q;
  end

  assign out_valid = stage_valid[STAGES-1];
  assign out_end = stage_end[STAGES-1];
  assign out_payload = stage_payload[STAGES-1];
  assign out_zx = stage_x[STAGES-1].bits;
  assign out_zy = stage_y[STAGES-1].bits;

endmodule
