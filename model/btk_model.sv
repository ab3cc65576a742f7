// Serles-BTK reference model at window level
package btk_model_pkg;

  import btk_pkg::*;

  localparam int MAP_WORDS = 1024;
  localparam int MAP_ADDRESSES = 4 * MAP_WORDS * 2;
  localparam int NO_LABEL = -1;
  localparam longint unsigned COUNT_MAX = 64'(COUNT_LIMIT);

  // field maxima of the moment record
  localparam longint unsigned WEIGHT_MAX = (64'd1 << REC_WEIGHT_BITS) - 1;
  localparam longint unsigned MX_MAX = (64'd1 << REC_MX_BITS) - 1;
  localparam longint unsigned MY_MAX = (64'd1 << REC_MY_BITS) - 1;
  localparam longint unsigned MXX_MAX = (64'd1 << REC_MXX_BITS) - 1;
  localparam longint unsigned MYY_MAX = (64'd1 << REC_MYY_BITS) - 1;
  localparam longint unsigned MXY_MAX = (64'd1 << REC_MXY_BITS) - 1;

  // one label record or one merged spot, unpacked
  typedef struct packed {
    bit [63:0] count;
    bit        sat;
    bit        valid;
    bit [63:0] weight;
    bit [63:0] mx;
    bit [63:0] my;
    bit [63:0] mxx;
    bit [63:0] myy;
    bit [63:0] mxy;
    bit [7:0]  xmin;
    bit [7:0]  xmax;
    bit [5:0]  ymin;
    bit [5:0]  ymax;
  } moments_t;

  class btk_model;

    // registers
    bit        run;
    bit        pix_reset;
    bit        bist_invert;
    bit [11:0] win_col;
    bit [11:0] win_row;
    bit [10:0] win_size;
    bit [5:0]  k_factor;
    bit [2:0]  bg_rate;
    bit [13:0] dev_floor;
    bit [12:0] size_min;
    bit [12:0] size_max;
    bit [15:0] gate;
    bit [7:0]  alpha;
    bit [7:0]  beta;
    bit [3:0]  max_misses;
    bit [7:0]  status;
    bit [7:0]  irq_mask;
    bit [15:0] window_count;
    bit [10:0] bist_result;
    bit [10:0] bist_expected;
    bit        bist_running;
    bit [31:0] perf_pixels;

    // memories and what of them is known
    bit [63:0] map_word [4][MAP_WORDS];
    bit        map_valid [MAP_ADDRESSES];
    bit [31:0] table_word [TILES];
    bit        table_valid [TILES];
    bit [REC_BITS-1:0] record_word [2][N_LABELS];
    bit        record_valid [2][N_LABELS];

    // window sequencing
    bit seed_pending;
    int readable_half;
    int readable_labels;
    int readable_spots;
    bit [11:0] readable_window;
    bit report_inputs_known;

    // tracks
    bit track_active [N_TRACKS];
    bit track_new [N_TRACKS];
    bit track_coast [N_TRACKS];
    int track_misses [N_TRACKS];
    int track_px [N_TRACKS];
    int track_py [N_TRACKS];
    int track_x [N_TRACKS];
    int track_y [N_TRACKS];
    int track_vx [N_TRACKS];
    int track_vy [N_TRACKS];
    int track_count [N_TRACKS];

    // results of the last processed window, for the bench's messages
    int       label_count;
    bit       label_overflow;
    int       equivalence [N_LABELS];
    moments_t label_sums [N_LABELS];
    moments_t spots [$];
    int       spot_roots [$];

    // window work arrays
    protected int        width;
    protected int        height;
    protected bit [31:0] start_table [TILES];
    protected int        corrected [MAX_HEIGHT][MAX_WIDTH];
    protected bit        foreground [MAX_HEIGHT][MAX_WIDTH];
    protected int        pixel_weight [MAX_HEIGHT][MAX_WIDTH];
    protected int        pixel_label [MAX_HEIGHT][MAX_WIDTH];

    function new();
      foreach (map_word[m, w]) map_word[m][w] = '0;
      foreach (table_word[t]) table_word[t] = '0;
      foreach (record_word[h, l]) record_word[h][l] = '0;
      chip_reset();
    endfunction

    // rst_n: SRAM contents survive it, but the bench can keep them only when
    // it knows no window or host write was in flight
    function void chip_reset(bit keep_memories = 1'b0);
      run = 1'b0;
      pix_reset = 1'b0;
      bist_invert = 1'b0;
      win_col = '0;
      win_row = '0;
      win_size = '0;
      k_factor = 6'd16;
      bg_rate = 3'd3;
      dev_floor = 14'd4;
      size_min = 13'd1;
      size_max = 13'd4096;
      gate = 16'd4096;
      alpha = 8'd128;
      beta = 8'd64;
      max_misses = 4'd3;
      status = '0;
      irq_mask = '0;
      window_count = '0;
      bist_result = '0;
      bist_expected = '0;
      bist_running = 1'b0;
      perf_pixels = '0;

      if (!keep_memories) begin
        foreach (map_valid[a]) map_valid[a] = 1'b0;
        foreach (table_valid[t]) table_valid[t] = 1'b0;
        foreach (record_valid[h, l]) record_valid[h][l] = 1'b0;
      end

      seed_pending = 1'b1;
      readable_half = -1;
      readable_labels = 0;
      readable_spots = 0;
      readable_window = '0;
      report_inputs_known = 1'b0;
      clear_tracks();

      label_count = 0;
      label_overflow = 1'b0;
      spots.delete();
      spot_roots.delete();
    endfunction

    function void clear_tracks();
      for (int t = 0; t < N_TRACKS; t++) begin
        track_active[t] = 1'b0;
        track_new[t] = 1'b0;
        track_coast[t] = 1'b0;
        track_misses[t] = 0;
        track_px[t] = 0;
        track_py[t] = 0;
        track_x[t] = 0;
        track_y[t] = 0;
        track_vx[t] = 0;
        track_vy[t] = 0;
        track_count[t] = 0;
      end
    endfunction

    // registers

    function void write_reg(int index, bit [31:0] value);
      if (index < 0 || index > 63) return;
      case (6'(index))
        REG_CTRL: begin
          // BIST_START needs RUN at 0 before and after the write, and no BIST
          // running. STATUS[0] at 0 is left to the testbench.
          if (value[2] && !value[0] && !run && !bist_running) begin
            bist_running = 1'b1;
            status[2:1] = 2'b00;
            bist_result = '0;
            bist_expected = value[5] ? 11'h7FF : 11'h000;
          end
          run = value[0];
          pix_reset = value[1];
          bist_invert = value[5];
          if (value[3]) seed_pending = 1'b1;
          if (value[4]) clear_tracks();
        end
        REG_WIN_COL: win_col = value[11:0];
        REG_WIN_ROW: win_row = value[11:0];
        REG_WIN_SIZE: begin
          win_size = {value[10:8], 3'b000, value[4:0]};
          seed_pending = 1'b1;
        end
        REG_K: k_factor = value[5:0];
        REG_BG_RATE: bg_rate = value[2:0];
        REG_DEV_FLOOR: dev_floor = value[13:0];
        REG_SIZE_MIN: size_min = value[12:0];
        REG_SIZE_MAX: size_max = value[12:0];
        REG_GATE: gate = value[15:0];
        REG_ALPHA: alpha = value[7:0];
        REG_BETA: beta = value[7:0];
        REG_MAX_MISSES: max_misses = value[3:0];
        REG_STATUS: status = status & ~(value[7:0] & 8'hF8);
        REG_IRQ_MASK: irq_mask = value[7:0] & 8'hFA;
        REG_PERF_PIXELS: perf_pixels = '0;
        default: ;
      endcase
    endfunction

    function bit [31:0] read_reg(int index);
      bit [31:0] value;
      value = '0;
      if (index < 0 || index > 63) return value;
      case (6'(index))
        REG_ID: value = CHIP_ID;
        REG_CTRL: value = {26'd0, bist_invert, 3'b000, pix_reset, run};
        REG_WIN_COL: value = {20'd0, win_col};
        REG_WIN_ROW: value = {20'd0, win_row};
        REG_WIN_SIZE: value = {21'd0, win_size};
        REG_K: value = {26'd0, k_factor};
        REG_BG_RATE: value = {29'd0, bg_rate};
        REG_DEV_FLOOR: value = {18'd0, dev_floor};
        REG_SIZE_MIN: value = {19'd0, size_min};
        REG_SIZE_MAX: value = {19'd0, size_max};
        REG_GATE: value = {16'd0, gate};
        REG_ALPHA: value = {24'd0, alpha};
        REG_BETA: value = {24'd0, beta};
        REG_MAX_MISSES: value = {28'd0, max_misses};
        REG_STATUS: value = {24'd0, status};
        REG_IRQ_MASK: value = {24'd0, irq_mask};
        REG_WINDOW_COUNT: value = {16'd0, window_count};
        REG_LAST_LABELS: value = {4'd0, readable_window, 8'(readable_spots), 8'(readable_labels)};
        REG_BIST_RESULT: value = {21'd0, bist_result};
        REG_PERF_PIXELS: value = perf_pixels;
        default: value = '0;
      endcase
      return value;
    endfunction

    function bit irq();
      return (|(status[7:3] & irq_mask[7:3])) | (status[1] & irq_mask[1]);
    endfunction

    // end of a BIST run: flags as BIST_INVERT predicts unless the bench gives
    // them, and every macro word 0
    function void bist_finished(int fail_flags = -1);
      bist_result = (fail_flags < 0) ? bist_expected : 11'(fail_flags);
      bist_running = 1'b0;
      status[1] = 1'b1;
      status[2] = |bist_result;
      foreach (map_word[m, w]) map_word[m][w] = '0;
      foreach (map_valid[a]) map_valid[a] = 1'b1;
      foreach (table_word[t]) table_word[t] = '0;
      foreach (table_valid[t]) table_valid[t] = 1'b1;
      foreach (record_word[h, l]) record_word[h][l] = '0;
      foreach (record_valid[h, l]) record_valid[h][l] = 1'b1;
    endfunction

    // maps

    function void write_map(int address, bit [31:0] value);
      int map_index;
      int word;
      if (bist_running) return;
      map_index = (address >> 11) & 3;
      word = (address >> 1) & 32'h3FF;
      if (address[0])
        map_word[map_index][word][63:32] = value;
      else
        map_word[map_index][word][31:0] = value;
      map_valid[address & 32'h1FFF] = 1'b1;
    endfunction

    function bit [31:0] read_map(int address);
      int map_index;
      int word;
      map_index = (address >> 11) & 3;
      word = (address >> 1) & 32'h3FF;
      return address[0] ? map_word[map_index][word][63:32] : map_word[map_index][word][31:0];
    endfunction

    function bit map_known(int address);
      if (bist_running) return 1'b0;
      return map_valid[address & 32'h1FFF];
    endfunction

    // dark and gain of window pixel (row, col)
    protected function void map_entry(int row, int col, output int dark, output int gain, output bit known);
      int map_index;
      int word;
      int j;
      bit [15:0] entry;
      map_index = row / 16;
      word = (row % 16) * 64 + col / 4;
      j = col % 4;
      entry = map_word[map_index][word][16*j +: 16];
      dark = int'(entry[7:0]);
      gain = int'(entry[15:8]);
      known = map_valid[(map_index << 11) | (word << 1) | (j / 2)];
    endfunction

    // background table

    // space 3 decodes address bits [7:0] only, so tile t + 256 is tile t
    function void write_table(int tile, bit [31:0] value);
      if (bist_running) return;
      table_word[tile & 32'hFF] = value;
      table_valid[tile & 32'hFF] = 1'b1;
    endfunction

    function bit [31:0] read_table(int tile);
      return table_word[tile & 32'hFF];
    endfunction

    function bit table_known(int tile);
      if (bist_running) return 1'b0;
      return table_valid[tile & 32'hFF];
    endfunction

    protected function int tile_index(int row, int col);
      return (row / 8) * 32 + col / 8;
    endfunction

    protected function int tile_mean(bit [31:0] word);
      return int'(word[15:4]);
    endfunction

    protected function int tile_threshold(bit [31:0] word);
      int threshold;
      threshold = int'(word[15:4]) + ((int'(k_factor) * int'(word[29:16])) >> 4);
      return (threshold > 4095) ? 4095 : threshold;
    endfunction

    // spot records

    // space 2 decodes address bits [9:0] only. Before the first pass 2 after
    // rst_n the readable half is not specified, so a word is known only where
    // both halves hold the same known record (after BIST, for example).
    function bit [31:0] read_record(int address);
      int label;
      int word;
      label = (address >> 3) & (N_LABELS - 1);
      word = address & 7;
      return record_word[(readable_half < 0) ? 0 : readable_half][label][32*word +: 32];
    endfunction

    function bit record_known(int address);
      int label;
      label = (address >> 3) & (N_LABELS - 1);
      if (bist_running) return 1'b0;
      if (readable_half < 0)
        return record_valid[0][label] && record_valid[1][label] && record_word[0][label] == record_word[1][label];
      return record_valid[readable_half][label];
    endfunction

    function int last_label_count();
      return readable_labels;
    endfunction

    function int last_spot_count();
      return readable_spots;
    endfunction

    // the last report depended on map and table words that were all known
    function bit report_known();
      return report_inputs_known;
    endfunction

    // label of a window pixel in the last processed window, -1 for none
    function int label_at(int row, int col);
      if (row < 0 || row >= MAX_HEIGHT || col < 0 || col >= MAX_WIDTH) return NO_LABEL;
      return pixel_label[row][col];
    endfunction

    function bit foreground_at(int row, int col);
      if (row < 0 || row >= MAX_HEIGHT || col < 0 || col >= MAX_WIDTH) return 1'b0;
      return foreground[row][col];
    endfunction

    function int window_width();
      return (int'(win_size[4:0]) + 1) * 8;
    endfunction

    function int window_height();
      return (int'(win_size[10:8]) + 1) * 8;
    endfunction

    // saturating helpers

    protected function longint unsigned add_limit(longint unsigned a, longint unsigned b, longint unsigned limit);
      longint unsigned total;
      total = a + b;
      return (total > limit) ? limit : total;
    endfunction

    protected function int clamp(int value, int low, int high);
      if (value < low) return low;
      if (value > high) return high;
      return value;
    endfunction

    protected function int abs_int(int value);
      return (value < 0) ? -value : value;
    endfunction

    protected function void clear_moments(output moments_t sums);
      sums = '0;
      sums.xmin = 8'hFF;
      sums.ymin = 6'h3F;
    endfunction

    // one labeled pixel into a record
    protected function void add_pixel(inout moments_t sums, input int x, input int y, input int w);
      longint unsigned lw;
      lw = longint'(w);
      sums.count = add_limit(sums.count, 1, COUNT_MAX);
      if (sums.count == COUNT_MAX) sums.sat = 1'b1;
      sums.weight = add_limit(sums.weight, lw, WEIGHT_MAX);
      sums.mx = add_limit(sums.mx, lw * x, MX_MAX);
      sums.my = add_limit(sums.my, lw * y, MY_MAX);
      sums.mxx = add_limit(sums.mxx, lw * x * x, MXX_MAX);
      sums.myy = add_limit(sums.myy, lw * y * y, MYY_MAX);
      sums.mxy = add_limit(sums.mxy, lw * x * y, MXY_MAX);
      if (x < int'(sums.xmin)) sums.xmin = 8'(x);
      if (x > int'(sums.xmax)) sums.xmax = 8'(x);
      if (y < int'(sums.ymin)) sums.ymin = 6'(y);
      if (y > int'(sums.ymax)) sums.ymax = 6'(y);
    endfunction

    // one member record into a spot
    protected function void add_record(inout moments_t sums, input moments_t member);
      sums.count = add_limit(sums.count, member.count, COUNT_MAX);
      sums.sat = sums.sat | member.sat | (sums.count == COUNT_MAX);
      sums.weight = add_limit(sums.weight, member.weight, WEIGHT_MAX);
      sums.mx = add_limit(sums.mx, member.mx, MX_MAX);
      sums.my = add_limit(sums.my, member.my, MY_MAX);
      sums.mxx = add_limit(sums.mxx, member.mxx, MXX_MAX);
      sums.myy = add_limit(sums.myy, member.myy, MYY_MAX);
      sums.mxy = add_limit(sums.mxy, member.mxy, MXY_MAX);
      if (member.xmin < sums.xmin) sums.xmin = member.xmin;
      if (member.xmax > sums.xmax) sums.xmax = member.xmax;
      if (member.ymin < sums.ymin) sums.ymin = member.ymin;
      if (member.ymax > sums.ymax) sums.ymax = member.ymax;
    endfunction

    function bit [REC_BITS-1:0] pack_record(moments_t sums);
      bit [REC_BITS-1:0] word;
      word = '0;
      word[REC_COUNT_LSB +: REC_COUNT_BITS] = sums.count[REC_COUNT_BITS-1:0];
      word[REC_SAT] = sums.sat;
      word[REC_VALID] = sums.valid;
      word[REC_WEIGHT_LSB +: REC_WEIGHT_BITS] = sums.weight[REC_WEIGHT_BITS-1:0];
      word[REC_MX_LSB +: REC_MX_BITS] = sums.mx[REC_MX_BITS-1:0];
      word[REC_MY_LSB +: REC_MY_BITS] = sums.my[REC_MY_BITS-1:0];
      word[REC_MXX_LSB +: REC_MXX_BITS] = sums.mxx[REC_MXX_BITS-1:0];
      word[REC_MYY_LSB +: REC_MYY_BITS] = sums.myy[REC_MYY_BITS-1:0];
      word[REC_MXY_LSB +: REC_MXY_BITS] = sums.mxy[REC_MXY_BITS-1:0];
      word[REC_XMIN_LSB +: 8] = sums.xmin;
      word[REC_XMAX_LSB +: 8] = sums.xmax;
      word[REC_YMIN_LSB +: 6] = sums.ymin;
      word[REC_YMAX_LSB +: 6] = sums.ymax;
      return word;
    endfunction

    function moments_t unpack_record(bit [REC_BITS-1:0] word);
      moments_t sums;
      sums = '0;
      sums.count = 64'(word[REC_COUNT_LSB +: REC_COUNT_BITS]);
      sums.sat = word[REC_SAT];
      sums.valid = word[REC_VALID];
      sums.weight = 64'(word[REC_WEIGHT_LSB +: REC_WEIGHT_BITS]);
      sums.mx = 64'(word[REC_MX_LSB +: REC_MX_BITS]);
      sums.my = 64'(word[REC_MY_LSB +: REC_MY_BITS]);
      sums.mxx = 64'(word[REC_MXX_LSB +: REC_MXX_BITS]);
      sums.myy = 64'(word[REC_MYY_LSB +: REC_MYY_BITS]);
      sums.mxy = 64'(word[REC_MXY_LSB +: REC_MXY_BITS]);
      sums.xmin = word[REC_XMIN_LSB +: 8];
      sums.xmax = word[REC_XMAX_LSB +: 8];
      sums.ymin = word[REC_YMIN_LSB +: 6];
      sums.ymax = word[REC_YMAX_LSB +: 6];
      return sums;
    endfunction

    // correction of the whole window, false when a map word it used is unknown
    protected function bit correct_window(input bit [11:0] raw [64][256]);
      bit all_known;
      all_known = 1'b1;
      for (int row = 0; row < height; row++) begin
        for (int col = 0; col < width; col++) begin
          int dark;
          int gain;
          int difference;
          int value;
          bit known;
          map_entry(row, col, dark, gain, known);
          all_known &= known;
          difference = int'(raw[row][col]) - dark;
          if (difference < 0) difference = 0;
          value = (difference * gain) >> 7;
          corrected[row][col] = (value > 4095) ? 4095 : value;
        end
      end
      return all_known;
    endfunction

    // tile accumulation and write-back of the first tile_rows tile rows
    protected function void update_background(bit seed_window, int tile_rows, bit maps_known);
      for (int tile_row = 0; tile_row < tile_rows; tile_row++) begin
        for (int tile_col = 0; tile_col < width / 8; tile_col++) begin
          int tile;
          bit [31:0] old_word;
          int mean;
          int dev;
          int clip;
          int mi;
          int threshold;
          bit seeded;
          int sum_p;
          int sum_d;
          int n_clip;
          int sample_mean;
          int sample_dev;
          int new_mean;
          int new_dev;
          int new_clip;

          tile = tile_row * 32 + tile_col;
          old_word = start_table[tile];
          mean = int'(old_word[15:0]);
          dev = int'(old_word[29:16]);
          clip = int'(old_word[31:30]);
          mi = tile_mean(old_word);
          threshold = tile_threshold(old_word);
          seeded = seed_window || (clip == 3);

          sum_p = 0;
          sum_d = 0;
          n_clip = 0;
          for (int row = tile_row * 8; row < tile_row * 8 + 8; row++) begin
            for (int col = tile_col * 8; col < tile_col * 8 + 8; col++) begin
              int p;
              p = corrected[row][col];
              if (!seeded && p > threshold) begin
                p = mi;
                n_clip++;
              end
              sum_p += p;
              sum_d += abs_int(p - mi);
            end
          end

          sample_mean = sum_p >> 2;
          sample_dev = sum_d >> 4;
          if (seeded) begin
            new_mean = sample_mean;
            new_dev = sample_dev;
            new_clip = 0;
          end else begin
            new_mean = mean + ((sample_mean - mean) >>> bg_rate);
            new_dev = dev + ((sample_dev - dev) >>> bg_rate);
            new_clip = (n_clip > 32) ? clip + 1 : 0;
          end
          if (new_dev < int'(dev_floor)) new_dev = int'(dev_floor);

          table_word[tile] = {2'(new_clip), 14'(new_dev), 16'(new_mean)};
          table_valid[tile] = table_valid[tile] && maps_known;
        end
      end
    endfunction

    // 3x3 sums, foreground and weights of the interior
    protected function void classify_pixels();
      for (int row = 0; row < height; row++) begin
        for (int col = 0; col < width; col++) begin
          foreground[row][col] = 1'b0;
          pixel_weight[row][col] = 0;
          pixel_label[row][col] = NO_LABEL;
        end
      end
      for (int row = 1; row < height - 1; row++) begin
        for (int col = 1; col < width - 1; col++) begin
          bit [31:0] word;
          int sum;
          int weight;
          word = start_table[tile_index(row, col)];
          sum = 0;
          for (int dr = -1; dr <= 1; dr++)
            for (int dc = -1; dc <= 1; dc++)
              sum += corrected[row + dr][col + dc];
          foreground[row][col] = (sum > 9 * tile_threshold(word));
          weight = corrected[row][col] - tile_mean(word);
          pixel_weight[row][col] = (weight < 0) ? 0 : weight;
        end
      end
    endfunction

    protected function int find_root(int label);
      return equivalence[label];
    endfunction

    // the table is kept fully compressed, so a merge rewrites every member of the larger root
    protected function void merge_roots(int first, int second);
      int low;
      int high;
      low = (first < second) ? first : second;
      high = (first < second) ? second : first;
      for (int l = 0; l < label_count; l++)
        if (equivalence[l] == high) equivalence[l] = low;
    endfunction

    protected function int previous_label(int row, int col);
      if (row - 1 < 1) return NO_LABEL;
      if (col < 1 || col > width - 2) return NO_LABEL;
      return pixel_label[row - 1][col];
    endfunction

    // single-pass 8-connected labeling with per-label records
    protected function void label_window();
      label_count = 0;
      label_overflow = 1'b0;
      for (int l = 0; l < N_LABELS; l++) begin
        equivalence[l] = l;
        clear_moments(label_sums[l]);
      end

      for (int row = 1; row < height - 1; row++) begin
        int col;
        col = 1;
        while (col <= width - 2) begin
          int run_label;
          int low_root;
          int high_root;

          if (!foreground[row][col]) begin
            col++;
            continue;
          end

          // run start: smallest root of NW, N, NE
          low_root = NO_LABEL;
          high_root = NO_LABEL;
          for (int dc = -1; dc <= 1; dc++) begin
            int neighbour;
            int root;
            neighbour = previous_label(row, col + dc);
            if (neighbour == NO_LABEL) continue;
            root = find_root(neighbour);
            if (low_root == NO_LABEL) begin
              low_root = root;
            end else if (root < low_root) begin
              high_root = low_root;
              low_root = root;
            end else if (root > low_root) begin
              high_root = root;
            end
          end

          // NW and NE can belong to two sets joined by this pixel
          if (high_root != NO_LABEL) merge_roots(low_root, high_root);

          if (low_root != NO_LABEL) begin
            run_label = low_root;
          end else if (label_count < N_LABELS) begin
            run_label = label_count;
            label_count++;
          end else begin
            run_label = NO_LABEL;
            label_overflow = 1'b1;
          end

          // run body: every later pixel merges with its NE neighbour
          if (run_label != NO_LABEL) begin
            pixel_label[row][col] = run_label;
            add_pixel(label_sums[run_label], col, row, pixel_weight[row][col]);
          end
          col++;
          while (col <= width - 2 && foreground[row][col]) begin
            if (run_label != NO_LABEL) begin
              int neighbour;
              neighbour = previous_label(row, col + 1);
              if (neighbour != NO_LABEL && find_root(neighbour) != find_root(run_label))
                merge_roots(find_root(neighbour), find_root(run_label));
              pixel_label[row][col] = run_label;
              add_pixel(label_sums[run_label], col, row, pixel_weight[row][col]);
            end
            col++;
          end
        end
      end
    endfunction

    // half of the moment SRAMs for the next processed window
    function int write_half();
      return int'(window_count[0]) ^ 1;
    endfunction

    // run ends of the pixel path: every label's record, valid 0
    protected function void write_label_records(int half, bit known);
      for (int l = 0; l < label_count; l++) begin
        label_sums[l].valid = 1'b0;
        record_word[half][l] = pack_record(label_sums[l]);
        record_valid[half][l] = known;
      end
    endfunction

    // readout pass 1: spots in ascending root order, summed from the records
    protected function void read_spots(int half);
      spots.delete();
      spot_roots.delete();
      for (int root = 0; root < label_count; root++) begin
        moments_t sums;
        if (equivalence[root] != root) continue;
        clear_moments(sums);
        for (int l = root; l < label_count; l++)
          if (equivalence[l] == root) add_record(sums, unpack_record(record_word[half][l]));
        spots.push_back(sums);
        spot_roots.push_back(root);
        status[5] |= sums.sat;
      end
      status[4] |= label_overflow;
    endfunction

    // readout pass 2: the merged record to each root, the other labels untouched
    protected function void write_root_records(int half);
      foreach (spot_roots[i]) begin
        moments_t merged;
        merged = spots[i];
        merged.valid = 1'b1;
        record_word[half][spot_roots[i]] = pack_record(merged);
      end
    endfunction

    protected function bit is_candidate(moments_t spot);
      return spot.weight != 0 && !spot.sat && spot.count >= 64'(size_min) && spot.count <= 64'(size_max);
    endfunction

    protected function int sat16(longint value);
      if (value > 32767) return 32767;
      if (value < -32768) return -32768;
      return int'(value);
    endfunction

    protected function int sat18(longint value);
      if (value > 131071) return 131071;
      if (value < -131072) return -131072;
      return int'(value);
    endfunction

    // association, conflicts, start, update, coast and drop
    protected function void update_tracks();
      bit active_at_start [N_TRACKS];
      int held [N_TRACKS];
      int held_distance [N_TRACKS];
      bit keeps [N_TRACKS];
      int spot_x [$];
      int spot_y [$];
      int spot_count [$];

      for (int t = 0; t < N_TRACKS; t++) begin
        active_at_start[t] = track_active[t];
        held[t] = -1;
        held_distance[t] = 0;
      end

      foreach (spots[i]) begin
        int zx;
        int zy;
        bit in_gate;
        spot_x.push_back(0);
        spot_y.push_back(0);
        spot_count.push_back(int'(spots[i].count));
        if (!is_candidate(spots[i])) continue;

        // centroid
        zx = int'(((spots[i].mx << 8) / spots[i].weight) & 64'hFFFF);
        zy = int'(((spots[i].my << 8) / spots[i].weight) & 64'hFFFF);
        spot_x[i] = zx;
        spot_y[i] = zy;

        in_gate = 1'b0;
        for (int t = 0; t < N_TRACKS; t++) begin
          int distance;
          if (!active_at_start[t]) continue;
          distance = abs_int(zx - track_px[t]) + abs_int(zy - track_py[t]);
          if (distance > 65535) distance = 65535;
          if (distance <= int'(gate)) begin
            in_gate = 1'b1;
            if (held[t] < 0 || distance < held_distance[t]) begin
              held[t] = i;
              held_distance[t] = distance;
            end
          end
        end

        // new track in the lowest free slot
        if (!in_gate) begin
          for (int t = 0; t < N_TRACKS; t++) begin
            if (track_active[t]) continue;
            track_active[t] = 1'b1;
            track_new[t] = 1'b1;
            track_coast[t] = 1'b0;
            track_misses[t] = 0;
            track_x[t] = zx;
            track_px[t] = zx;
            track_y[t] = zy;
            track_py[t] = zy;
            track_vx[t] = 0;
            track_vy[t] = 0;
            track_count[t] = spot_count[i];
            break;
          end
        end
      end

      // two tracks on one spot: the larger distance loses, then the higher index
      for (int t = 0; t < N_TRACKS; t++) begin
        keeps[t] = (held[t] >= 0);
        for (int u = 0; u < N_TRACKS; u++) begin
          if (u == t || held[u] != held[t] || held[t] < 0) continue;
          if (held_distance[u] < held_distance[t] || (held_distance[u] == held_distance[t] && u < t))
            keeps[t] = 1'b0;
        end
      end

      for (int t = 0; t < N_TRACKS; t++) begin
        if (!active_at_start[t]) continue;
        track_new[t] = 1'b0;
        if (keeps[t]) begin
          longint rx;
          longint ry;
          rx = longint'(spot_x[held[t]]) - longint'(track_px[t]);
          ry = longint'(spot_y[held[t]]) - longint'(track_py[t]);
          track_x[t] = track_px[t] + int'((rx * longint'(alpha)) >>> 8);
          track_y[t] = track_py[t] + int'((ry * longint'(alpha)) >>> 8);
          track_vx[t] = sat16(longint'(track_vx[t]) + ((rx * longint'(beta)) >>> 8));
          track_vy[t] = sat16(longint'(track_vy[t]) + ((ry * longint'(beta)) >>> 8));
          track_px[t] = sat18(longint'(track_x[t]) + longint'(track_vx[t]));
          track_py[t] = sat18(longint'(track_y[t]) + longint'(track_vy[t]));
          track_misses[t] = 0;
          track_coast[t] = 1'b0;
          track_count[t] = spot_count[held[t]];
        end else begin
          track_x[t] = track_px[t];
          track_y[t] = track_py[t];
          track_px[t] = sat18(longint'(track_px[t]) + longint'(track_vx[t]));
          track_py[t] = sat18(longint'(track_py[t]) + longint'(track_vy[t]));
          track_misses[t] = (track_misses[t] < 15) ? track_misses[t] + 1 : 15;
          track_coast[t] = 1'b1;
          track_count[t] = 0;
          if (track_misses[t] > int'(max_misses)) track_active[t] = 1'b0;
        end
      end
    endfunction

    protected function void build_report(output bit [15:0] report [$]);
      int active_tracks;
      int spot_total;
      bit saturated;

      active_tracks = 0;
      for (int t = 0; t < N_TRACKS; t++) active_tracks += track_active[t];
      spot_total = (spots.size() > 255) ? 255 : spots.size();
      saturated = 1'b0;
      foreach (spots[i]) saturated |= spots[i].sat;

      report.delete();
      report.push_back({4'hB, 12'(window_count + 16'd1)});
      report.push_back({label_overflow, saturated, 2'b00, 4'(active_tracks), 8'(spot_total)});
      for (int t = 0; t < N_TRACKS; t++) begin
        if (!track_active[t]) continue;
        report.push_back({4'(t), track_new[t], track_coast[t], 2'b00, 4'(track_misses[t]), 4'b0000});
        report.push_back(16'(clamp(track_x[t], 0, 65535)));
        report.push_back(16'(clamp(track_y[t], 0, 65535)));
        report.push_back(16'(track_vx[t]));
        report.push_back(16'(track_vy[t]));
        report.push_back({3'b000, 13'(track_count[t])});
      end
    endfunction

    protected function bit window_tables_known();
      for (int tile_row = 0; tile_row < height / 8; tile_row++)
        for (int tile_col = 0; tile_col < width / 8; tile_col++)
          if (!table_valid[tile_row * 32 + tile_col]) return 1'b0;
      return 1'b1;
    endfunction

    // correction and the table as it stood at window start
    protected function bit start_window(input bit [11:0] raw [64][256]);
      width = window_width();
      height = window_height();
      foreach (table_word[t]) start_table[t] = table_word[t];
      return correct_window(raw);
    endfunction

    // One window of raw pixels, window coordinates raw[row][col]. The window
    // parameters K to MAX_MISSES are not copied by the chip, so the model uses
    // the values that stand at this call.
    function void process_window(input bit [11:0] raw [64][256], input bit dropped,
                                 output bit [15:0] report [$]);
      bit maps_known;
      bit inputs_known;
      int half;

      report.delete();
      maps_known = start_window(raw);
      inputs_known = maps_known && window_tables_known();
      perf_pixels += width * height;
      update_background(seed_pending, height / 8, maps_known);
      seed_pending = 1'b0;

      if (dropped) begin
        status[3] = 1'b1;
        return;
      end

      // labeling and run ends
      classify_pixels();
      label_window();
      half = write_half();
      write_label_records(half, inputs_known);

      // pass 1, track update and report
      read_spots(half);
      update_tracks();
      build_report(report);
      report_inputs_known = inputs_known;
      window_count++;
      status[7] = 1'b1;

      // pass 2, then the half becomes readable
      write_root_records(half);
      readable_half = half;
      readable_labels = label_count;
      readable_spots = spots.size();
      readable_window = window_count[11:0];
    endfunction

    // Pixel path reset or abort marker after rows_done whole rows had entered,
    // before the labeler passed the window's last pixel. A later one leaves the
    // window complete, and the testbench calls process_window for it. The seed
    // stays pending, and tile rows whose write-back may have started become
    // unknown.
    function void abort_window(input int rows_done);
      if (rows_done <= 0) return;
      width = window_width();
      height = window_height();
      discard_window(rows_done, 1'b0);
    endfunction

    // The same, with the window's pixels, so that tile rows certainly written
    // back before the abort keep known values. Once every row has entered, the
    // abort may have come after the last pixel passed the accumulators, which
    // writes every tile and takes the seed, so all tiles become unknown.
    function void abort_window_with_pixels(input bit [11:0] raw [64][256], input int rows_done);
      bit maps_known;
      int written_rows;
      if (rows_done <= 0) return;
      maps_known = start_window(raw);
      if (rows_done >= height) begin
        discard_window(rows_done, 1'b0);
        return;
      end

      // tile rows certainly written back
      written_rows = 0;
      while (8 * (written_rows + 1) + 2 <= rows_done && written_rows < height / 8) written_rows++;
      update_background(seed_pending, written_rows, maps_known);
      discard_window(rows_done, 1'b1);
    endfunction

    // A frame that ends, or a window line that ends short, after pixels_taken
    // pixels of the window. An edge with pix_fval low carries no pixel, whatever
    // pix_lval does. The window begins with its first pixel, so a frame that ends
    // before it gives no window and changes nothing, not even STATUS[6].
    function void end_window_early(input bit [11:0] raw [64][256], input int pixels_taken);
      int rows_done;
      if (pixels_taken <= 0) return;
      width = window_width();
      height = window_height();
      rows_done = pixels_taken / width;
      if (rows_done > 0)
        abort_window_with_pixels(raw, rows_done);
      else
        discard_window(0, 1'b0);
      perf_pixels += pixels_taken - width * rows_done;
    endfunction

    protected function void discard_window(int rows_done, bit keep_written);
      status[6] = 1'b1;
      perf_pixels += width * ((rows_done < height) ? rows_done : height);

      // Tile row tr is written back while row 8 tr + 8 enters, after the centre
      // stream's last read of it. The last tile row has no next row, and its
      // tiles are written while the window's last row enters.
      for (int tile_row = 0; tile_row < height / 8; tile_row++) begin
        int write_row;
        write_row = (tile_row == height / 8 - 1) ? height - 1 : 8 * (tile_row + 1);
        if (rows_done < write_row) continue;
        if (keep_written && rows_done >= write_row + 2 && tile_row < height / 8 - 1) continue;
        for (int tile_col = 0; tile_col < width / 8; tile_col++)
          table_valid[tile_row * 32 + tile_col] = 1'b0;
      end

      // the window's partial records lie in the half that the next one uses
      for (int l = 0; l < N_LABELS; l++) record_valid[write_half()][l] = 1'b0;
    endfunction

  endclass

endpackage
