// Segment mapper: turns each candidate's inverse-depth interval into a clipped epipolar
// segment for the search lanes. A candidate enters every 16 cycles and passes three
// stations and the output register, 16 cycles each. One multiply-adder, one normalizer
// with three iterative dividers and one clipping search serve them on a fixed schedule
// by phase, and the whole schedule freezes only at phase 14 while the output is full.
module idf_mapper
  import idf_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  // Only the projection and depth fields of the shared configuration are read here
  /* verilator lint_off UNUSEDSIGNAL */
  input  config_t     cfg,
  /* verilator lint_on UNUSEDSIGNAL */

  input  logic        cand_valid,
  output logic        cand_ready,
  input  logic [95:0] cand_data,

  output logic        prior_valid,
  input  logic        prior_ready,
  output logic        prior_tile,
  output logic [9:0]  prior_pixel,
  input  logic        prior_rsp_valid,
  input  logic [15:0] prior_mean,
  input  logic [15:0] prior_variance,
  input  logic [3:0]  tile_held,

  output logic        segment_valid,
  input  logic        segment_ready,
  output segment_t    segment,

  input  logic        pipeline_empty,
  output logic        config_swap,

  input  logic        scan_en
);

  localparam int Q_BITS = 45;
  localparam int ROW_BITS = 42;
  localparam int P_BITS = 61;

  // Column bound is 1279 * 256, so that X >>> 8 stays at or below 1278
  localparam logic signed [21:0] COLUMN_LIMIT = 22'sd327424;

  typedef enum logic [1:0] {
    ENTRY_CANDIDATE = 2'd0,
    ENTRY_WINDOW_END = 2'd1,
    ENTRY_ROW_FILL = 2'd2
  } entry_kind_t;

  // Fields that only ride along to the output
  typedef struct packed {
    logic              tile;
    logic [5:0]        band;
    logic              band_end;
    logic signed [8:0] gradient_x;
    logic signed [8:0] gradient_y;
    logic [2:0]        direction;
    logic [4:0][7:0]   samples;
  } carried_t;

  logic [3:0] phase;
  logic       advance;

  // The reserved and unused fields of both words are ignored on input
  /* verilator lint_off UNUSEDSIGNAL */
  candidate_t    head;
  window_token_t head_token;
  /* verilator lint_on UNUSEDSIGNAL */

  assign head = candidate_t'(cand_data);
  assign head_token = window_token_t'(cand_data);

  // Configuration terms
  logic signed [31:0] h [9];
  logic signed [31:0] translation [3];
  logic signed [17:0] depth_min;
  logic signed [17:0] depth_max;

  always_comb begin
    for (int i = 0; i < 9; i++) begin
      h[i] = $signed(cfg.homography[i]);
    end
    for (int i = 0; i < 3; i++) begin
      translation[i] = $signed(cfg.translation[i]);
    end
  end

  assign depth_min = 18'(cfg.depth_min);
  assign depth_max = 18'(cfg.depth_max);

  // Station registers
  logic              s1_valid;
  entry_kind_t       s1_kind;
  logic [10:0]       s1_x;
  logic [9:0]        s1_y;
  logic              s1_no_prior;
  logic              s1_reject;
  logic [15:0]       s1_depth_low;
  logic [15:0]       s1_depth_high;
  carried_t          s1_carried;

  logic              s2_valid;
  entry_kind_t       s2_kind;
  logic              s2_reject;
  logic [15:0]       s2_depth_low;
  logic [15:0]       s2_depth_high;
  logic signed [19:0] s2_x_low;
  logic signed [19:0] s2_y_low;
  logic [9:0]        s2_pixel;
  carried_t          s2_carried;

  logic              s3_valid;
  entry_kind_t       s3_kind;
  logic              s3_reject;
  logic [15:0]       s3_depth_low;
  logic [15:0]       s3_span;
  logic signed [19:0] s3_x_low;
  logic signed [19:0] s3_y_low;
  logic [9:0]        s3_pixel;
  carried_t          s3_carried;

  logic              s4_valid;
  logic              s4_search;
  logic [6:0]        s4_steps;
  logic              s4_zero;

  // Phase counter and freeze
  // The output register is reloaded at phase 15, so the schedule waits at phase 14
  // while it still holds a segment that the lanes have not taken.
  assign advance = !(phase == 4'd14 && s3_valid && segment_valid && !segment_ready);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= '0;
    end else if (advance) begin
      phase <= phase + 4'd1;
    end
  end

  logic s1_row_fill;
  logic s4_candidate;

  assign s1_row_fill = s1_valid && s1_kind == ENTRY_ROW_FILL;

  // Prior read
  logic        prior_held;
  logic        prior_outstanding;
  logic [15:0] held_mean;
  logic [15:0] held_variance;
  logic [1:0]  window_number;
  logic        prior_want;

  // No request in phases 0 and 1, so the held mean stays put until the entering
  // candidate has used it in phase 4
  assign prior_want = cand_valid && head.kind == CAND_PIXEL && !prior_held && !prior_outstanding
      && !prior_valid && !cand_ready && tile_held[window_number] && phase > 4'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prior_valid <= 1'b0;
      prior_outstanding <= 1'b0;
    end else begin
      if (prior_valid && prior_ready) begin
        prior_valid <= 1'b0;
        prior_outstanding <= 1'b1;
      end else if (prior_want) begin
        prior_valid <= 1'b1;
      end
      if (prior_rsp_valid) begin
        prior_outstanding <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (prior_want) begin
      prior_tile <= window_number[0];
      prior_pixel <= {head.y[3:0], head.x[5:0]};
    end
  end

  always_ff @(posedge clk) begin
    if (prior_rsp_valid) begin
      held_mean <= prior_mean;
      held_variance <= prior_variance;
    end
  end

  // Row cache
  // H_k1 * y + H_k2 is reused while candidates stay on one row. A new row costs one
  // bubble frame in the first station, which computes it in the slots of phases 2, 5 and 6.
  logic                       row_valid;
  logic [9:0]                 row_y;
  logic signed [ROW_BITS-1:0] row_term [3];

  // Entry decision at phase 14 for the load at phase 15
  typedef enum logic [2:0] {
    DECIDE_NONE,
    DECIDE_CANDIDATE,
    DECIDE_WINDOW_END,
    DECIDE_ROW_FILL,
    DECIDE_DROP
  } decision_t;

  decision_t decision;
  decision_t decision_next;
  logic      frame_start_waiting;
  logic      prior_held_next;

  assign prior_held_next = prior_held || prior_rsp_valid;
  assign frame_start_waiting = cand_valid && head.kind == CAND_FRAME_START;

  always_comb begin
    decision_next = DECIDE_NONE;
    if (cand_valid && !cand_ready) begin
      case (head.kind)
        CAND_PIXEL: begin
          if (!row_valid || row_y != head.y) begin
            decision_next = DECIDE_ROW_FILL;
          end else if (prior_held_next) begin
            decision_next = DECIDE_CANDIDATE;
          end
        end
        // A window-end token waits for its own tile, so the mapper is never more than one window
        // ahead of the inbound tiles and a window number mod 4 tells the two held tiles apart.
        CAND_WINDOW_END: begin
          if (tile_held[window_number]) begin
            decision_next = DECIDE_WINDOW_END;
          end
        end
        CAND_FRAME_START: decision_next = DECIDE_NONE;
        default: decision_next = DECIDE_DROP;
      endcase
    end
  end

  // Frame start
  typedef enum logic [1:0] {
    FRAME_IDLE,
    FRAME_SWAP,
    FRAME_EMIT
  } frame_state_t;

  frame_state_t frame_state;
  logic [1:0]   drain_count;
  logic         stations_empty;

  assign stations_empty = !s1_valid && !s2_valid && !s3_valid && !s4_valid;

  // The lanes' busy flag can lag a segment handover, so the drain must hold two cycles
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain_count <= '0;
    end else if (!(stations_empty && decision == DECIDE_NONE && !segment_valid && pipeline_empty)) begin
      drain_count <= '0;
    end else if (drain_count != 2'd2) begin
      drain_count <= drain_count + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_state <= FRAME_IDLE;
      config_swap <= 1'b0;
    end else begin
      config_swap <= 1'b0;
      case (frame_state)
        FRAME_IDLE: begin
          if (frame_start_waiting && !cand_ready && drain_count == 2'd2) begin
            frame_state <= FRAME_SWAP;
            config_swap <= 1'b1;
          end
        end
        FRAME_SWAP: frame_state <= FRAME_EMIT;
        default: frame_state <= FRAME_IDLE;
      endcase
    end
  end

  // Candidate handshake and entry control
  logic entering;

  assign entering = phase == 4'd15 && (decision == DECIDE_CANDIDATE || decision == DECIDE_WINDOW_END
      || decision == DECIDE_ROW_FILL);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cand_ready <= 1'b0;
      decision <= DECIDE_NONE;
    end else begin
      cand_ready <= frame_state == FRAME_SWAP;
      if (advance && phase == 4'd14) begin
        decision <= decision_next;
        if (decision_next == DECIDE_CANDIDATE || decision_next == DECIDE_WINDOW_END
            || decision_next == DECIDE_DROP) begin
          cand_ready <= 1'b1;
        end
      end else if (phase == 4'd15) begin
        decision <= DECIDE_NONE;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prior_held <= 1'b0;
      window_number <= '0;
      row_valid <= 1'b0;
      row_y <= '0;
    end else begin
      if (prior_rsp_valid) begin
        prior_held <= 1'b1;
      end
      if (phase == 4'd15) begin
        if (decision == DECIDE_CANDIDATE) begin
          prior_held <= 1'b0;
        end
        if (decision == DECIDE_WINDOW_END) begin
          window_number <= window_number + 2'd1;
        end
        if (decision == DECIDE_ROW_FILL) begin
          row_valid <= 1'b1;
          row_y <= head.y;
        end
      end
      if (frame_state == FRAME_SWAP) begin
        row_valid <= 1'b0;
      end
    end
  end

  // Station valid bits
  logic transfer;

  assign transfer = phase == 4'd15;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
      s2_valid <= 1'b0;
      s3_valid <= 1'b0;
      s4_valid <= 1'b0;
    end else if (transfer) begin
      s1_valid <= entering;
      s2_valid <= s1_valid && s1_kind != ENTRY_ROW_FILL;
      s3_valid <= s2_valid;
      s4_valid <= s3_valid;
    end
  end

  // Carried fields, loaded once a frame through gated clocks
  logic     s1_clock;
  logic     s2_clock;
  logic     s3_clock;
  carried_t entry_carried;

  idf_clock_gate u_gate_s1 (
    .clk       (clk),
    .enable    (entering),
    .scan_en   (scan_en),
    .gated_clk (s1_clock)
  );

  idf_clock_gate u_gate_s2 (
    .clk       (clk),
    .enable    (transfer && s1_valid),
    .scan_en   (scan_en),
    .gated_clk (s2_clock)
  );

  idf_clock_gate u_gate_s3 (
    .clk       (clk),
    .enable    (transfer && s2_valid),
    .scan_en   (scan_en),
    .gated_clk (s3_clock)
  );

  always_comb begin
    entry_carried.tile = window_number[0];
    entry_carried.band = decision == DECIDE_WINDOW_END ? head_token.band : head.band;
    entry_carried.band_end = head_token.band_end;
    entry_carried.gradient_x = head.gradient_x;
    entry_carried.gradient_y = head.gradient_y;
    entry_carried.direction = head.direction;
    entry_carried.samples = head.reference;
  end

  always_ff @(posedge s1_clock) begin
    s1_carried <= entry_carried;
    s1_x <= head.x;
    s1_y <= head.y;
    s1_no_prior <= held_variance == '0;
    case (decision)
      DECIDE_WINDOW_END: s1_kind <= ENTRY_WINDOW_END;
      DECIDE_ROW_FILL: s1_kind <= ENTRY_ROW_FILL;
      default: s1_kind <= ENTRY_CANDIDATE;
    endcase
  end

  always_ff @(posedge s2_clock) begin
    s2_carried <= s1_carried;
    s2_kind <= s1_kind;
    s2_pixel <= {s1_y[3:0], s1_x[5:0]};
    s2_reject <= s1_reject;
    s2_depth_low <= s1_depth_low;
    s2_depth_high <= s1_depth_high;
  end

  always_ff @(posedge s3_clock) begin
    s3_carried <= s2_carried;
    s3_kind <= s2_kind;
    s3_pixel <= s2_pixel;
    s3_reject <= s2_reject;
    s3_depth_low <= s2_depth_low;
    s3_span <= s2_depth_high - s2_depth_low;
    s3_x_low <= s2_x_low;
    s3_y_low <= s2_y_low;
  end

  // Shared units
  logic signed [Q_BITS-1:0] mul_a;
  logic [15:0]              mul_b;
  logic signed [Q_BITS-1:0] mul_c;
  logic                     mul_load_c;
  logic signed [P_BITS-1:0] product;
  logic signed [Q_BITS-1:0] product_q;
  logic [7:0]               root;

  idf_mapper_multiply #(
    .A_BITS  (Q_BITS),
    .C_BITS  (Q_BITS),
    .C_SHIFT (8),
    .P_BITS  (P_BITS)
  ) u_multiply (
    .clk     (clk),
    .enable  (advance),
    .a       (mul_a),
    .b       (mul_b),
    .c       (mul_c),
    .load_c  (mul_load_c),
    .product (product)
  );

  // Projection products carry eight fraction bits, which are zero for H * x + row
  assign product_q = product[Q_BITS+7:8];

  idf_isqrt u_isqrt (
    .clk      (clk),
    .load     (entering),
    .step     (advance && phase <= 4'd3),
    .in_value (held_variance),
    .out_root (root)
  );

  // Reciprocals of q2 at both depths and of the major length
  logic [44:0] normalize_in;
  logic        normalize_load;
  logic [14:0] normal_divisor;
  logic [5:0]  normal_exponent;
  logic [15:0] recip_low;
  logic [5:0]  exponent_low;
  logic [15:0] recip_high;
  logic [5:0]  exponent_high;
  logic [15:0] recip_major;
  logic [5:0]  exponent_major;
  logic [20:0] major_length;

  assign normalize_in = phase == 4'd1 ? 45'(major_length) : product_q;
  assign normalize_load = advance && (phase == 4'd8 || phase == 4'd9 || phase == 4'd1);

  idf_mapper_normalize u_normalize (
    .clk          (clk),
    .load         (normalize_load),
    .in_value     (normalize_in),
    .out_divisor  (normal_divisor),
    .out_exponent (normal_exponent)
  );

  idf_mapper_divide u_divide_low (
    .clk          (clk),
    .load         (advance && phase == 4'd9),
    .step         (advance && (phase >= 4'd10 || phase <= 4'd1)),
    .finish       (advance && phase == 4'd1),
    .in_divisor   (normal_divisor),
    .in_exponent  (normal_exponent),
    .out_quotient (recip_low),
    .out_exponent (exponent_low)
  );

  idf_mapper_divide u_divide_high (
    .clk          (clk),
    .load         (advance && phase == 4'd10),
    .step         (advance && (phase >= 4'd11 || phase <= 4'd2)),
    .finish       (advance && phase == 4'd2),
    .in_divisor   (normal_divisor),
    .in_exponent  (normal_exponent),
    .out_quotient (recip_high),
    .out_exponent (exponent_high)
  );

  idf_mapper_divide u_divide_major (
    .clk          (clk),
    .load         (advance && phase == 4'd2),
    .step         (advance && phase >= 4'd3 && phase <= 4'd10),
    .finish       (advance && phase == 4'd10),
    .in_divisor   (normal_divisor),
    .in_exponent  (normal_exponent),
    .out_quotient (recip_major),
    .out_exponent (exponent_major)
  );

  // Multiplier issue, one slot a phase
  // Products are scaled by 256: H is issued as H << 3 and x or y as x << 5, and the
  // addend enters at bit 8, so q_k comes out of the same bits as H * x + row.
  logic signed [Q_BITS-1:0] a_hold;
  logic signed [20:0]       minor_delta;

  function automatic logic signed [Q_BITS-1:0] scaled(input logic signed [31:0] value);
    return Q_BITS'(value) <<< 3;
  endfunction

  always_comb begin
    mul_a = '0;
    mul_b = '0;
    mul_c = '0;
    mul_load_c = 1'b1;
    case (phase)
      4'd2: begin
        mul_a = s1_row_fill ? scaled(h[7]) : scaled(h[6]);
        mul_b = s1_row_fill ? {1'b0, s1_y, 5'b00000} : {s1_x, 5'b00000};
        mul_c = s1_row_fill ? Q_BITS'(h[8]) : Q_BITS'(row_term[2]);
      end
      4'd5: begin
        mul_a = s1_row_fill ? scaled(h[1]) : Q_BITS'(translation[2]);
        mul_b = s1_row_fill ? {1'b0, s1_y, 5'b00000} : s1_depth_low;
        mul_c = s1_row_fill ? Q_BITS'(h[2]) : product_q;
      end
      4'd6: begin
        mul_a = s1_row_fill ? scaled(h[4]) : Q_BITS'(translation[2]);
        mul_b = s1_row_fill ? {1'b0, s1_y, 5'b00000} : s1_depth_high;
        mul_c = Q_BITS'(h[5]);
        mul_load_c = s1_row_fill;
      end
      4'd13: begin
        mul_a = scaled(h[0]);
        mul_b = {s1_x, 5'b00000};
        mul_c = Q_BITS'(row_term[0]);
      end
      4'd14: begin
        mul_a = scaled(h[3]);
        mul_b = {s1_x, 5'b00000};
        mul_c = Q_BITS'(row_term[1]);
      end
      4'd0: begin
        mul_a = Q_BITS'(translation[0]);
        mul_b = s2_depth_low;
        mul_c = product_q;
      end
      4'd1: begin
        mul_a = Q_BITS'(translation[0]);
        mul_b = s2_depth_high;
        mul_load_c = 1'b0;
      end
      4'd3: begin
        mul_a = product_q;
        mul_b = recip_low;
      end
      4'd4: begin
        mul_a = product_q;
        mul_b = recip_high;
      end
      4'd7: begin
        mul_a = Q_BITS'(translation[1]);
        mul_b = s2_depth_low;
        mul_c = a_hold;
      end
      4'd8: begin
        mul_a = Q_BITS'(translation[1]);
        mul_b = s2_depth_high;
        mul_load_c = 1'b0;
      end
      4'd10: begin
        mul_a = product_q;
        mul_b = recip_low;
      end
      4'd11: begin
        mul_a = product_q;
        mul_b = recip_high;
      end
      4'd12: begin
        mul_a = Q_BITS'(minor_delta);
        mul_b = recip_major;
      end
      4'd15: begin
        mul_a = Q_BITS'(signed'({1'b0, s3_span}));
        mul_b = recip_major;
      end
      default: begin
      end
    endcase
  end

  // Product shift and saturation
  logic [5:0]               shift_amount;
  logic signed [P_BITS-1:0] shifted;
  logic signed [19:0]       position;
  logic signed [9:0]        minor_step;
  logic [23:0]              alpha;

  always_comb begin
    case (phase)
      4'd6, 4'd13: shift_amount = 6'd8 + exponent_low;
      4'd7, 4'd14: shift_amount = 6'd8 + exponent_high;
      4'd15: shift_amount = 6'd8 + exponent_major;
      default: shift_amount = exponent_major;
    endcase
  end

  assign shifted = product >>> shift_amount;

  always_comb begin
    if (shifted > P_BITS'(524287)) begin
      position = 20'sd524287;
    end else if (shifted < -P_BITS'(524288)) begin
      position = -20'sd524288;
    end else begin
      position = 20'(shifted);
    end
    if (shifted > P_BITS'(256)) begin
      minor_step = 10'sd256;
    end else if (shifted < -P_BITS'(256)) begin
      minor_step = -10'sd256;
    end else begin
      minor_step = 10'(shifted);
    end
    if (shifted > P_BITS'(16777215)) begin
      alpha = 24'hffffff;
    end else begin
      alpha = 24'(shifted);
    end
  end

  function automatic logic rejected(input logic signed [Q_BITS-1:0] value,
                                    input logic signed [31:0] depth_min_z);
    return value <= 0 || value < Q_BITS'(depth_min_z);
  endfunction

  // Station 1: prior interval, row terms, rejection
  logic signed [17:0] prior_low;
  logic signed [17:0] prior_high;
  logic [15:0]        clamp_low;
  logic [15:0]        clamp_high;
  logic               range_empty;

  assign prior_low = 18'(held_mean) - 18'({root, 5'b00000});
  assign prior_high = 18'(held_mean) + 18'({root, 5'b00000});
  assign range_empty = depth_min > depth_max;

  // clamp(v, lo, hi) is max(lo, min(v, hi)), which gives depth_min when the range is empty
  always_comb begin
    if (s1_no_prior) begin
      clamp_low = cfg.depth_min;
      clamp_high = cfg.depth_max;
    end else begin
      clamp_low = prior_low < depth_min || range_empty ? cfg.depth_min
          : prior_low > depth_max ? cfg.depth_max : 16'(prior_low);
      clamp_high = prior_high < depth_min || range_empty ? cfg.depth_min
          : prior_high > depth_max ? cfg.depth_max : 16'(prior_high);
    end
  end

  always_ff @(posedge clk) begin
    if (advance && phase == 4'd4) begin
      s1_depth_low <= clamp_low;
      s1_depth_high <= clamp_high;
    end
    if (advance && phase == 4'd5 && s1_depth_low > s1_depth_high) begin
      s1_depth_high <= s1_depth_low;
    end
    if (advance && phase == 4'd8) begin
      s1_reject <= rejected(product_q, cfg.depth_min_z);
    end
    if (advance && phase == 4'd9 && rejected(product_q, cfg.depth_min_z)) begin
      s1_reject <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (advance && s1_row_fill && phase == 4'd5) begin
      row_term[2] <= ROW_BITS'(product_q);
    end
    if (advance && s1_row_fill && phase == 4'd8) begin
      row_term[0] <= ROW_BITS'(product_q);
    end
    if (advance && s1_row_fill && phase == 4'd9) begin
      row_term[1] <= ROW_BITS'(product_q);
    end
  end

  // Station 2: end points and deltas
  logic signed [19:0] position_high;
  logic signed [20:0] delta_x;
  logic signed [20:0] delta_y;

  always_ff @(posedge clk) begin
    if (advance && phase == 4'd1) begin
      a_hold <= product_q;
    end
    if (advance && phase == 4'd6) begin
      s2_x_low <= position;
    end
    if (advance && (phase == 4'd7 || phase == 4'd14)) begin
      position_high <= position;
    end
    if (advance && phase == 4'd8) begin
      delta_x <= 21'(position_high) - 21'(s2_x_low);
    end
    if (advance && phase == 4'd13) begin
      s2_y_low <= position;
    end
    if (advance && phase == 4'd15) begin
      delta_y <= 21'(position_high) - 21'(s2_y_low);
    end
  end

  // Station 3: major axis and step count
  logic [20:0] length_x;
  logic [20:0] length_y;
  logic        major_y;
  logic        major_negative;
  logic        major_zero;
  logic [6:0]  steps;

  assign length_x = delta_x < 0 ? 21'(-delta_x) : 21'(delta_x);
  assign length_y = delta_y < 0 ? 21'(-delta_y) : 21'(delta_y);

  always_ff @(posedge clk) begin
    if (advance && phase == 4'd0) begin
      major_y <= length_y > length_x;
      major_length <= length_y > length_x ? length_y : length_x;
      minor_delta <= length_y > length_x ? delta_x : delta_y;
      major_negative <= length_y > length_x ? delta_y < 0 : delta_x < 0;
      major_zero <= length_x == '0 && length_y == '0;
      steps <= length_y > length_x
          ? (length_y[20:8] >= 13'd63 ? 7'd64 : 7'(length_y[20:8]) + 7'd1)
          : (length_x[20:8] >= 13'd63 ? 7'd64 : 7'(length_x[20:8]) + 7'd1);
    end
  end

  // Step from the minor product, written with the rest of the record at phase 15
  logic signed [9:0] record_step_x;
  logic signed [9:0] record_step_y;

  always_comb begin
    if (major_zero) begin
      record_step_x = 10'sd256;
      record_step_y = 10'sd0;
    end else if (major_y) begin
      record_step_x = minor_step;
      record_step_y = major_negative ? -10'sd256 : 10'sd256;
    end else begin
      record_step_x = major_negative ? -10'sd256 : 10'sd256;
      record_step_y = minor_step;
    end
  end

  // Clipping bounds from the band: rows r_lo to r_hi - 1
  function automatic logic bounds(input logic [5:0] band, input logic signed [9:0] step_x,
                                  input logic signed [9:0] step_y, input logic signed [21:0] position_x,
                                  input logic signed [21:0] position_y, input logic want_lower);
    logic [10:0]        band_top;
    logic [9:0]         row_low;
    logic [9:0]         row_high;
    logic signed [21:0] limit_low;
    logic signed [21:0] limit_high;
    logic               x_above;
    logic               x_below;
    logic               y_above;
    logic               y_below;
    logic               lower;
    logic               upper;
    band_top = {1'b0, band, 4'b0000};
    row_low = band_top < 11'd8 ? 10'd0 : 10'(band_top - 11'd8);
    row_high = band_top + 11'd23 > 11'd799 ? 10'd799 : 10'(band_top + 11'd23);
    limit_low = 22'($signed({1'b0, row_low, 8'b0}));
    limit_high = 22'($signed({1'b0, row_high, 8'b0}));
    x_above = position_x >= 0;
    x_below = position_x < COLUMN_LIMIT;
    y_above = position_y >= limit_low;
    y_below = position_y < limit_high;
    lower = (step_x >= 0 ? x_above : x_below) && (step_y >= 0 ? y_above : y_below);
    upper = (step_x >= 0 ? x_below : x_above) && (step_y >= 0 ? y_below : y_above);
    return want_lower ? lower : upper;
  endfunction

  // Output register and clipped count
  logic [16:0] clipped_count;
  logic        s4_load;
  segment_t    loaded;

  assign s4_load = transfer && s3_valid;
  assign s4_candidate = s4_valid && s4_search;

  always_comb begin
    loaded = '0;
    loaded.tile = s3_carried.tile;
    loaded.band = s3_carried.band;
    if (s3_kind == ENTRY_WINDOW_END) begin
      loaded.kind = SEGMENT_WINDOW_END;
      loaded.band_end = s3_carried.band_end;
      loaded.clipped = clipped_count;
    end else begin
      loaded.kind = SEGMENT_SEARCH;
      loaded.pixel = s3_pixel;
      loaded.start_x = s3_x_low;
      loaded.start_y = s3_y_low;
      loaded.step_x = record_step_x;
      loaded.step_y = record_step_y;
      loaded.depth_low = s3_depth_low;
      loaded.gradient_x = s3_carried.gradient_x;
      loaded.gradient_y = s3_carried.gradient_y;
      loaded.direction = s3_carried.direction;
      loaded.reference = s3_carried.samples;
    end
  end

  // Output station: binary search for the last sample inside the upper bounds and
  // the last sample outside the lower bounds, offsets 64 down to 1, both at once
  logic signed [7:0]  upper_index;
  logic signed [21:0] upper_x;
  logic signed [21:0] upper_y;
  logic               upper_found;
  logic signed [7:0]  lower_index;
  logic signed [21:0] lower_x;
  logic signed [21:0] lower_y;
  logic               lower_at_start;
  logic [2:0]         search_shift;
  logic signed [21:0] start_x;
  logic signed [21:0] start_y;
  logic signed [21:0] offset_x;
  logic signed [21:0] offset_y;

  assign search_shift = 3'(4'd7 - phase);
  assign start_x = 22'(segment.start_x) - (22'(segment.step_x) <<< 1);
  assign start_y = 22'(segment.start_y) - (22'(segment.step_y) <<< 1);
  assign offset_x = 22'(segment.step_x) <<< search_shift;
  assign offset_y = 22'(segment.step_y) <<< search_shift;

  always_ff @(posedge clk) begin
    if (advance && phase == 4'd0) begin
      upper_index <= -8'sd2;
      upper_x <= start_x;
      upper_y <= start_y;
      upper_found <= bounds(segment.band, segment.step_x, segment.step_y, start_x, start_y, 1'b0);
      lower_index <= -8'sd2;
      lower_x <= start_x;
      lower_y <= start_y;
      lower_at_start <= bounds(segment.band, segment.step_x, segment.step_y, start_x, start_y, 1'b1);
    end
    if (advance && phase >= 4'd1 && phase <= 4'd7) begin
      logic signed [7:0]  limit;
      logic signed [7:0]  upper_next;
      logic signed [7:0]  lower_next;
      logic signed [21:0] upper_x_next;
      logic signed [21:0] upper_y_next;
      logic signed [21:0] lower_x_next;
      logic signed [21:0] lower_y_next;
      limit = 8'(s4_steps) + 8'sd1;
      upper_next = upper_index + (8'sd1 <<< search_shift);
      lower_next = lower_index + (8'sd1 <<< search_shift);
      upper_x_next = upper_x + offset_x;
      upper_y_next = upper_y + offset_y;
      lower_x_next = lower_x + offset_x;
      lower_y_next = lower_y + offset_y;
      if (upper_next <= limit
          && bounds(segment.band, segment.step_x, segment.step_y, upper_x_next, upper_y_next, 1'b0)) begin
        upper_index <= upper_next;
        upper_x <= upper_x_next;
        upper_y <= upper_y_next;
      end
      if (lower_next <= limit
          && !bounds(segment.band, segment.step_x, segment.step_y, lower_x_next, lower_y_next, 1'b1)) begin
        lower_index <= lower_next;
        lower_x <= lower_x_next;
        lower_y <= lower_y_next;
      end
    end
  end

  // Valid step interval and clipped count
  logic signed [7:0] count;
  logic signed [7:0] inside_first;
  logic signed [7:0] first;
  logic signed [7:0] last;
  logic              found;
  logic [6:0]        clipped;

  always_comb begin
    count = 8'(s4_steps);
    inside_first = lower_at_start ? -8'sd2 : lower_index + 8'sd1;
    first = inside_first + 8'sd2 < 0 ? 8'sd0 : inside_first + 8'sd2;
    last = upper_index - 8'sd2 > count - 8'sd1 ? count - 8'sd1 : upper_index - 8'sd2;
    found = upper_found && first <= last;
    clipped = found ? 7'(count - (last - first + 8'sd1)) : s4_steps;
  end

  always_ff @(posedge clk) begin
    if (transfer) begin
      s4_search <= s3_valid && s3_kind == ENTRY_CANDIDATE;
      s4_steps <= steps;
      s4_zero <= major_zero;
    end
  end

  logic s4_reject;

  always_ff @(posedge clk) begin
    if (s4_load) begin
      s4_reject <= s3_reject;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      segment_valid <= 1'b0;
      clipped_count <= '0;
    end else begin
      if (segment_valid && segment_ready) begin
        segment_valid <= 1'b0;
      end
      if (s4_load && s3_kind == ENTRY_WINDOW_END) begin
        clipped_count <= '0;
        segment_valid <= 1'b1;
      end
      if (advance && phase == 4'd8 && s4_candidate) begin
        clipped_count <= clipped_count + (s4_reject ? 17'd64 : 17'(clipped));
        if (!s4_reject && found) begin
          segment_valid <= 1'b1;
        end
      end
      if (frame_state == FRAME_EMIT) begin
        segment_valid <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (s4_load) begin
      segment <= loaded;
    end else if (frame_state == FRAME_EMIT) begin
      segment <= '0;
      segment.kind <= SEGMENT_FRAME_START;
    end else begin
      if (advance && phase == 4'd2 && s4_candidate) begin
        segment.alpha <= s4_zero ? 24'd0 : alpha;
      end
      if (advance && phase == 4'd8 && s4_candidate) begin
        segment.first_step <= 6'(first);
        segment.last_step <= 6'(last);
      end
    end
  end

endmodule
