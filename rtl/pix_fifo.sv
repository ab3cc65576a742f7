// Pixel FIFO from pix_clk into the core clock, Gray pointers, storage in flops
module pix_fifo #(
  parameter int WIDTH = 16,
  parameter int DEPTH_BITS = 4
) (
  // write side (pixel clock)
  input  logic             write_clk,
  input  logic             write_rst_n,
  input  logic             write,
  input  logic [WIDTH-1:0] write_data,
  output logic             full,

  // read side (core clock)
  input  logic             read_clk,
  input  logic             read_rst_n,
  input  logic             read_clear,
  input  logic             read,
  output logic [WIDTH-1:0] read_data,
  output logic             empty
);

  localparam int DEPTH = 1 << DEPTH_BITS;

  logic [WIDTH-1:0]    storage [DEPTH];
  logic [DEPTH_BITS:0] write_binary;
  logic [DEPTH_BITS:0] write_gray;
  logic [DEPTH_BITS:0] write_binary_next;
  logic [DEPTH_BITS:0] read_binary;
  logic [DEPTH_BITS:0] read_gray;
  logic [DEPTH_BITS:0] read_binary_next;
  logic [DEPTH_BITS:0] read_gray_at_write;
  logic [DEPTH_BITS:0] write_gray_at_read;
  logic                write_ready;
  logic                write_ready_at_read;
  logic                write_enable;
  logic                read_enable;

  // write pointer
  assign full = (write_gray == {~read_gray_at_write[DEPTH_BITS:DEPTH_BITS-1],
                                read_gray_at_write[DEPTH_BITS-2:0]});
  assign write_enable = write && !full;
  assign write_binary_next = write_binary + 1'b1;

  always_ff @(posedge write_clk or negedge write_rst_n) begin
    if (!write_rst_n) begin
      write_binary <= '0;
      write_gray <= '0;
      write_ready <= 1'b0;
    end else begin
      write_ready <= 1'b1;
      if (write_enable) begin
        write_binary <= write_binary_next;
        write_gray <= write_binary_next ^ (write_binary_next >> 1);
      end
    end
  end

  // storage
  always_ff @(posedge write_clk) begin
    if (write_enable) begin
      storage[write_binary[DEPTH_BITS-1:0]] <= write_data;
    end
  end

  // crossings
  btk_sync #(.WIDTH(DEPTH_BITS + 1)) u_read_pointer_sync (
    .clk  (write_clk),
    .rst_n(write_rst_n),
    .d    (read_gray),
    .q    (read_gray_at_write)
  );

  btk_sync #(.WIDTH(DEPTH_BITS + 1)) u_write_pointer_sync (
    .clk  (read_clk),
    .rst_n(read_rst_n),
    .d    (write_gray),
    .q    (write_gray_at_read)
  );

  btk_sync #(.WIDTH(1)) u_write_ready_sync (
    .clk  (read_clk),
    .rst_n(read_rst_n),
    .d    (write_ready),
    .q    (write_ready_at_read)
  );

  // read pointer
  // The read side stays empty until the write side has left reset, because a
  // pixel path reset releases the two sides at different times.
  assign empty = read_clear || !write_ready_at_read || (read_gray == write_gray_at_read);
  assign read_enable = read && !empty;
  assign read_binary_next = read_binary + 1'b1;
  assign read_data = storage[read_binary[DEPTH_BITS-1:0]];

  always_ff @(posedge read_clk or negedge read_rst_n) begin
    if (!read_rst_n) begin
      read_binary <= '0;
      read_gray <= '0;
    end else if (read_clear) begin
      read_binary <= '0;
      read_gray <= '0;
    end else if (read_enable) begin
      read_binary <= read_binary_next;
      read_gray <= read_binary_next ^ (read_binary_next >> 1);
    end
  end

endmodule
