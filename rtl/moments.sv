// Per-run moment sums and label record updates in the moment SRAMs.
//
// A labeled pixel takes two stages (w*x, then the run sums), and at a run end the
// sums wait in a one-entry queue for the next cycle in which the SRAM port is free.
// The record is read in that cycle and written back in the next one with the
// saturating sum formed straight from the SRAM output, so two run ends, which lie
// at least two pixels apart, never contend. The pixel path has the port first,
// then SPI record reads, then the readout passes.
module moments
  import btk_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  input  logic                  lb_valid,
  input  logic                  lb_fg,
  input  logic [LABEL_BITS-1:0] lb_label,
  input  logic                  lb_drop,
  input  logic                  lb_run_new,
  input  logic                  lb_run_start,
  input  logic                  lb_run_end,
  input  logic [PIXEL_BITS-1:0] lb_weight,
  input  logic [COL_BITS-1:0]   lb_col,
  input  logic [ROW_BITS-1:0]   lb_row,
  input  logic                  lb_eow,

  input  logic                  readable_half,
  output logic                  moments_done,

  input  logic                  rec_req,
  input  logic                  rec_write,
  input  logic [9:0]            rec_addr,
  output logic                  rec_ack,
  output logic [31:0]           rec_rdata,

  input  logic                  ro_req,
  input  logic                  ro_write,
  input  logic [LABEL_BITS-1:0] ro_label,
  input  logic [REC_BITS-1:0]   ro_wdata,
  output logic                  ro_grant,
  output logic [REC_BITS-1:0]   ro_rdata,

  output logic [3:0]            moment_men,
  output logic [3:0]            moment_wen,
  output logic [3:0]            moment_ren,
  output logic [7:0]            moment_addr,
  output logic [REC_BITS-1:0]   moment_din,
  output logic [REC_BITS-1:0]   moment_bm,
  input  logic [REC_BITS-1:0]   moment_dout
);

  // run sum widths for a run of at most 254 pixels
  localparam int RUN_COUNT_BITS = 8;
  localparam int RUN_WEIGHT_BITS = 20;
  localparam int RUN_MX_BITS = 28;
  localparam int RUN_MXX_BITS = 36;
  localparam int RUN_MY_BITS = 26;
  localparam int RUN_MYY_BITS = 32;
  localparam int RUN_MXY_BITS = 34;

  // stage 1: weighted column
  logic                         m1_valid;
  logic                         m1_eow;
  logic                         m1_start;
  logic                         m1_end;
  logic                         m1_new;
  logic [LABEL_BITS-1:0]        m1_label;
  logic [COL_BITS-1:0]          m1_x;
  logic [ROW_BITS-1:0]          m1_y;
  logic [PIXEL_BITS-1:0]        m1_weight;
  logic [PIXEL_BITS+COL_BITS-1:0] m1_wx;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      m1_valid <= 1'b0;
      m1_eow <= 1'b0;
    end else begin
      m1_valid <= lb_valid & lb_fg & !lb_drop;
      m1_eow <= lb_valid & lb_eow;
    end
  end

  logic stage1_clk;

  btk_clkgate u_gate_stage1 (
    .clk         (clk),
    .enable      (lb_valid),
    .test_enable (scan_en),
    .gclk        (stage1_clk)
  );

  always_ff @(posedge stage1_clk) begin
    m1_start <= lb_run_start;
    m1_end <= lb_run_end;
    m1_new <= lb_run_new;
    m1_label <= lb_label;
    m1_x <= lb_col;
    m1_y <= lb_row;
    m1_weight <= lb_weight;
    m1_wx <= lb_weight * lb_col;
  end

  // stage 2: run sums
  logic [RUN_COUNT_BITS-1:0]  run_count;
  logic [RUN_WEIGHT_BITS-1:0] run_weight;
  logic [RUN_MX_BITS-1:0]     run_mx;
  logic [RUN_MXX_BITS-1:0]    run_mxx;
  logic [COL_BITS-1:0]        run_xmin;

  logic [RUN_COUNT_BITS-1:0]  count_next;
  logic [RUN_WEIGHT_BITS-1:0] weight_next;
  logic [RUN_MX_BITS-1:0]     mx_next;
  logic [RUN_MXX_BITS-1:0]    mxx_next;
  logic [COL_BITS-1:0]        xmin_next;
  logic [RUN_MX_BITS-1:0]     pixel_wxx;

  assign pixel_wxx = m1_wx * m1_x;
  assign count_next = (m1_start ? '0 : run_count) + RUN_COUNT_BITS'(1);
  assign weight_next = (m1_start ? '0 : run_weight) + RUN_WEIGHT_BITS'(m1_weight);
  assign mx_next = (m1_start ? '0 : run_mx) + RUN_MX_BITS'(m1_wx);
  assign mxx_next = (m1_start ? '0 : run_mxx) + RUN_MXX_BITS'(pixel_wxx);
  assign xmin_next = m1_start ? m1_x : run_xmin;

  logic run_sums_clk;

  btk_clkgate u_gate_run_sums (
    .clk         (clk),
    .enable      (m1_valid),
    .test_enable (scan_en),
    .gclk        (run_sums_clk)
  );

  always_ff @(posedge run_sums_clk) begin
    run_count <= count_next;
    run_weight <= weight_next;
    run_mx <= mx_next;
    run_mxx <= mxx_next;
    run_xmin <= xmin_next;
  end

  // run end queue
  logic                       queue_valid;
  logic [RUN_COUNT_BITS-1:0]  queue_count;
  logic [RUN_WEIGHT_BITS-1:0] queue_weight;
  logic [RUN_MX_BITS-1:0]     queue_mx;
  logic [RUN_MXX_BITS-1:0]    queue_mxx;
  logic [COL_BITS-1:0]        queue_xmin;
  logic [COL_BITS-1:0]        queue_xmax;
  logic [ROW_BITS-1:0]        queue_y;
  logic [LABEL_BITS-1:0]      queue_label;
  logic                       queue_replace;

  logic write_due;
  logic pixel_read;
  logic run_done;

  assign run_done = m1_valid & m1_end;
  assign pixel_read = queue_valid & !write_due;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_valid <= 1'b0;
    end else if (run_done) begin
      queue_valid <= 1'b1;
    end else if (pixel_read) begin
      queue_valid <= 1'b0;
    end
  end

  logic run_queue_clk;

  btk_clkgate u_gate_run_queue (
    .clk         (clk),
    .enable      (run_done),
    .test_enable (scan_en),
    .gclk        (run_queue_clk)
  );

  always_ff @(posedge run_queue_clk) begin
    queue_count <= count_next;
    queue_weight <= weight_next;
    queue_mx <= mx_next;
    queue_mxx <= mxx_next;
    queue_xmin <= xmin_next;
    queue_xmax <= m1_x;
    queue_y <= m1_y;
    queue_label <= m1_label;
    queue_replace <= m1_new;
  end

  // row moments at issue
  // The row is the same for every pixel of a run, so the y terms are formed once
  // per run from the weight and x sums while the record is read.
  logic [RUN_COUNT_BITS-1:0]  add_count;
  logic [RUN_WEIGHT_BITS-1:0] add_weight;
  logic [RUN_MX_BITS-1:0]     add_mx;
  logic [RUN_MY_BITS-1:0]     add_my;
  logic [RUN_MXX_BITS-1:0]    add_mxx;
  logic [RUN_MYY_BITS-1:0]    add_myy;
  logic [RUN_MXY_BITS-1:0]    add_mxy;
  logic [COL_BITS-1:0]        add_xmin;
  logic [COL_BITS-1:0]        add_xmax;
  logic [ROW_BITS-1:0]        add_y;
  logic [LABEL_BITS-1:0]      add_label;
  logic                       add_replace;
  logic [2*ROW_BITS-1:0]      queue_y_squared;

  assign queue_y_squared = queue_y * queue_y;

  logic run_add_clk;

  btk_clkgate u_gate_run_add (
    .clk         (clk),
    .enable      (pixel_read),
    .test_enable (scan_en),
    .gclk        (run_add_clk)
  );

  always_ff @(posedge run_add_clk) begin
    add_count <= queue_count;
    add_weight <= queue_weight;
    add_mx <= queue_mx;
    add_my <= RUN_MY_BITS'(queue_weight * queue_y);
    add_mxx <= queue_mxx;
    add_myy <= RUN_MYY_BITS'(queue_weight * queue_y_squared);
    add_mxy <= RUN_MXY_BITS'(queue_mx * queue_y);
    add_xmin <= queue_xmin;
    add_xmax <= queue_xmax;
    add_y <= queue_y;
    add_label <= queue_label;
    add_replace <= queue_replace;
  end

  // record update
  logic [REC_BITS-1:0] run_record;
  logic [REC_BITS-1:0] empty_record;
  logic [REC_BITS-1:0] base_record;
  logic [REC_BITS-1:0] updated_record;

  always_comb begin
    run_record = '0;
    run_record[REC_COUNT_LSB +: REC_COUNT_BITS] = REC_COUNT_BITS'(add_count);
    run_record[REC_WEIGHT_LSB +: REC_WEIGHT_BITS] = REC_WEIGHT_BITS'(add_weight);
    run_record[REC_MX_LSB +: REC_MX_BITS] = REC_MX_BITS'(add_mx);
    run_record[REC_MY_LSB +: REC_MY_BITS] = REC_MY_BITS'(add_my);
    run_record[REC_MXX_LSB +: REC_MXX_BITS] = REC_MXX_BITS'(add_mxx);
    run_record[REC_MYY_LSB +: REC_MYY_BITS] = REC_MYY_BITS'(add_myy);
    run_record[REC_MXY_LSB +: REC_MXY_BITS] = REC_MXY_BITS'(add_mxy);
    run_record[REC_XMIN_LSB +: COL_BITS] = add_xmin;
    run_record[REC_XMAX_LSB +: COL_BITS] = add_xmax;
    run_record[REC_YMIN_LSB +: ROW_BITS] = add_y;
    run_record[REC_YMAX_LSB +: ROW_BITS] = add_y;
  end

  // An empty box starts at the far corner, so that min and max take the run's.
  always_comb begin
    empty_record = '0;
    empty_record[REC_XMIN_LSB +: COL_BITS] = '1;
    empty_record[REC_YMIN_LSB +: ROW_BITS] = '1;
  end

  assign base_record = add_replace ? empty_record : moment_dout;

  moment_merge u_update (
    .first  (base_record),
    .second (run_record),
    .merged (updated_record)
  );

  // SPI record port
  typedef enum logic [1:0] {
    SPI_IDLE,
    SPI_DATA,
    SPI_ACK,
    SPI_REST
  } spi_state_t;

  spi_state_t spi_state;
  logic       spi_read;
  logic [2:0] spi_word;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      spi_state <= SPI_IDLE;
      rec_rdata <= '0;
      spi_word <= '0;
    end else begin
      case (spi_state)
        SPI_IDLE: begin
          if (rec_req & rec_write) begin
            rec_rdata <= '0;
            spi_state <= SPI_ACK;
          end else if (spi_read) begin
            spi_word <= rec_addr[2:0];
            spi_state <= SPI_DATA;
          end
        end
        SPI_DATA: begin
          rec_rdata <= moment_dout[32*spi_word +: 32];
          spi_state <= SPI_ACK;
        end
        SPI_ACK: begin
          spi_state <= SPI_REST;
        end
        default: begin
          spi_state <= SPI_IDLE;
        end
      endcase
    end
  end

  assign rec_ack = spi_state == SPI_ACK;

  // port arbitration
  logic [3:0] spi_bank;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_due <= 1'b0;
    end else begin
      write_due <= pixel_read;
    end
  end

  assign spi_read = (spi_state == SPI_IDLE) & rec_req & !rec_write & !write_due & !queue_valid;
  assign ro_grant = ro_req & !write_due & !queue_valid & !spi_read;
  assign spi_bank = 4'b0001 << rec_addr[2:1];

  always_comb begin
    moment_men = '0;
    moment_wen = '0;
    moment_ren = '0;
    moment_addr = {!readable_half, ro_label};
    moment_din = ro_wdata;
    if (write_due) begin
      moment_men = '1;
      moment_wen = '1;
      moment_addr = {!readable_half, add_label};
      moment_din = updated_record;
    end else if (pixel_read) begin
      moment_men = '1;
      moment_ren = '1;
      moment_addr = {!readable_half, queue_label};
    end else if (spi_read) begin
      moment_men = spi_bank;
      moment_ren = spi_bank;
      moment_addr = {readable_half, rec_addr[9:3]};
    end else if (ro_grant) begin
      moment_men = '1;
      moment_wen = {4{ro_write}};
      moment_ren = {4{!ro_write}};
    end
  end

  assign moment_bm = '1;
  assign ro_rdata = moment_dout;

  // window end
  logic draining;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      draining <= 1'b0;
      moments_done <= 1'b0;
    end else begin
      moments_done <= draining & !queue_valid & !write_due;
      if (m1_eow) begin
        draining <= 1'b1;
      end else if (!queue_valid & !write_due) begin
        draining <= 1'b0;
      end
    end
  end

endmodule
