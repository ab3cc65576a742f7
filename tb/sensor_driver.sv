// Image sensor model: frames of lines on the forwarded pixel clock
`timescale 1ns/1ps
module sensor_driver
  import btk_scene_pkg::*;
(
  input  logic        pix_clk,
  output logic        fval,
  output logic        lval,
  output logic [11:0] data
);

  // frame shape in pix_clk cycles, set by the bench
  int line_gap = 8;
  int front_porch = 4;
  int back_porch = 4;
  int frame_gap = 16;
  int right_margin = 2;
  int bottom_margin = 1;
  int short_line = -1;
  int short_length = 0;
  int cut_pixel = -1;
  int cut_tail = 3;
  real launch_ns = 2.0;

  // progress, read by the bench
  int window_row = -1;
  int windows_done = 0;
  realtime last_pixel_time;
  realtime first_pixel_time;

  bit [31:0] noise = 32'h1234_5678;
  bit mark_next_edge = 1'b0;
  bit mark_first_edge = 1'b0;

  initial begin
    fval = 1'b0;
    lval = 1'b0;
    data = '0;
  end

  function automatic bit [11:0] junk();
    noise = noise * 32'd1664525 + 32'd1013904223;
    return noise[27:16];
  endfunction

  // Every change is launched shortly after a rising edge, so the chip takes it
  // on the next one. That next edge is the one that carries the pixel.
  task automatic next_cycle();
    @(posedge pix_clk);
    if (mark_next_edge) begin
      last_pixel_time = $realtime;
      mark_next_edge = 1'b0;
      windows_done++;
    end
    if (mark_first_edge) begin
      first_pixel_time = $realtime;
      mark_first_edge = 1'b0;
    end
    #(launch_ns);
  endtask

  task automatic idle(input int cycles);
    for (int i = 0; i < cycles; i++) begin
      data = junk();
      next_cycle();
    end
  endtask

  // One frame with the window at (col0, row0). Lines outside the window and
  // pixels beside it carry noise. A frame of line_count lines shorter than
  // the window leaves the window unfinished, and so does a short_line of
  // short_length pixels. With cut_pixel set, fval falls at that window pixel
  // (raster order) while lval stays high for cut_tail more edges, so the edge
  // carries no pixel and the frame ends there. One process sends every frame.
  bit frame_request = 1'b0;
  scene image;
  int col0;
  int row0;
  int width;
  int height;
  int lines;

  task automatic send_frame(input scene frame_image, input int first_col, input int first_row,
                            input int frame_width, input int frame_height, input int line_count = -1);
    image = frame_image;
    col0 = first_col;
    row0 = first_row;
    width = frame_width;
    height = frame_height;
    lines = (line_count < 0) ? first_row + frame_height + bottom_margin : line_count;
    frame_request = 1'b1;
    wait (!frame_request);
  endtask

  initial begin
    forever begin
      wait (frame_request);
      frame_body();
      frame_request = 1'b0;
    end
  end

  task automatic frame_body();
    int line_length;
    fval = 1'b1;
    idle(front_porch);
    for (int line = 0; line < lines; line++) begin
      line_length = (line == short_line) ? short_length : col0 + width + right_margin;
      window_row = (line >= row0 && line < row0 + height) ? line - row0 : -1;
      lval = 1'b1;
      for (int col = 0; col < line_length; col++) begin
        if (window_row >= 0 && col >= col0 && col < col0 + width
            && window_row * width + col - col0 == cut_pixel) begin
          cut_frame(image.px[window_row][col - col0]);
          return;
        end
        if (window_row >= 0 && col >= col0 && col < col0 + width) begin
          data = image.px[window_row][col - col0];
          if (window_row == height - 1 && col - col0 == width - 1)
            mark_next_edge = 1'b1;
          if (window_row == 0 && col == col0)
            mark_first_edge = 1'b1;
        end else begin
          data = junk();
        end
        next_cycle();
      end
      lval = 1'b0;
      idle((line == lines - 1) ? back_porch : line_gap);
    end
    window_row = -1;
    fval = 1'b0;
    idle(frame_gap);
  endtask

  task automatic cut_frame(input bit [11:0] value);
    fval = 1'b0;
    data = value;
    next_cycle();
    idle(cut_tail);
    lval = 1'b0;
    window_row = -1;
    idle(frame_gap);
  endtask

endmodule
