// Properties of the sensor port's window flag, proved on the unit alone
module pix_port_props (
  input logic        pix_clk,
  input logic        pix_rst_n,
  input logic        pad_sampled,
  input logic        primed,
  input logic        sensor_ready,
  input logic        fval_previous,
  input logic        lval_previous,
  input logic        frame_active,
  input logic        window_open,
  input logic        window_pixel,
  input logic        is_eol,
  input logic        is_last_row,
  input logic        abandon,
  input logic [12:0] col_count,
  input logic [11:0] next_col_first,
  input logic [12:0] next_col_last,
  input logic [11:0] next_row_first,
  input logic [12:0] next_row_last,
  input logic [11:0] col_first,
  input logic [12:0] col_last,
  input logic [11:0] row_first,
  input logic [12:0] row_last
);

  // start from the pixel path reset
  logic started = 1'b0;

  always_ff @(posedge pix_clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      assume (!pix_rst_n);
    end
    if (pix_rst_n) begin
      // induction lemmas
      assert (pad_sampled == primed);
      assert (!sensor_ready || primed);
      assert (!primed || (next_col_last >= {1'b0, next_col_first} + 13'd7));
      assert (!primed || (next_row_last >= {1'b0, next_row_first} + 13'd7));
      assert (!frame_active || (col_last >= {1'b0, col_first} + 13'd7));
      assert (!frame_active || (row_last >= {1'b0, row_first} + 13'd7));
      assert (!frame_active || fval_previous);
      assert (!window_open || frame_active);
      assert (col_count == '0 || lval_previous);

      // An open window at its last row and column without a pixel is always
      // abandoned, so closing it there needs no pixel term.
      assert (!(window_open && is_eol && is_last_row && !window_pixel) || abandon);
    end
  end

endmodule

bind pix_port pix_port_props u_props (.*);
