// Sensor port: pad registers, window crop and the crossing into the core clock.
// We count rows and columns from the registered frame and line valid, compare
// them with the window that was active at frame start, and write every window
// pixel with its markers into the pixel FIFO one pix_clk after the pad register.
// A frame or a window line that ends inside the window writes an abandon entry,
// which the read side turns into px_abort, the abort of every core pixel stage.
module pix_port
  import btk_pkg::*;
(
  // sensor side
  input  logic                  pix_clk,
  input  logic                  pix_rst_n,
  input  logic [11:0]           pix_data,
  input  logic                  pix_fval,
  input  logic                  pix_lval,

  // core side
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  abort,

  // window registers, held stable by the register file
  input  logic [11:0]           win_col,
  input  logic [11:0]           win_row,
  input  logic [4:0]            win_cols,
  input  logic [2:0]            win_rows,
  input  logic                  run,
  input  logic                  win_toggle,

  // pixel stream
  output logic                  px_valid,
  output logic [PIXEL_BITS-1:0] px_data,
  output logic                  px_sow,
  output logic                  px_eol,
  output logic                  px_eow,
  output logic                  px_last_row,
  output logic                  px_abort,

  // performance count enables
  output logic                  perf_pixel,
  output logic                  perf_fifo_busy
);

  // FIFO entry fields
  localparam int ENTRY_BITS = 16;
  localparam int ABANDON = 0;
  localparam int LAST_ROW = 1;
  localparam int EOL = 2;
  localparam int SOW = 3;

  // pad registers
  logic [11:0] pad_data;
  logic        pad_fval;
  logic        pad_lval;
  logic        pad_sampled;

  always_ff @(posedge pix_clk) begin
    pad_data <= pix_data;
  end

  always_ff @(posedge pix_clk or negedge pix_rst_n) begin
    if (!pix_rst_n) begin
      pad_fval <= 1'b0;
      pad_lval <= 1'b0;
      pad_sampled <= 1'b0;
    end else begin
      pad_fval <= pix_fval;
      pad_lval <= pix_lval;
      pad_sampled <= 1'b1;
    end
  end

  // window register crossing
  logic        toggle_sync;
  logic        run_sync;
  logic        toggle_seen;
  logic        primed;
  logic        capture;
  logic [11:0] next_col_first;
  logic [12:0] next_col_last;
  logic [11:0] next_row_first;
  logic [12:0] next_row_last;

  btk_sync #(.WIDTH(2)) u_window_sync (
    .clk  (pix_clk),
    .rst_n(pix_rst_n),
    .d    ({win_toggle, run}),
    .q    ({toggle_sync, run_sync})
  );

  // The held values are taken once after reset and again on every toggle, so a
  // pixel path reset does not lose a window committed while it was asserted.
  assign capture = !primed || (toggle_sync != toggle_seen);

  always_ff @(posedge pix_clk or negedge pix_rst_n) begin
    if (!pix_rst_n) begin
      toggle_seen <= 1'b0;
      primed <= 1'b0;
    end else begin
      toggle_seen <= toggle_sync;
      primed <= 1'b1;
    end
  end

  always_ff @(posedge pix_clk) begin
    if (capture) begin
      next_col_first <= win_col;
      next_col_last <= {1'b0, win_col} + {5'd0, win_cols, 3'b111};
      next_row_first <= win_row;
      next_row_last <= {1'b0, win_row} + {7'd0, win_rows, 3'b111};
    end
  end

  // frame and line tracking
  logic        sensor_ready;
  logic        frame_active;
  logic        frame_start;
  logic        frame_end;
  logic        fval_previous;
  logic        lval_previous;
  logic [12:0] col_count;
  logic [12:0] row_count;
  logic        window_open;

  assign frame_start = pad_fval && !fval_previous && sensor_ready && run_sync;
  assign frame_end = !pad_fval && frame_active;

  always_ff @(posedge pix_clk or negedge pix_rst_n) begin
    if (!pix_rst_n) begin
      sensor_ready <= 1'b0;
      frame_active <= 1'b0;
      fval_previous <= 1'b0;
      lval_previous <= 1'b0;
      col_count <= '0;
      row_count <= '0;
    end else begin
      fval_previous <= pad_fval;
      lval_previous <= pad_lval;

      // a reset can end inside a frame, so wait for fval low first
      if (pad_sampled && !pad_fval) begin
        sensor_ready <= 1'b1;
      end

      if (frame_start) begin
        frame_active <= 1'b1;
      end else if (!pad_fval) begin
        frame_active <= 1'b0;
      end

      if (!pad_lval) begin
        col_count <= '0;
      end else if (col_count != '1) begin
        col_count <= col_count + 1'b1;
      end

      if (!pad_fval) begin
        row_count <= '0;
      end else if (lval_previous && !pad_lval && row_count != '1) begin
        row_count <= row_count + 1'b1;
      end
    end
  end

  // active window, loaded at frame start
  logic [11:0] col_first;
  logic [12:0] col_last;
  logic [11:0] row_first;
  logic [12:0] row_last;
  logic [11:0] use_col_first;
  logic [12:0] use_col_last;
  logic [11:0] use_row_first;
  logic [12:0] use_row_last;

  always_ff @(posedge pix_clk) begin
    if (frame_start) begin
      col_first <= next_col_first;
      col_last <= next_col_last;
      row_first <= next_row_first;
      row_last <= next_row_last;
    end
  end

  // the first line may start in the frame start cycle
  assign use_col_first = frame_start ? next_col_first : col_first;
  assign use_col_last = frame_start ? next_col_last : col_last;
  assign use_row_first = frame_start ? next_row_first : row_first;
  assign use_row_last = frame_start ? next_row_last : row_last;

  // crop
  logic in_frame;
  logic in_window;
  logic is_sow;
  logic is_eol;
  logic is_last_row;

  // An edge with pix_fval low carries no pixel, even with pix_lval high, so the
  // frame has ended there and a window that was open is abandoned.
  assign in_frame = (pad_fval && frame_active) || frame_start;
  assign in_window = in_frame && pad_lval
                  && (row_count >= {1'b0, use_row_first}) && (row_count <= use_row_last)
                  && (col_count >= {1'b0, use_col_first}) && (col_count <= use_col_last);
  assign is_sow = (row_count == {1'b0, use_row_first}) && (col_count == {1'b0, use_col_first});
  assign is_eol = (col_count == use_col_last);
  assign is_last_row = (row_count == use_row_last);

  // abandon
  // A window opens only at its first pixel while run is set, so after an abandon
  // the rest of the frame is not written, and a frame taken before RUN cleared
  // or BIST started gives no window that starts later.
  logic window_pixel;
  logic line_short;
  logic abandon;

  assign window_pixel = in_window && (window_open || (is_sow && run_sync));
  assign line_short = lval_previous && !pad_lval && (col_count <= col_last);
  assign abandon = window_open && (frame_end || line_short);

  // write stage
  logic                  write_valid;
  logic [ENTRY_BITS-1:0] write_entry;

  always_ff @(posedge pix_clk or negedge pix_rst_n) begin
    if (!pix_rst_n) begin
      write_valid <= 1'b0;
      window_open <= 1'b0;
    end else begin
      write_valid <= window_pixel || abandon;
      if (window_pixel && is_sow) begin
        window_open <= 1'b1;
      end else if ((window_pixel && is_eol && is_last_row) || abandon) begin
        window_open <= 1'b0;
      end
    end
  end

  always_ff @(posedge pix_clk) begin
    write_entry[ENTRY_BITS-1:4] <= pad_data;
    write_entry[SOW] <= is_sow;
    write_entry[EOL] <= is_eol;
    write_entry[LAST_ROW] <= is_last_row;
    write_entry[ABANDON] <= !window_pixel;
  end

  // crossing
  logic                  fifo_empty;
  logic [ENTRY_BITS-1:0] read_entry;

  pix_fifo #(.WIDTH(ENTRY_BITS), .DEPTH_BITS(4)) u_fifo (
    .write_clk  (pix_clk),
    .write_rst_n(pix_rst_n),
    .write      (write_valid),
    .write_data (write_entry),
    .full       (),
    .read_clk   (clk),
    .read_rst_n (rst_n),
    .read_clear (abort),
    .read       (1'b1),
    .read_data  (read_entry),
    .empty      (fifo_empty)
  );

  // read stage, one entry per cycle
  logic pop;
  logic pop_pixel;

  assign pop = !fifo_empty;
  assign pop_pixel = pop && !read_entry[ABANDON];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      px_valid <= 1'b0;
      px_sow <= 1'b0;
      px_eol <= 1'b0;
      px_eow <= 1'b0;
      px_last_row <= 1'b0;
      px_abort <= 1'b0;
      perf_fifo_busy <= 1'b0;
    end else begin
      px_valid <= pop_pixel;
      px_sow <= pop_pixel && read_entry[SOW];
      px_eol <= pop_pixel && read_entry[EOL];
      px_eow <= pop_pixel && read_entry[EOL] && read_entry[LAST_ROW];
      px_last_row <= pop_pixel && read_entry[LAST_ROW];
      px_abort <= abort || (pop && read_entry[ABANDON]);
      perf_fifo_busy <= pop;
    end
  end

  always_ff @(posedge clk) begin
    px_data <= read_entry[ENTRY_BITS-1:4];
  end

  assign perf_pixel = px_valid;

endmodule
