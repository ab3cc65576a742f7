// Tile background statistics, threshold and foreground decision.
// The corrected stream reads each tile's word as it enters the tile and sums
// its pixels into one of 32 accumulators, with pixels above the threshold
// entering as the tile mean. The centre stream runs one row behind, so it reads
// the words again for its own threshold and mean, and a finished tile is written
// back only after the centre stream has read it for the last time. That lets a
// tile row be written back during the next one without a line gap.
module background
  import btk_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic                  abort,

  // settings
  input  logic [5:0]            k,
  input  logic [2:0]            bg_rate,
  input  logic [13:0]           dev_floor,
  input  logic                  win_commit,
  input  logic                  reseed,

  // corrected stream
  input  logic                  cp_valid,
  input  logic [PIXEL_BITS-1:0] cp_value,
  input  logic [COL_BITS-1:0]   cp_col,
  input  logic [ROW_BITS-1:0]   cp_row,
  input  logic                  cp_sow,
  input  logic                  cp_eow,
  input  logic                  cp_last_row,

  // centre stream
  input  logic                  sf_valid,
  input  logic [SUM_BITS-1:0]   sf_sum,
  input  logic [PIXEL_BITS-1:0] sf_value,
  input  logic [COL_BITS-1:0]   sf_col,
  input  logic [ROW_BITS-1:0]   sf_row,
  input  logic                  sf_first,
  input  logic                  sf_eol,
  input  logic                  sf_eow,

  // label input
  output logic                  bg_valid,
  output logic                  bg_fg,
  output logic [PIXEL_BITS-1:0] bg_weight,
  output logic [COL_BITS-1:0]   bg_col,
  output logic [ROW_BITS-1:0]   bg_row,
  output logic                  bg_first,
  output logic                  bg_eol,
  output logic                  bg_eow,

  // SPI table access
  input  logic                  tab_req,
  input  logic                  tab_write,
  input  logic [7:0]            tab_addr,
  input  logic [31:0]           tab_wdata,
  output logic                  tab_ack,
  output logic [31:0]           tab_rdata,

  // table SRAM u_bgtable
  output logic                  bgtable_men,
  output logic                  bgtable_wen,
  output logic                  bgtable_ren,
  output logic [7:0]            bgtable_addr,
  output logic [31:0]           bgtable_din,
  output logic [31:0]           bgtable_bm,
  input  logic [31:0]           bgtable_dout
);

  localparam int SUM_P_BITS = 18;
  localparam int SUM_D_BITS = 18;
  localparam int CLIP_COUNT_BITS = 7;

  // read owners
  localparam int OWNER_CP = 0;
  localparam int OWNER_SF = 1;
  localparam int OWNER_WB = 2;
  localparam int OWNER_SPI = 3;

  // settings, registered here because the register file is far away
  logic [5:0]  k_q;
  logic [2:0]  bg_rate_q;
  logic [13:0] dev_floor_q;

  always_ff @(posedge clk) begin
    k_q <= k;
    bg_rate_q <= bg_rate;
    dev_floor_q <= dev_floor;
  end

  // seed windows
  logic window_active;
  logic seed_pending;
  logic seed_window;
  logic c0_seed;
  logic c5_eow;
  logic c5_valid;

  assign c0_seed = cp_sow ? seed_pending : seed_window;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_active <= 1'b0;
      seed_pending <= 1'b1;
      seed_window <= 1'b0;
    end else if (abort) begin
      window_active <= 1'b0;
      seed_pending <= seed_pending || (window_active && seed_window) || win_commit || reseed;
    end else begin
      if (cp_valid && cp_sow) begin
        window_active <= 1'b1;
        seed_window <= seed_pending;
        seed_pending <= win_commit || reseed;
      end else begin
        if (c5_valid && c5_eow) begin
          window_active <= 1'b0;
        end
        seed_pending <= seed_pending || win_commit || reseed;
      end
    end
  end

  // table port requests, in priority order
  logic       cp_read;
  logic       sf_entry;
  logic       sf_read;
  logic       wb_read_request;
  logic       wb_write_request;
  logic [7:0] wb_tile;
  logic [31:0] wb_word;
  logic       wb_read;
  logic       wb_write;
  logic       spi_busy;
  logic       spi_grant;

  assign cp_read = cp_valid && (cp_col[2:0] == 3'd0) && !abort;
  assign sf_entry = sf_valid && ((sf_col == 8'd1) || (sf_col[2:0] == 3'd0)) && !abort;
  // The corrected stream runs one to five columns ahead of the centre stream
  // within the same tile, so its tile entry never meets a centre tile entry.
  assign sf_read = sf_entry && !cp_read;
  assign wb_read = wb_read_request && !cp_read && !sf_entry;
  assign wb_write = wb_write_request && !cp_read && !sf_entry;
  assign spi_grant = tab_req && !spi_busy && !tab_ack && !cp_read && !sf_entry
                  && !wb_read_request && !wb_write_request;

  table_slot_free : assert property (@(posedge clk) disable iff (!rst_n) !(cp_read && sf_entry));

  always_comb begin
    bgtable_men = cp_read || sf_read || wb_read || wb_write || spi_grant;
    bgtable_wen = 1'b0;
    bgtable_din = wb_word;
    bgtable_bm = '1;
    if (cp_read) begin
      bgtable_addr = {cp_row[5:3], cp_col[7:3]};
    end else if (sf_entry) begin
      bgtable_addr = {sf_row[5:3], sf_col[7:3]};
    end else if (wb_read_request || wb_write_request) begin
      bgtable_addr = wb_tile;
      bgtable_wen = wb_write_request;
    end else begin
      bgtable_addr = tab_addr;
      bgtable_wen = tab_write;
      bgtable_din = tab_wdata;
    end
    bgtable_ren = !bgtable_wen;
  end

  // last centre read, orders the write-back after it
  logic [10:0] sf_read_position;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sf_read_position <= '0;
    end else if (sf_read) begin
      sf_read_position <= {sf_row, sf_col[7:3]};
    end
  end

  // read data
  logic [3:0]  read_owner_1;
  logic [3:0]  read_owner_2;
  logic [31:0] table_word;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_owner_1 <= '0;
      read_owner_2 <= '0;
    end else begin
      read_owner_1 <= {spi_grant && !tab_write, wb_read, sf_read, cp_read};
      read_owner_2 <= read_owner_1;
    end
  end

  always_ff @(posedge clk) begin
    table_word <= bgtable_dout;
  end

  // threshold of the word just read, partial products first
  logic [15:0] word_mean;
  logic [13:0] word_dev;
  logic [1:0]  word_clip;
  logic [1:0]  read_owner_3;
  logic [16:0] spread_low;
  logic [16:0] spread_high;
  logic [11:0] mean_q;
  logic        clip_full_q;
  logic [19:0] spread;
  logic [16:0] threshold_sum;
  logic [11:0] word_threshold;

  assign word_mean = table_word[15:0];
  assign word_dev = table_word[29:16];
  assign word_clip = table_word[31:30];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_owner_3 <= '0;
    end else begin
      read_owner_3 <= read_owner_2[OWNER_SF:OWNER_CP];
    end
  end

  always_ff @(posedge clk) begin
    spread_low <= k_q[2:0] * word_dev;
    spread_high <= k_q[5:3] * word_dev;
    mean_q <= word_mean[15:4];
    clip_full_q <= (word_clip == 2'd3);
  end

  assign spread = {3'd0, spread_low} + {spread_high, 3'd0};
  assign threshold_sum = {5'd0, mean_q} + {1'b0, spread[19:4]};
  assign word_threshold = (threshold_sum > 17'd4095) ? 12'd4095 : threshold_sum[11:0];

  // corrected stream, stages 1 to 4
  logic        c1_valid;
  logic        c2_valid;
  logic        c3_valid;
  logic        c4_valid;
  logic [11:0] c1_value;
  logic [11:0] c2_value;
  logic [11:0] c3_value;
  logic [11:0] c4_value;
  logic [7:0]  c1_col;
  logic [7:0]  c2_col;
  logic [7:0]  c3_col;
  logic [7:0]  c4_col;
  logic [5:0]  c1_row;
  logic [5:0]  c2_row;
  logic [5:0]  c3_row;
  logic [5:0]  c4_row;
  logic [2:0]  c1_marks;
  logic [2:0]  c2_marks;
  logic [2:0]  c3_marks;
  logic [2:0]  c4_marks;
  logic [11:0] cp_threshold;
  logic [11:0] cp_mean;
  logic        cp_clip_full;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      c1_valid <= 1'b0;
      c2_valid <= 1'b0;
      c3_valid <= 1'b0;
      c4_valid <= 1'b0;
    end else begin
      c1_valid <= cp_valid && !abort;
      c2_valid <= c1_valid && !abort;
      c3_valid <= c2_valid && !abort;
      c4_valid <= c3_valid && !abort;
    end
  end

  always_ff @(posedge clk) begin
    c1_value <= cp_value;
    c1_col <= cp_col;
    c1_row <= cp_row;
    c1_marks <= {c0_seed, cp_eow, cp_last_row};
    c2_value <= c1_value;
    c2_col <= c1_col;
    c2_row <= c1_row;
    c2_marks <= c1_marks;
    c3_value <= c2_value;
    c3_col <= c2_col;
    c3_row <= c2_row;
    c3_marks <= c2_marks;
    c4_value <= c3_value;
    c4_col <= c3_col;
    c4_row <= c3_row;
    c4_marks <= c3_marks;
  end

  logic cp_word_clk;

  btk_clkgate u_gate_cp_word (
    .clk         (clk),
    .enable      (read_owner_3[OWNER_CP]),
    .test_enable (scan_en),
    .gclk        (cp_word_clk)
  );

  always_ff @(posedge cp_word_clk) begin
    cp_threshold <= word_threshold;
    cp_mean <= mean_q;
    cp_clip_full <= clip_full_q;
  end

  // stage 4, clipping
  logic        c4_seeded;
  logic        c4_clipped;
  logic [11:0] c4_entered;
  logic [12:0] c4_offset;
  logic [11:0] c4_deviation;

  assign c4_seeded = c4_marks[2] || cp_clip_full;
  assign c4_clipped = !c4_seeded && (c4_value > cp_threshold);
  assign c4_entered = c4_clipped ? cp_mean : c4_value;
  assign c4_offset = {1'b0, c4_entered} - {1'b0, cp_mean};
  assign c4_deviation = c4_offset[12] ? (~c4_offset[11:0] + 1'b1) : c4_offset[11:0];

  logic        c5_seed;
  logic        c5_clipped;
  logic [11:0] c5_entered;
  logic [11:0] c5_deviation;
  logic [4:0]  c5_tile_col;
  logic [2:0]  c5_tile_row;
  logic        c5_fresh;
  logic        c5_spill;
  logic        c5_done;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      c5_valid <= 1'b0;
    end else begin
      c5_valid <= c4_valid && !abort;
    end
  end

  always_ff @(posedge clk) begin
    c5_seed <= c4_marks[2];
    c5_eow <= c4_marks[1];
    c5_clipped <= c4_clipped;
    c5_entered <= c4_entered;
    c5_deviation <= c4_deviation;
    c5_tile_col <= c4_col[7:3];
    c5_tile_row <= c4_row[5:3];
    c5_fresh <= (c4_row[2:0] == 3'd0) && (c4_col[2:0] == 3'd0);
    c5_spill <= (c4_row[2:0] == 3'd0) && (c4_col[2:0] == 3'd0) && (c4_row[5:3] != 3'd0);
    c5_done <= c4_marks[0] && (c4_col[2:0] == 3'd7);
  end

  // stage 5, tile accumulators
  // A segment of eight pixels of one tile adds into working registers. Its
  // accumulator is read one stage early, with a bypass for an eight-column
  // window whose next row starts in the tile that was just written.
  logic [SUM_P_BITS-1:0]      sum_p [32];
  logic [SUM_D_BITS-1:0]      sum_d [32];
  logic [CLIP_COUNT_BITS-1:0] clip_count [32];
  logic [SUM_P_BITS-1:0]      old_sum_p;
  logic [SUM_D_BITS-1:0]      old_sum_d;
  logic [CLIP_COUNT_BITS-1:0] old_clip_count;
  logic [SUM_P_BITS-1:0]      working_sum_p;
  logic [SUM_D_BITS-1:0]      working_sum_d;
  logic [CLIP_COUNT_BITS-1:0] working_clip_count;
  logic [SUM_P_BITS-1:0]      base_sum_p;
  logic [SUM_D_BITS-1:0]      base_sum_d;
  logic [CLIP_COUNT_BITS-1:0] base_clip_count;
  logic [SUM_P_BITS-1:0]      new_sum_p;
  logic [SUM_D_BITS-1:0]      new_sum_d;
  logic [CLIP_COUNT_BITS-1:0] new_clip_count;
  logic                       c5_start;
  logic                       bypass;

  assign bypass = c5_valid && (c5_tile_col == c4_col[7:3]);

  logic old_sum_load;
  logic old_sum_clk;

  always_ff @(posedge clk) begin
    c5_start <= (c4_col[2:0] == 3'd0);
  end

  assign old_sum_load = c4_valid && (c4_col[2:0] == 3'd0);

  btk_clkgate u_gate_old_sum (
    .clk         (clk),
    .enable      (old_sum_load),
    .test_enable (scan_en),
    .gclk        (old_sum_clk)
  );

  always_ff @(posedge old_sum_clk) begin
    old_sum_p <= bypass ? new_sum_p : sum_p[c4_col[7:3]];
    old_sum_d <= bypass ? new_sum_d : sum_d[c4_col[7:3]];
    old_clip_count <= bypass ? new_clip_count : clip_count[c4_col[7:3]];
  end

  always_comb begin
    if (c5_fresh) begin
      base_sum_p = '0;
      base_sum_d = '0;
      base_clip_count = '0;
    end else if (c5_start) begin
      base_sum_p = old_sum_p;
      base_sum_d = old_sum_d;
      base_clip_count = old_clip_count;
    end else begin
      base_sum_p = working_sum_p;
      base_sum_d = working_sum_d;
      base_clip_count = working_clip_count;
    end
  end

  assign new_sum_p = base_sum_p + {6'd0, c5_entered};
  assign new_sum_d = base_sum_d + {6'd0, c5_deviation};
  assign new_clip_count = base_clip_count + {6'd0, c5_clipped};

  logic tile_sums_clk;

  btk_clkgate u_gate_tile_sums (
    .clk         (clk),
    .enable      (c5_valid),
    .test_enable (scan_en),
    .gclk        (tile_sums_clk)
  );

  always_ff @(posedge tile_sums_clk) begin
    working_sum_p <= new_sum_p;
    working_sum_d <= new_sum_d;
    working_clip_count <= new_clip_count;
    sum_p[c5_tile_col] <= new_sum_p;
    sum_d[c5_tile_col] <= new_sum_d;
    clip_count[c5_tile_col] <= new_clip_count;
  end

  // write-back queue
  // A tile that is not last enters the queue when the next tile row starts to
  // reuse its accumulator, and must wait for the centre stream's read of that
  // tile in the tile row's last row. A tile of the last tile row enters when
  // its last pixel is summed, at least five cycles after that read.
  typedef struct packed {
    logic [7:0]                 tile;
    logic [SUM_P_BITS-1:0]      sum_p;
    logic [SUM_D_BITS-1:0]      sum_d;
    logic [CLIP_COUNT_BITS-1:0] clip_count;
    logic                       seed;
    logic                       after_centre;
    logic                       closed;
  } wb_entry_t;

  wb_entry_t  queue [2];
  logic [1:0] queue_valid;
  wb_entry_t  spill_entry;
  wb_entry_t  push_entry;
  logic       push;
  logic       push_eow;
  logic       pop;

  always_comb begin
    spill_entry.seed = c5_seed;
    spill_entry.closed = c5_eow;
    if (c5_spill) begin
      spill_entry.tile = {c5_tile_row - 1'b1, c5_tile_col};
      spill_entry.sum_p = old_sum_p;
      spill_entry.sum_d = old_sum_d;
      spill_entry.clip_count = old_clip_count;
      spill_entry.after_centre = 1'b1;
    end else begin
      spill_entry.tile = {c5_tile_row, c5_tile_col};
      spill_entry.sum_p = new_sum_p;
      spill_entry.sum_d = new_sum_d;
      spill_entry.clip_count = new_clip_count;
      spill_entry.after_centre = 1'b0;
    end
  end

  // one register stage before the queue
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      push <= 1'b0;
      push_eow <= 1'b0;
    end else begin
      push <= c5_valid && (c5_spill || c5_done) && !abort;
      push_eow <= c5_valid && c5_eow && !abort;
    end
  end

  always_ff @(posedge clk) begin
    push_entry <= spill_entry;
  end

  // An abort drops the entries of the unfinished window, and those of a window
  // that has already ended are still written.
  wb_entry_t  shifted [2];
  logic [1:0] shifted_valid;
  wb_entry_t  next_queue [2];
  logic [1:0] next_valid;

  always_comb begin
    shifted[0] = pop ? queue[1] : queue[0];
    shifted[1] = queue[1];
    shifted_valid = pop ? {1'b0, queue_valid[1]} : queue_valid;
    next_queue = shifted;
    next_valid = shifted_valid;
    if (push_eow) begin
      next_queue[0].closed = 1'b1;
      next_queue[1].closed = 1'b1;
    end
    if (abort) begin
      next_valid[0] = shifted_valid[0] && next_queue[0].closed;
      next_valid[1] = shifted_valid[1] && next_queue[1].closed;
    end
    if (push && (!abort || push_entry.closed)) begin
      if (!next_valid[0]) begin
        next_queue[0] = push_entry;
        next_valid[0] = 1'b1;
      end else begin
        next_queue[1] = push_entry;
        next_valid[1] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_valid <= '0;
    end else begin
      queue_valid <= next_valid;
    end
  end

  always_ff @(posedge clk) begin
    queue <= next_queue;
  end

  // entries arrive at least eight pixels apart and leave within eight cycles
  queue_room : assert property (@(posedge clk) disable iff (!rst_n) !(push && (shifted_valid == 2'b11)));

  // write-back sequence
  typedef enum logic [1:0] {
    WB_IDLE,
    WB_READ,
    WB_AVERAGE,
    WB_WRITE
  } wb_state_t;

  wb_state_t   wb_state;
  logic        head_ready;
  logic        head_dropped;
  logic [10:0] head_last_read;

  assign wb_tile = queue[0].tile;
  assign head_last_read = {wb_tile[7:5], 3'b111, wb_tile[4:0]};
  assign head_dropped = abort && !queue[0].closed && !push_eow;
  assign head_ready = queue_valid[0] && (!queue[0].after_centre || (sf_read_position >= head_last_read));
  assign wb_read_request = (wb_state == WB_IDLE) && head_ready && !head_dropped;
  assign wb_write_request = (wb_state == WB_WRITE) && !head_dropped;
  assign pop = wb_write;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wb_state <= WB_IDLE;
    end else if (head_dropped) begin
      wb_state <= WB_IDLE;
    end else begin
      case (wb_state)
        WB_IDLE: if (wb_read) wb_state <= WB_READ;
        WB_READ: if (read_owner_2[OWNER_WB]) wb_state <= WB_AVERAGE;
        WB_AVERAGE: wb_state <= WB_WRITE;
        WB_WRITE: if (wb_write) wb_state <= WB_IDLE;
        default: wb_state <= WB_IDLE;
      endcase
    end
  end

  // running average of the head tile, differences first
  logic [15:0] sample_mean;
  logic [13:0] sample_dev;
  logic        wb_seeded;
  logic [16:0] mean_difference;
  logic [14:0] dev_difference;
  logic [15:0] old_mean;
  logic [13:0] old_dev;
  logic [1:0]  old_clip;
  logic        many_clipped;
  logic [16:0] mean_step;
  logic [14:0] dev_step;
  logic [15:0] average_mean;
  logic [13:0] average_dev;
  logic [13:0] raw_dev;
  logic [15:0] next_mean;
  logic [13:0] next_dev;
  logic [1:0]  next_clip;

  assign sample_mean = queue[0].sum_p[17:2];
  assign sample_dev = queue[0].sum_d[17:4];

  logic average_clk;

  btk_clkgate u_gate_average (
    .clk         (clk),
    .enable      (read_owner_2[OWNER_WB]),
    .test_enable (scan_en),
    .gclk        (average_clk)
  );

  always_ff @(posedge average_clk) begin
    mean_difference <= {1'b0, sample_mean} - {1'b0, word_mean};
    dev_difference <= {1'b0, sample_dev} - {1'b0, word_dev};
    old_mean <= word_mean;
    old_dev <= word_dev;
    old_clip <= word_clip;
    wb_seeded <= queue[0].seed || (word_clip == 2'd3);
    many_clipped <= queue[0].clip_count > 7'd32;
  end

  assign mean_step = $signed(mean_difference) >>> bg_rate_q;
  assign dev_step = $signed(dev_difference) >>> bg_rate_q;
  assign average_mean = old_mean + mean_step[15:0];
  assign average_dev = old_dev + dev_step[13:0];
  assign raw_dev = wb_seeded ? sample_dev : average_dev;
  assign next_mean = wb_seeded ? sample_mean : average_mean;
  assign next_dev = (raw_dev < dev_floor_q) ? dev_floor_q : raw_dev;
  assign next_clip = (wb_seeded || !many_clipped) ? 2'd0 : old_clip + 1'b1;

  logic wb_word_load;
  logic wb_word_clk;

  assign wb_word_load = wb_state == WB_AVERAGE;

  btk_clkgate u_gate_wb_word (
    .clk         (clk),
    .enable      (wb_word_load),
    .test_enable (scan_en),
    .gclk        (wb_word_clk)
  );

  always_ff @(posedge wb_word_clk) begin
    wb_word <= {next_clip, next_dev, next_mean};
  end

  // SPI access
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      spi_busy <= 1'b0;
      tab_ack <= 1'b0;
    end else begin
      tab_ack <= (spi_grant && tab_write) || read_owner_2[OWNER_SPI];
      if (spi_grant) begin
        spi_busy <= 1'b1;
      end else if (tab_ack) begin
        spi_busy <= 1'b0;
      end
    end
  end

  logic tab_rdata_clk;

  btk_clkgate u_gate_tab_rdata (
    .clk         (clk),
    .enable      (read_owner_2[OWNER_SPI]),
    .test_enable (scan_en),
    .gclk        (tab_rdata_clk)
  );

  always_ff @(posedge tab_rdata_clk) begin
    tab_rdata <= table_word;
  end

  // centre stream, stages 1 to 4
  logic        f1_valid;
  logic        f2_valid;
  logic        f3_valid;
  logic        f4_valid;
  logic [15:0] f1_sum;
  logic [15:0] f2_sum;
  logic [15:0] f3_sum;
  logic [15:0] f4_sum;
  logic [11:0] f1_value;
  logic [11:0] f2_value;
  logic [11:0] f3_value;
  logic [11:0] f4_value;
  logic [7:0]  f1_col;
  logic [7:0]  f2_col;
  logic [7:0]  f3_col;
  logic [7:0]  f4_col;
  logic [5:0]  f1_row;
  logic [5:0]  f2_row;
  logic [5:0]  f3_row;
  logic [5:0]  f4_row;
  logic [3:0]  f1_marks;
  logic [3:0]  f2_marks;
  logic [3:0]  f3_marks;
  logic [3:0]  f4_marks;
  logic [11:0] sf_next_threshold;
  logic [11:0] sf_next_mean;
  logic [11:0] sf_threshold;
  logic [11:0] sf_mean;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      f1_valid <= 1'b0;
      f2_valid <= 1'b0;
      f3_valid <= 1'b0;
      f4_valid <= 1'b0;
    end else begin
      f1_valid <= sf_valid && !abort;
      f2_valid <= f1_valid && !abort;
      f3_valid <= f2_valid && !abort;
      f4_valid <= f3_valid && !abort;
    end
  end

  always_ff @(posedge clk) begin
    f1_sum <= sf_sum;
    f1_value <= sf_value;
    f1_col <= sf_col;
    f1_row <= sf_row;
    f1_marks <= {sf_entry, sf_first, sf_eol, sf_eow};
    f2_sum <= f1_sum;
    f2_value <= f1_value;
    f2_col <= f1_col;
    f2_row <= f1_row;
    f2_marks <= f1_marks;
    f3_sum <= f2_sum;
    f3_value <= f2_value;
    f3_col <= f2_col;
    f3_row <= f2_row;
    f3_marks <= f2_marks;
    f4_sum <= f3_sum;
    f4_value <= f3_value;
    f4_col <= f3_col;
    f4_row <= f3_row;
    f4_marks <= f3_marks;
  end

  logic sf_word_clk;
  logic sf_threshold_load;
  logic sf_threshold_clk;

  btk_clkgate u_gate_sf_word (
    .clk         (clk),
    .enable      (read_owner_3[OWNER_SF]),
    .test_enable (scan_en),
    .gclk        (sf_word_clk)
  );

  always_ff @(posedge sf_word_clk) begin
    sf_next_threshold <= word_threshold;
    sf_next_mean <= mean_q;
  end

  assign sf_threshold_load = f4_valid && f4_marks[3];

  btk_clkgate u_gate_sf_threshold (
    .clk         (clk),
    .enable      (sf_threshold_load),
    .test_enable (scan_en),
    .gclk        (sf_threshold_clk)
  );

  always_ff @(posedge sf_threshold_clk) begin
    sf_threshold <= sf_next_threshold;
    sf_mean <= sf_next_mean;
  end

  // stage 4, decision and weight
  logic [11:0] use_threshold;
  logic [11:0] use_mean;
  logic [15:0] nine_threshold;
  logic [12:0] excess;

  assign use_threshold = f4_marks[3] ? sf_next_threshold : sf_threshold;
  assign use_mean = f4_marks[3] ? sf_next_mean : sf_mean;
  assign nine_threshold = {1'b0, use_threshold, 3'b000} + {4'd0, use_threshold};
  assign excess = {1'b0, f4_value} - {1'b0, use_mean};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bg_valid <= 1'b0;
      bg_first <= 1'b0;
      bg_eol <= 1'b0;
      bg_eow <= 1'b0;
    end else begin
      bg_valid <= f4_valid && !abort;
      bg_first <= f4_valid && !abort && f4_marks[2];
      bg_eol <= f4_valid && !abort && f4_marks[1];
      bg_eow <= f4_valid && !abort && f4_marks[0];
    end
  end

  always_ff @(posedge clk) begin
    bg_fg <= f4_sum > nine_threshold;
    bg_weight <= excess[12] ? 12'd0 : excess[11:0];
    bg_col <= f4_col;
    bg_row <= f4_row;
  end

endmodule
