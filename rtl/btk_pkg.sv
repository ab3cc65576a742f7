// Serles-BTK shared sizes and record layout
package btk_pkg;

  // sizing
  localparam int N_TRACKS = 4;
  localparam int N_LABELS = 128;
  localparam int MAX_WIDTH = 256;
  localparam int MAX_HEIGHT = 64;
  localparam int TILES = 256;

  // widths
  localparam int PIXEL_BITS = 12;
  localparam int SUM_BITS = 16;
  localparam int COL_BITS = 8;
  localparam int ROW_BITS = 6;
  localparam int LABEL_BITS = 7;
  localparam int POS_BITS = 18;
  localparam int VEL_BITS = 16;

  // moment record fields, bit positions in the 256-bit record
  localparam int REC_COUNT_LSB = 0;
  localparam int REC_COUNT_BITS = 13;
  localparam int REC_SAT = 13;
  localparam int REC_VALID = 14;
  localparam int REC_WEIGHT_LSB = 15;
  localparam int REC_WEIGHT_BITS = 24;
  localparam int REC_MX_LSB = 39;
  localparam int REC_MX_BITS = 32;
  localparam int REC_MY_LSB = 71;
  localparam int REC_MY_BITS = 30;
  localparam int REC_MXX_LSB = 101;
  localparam int REC_MXX_BITS = 40;
  localparam int REC_MYY_LSB = 141;
  localparam int REC_MYY_BITS = 36;
  localparam int REC_MXY_LSB = 177;
  localparam int REC_MXY_BITS = 38;
  localparam int REC_XMIN_LSB = 215;
  localparam int REC_XMAX_LSB = 223;
  localparam int REC_YMIN_LSB = 231;
  localparam int REC_YMAX_LSB = 237;
  localparam int REC_BITS = 256;
  localparam int COUNT_LIMIT = 4096;

  // SPI spaces
  localparam logic [1:0] SPACE_REGS = 2'd0;
  localparam logic [1:0] SPACE_MAPS = 2'd1;
  localparam logic [1:0] SPACE_RECORDS = 2'd2;
  localparam logic [1:0] SPACE_TABLE = 2'd3;

  // register indices
  localparam logic [5:0] REG_ID = 6'h00;
  localparam logic [5:0] REG_CTRL = 6'h01;
  localparam logic [5:0] REG_WIN_COL = 6'h02;
  localparam logic [5:0] REG_WIN_ROW = 6'h03;
  localparam logic [5:0] REG_WIN_SIZE = 6'h04;
  localparam logic [5:0] REG_K = 6'h05;
  localparam logic [5:0] REG_BG_RATE = 6'h06;
  localparam logic [5:0] REG_DEV_FLOOR = 6'h07;
  localparam logic [5:0] REG_SIZE_MIN = 6'h08;
  localparam logic [5:0] REG_SIZE_MAX = 6'h09;
  localparam logic [5:0] REG_GATE = 6'h0A;
  localparam logic [5:0] REG_ALPHA = 6'h0B;
  localparam logic [5:0] REG_BETA = 6'h0C;
  localparam logic [5:0] REG_MAX_MISSES = 6'h0D;
  localparam logic [5:0] REG_STATUS = 6'h0E;
  localparam logic [5:0] REG_IRQ_MASK = 6'h0F;
  localparam logic [5:0] REG_WINDOW_COUNT = 6'h10;
  localparam logic [5:0] REG_LAST_LABELS = 6'h11;
  localparam logic [5:0] REG_BIST_RESULT = 6'h12;
  localparam logic [5:0] REG_PERF_PIXELS = 6'h13;
  localparam logic [5:0] REG_PERF_FIFO_CYCLES = 6'h14;
  localparam logic [31:0] CHIP_ID = 32'h4254_4B01;

endpackage
