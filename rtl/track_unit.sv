// Track unit: centroid divide, size filter, association, track start and drop.
// Candidate spots pass the divider and are measured by every track slot at once,
// and a spot that falls inside no gate starts a track in the lowest free slot.
// After the window's last spot, conflicts between slots are settled one slot per
// cycle. Once no report is leaving, the slots' status settles in the last check
// and tr_done follows, while the filters finish each value ahead of the report
// word that carries it. The next window's spots must not arrive before tr_done,
// which the window drop rule upstream ensures.
module track_unit #(
  parameter int N_TRACKS = btk_pkg::N_TRACKS
) (
  input  logic        clk_a,
  input  logic        clk_b,
  input  logic        rst_n,
  input  logic        scan_en,
  // spots
  input  logic        sp_valid,
  input  logic [12:0] sp_count,
  input  logic        sp_sat,
  input  logic [23:0] sp_weight,
  input  logic [31:0] sp_mx,
  input  logic [29:0] sp_my,
  input  logic        sp_end,
  input  logic [7:0]  sp_roots,
  input  logic        sp_overflow,
  // settings
  input  logic [12:0] size_min,
  input  logic [12:0] size_max,
  input  logic [15:0] gate,
  input  logic [7:0]  alpha,
  input  logic [7:0]  beta,
  input  logic [3:0]  max_misses,
  input  logic        track_clear,
  // report side
  input  logic        rpt_busy,
  output logic        tr_done,
  input  logic [3:0]  tr_sel,
  output logic        tr_active,
  output logic        tr_new,
  output logic        tr_coast,
  output logic [3:0]  tr_misses,
  output logic [15:0] tr_x,
  output logic [15:0] tr_y,
  output logic [15:0] tr_vx,
  output logic [15:0] tr_vy,
  output logic [12:0] tr_count,
  output logic [7:0]  tr_spots,
  output logic        tr_overflow,
  output logic        tr_saturated,
  output logic [11:0] tr_window
);

  if ((N_TRACKS < 4) || (N_TRACKS > 12)) begin : g_size_check
    $error("track_unit: N_TRACKS must lie between 4 and 12");
  end

  localparam int A_TRACKS = N_TRACKS / 2;
  localparam int INDEX_BITS = btk_pkg::LABEL_BITS;

  // candidate filter
  logic        candidate;
  logic        in_valid;
  logic        in_end;
  logic [12:0] in_count;
  logic [23:0] in_weight;
  logic [31:0] in_mx;
  logic [29:0] in_my;

  assign candidate = sp_valid && !sp_sat && (sp_weight != 24'b0) && (sp_count >= size_min) && (sp_count <= size_max);

  always_ff @(posedge clk_b or negedge rst_n) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
      in_end <= 1'b0;
    end else begin
      in_valid <= candidate;
      in_end <= sp_end;
    end
  end

  // Operands are taken with every spot, the candidate test being too deep for
  // the gate, and the divider reads them only after a candidate.
  logic operand_clk;

  btk_clkgate u_gate_operand (
    .clk         (clk_b),
    .enable      (sp_valid),
    .test_enable (scan_en),
    .gclk        (operand_clk)
  );

  always_ff @(posedge operand_clk) begin
    in_count <= sp_count;
    in_weight <= sp_weight;
    in_mx <= sp_mx;
    in_my <= sp_my;
  end

  // centroid
  logic        spot_valid;
  logic        spot_end;
  logic [12:0] spot_count;
  logic [15:0] spot_zx;
  logic [15:0] spot_zy;

  track_divider #(
    .PAYLOAD_BITS(13)
  ) u_divider (
    .clk        (clk_b),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .in_valid   (in_valid),
    .in_end     (in_end),
    .in_payload (in_count),
    .in_weight  (in_weight),
    .in_mx      (in_mx),
    .in_my      (in_my),
    .out_valid  (spot_valid),
    .out_end    (spot_end),
    .out_payload(spot_count),
    .out_zx     (spot_zx),
    .out_zy     (spot_zy)
  );

  // spot numbering within the window
  logic [INDEX_BITS-1:0] spot_number;

  always_ff @(posedge clk_b or negedge rst_n) begin
    if (!rst_n) begin
      spot_number <= '0;
    end else if (spot_end) begin
      spot_number <= '0;
    end else if (spot_valid) begin
      spot_number <= spot_number + 1'b1;
    end
  end

  // spot beside the slots' distance stage
  logic                  match_valid;
  logic [15:0]           match_zx;
  logic [15:0]           match_zy;
  logic [12:0]           match_count;
  logic [INDEX_BITS-1:0] match_index;

  always_ff @(posedge clk_b or negedge rst_n) begin
    if (!rst_n) begin
      match_valid <= 1'b0;
    end else begin
      match_valid <= spot_valid;
    end
  end

  always_ff @(posedge clk_b) begin
    match_zx <= spot_zx;
    match_zy <= spot_zy;
    match_count <= spot_count;
    match_index <= spot_number;
  end

  // spot beside the start decision
  logic        start_valid;
  logic [15:0] start_zx;
  logic [15:0] start_zy;
  logic [12:0] start_count;

  always_ff @(posedge clk_b or negedge rst_n) begin
    if (!rst_n) begin
      start_valid <= 1'b0;
    end else begin
      start_valid <= match_valid;
    end
  end

  always_ff @(posedge clk_b) begin
    start_zx <= match_zx;
    start_zy <= match_zy;
    start_count <= match_count;
  end

  // sequencer
  // The checks start in the cycle after spot_end. The last spot is kept two cycles
  // before, and its start decision falls in the first check. The filters start
  // two cycles before the slots settle, since their first write comes five steps
  // in, and settle falls in the last check, so a loss found there still counts.
  typedef enum logic [1:0] {
    STREAM,
    RESOLVE,
    HOLD
  } phase_t;

  phase_t     phase;
  logic [3:0] resolve_slot;
  logic       resolve;
  logic       engine_start;
  logic [1:0] start_delay;
  logic       settle;
  logic       engine_running;
  logic [1:0] engine_product;
  logic [2:0] engine_digit;
  logic       engine_last;

  assign resolve = (phase == RESOLVE);
  assign settle = start_delay[1];

  always_comb begin
    engine_start = !engine_running && !rpt_busy;
    engine_start = engine_start && (((phase == RESOLVE) && (resolve_slot == 4'(N_TRACKS - 3))) || (phase == HOLD));
    engine_last = engine_running && (engine_product == 2'd2);
  end

  always_ff @(posedge clk_b or negedge rst_n) begin
    if (!rst_n) begin
      phase <= STREAM;
      resolve_slot <= 4'b0;
      start_delay <= 2'b0;
    end else begin
      start_delay <= {start_delay[0], engine_start};
      case (phase)
        STREAM: begin
          if (spot_end) begin
            phase <= RESOLVE;
            resolve_slot <= 4'b0;
          end
        end
        RESOLVE: begin
          resolve_slot <= resolve_slot + 4'b1;
          if (resolve_slot == 4'(N_TRACKS - 1)) begin
            phase <= settle ? STREAM : HOLD;
          end
        end
        HOLD: begin
          if (engine_start) begin
            phase <= STREAM;
          end
        end
        default: phase <= STREAM;
      endcase
    end
  end

  // filter step sequence
  // Two products of five Booth digits each, both axes at once (alpha, then beta),
  // then one step for px and py. Counted from the start, x and y are final after
  // 6 cycles, vx and vy after 11 and px and py after 12. The report reads x no
  // earlier than N_TRACKS + 7 cycles and vx no earlier than N_TRACKS + 11, and a
  // spot sent in the tr_done cycle meets px and py 12 cycles after the start.
  logic       next_running;
  logic [1:0] next_product;
  logic [2:0] next_digit;

  always_comb begin
    next_running = engine_running;
    next_product = engine_product;
    next_digit = engine_digit;
    if (engine_start) begin
      next_running = 1'b1;
      next_product = 2'd0;
      next_digit = 3'd4;
    end else if (engine_last) begin
      next_running = 1'b0;
    end else if (engine_running) begin
      if ((engine_product < 2'd2) && (engine_digit != 3'd0)) begin
        next_digit = engine_digit - 3'd1;
      end else begin
        next_product = engine_product + 2'd1;
        next_digit = 3'd4;
      end
    end
  end

  always_ff @(posedge clk_b or negedge rst_n) begin
    if (!rst_n) begin
      engine_running <= 1'b0;
      engine_product <= 2'd0;
      engine_digit <= 3'd0;
    end else begin
      engine_running <= next_running;
      engine_product <= next_product;
      engine_digit <= next_digit;
    end
  end

  // step controls, decoded one cycle ahead
  logic [9:0] coefficient;
  logic [2:0] booth_bits;
  logic       step_first;
  logic       step_velocity;
  logic       step_predict;
  logic       booth_one;
  logic       booth_two;
  logic       booth_negative;
  logic       write_position;
  logic       write_velocity;
  logic       write_prediction;

  always_comb begin
    coefficient = {2'b0, (next_product == 2'd0) ? alpha : beta};
    case (next_digit)
      3'd4: booth_bits = {coefficient[9:8], coefficient[7]};
      3'd3: booth_bits = coefficient[7:5];
      3'd2: booth_bits = coefficient[5:3];
      3'd1: booth_bits = coefficient[3:1];
      default: booth_bits = {coefficient[1:0], 1'b0};
    endcase
  end

  always_ff @(posedge clk_b or negedge rst_n) begin
    if (!rst_n) begin
      step_first <= 1'b0;
      step_velocity <= 1'b0;
      step_predict <= 1'b0;
      booth_one <= 1'b0;
      booth_two <= 1'b0;
      booth_negative <= 1'b0;
      write_position <= 1'b0;
      write_velocity <= 1'b0;
      write_prediction <= 1'b0;
      tr_done <= 1'b0;
    end else begin
      step_first <= (next_digit == 3'd4) || (next_product == 2'd2);
      step_velocity <= (next_product == 2'd1);
      step_predict <= (next_product == 2'd2);
      if (next_product == 2'd2) begin
        booth_one <= 1'b1;
        booth_two <= 1'b0;
        booth_negative <= 1'b0;
      end else begin
        booth_one <= booth_bits[1] ^ booth_bits[0];
        booth_two <= (booth_bits == 3'b100) || (booth_bits == 3'b011);
        booth_negative <= booth_bits[2];
      end
      write_position <= next_running && (next_product == 2'd0) && (next_digit == 3'd0);
      write_velocity <= next_running && (next_product == 2'd1) && (next_digit == 3'd0);
      write_prediction <= next_running && (next_product == 2'd2);
      tr_done <= settle;
    end
  end

  // window summary
  logic       window_open;
  logic [7:0] pending_roots;
  logic       pending_overflow;
  logic       pending_saturated;

  always_ff @(posedge clk_b or negedge rst_n) begin
    if (!rst_n) begin
      window_open <= 1'b0;
      pending_roots <= 8'b0;
      pending_overflow <= 1'b0;
      pending_saturated <= 1'b0;
    end else begin
      if (sp_valid || sp_end) begin
        window_open <= 1'b1;
      end else if (tr_done) begin
        window_open <= 1'b0;
      end
      if (sp_end) begin
        pending_roots <= sp_roots;
        pending_overflow <= sp_overflow;
      end
      if (sp_valid && sp_sat) begin
        pending_saturated <= 1'b1;
      end else if (settle) begin
        pending_saturated <= 1'b0;
      end
    end
  end

  logic summary_load;
  logic summary_clk;

  // Reset opens the gate too: a reset that is low from power-up has no falling
  // edge in simulation, so these flops would only clear on a clock edge.
  assign summary_load = settle | !rst_n;

  btk_clkgate u_gate_summary (
    .clk         (clk_b),
    .enable      (summary_load),
    .test_enable (scan_en),
    .gclk        (summary_clk)
  );

  always_ff @(posedge summary_clk or negedge rst_n) begin
    if (!rst_n) begin
      tr_spots <= 8'b0;
      tr_overflow <= 1'b0;
      tr_saturated <= 1'b0;
      tr_window <= 12'b0;
    end else begin
      tr_spots <= pending_roots;
      tr_overflow <= pending_overflow;
      tr_saturated <= pending_saturated;
      tr_window <= tr_window + 12'd1;
    end
  end

  // track clear, held while a window or its report is in progress
  // The window stays open through the tr_done cycle and rpt_busy rises in the
  // next one, so a clear never falls between an update and its report.
  logic clear_pending;
  logic clear_tracks;

  assign clear_tracks = (clear_pending || track_clear) && !window_open && !rpt_busy;

  always_ff @(posedge clk_b or negedge rst_n) begin
    if (!rst_n) begin
      clear_pending <= 1'b0;
    end else if (clear_tracks) begin
      clear_pending <= 1'b0;
    end else if (track_clear) begin
      clear_pending <= 1'b1;
    end
  end

  // track slots
  logic [N_TRACKS-1:0]   slot_in_gate;
  logic [N_TRACKS-1:0]   slot_free;
  logic [N_TRACKS-1:0]   slot_start;
  logic [N_TRACKS-1:0]   slot_has_spot;
  logic [INDEX_BITS-1:0] slot_spot_index [N_TRACKS];
  logic [15:0]           slot_distance [N_TRACKS];
  logic [N_TRACKS-1:0]   slot_active;
  logic [N_TRACKS-1:0]   slot_new;
  logic [N_TRACKS-1:0]   slot_coast;
  logic [3:0]            slot_misses [N_TRACKS];
  logic [17:0]           slot_x [N_TRACKS];
  logic [17:0]           slot_y [N_TRACKS];
  logic [15:0]           slot_vx [N_TRACKS];
  logic [15:0]           slot_vy [N_TRACKS];
  logic [12:0]           slot_count [N_TRACKS];

  // broadcast of the slot under resolution
  logic                  resolve_has_spot;
  logic [INDEX_BITS-1:0] resolve_index;
  logic [15:0]           resolve_distance;

  always_comb begin
    resolve_has_spot = 1'b0;
    resolve_index = '0;
    resolve_distance = 16'b0;
    for (int i = 0; i < N_TRACKS; i++) begin
      if (resolve_slot == 4'(i)) begin
        resolve_has_spot = slot_has_spot[i];
        resolve_index = slot_spot_index[i];
        resolve_distance = slot_distance[i];
      end
    end
  end

  // start in the lowest free slot
  logic                start_request;
  logic [N_TRACKS-1:0] lowest_free;

  always_comb begin
    start_request = start_valid && (slot_in_gate == '0);
    lowest_free = slot_free & (~slot_free + 1'b1);
    slot_start = start_request ? lowest_free : '0;
  end

  for (genvar i = 0; i < N_TRACKS; i++) begin : g_slot
    logic slot_clk;

    if (i < A_TRACKS) begin : g_clock_a
      assign slot_clk = clk_a;
    end else begin : g_clock_b
      assign slot_clk = clk_b;
    end

    track_assoc #(
      .INDEX(i)
    ) u_assoc (
      .clk             (slot_clk),
      .rst_n           (rst_n),
      .scan_en         (scan_en),
      .gate            (gate),
      .max_misses      (max_misses),
      .spot_zx         (spot_zx),
      .spot_zy         (spot_zy),
      .match_valid     (match_valid),
      .match_count     (match_count),
      .match_index     (match_index),
      .in_gate         (slot_in_gate[i]),
      .start           (slot_start[i]),
      .start_zx        (start_zx),
      .start_zy        (start_zy),
      .start_count     (start_count),
      .free            (slot_free[i]),
      .resolve         (resolve),
      .resolve_slot    (resolve_slot),
      .resolve_has_spot(resolve_has_spot),
      .resolve_index   (resolve_index),
      .resolve_distance(resolve_distance),
      .has_spot        (slot_has_spot[i]),
      .spot_index      (slot_spot_index[i]),
      .spot_distance   (slot_distance[i]),
      .step_first      (step_first),
      .step_velocity   (step_velocity),
      .step_predict    (step_predict),
      .booth_one       (booth_one),
      .booth_two       (booth_two),
      .booth_negative  (booth_negative),
      .write_position  (write_position),
      .write_velocity  (write_velocity),
      .write_prediction(write_prediction),
      .settle          (settle),
      .clear           (clear_tracks),
      .active          (slot_active[i]),
      .is_new          (slot_new[i]),
      .coast           (slot_coast[i]),
      .misses          (slot_misses[i]),
      .x               (slot_x[i]),
      .y               (slot_y[i]),
      .vx              (slot_vx[i]),
      .vy              (slot_vy[i]),
      .count           (slot_count[i])
    );
  end

  // read port
  logic [17:0] read_x;
  logic [17:0] read_y;

  always_comb begin
    tr_active = 1'b0;
    tr_new = 1'b0;
    tr_coast = 1'b0;
    tr_misses = 4'b0;
    read_x = 18'b0;
    read_y = 18'b0;
    tr_vx = 16'b0;
    tr_vy = 16'b0;
    tr_count = 13'b0;
    for (int i = 0; i < N_TRACKS; i++) begin
      if (tr_sel == 4'(i)) begin
        tr_active = slot_active[i];
        tr_new = slot_new[i];
        tr_coast = slot_coast[i];
        tr_misses = slot_misses[i];
        read_x = slot_x[i];
        read_y = slot_y[i];
        tr_vx = slot_vx[i];
        tr_vy = slot_vy[i];
        tr_count = slot_count[i];
      end
    end
  end

  // reported position clamped to 0..65535
  always_comb begin
    if (read_x[17]) begin
      tr_x = 16'h0000;
    end else if (read_x[16]) begin
      tr_x = 16'hFFFF;
    end else begin
      tr_x = read_x[15:0];
    end
    if (read_y[17]) begin
      tr_y = 16'h0000;
    end else if (read_y[16]) begin
      tr_y = 16'hFFFF;
    end else begin
      tr_y = read_y[15:0];
    end
  end

endmodule
