// 3x3 sum of the corrected pixels over the window interior.
// The line buffer keeps the two previous rows of each column in one word, read
// through port B as a pixel arrives and rewritten through port A two cycles
// later. The sum is built from three column sums in a sliding register window,
// and the centre one row and one column behind the incoming pixel is emitted.
module spot_filter
  import btk_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic                  abort,

  // corrected stream
  input  logic                  cp_valid,
  input  logic [PIXEL_BITS-1:0] cp_value,
  input  logic [COL_BITS-1:0]   cp_col,
  input  logic [ROW_BITS-1:0]   cp_row,
  input  logic                  cp_eol,
  input  logic                  cp_eow,

  // centre stream
  output logic                  sf_valid,
  output logic [SUM_BITS-1:0]   sf_sum,
  output logic [PIXEL_BITS-1:0] sf_value,
  output logic [COL_BITS-1:0]   sf_col,
  output logic [ROW_BITS-1:0]   sf_row,
  output logic                  sf_first,
  output logic                  sf_eol,
  output logic                  sf_eow,

  // line buffer u_linebuf, port A writes, port B reads
  output logic                  linebuf_a_men,
  output logic                  linebuf_a_wen,
  output logic [7:0]            linebuf_a_addr,
  output logic [31:0]           linebuf_a_din,
  output logic [31:0]           linebuf_a_bm,
  output logic                  linebuf_b_men,
  output logic                  linebuf_b_ren,
  output logic [7:0]            linebuf_b_addr,
  input  logic [31:0]           linebuf_b_dout
);

  // Word layout: [15:0] row r-1, [31:16] row r-2, 12 bits used in each.

  // stage 1, read issued
  logic        s1_valid;
  logic [11:0] s1_value;
  logic [7:0]  s1_col;
  logic [5:0]  s1_row;
  logic [1:0]  s1_marks;

  assign linebuf_b_men = cp_valid && !abort;
  assign linebuf_b_ren = 1'b1;
  assign linebuf_b_addr = cp_col;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
    end else begin
      s1_valid <= cp_valid && !abort;
    end
  end

  always_ff @(posedge clk) begin
    s1_value <= cp_value;
    s1_col <= cp_col;
    s1_row <= cp_row;
    s1_marks <= {cp_eol, cp_eow};
  end

  // stage 2, line buffer word registered, column sum and write back
  logic        s2_valid;
  logic [11:0] s2_value;
  logic [7:0]  s2_col;
  logic [5:0]  s2_row;
  logic [1:0]  s2_marks;
  logic [31:0] line_word;
  logic [11:0] above_1;
  logic [11:0] above_2;
  logic [13:0] column_sum;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s2_valid <= 1'b0;
    end else begin
      s2_valid <= s1_valid && !abort;
    end
  end

  always_ff @(posedge clk) begin
    line_word <= linebuf_b_dout;
    s2_value <= s1_value;
    s2_col <= s1_col;
    s2_row <= s1_row;
    s2_marks <= s1_marks;
  end

  assign above_1 = line_word[11:0];
  assign above_2 = line_word[27:16];
  assign column_sum = {2'b0, s2_value} + {2'b0, above_1} + {2'b0, above_2};

  assign linebuf_a_men = s2_valid && !abort;
  assign linebuf_a_wen = 1'b1;
  assign linebuf_a_addr = s2_col;
  assign linebuf_a_din = {4'd0, above_1, 4'd0, s2_value};
  assign linebuf_a_bm = '1;

  // stage 3, sliding window of column sums
  logic        s3_valid;
  logic [13:0] s3_column_sum;
  logic [11:0] s3_centre;
  logic [7:0]  s3_col;
  logic [5:0]  s3_row;
  logic [1:0]  s3_marks;
  logic [13:0] column_sum_1;
  logic [13:0] column_sum_2;
  logic [11:0] centre_1;
  logic        emit;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s3_valid <= 1'b0;
    end else begin
      s3_valid <= s2_valid && !abort;
    end
  end

  always_ff @(posedge clk) begin
    s3_column_sum <= column_sum;
    s3_centre <= above_1;
    s3_col <= s2_col;
    s3_row <= s2_row;
    s3_marks <= s2_marks;
  end

  logic window_clk;

  btk_clkgate u_gate_window (
    .clk         (clk),
    .enable      (s3_valid),
    .test_enable (scan_en),
    .gclk        (window_clk)
  );

  always_ff @(posedge window_clk) begin
    column_sum_1 <= s3_column_sum;
    column_sum_2 <= column_sum_1;
    centre_1 <= s3_centre;
  end

  // the centre of pixel (r, c) is (r-1, c-1), interior when r >= 2 and c >= 2
  assign emit = s3_valid && (s3_row >= 6'd2) && (s3_col >= 8'd2) && !abort;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sf_valid <= 1'b0;
      sf_first <= 1'b0;
      sf_eol <= 1'b0;
      sf_eow <= 1'b0;
    end else begin
      sf_valid <= emit;
      sf_first <= emit && (s3_row == 6'd2) && (s3_col == 8'd2);
      sf_eol <= emit && s3_marks[1];
      sf_eow <= emit && s3_marks[0];
    end
  end

  always_ff @(posedge clk) begin
    sf_sum <= {2'b0, s3_column_sum} + {2'b0, column_sum_1} + {2'b0, column_sum_2};
    sf_value <= centre_1;
    sf_col <= s3_col - 1'b1;
    sf_row <= s3_row - 1'b1;
  end

endmodule
