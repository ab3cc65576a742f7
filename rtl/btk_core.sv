// Serles-BTK core: the pixel pipeline, tracking, host port, BIST and the 11 SRAMs.
// Every unit runs on the group clock of its region, and every SRAM sits beside
// its BIST collar. The scan chains are stitched in the layout, so scan_out is
// tied low here.
module btk_core
  import btk_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  // sensor
  input  logic        pix_clk,
  input  logic        pix_fval,
  input  logic        pix_lval,
  input  logic [11:0] pix_data,

  // host
  input  logic        spi_sck,
  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  output logic        spi_miso,
  output logic        spi_miso_en,

  // reports
  output logic        rpt_clk,
  output logic        rpt_valid,
  output logic [15:0] rpt_data,
  output logic        irq,

  // test
  input  logic        test_mode,
  input  logic        scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0]  scan_out,
  output logic        bist_done,
  output logic        bist_fail
);

  // clocks and resets
  logic clk_g0;
  logic clk_g1;
  logic clk_g2;
  logic clk_g3;
  logic pix_clk_g;
  logic spi_clk_g;
  logic rst_core_n;
  logic rst_pix_n;
  logic rst_spi_n;
  logic rst_spi_toggle_n;
  logic spi_ready;

  // SPI bus and clients
  logic        bus_req;
  logic        bus_write;
  logic [1:0]  bus_space;
  logic [12:0] bus_addr;
  logic [31:0] bus_wdata;
  logic        bus_ack;
  logic [31:0] bus_rdata;
  logic        map_req;
  logic        map_write;
  logic [12:0] map_addr;
  logic [31:0] map_wdata;
  logic        map_ack;
  logic [31:0] map_rdata;
  logic        rec_req;
  logic [9:0]  rec_addr;
  logic        rec_ack;
  logic [31:0] rec_rdata;
  logic        tab_req;
  logic        tab_write;
  logic [7:0]  tab_addr;
  logic [31:0] tab_wdata;
  logic        tab_ack;
  logic [31:0] tab_rdata;

  // registers
  logic        port_run;
  logic        pix_path_reset;
  logic        bist_start;
  logic        bist_invert;
  logic        reseed;
  logic        track_clear;
  logic [11:0] win_col;
  logic [11:0] win_row;
  logic [4:0]  win_width;
  logic [2:0]  win_height;
  logic        win_toggle;
  logic        win_commit;
  logic [5:0]  k;
  logic [2:0]  bg_rate;
  logic [13:0] dev_floor;
  logic [12:0] size_min;
  logic [12:0] size_max;
  logic [15:0] gate;
  logic [7:0]  alpha;
  logic [7:0]  beta;
  logic [3:0]  max_misses;
  logic        perf_pixel;
  logic        perf_fifo_busy;

  // pixel stream
  logic        px_valid;
  logic [11:0] px_data;
  logic        px_sow;
  logic        px_eol;
  logic        px_eow;
  logic        px_last_row;
  logic        px_abort;

  // corrected stream
  logic        cp_valid;
  logic [11:0] cp_value;
  logic [7:0]  cp_col;
  logic [5:0]  cp_row;
  logic        cp_sow;
  logic        cp_eol;
  logic        cp_eow;
  logic        cp_last_row;

  // centre stream
  logic        sf_valid;
  logic [15:0] sf_sum;
  logic [11:0] sf_value;
  logic [7:0]  sf_col;
  logic [5:0]  sf_row;
  logic        sf_first;
  logic        sf_eol;
  logic        sf_eow;

  // label input
  logic        bg_valid;
  logic        bg_fg;
  logic [11:0] bg_weight;
  logic [7:0]  bg_col;
  logic [5:0]  bg_row;
  logic        bg_first;
  logic        bg_eol;
  logic        bg_eow;

  // labeled pixels
  logic                                lb_valid;
  logic                                lb_fg;
  logic [LABEL_BITS-1:0]               lb_label;
  logic                                lb_drop;
  logic                                lb_run_new;
  logic                                lb_run_start;
  logic                                lb_run_end;
  logic [PIXEL_BITS-1:0]               lb_weight;
  logic [COL_BITS-1:0]                 lb_col;
  logic [ROW_BITS-1:0]                 lb_row;
  logic                                lb_eow;
  logic [N_LABELS-1:0][LABEL_BITS-1:0] eq_table;
  logic [7:0]                          label_count;
  logic                                lb_overflow;
  logic                                lb_window_active;
  logic                                lb_dropped;

  // readout
  logic                  readout_busy;
  logic                  readable_half;
  logic                  moments_done;
  logic                  ro_req;
  logic                  ro_write;
  logic [LABEL_BITS-1:0] ro_label;
  logic [REC_BITS-1:0]   ro_wdata;
  logic                  ro_grant;
  logic [REC_BITS-1:0]   ro_rdata;
  logic [27:0]           last_labels;

  // spots
  logic                       sp_valid;
  logic [REC_COUNT_BITS-1:0]  sp_count;
  logic                       sp_sat;
  logic [REC_WEIGHT_BITS-1:0] sp_weight;
  logic [REC_MX_BITS-1:0]     sp_mx;
  logic [REC_MY_BITS-1:0]     sp_my;
  logic                       sp_end;
  logic [7:0]                 sp_roots;
  logic                       sp_overflow;

  // tracks
  logic        tr_done;
  logic [3:0]  tr_sel;
  logic        tr_active;
  logic        tr_new;
  logic        tr_coast;
  logic [3:0]  tr_misses;
  logic [15:0] tr_x;
  logic [15:0] tr_y;
  logic [15:0] tr_vx;
  logic [15:0] tr_vy;
  logic [12:0] tr_count;
  logic [7:0]  tr_spots;
  logic        tr_overflow;
  logic        tr_saturated;
  logic [11:0] tr_window;
  logic        rpt_busy;
  logic        rpt_first_word;
  logic        report_sent;

  // SRAM functional ports
  logic [3:0]       map_sram_men;
  logic             map_sram_wen;
  logic             map_sram_ren;
  logic [9:0]       map_sram_addr;
  logic [63:0]      map_sram_din;
  logic [63:0]      map_sram_bm;
  logic [3:0][63:0] map_sram_dout;
  logic             linebuf_a_men;
  logic             linebuf_a_wen;
  logic [7:0]       linebuf_a_addr;
  logic [31:0]      linebuf_a_din;
  logic [31:0]      linebuf_a_bm;
  logic             linebuf_b_men;
  logic             linebuf_b_ren;
  logic [7:0]       linebuf_b_addr;
  logic [31:0]      linebuf_b_dout;
  logic             bgtable_men;
  logic             bgtable_wen;
  logic             bgtable_ren;
  logic [7:0]       bgtable_addr;
  logic [31:0]      bgtable_din;
  logic [31:0]      bgtable_bm;
  logic [31:0]      bgtable_dout;
  logic             labelrow_a_men;
  logic             labelrow_a_wen;
  logic [7:0]       labelrow_a_addr;
  logic [15:0]      labelrow_a_din;
  logic [15:0]      labelrow_a_bm;
  logic             labelrow_b_men;
  logic             labelrow_b_ren;
  logic [7:0]       labelrow_b_addr;
  logic [15:0]      labelrow_b_dout;
  logic [3:0]       moment_men;
  logic [3:0]       moment_wen;
  logic [3:0]       moment_ren;
  logic [7:0]       moment_addr;
  logic [REC_BITS-1:0] moment_din;
  logic [REC_BITS-1:0] moment_bm;
  logic [REC_BITS-1:0] moment_dout;

  // BIST
  logic        bist_en;
  logic        bist_clear;
  logic        bist_men;
  logic        bist_wen;
  logic        bist_ren;
  logic [9:0]  bist_addr;
  logic        bist_data;
  logic        bist_expect;
  logic [10:0] bist_flags;

  assign scan_out = 4'b0000;

  // test control
  test_ctrl u_test_ctrl (
    .clk              (clk),
    .rst_n            (rst_n),
    .pix_clk          (pix_clk),
    .spi_sck          (spi_sck),
    .spi_cs_n         (spi_cs_n),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .pix_path_reset   (pix_path_reset),
    .clk_g0           (clk_g0),
    .clk_g1           (clk_g1),
    .clk_g2           (clk_g2),
    .clk_g3           (clk_g3),
    .pix_clk_g        (pix_clk_g),
    .spi_clk_g        (spi_clk_g),
    .rst_core_n       (rst_core_n),
    .rst_pix_n        (rst_pix_n),
    .rst_spi_n        (rst_spi_n),
    .rst_spi_toggle_n (rst_spi_toggle_n),
    .spi_ready        (spi_ready)
  );

  // host port and registers
  spi_slave u_spi_slave (
    .spi_clk      (spi_clk_g),
    .spi_rst_n    (rst_spi_n),
    .toggle_rst_n (rst_spi_toggle_n),
    .spi_cs_n     (spi_cs_n),
    .spi_mosi     (spi_mosi),
    .spi_miso     (spi_miso),
    .spi_miso_en  (spi_miso_en),
    .clk          (clk_g3),
    .rst_n        (rst_core_n),
    .scan_en      (scan_en),
    .spi_ready    (spi_ready),
    .bus_req      (bus_req),
    .bus_write    (bus_write),
    .bus_space    (bus_space),
    .bus_addr     (bus_addr),
    .bus_wdata    (bus_wdata),
    .bus_ack      (bus_ack),
    .bus_rdata    (bus_rdata)
  );

  regfile u_regfile (
    .clk                (clk_g3),
    .rst_n              (rst_core_n),
    .scan_en            (scan_en),
    .bus_req            (bus_req),
    .bus_write          (bus_write),
    .bus_space          (bus_space),
    .bus_addr           (bus_addr),
    .bus_wdata          (bus_wdata),
    .bus_ack            (bus_ack),
    .bus_rdata          (bus_rdata),
    .map_req            (map_req),
    .map_write          (map_write),
    .map_addr           (map_addr),
    .map_wdata          (map_wdata),
    .map_ack            (map_ack),
    .map_rdata          (map_rdata),
    .rec_req            (rec_req),
    .rec_addr           (rec_addr),
    .rec_ack            (rec_ack),
    .rec_rdata          (rec_rdata),
    .tab_req            (tab_req),
    .tab_write          (tab_write),
    .tab_addr           (tab_addr),
    .tab_wdata          (tab_wdata),
    .tab_ack            (tab_ack),
    .tab_rdata          (tab_rdata),
    .port_run           (port_run),
    .pix_path_reset     (pix_path_reset),
    .bist_start         (bist_start),
    .bist_invert        (bist_invert),
    .reseed             (reseed),
    .track_clear        (track_clear),
    .win_col            (win_col),
    .win_row            (win_row),
    .win_width          (win_width),
    .win_height         (win_height),
    .win_toggle         (win_toggle),
    .win_commit         (win_commit),
    .k                  (k),
    .bg_rate            (bg_rate),
    .dev_floor          (dev_floor),
    .size_min           (size_min),
    .size_max           (size_max),
    .gate               (gate),
    .alpha              (alpha),
    .beta               (beta),
    .max_misses         (max_misses),
    .window_busy        (lb_window_active | readout_busy),
    .bist_en            (bist_en),
    .bist_done          (bist_done),
    .bist_fail          (bist_fail),
    .window_dropped     (lb_dropped),
    .label_overflow     (sp_end & sp_overflow),
    .spot_saturated     (sp_valid & sp_sat),
    .pixel_window_start (px_valid & px_sow),
    .pixel_window_end   (px_valid & px_eow),
    .pixel_abort        (px_abort),
    .window_complete    (lb_eow | lb_dropped),
    .report_sent        (report_sent),
    .window_done        (report_sent),
    .last_labels        (last_labels[7:0]),
    .last_spots         (last_labels[15:8]),
    .last_window        (last_labels[27:16]),
    .bist_flags         (bist_flags),
    .perf_pixel         (perf_pixel),
    .perf_fifo          (perf_fifo_busy),
    .irq                (irq)
  );

  // front end, group 0
  pix_port u_pix_port (
    .pix_clk        (pix_clk_g),
    .pix_rst_n      (rst_pix_n),
    .pix_data       (pix_data),
    .pix_fval       (pix_fval),
    .pix_lval       (pix_lval),
    .clk            (clk_g0),
    .rst_n          (rst_core_n),
    .abort          (pix_path_reset),
    .win_col        (win_col),
    .win_row        (win_row),
    .win_cols       (win_width),
    .win_rows       (win_height),
    .run            (port_run),
    .win_toggle     (win_toggle),
    .px_valid       (px_valid),
    .px_data        (px_data),
    .px_sow         (px_sow),
    .px_eol         (px_eol),
    .px_eow         (px_eow),
    .px_last_row    (px_last_row),
    .px_abort       (px_abort),
    .perf_pixel     (perf_pixel),
    .perf_fifo_busy (perf_fifo_busy)
  );

  correction u_correction (
    .clk           (clk_g0),
    .rst_n         (rst_core_n),
    .scan_en       (scan_en),
    .abort         (px_abort),
    .px_valid      (px_valid),
    .px_data       (px_data),
    .px_sow        (px_sow),
    .px_eol        (px_eol),
    .px_eow        (px_eow),
    .px_last_row   (px_last_row),
    .cp_valid      (cp_valid),
    .cp_value      (cp_value),
    .cp_col        (cp_col),
    .cp_row        (cp_row),
    .cp_sow        (cp_sow),
    .cp_eol        (cp_eol),
    .cp_eow        (cp_eow),
    .cp_last_row   (cp_last_row),
    .map_req       (map_req),
    .map_write     (map_write),
    .map_addr      (map_addr),
    .map_wdata     (map_wdata),
    .map_ack       (map_ack),
    .map_rdata     (map_rdata),
    .map_sram_men  (map_sram_men),
    .map_sram_wen  (map_sram_wen),
    .map_sram_ren  (map_sram_ren),
    .map_sram_addr (map_sram_addr),
    .map_sram_din  (map_sram_din),
    .map_sram_bm   (map_sram_bm),
    .map_sram_dout (map_sram_dout)
  );

  spot_filter u_spot_filter (
    .clk            (clk_g0),
    .rst_n          (rst_core_n),
    .scan_en        (scan_en),
    .abort          (px_abort),
    .cp_valid       (cp_valid),
    .cp_value       (cp_value),
    .cp_col         (cp_col),
    .cp_row         (cp_row),
    .cp_eol         (cp_eol),
    .cp_eow         (cp_eow),
    .sf_valid       (sf_valid),
    .sf_sum         (sf_sum),
    .sf_value       (sf_value),
    .sf_col         (sf_col),
    .sf_row         (sf_row),
    .sf_first       (sf_first),
    .sf_eol         (sf_eol),
    .sf_eow         (sf_eow),
    .linebuf_a_men  (linebuf_a_men),
    .linebuf_a_wen  (linebuf_a_wen),
    .linebuf_a_addr (linebuf_a_addr),
    .linebuf_a_din  (linebuf_a_din),
    .linebuf_a_bm   (linebuf_a_bm),
    .linebuf_b_men  (linebuf_b_men),
    .linebuf_b_ren  (linebuf_b_ren),
    .linebuf_b_addr (linebuf_b_addr),
    .linebuf_b_dout (linebuf_b_dout)
  );

  background u_background (
    .clk          (clk_g0),
    .rst_n        (rst_core_n),
    .scan_en      (scan_en),
    .abort        (px_abort),
    .k            (k),
    .bg_rate      (bg_rate),
    .dev_floor    (dev_floor),
    .win_commit   (win_commit),
    .reseed       (reseed),
    .cp_valid     (cp_valid),
    .cp_value     (cp_value),
    .cp_col       (cp_col),
    .cp_row       (cp_row),
    .cp_sow       (cp_sow),
    .cp_eow       (cp_eow),
    .cp_last_row  (cp_last_row),
    .sf_valid     (sf_valid),
    .sf_sum       (sf_sum),
    .sf_value     (sf_value),
    .sf_col       (sf_col),
    .sf_row       (sf_row),
    .sf_first     (sf_first),
    .sf_eol       (sf_eol),
    .sf_eow       (sf_eow),
    .bg_valid     (bg_valid),
    .bg_fg        (bg_fg),
    .bg_weight    (bg_weight),
    .bg_col       (bg_col),
    .bg_row       (bg_row),
    .bg_first     (bg_first),
    .bg_eol       (bg_eol),
    .bg_eow       (bg_eow),
    .tab_req      (tab_req),
    .tab_write    (tab_write),
    .tab_addr     (tab_addr),
    .tab_wdata    (tab_wdata),
    .tab_ack      (tab_ack),
    .tab_rdata    (tab_rdata),
    .bgtable_men  (bgtable_men),
    .bgtable_wen  (bgtable_wen),
    .bgtable_ren  (bgtable_ren),
    .bgtable_addr (bgtable_addr),
    .bgtable_din  (bgtable_din),
    .bgtable_bm   (bgtable_bm),
    .bgtable_dout (bgtable_dout)
  );

  // labels and moments, group 1
  labeler u_labeler (
    .clk              (clk_g1),
    .rst_n            (rst_core_n),
    .scan_en          (scan_en),
    .abort            (px_abort),
    .bg_valid         (bg_valid),
    .bg_fg            (bg_fg),
    .bg_weight        (bg_weight),
    .bg_col           (bg_col),
    .bg_row           (bg_row),
    .bg_first         (bg_first),
    .bg_eol           (bg_eol),
    .bg_eow           (bg_eow),
    .readout_busy     (readout_busy),
    .labelrow_a_men   (labelrow_a_men),
    .labelrow_a_wen   (labelrow_a_wen),
    .labelrow_a_addr  (labelrow_a_addr),
    .labelrow_a_din   (labelrow_a_din),
    .labelrow_a_bm    (labelrow_a_bm),
    .labelrow_b_men   (labelrow_b_men),
    .labelrow_b_ren   (labelrow_b_ren),
    .labelrow_b_addr  (labelrow_b_addr),
    .labelrow_b_dout  (labelrow_b_dout),
    .lb_valid         (lb_valid),
    .lb_fg            (lb_fg),
    .lb_label         (lb_label),
    .lb_drop          (lb_drop),
    .lb_run_new       (lb_run_new),
    .lb_run_start     (lb_run_start),
    .lb_run_end       (lb_run_end),
    .lb_weight        (lb_weight),
    .lb_col           (lb_col),
    .lb_row           (lb_row),
    .lb_eow           (lb_eow),
    .eq_table         (eq_table),
    .label_count      (label_count),
    .lb_overflow      (lb_overflow),
    .lb_window_active (lb_window_active),
    .lb_dropped       (lb_dropped)
  );

  moments u_moments (
    .clk           (clk_g1),
    .rst_n         (rst_core_n),
    .scan_en       (scan_en),
    .lb_valid      (lb_valid),
    .lb_fg         (lb_fg),
    .lb_label      (lb_label),
    .lb_drop       (lb_drop),
    .lb_run_new    (lb_run_new),
    .lb_run_start  (lb_run_start),
    .lb_run_end    (lb_run_end),
    .lb_weight     (lb_weight),
    .lb_col        (lb_col),
    .lb_row        (lb_row),
    .lb_eow        (lb_eow),
    .readable_half (readable_half),
    .moments_done  (moments_done),
    .rec_req       (rec_req),
    .rec_write     (1'b0),
    .rec_addr      (rec_addr),
    .rec_ack       (rec_ack),
    .rec_rdata     (rec_rdata),
    .ro_req        (ro_req),
    .ro_write      (ro_write),
    .ro_label      (ro_label),
    .ro_wdata      (ro_wdata),
    .ro_grant      (ro_grant),
    .ro_rdata      (ro_rdata),
    .moment_men    (moment_men),
    .moment_wen    (moment_wen),
    .moment_ren    (moment_ren),
    .moment_addr   (moment_addr),
    .moment_din    (moment_din),
    .moment_bm     (moment_bm),
    .moment_dout   (moment_dout)
  );

  readout u_readout (
    .clk            (clk_g1),
    .rst_n          (rst_core_n),
    .scan_en        (scan_en),
    .eq_table       (eq_table),
    .label_count    (label_count),
    .lb_overflow    (lb_overflow),
    .window_end     (lb_eow),
    .moments_done   (moments_done),
    .rpt_first_word (rpt_first_word),
    .rpt_busy       (rpt_busy),
    .window_number  (tr_window),
    .readout_busy   (readout_busy),
    .ro_req         (ro_req),
    .ro_write       (ro_write),
    .ro_label       (ro_label),
    .ro_wdata       (ro_wdata),
    .ro_grant       (ro_grant),
    .ro_rdata       (ro_rdata),
    .sp_valid       (sp_valid),
    .sp_count       (sp_count),
    .sp_sat         (sp_sat),
    .sp_weight      (sp_weight),
    .sp_mx          (sp_mx),
    .sp_my          (sp_my),
    .sp_end         (sp_end),
    .sp_roots       (sp_roots),
    .sp_overflow    (sp_overflow),
    .readable_half  (readable_half),
    .last_labels    (last_labels)
  );

  // tracks, groups 2 and 3
  track_unit u_track_unit (
    .clk_a        (clk_g2),
    .clk_b        (clk_g3),
    .rst_n        (rst_core_n),
    .scan_en      (scan_en),
    .sp_valid     (sp_valid),
    .sp_count     (sp_count),
    .sp_sat       (sp_sat),
    .sp_weight    (sp_weight),
    .sp_mx        (sp_mx),
    .sp_my        (sp_my),
    .sp_end       (sp_end),
    .sp_roots     (sp_roots),
    .sp_overflow  (sp_overflow),
    .size_min     (size_min),
    .size_max     (size_max),
    .gate         (gate),
    .alpha        (alpha),
    .beta         (beta),
    .max_misses   (max_misses),
    .track_clear  (track_clear),
    .rpt_busy     (rpt_busy),
    .tr_done      (tr_done),
    .tr_sel       (tr_sel),
    .tr_active    (tr_active),
    .tr_new       (tr_new),
    .tr_coast     (tr_coast),
    .tr_misses    (tr_misses),
    .tr_x         (tr_x),
    .tr_y         (tr_y),
    .tr_vx        (tr_vx),
    .tr_vy        (tr_vy),
    .tr_count     (tr_count),
    .tr_spots     (tr_spots),
    .tr_overflow  (tr_overflow),
    .tr_saturated (tr_saturated),
    .tr_window    (tr_window)
  );

  report u_report (
    .clk            (clk_g3),
    .rst_n          (rst_core_n),
    .tr_done        (tr_done),
    .tr_sel         (tr_sel),
    .tr_active      (tr_active),
    .tr_new         (tr_new),
    .tr_coast       (tr_coast),
    .tr_misses      (tr_misses),
    .tr_x           (tr_x),
    .tr_y           (tr_y),
    .tr_vx          (tr_vx),
    .tr_vy          (tr_vy),
    .tr_count       (tr_count),
    .tr_spots       (tr_spots),
    .tr_overflow    (tr_overflow),
    .tr_saturated   (tr_saturated),
    .tr_window      (tr_window),
    .rpt_busy       (rpt_busy),
    .rpt_first_word (rpt_first_word),
    .report_sent    (report_sent),
    .rpt_clk        (rpt_clk),
    .rpt_data       (rpt_data),
    .rpt_valid      (rpt_valid)
  );

  // BIST sequencer
  bist_seq #(.MACROS(11)) u_bist_seq (
    .clk         (clk_g3),
    .rst_n       (rst_core_n),
    .scan_en     (scan_en),
    .start       (bist_start),
    .invert      (bist_invert),
    .bist_en     (bist_en),
    .bist_clear  (bist_clear),
    .bist_men    (bist_men),
    .bist_wen    (bist_wen),
    .bist_ren    (bist_ren),
    .bist_addr   (bist_addr),
    .bist_data   (bist_data),
    .bist_expect (bist_expect),
    .fail_flags  (bist_flags),
    .bist_done   (bist_done),
    .bist_fail   (bist_fail)
  );

  // collar outputs toward the SRAMs
  logic             map0_bist_en;
  logic             map0_bist_men;
  logic             map0_bist_wen;
  logic             map0_bist_ren;
  logic [9:0]       map0_bist_addr;
  logic [63:0]      map0_bist_din;
  logic             map1_bist_en;
  logic             map1_bist_men;
  logic             map1_bist_wen;
  logic             map1_bist_ren;
  logic [9:0]       map1_bist_addr;
  logic [63:0]      map1_bist_din;
  logic             map2_bist_en;
  logic             map2_bist_men;
  logic             map2_bist_wen;
  logic             map2_bist_ren;
  logic [9:0]       map2_bist_addr;
  logic [63:0]      map2_bist_din;
  logic             map3_bist_en;
  logic             map3_bist_men;
  logic             map3_bist_wen;
  logic             map3_bist_ren;
  logic [9:0]       map3_bist_addr;
  logic [63:0]      map3_bist_din;
  logic             linebuf_bist_en;
  logic             linebuf_bist_men;
  logic             linebuf_bist_wen;
  logic             linebuf_bist_ren;
  logic [7:0]       linebuf_bist_addr;
  logic [31:0]      linebuf_bist_din;
  logic             bgtable_bist_en;
  logic             bgtable_bist_men;
  logic             bgtable_bist_wen;
  logic             bgtable_bist_ren;
  logic [7:0]       bgtable_bist_addr;
  logic [31:0]      bgtable_bist_din;
  logic             labelrow_bist_en;
  logic             labelrow_bist_men;
  logic             labelrow_bist_wen;
  logic             labelrow_bist_ren;
  logic [7:0]       labelrow_bist_addr;
  logic [15:0]      labelrow_bist_din;
  logic             moment0_bist_en;
  logic             moment0_bist_men;
  logic             moment0_bist_wen;
  logic             moment0_bist_ren;
  logic [7:0]       moment0_bist_addr;
  logic [63:0]      moment0_bist_din;
  logic             moment1_bist_en;
  logic             moment1_bist_men;
  logic             moment1_bist_wen;
  logic             moment1_bist_ren;
  logic [7:0]       moment1_bist_addr;
  logic [63:0]      moment1_bist_din;
  logic             moment2_bist_en;
  logic             moment2_bist_men;
  logic             moment2_bist_wen;
  logic             moment2_bist_ren;
  logic [7:0]       moment2_bist_addr;
  logic [63:0]      moment2_bist_din;
  logic             moment3_bist_en;
  logic             moment3_bist_men;
  logic             moment3_bist_wen;
  logic             moment3_bist_ren;
  logic [7:0]       moment3_bist_addr;
  logic [63:0]      moment3_bist_din;

  // maps
  bist_collar #(.WORDS(1024), .BITS(64)) u_map0_collar (
    .clk            (clk_g3),
    .rst_n          (rst_core_n),
    .scan_en        (scan_en),
    .bist_en        (bist_en),
    .bist_clear     (bist_clear),
    .bist_men       (bist_men),
    .bist_wen       (bist_wen),
    .bist_ren       (bist_ren),
    .bist_addr      (bist_addr),
    .bist_data      (bist_data),
    .bist_expect    (bist_expect),
    .sram_bist_en   (map0_bist_en),
    .sram_bist_men  (map0_bist_men),
    .sram_bist_wen  (map0_bist_wen),
    .sram_bist_ren  (map0_bist_ren),
    .sram_bist_addr (map0_bist_addr),
    .sram_bist_din  (map0_bist_din),
    .sram_dout      (map_sram_dout[0]),
    .fail           (bist_flags[0])
  );

  btk_sram_1p #(.WORDS(1024), .BITS(64)) u_map0 (
    .clk       (clk_g0),
    .scan_en   (scan_en),
    .men       (map_sram_men[0]),
    .wen       (map_sram_wen),
    .ren       (map_sram_ren),
    .addr      (map_sram_addr),
    .din       (map_sram_din),
    .bm        (map_sram_bm),
    .dout      (map_sram_dout[0]),
    .bist_en   (map0_bist_en),
    .bist_men  (map0_bist_men),
    .bist_wen  (map0_bist_wen),
    .bist_ren  (map0_bist_ren),
    .bist_addr (map0_bist_addr),
    .bist_din  (map0_bist_din)
  );

  bist_collar #(.WORDS(1024), .BITS(64)) u_map1_collar (
    .clk            (clk_g3),
    .rst_n          (rst_core_n),
    .scan_en        (scan_en),
    .bist_en        (bist_en),
    .bist_clear     (bist_clear),
    .bist_men       (bist_men),
    .bist_wen       (bist_wen),
    .bist_ren       (bist_ren),
    .bist_addr      (bist_addr),
    .bist_data      (bist_data),
    .bist_expect    (bist_expect),
    .sram_bist_en   (map1_bist_en),
    .sram_bist_men  (map1_bist_men),
    .sram_bist_wen  (map1_bist_wen),
    .sram_bist_ren  (map1_bist_ren),
    .sram_bist_addr (map1_bist_addr),
    .sram_bist_din  (map1_bist_din),
    .sram_dout      (map_sram_dout[1]),
    .fail           (bist_flags[1])
  );

  btk_sram_1p #(.WORDS(1024), .BITS(64)) u_map1 (
    .clk       (clk_g0),
    .scan_en   (scan_en),
    .men       (map_sram_men[1]),
    .wen       (map_sram_wen),
    .ren       (map_sram_ren),
    .addr      (map_sram_addr),
    .din       (map_sram_din),
    .bm        (map_sram_bm),
    .dout      (map_sram_dout[1]),
    .bist_en   (map1_bist_en),
    .bist_men  (map1_bist_men),
    .bist_wen  (map1_bist_wen),
    .bist_ren  (map1_bist_ren),
    .bist_addr (map1_bist_addr),
    .bist_din  (map1_bist_din)
  );

  bist_collar #(.WORDS(1024), .BITS(64)) u_map2_collar (
    .clk            (clk_g3),
    .rst_n          (rst_core_n),
    .scan_en        (scan_en),
    .bist_en        (bist_en),
    .bist_clear     (bist_clear),
    .bist_men       (bist_men),
    .bist_wen       (bist_wen),
    .bist_ren       (bist_ren),
    .bist_addr      (bist_addr),
    .bist_data      (bist_data),
    .bist_expect    (bist_expect),
    .sram_bist_en   (map2_bist_en),
    .sram_bist_men  (map2_bist_men),
    .sram_bist_wen  (map2_bist_wen),
    .sram_bist_ren  (map2_bist_ren),
    .sram_bist_addr (map2_bist_addr),
    .sram_bist_din  (map2_bist_din),
    .sram_dout      (map_sram_dout[2]),
    .fail           (bist_flags[2])
  );

  btk_sram_1p #(.WORDS(1024), .BITS(64)) u_map2 (
    .clk       (clk_g0),
    .scan_en   (scan_en),
    .men       (map_sram_men[2]),
    .wen       (map_sram_wen),
    .ren       (map_sram_ren),
    .addr      (map_sram_addr),
    .din       (map_sram_din),
    .bm        (map_sram_bm),
    .dout      (map_sram_dout[2]),
    .bist_en   (map2_bist_en),
    .bist_men  (map2_bist_men),
    .bist_wen  (map2_bist_wen),
    .bist_ren  (map2_bist_ren),
    .bist_addr (map2_bist_addr),
    .bist_din  (map2_bist_din)
  );

  bist_collar #(.WORDS(1024), .BITS(64)) u_map3_collar (
    .clk            (clk_g3),
    .rst_n          (rst_core_n),
    .scan_en        (scan_en),
    .bist_en        (bist_en),
    .bist_clear     (bist_clear),
    .bist_men       (bist_men),
    .bist_wen       (bist_wen),
    .bist_ren       (bist_ren),
    .bist_addr      (bist_addr),
    .bist_data      (bist_data),
    .bist_expect    (bist_expect),
    .sram_bist_en   (map3_bist_en),
    .sram_bist_men  (map3_bist_men),
    .sram_bist_wen  (map3_bist_wen),
    .sram_bist_ren  (map3_bist_ren),
    .sram_bist_addr (map3_bist_addr),
    .sram_bist_din  (map3_bist_din),
    .sram_dout      (map_sram_dout[3]),
    .fail           (bist_flags[3])
  );

  btk_sram_1p #(.WORDS(1024), .BITS(64)) u_map3 (
    .clk       (clk_g0),
    .scan_en   (scan_en),
    .men       (map_sram_men[3]),
    .wen       (map_sram_wen),
    .ren       (map_sram_ren),
    .addr      (map_sram_addr),
    .din       (map_sram_din),
    .bm        (map_sram_bm),
    .dout      (map_sram_dout[3]),
    .bist_en   (map3_bist_en),
    .bist_men  (map3_bist_men),
    .bist_wen  (map3_bist_wen),
    .bist_ren  (map3_bist_ren),
    .bist_addr (map3_bist_addr),
    .bist_din  (map3_bist_din)
  );

  // line buffer
  bist_collar #(.WORDS(256), .BITS(32)) u_linebuf_collar (
    .clk            (clk_g3),
    .rst_n          (rst_core_n),
    .scan_en        (scan_en),
    .bist_en        (bist_en),
    .bist_clear     (bist_clear),
    .bist_men       (bist_men),
    .bist_wen       (bist_wen),
    .bist_ren       (bist_ren),
    .bist_addr      (bist_addr),
    .bist_data      (bist_data),
    .bist_expect    (bist_expect),
    .sram_bist_en   (linebuf_bist_en),
    .sram_bist_men  (linebuf_bist_men),
    .sram_bist_wen  (linebuf_bist_wen),
    .sram_bist_ren  (linebuf_bist_ren),
    .sram_bist_addr (linebuf_bist_addr),
    .sram_bist_din  (linebuf_bist_din),
    .sram_dout      (linebuf_b_dout),
    .fail           (bist_flags[4])
  );

  btk_sram_2p #(.WORDS(256), .BITS(32)) u_linebuf (
    .clk       (clk_g0),
    .scan_en   (scan_en),
    .a_men     (linebuf_a_men),
    .a_wen     (linebuf_a_wen),
    .a_addr    (linebuf_a_addr),
    .a_din     (linebuf_a_din),
    .a_bm      (linebuf_a_bm),
    .b_men     (linebuf_b_men),
    .b_ren     (linebuf_b_ren),
    .b_addr    (linebuf_b_addr),
    .b_dout    (linebuf_b_dout),
    .bist_en   (linebuf_bist_en),
    .bist_men  (linebuf_bist_men),
    .bist_wen  (linebuf_bist_wen),
    .bist_ren  (linebuf_bist_ren),
    .bist_addr (linebuf_bist_addr),
    .bist_din  (linebuf_bist_din)
  );

  // background table
  bist_collar #(.WORDS(256), .BITS(32)) u_bgtable_collar (
    .clk            (clk_g3),
    .rst_n          (rst_core_n),
    .scan_en        (scan_en),
    .bist_en        (bist_en),
    .bist_clear     (bist_clear),
    .bist_men       (bist_men),
    .bist_wen       (bist_wen),
    .bist_ren       (bist_ren),
    .bist_addr      (bist_addr),
    .bist_data      (bist_data),
    .bist_expect    (bist_expect),
    .sram_bist_en   (bgtable_bist_en),
    .sram_bist_men  (bgtable_bist_men),
    .sram_bist_wen  (bgtable_bist_wen),
    .sram_bist_ren  (bgtable_bist_ren),
    .sram_bist_addr (bgtable_bist_addr),
    .sram_bist_din  (bgtable_bist_din),
    .sram_dout      (bgtable_dout),
    .fail           (bist_flags[5])
  );

  btk_sram_1p #(.WORDS(256), .BITS(32)) u_bgtable (
    .clk       (clk_g0),
    .scan_en   (scan_en),
    .men       (bgtable_men),
    .wen       (bgtable_wen),
    .ren       (bgtable_ren),
    .addr      (bgtable_addr),
    .din       (bgtable_din),
    .bm        (bgtable_bm),
    .dout      (bgtable_dout),
    .bist_en   (bgtable_bist_en),
    .bist_men  (bgtable_bist_men),
    .bist_wen  (bgtable_bist_wen),
    .bist_ren  (bgtable_bist_ren),
    .bist_addr (bgtable_bist_addr),
    .bist_din  (bgtable_bist_din)
  );

  // previous-row labels
  bist_collar #(.WORDS(256), .BITS(16)) u_labelrow_collar (
    .clk            (clk_g3),
    .rst_n          (rst_core_n),
    .scan_en        (scan_en),
    .bist_en        (bist_en),
    .bist_clear     (bist_clear),
    .bist_men       (bist_men),
    .bist_wen       (bist_wen),
    .bist_ren       (bist_ren),
    .bist_addr      (bist_addr),
    .bist_data      (bist_data),
    .bist_expect    (bist_expect),
    .sram_bist_en   (labelrow_bist_en),
    .sram_bist_men  (labelrow_bist_men),
    .sram_bist_wen  (labelrow_bist_wen),
    .sram_bist_ren  (labelrow_bist_ren),
    .sram_bist_addr (labelrow_bist_addr),
    .sram_bist_din  (labelrow_bist_din),
    .sram_dout      (labelrow_b_dout),
    .fail           (bist_flags[6])
  );

  btk_sram_2p #(.WORDS(256), .BITS(16)) u_labelrow (
    .clk       (clk_g1),
    .scan_en   (scan_en),
    .a_men     (labelrow_a_men),
    .a_wen     (labelrow_a_wen),
    .a_addr    (labelrow_a_addr),
    .a_din     (labelrow_a_din),
    .a_bm      (labelrow_a_bm),
    .b_men     (labelrow_b_men),
    .b_ren     (labelrow_b_ren),
    .b_addr    (labelrow_b_addr),
    .b_dout    (labelrow_b_dout),
    .bist_en   (labelrow_bist_en),
    .bist_men  (labelrow_bist_men),
    .bist_wen  (labelrow_bist_wen),
    .bist_ren  (labelrow_bist_ren),
    .bist_addr (labelrow_bist_addr),
    .bist_din  (labelrow_bist_din)
  );

  // moment records
  bist_collar #(.WORDS(256), .BITS(64)) u_moment0_collar (
    .clk            (clk_g3),
    .rst_n          (rst_core_n),
    .scan_en        (scan_en),
    .bist_en        (bist_en),
    .bist_clear     (bist_clear),
    .bist_men       (bist_men),
    .bist_wen       (bist_wen),
    .bist_ren       (bist_ren),
    .bist_addr      (bist_addr),
    .bist_data      (bist_data),
    .bist_expect    (bist_expect),
    .sram_bist_en   (moment0_bist_en),
    .sram_bist_men  (moment0_bist_men),
    .sram_bist_wen  (moment0_bist_wen),
    .sram_bist_ren  (moment0_bist_ren),
    .sram_bist_addr (moment0_bist_addr),
    .sram_bist_din  (moment0_bist_din),
    .sram_dout      (moment_dout[63:0]),
    .fail           (bist_flags[7])
  );

  btk_sram_1p #(.WORDS(256), .BITS(64)) u_moment0 (
    .clk       (clk_g1),
    .scan_en   (scan_en),
    .men       (moment_men[0]),
    .wen       (moment_wen[0]),
    .ren       (moment_ren[0]),
    .addr      (moment_addr),
    .din       (moment_din[63:0]),
    .bm        (moment_bm[63:0]),
    .dout      (moment_dout[63:0]),
    .bist_en   (moment0_bist_en),
    .bist_men  (moment0_bist_men),
    .bist_wen  (moment0_bist_wen),
    .bist_ren  (moment0_bist_ren),
    .bist_addr (moment0_bist_addr),
    .bist_din  (moment0_bist_din)
  );

  bist_collar #(.WORDS(256), .BITS(64)) u_moment1_collar (
    .clk            (clk_g3),
    .rst_n          (rst_core_n),
    .scan_en        (scan_en),
    .bist_en        (bist_en),
    .bist_clear     (bist_clear),
    .bist_men       (bist_men),
    .bist_wen       (bist_wen),
    .bist_ren       (bist_ren),
    .bist_addr      (bist_addr),
    .bist_data      (bist_data),
    .bist_expect    (bist_expect),
    .sram_bist_en   (moment1_bist_en),
    .sram_bist_men  (moment1_bist_men),
    .sram_bist_wen  (moment1_bist_wen),
    .sram_bist_ren  (moment1_bist_ren),
    .sram_bist_addr (moment1_bist_addr),
    .sram_bist_din  (moment1_bist_din),
    .sram_dout      (moment_dout[127:64]),
    .fail           (bist_flags[8])
  );

  btk_sram_1p #(.WORDS(256), .BITS(64)) u_moment1 (
    .clk       (clk_g1),
    .scan_en   (scan_en),
    .men       (moment_men[1]),
    .wen       (moment_wen[1]),
    .ren       (moment_ren[1]),
    .addr      (moment_addr),
    .din       (moment_din[127:64]),
    .bm        (moment_bm[127:64]),
    .dout      (moment_dout[127:64]),
    .bist_en   (moment1_bist_en),
    .bist_men  (moment1_bist_men),
    .bist_wen  (moment1_bist_wen),
    .bist_ren  (moment1_bist_ren),
    .bist_addr (moment1_bist_addr),
    .bist_din  (moment1_bist_din)
  );

  bist_collar #(.WORDS(256), .BITS(64)) u_moment2_collar (
    .clk            (clk_g3),
    .rst_n          (rst_core_n),
    .scan_en        (scan_en),
    .bist_en        (bist_en),
    .bist_clear     (bist_clear),
    .bist_men       (bist_men),
    .bist_wen       (bist_wen),
    .bist_ren       (bist_ren),
    .bist_addr      (bist_addr),
    .bist_data      (bist_data),
    .bist_expect    (bist_expect),
    .sram_bist_en   (moment2_bist_en),
    .sram_bist_men  (moment2_bist_men),
    .sram_bist_wen  (moment2_bist_wen),
    .sram_bist_ren  (moment2_bist_ren),
    .sram_bist_addr (moment2_bist_addr),
    .sram_bist_din  (moment2_bist_din),
    .sram_dout      (moment_dout[191:128]),
    .fail           (bist_flags[9])
  );

  btk_sram_1p #(.WORDS(256), .BITS(64)) u_moment2 (
    .clk       (clk_g1),
    .scan_en   (scan_en),
    .men       (moment_men[2]),
    .wen       (moment_wen[2]),
    .ren       (moment_ren[2]),
    .addr      (moment_addr),
    .din       (moment_din[191:128]),
    .bm        (moment_bm[191:128]),
    .dout      (moment_dout[191:128]),
    .bist_en   (moment2_bist_en),
    .bist_men  (moment2_bist_men),
    .bist_wen  (moment2_bist_wen),
    .bist_ren  (moment2_bist_ren),
    .bist_addr (moment2_bist_addr),
    .bist_din  (moment2_bist_din)
  );

  bist_collar #(.WORDS(256), .BITS(64)) u_moment3_collar (
    .clk            (clk_g3),
    .rst_n          (rst_core_n),
    .scan_en        (scan_en),
    .bist_en        (bist_en),
    .bist_clear     (bist_clear),
    .bist_men       (bist_men),
    .bist_wen       (bist_wen),
    .bist_ren       (bist_ren),
    .bist_addr      (bist_addr),
    .bist_data      (bist_data),
    .bist_expect    (bist_expect),
    .sram_bist_en   (moment3_bist_en),
    .sram_bist_men  (moment3_bist_men),
    .sram_bist_wen  (moment3_bist_wen),
    .sram_bist_ren  (moment3_bist_ren),
    .sram_bist_addr (moment3_bist_addr),
    .sram_bist_din  (moment3_bist_din),
    .sram_dout      (moment_dout[255:192]),
    .fail           (bist_flags[10])
  );

  btk_sram_1p #(.WORDS(256), .BITS(64)) u_moment3 (
    .clk       (clk_g1),
    .scan_en   (scan_en),
    .men       (moment_men[3]),
    .wen       (moment_wen[3]),
    .ren       (moment_ren[3]),
    .addr      (moment_addr),
    .din       (moment_din[255:192]),
    .bm        (moment_bm[255:192]),
    .dout      (moment_dout[255:192]),
    .bist_en   (moment3_bist_en),
    .bist_men  (moment3_bist_men),
    .bist_wen  (moment3_bist_wen),
    .bist_ren  (moment3_bist_ren),
    .bist_addr (moment3_bist_addr),
    .bist_din  (moment3_bist_din)
  );

endmodule
