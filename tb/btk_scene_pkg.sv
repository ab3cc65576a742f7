// Test images in window coordinates
package btk_scene_pkg;

  import btk_model_pkg::*;

  class scene;

    bit [11:0] px [64][256];
    bit [31:0] noise;

    function new(bit [31:0] seed = 32'h0BAD_5EED);
      noise = seed;
      fill(0, 0);
    endfunction

    function int random(int range);
      noise = noise * 32'd1664525 + 32'd1013904223;
      return int'(noise[30:8]) % range;
    endfunction

    function void put(int row, int col, int value);
      if (row < 0 || row >= 64 || col < 0 || col >= 256)
        return;
      if (value > 4095)
        value = 4095;
      if (value < 0)
        value = 0;
      px[row][col] = 12'(value);
    endfunction

    function int get(int row, int col);
      if (row < 0 || row >= 64 || col < 0 || col >= 256)
        return 0;
      return int'(px[row][col]);
    endfunction

    // flat level with uniform noise of +-spread
    function void fill(int level, int spread);
      for (int r = 0; r < 64; r++)
        for (int c = 0; c < 256; c++)
          put(r, c, level + ((spread > 0) ? random(2 * spread + 1) - spread : 0));
    endfunction

    // round spot added on top of the scene, peak falling off with distance
    function void spot(int row, int col, int peak, int radius);
      for (int dr = -radius; dr <= radius; dr++)
        for (int dc = -radius; dc <= radius; dc++) begin
          int d2;
          d2 = dr * dr + dc * dc;
          if (d2 > radius * radius)
            continue;
          put(row + dr, col + dc, get(row + dr, col + dc) + peak / (1 + d2));
        end
    endfunction

    function void rect(int row0, int col0, int row1, int col1, int value);
      for (int r = row0; r <= row1; r++)
        for (int c = col0; c <= col1; c++)
          put(r, c, value);
    endfunction

    // the model takes the window from here, so the image is copied in one place
    function void process(btk_model model, bit dropped, output bit [15:0] report [$]);
      model.process_window(px, dropped, report);
    endfunction

  endclass

endpackage
