// Single-pass 8-connected labeler with an equivalence table in flops.
//
// A pixel takes three stages: the first reads its north-east neighbour from the
// label row RAM, the second registers that word into a three-column window, and
// the third resolves it. There a run start takes the smaller root of its
// neighbours or a new label, and every pixel merges with its north-east root by
// rewriting all table entries of the larger root in the same cycle, so the next
// pixel sees the union. A labeled pixel then waits in the output register until
// the next pixel shows whether its run ends there.
module labeler
  import btk_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst_n,
  input  logic                                 scan_en,
  input  logic                                 abort,

  input  logic                                 bg_valid,
  input  logic                                 bg_fg,
  input  logic [PIXEL_BITS-1:0]                bg_weight,
  input  logic [COL_BITS-1:0]                  bg_col,
  input  logic [ROW_BITS-1:0]                  bg_row,
  input  logic                                 bg_first,
  input  logic                                 bg_eol,
  input  logic                                 bg_eow,

  input  logic                                 readout_busy,

  output logic                                 labelrow_a_men,
  output logic                                 labelrow_a_wen,
  output logic [7:0]                           labelrow_a_addr,
  output logic [15:0]                          labelrow_a_din,
  output logic [15:0]                          labelrow_a_bm,
  output logic                                 labelrow_b_men,
  output logic                                 labelrow_b_ren,
  output logic [7:0]                           labelrow_b_addr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]                          labelrow_b_dout,
  /* verilator lint_on UNUSEDSIGNAL */

  output logic                                 lb_valid,
  output logic                                 lb_fg,
  output logic [LABEL_BITS-1:0]                lb_label,
  output logic                                 lb_drop,
  output logic                                 lb_run_new,
  output logic                                 lb_run_start,
  output logic                                 lb_run_end,
  output logic [PIXEL_BITS-1:0]                lb_weight,
  output logic [COL_BITS-1:0]                  lb_col,
  output logic [ROW_BITS-1:0]                  lb_row,
  output logic                                 lb_eow,

  output logic [N_LABELS-1:0][LABEL_BITS-1:0]  eq_table,
  output logic [7:0]                           label_count,
  output logic                                 lb_overflow,
  output logic                                 lb_window_active,
  output logic                                 lb_dropped
);

  // window acceptance
  logic window_accepted;
  logic take;
  logic restart;
  logic after_eol;
  logic first_row;

  logic accept;

  assign take = bg_valid & !abort & (bg_first | window_accepted);
  assign restart = take & bg_first & !readout_busy;
  assign accept = restart | (take & !bg_first);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_accepted <= 1'b0;
      lb_dropped <= 1'b0;
      after_eol <= 1'b0;
      first_row <= 1'b0;
    end else begin
      lb_dropped <= bg_valid & !abort & bg_first & readout_busy;
      if (abort) begin
        window_accepted <= 1'b0;
      end else if (bg_valid & bg_first) begin
        window_accepted <= !readout_busy & !bg_eow;
      end else if (take & bg_eow) begin
        window_accepted <= 1'b0;
      end
      if (accept) begin
        after_eol <= bg_eol;
        first_row <= (bg_first | first_row) & !bg_eol;
      end
    end
  end

  assign lb_window_active = window_accepted;

  // stage 1: north-east read
  assign labelrow_b_men = accept;
  assign labelrow_b_ren = accept;
  // The last pixel of a row reads column 1, which becomes the north label of the
  // next row's first pixel.
  assign labelrow_b_addr = bg_eol ? 8'd1 : bg_col + 8'd1;

  logic                  s1_valid;
  logic                  s1_fg;
  logic [PIXEL_BITS-1:0] s1_weight;
  logic [COL_BITS-1:0]   s1_col;
  logic [ROW_BITS-1:0]   s1_row;
  logic                  s1_first;
  logic                  s1_eol;
  logic                  s1_eow;
  logic                  s1_row_start;
  logic                  s1_first_row;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
    end else begin
      s1_valid <= accept;
    end
  end

  logic stage1_clk;

  btk_clkgate u_gate_stage1 (
    .clk         (clk),
    .enable      (accept),
    .test_enable (scan_en),
    .gclk        (stage1_clk)
  );

  always_ff @(posedge stage1_clk) begin
    s1_fg <= bg_fg;
    s1_weight <= bg_weight;
    s1_col <= bg_col;
    s1_row <= bg_row;
    s1_first <= bg_first;
    s1_eol <= bg_eol;
    s1_eow <= bg_eow;
    s1_row_start <= bg_first | after_eol;
    s1_first_row <= bg_first | first_row;
  end

  // stage 2: neighbour window
  // Before the shift, ne_entry holds the north label and n_entry the north-west
  // label of the pixel in stage 1.
  logic [7:0] n_entry;
  logic [7:0] ne_entry;
  logic       n_present;
  logic       nw_present;

  assign n_present = ne_entry[7] & !s1_first_row;
  assign nw_present = n_entry[7] & !s1_first_row & !s1_row_start;

  logic                  s2_valid;
  logic                  s2_fg;
  logic [PIXEL_BITS-1:0] s2_weight;
  logic [COL_BITS-1:0]   s2_col;
  logic [ROW_BITS-1:0]   s2_row;
  logic                  s2_eol;
  logic                  s2_eow;
  logic                  s2_ne_allowed;
  logic                  s2_a_valid;
  logic [LABEL_BITS-1:0] s2_a_label;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s2_valid <= 1'b0;
    end else begin
      s2_valid <= s1_valid & !restart & !abort;
    end
  end

  logic stage2_clk;

  btk_clkgate u_gate_stage2 (
    .clk         (clk),
    .enable      (s1_valid),
    .test_enable (scan_en),
    .gclk        (stage2_clk)
  );

  always_ff @(posedge stage2_clk) begin
    n_entry <= ne_entry;
    ne_entry <= labelrow_b_dout[7:0];
    s2_fg <= s1_fg;
    s2_weight <= s1_weight;
    s2_col <= s1_col;
    s2_row <= s1_row;
    s2_eol <= s1_eol;
    s2_eow <= s1_eow;
    s2_ne_allowed <= !s1_first_row & !s1_eol;
    s2_a_valid <= n_present | nw_present;
    s2_a_label <= n_present ? ne_entry[6:0] : n_entry[6:0];
  end

  // stage 3: resolve
  logic [N_LABELS-1:0][LABEL_BITS-1:0] table_q;
  logic                  run_active;
  logic                  run_dropped;
  logic                  run_new;
  logic [LABEL_BITS-1:0] run_label;
  logic [LABEL_BITS-1:0] run_root;

  logic                  ne_valid;
  logic                  run_start;
  logic [LABEL_BITS-1:0] root_a;
  logic [LABEL_BITS-1:0] root_b;
  logic                  a_greater;
  logic [LABEL_BITS-1:0] smaller_root;
  logic                  merge;
  logic                  allocate;
  logic                  drop_run;
  logic                  pixel_dropped;
  logic [LABEL_BITS-1:0] root_next;
  logic [LABEL_BITS-1:0] label_next;

  assign ne_valid = ne_entry[7] & s2_ne_allowed;
  assign run_start = s2_fg & !run_active;

  // candidate roots
  assign root_a = run_start ? table_q[s2_a_label] : run_root;
  assign root_b = table_q[ne_entry[6:0]];
  assign a_greater = root_a > root_b;
  assign smaller_root = a_greater ? root_b : root_a;

  always_comb begin
    merge = 1'b0;
    allocate = 1'b0;
    drop_run = 1'b0;
    root_next = run_root;
    label_next = run_label;
    if (s2_valid & s2_fg) begin
      if (run_start) begin
        if (s2_a_valid & ne_valid) begin
          merge = root_a != root_b;
          root_next = smaller_root;
          label_next = smaller_root;
        end else if (s2_a_valid) begin
          root_next = root_a;
          label_next = root_a;
        end else if (ne_valid) begin
          root_next = root_b;
          label_next = root_b;
        end else if (!label_count[7]) begin
          allocate = 1'b1;
          root_next = label_count[6:0];
          label_next = label_count[6:0];
        end else begin
          drop_run = 1'b1;
        end
      end else if (!run_dropped & ne_valid) begin
        merge = root_a != root_b;
        root_next = smaller_root;
      end
    end
  end

  assign pixel_dropped = run_start ? drop_run : run_dropped;

  // table rewrite
  // Both match vectors are formed before the comparison of the two roots has
  // settled, which keeps the compare off the path to the 128 equality tests.
  logic [N_LABELS-1:0] match_a;
  logic [N_LABELS-1:0] match_b;

  always_comb begin
    for (int i = 0; i < N_LABELS; i++) begin
      match_a[i] = table_q[i] == root_a;
      match_b[i] = table_q[i] == root_b;
    end
  end

  // The table and the run's root change only on a foreground pixel in stage 3.
  // The gate opens on every such pixel, because the merge and allocate
  // decisions lie behind the table read and the root compare. Reset opens it
  // too: a reset that is low from power-up has no falling edge in simulation,
  // so these flops would only clear on a clock edge.
  logic table_load;
  logic equiv_table_clk;

  assign table_load = (s2_valid & s2_fg) | !rst_n;

  btk_clkgate u_gate_equiv_table (
    .clk         (clk),
    .enable      (table_load),
    .test_enable (scan_en),
    .gclk        (equiv_table_clk)
  );

  always_ff @(posedge equiv_table_clk or negedge rst_n) begin
    if (!rst_n) begin
      table_q <= '0;
    end else begin
      for (int i = 0; i < N_LABELS; i++) begin
        if (merge & (a_greater ? match_a[i] : match_b[i])) begin
          table_q[i] <= smaller_root;
        end else if (allocate & (label_count[6:0] == LABEL_BITS'(i))) begin
          table_q[i] <= LABEL_BITS'(i);
        end
      end
    end
  end

  assign eq_table = table_q;

  // run and window state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run_active <= 1'b0;
      run_dropped <= 1'b0;
      run_new <= 1'b0;
      label_count <= '0;
      lb_overflow <= 1'b0;
    end else begin
      if (restart | abort) begin
        run_active <= 1'b0;
      end else if (s2_valid) begin
        run_active <= s2_fg & !s2_eol;
      end
      if (s2_valid & run_start) begin
        run_dropped <= drop_run;
        run_new <= allocate;
      end
      if (s1_valid & s1_first) begin
        label_count <= '0;
      end else if (allocate) begin
        label_count <= label_count + 8'd1;
      end
      if (s1_valid & s1_first) begin
        lb_overflow <= 1'b0;
      end else if (drop_run) begin
        lb_overflow <= 1'b1;
      end
    end
  end

  always_ff @(posedge equiv_table_clk or negedge rst_n) begin
    if (!rst_n) begin
      run_label <= '0;
      run_root <= '0;
    end else begin
      run_label <= label_next;
      run_root <= root_next;
    end
  end

  // label row write
  logic                  write_valid;
  logic [COL_BITS-1:0]   write_col;
  logic                  write_fg;
  logic [LABEL_BITS-1:0] write_label;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= s2_valid;
    end
  end

  logic stage3_clk;

  btk_clkgate u_gate_stage3 (
    .clk         (clk),
    .enable      (s2_valid),
    .test_enable (scan_en),
    .gclk        (stage3_clk)
  );

  always_ff @(posedge stage3_clk) begin
    write_col <= s2_col;
    write_fg <= s2_fg & !pixel_dropped;
    write_label <= label_next;
  end

  assign labelrow_a_men = write_valid;
  assign labelrow_a_wen = write_valid;
  assign labelrow_a_addr = write_col;
  assign labelrow_a_din = {8'd0, write_fg, write_label};
  assign labelrow_a_bm = 16'hFFFF;

  // output register
  logic                  held_valid;
  logic                  held_fg;
  logic [LABEL_BITS-1:0] held_label;
  logic                  held_drop;
  logic                  held_run_new;
  logic                  held_run_start;
  logic [PIXEL_BITS-1:0] held_weight;
  logic [COL_BITS-1:0]   held_col;
  logic [ROW_BITS-1:0]   held_row;
  logic                  held_eol;
  logic                  held_eow;

  assign lb_valid = held_valid & (s2_valid | held_eol);
  assign lb_fg = held_fg;
  assign lb_label = held_label;
  assign lb_drop = held_drop;
  assign lb_run_new = held_run_new;
  assign lb_run_start = held_run_start;
  assign lb_run_end = held_fg & (held_eol | !s2_fg);
  assign lb_weight = held_weight;
  assign lb_col = held_col;
  assign lb_row = held_row;
  assign lb_eow = lb_valid & held_eow;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held_valid <= 1'b0;
    end else if (restart | abort) begin
      held_valid <= 1'b0;
    end else if (s2_valid) begin
      held_valid <= 1'b1;
    end else if (lb_valid) begin
      held_valid <= 1'b0;
    end
  end

  always_ff @(posedge stage3_clk) begin
    held_fg <= s2_fg;
    held_label <= label_next;
    held_drop <= s2_fg & pixel_dropped;
    held_run_new <= run_start ? allocate : run_new;
    held_run_start <= run_start;
    held_weight <= s2_weight;
    held_col <= s2_col;
    held_row <= s2_row;
    held_eol <= s2_eol;
    held_eow <= s2_eow;
  end

endmodule
