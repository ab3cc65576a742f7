// Report port: a header and one six-word record per active track, one 16-bit word
// per rpt_clk period. From tr_done on we read every slot's active flag, one slot a
// cycle, and the first header word leaves while the last two slots are read, so
// the count is ready for the second. Each word is built on the rising edge of clk
// at which rpt_clk rises and copied into the launch flops on the next falling
// edge, so the port changes 5 ns after rpt_clk rises and then holds for a whole
// rpt_clk period.
module report #(
  parameter int N_TRACKS = btk_pkg::N_TRACKS
) (
  input  logic        clk,
  input  logic        rst_n,
  // tracks
  input  logic        tr_done,
  output logic [3:0]  tr_sel,
  input  logic        tr_active,
  input  logic        tr_new,
  input  logic        tr_coast,
  input  logic [3:0]  tr_misses,
  input  logic [15:0] tr_x,
  input  logic [15:0] tr_y,
  input  logic [15:0] tr_vx,
  input  logic [15:0] tr_vy,
  input  logic [12:0] tr_count,
  input  logic [7:0]  tr_spots,
  input  logic        tr_overflow,
  input  logic        tr_saturated,
  input  logic [11:0] tr_window,
  // status
  output logic        rpt_busy,
  output logic        rpt_first_word,
  output logic        report_sent,
  // port
  output logic        rpt_clk,
  output logic [15:0] rpt_data,
  output logic        rpt_valid
);

  // report clock divider
  logic half_rate;
  logic tick;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      half_rate <= 1'b0;
    end else begin
      half_rate <= !half_rate;
    end
  end

  assign rpt_clk = half_rate;
  assign tick = !half_rate;

  // word sequence
  typedef enum logic [2:0] {
    IDLE,
    SCAN,
    HEADER_FLAGS,
    RECORD,
    FINISH
  } state_t;

  state_t              state;
  logic                pending;
  logic [3:0]          slot;
  logic [2:0]          word_position;
  logic [N_TRACKS-1:0] active_mask;
  logic [15:0]         word;
  logic                word_valid;
  logic                window_word_sent;
  logic                scanning;

  // slot 0 is read in the tr_done cycle itself
  assign scanning = (state == SCAN) || ((state == IDLE) && (pending || tr_done));

  // remaining slots in order
  logic [N_TRACKS-1:0] after_current;
  logic [3:0]          first_slot;
  logic [3:0]          next_slot;
  logic [3:0]          active_count;

  always_comb begin
    after_current = active_mask;
    for (int i = 0; i < N_TRACKS; i++) begin
      if (slot == 4'(i)) begin
        after_current[i] = 1'b0;
      end
    end
    first_slot = 4'b0;
    for (int i = N_TRACKS - 1; i >= 0; i--) begin
      if (active_mask[i]) begin
        first_slot = 4'(i);
      end
    end
    next_slot = 4'b0;
    for (int i = N_TRACKS - 1; i >= 0; i--) begin
      if (after_current[i]) begin
        next_slot = 4'(i);
      end
    end
    active_count = 4'b0;
    for (int i = 0; i < N_TRACKS; i++) begin
      active_count = active_count + 4'(active_mask[i]);
    end
  end

  // record words
  logic [15:0] record_word;

  always_comb begin
    case (word_position)
      3'd0: record_word = {slot, tr_new, tr_coast, 2'b0, tr_misses, 4'b0};
      3'd1: record_word = tr_x;
      3'd2: record_word = tr_y;
      3'd3: record_word = tr_vx;
      3'd4: record_word = tr_vy;
      default: record_word = {3'b0, tr_count};
    endcase
  end

  assign tr_sel = slot;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      pending <= 1'b0;
      slot <= 4'b0;
      word_position <= 3'b0;
      active_mask <= '0;
      word <= 16'b0;
      word_valid <= 1'b0;
      window_word_sent <= 1'b0;
      rpt_first_word <= 1'b0;
      report_sent <= 1'b0;
    end else begin
      rpt_first_word <= 1'b0;
      report_sent <= 1'b0;
      if (tr_done) begin
        pending <= 1'b1;
      end

      case (state)
        // one slot per cycle, the window word within the last two
        IDLE, SCAN: begin
          if (scanning) begin
            for (int i = 0; i < N_TRACKS; i++) begin
              if (slot == 4'(i)) begin
                active_mask[i] <= tr_active;
              end
            end
            if (tick && !window_word_sent && (int'(slot) >= N_TRACKS - 2)) begin
              word <= {4'hB, tr_window};
              word_valid <= 1'b1;
              window_word_sent <= 1'b1;
            end
            if (slot == 4'(N_TRACKS - 1)) begin
              state <= HEADER_FLAGS;
            end else begin
              slot <= slot + 4'b1;
              state <= SCAN;
            end
            if (state == IDLE) begin
              pending <= 1'b0;
            end
          end
        end

        HEADER_FLAGS: begin
          if (tick) begin
            word <= {tr_overflow, tr_saturated, 2'b0, active_count, tr_spots};
            rpt_first_word <= 1'b1;
            slot <= first_slot;
            word_position <= 3'd0;
            state <= (active_mask != '0) ? RECORD : FINISH;
          end
        end

        RECORD: begin
          if (tick) begin
            word <= record_word;
            if (word_position == 3'd5) begin
              word_position <= 3'd0;
              slot <= next_slot;
              active_mask <= after_current;
              if (after_current == '0) begin
                state <= FINISH;
              end
            end else begin
              word_position <= word_position + 3'd1;
            end
          end
        end

        FINISH: begin
          if (tick) begin
            word <= 16'b0;
            word_valid <= 1'b0;
            window_word_sent <= 1'b0;
            report_sent <= 1'b1;
            slot <= 4'b0;
            state <= IDLE;
          end
        end

        default: state <= IDLE;
      endcase
    end
  end

  assign rpt_busy = pending || (state != IDLE);

  // launch flops, one at each pad
  always_ff @(negedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rpt_data <= 16'b0;
      rpt_valid <= 1'b0;
    end else begin
      rpt_data <= word;
      rpt_valid <= word_valid;
    end
  end

endmodule
