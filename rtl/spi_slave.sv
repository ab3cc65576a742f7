// SPI slave, mode 0, with a toggle handshake into the core clock.
// The shift side runs on the SPI clock and is held in reset between frames. It
// decodes the 16-bit header and hands every word to the core side through request
// flops that only the chip reset clears, so raising spi_cs_n right after the last
// edge never loses a write. Read data come back under an acknowledge toggle.
module spi_slave (
  // shift side
  input  logic        spi_clk,
  input  logic        spi_rst_n,
  input  logic        toggle_rst_n,
  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  output logic        spi_miso,
  output logic        spi_miso_en,

  // core side
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        spi_ready,
  output logic        bus_req,
  output logic        bus_write,
  output logic [1:0]  bus_space,
  output logic [12:0] bus_addr,
  output logic [31:0] bus_wdata,
  input  logic        bus_ack,
  input  logic [31:0] bus_rdata
);

  typedef enum logic [1:0] {
    FIELD_HEADER,
    FIELD_TURNAROUND,
    FIELD_WORD
  } field_t;

  field_t      field;
  logic [4:0]  count;
  logic [30:0] shift_in;
  logic [31:0] shift_out;
  logic        frame_read;
  logic [1:0]  frame_space;
  logic [12:0] frame_addr;

  logic [15:0] header;
  logic [31:0] word;
  logic        header_done;
  logic        read_start;
  logic        read_load;
  logic        write_done;

  logic        write_toggle;
  logic [1:0]  write_space;
  logic [12:0] write_addr;
  logic [31:0] write_data;
  logic        read_toggle;
  logic [1:0]  read_space;
  logic [12:0] read_addr;
  logic        ack_synced;
  logic        read_ready;

  logic        write_synced;
  logic        read_synced;
  logic        write_seen;
  logic        read_seen;
  logic        ack_toggle;
  logic [31:0] read_data;

  assign spi_miso_en = ~spi_cs_n;
  assign spi_miso = shift_out[31];

  // frame decode
  assign header = {shift_in[14:0], spi_mosi};
  assign word = {shift_in, spi_mosi};
  assign header_done = (field == FIELD_HEADER) && (count == 5'd15);
  assign read_start = header_done && header[15];
  assign read_load = ((field == FIELD_TURNAROUND) && (count == 5'd7))
                  || ((field == FIELD_WORD) && (count == 5'd31) && frame_read);
  assign write_done = (field == FIELD_WORD) && (count == 5'd31) && !frame_read;

  always_ff @(posedge spi_clk or negedge spi_rst_n) begin
    if (!spi_rst_n) begin
      field <= FIELD_HEADER;
      count <= 5'd0;
    end else begin
      count <= count + 5'd1;
      if (header_done) begin
        count <= 5'd0;
        field <= header[15] ? FIELD_TURNAROUND : FIELD_WORD;
      end
      if (field == FIELD_TURNAROUND && count == 5'd7) begin
        count <= 5'd0;
        field <= FIELD_WORD;
      end
    end
  end

  always_ff @(posedge spi_clk) begin
    shift_in <= word[30:0];
    if (header_done) begin
      frame_read <= header[15];
      frame_space <= header[14:13];
      frame_addr <= header[12:0];
    end
    if (read_load || write_done) begin
      frame_addr <= frame_addr + 13'd1;
    end
  end

  // MISO, launched on the rising edge after the master's sample
  always_ff @(posedge spi_clk or negedge spi_rst_n) begin
    if (!spi_rst_n) begin
      shift_out <= '0;
    end else if (read_load) begin
      shift_out <= read_ready ? read_data : '0;
    end else begin
      shift_out <= {shift_out[30:0], 1'b0};
    end
  end

  // Requests toward the core, cleared by the chip reset only
  always_ff @(posedge spi_clk or negedge toggle_rst_n) begin
    if (!toggle_rst_n) begin
      write_toggle <= 1'b0;
      read_toggle <= 1'b0;
    end else begin
      if (write_done) begin
        write_toggle <= ~write_toggle;
      end
      if (read_start || read_load) begin
        read_toggle <= ~read_toggle;
      end
    end
  end

  always_ff @(posedge spi_clk) begin
    if (write_done) begin
      write_space <= frame_space;
      write_addr <= frame_addr;
      write_data <= word;
    end
    if (read_start) begin
      read_space <= header[14:13];
      read_addr <= header[12:0];
    end else if (read_load) begin
      read_addr <= frame_addr + 13'd1;
    end
  end

  // A word whose data have not come back in the turnaround is sent as zero.
  btk_sync #(.WIDTH(1), .RESET_VALUE(1'b0)) u_ack_sync (
    .clk   (spi_clk),
    .rst_n (toggle_rst_n),
    .d     (ack_toggle),
    .q     (ack_synced)
  );

  assign read_ready = (ack_synced == read_toggle);

  // core side
  btk_sync #(.WIDTH(2), .RESET_VALUE(1'b0)) u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     ({write_toggle, read_toggle}),
    .q     ({write_synced, read_synced})
  );

  // Until spi_ready the seen flags follow the synchronized toggles, so toggles
  // left over from power-up post no request.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bus_req <= 1'b0;
      bus_write <= 1'b0;
      write_seen <= 1'b0;
      read_seen <= 1'b0;
      ack_toggle <= 1'b0;
    end else if (!spi_ready) begin
      write_seen <= write_synced;
      read_seen <= read_synced;
    end else if (bus_req) begin
      if (bus_ack) begin
        bus_req <= 1'b0;
        if (!bus_write) begin
          ack_toggle <= read_seen;
        end
      end
    end else if (write_synced != write_seen) begin
      bus_req <= 1'b1;
      bus_write <= 1'b1;
      write_seen <= write_synced;
    end else if (read_synced != read_seen) begin
      bus_req <= 1'b1;
      bus_write <= 1'b0;
      read_seen <= read_synced;
    end
  end

  // held words are stable while their toggle is in flight
  logic write_posted;
  logic read_posted;
  logic bus_word_load;
  logic bus_word_clk;
  logic read_data_load;
  logic read_data_clk;

  assign write_posted = write_synced != write_seen;
  assign read_posted = read_synced != read_seen;
  assign bus_word_load = !bus_req && (write_posted || read_posted);

  btk_clkgate u_gate_bus_word (
    .clk         (clk),
    .enable      (bus_word_load),
    .test_enable (scan_en),
    .gclk        (bus_word_clk)
  );

  // The write arm keeps the whole load condition. With write_posted alone,
  // synthesis builds the choice in front of these crossing words from gates,
  // which can glitch.
  always_ff @(posedge bus_word_clk) begin
    if (!bus_req && write_posted) begin
      bus_space <= write_space;
      bus_addr <= write_addr;
      bus_wdata <= write_data;
    end else begin
      bus_space <= read_space;
      bus_addr <= read_addr;
    end
  end

  assign read_data_load = bus_req && bus_ack && !bus_write;

  btk_clkgate u_gate_read_data (
    .clk         (clk),
    .enable      (read_data_load),
    .test_enable (scan_en),
    .gclk        (read_data_clk)
  );

  always_ff @(posedge read_data_clk) begin
    read_data <= bus_rdata;
  end

endmodule
