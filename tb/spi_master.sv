// Host side of the SPI port: mode 0, MSB first, sampled as a master does
`timescale 1ns/1ps
module spi_master (
  output logic sck,
  output logic cs_n,
  output logic mosi,
  input  logic miso
);

  localparam int HEADER_BITS = 16;
  localparam int TURNAROUND = 8;

  // frame timing, set by the bench
  real half_ns = 20.0;
  real lead_ns = 20.0;
  real lag_ns = 20.0;
  real idle_ns = 40.0;

  // miso must read 0 outside read data while it is checked
  bit check_miso = 1'b1;
  int errors = 0;
  bit busy = 1'b0;
  realtime last_rise_time;
  realtime cs_rise_time;

  initial begin
    sck = 1'b0;
    cs_n = 1'b1;
    mosi = 1'b0;
    cs_rise_time = 0.0;
  end

  task automatic acquire();
    while (busy)
      @(busy);
    busy = 1'b1;
  endtask

  task automatic release_port();
    busy = 1'b0;
  endtask

  function automatic bit [15:0] header(input bit read, input bit [1:0] space, input int address);
    return {read, space, 13'(address)};
  endfunction

  // Shift a frame of out_bits and return what miso carried at each rising edge.
  // The sample is taken just before sck rises, which is the value the master
  // registers on that edge.
  task automatic shift_frame(input bit out_bits [$], output bit in_bits [$]);
    realtime since_rise;
    in_bits.delete();
    since_rise = $realtime - cs_rise_time;
    if (since_rise < idle_ns)
      #(idle_ns - since_rise);
    cs_n = 1'b0;
    for (int i = 0; i < out_bits.size(); i++) begin
      mosi = out_bits[i];
      #((i == 0) ? lead_ns : half_ns);
      in_bits.push_back(miso);
      sck = 1'b1;
      last_rise_time = $realtime;
      if (i == out_bits.size() - 1)
        break;
      #(half_ns);
      sck = 1'b0;
    end
    if (lag_ns >= half_ns) begin
      #(half_ns);
      sck = 1'b0;
      #(lag_ns - half_ns);
      cs_n = 1'b1;
    end else begin
      #(lag_ns);
      cs_n = 1'b1;
      #(half_ns - lag_ns);
      sck = 1'b0;
    end
    mosi = 1'b0;
    cs_rise_time = $realtime;
  endtask

  // One process shifts every frame, so the bit loop exists once however many
  // places in the bench start a frame.
  bit frame_request = 1'b0;
  bit request_bits [$];
  bit answer_bits [$];

  initial begin
    forever begin
      wait (frame_request);
      shift_frame(request_bits, answer_bits);
      frame_request = 1'b0;
    end
  end

  task automatic run_frame(input bit out_bits [$], output bit in_bits [$]);
    acquire();
    request_bits = out_bits;
    frame_request = 1'b1;
    wait (!frame_request);
    in_bits = answer_bits;
    release_port();
  endtask

  // write frame: header, whole words and an optional partial word
  task automatic write_frame(input bit [1:0] space, input int address, input bit [31:0] words [$],
                             input int extra_bits = 0);
    bit out_bits [$];
    bit in_bits [$];
    bit [15:0] head;
    head = header(1'b0, space, address);
    for (int b = HEADER_BITS - 1; b >= 0; b--)
      out_bits.push_back(head[b]);
    foreach (words[i])
      for (int b = 31; b >= 0; b--)
        out_bits.push_back(words[i][b]);
    for (int b = 0; b < extra_bits; b++)
      out_bits.push_back(b[0]);
    run_frame(out_bits, in_bits);
    if (check_miso)
      foreach (in_bits[i])
        if (in_bits[i] !== 1'b0) begin
          $display("ERROR %t spi: miso %b at edge %0d of a write frame", $realtime, in_bits[i], i + 1);
          errors++;
          break;
        end
  endtask

  // read frame: header, turnaround, count whole words and an optional partial word
  task automatic read_frame(input bit [1:0] space, input int address, input int count,
                            output bit [31:0] words [$], input int extra_bits = 0);
    bit out_bits [$];
    bit in_bits [$];
    bit [15:0] head;
    int first;
    head = header(1'b1, space, address);
    for (int b = HEADER_BITS - 1; b >= 0; b--)
      out_bits.push_back(head[b]);
    for (int b = 0; b < TURNAROUND + 32 * count + extra_bits; b++)
      out_bits.push_back(1'b0);
    run_frame(out_bits, in_bits);
    first = HEADER_BITS + TURNAROUND;
    if (check_miso)
      for (int i = 0; i < first; i++)
        if (in_bits[i] !== 1'b0) begin
          $display("ERROR %t spi: miso %b at edge %0d before read data", $realtime, in_bits[i], i + 1);
          errors++;
          break;
        end
    words.delete();
    for (int w = 0; w < count; w++) begin
      bit [31:0] value;
      for (int b = 0; b < 32; b++)
        value[31 - b] = in_bits[first + 32 * w + b];
      words.push_back(value);
    end
  endtask

  // a frame that is cut after bit_count edges, for resets in mid-frame
  task automatic cut_frame(input bit read, input bit [1:0] space, input int address,
                           input bit [31:0] value, input int bit_count);
    bit out_bits [$];
    bit in_bits [$];
    bit [15:0] head;
    head = header(read, space, address);
    for (int b = HEADER_BITS - 1; b >= 0; b--)
      out_bits.push_back(head[b]);
    if (read)
      for (int b = 0; b < TURNAROUND; b++)
        out_bits.push_back(1'b0);
    for (int b = 31; b >= 0; b--)
      out_bits.push_back(value[b]);
    while (out_bits.size() > bit_count)
      void'(out_bits.pop_back());
    run_frame(out_bits, in_bits);
  endtask

endmodule
