// Dark and gain correction of the window pixels from the four map SRAMs.
// The first pixel of every group of four issues the read of its map word, and
// the pixels wait two cycles until the word is in a register, so the maps see
// one read per four pixels and SPI takes any other cycle.
// A pixel uses its word as it stood when its group's first pixel entered, so an
// SPI write granted before that cycle is seen and a later one waits for the next
// window. Between the two half writes of a word a fetch gets one new half.
module correction
  import btk_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic                  abort,

  // pixel stream
  input  logic                  px_valid,
  input  logic [PIXEL_BITS-1:0] px_data,
  input  logic                  px_sow,
  input  logic                  px_eol,
  input  logic                  px_eow,
  input  logic                  px_last_row,

  // corrected stream
  output logic                  cp_valid,
  output logic [PIXEL_BITS-1:0] cp_value,
  output logic [COL_BITS-1:0]   cp_col,
  output logic [ROW_BITS-1:0]   cp_row,
  output logic                  cp_sow,
  output logic                  cp_eol,
  output logic                  cp_eow,
  output logic                  cp_last_row,

  // SPI map access
  input  logic                  map_req,
  input  logic                  map_write,
  input  logic [12:0]           map_addr,
  input  logic [31:0]           map_wdata,
  output logic                  map_ack,
  output logic [31:0]           map_rdata,

  // map SRAMs u_map0 to u_map3
  output logic [3:0]            map_sram_men,
  output logic                  map_sram_wen,
  output logic                  map_sram_ren,
  output logic [9:0]            map_sram_addr,
  output logic [63:0]           map_sram_din,
  output logic [63:0]           map_sram_bm,
  input  logic [3:0][63:0]      map_sram_dout
);

  // window position of the incoming pixel
  logic       in_window;
  logic [7:0] next_col;
  logic [5:0] next_row;
  logic [7:0] col_in;
  logic [5:0] row_in;
  logic       accept;
  logic       fetch;

  assign col_in = px_sow ? 8'd0 : next_col;
  assign row_in = px_sow ? 6'd0 : next_row;
  assign accept = px_valid && (px_sow || in_window) && !abort;
  assign fetch = accept && (col_in[1:0] == 2'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_window <= 1'b0;
      next_col <= '0;
      next_row <= '0;
    end else if (abort) begin
      in_window <= 1'b0;
    end else if (accept) begin
      in_window <= !px_eow;
      if (px_eol) begin
        next_col <= '0;
        next_row <= row_in + 1'b1;
      end else begin
        next_col <= col_in + 1'b1;
        next_row <= row_in;
      end
    end
  end

  // SPI slot
  logic spi_busy;
  logic spi_grant;
  logic spi_read_1;
  logic spi_read_2;

  assign spi_grant = map_req && !spi_busy && !map_ack && !fetch;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      spi_busy <= 1'b0;
      spi_read_1 <= 1'b0;
      spi_read_2 <= 1'b0;
      map_ack <= 1'b0;
    end else begin
      spi_read_1 <= spi_grant && !map_write;
      spi_read_2 <= spi_read_1;
      map_ack <= (spi_grant && map_write) || spi_read_2;
      if (spi_grant) begin
        spi_busy <= 1'b1;
      end else if (map_ack) begin
        spi_busy <= 1'b0;
      end
    end
  end

  // SRAM ports, pixel fetch first
  always_comb begin
    map_sram_din = {map_wdata, map_wdata};
    map_sram_bm = map_addr[0] ? {32'hFFFF_FFFF, 32'h0} : {32'h0, 32'hFFFF_FFFF};
    map_sram_men = '0;
    if (fetch) begin
      map_sram_men[row_in[5:4]] = 1'b1;
      map_sram_wen = 1'b0;
      map_sram_ren = 1'b1;
      map_sram_addr = {row_in[3:0], col_in[7:2]};
    end else begin
      map_sram_men[map_addr[12:11]] = spi_grant;
      map_sram_wen = map_write;
      map_sram_ren = !map_write;
      map_sram_addr = map_addr[10:1];
    end
  end

  // map outputs, registered at once
  // The word register loads only in the cycle after a read, so it keeps the
  // read's word while the macros are idle or written.
  logic [3:0][63:0] map_word_q;
  logic             map_word_load;
  logic             map_word_clk;
  logic             s1_fetch;

  assign map_word_load = s1_fetch | spi_read_1;

  btk_clkgate u_gate_map_word (
    .clk         (clk),
    .enable      (map_word_load),
    .test_enable (scan_en),
    .gclk        (map_word_clk)
  );

  always_ff @(posedge map_word_clk) begin
    map_word_q <= map_sram_dout;
  end

  // SPI read data
  logic [63:0] spi_word;
  logic        map_rdata_clk;

  assign spi_word = map_word_q[map_addr[12:11]];

  btk_clkgate u_gate_map_rdata (
    .clk         (clk),
    .enable      (spi_read_2),
    .test_enable (scan_en),
    .gclk        (map_rdata_clk)
  );

  always_ff @(posedge map_rdata_clk) begin
    map_rdata <= map_addr[0] ? spi_word[63:32] : spi_word[31:0];
  end

  // stages 1 and 2, waiting for the word
  logic        s1_valid;
  logic [11:0] s1_raw;
  logic [7:0]  s1_col;
  logic [5:0]  s1_row;
  logic [3:0]  s1_marks;
  logic        s2_valid;
  logic        s2_fetch;
  logic [11:0] s2_raw;
  logic [7:0]  s2_col;
  logic [5:0]  s2_row;
  logic [3:0]  s2_marks;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
      s2_valid <= 1'b0;
    end else begin
      s1_valid <= accept;
      s2_valid <= s1_valid && !abort;
    end
  end

  always_ff @(posedge clk) begin
    s1_fetch <= fetch;
    s1_raw <= px_data;
    s1_col <= col_in;
    s1_row <= row_in;
    s1_marks <= {px_sow, px_eol, px_eow, px_last_row};
    s2_fetch <= s1_fetch;
    s2_raw <= s1_raw;
    s2_col <= s1_col;
    s2_row <= s1_row;
    s2_marks <= s1_marks;
  end

  // stage 2, offset
  logic [63:0] held_word;
  logic [63:0] group_word;
  logic [15:0] lane;
  logic [12:0] difference;
  logic        s3_valid;
  logic [11:0] s3_offset;
  logic [7:0]  s3_gain;
  logic [7:0]  s3_col;
  logic [5:0]  s3_row;
  logic [3:0]  s3_marks;

  assign group_word = s2_fetch ? map_word_q[s2_row[5:4]] : held_word;
  assign lane = group_word[16*s2_col[1:0] +: 16];
  assign difference = {1'b0, s2_raw} - {5'd0, lane[7:0]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s3_valid <= 1'b0;
    end else begin
      s3_valid <= s2_valid && !abort;
    end
  end

  logic held_word_load;
  logic held_word_clk;

  assign held_word_load = s2_valid && s2_fetch;

  btk_clkgate u_gate_held_word (
    .clk         (clk),
    .enable      (held_word_load),
    .test_enable (scan_en),
    .gclk        (held_word_clk)
  );

  always_ff @(posedge held_word_clk) begin
    held_word <= group_word;
  end

  always_ff @(posedge clk) begin
    s3_offset <= difference[12] ? 12'd0 : difference[11:0];
    s3_gain <= lane[15:8];
    s3_col <= s2_col;
    s3_row <= s2_row;
    s3_marks <= s2_marks;
  end

  // stage 3, gain in two partial products
  logic        s4_valid;
  logic [15:0] s4_low;
  logic [15:0] s4_high;
  logic [7:0]  s4_col;
  logic [5:0]  s4_row;
  logic [3:0]  s4_marks;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s4_valid <= 1'b0;
    end else begin
      s4_valid <= s3_valid && !abort;
    end
  end

  always_ff @(posedge clk) begin
    s4_low <= s3_offset * s3_gain[3:0];
    s4_high <= s3_offset * s3_gain[7:4];
    s4_col <= s3_col;
    s4_row <= s3_row;
    s4_marks <= s3_marks;
  end

  // stage 4, sum and saturation
  logic [19:0] product;

  assign product = {4'd0, s4_low} + {s4_high, 4'd0};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cp_valid <= 1'b0;
    end else begin
      cp_valid <= s4_valid && !abort;
    end
  end

  always_ff @(posedge clk) begin
    cp_value <= product[19] ? 12'd4095 : product[18:7];
    cp_col <= s4_col;
    cp_row <= s4_row;
    {cp_sow, cp_eol, cp_eow, cp_last_row} <= s4_marks;
  end

endmodule
