// Serles-BTK chip testbench, checked against the reference model
`timescale 1ns/1ps
module btk_tb;

  import btk_pkg::*;
  import btk_model_pkg::*;
  import btk_scene_pkg::*;

  // timing rules of the interface, in ns
  localparam real RESET_LOW_NS = 200.0;
  localparam real RESET_TO_SPI_NS = 80.0;
  localparam real CS_HIGH_NS = 40.0;
  localparam real CS_SETUP_NS = 10.0;
  localparam real CS_HOLD_NS = 5.0;
  localparam real WRITE_TO_FRAME_NS = 500.0;
  localparam real WRITE_EFFECT_NS = 210.0;
  localparam real SPI_HALF_NS = 20.0;
  localparam real REPORT_WAIT_NS = 4500.0;
  localparam int WINDOW_GAP_CYCLES = 400;

  // chip pins
  logic clk = 1'b0;
  logic pix_clk = 1'b0;
  logic rst_n = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [3:0] scan_in = 4'h0;
  wire spi_sck;
  wire spi_cs_n;
  wire spi_mosi;
  wire spi_miso;
  wire pix_fval;
  wire pix_lval;
  wire [11:0] pix_data;
  wire rpt_clk;
  wire rpt_valid;
  wire [15:0] rpt_data;
  wire irq;
  wire [3:0] scan_out;
  wire bist_done;
  wire bist_fail;

  // a released spi_miso reads high
  pullup (spi_miso);

  serles_btk dut (
    .clk(clk),
    .rst_n(rst_n),
    .pix_clk(pix_clk),
    .pix_fval(pix_fval),
    .pix_lval(pix_lval),
    .pix_data(pix_data),
    .spi_sck(spi_sck),
    .spi_cs_n(spi_cs_n),
    .spi_mosi(spi_mosi),
    .spi_miso(spi_miso),
    .rpt_clk(rpt_clk),
    .rpt_valid(rpt_valid),
    .rpt_data(rpt_data),
    .irq(irq),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .bist_done(bist_done),
    .bist_fail(bist_fail)
  );

  spi_master u_spi (
    .sck(spi_sck),
    .cs_n(spi_cs_n),
    .mosi(spi_mosi),
    .miso(spi_miso)
  );

  sensor_driver u_sensor (
    .pix_clk(pix_clk),
    .fval(pix_fval),
    .lval(pix_lval),
    .data(pix_data)
  );

  report_monitor u_monitor (
    .rpt_clk(rpt_clk),
    .rpt_valid(rpt_valid),
    .rpt_data(rpt_data)
  );

  // clocks
  real clk_period = 10.0;
  real pix_period = 12.5;
  int seed = 1;

  initial begin
    void'($value$plusargs("period_ns=%f", clk_period));
    forever begin
      #(clk_period / 2.0);
      clk = ~clk;
    end
  end

  // The pixel clock starts at a phase taken from the seed and runs a little
  // slower than 80 MHz, so its edges walk across the core clock.
  initial begin
    real phase;
    void'($value$plusargs("seed=%d", seed));
    phase = 1.0 + real'((seed * 37) % 97) / 10.0;
    pix_period = 12.5 + 0.004 * real'(1 + seed % 5);
    #(phase);
    forever begin
      #(pix_period / 2.0);
      pix_clk = ~pix_clk;
    end
  end

  // bench state
  btk_model model;
  scene scn;
  string test_name = "workload";
  int errors = 0;
  int windows_sent = 0;
  bit verbose = 1'b0;
  bit stopping = 1'b0;

  // window placement on the sensor
  int win_col = 0;
  int win_row = 0;
  int win_width = 8;
  int win_height = 8;

  // shadows of what the host wrote
  bit [7:0] irq_mask_shadow = 8'h00;
  bit [31:0] map_shadow [8192];
  bit map_written [8192];
  bit perf_exact = 1'b1;

  // output checks that follow the chip state
  bit checks_on = 1'b0;
  bit in_reset = 1'b1;
  bit bist_allowed = 1'b0;

  // expected reports, flattened
  bit [15:0] expected_words [$];
  int expected_lengths [$];
  int expected_windows [$];
  realtime expected_last_pixel [$];
  int expected_labels [$];
  int compared = 0;
  int worst_latency = 0;
  int last_latency = 0;
  int latency_slack = 0;

  // errors and the end of a run

  function automatic void fail(input string text);
    if (stopping)
      return;
    $display("ERROR %t %s: %s", $realtime, test_name, text);
    errors++;
    if (errors + u_spi.errors + u_monitor.errors > 30) begin
      stopping = 1'b1;
      $display("too many errors");
      $display("BENCH FAIL");
      $finish;
    end
  endfunction

  function automatic int all_errors();
    return errors + u_spi.errors + u_monitor.errors;
  endfunction

  task automatic finish_run();
    drain_reports(20000.0);
    #(200.0);
    if (u_monitor.received != compared)
      fail($sformatf("%0d reports arrived that were not compared", u_monitor.received - compared));
    if (compared > 0 && u_monitor.changes_checked == 0)
      fail("reports arrived, but no change of the report port was timed against rpt_clk");
    if (all_errors() == 0) begin
      $display("run %s: %0d windows, %0d reports, no errors", test_name, windows_sent, compared);
      $display("BENCH PASS");
    end else begin
      $display("run %s: %0d errors", test_name, all_errors());
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // Watchdog: each run has a limit well above its length, so a hang fails
  real watchdog_us = 40000.0;

  initial begin
    forever begin
      #(10000.0);
      if ($realtime > watchdog_us * 1000.0) begin
        $display("ERROR %t watchdog: run %s did not finish", $realtime, test_name);
        $display("BENCH FAIL");
        $finish;
      end
    end
  end

  // continuous output checks

  // nothing leaves the chip while it is in reset
  always @(posedge clk) begin
    if (checks_on && in_reset && !rst_n) begin
      if (rpt_valid !== 1'b0 || rpt_data !== 16'h0000)
        fail($sformatf("report port active in reset: valid %b data %h", rpt_valid, rpt_data));
      if (rpt_clk !== 1'b0)
        fail("rpt_clk high in reset");
      if (irq !== 1'b0)
        fail("irq high in reset");
      if (bist_done !== 1'b0 || bist_fail !== 1'b0)
        fail("BIST pins high in reset");
      if (spi_cs_n === 1'b0 && spi_miso !== 1'b0)
        fail("spi_miso not 0 in reset");
    end
  end

  // BIST pins stay low outside the BIST run, irq stays low while every source is masked
  always @(posedge clk) begin
    if (checks_on && !in_reset) begin
      if (!bist_allowed && (bist_done !== 1'b0 || bist_fail !== 1'b0))
        fail($sformatf("BIST pins done %b fail %b without a BIST run", bist_done, bist_fail));
      if ($realtime >= irq_quiet_time && irq_mask_shadow == 8'h00 && irq !== 1'b0)
        fail("irq high with every source masked");
    end
    if (checks_on && spi_cs_n === 1'b1 && spi_miso !== 1'b1)
      fail("spi_miso driven while spi_cs_n is high");
  end

  // rpt_clk runs at half the core clock once out of reset
  realtime rpt_rise_time = 0.0;
  always @(posedge rpt_clk) begin
    if (checks_on && !in_reset && rpt_rise_time > 0.0) begin
      real period;
      period = $realtime - rpt_rise_time;
      if (period < 2.0 * clk_period - 0.05 || period > 2.0 * clk_period + 0.05)
        fail($sformatf("rpt_clk period %0.3f ns", period));
    end
    rpt_rise_time = $realtime;
  end

  // reports against the model

  task automatic push_expected(input bit [15:0] report [$], input int labels);
    foreach (report[i])
      expected_words.push_back(report[i]);
    expected_lengths.push_back(report.size());
    expected_windows.push_back(windows_sent);
    expected_last_pixel.push_back(u_sensor.last_pixel_time);
    expected_labels.push_back(labels);
  endtask

  function automatic string words_text(input bit [15:0] words [$]);
    string text;
    text = "";
    foreach (words[i])
      text = {text, $sformatf(" %h", words[i])};
    return text;
  endfunction

  always @(u_monitor.received) begin
    while (compared < u_monitor.received)
      compare_report();
  end

  task automatic compare_report();
    bit [15:0] got [$];
    bit [15:0] want [$];
    int length;
    realtime first_time;
    length = u_monitor.lengths.pop_front();
    first_time = u_monitor.first_times.pop_front();
    for (int i = 0; i < length; i++)
      got.push_back(u_monitor.words.pop_front());
    compared++;
    if (expected_lengths.size() == 0) begin
      fail($sformatf("unexpected report of %0d words:%s", length, words_text(got)));
      return;
    end
    begin
      int want_length;
      int window;
      int labels;
      realtime last_pixel;
      real latency_bound;
      want_length = expected_lengths.pop_front();
      window = expected_windows.pop_front();
      last_pixel = expected_last_pixel.pop_front();
      labels = expected_labels.pop_front();
      for (int i = 0; i < want_length; i++)
        want.push_back(expected_words.pop_front());
      last_latency = int'((first_time - last_pixel) / clk_period + 0.5);
      if (last_latency > worst_latency)
        worst_latency = last_latency;

      // word 0 bound, with a cycle for each record read that may meet the readout
      latency_bound = 2.0 * pix_period / clk_period + real'(51 + labels + latency_slack);
      if ((first_time - last_pixel) / clk_period > latency_bound)
        fail($sformatf("report of window %0d: word 0 %0.1f cycles after the last pixel, bound %0.1f at %0d labels",
                       window, (first_time - last_pixel) / clk_period, latency_bound, labels));
      if (verbose)
        $display("%t report of window %0d: %0d words, latency %0d cycles", $realtime, window, length,
                 last_latency);
      if (got != want)
        fail($sformatf("report of window %0d differs\n  chip :%s\n  model:%s", window,
                       words_text(got), words_text(want)));
    end
  endtask

  task automatic drain_reports(input real timeout_ns = 20000.0);
    realtime start;
    start = $realtime;
    while (expected_lengths.size() != 0 && $realtime - start < timeout_ns)
      #(100.0);
    if (expected_lengths.size() != 0) begin
      fail($sformatf("%0d expected reports never arrived", expected_lengths.size()));
      expected_words.delete();
      expected_lengths.delete();
      expected_windows.delete();
      expected_last_pixel.delete();
      expected_labels.delete();
    end
  endtask

  // host access

  // Every SPI operation of the bench is carried out by one process, so the
  // frame code and the model updates exist once in the compiled bench.
  localparam int HOST_WRITE = 0;
  localparam int HOST_RAW_WRITE = 1;
  localparam int HOST_READ = 2;
  localparam int HOST_CHECK = 3;
  localparam int HOST_CUT = 4;

  bit host_request = 1'b0;
  int host_code;
  bit [1:0] host_space;
  int host_address;
  int host_count;
  int host_extra;
  bit [31:0] host_words [$];
  bit [31:0] host_answer [$];
  realtime irq_quiet_time = 0.0;

  task automatic host(input int code, input bit [1:0] space, input int address, input int count,
                      input bit [31:0] words [$], output bit [31:0] answer [$], input int extra = 0);
    while (host_request)
      @(host_request);
    host_code = code;
    host_space = space;
    host_address = address;
    host_count = count;
    host_words = words;
    host_extra = extra;
    host_request = 1'b1;
    wait (!host_request);
    answer = host_answer;
  endtask

  initial begin
    forever begin
      wait (host_request);
      serve_host();
      host_request = 1'b0;
    end
  end

  task automatic serve_host();
    host_answer.delete();
    case (host_code)
      HOST_WRITE, HOST_RAW_WRITE: begin
        u_spi.write_frame(host_space, host_address, host_words, host_extra);
        if (host_code == HOST_WRITE && !in_reset)
          foreach (host_words[i])
            model_write(host_space, (host_address + i) & 13'h1FFF, host_words[i]);
      end
      HOST_READ:
        u_spi.read_frame(host_space, host_address, host_count, host_answer, host_extra);
      HOST_CHECK: begin
        u_spi.read_frame(host_space, host_address, host_count, host_answer, host_extra);
        compare_space(host_space, host_address, host_answer);
      end
      HOST_CUT:
        u_spi.cut_frame(host_count[0], host_space, host_address, host_words[0], host_extra);
      default: ;
    endcase
  endtask

  // the model follows every write that the chip can take
  function automatic void model_write(input bit [1:0] space, input int address, input bit [31:0] value);
    case (space)
      SPACE_REGS: begin
        if (address == int'(REG_IRQ_MASK)) begin
          irq_mask_shadow = value[7:0] & 8'hFA;
          irq_quiet_time = $realtime + WRITE_EFFECT_NS + 20.0;
        end
        if (address == int'(REG_PERF_PIXELS) || address == int'(REG_PERF_FIFO_CYCLES))
          perf_exact = 1'b1;
        model.write_reg(address, value);
      end
      SPACE_MAPS: begin
        model.write_map(address, value);
        map_shadow[address & 13'h1FFF] = value;
        map_written[address & 13'h1FFF] = 1'b1;
      end
      SPACE_TABLE:
        model.write_table(address, value);
      default: ;
    endcase
  endfunction

  // read-back of any space against the model
  function automatic void compare_space(input bit [1:0] space, input int address, input bit [31:0] words [$]);
    foreach (words[i]) begin
      int a;
      bit [31:0] want;
      bit [31:0] mask;
      a = (address + i) & 13'h1FFF;
      mask = 32'hFFFF_FFFF;
      case (space)
        SPACE_REGS: begin
          want = reg_expected(a);
          mask = reg_mask(a);
        end
        SPACE_MAPS: begin
          want = model.read_map(a);
          if (!model.map_known(a)) begin
            fail($sformatf("model does not know map address %04h", a));
            continue;
          end
        end
        SPACE_TABLE: begin
          want = model.read_table(a);
          if (!model.table_known(a)) begin
            fail($sformatf("model does not know table address %04h", a));
            continue;
          end
        end
        default: begin
          want = model.read_record(a);
          if (!model.record_known(a))
            continue;
        end
      endcase
      if ((words[i] & mask) != (want & mask))
        fail($sformatf("space %0d address %04h reads %h, model %h", space, a, words[i], want));
    end
  endfunction

  task automatic spi_write(input bit [1:0] space, input int address, input bit [31:0] words [$],
                           input int extra_bits = 0);
    bit [31:0] unused [$];
    host(HOST_WRITE, space, address, 0, words, unused, extra_bits);
  endtask

  // a write that the model learns of later, or never
  task automatic raw_write(input bit [1:0] space, input int address, input bit [31:0] value);
    bit [31:0] words [$];
    bit [31:0] unused [$];
    words.push_back(value);
    host(HOST_RAW_WRITE, space, address, 0, words, unused);
  endtask

  task automatic spi_read(input bit [1:0] space, input int address, input int count,
                          output bit [31:0] words [$], input int extra_bits = 0);
    bit [31:0] none [$];
    host(HOST_READ, space, address, count, none, words, extra_bits);
  endtask

  task automatic spi_check(input bit [1:0] space, input int address, input int count, input int extra_bits = 0);
    bit [31:0] none [$];
    bit [31:0] unused [$];
    host(HOST_CHECK, space, address, count, none, unused, extra_bits);
  endtask

  task automatic spi_cut(input bit read, input bit [1:0] space, input int address, input bit [31:0] value,
                         input int bit_count);
    bit [31:0] words [$];
    bit [31:0] unused [$];
    words.push_back(value);
    host(HOST_CUT, space, address, int'(read), words, unused, bit_count);
  endtask

  task automatic reg_write(input int index, input bit [31:0] value);
    bit [31:0] words [$];
    words.push_back(value);
    spi_write(SPACE_REGS, index, words);
  endtask

  task automatic reg_read(input int index, output bit [31:0] value);
    bit [31:0] words [$];
    spi_read(SPACE_REGS, index, 1, words);
    value = words[0];
  endtask

  // bits of a register that the bench can predict at a quiet moment
  function automatic bit [31:0] reg_mask(input int index);
    case (index)
      REG_STATUS: return 32'hFFFF_FFFE;
      REG_PERF_PIXELS: return perf_exact ? 32'hFFFF_FFFF : 32'h0;
      REG_PERF_FIFO_CYCLES: return 32'h0;
      default: return 32'hFFFF_FFFF;
    endcase
  endfunction

  function automatic bit [31:0] reg_expected(input int index);
    return model.read_reg(index);
  endfunction

  task automatic check_regs(input int first, input int count);
    spi_check(SPACE_REGS, first, count);
  endtask

  task automatic check_reg(input int index);
    spi_check(SPACE_REGS, index, 1);
  endtask

  // irq against STATUS and the mask, read while the chip is quiet
  task automatic check_irq();
    bit [31:0] status;
    bit want;
    reg_read(REG_STATUS, status);
    want = (|(status[7:3] & irq_mask_shadow[7:3])) | (status[1] & irq_mask_shadow[1]);
    if (irq !== want)
      fail($sformatf("irq %b with STATUS %h and mask %h", irq, status[7:0], irq_mask_shadow));
    if (want != model.irq())
      fail($sformatf("STATUS %h gives irq %b, model %b", status[7:0], want, model.irq()));
  endtask

  // STATUS[0], which the model does not follow, against what the bench knows
  task automatic check_busy(input bit busy);
    bit [31:0] status;
    reg_read(REG_STATUS, status);
    if (status[0] != busy)
      fail($sformatf("STATUS[0] reads %b %s", status[0], busy ? "inside a window" : "with no window in the chip"));
  endtask

  // STATUS against the model, then its sticky bits cleared
  task automatic check_and_clear_status();
    check_reg(REG_STATUS);
    check_busy(1'b0);
    check_irq();
    reg_write(REG_STATUS, 32'hF8);
    check_reg(REG_STATUS);
  endtask

  // PERF_PIXELS after a window that ended early, then cleared for the model
  task automatic check_perf_pixels(input int pixels);
    bit [31:0] value;
    reg_read(REG_PERF_PIXELS, value);
    if (value != pixels)
      fail($sformatf("PERF_PIXELS %0d, %0d window pixels were sent", value, pixels));
    reg_write(REG_PERF_PIXELS, 0);
  endtask

  // maps

  function automatic bit [15:0] map_entry(input int row, input int col, input int style);
    int dark;
    int gain;
    case (style)
      1: begin
        dark = (row * 5 + col * 11) % 32;
        gain = 96 + (row * 7 + col * 3) % 64;
      end
      2: begin
        dark = 0;
        gain = 128;
      end
      default: begin
        dark = 4 + (row * 3 + col) % 8;
        gain = 124 + (row + 3 * col) % 9;
      end
    endcase
    return {8'(gain), 8'(dark)};
  endfunction

  function automatic int map_address(input int row, input int col4, input int half);
    return ((row / 16) << 11) | ((((row % 16) * 64) + col4) << 1) | half;
  endfunction

  function automatic bit [31:0] map_half(input int row, input int col4, input int half, input int style);
    return {map_entry(row, 4 * col4 + 2 * half + 1, style), map_entry(row, 4 * col4 + 2 * half, style)};
  endfunction

  // maps of the window rows and columns, one burst a row, or one a map at full width
  task automatic load_maps(input int width, input int height, input int style = 0);
    int rows_per_burst;
    rows_per_burst = (width == 256) ? 16 : 1;
    for (int row = 0; row < height; row += rows_per_burst) begin
      bit [31:0] words [$];
      for (int r = row; r < row + rows_per_burst && r < height; r++)
        for (int col4 = 0; col4 < width / 4; col4++) begin
          words.push_back(map_half(r, col4, 0, style));
          words.push_back(map_half(r, col4, 1, style));
        end
      spi_write(SPACE_MAPS, map_address(row, 0, 0), words);
    end
  endtask

  // The maps survive rst_n, so after a quiet reset the model learns them again
  // from the bench's own copy.
  task automatic restore_maps();
    foreach (map_written[a])
      if (map_written[a])
        model.write_map(a, map_shadow[a]);
  endtask

  task automatic check_maps(input int address, input int count);
    spi_check(SPACE_MAPS, address, count);
  endtask

  // background table

  function automatic bit [31:0] table_word(input int mean, input int dev, input int clip = 0);
    return {2'(clip), 14'(dev * 4), 16'(mean * 16)};
  endfunction

  task automatic load_table(input int mean, input int dev, input int clip = 0);
    for (int tile_row = 0; tile_row < win_height / 8; tile_row++) begin
      bit [31:0] words [$];
      for (int tile_col = 0; tile_col < win_width / 8; tile_col++)
        words.push_back(table_word(mean, dev, clip));
      spi_write(SPACE_TABLE, tile_row * 32, words);
    end
  endtask

  task automatic check_table(input int first_tile_row = 0, input int tile_rows = 8);
    for (int tile_row = first_tile_row; tile_row < win_height / 8 && tile_row < first_tile_row + tile_rows;
         tile_row++)
      spi_check(SPACE_TABLE, tile_row * 32, win_width / 8);
  endtask

  // spot records of the readable half

  task automatic check_records(input int first_label, input int count, input int words_per_record = 8);
    for (int label = first_label; label < first_label + count; label++)
      spi_check(SPACE_RECORDS, label * 8, words_per_record);
  endtask

  task automatic check_last_records();
    check_reg(REG_LAST_LABELS);
    check_records(0, (model.last_label_count() < 4) ? model.last_label_count() : 4);
  endtask

  // chip reset and set-up

  task automatic reset_low();
    rst_n = 1'b0;
    in_reset = 1'b1;
    u_monitor.stop();
  endtask

  // Release rst_n and let the first SPI frame start at the least time after it.
  task automatic reset_release(input bit keep_memories = 1'b1, input real spi_delay_ns = RESET_TO_SPI_NS);
    model.chip_reset(keep_memories);
    irq_mask_shadow = 8'h00;
    perf_exact = 1'b1;
    expected_words.delete();
    expected_lengths.delete();
    expected_windows.delete();
    expected_last_pixel.delete();
    expected_labels.delete();
    rst_n = 1'b1;
    u_spi.cs_rise_time = $realtime + spi_delay_ns - u_spi.idle_ns;
    rpt_rise_time = 0.0;
    in_reset = 1'b0;
    u_monitor.enable = 1'b1;
    if (keep_memories)
      restore_maps();
  endtask

  task automatic chip_reset(input real low_ns = RESET_LOW_NS, input bit keep_memories = 1'b1);
    reset_low();
    #(low_ns);
    reset_release(keep_memories);
  endtask

  task automatic set_window_size(input int width, input int height);
    win_width = width;
    win_height = height;
    reg_write(REG_WIN_SIZE, {21'd0, 3'(height / 8 - 1), 3'b000, 5'(width / 8 - 1)});
  endtask

  task automatic set_window(input int col, input int row, input int width, input int height);
    win_col = col;
    win_row = row;
    reg_write(REG_WIN_COL, col);
    reg_write(REG_WIN_ROW, row);
    set_window_size(width, height);
  endtask

  task automatic start_chip();
    rst_n = 1'b0;
    #(20.0);
    checks_on = 1'b1;
    chip_reset(RESET_LOW_NS * 2.0, 1'b0);
    check_reg(REG_ID);
  endtask

  // window, maps, table and RUN in one go
  task automatic setup_window(input int col, input int row, input int width, input int height,
                              input int mean, input int style = 0);
    set_window(col, row, width, height);
    load_maps(width, height, style);
    load_table(mean, 4);
    reg_write(REG_CTRL, 32'h1);
  endtask

  // a frame starts only once the last control write has certainly taken effect
  task automatic wait_for_writes();
    realtime ready;
    ready = u_spi.last_rise_time + WRITE_TO_FRAME_NS;
    if ($realtime < ready)
      #(ready - $realtime);
  endtask

  function automatic int unknown_maps();
    int count;
    count = 0;
    for (int r = 0; r < win_height; r++)
      for (int q = 0; q < win_width / 4; q++)
        for (int h = 0; h < 2; h++)
          count += !model.map_known(map_address(r, q, h));
    return count;
  endfunction

  function automatic int unknown_tiles();
    int count;
    count = 0;
    for (int tr = 0; tr < win_height / 8; tr++)
      for (int tc = 0; tc < win_width / 8; tc++)
        count += !model.table_known(32 * tr + tc);
    return count;
  endfunction

  task automatic window_processed();
    windows_sent++;
    if (verbose)
      $display("%t window %0d: %0d labels, %0d spots", $realtime, windows_sent, model.label_count,
               model.spots.size());
  endtask

  // Every frame of the bench is sent by one process, which also feeds the model.
  localparam int WINDOW_NORMAL = 0;
  localparam int WINDOW_DROPPED = 1;
  localparam int WINDOW_EITHER = 2;
  localparam int WINDOW_IGNORED = 3;

  bit window_request = 1'b0;
  int window_kind;
  int window_lines;
  bit window_was_dropped;

  task automatic window_op(input int kind, input int line_count = -1);
    while (window_request)
      @(window_request);
    window_kind = kind;
    window_lines = line_count;
    window_request = 1'b1;
    wait (!window_request);
  endtask

  initial begin
    forever begin
      wait (window_request);
      case (window_kind)
        WINDOW_NORMAL: serve_normal_window(1'b0);
        WINDOW_DROPPED: serve_normal_window(1'b1);
        WINDOW_EITHER: serve_either_window(window_was_dropped);
        default: u_sensor.send_frame(scn, win_col, win_row, win_width, win_height, window_lines);
      endcase
      window_request = 1'b0;
    end
  end

  task automatic send_window(input bit dropped = 1'b0);
    window_op(dropped ? WINDOW_DROPPED : WINDOW_NORMAL);
  endtask

  task automatic send_window_either(output bit was_dropped);
    window_op(WINDOW_EITHER);
    was_dropped = window_was_dropped;
  endtask

  // a frame that the chip must ignore or abort: the model is not told
  task automatic send_ignored_frame(input int line_count = -1);
    window_op(WINDOW_IGNORED, line_count);
  endtask

  // one frame with the window, the model fed when its last pixel has entered
  task automatic serve_normal_window(input bit dropped);
    bit [15:0] report [$];
    int done_before;
    wait_for_writes();
    done_before = u_sensor.windows_done;
    fork
      u_sensor.send_frame(scn, win_col, win_row, win_width, win_height);
      begin
        wait (u_sensor.windows_done > done_before);
        scn.process(model, dropped, report);
        if (dropped) begin
          windows_sent++;
          if (verbose)
            $display("%t window %0d dropped", $realtime, windows_sent);
        end else begin
          window_processed();
          if (!model.report_known())
            fail($sformatf("model report rests on %0d unknown map words and %0d unknown tiles",
                           unknown_maps(), unknown_tiles()));
          push_expected(report, model.last_label_count());
        end
      end
    join
  endtask

  // A window in the band where the chip may drop it or not: the model runs
  // both ways and the chip's report decides which one stands.
  task automatic serve_either_window(output bit was_dropped);
    bit [15:0] report [$];
    bit [15:0] unused [$];
    btk_model processed;
    int done_before;
    int compared_before;
    done_before = u_sensor.windows_done;
    fork
      u_sensor.send_frame(scn, win_col, win_row, win_width, win_height);
      begin
        wait (u_sensor.windows_done > done_before);
        processed = new model;
        scn.process(processed, 1'b0, report);
        scn.process(model, 1'b1, unused);
        compared_before = compared;
        push_expected(report, processed.last_label_count());
      end
    join
    #(REPORT_WAIT_NS);
    was_dropped = (compared == compared_before);
    if (was_dropped) begin
      for (int i = 0; i < report.size(); i++)
        void'(expected_words.pop_back());
      void'(expected_lengths.pop_back());
      void'(expected_windows.pop_back());
      void'(expected_last_pixel.pop_back());
      void'(expected_labels.pop_back());
      windows_sent++;
    end else begin
      model = processed;
      window_processed();
    end
  endtask


  // scenes

  function automatic void dense_scene(input int shift_x, input int shift_y);
    scn.fill(200, 6);
    for (int r = 5; r < win_height - 4; r += 11)
      for (int c = 6; c < win_width - 5; c += 12)
        scn.spot(r + shift_y + (c / 12) % 3, c + shift_x, 1200 + 40 * ((r + c) % 17), 2);
  endfunction

  // single bright pixels four apart: each gives its own 3 x 3 label
  function automatic void blob_scene(input int level, input int first_row = 2, input int last_row = 61);
    scn.fill(level, 3);
    for (int r = first_row; r <= last_row && r <= win_height - 2; r += 4)
      for (int c = 2; c <= win_width - 2; c += 4)
        scn.put(r, c, 2500);
  endfunction

  // Single pixels take the first labels, then two bands of seven J shapes fill
  // rows 17 to 35. The right arm of a J starts above its left arm, so it has
  // the lower label, and the left arm's run meets it in row 23 or 33, which
  // merges a higher root into a lower one from the run's side.
  function automatic void merge_scene(input int level, input int blobs);
    scn.fill(level, 3);
    for (int i = 0; i < blobs && i < 60; i++)
      scn.put(2 + 4 * (i / 15), 2 + 4 * (i % 15), 2500);
    for (int r = 18; r <= 28; r += 10)
      for (int c = 2; c <= 50; c += 8) begin
        for (int k = 0; k <= 4; k += 2)
          scn.put(r + k, c + 4, 2500);
        scn.put(r + 4, c, 2500);
        for (int k = 0; k <= 4; k += 2)
          scn.put(r + 6, c + k, 2500);
      end
  endfunction

  function automatic void few_spots(input int level, input int count, input int phase = 0);
    scn.fill(level, 3);
    for (int i = 0; i < count; i++)
      scn.spot(2 + (i * 7 + phase) % (win_height - 4), 3 + (i * 13 + 2 * phase) % (win_width - 6),
               600 + 150 * i, 1 + i % 3);
  endfunction

  // workload: full windows of dense spots at 80 MHz

  task automatic test_workload();
    bit [31:0] pixels;
    bit [31:0] cycles;
    start_chip();
    set_window(3, 2, 256, 64);
    load_maps(256, 64);
    load_table(194, 4);
    reg_write(REG_CTRL, 32'h1);
    u_sensor.line_gap = 16;
    u_sensor.frame_gap = WINDOW_GAP_CYCLES;

    dense_scene(0, 0);
    send_window();
    drain_reports();
    reg_write(REG_PERF_PIXELS, 0);
    reg_write(REG_PERF_FIFO_CYCLES, 0);
    for (int w = 1; w < 4; w++) begin
      dense_scene(w, w % 2);
      send_window();
    end
    drain_reports();

    reg_read(REG_PERF_PIXELS, pixels);
    reg_read(REG_PERF_FIFO_CYCLES, cycles);
    if (pixels != 3 * 256 * 64)
      fail($sformatf("PERF_PIXELS %0d after three full windows", pixels));
    if (cycles != pixels)
      fail($sformatf("PERF_FIFO_CYCLES %0d against PERF_PIXELS %0d", cycles, pixels));
    if (cycles != 0)
      $display("FIGURE pixels_per_kcycle %0d", (longint'(pixels) * 1000) / cycles);
    $display("FIGURE report_latency_cycles %0d", worst_latency);
    if (worst_latency > 200)
      fail($sformatf("report latency %0d cycles", worst_latency));
    check_regs(0, 21);
    check_table();
    check_last_records();
    finish_run();
  endtask

  // spi: registers, spaces, bursts, collisions and frame rules

  task automatic test_spi();
    bit [31:0] words [$];
    bit [31:0] got [$];
    bit [31:0] value;
    bit [31:0] deferred_map;
    bit [31:0] tile0;
    int past_address;
    int ahead_address;

    // every frame of this run at the least spi_cs_n setup and hold
    u_spi.lead_ns = CS_SETUP_NS;
    u_spi.lag_ns = CS_HOLD_NS;

    // first frame after reset
    start_chip();
    reg_write(REG_GATE, 32'h0000_1234);
    check_reg(REG_GATE);
    check_regs(0, 21);

    // every writable register in one burst, then all ones one at a time
    words.delete();
    for (int i = 2; i <= 13; i++)
      words.push_back(32'hA5C3_0000 ^ (i * 32'h1357_9BDF));
    spi_write(SPACE_REGS, 2, words);
    check_regs(0, 21);
    for (int i = 2; i <= 15; i++) begin
      if (i == int'(REG_STATUS))
        continue;
      reg_write(i, 32'hFFFF_FFFF);
    end
    check_regs(0, 21);

    // read-only and unused indices ignore writes, addresses wrap at 8192
    words.delete();
    for (int i = 0; i < 5; i++)
      words.push_back(32'hFFFF_FFFF);
    spi_write(SPACE_REGS, 16, words);
    reg_write(0, 32'h0);
    reg_write(8191, 32'hFFFF_FFFF);
    spi_check(SPACE_REGS, 8190, 4);
    check_regs(0, 21);

    // CTRL: the write-one bits read 0, BIST_START is left out here
    reg_write(REG_CTRL, 32'hFFFF_FFFB);
    check_reg(REG_CTRL);
    reg_write(REG_CTRL, 32'h0);
    check_reg(REG_CTRL);
    check_and_clear_status();

    // a partial word at the end of a frame is discarded
    words.delete();
    words.push_back(32'd20);
    spi_write(SPACE_REGS, REG_K, words, 20);
    check_regs(REG_K, 2);
    spi_check(SPACE_REGS, REG_K, 1, 17);

    // parameters back to their reset values
    words = '{32'd16, 32'd3, 32'd4, 32'd1, 32'd4096, 32'd4096, 32'd128, 32'd64, 32'd3};
    spi_write(SPACE_REGS, REG_K, words);
    reg_write(REG_IRQ_MASK, 0);
    check_regs(0, 21);

    // maps: a burst across the boundary of map 0 and map 1, and single words
    words.delete();
    for (int i = 0; i < 6; i++)
      words.push_back(32'h1111_0000 * (i + 1) + i);
    spi_write(SPACE_MAPS, 13'h07FC, words);
    check_maps(13'h07FC, 6);
    for (int i = 0; i < 6; i++) begin
      int a;
      a = (i * 1471 + 97) & 13'h1FFF;
      words.delete();
      words.push_back(32'hC0DE_0000 | a);
      spi_write(SPACE_MAPS, a, words);
    end
    for (int i = 0; i < 6; i++)
      check_maps((i * 1471 + 97) & 13'h1FFF, 1);

    // table: a burst, the last tile, and addresses past it, which alias
    words.delete();
    for (int i = 0; i < 8; i++)
      words.push_back(table_word(100 + 10 * i, 2 + i, i % 4));
    spi_write(SPACE_TABLE, 0, words);
    words = '{32'h8765_4321};
    spi_write(SPACE_TABLE, 255, words);
    words = '{32'h1234_5678};
    spi_write(SPACE_TABLE, 256 + 3, words);
    spi_check(SPACE_TABLE, 0, 8);
    spi_read(SPACE_TABLE, 511, 5, got);
    if (got[0] != 32'h8765_4321 || got[4] != 32'h1234_5678)
      fail($sformatf("table addresses 511 and 515 read %h %h, tiles 255 and 3 hold 87654321 12345678", got[0],
                     got[4]));
    compare_space(SPACE_TABLE, 511, got);
    words = '{32'h0101_0101, 32'h0202_0202, 32'h0303_0303, 32'h0404_0404};
    spi_write(SPACE_TABLE, 8190, words);
    spi_check(SPACE_TABLE, 254, 4);

    // a frame running when rst_n rises is ignored
    reset_low();
    #(RESET_LOW_NS);
    fork
      begin
        raw_write(SPACE_REGS, REG_WIN_COL, 32'h0000_0777);
      end
      begin
        #(300.0);
        reset_release(1'b1, 0.0);
      end
    join
    check_reg(REG_WIN_COL);
    reg_write(REG_WIN_COL, 32'h0000_0123);
    check_reg(REG_WIN_COL);

    // writes against a running window
    u_sensor.line_gap = 40;
    setup_window(5, 3, 32, 24, 120);
    few_spots(120, 4);
    send_window();
    drain_reports();
    check_last_records();

    past_address = map_address(2, 3, 1);
    ahead_address = map_address(21, 5, 0);
    deferred_map = 32'h8020_8010;
    few_spots(120, 4, 3);
    fork
      send_window();
      begin
        bit [31:0] tile_rows [3];
        wait (u_sensor.window_row == 9);
        for (int i = 0; i < 3; i++) begin
          reg_read_space(SPACE_TABLE, 32 * i, value);
          tile_rows[i] = value;
        end
        if (tile_rows[1] != model.read_table(32))
          fail($sformatf("tile 32 read in its tile row reads %h, model before the window %h",
                         tile_rows[1], model.read_table(32)));
        if (tile_rows[2] != model.read_table(64))
          fail($sformatf("tile 64 read before its tile row reads %h, model %h",
                         tile_rows[2], model.read_table(64)));
        tile0 = tile_rows[0];
        words.delete();
        words.push_back(32'h7F40_7F20);
        spi_write(SPACE_MAPS, ahead_address, words);
        if (u_sensor.window_row >= 20 || u_sensor.window_row < 0)
          fail("map write for row 21 came too late");
        check_maps(ahead_address, 1);
        raw_write(SPACE_MAPS, past_address, deferred_map);
        raw_write(SPACE_REGS, REG_K, 32'd20);
      end
    join
    model_write(SPACE_MAPS, past_address, deferred_map);
    model_write(SPACE_REGS, REG_K, 32'd20);
    drain_reports();
    if (tile0 != model.read_table(0))
      fail($sformatf("tile 0 read after its write-back reads %h, model %h", tile0, model.read_table(0)));
    check_maps(past_address, 1);
    check_reg(REG_K);

    // the next window uses the late map word and K
    few_spots(120, 5, 6);
    send_window();
    drain_reports();
    check_last_records();

    // Map bursts while the correction fetches a word every four pixels: words
    // beside the window are written and words of it are read. Short line gaps
    // keep the fetches dense, so some requests meet a fetch.
    u_sensor.line_gap = 2;
    for (int w = 0; w < 3; w++) begin
      few_spots(120, 4, 7 + w);
      fork
        send_window();
        begin
          int done_before;
          done_before = u_sensor.windows_done;
          words.delete();
          for (int i = 0; i < 4; i++)
            words.push_back(32'h5A3C_0000 ^ ((4 * w + i) * 32'h0103_0507));
          wait (u_sensor.window_row == 0);
          spi_write(SPACE_MAPS, map_address(2 + 7 * w, 8 + 4 * w, 0), words);
          check_maps(map_address(3 + 7 * w, 2, 1), 4);
          if (u_sensor.windows_done != done_before)
            fail("map bursts ran past the window");
          check_busy(1'b1);
        end
      join
      drain_reports();
      check_maps(map_address(2 + 7 * w, 8 + 4 * w, 0), 4);
    end
    check_last_records();
    u_sensor.line_gap = 40;

    // records are read only
    words.delete();
    words.push_back(32'hFFFF_FFFF);
    spi_write(SPACE_RECORDS, 0, words);
    check_records(0, 1);
    spi_read(SPACE_RECORDS, 1024, 2, got);
    if (!model.record_known(0))
      fail("model does not know record 0");
    else if (got[0] != model.read_record(0) || got[1] != model.read_record(1))
      fail($sformatf("record addresses 1024 and 1025 read %h %h, record 0 holds %h %h", got[0], got[1],
                     model.read_record(0), model.read_record(1)));
    spi_check(SPACE_RECORDS, 6144 + 8, 8);

    // single-word writes back to back, spi_cs_n rising at the least hold
    for (int i = 0; i < 4; i++) begin
      words.delete();
      words.push_back(32'h0000_0F00 + i);
      spi_write(SPACE_REGS, REG_SIZE_MIN + i, words);
    end
    check_regs(REG_SIZE_MIN, 4);
    check_regs(0, 21);
    check_and_clear_status();
    finish_run();
  endtask

  task automatic reg_read_space(input bit [1:0] space, input int address, output bit [31:0] value);
    bit [31:0] words [$];
    spi_read(space, address, 1, words);
    value = words[0];
  endtask

  // windows: smallest, tallest, least gap

  task automatic gap_frames(input int gap);
    u_sensor.back_porch = 4;
    u_sensor.front_porch = 4;
    u_sensor.frame_gap = gap - 9;
  endtask

  // Gap bounds in pixel clocks after the window in scn, from its label, spot
  // and track counts: processed from gap_min, dropped up to gap_drop.
  task automatic gap_bounds(output int gap_min, output int gap_drop);
    btk_model probe;
    bit [15:0] report [$];
    int labels;
    int roots;
    int tracks;
    int busy;
    int line_period;
    real lead_ns;
    probe = new model;
    scn.process(probe, 1'b0, report);
    labels = probe.last_label_count();
    roots = probe.last_spot_count();
    tracks = (report.size() - 2) / 6;
    busy = (2 + 12 * tracks > labels + 2 * roots + 4) ? 2 + 12 * tracks : labels + 2 * roots + 4;
    line_period = win_col + win_width + u_sensor.right_margin + u_sensor.line_gap;
    lead_ns = real'(2 * line_period + 2) * pix_period;
    gap_min = int'($ceil((real'(37 + labels + busy) * clk_period - lead_ns) / pix_period));
    gap_drop = int'($ceil((real'(26 + labels + busy) * clk_period - lead_ns) / pix_period)) - 1;
    $display("window of %0d labels, %0d spots, %0d tracks: processed from a gap of %0d pixel clocks, dropped up to %0d",
             labels, roots, tracks, gap_min, gap_drop);
  endtask

  task automatic test_windows();
    int gap_min;
    int gap_drop;
    bit was_dropped;
    start_chip();

    // smallest window
    setup_window(1, 1, 8, 8, 120);
    for (int w = 0; w < 3; w++) begin
      scn.fill(120, 3);
      scn.spot(3 + w % 2, 4, 1500, 1);
      send_window();
    end
    drain_reports();
    check_last_records();

    // A frame that ends after window row 4 and a line that ends inside window
    // row 6 abort the window, each counting only the pixels sent. The frame
    // after them is taken normally.
    reg_write(REG_PERF_PIXELS, 0);
    few_spots(120, 2, 1);
    send_ignored_frame(1 + 5);
    model.abort_window_with_pixels(scn.px, 5);
    check_perf_pixels(5 * 8);
    check_and_clear_status();
    u_sensor.short_line = 1 + 6;
    u_sensor.short_length = 1 + 5;
    send_ignored_frame();
    u_sensor.short_line = -1;
    model.end_window_early(scn.px, 6 * 8 + 5);
    check_perf_pixels(6 * 8 + 5);
    check_and_clear_status();

    // pix_fval falls while pix_lval stays high, so that edge carries no pixel.
    // At the window's first pixel the frame ends before the window begins: no
    // pixel, no abort. At window pixel 19 the window is aborted after 19 pixels.
    few_spots(120, 2, 2);
    u_sensor.cut_pixel = 0;
    send_ignored_frame();
    model.end_window_early(scn.px, 0);
    check_perf_pixels(0);
    check_and_clear_status();
    u_sensor.cut_pixel = 2 * 8 + 3;
    send_ignored_frame();
    u_sensor.cut_pixel = -1;
    model.end_window_early(scn.px, 2 * 8 + 3);
    check_perf_pixels(2 * 8 + 3);
    check_and_clear_status();
    for (int w = 0; w < 2; w++) begin
      scn.fill(120, 3);
      scn.spot(4, 3 + w, 1500, 1);
      send_window();
    end
    drain_reports();
    check_last_records();
    check_regs(0, 21);
    check_and_clear_status();

    // tallest window, one column of tiles
    setup_window(0, 2, 8, 64, 120);
    for (int w = 0; w < 2; w++) begin
      few_spots(120, 4, w);
      send_window();
    end
    drain_reports();
    check_last_records();
    check_table();

    // least gap: window A with 128 labels, then window B at several gaps. The
    // lines are W + 1 clocks and the window's last row ends its frame.
    u_sensor.line_gap = 1;
    u_sensor.right_margin = 0;
    u_sensor.bottom_margin = 0;
    setup_window(0, 0, 64, 40, 120);
    gap_frames(400);
    few_spots(120, 6);
    send_window();
    drain_reports();

    for (int trial = 0; trial < 3; trial++) begin
      int gap;
      realtime a_last;
      blob_scene(120);
      gap_bounds(gap_min, gap_drop);
      gap = (trial == 0) ? gap_min : (trial == 1) ? gap_min - 1 : gap_drop;
      gap_frames(gap);
      send_window();
      a_last = u_sensor.last_pixel_time;
      few_spots(120, 6, trial + 1);
      gap_frames(400);
      if (trial == 0) begin
        send_window();
      end else if (trial == 1) begin
        send_window_either(was_dropped);
        $display("window at one clock under the least gap: %s", was_dropped ? "dropped" : "processed");
      end else begin
        send_window(1'b1);
      end
      $display("gap %0d pixel clocks (%0.1f ns)", gap, u_sensor.first_pixel_time - a_last);
      drain_reports();
      check_regs(0, 21);
      check_and_clear_status();
    end

    // a normal window after the drop
    few_spots(120, 3, 9);
    send_window();
    drain_reports();
    check_last_records();
    check_regs(0, 21);
    finish_run();
  endtask

  // background: no line gap, stationary beacon, level step

  task automatic test_background();
    bit [31:0] word;
    start_chip();
    u_sensor.line_gap = 1;
    u_sensor.right_margin = 0;
    setup_window(0, 1, 256, 16, 150);
    for (int w = 0; w < 3; w++) begin
      few_spots(150, 6, w);
      send_window();
      drain_reports();
      check_table();
    end

    // a stationary beacon stays above its own threshold
    u_sensor.line_gap = 8;
    reg_write(REG_CTRL, 32'h11);
    for (int w = 0; w < 8; w++) begin
      scn.fill(150, 3);
      scn.spot(8, 100, 1500, 2);
      send_window();
      if (model.spots.size() != 1 || !model.track_active[0] || model.track_coast[0])
        fail($sformatf("window %0d: the model lost the stationary beacon (%0d spots)", w, model.spots.size()));
    end
    drain_reports();
    check_table();

    // the level rises from 100 to 130 and the tiles settle there
    reg_write(REG_CTRL, 32'h9);
    for (int w = 0; w < 2; w++) begin
      scn.fill(100, 3);
      send_window();
    end
    for (int w = 0; w < 7; w++) begin
      scn.fill(130, 3);
      send_window();
    end
    drain_reports();
    check_table();
    if (model.spots.size() != 0)
      fail($sformatf("%0d spots remain after the level step", model.spots.size()));
    for (int tile = 0; tile < 64; tile += 9) begin
      word = model.read_table(tile);
      if (word[15:4] < 105 || word[15:4] > 140)
        fail($sformatf("tile %0d mean %0d after the level step", tile, word[15:4]));
    end
    check_regs(0, 21);

    // Tiles set far below the scene clip every pixel. Their clip count rises
    // in each window, and the window after the third one seeds them again.
    set_window(0, 1, 32, 16);
    scn.fill(140, 3);
    send_window();
    drain_reports();
    load_table(100, 1);
    for (int w = 0; w < 4; w++) begin
      scn.fill(140, 3);
      send_window();
      drain_reports();
      check_table();
      word = model.read_table(33);
      if (word[31:30] != 2'((w + 1) % 4))
        fail($sformatf("window %0d of clipped tiles: clip %0d in the model", w, word[31:30]));
    end
    check_regs(0, 21);
    finish_run();
  endtask

  // tracks: start, follow, conflict, full slots, drop, clear, border pixel

  function automatic void beacons(input int rows [$], input int cols [$], input int level = 110);
    scn.fill(level, 3);
    foreach (rows[i])
      scn.spot(rows[i], cols[i], 1800, 1);
  endfunction

  task automatic test_tracks();
    bit [31:0] words [$];
    int rows [$];
    int cols [$];
    start_chip();
    setup_window(2, 1, 64, 24, 110, 2);

    // three beacons moving steadily
    for (int w = 0; w < 6; w++) begin
      rows = '{6, 16, 11};
      cols = '{8 + 2 * w, 54 - 2 * w, 26 + w};
      beacons(rows, cols);
      send_window();
    end

    // two tracks gated onto one spot
    for (int w = 0; w < 3; w++) begin
      rows = '{10, 10};
      cols = '{20, 27};
      beacons(rows, cols);
      send_window();
    end
    for (int w = 0; w < 2; w++) begin
      rows = '{10};
      cols = '{24};
      beacons(rows, cols);
      send_window();
    end
    drain_reports();

    // tracks coast and drop after MAX_MISSES
    reg_write(REG_MAX_MISSES, 1);
    for (int w = 0; w < 4; w++) begin
      rows.delete();
      cols.delete();
      beacons(rows, cols);
      send_window();
    end
    drain_reports();

    // more beacons than slots
    reg_write(REG_GATE, 6 * 256);
    for (int w = 0; w < 3; w++) begin
      rows.delete();
      cols.delete();
      for (int i = 0; i < 14; i++) begin
        rows.push_back((i < 7) ? 6 : 16);
        cols.push_back(6 + 8 * (i % 7) + w);
      end
      beacons(rows, cols);
      send_window();
    end
    drain_reports();
    check_last_records();

    // TRACK_CLEAR between windows, seven beacons for four new tracks
    set_window(2, 1, 64, 8);
    rows.delete();
    cols.delete();
    for (int i = 0; i < 7; i++) begin
      rows.push_back(3);
      cols.push_back(8 + 8 * i);
    end
    beacons(rows, cols);
    reg_write(REG_CTRL, 32'h11);
    send_window();
    drain_reports();

    // One fast beacon, with GATE at 64 pixels and ALPHA and BETA at 255, gives
    // its track a velocity that carries it past 65535 in x and then in y while
    // it coasts, so the report clamps both. Misses stop at 15, so with
    // MAX_MISSES at 15 every track coasts on.
    words = '{32'd64 * 256, 32'd255, 32'd255, 32'd15};
    spi_write(SPACE_REGS, REG_GATE, words);
    set_window_size(64, 24);
    u_sensor.frame_gap = 40;
    rows = '{21};
    cols = '{60};
    beacons(rows, cols);
    send_window();
    set_window_size(64, 8);
    rows.delete();
    cols.delete();
    for (int w = 1; w < 16; w++) begin
      beacons(rows, cols);
      send_window();
      if (w == 15)
        for (int t = 0; t < N_TRACKS; t++)
          if (!model.track_active[t] || model.track_misses[t] != 15)
            fail($sformatf("track %0d in the model: active %b, %0d misses", t, model.track_active[t],
                           model.track_misses[t]));
    end
    begin
      bit clamped;
      clamped = 1'b0;
      for (int t = 0; t < N_TRACKS; t++)
        clamped |= model.track_x[t] > 65535 && model.track_y[t] > 65535;
      if (!clamped)
        fail("no coasting track passed 65535 in both x and y");
    end
    drain_reports();
    u_sensor.frame_gap = WINDOW_GAP_CYCLES;
    set_window(2, 1, 64, 24);

    // Bright pixels on the border give spots of zero weight and no track. A
    // seed window of a flat scene first makes every weight exactly 0.
    reg_write(REG_GATE, 16 * 256);
    reg_write(REG_CTRL, 32'h19);
    scn.fill(110, 0);
    send_window();
    for (int w = 0; w < 2; w++) begin
      scn.fill(110, 0);
      scn.put(0, 30, 4000);
      scn.put(23, 40, 4000);
      scn.put(12, 0, 4000);
      scn.put(15, 63, 4000);
      send_window();
      for (int t = 0; t < N_TRACKS; t++)
        if (model.track_active[t])
          fail($sformatf("border pixels started track %0d in the model", t));
    end
    drain_reports();
    check_regs(0, 21);
    finish_run();
  endtask

  // bigspot: bright spot at the east edge, a label over 4096 pixels, label overflow

  task automatic test_bigspot();
    start_chip();
    setup_window(0, 1, 256, 24, 150);
    scn.fill(150, 3);
    send_window();

    // saturated 17 x 17 spot against the east edge
    scn.fill(150, 3);
    scn.rect(3, 237, 19, 253, 4095);
    scn.spot(12, 40, 2000, 2);
    send_window();
    drain_reports();
    check_last_records();
    check_records(0, model.last_label_count());

    // one label of more than 4096 pixels
    scn.fill(150, 3);
    scn.rect(1, 40, 22, 254, 3000);
    send_window();
    drain_reports();
    check_last_records();
    check_regs(0, 21);
    check_and_clear_status();

    // more than 128 labels
    blob_scene(150);
    send_window();
    drain_reports();
    check_regs(0, 21);
    check_records(120, 8, 2);
    check_and_clear_status();

    scn.fill(150, 3);
    scn.spot(10, 200, 1500, 2);
    send_window();
    drain_reports();
    check_last_records();
    finish_run();
  endtask

  // readout: record reads during the passes, merged spots

  task automatic read_during_readout(input int label, input int word, input real offset_ns);
    bit [31:0] want;
    bit [31:0] got [$];
    realtime last_pixel;
    real frame_ns;
    wait (u_sensor.window_row == win_height - 1);
    want = model.read_record(label * 8 + word);
    last_pixel = $realtime + (win_col + win_width) * pix_period;
    frame_ns = u_spi.lead_ns + 15 * 2 * u_spi.half_ns;
    if (last_pixel + offset_ns - frame_ns > $realtime)
      #(last_pixel + offset_ns - frame_ns - $realtime);
    spi_read(SPACE_RECORDS, label * 8 + word, 1, got);
    if (got[0] != want)
      fail($sformatf("record %0d word %0d read %0.0f ns after the last pixel: %h, model %h", label, word,
                     offset_ns, got[0], want));
  endtask

  task automatic test_readout();
    real offsets [4];
    offsets = '{100.0, 500.0, 1000.0, 1700.0};
    start_chip();
    latency_slack = 1;
    u_sensor.line_gap = 16;
    setup_window(1, 1, 64, 40, 120);

    for (int pair = 0; pair < 4; pair++) begin
      few_spots(120, 10, pair);
      send_window();
      drain_reports();
      blob_scene(120);
      fork
        send_window();
        read_during_readout(pair % 10, pair, offsets[pair]);
      join
      drain_reports();
    end
    check_last_records();

    // J shapes after 60 and then 56 single pixels, so labels 63 to 73 in turn
    // join lower roots, and their records are read after pass 2. The table is
    // loaded again for each window to give every tile the same threshold.
    for (int w = 0; w < 2; w++) begin
      load_table(120, 4);
      merge_scene(120, 60 - 4 * w);
      send_window();
      drain_reports();
      if (model.last_label_count() != 88 - 4 * w || model.last_spot_count() != 74 - 4 * w)
        fail($sformatf("the J scene gives %0d labels and %0d spots in the model", model.last_label_count(),
                       model.last_spot_count()));
      check_reg(REG_LAST_LABELS);
      check_records(60 - 4 * w, 14, 1);
    end

    // a U-shaped spot of two labels beside a plain spot
    blob_scene(120);
    send_window();
    few_spots(120, 3, 5);
    send_window();
    scn.fill(120, 3);
    scn.rect(3, 10, 12, 12, 1500);
    scn.rect(3, 20, 12, 22, 1500);
    scn.rect(12, 10, 14, 22, 1500);
    scn.spot(4, 40, 1500, 1);
    send_window();
    drain_reports();
    if (model.last_label_count() < 3 || model.last_spot_count() != 2)
      fail($sformatf("the U scene gives %0d labels and %0d spots in the model", model.last_label_count(),
                     model.last_spot_count()));

    // read them while the next window runs
    few_spots(120, 2, 7);
    fork
      send_window();
      begin
        int done_before;
        done_before = u_sensor.windows_done;
        wait (u_sensor.window_row == 0);
        check_reg(REG_LAST_LABELS);
        check_records(0, 1, 8);
        check_records(1, 1, 2);
        check_records(2, 1, 4);
        check_records(3, 2, 2);
        if (u_sensor.windows_done != done_before)
          fail("record reads ran past the window");
      end
    join
    drain_reports();
    check_last_records();
    finish_run();
  endtask

  // resets: each alone, at the least length, together, and swept over transfers

  task automatic small_setup();
    setup_window(2, 1, 16, 8, 120);
  endtask

  task automatic small_window(input int phase);
    few_spots(120, 2, phase);
    send_window();
  endtask

  task automatic test_resets();
    bit [31:0] words [$];
    bit [31:0] got [$];
    int rows_done;
    start_chip();
    u_sensor.line_gap = 40;
    small_setup();
    small_window(0);
    drain_reports();

    // rst_n in mid-traffic: a frame and an SPI read are running
    few_spots(120, 2, 1);
    fork
      send_ignored_frame();
      begin
        wait (u_sensor.window_row == 3);
        fork
          begin
            u_spi.check_miso = 1'b0;
            spi_read(SPACE_REGS, REG_ID, 2, got);
            u_spi.check_miso = 1'b1;
          end
          begin
            #(700.0);
            reset_low();
            #(RESET_LOW_NS);
            reset_release(1'b1, RESET_TO_SPI_NS);
          end
        join
      end
    join

    // first access after the reset, then a window at the least time after RUN
    check_regs(0, 21);
    load_table(120, 4);
    set_window(2, 1, 16, 8);
    reg_write(REG_CTRL, 32'h1);
    small_window(2);
    drain_reports();

    // pixel path reset in mid-window, the next frame at the least time after it
    few_spots(120, 2, 3);
    fork
      send_ignored_frame();
      begin
        wait (u_sensor.window_row == 1);
        reg_write(REG_CTRL, 32'h3);
        rows_done = u_sensor.window_row;
        if (rows_done < 2)
          fail($sformatf("pixel path reset landed in window row %0d", rows_done));
        reg_write(REG_CTRL, 32'h1);
      end
    join
    model.abort_window(rows_done);
    perf_exact = 1'b0;
    small_window(4);
    drain_reports();
    check_regs(0, 21);
    check_and_clear_status();

    // SPI frames cut by spi_cs_n, each followed by a frame at the least gap
    spi_cut(1'b0, SPACE_REGS, REG_WIN_COL, 32'h0000_0ABC, 36);
    check_reg(REG_WIN_COL);
    spi_cut(1'b1, SPACE_REGS, REG_ID, 32'h0, 40);
    check_reg(REG_ID);
    spi_cut(1'b0, SPACE_MAPS, 0, 32'h0, 10);
    check_maps(0, 2);

    // no port takes a transfer in reset
    reset_low();
    #(RESET_LOW_NS);
    u_spi.check_miso = 1'b1;
    raw_write(SPACE_REGS, REG_WIN_COL, 32'h0000_0555);
    raw_write(SPACE_MAPS, map_address(1, 1, 0), 32'hDEAD_BEEF);
    spi_read(SPACE_REGS, REG_ID, 1, got);
    if (got[0] != 0)
      fail($sformatf("ID read in reset gives %h", got[0]));
    send_ignored_frame();
    reset_release(1'b1);
    check_regs(0, 21);
    check_maps(map_address(1, 1, 0), 1);
    small_setup();
    reg_write(REG_CTRL, 32'h3);
    wait_for_writes();
    send_ignored_frame();
    check_reg(REG_WINDOW_COUNT);
    reg_write(REG_CTRL, 32'h1);
    small_window(5);
    drain_reports();

    // least lengths: rst_n alone, PIX_RESET alone, then both at once
    chip_reset(RESET_LOW_NS);
    check_regs(0, 21);
    small_setup();
    small_window(6);
    drain_reports();
    reg_write(REG_CTRL, 32'h3);
    reg_write(REG_CTRL, 32'h1);
    small_window(7);
    drain_reports();
    reg_write(REG_CTRL, 32'h3);
    reset_low();
    #(RESET_LOW_NS);
    reset_release(1'b1);
    check_regs(0, 21);
    small_setup();
    small_window(8);
    drain_reports();

    // reset asserted across the SPI handshake of a map write: old or new word
    for (int i = 0; i < 12; i++) begin
      int a;
      bit [31:0] old_words [$];
      bit [31:0] new_words [$];
      a = map_address(3, 2, 0) + 2 * i;
      spi_read(SPACE_MAPS, a - 1, 3, old_words);
      words = '{32'h5A00_0000 | (i << 8) | i};
      reg_write(REG_WIN_ROW, 32'h0000_0042);
      raw_write(SPACE_MAPS, a, words[0]);
      #(real'(i) * 19.0);
      reset_low();
      #(RESET_LOW_NS);
      reset_release(1'b1, RESET_TO_SPI_NS + 2.5 * i);
      spi_read(SPACE_MAPS, a - 1, 3, new_words);
      if (new_words[0] != old_words[0] || new_words[2] != old_words[2])
        fail($sformatf("map neighbours of %04h changed: %h %h to %h %h", a, old_words[0], old_words[2], new_words[0],
                       new_words[2]));
      if (new_words[1] != old_words[1] && new_words[1] != words[0])
        fail($sformatf("map %04h reads %h after a reset %0d ns into its write", a, new_words[1], 20 + 19 * i));
      model_write(SPACE_MAPS, a, new_words[1]);
      check_reg(REG_WIN_ROW);
    end

    // pixel path reset released at every phase, each followed by a window
    small_setup();
    small_window(9);
    for (int i = 0; i < 8; i++) begin
      few_spots(120, 2, 10 + i);
      fork
        send_ignored_frame();
        begin
          wait (u_sensor.window_row == 1);
          #(real'(i) * 1.7 + real'(i) * pix_period);
          reg_write(REG_CTRL, 32'h3);
          rows_done = u_sensor.window_row;
          if (rows_done < 2)
            fail($sformatf("pixel path reset landed in window row %0d", rows_done));
          #(real'(i) * 1.3);
          reg_write(REG_CTRL, 32'h1);
        end
      join
      model.abort_window(rows_done);
      small_window(20 + i);
    end
    drain_reports();
    check_and_clear_status();

    // rst_n released at every phase of the pixel clock
    for (int i = 0; i < 4; i++) begin
      reset_low();
      #(RESET_LOW_NS + real'(i) * 3.1);
      reset_release(1'b1);
      load_table(120, 4);
      small_setup();
      small_window(30 + i);
      drain_reports();
    end
    check_regs(0, 21);
    finish_run();
  endtask

  // pixreset: pixel path reset at window row 30

  task automatic test_pixreset();
    real row_ns;
    start_chip();
    setup_window(3, 2, 32, 40, 120);
    row_ns = (3 + 32 + u_sensor.right_margin + u_sensor.line_gap) * pix_period;

    for (int w = 0; w < 2; w++) begin
      blob_scene(120, 2, 26);
      scn.rect(30, 1, 30, 30, 2000);
      send_window();
    end
    drain_reports();

    // reset while row 30 enters, released while pix_fval is still high
    blob_scene(120, 2, 26);
    scn.rect(30, 1, 30, 30, 2000);
    fork
      send_ignored_frame();
      begin
        real frame_ns;
        wait (u_sensor.window_row == 26);
        frame_ns = u_spi.lead_ns + 47 * 2 * u_spi.half_ns + u_spi.lag_ns;
        #(4.0 * row_ns + 0.3 * row_ns - frame_ns);
        reg_write(REG_CTRL, 32'h3);
        if (u_sensor.window_row != 30)
          fail($sformatf("pixel path reset landed in row %0d", u_sensor.window_row));
        reg_write(REG_CTRL, 32'h1);
        if (!pix_fval)
          fail("pix_fval low when the pixel path reset ended");
      end
    join
    model.abort_window_with_pixels(scn.px, 30);
    perf_exact = 1'b0;

    // finished tile rows hold the window's new words, the others their old ones
    if (unknown_tiles() != 0)
      fail($sformatf("model does not know %0d tiles after the abort at row 30", unknown_tiles()));
    check_table();
    check_regs(0, 21);
    check_and_clear_status();

    // the next full frame is processed normally
    for (int w = 0; w < 2; w++) begin
      blob_scene(120, 2 + w, 26);
      scn.rect(30, 1, 30, 30, 2000);
      send_window();
    end
    drain_reports();
    check_last_records();
    check_regs(0, 21);
    finish_run();
  endtask

  // bist: pass, fail with BIST_INVERT, and the chip working afterwards

  task automatic run_bist(input bit invert);
    realtime start;
    bist_allowed = 1'b1;
    reg_write(REG_CTRL, invert ? 32'h24 : 32'h04);
    start = $realtime;
    #(WRITE_EFFECT_NS);
    if (bist_done !== 1'b0)
      fail("bist_done still high after the start");
    check_reg(REG_ID);
    fork
      wait (bist_done === 1'b1);
      #(200000.0);
    join_any
    disable fork;
    if (bist_done !== 1'b1)
      fail("bist_done did not rise");
    else if ($realtime - start > 10240.0 * clk_period + 8.0 * clk_period + WRITE_EFFECT_NS + 50.0)
      fail($sformatf("BIST took %0.0f ns", $realtime - start));
    if (bist_fail !== invert)
      fail($sformatf("bist_fail %b with BIST_INVERT %b", bist_fail, invert));
    model.bist_finished(invert ? 11'h7FF : 11'h000);
    check_regs(0, 21);
    check_irq();
  endtask

  task automatic test_bist();
    bit [31:0] got [$];
    start_chip();
    reg_write(REG_IRQ_MASK, 32'h02);
    run_bist(1'b0);
    if (irq !== 1'b1)
      fail("irq low after BIST with its enable set");
    run_bist(1'b1);
    run_bist(1'b0);

    // BIST_START is ignored while RUN is 1
    reg_write(REG_CTRL, 32'h05);
    #(WRITE_EFFECT_NS + 100.0);
    if (bist_done !== 1'b1)
      fail("BIST_START taken while RUN is 1");
    reg_write(REG_CTRL, 32'h0);
    model.write_reg(REG_CTRL, 32'h0);
    model.bist_finished(11'h000);
    check_regs(0, 21);
    reg_write(REG_IRQ_MASK, 32'h0);
    #(WRITE_EFFECT_NS + 20.0);
    if (irq !== 1'b0)
      fail("irq high with its enables cleared");

    // every macro holds 0 afterwards, so maps and table are loaded again
    foreach (map_written[a])
      model.write_map(a, 32'h0);
    for (int t = 0; t < TILES; t++)
      model.write_table(t, 32'h0);
    spi_read(SPACE_MAPS, map_address(5, 5, 1), 2, got);
    if (got[0] != 0 || got[1] != 0)
      fail($sformatf("map words after BIST read %h %h", got[0], got[1]));
    setup_window(4, 2, 32, 16, 120);
    for (int w = 0; w < 2; w++) begin
      few_spots(120, 3, w);
      send_window();
    end
    drain_reports();
    check_last_records();
    finish_run();
  endtask

  initial begin
    $timeformat(-9, 1, " ns", 0);
    model = new();
    scn = new(32'(seed) * 32'd2654435761 + 32'd7);
    u_spi.half_ns = SPI_HALF_NS;
    u_spi.lead_ns = SPI_HALF_NS;
    u_spi.lag_ns = SPI_HALF_NS;
    u_spi.idle_ns = CS_HIGH_NS;
    u_sensor.frame_gap = WINDOW_GAP_CYCLES;
    void'($value$plusargs("test=%s", test_name));
    verbose = $test$plusargs("verbose");
    case (test_name)
      "workload": watchdog_us = 20000.0;
      "background", "bigspot": watchdog_us = 10000.0;
      default: watchdog_us = 6000.0;
    endcase
    void'($value$plusargs("watchdog_us=%f", watchdog_us));
    $display("run %s seed %0d", test_name, seed);
    case (test_name)
      "workload": test_workload();
      "spi": test_spi();
      "windows": test_windows();
      "background": test_background();
      "tracks": test_tracks();
      "bigspot": test_bigspot();
      "readout": test_readout();
      "resets": test_resets();
      "pixreset": test_pixreset();
      "bist": test_bist();
      default: begin
        fail($sformatf("unknown test %s", test_name));
        finish_run();
      end
    endcase
  end

endmodule
