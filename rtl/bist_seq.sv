// March C- sequencer shared by every SRAM collar.
// The elements {up w0} {up r0 w1} {up r1 w0} {down r0 w1} {down r1 w0} {up r0}
// run over addresses 0 to 1023, one operation per cycle, and each collar skips
// the addresses beyond its own depth. The expected value of a read is sent one
// cycle later, beside the read data, and done rises once the last compare is in.
module bist_seq #(
  parameter int MACROS = 11
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic              start,
  input  logic              invert,

  // broadcast to the collars
  output logic              bist_en,
  output logic              bist_clear,
  output logic              bist_men,
  output logic              bist_wen,
  output logic              bist_ren,
  output logic [9:0]        bist_addr,
  output logic              bist_data,
  output logic              bist_expect,

  input  logic [MACROS-1:0] fail_flags,
  output logic              bist_done,
  output logic              bist_fail
);

  typedef enum logic [1:0] {
    STATE_IDLE,
    STATE_MARCH,
    STATE_DRAIN
  } state_t;

  state_t     state;
  logic [2:0] element;
  logic       second_op;
  logic [1:0] drain_count;

  logic       two_ops;
  logic       down;
  logic       read_op;
  logic       read_value;
  logic       write_value;
  logic       address_last;
  logic       element_last;
  logic       step;

  // element decode
  assign two_ops = (element != 3'd0) && (element != 3'd5);
  assign down = (element == 3'd3) || (element == 3'd4);
  assign read_op = (element == 3'd5) || (two_ops && !second_op);
  assign read_value = (element == 3'd2) || (element == 3'd4);
  assign write_value = (element == 3'd1) || (element == 3'd3);
  assign address_last = down ? (bist_addr == 10'd0) : (bist_addr == 10'd1023);
  assign element_last = (element == 3'd5);
  assign step = !two_ops || second_op;

  assign bist_men = (state == STATE_MARCH);
  assign bist_ren = (state == STATE_MARCH) && read_op;
  assign bist_wen = (state == STATE_MARCH) && !read_op;
  assign bist_data = write_value;

  // The sequencer is clocked from start to the end of the drain. Reset opens
  // its gate too: a reset that is low from power-up has no falling edge in
  // simulation, so these flops would only clear on a clock edge.
  logic sequencer_load;
  logic sequencer_clk;

  assign sequencer_load = start || (state != STATE_IDLE) || !rst_n;

  btk_clkgate u_gate_sequencer (
    .clk         (clk),
    .enable      (sequencer_load),
    .test_enable (scan_en),
    .gclk        (sequencer_clk)
  );

  always_ff @(posedge sequencer_clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= STATE_IDLE;
      element <= 3'd0;
      second_op <= 1'b0;
      bist_addr <= '0;
      drain_count <= '0;
      bist_en <= 1'b0;
      bist_clear <= 1'b0;
      bist_done <= 1'b0;
    end else begin
      bist_clear <= 1'b0;
      case (state)
        // the gate opens in idle only on start
        STATE_IDLE: begin
          state <= STATE_MARCH;
          element <= 3'd0;
          second_op <= 1'b0;
          bist_addr <= '0;
          bist_en <= 1'b1;
          bist_clear <= 1'b1;
          bist_done <= 1'b0;
        end
        STATE_MARCH: begin
          if (two_ops) begin
            second_op <= ~second_op;
          end
          if (step) begin
            if (address_last) begin
              element <= element + 3'd1;
              // the next element's first address
              bist_addr <= (element == 3'd2 || element == 3'd3) ? 10'd1023 : 10'd0;
              if (element_last) begin
                state <= STATE_DRAIN;
                drain_count <= '0;
              end
            end else if (down) begin
              bist_addr <= bist_addr - 10'd1;
            end else begin
              bist_addr <= bist_addr + 10'd1;
            end
          end
        end
        STATE_DRAIN: begin
          drain_count <= drain_count + 2'd1;
          if (drain_count == 2'd2) begin
            state <= STATE_IDLE;
            bist_en <= 1'b0;
            bist_done <= 1'b1;
          end
        end
        default: begin
          state <= STATE_IDLE;
        end
      endcase
    end
  end

  // expected value beside the read data
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_expect <= 1'b0;
      bist_fail <= 1'b0;
    end else begin
      bist_expect <= read_value ^ invert;
      bist_fail <= |fail_flags;
    end
  end

endmodule
