// Window readout: merges the label records of each root into one spot.
//
// Pass 1 starts after the window's last record write and walks the roots in
// ascending order, each cycle reading the lowest unread label whose table entry
// equals the current root, or else the lowest unread label, which starts the next
// root. Records come from the SRAM one cycle after the grant and are summed
// straight into the accumulator, and a spot leaves when the next root's first
// record arrives. Pass 2 starts with the first report word, repeats the walk, and
// writes each merged record back to its root with valid set.
module readout
  import btk_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                scan_en,

  input  logic [N_LABELS-1:0][LABEL_BITS-1:0] eq_table,
  input  logic [7:0]                          label_count,
  input  logic                                lb_overflow,
  input  logic                                window_end,
  input  logic                                moments_done,
  input  logic                                rpt_first_word,
  input  logic                                rpt_busy,
  input  logic [11:0]                         window_number,
  output logic                                readout_busy,

  output logic                                ro_req,
  output logic                                ro_write,
  output logic [LABEL_BITS-1:0]               ro_label,
  output logic [REC_BITS-1:0]                 ro_wdata,
  input  logic                                ro_grant,
  input  logic [REC_BITS-1:0]                 ro_rdata,

  output logic                                sp_valid,
  output logic [REC_COUNT_BITS-1:0]           sp_count,
  output logic                                sp_sat,
  output logic [REC_WEIGHT_BITS-1:0]          sp_weight,
  output logic [REC_MX_BITS-1:0]              sp_mx,
  output logic [REC_MY_BITS-1:0]              sp_my,
  output logic                                sp_end,
  output logic [7:0]                          sp_roots,
  output logic                                sp_overflow,

  output logic                                readable_half,
  output logic [27:0]                         last_labels
);

  typedef enum logic [2:0] {
    IDLE,
    WAIT_MOMENTS,
    PASS1,
    SPOT_END,
    WAIT_REPORT,
    PASS2
  } state_t;

  state_t state;
  logic   first_word_seen;

  // walker
  logic [N_LABELS-1:0]   pending;
  logic [N_LABELS-1:0]   allocated;
  logic [N_LABELS-1:0]   member;
  logic [LABEL_BITS-1:0] root_q;
  logic                  root_known;
  logic                  any_member;
  logic                  any_pending;
  logic [LABEL_BITS-1:0] member_index;
  logic [LABEL_BITS-1:0] pending_index;
  logic [LABEL_BITS-1:0] next_index;
  logic                  next_first;

  always_comb begin
    for (int i = 0; i < N_LABELS; i++) begin
      allocated[i] = 8'(i) < label_count;
      member[i] = pending[i] & root_known & (eq_table[i] == root_q);
    end
  end

  readout_first_set #(.WIDTH(N_LABELS)) u_member (
    .bits  (member),
    .found (any_member),
    .index (member_index)
  );

  readout_first_set #(.WIDTH(N_LABELS)) u_pending (
    .bits  (pending),
    .found (any_pending),
    .index (pending_index)
  );

  assign next_first = !any_member;
  assign next_index = any_member ? member_index : pending_index;

  // request
  logic req_valid;
  logic req_first;
  logic slot_free;
  logic read_granted;
  logic write_granted;
  logic root_open;
  logic open_now;
  logic ret_valid;
  logic ret_first;
  logic walking;

  assign slot_free = !req_valid | ro_grant;
  assign read_granted = ro_grant & req_valid & !ro_write;
  assign write_granted = ro_grant & req_valid & ro_write;
  assign open_now = root_open & !write_granted;
  assign walking = (state == PASS1) | (state == PASS2);
  assign ro_req = req_valid;

  // walker steps
  logic pass_start;
  logic write_back;
  logic root_start;

  assign pass_start = (state == WAIT_MOMENTS & moments_done) | (state == WAIT_REPORT & first_word_seen);
  // In pass 2 a finished root is written back before the next root's first
  // read, because its record is still in the accumulator. Other labels need
  // no write: the pixel path left valid clear in every record it wrote.
  assign write_back = (state == PASS2) & open_now & (next_first | !any_pending);
  assign root_start = !write_back & any_pending & next_first;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      root_open <= 1'b0;
      ret_valid <= 1'b0;
      ret_first <= 1'b0;
    end else begin
      ret_valid <= read_granted;
      ret_first <= req_first;
      if (pass_start) begin
        root_open <= 1'b0;
      end else if (walking & slot_free & root_start) begin
        root_open <= state == PASS2;
      end else if (write_granted) begin
        root_open <= 1'b0;
      end
    end
  end

  // The request and the pending set change only while a pass starts or walks.
  // Reset opens the gate too: a reset that is low from power-up has no falling
  // edge in simulation, so these flops would only clear on a clock edge.
  logic walker_load;
  logic walker_clk;

  assign walker_load = pass_start | walking | !rst_n;

  btk_clkgate u_gate_walker (
    .clk         (clk),
    .enable      (walker_load),
    .test_enable (scan_en),
    .gclk        (walker_clk)
  );

  always_ff @(posedge walker_clk or negedge rst_n) begin
    if (!rst_n) begin
      req_valid <= 1'b0;
      ro_write <= 1'b0;
      req_first <= 1'b0;
      ro_label <= '0;
      pending <= '0;
      root_q <= '0;
      root_known <= 1'b0;
    end else if (pass_start) begin
      pending <= allocated;
      root_known <= 1'b0;
    end else if (walking & slot_free) begin
      if (write_back) begin
        req_valid <= !read_granted;
        ro_write <= 1'b1;
        ro_label <= root_q;
      end else if (any_pending) begin
        req_valid <= 1'b1;
        ro_write <= 1'b0;
        req_first <= next_first;
        ro_label <= next_index;
        pending[next_index] <= 1'b0;
        if (next_first) begin
          root_q <= next_index;
          root_known <= 1'b1;
        end
      end else begin
        req_valid <= 1'b0;
      end
    end
  end

  // accumulator
  // Bits above the record fields and the valid bit are not stored.
  logic [REC_SAT:0]              acc_low;
  logic [REC_YMAX_LSB+ROW_BITS-1:REC_WEIGHT_LSB] acc_high;
  logic [REC_BITS-1:0]           acc_record;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [REC_BITS-1:0]           merged_record;
  /* verilator lint_on UNUSEDSIGNAL */
  logic                          acc_valid;

  assign acc_record = {{(REC_BITS - REC_YMAX_LSB - ROW_BITS){1'b0}}, acc_high, 1'b0, acc_low};

  moment_merge u_merge (
    .first  (acc_record),
    .second (ro_rdata),
    .merged (merged_record)
  );

  logic accumulator_clk;

  btk_clkgate u_gate_accumulator (
    .clk         (clk),
    .enable      (ret_valid),
    .test_enable (scan_en),
    .gclk        (accumulator_clk)
  );

  always_ff @(posedge accumulator_clk) begin
    if (ret_first) begin
      acc_low <= ro_rdata[REC_SAT:0];
      acc_high <= ro_rdata[REC_YMAX_LSB+ROW_BITS-1:REC_WEIGHT_LSB];
    end else begin
      acc_low <= merged_record[REC_SAT:0];
      acc_high <= merged_record[REC_YMAX_LSB+ROW_BITS-1:REC_WEIGHT_LSB];
    end
  end

  assign ro_wdata = {{(REC_BITS - REC_YMAX_LSB - ROW_BITS){1'b0}}, acc_high, 1'b1, acc_low};

  // spots
  logic       pass1_finish;
  logic       pass2_finish;
  logic [7:0] root_count;

  assign pass1_finish = (state == PASS1) & !any_pending & !req_valid & !ret_valid;
  assign pass2_finish = (state == PASS2) & !any_pending & !req_valid & !ret_valid & !root_open;

  assign sp_valid = acc_valid & (((state == PASS1) & ret_valid & ret_first) | pass1_finish);
  assign sp_count = acc_low[REC_COUNT_LSB +: REC_COUNT_BITS];
  assign sp_sat = acc_low[REC_SAT];
  assign sp_weight = acc_record[REC_WEIGHT_LSB +: REC_WEIGHT_BITS];
  assign sp_mx = acc_record[REC_MX_LSB +: REC_MX_BITS];
  assign sp_my = acc_record[REC_MY_LSB +: REC_MY_BITS];
  assign sp_end = state == SPOT_END;
  assign sp_roots = root_count;
  assign sp_overflow = lb_overflow;

  // pass sequence
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      acc_valid <= 1'b0;
      root_count <= '0;
      first_word_seen <= 1'b0;
      readable_half <= 1'b0;
      last_labels <= '0;
    end else begin
      if (rpt_first_word & ((state == PASS1) | (state == SPOT_END) | (state == WAIT_REPORT))) begin
        first_word_seen <= 1'b1;
      end
      case (state)
        IDLE: begin
          if (window_end) begin
            state <= WAIT_MOMENTS;
          end
        end
        WAIT_MOMENTS: begin
          if (moments_done) begin
            acc_valid <= 1'b0;
            root_count <= '0;
            first_word_seen <= 1'b0;
            state <= PASS1;
          end
        end
        PASS1: begin
          if (ret_valid) begin
            acc_valid <= 1'b1;
          end
          if (ret_valid & ret_first) begin
            root_count <= root_count + 8'd1;
          end
          if (pass1_finish) begin
            acc_valid <= 1'b0;
            state <= SPOT_END;
          end
        end
        SPOT_END: begin
          state <= WAIT_REPORT;
        end
        WAIT_REPORT: begin
          if (first_word_seen) begin
            first_word_seen <= 1'b0;
            state <= PASS2;
          end
        end
        PASS2: begin
          if (pass2_finish) begin
            readable_half <= !readable_half;
            last_labels <= {window_number, root_count, label_count};
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  assign readout_busy = (state != IDLE) | rpt_busy;

endmodule
