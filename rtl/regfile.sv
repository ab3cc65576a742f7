// Register file and router of the SPI bus to the memory clients.
// Space 0 is served here with a one-cycle acknowledge. Spaces 1 to 3 pass
// straight through to the map, record and table clients, so their read latency
// adds nothing to the SPI turnaround. Record writes are acknowledged and dropped.
module regfile
  import btk_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // SPI bus
  input  logic        bus_req,
  input  logic        bus_write,
  input  logic [1:0]  bus_space,
  input  logic [12:0] bus_addr,
  input  logic [31:0] bus_wdata,
  output logic        bus_ack,
  output logic [31:0] bus_rdata,

  // map client (correction)
  output logic        map_req,
  output logic        map_write,
  output logic [12:0] map_addr,
  output logic [31:0] map_wdata,
  input  logic        map_ack,
  input  logic [31:0] map_rdata,

  // record client (moments), read only
  output logic        rec_req,
  output logic [9:0]  rec_addr,
  input  logic        rec_ack,
  input  logic [31:0] rec_rdata,

  // table client (background)
  output logic        tab_req,
  output logic        tab_write,
  output logic [7:0]  tab_addr,
  output logic [31:0] tab_wdata,
  input  logic        tab_ack,
  input  logic [31:0] tab_rdata,

  // control
  output logic        port_run,
  output logic        pix_path_reset,
  output logic        bist_start,
  output logic        bist_invert,
  output logic        reseed,
  output logic        track_clear,

  // committed window, crossed to the pixel port under win_toggle
  output logic [11:0] win_col,
  output logic [11:0] win_row,
  output logic [4:0]  win_width,
  output logic [2:0]  win_height,
  output logic        win_toggle,
  output logic        win_commit,

  // parameters
  output logic [5:0]  k,
  output logic [2:0]  bg_rate,
  output logic [13:0] dev_floor,
  output logic [12:0] size_min,
  output logic [12:0] size_max,
  output logic [15:0] gate,
  output logic [7:0]  alpha,
  output logic [7:0]  beta,
  output logic [3:0]  max_misses,

  // status
  input  logic        window_busy,
  input  logic        bist_en,
  input  logic        bist_done,
  input  logic        bist_fail,
  input  logic        window_dropped,
  input  logic        label_overflow,
  input  logic        spot_saturated,
  input  logic        pixel_window_start,
  input  logic        pixel_window_end,
  input  logic        pixel_abort,
  input  logic        window_complete,
  input  logic        report_sent,
  input  logic        window_done,
  input  logic [7:0]  last_labels,
  input  logic [7:0]  last_spots,
  input  logic [11:0] last_window,
  input  logic [10:0] bist_flags,
  input  logic        perf_pixel,
  input  logic        perf_fifo,
  output logic        irq
);

  logic        run;
  logic        local_select;
  logic        local_ack;
  logic        local_access;
  logic        reg_write;
  logic [5:0]  index;
  logic        index_valid;
  logic [31:0] reg_rdata;
  logic [31:0] read_value;

  logic [11:0] win_col_next;
  logic [11:0] win_row_next;
  logic [7:3]  status_events;
  logic [7:3]  status_sticky;
  logic [7:1]  irq_mask;
  logic [15:0] window_count;
  logic [31:0] perf_pixels;
  logic [31:0] perf_fifo_cycles;
  logic [7:0]  status_value;
  logic        pixel_window_open;
  logic        window_pending;
  logic [4:0]  busy_tail;
  logic        status_busy;
  logic        clear_pixels;
  logic        clear_fifo_cycles;
  logic        window_aborted;

  // routing
  assign local_select = (bus_space == SPACE_REGS) || (bus_space == SPACE_RECORDS && bus_write);
  assign map_req = bus_req && bus_space == SPACE_MAPS;
  assign rec_req = bus_req && bus_space == SPACE_RECORDS && !bus_write;
  assign tab_req = bus_req && bus_space == SPACE_TABLE;
  assign map_write = bus_write;
  assign tab_write = bus_write;
  assign map_addr = bus_addr;
  assign rec_addr = bus_addr[9:0];
  assign tab_addr = bus_addr[7:0];
  assign map_wdata = bus_wdata;
  assign tab_wdata = bus_wdata;

  always_comb begin
    bus_ack = local_ack;
    bus_rdata = reg_rdata;
    case (bus_space)
      SPACE_MAPS: begin
        bus_ack = map_ack;
        bus_rdata = map_rdata;
      end
      SPACE_RECORDS: begin
        if (!bus_write) begin
          bus_ack = rec_ack;
          bus_rdata = rec_rdata;
        end
      end
      SPACE_TABLE: begin
        bus_ack = tab_ack;
        bus_rdata = tab_rdata;
      end
      default: begin
      end
    endcase
  end

  // local access, one per request
  assign local_access = bus_req && local_select && !local_ack;
  assign index = bus_addr[5:0];
  assign index_valid = (bus_addr[12:6] == '0);
  assign reg_write = local_access && bus_write && bus_space == SPACE_REGS && index_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      local_ack <= 1'b0;
    end else begin
      local_ack <= local_access;
    end
  end

  // control strobes
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_run <= 1'b0;
      bist_start <= 1'b0;
      reseed <= 1'b0;
      track_clear <= 1'b0;
      win_commit <= 1'b0;
    end else begin
      bist_start <= 1'b0;
      reseed <= 1'b0;
      track_clear <= 1'b0;
      win_commit <= 1'b0;
      port_run <= run && !bist_en;
      if (reg_write) begin
        case (index)
          REG_CTRL: begin
            bist_start <= bus_wdata[2] && !bus_wdata[0] && !run && !status_busy && !bist_en;
            reseed <= bus_wdata[3];
            track_clear <= bus_wdata[4];
          end
          REG_WIN_SIZE: begin
            win_commit <= 1'b1;
          end
          default: begin
          end
        endcase
      end
    end
  end

  // control and parameter registers
  // Reset opens each register gate too: a reset that is low from power-up has
  // no falling edge in simulation, so these flops would only clear on a clock
  // edge.
  logic settings_load;
  logic settings_clk;

  assign settings_load = reg_write | !rst_n;

  btk_clkgate u_gate_settings (
    .clk         (clk),
    .enable      (settings_load),
    .test_enable (scan_en),
    .gclk        (settings_clk)
  );

  always_ff @(posedge settings_clk or negedge rst_n) begin
    if (!rst_n) begin
      run <= 1'b0;
      pix_path_reset <= 1'b0;
      bist_invert <= 1'b0;
      win_col_next <= '0;
      win_row_next <= '0;
      win_col <= '0;
      win_row <= '0;
      win_width <= '0;
      win_height <= '0;
      win_toggle <= 1'b0;
      k <= 6'd16;
      bg_rate <= 3'd3;
      dev_floor <= 14'd4;
      size_min <= 13'd1;
      size_max <= 13'd4096;
      gate <= 16'd4096;
      alpha <= 8'd128;
      beta <= 8'd64;
      max_misses <= 4'd3;
      irq_mask <= '0;
    end else begin
      case (index)
        REG_CTRL: begin
          run <= bus_wdata[0];
          pix_path_reset <= bus_wdata[1];
          bist_invert <= bus_wdata[5];
        end
        REG_WIN_COL: begin
          win_col_next <= bus_wdata[11:0];
        end
        REG_WIN_ROW: begin
          win_row_next <= bus_wdata[11:0];
        end
        REG_WIN_SIZE: begin
          win_col <= win_col_next;
          win_row <= win_row_next;
          win_width <= bus_wdata[4:0];
          win_height <= bus_wdata[10:8];
          win_toggle <= ~win_toggle;
        end
        REG_K: begin
          k <= bus_wdata[5:0];
        end
        REG_BG_RATE: begin
          bg_rate <= bus_wdata[2:0];
        end
        REG_DEV_FLOOR: begin
          dev_floor <= bus_wdata[13:0];
        end
        REG_SIZE_MIN: begin
          size_min <= bus_wdata[12:0];
        end
        REG_SIZE_MAX: begin
          size_max <= bus_wdata[12:0];
        end
        REG_GATE: begin
          gate <= bus_wdata[15:0];
        end
        REG_ALPHA: begin
          alpha <= bus_wdata[7:0];
        end
        REG_BETA: begin
          beta <= bus_wdata[7:0];
        end
        REG_MAX_MISSES: begin
          max_misses <= bus_wdata[3:0];
        end
        REG_IRQ_MASK: begin
          irq_mask <= {bus_wdata[7:3], 1'b0, bus_wdata[1]};
        end
        default: begin
        end
      endcase
    end
  end

  // window in the pixel stream, then the tail of its table write-back
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pixel_window_open <= 1'b0;
      busy_tail <= '0;
    end else begin
      if (pixel_abort || pixel_window_end) begin
        pixel_window_open <= 1'b0;
      end else if (pixel_window_start) begin
        pixel_window_open <= 1'b1;
      end
      // The tail holds busy for 31 cycles after the window leaves the port,
      // which covers the last tile write-back and the wait before readout.
      if (pixel_window_open && (pixel_abort || pixel_window_end)) begin
        busy_tail <= '1;
      end else if (busy_tail != '0) begin
        busy_tail <= busy_tail - 5'd1;
      end
    end
  end

  assign status_busy = pixel_window_open || (busy_tail != '0) || window_busy;

  // a pixel path abort counts until the labeler has passed the window's last pixel
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_pending <= 1'b0;
    end else if (pixel_abort) begin
      window_pending <= 1'b0;
    end else if (pixel_window_start) begin
      window_pending <= 1'b1;
    end else if (window_complete) begin
      window_pending <= 1'b0;
    end
  end

  assign window_aborted = pixel_abort && window_pending;

  // sticky status, W1C, a new event wins over the clear
  assign status_events = {report_sent, window_aborted, spot_saturated, label_overflow, window_dropped};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status_sticky <= '0;
    end else if (reg_write && index == REG_STATUS) begin
      status_sticky <= (status_sticky & ~bus_wdata[7:3]) | status_events;
    end else begin
      status_sticky <= status_sticky | status_events;
    end
  end

  assign status_value = {status_sticky, bist_fail, bist_done, status_busy};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      irq <= 1'b0;
    end else begin
      irq <= |(status_value[7:1] & irq_mask);
    end
  end

  // counters, a write clears the perf counters
  // The clear is registered first to keep the bus decode off the counter carry chains.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clear_pixels <= 1'b0;
      clear_fifo_cycles <= 1'b0;
    end else begin
      clear_pixels <= reg_write && index == REG_PERF_PIXELS;
      clear_fifo_cycles <= reg_write && index == REG_PERF_FIFO_CYCLES;
    end
  end

  logic window_count_load;
  logic window_count_clk;

  assign window_count_load = window_done | !rst_n;

  btk_clkgate u_gate_window_count (
    .clk         (clk),
    .enable      (window_count_load),
    .test_enable (scan_en),
    .gclk        (window_count_clk)
  );

  always_ff @(posedge window_count_clk or negedge rst_n) begin
    if (!rst_n) begin
      window_count <= '0;
    end else begin
      window_count <= window_count + 16'd1;
    end
  end

  logic perf_pixels_load;
  logic perf_pixels_clk;

  assign perf_pixels_load = clear_pixels | perf_pixel | !rst_n;

  btk_clkgate u_gate_perf_pixels (
    .clk         (clk),
    .enable      (perf_pixels_load),
    .test_enable (scan_en),
    .gclk        (perf_pixels_clk)
  );

  always_ff @(posedge perf_pixels_clk or negedge rst_n) begin
    if (!rst_n) begin
      perf_pixels <= '0;
    end else if (clear_pixels) begin
      perf_pixels <= '0;
    end else begin
      perf_pixels <= perf_pixels + 32'd1;
    end
  end

  logic perf_fifo_load;
  logic perf_fifo_clk;

  assign perf_fifo_load = clear_fifo_cycles | perf_fifo | !rst_n;

  btk_clkgate u_gate_perf_fifo (
    .clk         (clk),
    .enable      (perf_fifo_load),
    .test_enable (scan_en),
    .gclk        (perf_fifo_clk)
  );

  always_ff @(posedge perf_fifo_clk or negedge rst_n) begin
    if (!rst_n) begin
      perf_fifo_cycles <= '0;
    end else if (clear_fifo_cycles) begin
      perf_fifo_cycles <= '0;
    end else begin
      perf_fifo_cycles <= perf_fifo_cycles + 32'd1;
    end
  end

  // read mux
  always_comb begin
    read_value = '0;
    case (index)
      REG_ID: read_value = CHIP_ID;
      REG_CTRL: read_value = {26'd0, bist_invert, 3'd0, pix_path_reset, run};
      REG_WIN_COL: read_value = {20'd0, win_col_next};
      REG_WIN_ROW: read_value = {20'd0, win_row_next};
      REG_WIN_SIZE: read_value = {21'd0, win_height, 3'd0, win_width};
      REG_K: read_value = {26'd0, k};
      REG_BG_RATE: read_value = {29'd0, bg_rate};
      REG_DEV_FLOOR: read_value = {18'd0, dev_floor};
      REG_SIZE_MIN: read_value = {19'd0, size_min};
      REG_SIZE_MAX: read_value = {19'd0, size_max};
      REG_GATE: read_value = {16'd0, gate};
      REG_ALPHA: read_value = {24'd0, alpha};
      REG_BETA: read_value = {24'd0, beta};
      REG_MAX_MISSES: read_value = {28'd0, max_misses};
      REG_STATUS: read_value = {24'd0, status_value};
      REG_IRQ_MASK: read_value = {24'd0, irq_mask, 1'b0};
      REG_WINDOW_COUNT: read_value = {16'd0, window_count};
      REG_LAST_LABELS: read_value = {4'd0, last_window, last_spots, last_labels};
      REG_BIST_RESULT: read_value = {21'd0, bist_flags};
      REG_PERF_PIXELS: read_value = perf_pixels;
      REG_PERF_FIFO_CYCLES: read_value = perf_fifo_cycles;
      default: read_value = '0;
    endcase
    if (!index_valid || bus_space != SPACE_REGS) begin
      read_value = '0;
    end
  end

  logic reg_rdata_clk;

  btk_clkgate u_gate_reg_rdata (
    .clk         (clk),
    .enable      (local_access),
    .test_enable (scan_en),
    .gclk        (reg_rdata_clk)
  );

  always_ff @(posedge reg_rdata_clk) begin
    reg_rdata <= read_value;
  end

endmodule
