// Variance and fusion of search matches into the tile buffer
//
// A match passes six stages that advance together every 16 cycles, and shift-and-add multipliers
// form its products inside each stage. The shared reciprocal takes gl*gl and dr*dr in stage 0 and
// v_p + v_o in stage 3, and the stages wait at the end of a period until the results that the next
// stage needs are in their FIFOs, so any reciprocal latency is safe. Stage 5 reads the pixel's word,
// merges the new estimate and writes the word back in the next cycle, so no other access reaches the
// word in between.
module idf_fusion
  import idf_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic [15:0]           line_noise,
  input  logic [15:0]           intensity_noise,
  input  logic                  result_valid,
  output logic                  result_ready,
  input  result_t               result,
  input  logic [3:0]            tile_held,
  output logic                  port_read,
  output logic                  port_write,
  output logic                  port_tile,
  output logic [7:0]            port_address,
  output logic [1:0]            port_lane,
  output logic [15:0]           port_mean,
  output logic [15:0]           port_variance,
  output logic                  port_busy_next,
  input  logic [1:0][127:0]     read_word,
  output logic                  window_open,
  output logic                  window_open_tile,
  output logic [16:0]           window_clipped,
  output logic                  window_close,
  output logic                  window_close_tile,
  output logic                  busy
);

  localparam int STAGES = 6;
  localparam logic [3:0] LAST_SLOT = 4'd15;

  // Slots within a period
  localparam logic [3:0] SLOT_SQUARE_SUM = 4'd5;
  localparam logic [3:0] SLOT_ISSUE_GRADIENT = 4'd5;
  localparam logic [3:0] SLOT_ISSUE_CONTRAST = 4'd6;
  localparam logic [3:0] SLOT_LINE_LOAD = 4'd6;
  localparam logic [3:0] SLOT_OFFSET = 4'd11;
  localparam logic [3:0] SLOT_NOISE = 4'd8;
  localparam logic [3:0] SLOT_PRIOR_READ = 4'd1;
  localparam logic [3:0] SLOT_PRIOR_DATA = 4'd2;
  localparam logic [3:0] SLOT_CROSS_LOAD = 4'd3;
  localparam logic [3:0] SLOT_OBSERVATION = 4'd8;
  localparam logic [3:0] SLOT_SUM = 4'd9;
  localparam logic [3:0] SLOT_ISSUE_SUM = 4'd10;
  localparam logic [3:0] SLOT_ESTIMATE = 4'd8;
  localparam logic [3:0] SLOT_MERGE_READ = 4'd9;
  localparam logic [3:0] SLOT_MERGE_WRITE = 4'd10;

  localparam logic [1:0] TAG_GRADIENT = 2'd1;
  localparam logic [1:0] TAG_CONTRAST = 2'd2;
  localparam logic [1:0] TAG_SUM = 2'd3;

  function automatic logic in_window(input logic [3:0] slot_now, input logic [3:0] first, input int count);
    return slot_now >= first && 32'(slot_now) < 32'(first) + count;
  endfunction

  function automatic logic [15:0] lane_of(input logic [63:0] word, input logic [1:0] lane);
    return word[16*lane +: 16];
  endfunction

  // Input register
  logic    in_valid;
  result_t in_result;
  logic    in_match;
  logic    in_window_end;
  logic    in_observe;
  logic    enter;
  logic    take;
  logic    drop;
  logic    in_valid_next;
  logic [1:0] window_pointer;

  // Period and stage control
  logic [3:0]        slot;
  logic              advance;
  logic [STAGES-1:0] valid;
  logic [STAGES-1:0] window_end;
  logic [STAGES-1:0] valid_next;
  logic [STAGES-1:0] stage_load;
  logic [STAGES-1:0] stage_clock;
  logic [STAGES-1:0] working;

  // Line direction of each code: 0 (1,0), 1 (1,1), 2 (0,1), 3 (-1,1) and the negatives for 4 to 7
  logic [8:0]         gradient_x_magnitude;
  logic [8:0]         gradient_y_magnitude;
  logic signed [10:0] line_gradient;
  logic [9:0]         line_gradient_magnitude;
  logic signed [8:0]  contrast;
  logic [7:0]         contrast_magnitude;
  logic [10:0]        offset_magnitude;

  always_comb begin
    gradient_x_magnitude = in_result.gradient_x[8] ? 9'(-in_result.gradient_x) : 9'(in_result.gradient_x);
    gradient_y_magnitude = in_result.gradient_y[8] ? 9'(-in_result.gradient_y) : 9'(in_result.gradient_y);
    case (in_result.direction[1:0])
      2'd0: line_gradient = 11'(in_result.gradient_x);
      2'd1: line_gradient = 11'(in_result.gradient_x) + 11'(in_result.gradient_y);
      2'd2: line_gradient = 11'(in_result.gradient_y);
      default: line_gradient = 11'(in_result.gradient_y) - 11'(in_result.gradient_x);
    endcase
    line_gradient_magnitude = line_gradient[10] ? 10'(-line_gradient) : 10'(line_gradient);
    contrast = $signed({1'b0, in_result.reference_after}) - $signed({1'b0, in_result.reference_before});
    contrast_magnitude = contrast[8] ? 8'(-contrast) : 8'(contrast);
    offset_magnitude = in_result.position[10] ? 11'(-in_result.position) : 11'(in_result.position);
  end

  // Entry and drops
  assign in_match = in_result.kind == RESULT_MATCH;
  assign in_window_end = in_result.kind == RESULT_WINDOW_END;
  assign in_observe = line_gradient_magnitude != '0 && contrast_magnitude != '0;
  assign enter = in_match && in_observe || in_window_end && tile_held[window_pointer];
  assign take = advance && in_valid && enter;
  assign drop = in_valid && !(in_match && in_observe) && !in_window_end;
  assign in_valid_next = in_valid && !take && !drop || result_valid && result_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
      result_ready <= 1'b0;
    end else begin
      in_valid <= in_valid_next;
      result_ready <= !in_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (result_valid && result_ready) begin
      in_result <= result;
    end
  end

  // The k-th window-end token since reset closes the tile of window k, in buffer k mod 2
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      window_pointer <= '0;
    end else if (take && in_window_end) begin
      window_pointer <= window_pointer + 2'd1;
    end
  end

  assign window_open = take && in_window_end;
  assign window_open_tile = window_pointer[0];
  assign window_clipped = in_result.clipped;

  // Reciprocal results
  logic        recip_valid;
  logic [19:0] recip_value;
  logic [1:0]  recip_tag;
  logic        recip_out_valid;
  logic [15:0] recip_out_q;
  logic [5:0]  recip_out_e;
  logic [1:0]  recip_out_tag;
  logic [20:0] gradient_hold;
  logic        pair_push;
  logic        pair_empty;
  logic        pair_full;
  logic [1:0]  pair_count;
  logic [41:0] pair_head;
  logic        sum_push;
  logic        sum_empty;
  logic        sum_full;
  logic [1:0]  sum_count;
  logic [20:0] sum_head;

  idf_recip #(
    .WIDTH    (20),
    .TAG_BITS (2)
  ) u_recip (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (recip_valid),
    .in_value  (recip_value),
    .in_tag    (recip_tag),
    .out_valid (recip_out_valid),
    .out_q     (recip_out_q),
    .out_e     (recip_out_e),
    .out_tag   (recip_out_tag)
  );

  // The quotient's top bit is 1 for every input (the divider starts from a normalized value), so
  // the hold register and the FIFOs keep the 15 bits below it and the readers put the 1 back.
  always_ff @(posedge clk) begin
    if (recip_out_valid && recip_out_tag == TAG_GRADIENT) begin
      gradient_hold <= {recip_out_q[14:0], recip_out_e};
    end
  end

  assign pair_push = recip_out_valid && recip_out_tag == TAG_CONTRAST;
  assign sum_push = recip_out_valid && recip_out_tag == TAG_SUM;

  idf_fifo #(
    .WIDTH (42),
    .DEPTH (2)
  ) u_pair_fifo (
    .clk       (clk),
    .rst_n     (rst_n),
    .push      (pair_push),
    .push_data ({gradient_hold, recip_out_q[14:0], recip_out_e}),
    .pop       (stage_load[2] && !window_end[1]),
    .head      (pair_head),
    .empty     (pair_empty),
    .full      (pair_full),
    .count     (pair_count)
  );

  idf_fifo #(
    .WIDTH (21),
    .DEPTH (2)
  ) u_sum_fifo (
    .clk       (clk),
    .rst_n     (rst_n),
    .push      (sum_push),
    .push_data ({recip_out_q[14:0], recip_out_e}),
    .pop       (stage_load[5] && !window_end[4]),
    .head      (sum_head),
    .empty     (sum_empty),
    .full      (sum_full),
    .count     (sum_count)
  );

  // Period counter, held at its last slot until the next stages have their reciprocals
  assign advance = slot == LAST_SLOT
                   && !(working[1] && pair_empty)
                   && !(working[4] && sum_empty);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot <= '0;
    end else if (slot != LAST_SLOT || advance) begin
      slot <= slot + 4'd1;
    end
  end

  assign valid_next = advance ? {valid[STAGES-2:0], take} : valid;
  assign stage_load = {{(STAGES-1){advance}} & valid[STAGES-2:0], take};
  assign working = valid & ~window_end;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= '0;
      window_end <= '0;
      busy <= 1'b0;
    end else begin
      valid <= valid_next;
      if (advance) begin
        window_end <= {window_end[STAGES-2:0], in_window_end};
      end
      busy <= in_valid_next || |valid_next;
    end
  end

  // Stage registers load once a period at most, so each bank has its own clock gate.
  // Stage 0 loads at every advance, taken or not, because its valid bit already says whether it
  // holds a match. That keeps the entry checks off the gate's enable, which the gate samples
  // about 200 ps ahead of the registers' clock.
  for (genvar k = 0; k < STAGES; k++) begin : g_stage_gate
    idf_clock_gate u_gate (
      .clk       (clk),
      .enable    (k == 0 ? advance : stage_load[k]),
      .scan_en   (scan_en),
      .gated_clk (stage_clock[k])
    );
  end

  // Stage 0: squares, alpha squared, alpha times position, g2 times line noise
  typedef struct packed {
    logic        tile;
    logic [9:0]  pixel;
    logic [23:0] alpha;
    logic        offset_negative;
    logic [15:0] depth_low;
    logic [9:0]  line_gradient;
    logic [7:0]  contrast;
    logic [8:0]  gradient_x;
    logic [8:0]  gradient_y;
    logic        diagonal;
  } stage0_t;

  stage0_t     s0;
  logic [19:0] line_square;
  logic [15:0] contrast_square;
  logic [17:0] gradient_x_square;
  logic [17:0] gradient_y_square;
  logic [31:0] alpha_square;
  logic [34:0] alpha_offset;
  logic [17:0] gradient_square;
  logic [33:0] line_product;
  logic signed [35:0] offset_product;

  always_ff @(posedge stage_clock[0]) begin
    s0.tile <= in_window_end ? window_pointer[0] : in_result.tile;
    s0.pixel <= in_result.pixel;
    s0.alpha <= in_result.alpha;
    s0.offset_negative <= in_result.position[10];
    s0.depth_low <= in_result.depth_low;
    s0.line_gradient <= line_gradient_magnitude;
    s0.contrast <= contrast_magnitude;
    s0.gradient_x <= gradient_x_magnitude;
    s0.gradient_y <= gradient_y_magnitude;
    s0.diagonal <= in_result.direction[0];
  end

  idf_fusion_multiplier #(.A_BITS(10), .B_BITS(10), .DIGIT(2)) u_line_square (
    .clk     (clk),
    .load    (take),
    .step    (working[0] && in_window(slot, 4'd0, 5)),
    .a       (s0.line_gradient),
    .b       (line_gradient_magnitude),
    .product (line_square)
  );

  idf_fusion_multiplier #(.A_BITS(8), .B_BITS(8), .DIGIT(2)) u_contrast_square (
    .clk     (clk),
    .load    (take),
    .step    (working[0] && in_window(slot, 4'd0, 4)),
    .a       (s0.contrast),
    .b       (contrast_magnitude),
    .product (contrast_square)
  );

  idf_fusion_multiplier #(.A_BITS(9), .B_BITS(9), .DIGIT(2)) u_gradient_x_square (
    .clk     (clk),
    .load    (take),
    .step    (working[0] && in_window(slot, 4'd0, 5)),
    .a       (s0.gradient_x),
    .b       (gradient_x_magnitude),
    .product (gradient_x_square)
  );

  idf_fusion_multiplier #(.A_BITS(9), .B_BITS(9), .DIGIT(2)) u_gradient_y_square (
    .clk     (clk),
    .load    (take),
    .step    (working[0] && in_window(slot, 4'd0, 5)),
    .a       (s0.gradient_y),
    .b       (gradient_y_magnitude),
    .product (gradient_y_square)
  );

  idf_fusion_multiplier #(.A_BITS(24), .B_BITS(24), .DIGIT(2), .DROP_BITS(16)) u_alpha_square (
    .clk     (clk),
    .load    (take),
    .step    (working[0] && in_window(slot, 4'd0, 12)),
    .a       (s0.alpha),
    .b       (in_result.alpha),
    .product (alpha_square)
  );

  idf_fusion_multiplier #(.A_BITS(24), .B_BITS(11), .DIGIT(1)) u_alpha_offset (
    .clk     (clk),
    .load    (take),
    .step    (working[0] && in_window(slot, 4'd0, 11)),
    .a       (s0.alpha),
    .b       (offset_magnitude),
    .product (alpha_offset)
  );

  always_ff @(posedge clk) begin
    if (working[0] && slot == SLOT_SQUARE_SUM) begin
      gradient_square <= gradient_x_square + gradient_y_square;
    end
    if (working[0] && slot == SLOT_OFFSET) begin
      offset_product <= s0.offset_negative ? -$signed({1'b0, alpha_offset}) : $signed({1'b0, alpha_offset});
    end
  end

  idf_fusion_multiplier #(.A_BITS(18), .B_BITS(16), .DIGIT(2)) u_line_product (
    .clk     (clk),
    .load    (working[0] && slot == SLOT_LINE_LOAD),
    .step    (working[0] && in_window(slot, SLOT_LINE_LOAD + 4'd1, 8)),
    .a       (gradient_square),
    .b       (line_noise),
    .product (line_product)
  );

  // Stage 1 waits for the gradient and contrast reciprocals
  typedef struct packed {
    logic        tile;
    logic [9:0]  pixel;
    logic [34:0] line_total;
    logic [31:0] alpha_square;
    logic [15:0] depth;
  } stage1_t;

  stage1_t            s1;
  logic signed [24:0] depth_sum;
  logic [15:0]        depth_observed;

  assign depth_sum = $signed({9'b0, s0.depth_low}) + 25'(offset_product >>> 12);
  assign depth_observed = depth_sum < 0 ? 16'd0 : depth_sum > 25'sd65535 ? 16'hffff : depth_sum[15:0];

  always_ff @(posedge stage_clock[1]) begin
    s1.tile <= s0.tile;
    s1.pixel <= s0.pixel;
    s1.line_total <= s0.diagonal ? {line_product, 1'b0} : {1'b0, line_product};
    s1.alpha_square <= alpha_square;
    s1.depth <= depth_observed;
  end

  // Stage 2: geometric and photometric terms
  typedef struct packed {
    logic        tile;
    logic [9:0]  pixel;
    logic [34:0] line_total;
    logic [31:0] alpha_square;
    logic [15:0] depth;
    logic [5:0]  gradient_exponent;
    logic [5:0]  contrast_exponent;
  } stage2_t;

  stage2_t     s2;
  logic [15:0] gradient_q;
  logic [5:0]  gradient_e;
  logic [15:0] contrast_q;
  logic [5:0]  contrast_e;
  logic [50:0] geometric_product;
  logic [31:0] photometric_product;
  logic [50:0] geometric_shifted;
  logic [18:0] photometric_shifted;
  logic [24:0] geometric;
  logic [18:0] photometric;

  assign {gradient_q, gradient_e, contrast_q, contrast_e} = {1'b1, pair_head[41:21], 1'b1, pair_head[20:0]};

  always_ff @(posedge stage_clock[2]) begin
    s2.tile <= s1.tile;
    s2.pixel <= s1.pixel;
    s2.line_total <= s1.line_total;
    s2.alpha_square <= s1.alpha_square;
    s2.depth <= s1.depth;
    s2.gradient_exponent <= gradient_e;
    s2.contrast_exponent <= contrast_e;
  end

  idf_fusion_multiplier #(.A_BITS(35), .B_BITS(16), .DIGIT(2)) u_geometric (
    .clk     (clk),
    .load    (stage_load[2]),
    .step    (working[2] && in_window(slot, 4'd0, 8)),
    .a       (s2.line_total),
    .b       (gradient_q),
    .product (geometric_product)
  );

  idf_fusion_multiplier #(.A_BITS(16), .B_BITS(16), .DIGIT(2)) u_photometric (
    .clk     (clk),
    .load    (stage_load[2]),
    .step    (working[2] && in_window(slot, 4'd0, 8)),
    .a       (intensity_noise),
    .b       (contrast_q),
    .product (photometric_product)
  );

  // The factor 8 of the photometric term is taken out of its shift
  assign geometric_shifted = geometric_product >> (s2.gradient_exponent + 6'd16);
  assign photometric_shifted = 19'(photometric_product >> (s2.contrast_exponent + 6'd13));

  always_ff @(posedge clk) begin
    if (working[2] && slot == SLOT_NOISE) begin
      geometric <= |geometric_shifted[50:24] ? 25'h1000000 : geometric_shifted[24:0];
      photometric <= photometric_shifted;
    end
  end

  // Stage 3: observation variance, prior read, reciprocal of v_p + v_o
  typedef struct packed {
    logic        tile;
    logic [9:0]  pixel;
    logic [31:0] alpha_square;
    logic [15:0] depth;
  } stage3_t;

  stage3_t     s3;
  logic [25:0] noise_sum;
  logic [23:0] noise;
  logic [39:0] observation_product;
  logic [31:0] cross_product;
  logic [15:0] prior_mean;
  logic [15:0] prior_variance;
  logic [15:0] observed_variance;
  logic [16:0] variance_sum;
  logic [63:0] prior_depth_word;
  logic [63:0] prior_variance_word;

  assign noise_sum = 26'(geometric) + 26'(photometric);
  assign noise = noise_sum > 26'hffffff ? 24'hffffff : noise_sum[23:0];

  always_ff @(posedge stage_clock[3]) begin
    s3.tile <= s2.tile;
    s3.pixel <= s2.pixel;
    s3.alpha_square <= s2.alpha_square;
    s3.depth <= s2.depth;
  end

  idf_fusion_multiplier #(.A_BITS(32), .B_BITS(24), .DIGIT(3), .DROP_BITS(16)) u_observation (
    .clk     (clk),
    .load    (stage_load[3]),
    .step    (working[3] && in_window(slot, 4'd0, 8)),
    .a       (s3.alpha_square),
    .b       (noise),
    .product (observation_product)
  );

  assign {prior_variance_word, prior_depth_word} = read_word[s3.tile];

  always_ff @(posedge clk) begin
    if (working[3] && slot == SLOT_PRIOR_DATA) begin
      prior_mean <= lane_of(prior_depth_word, s3.pixel[1:0]);
      prior_variance <= lane_of(prior_variance_word, s3.pixel[1:0]);
    end
    if (working[3] && slot == SLOT_OBSERVATION) begin
      if (|observation_product[39:16]) begin
        observed_variance <= 16'hffff;
      end else if (observation_product[15:0] == '0) begin
        observed_variance <= 16'd1;
      end else begin
        observed_variance <= observation_product[15:0];
      end
    end
    if (working[3] && slot == SLOT_SUM) begin
      variance_sum <= 17'(prior_variance) + 17'(observed_variance);
    end
  end

  idf_fusion_multiplier #(.A_BITS(16), .B_BITS(16), .DIGIT(2)) u_cross (
    .clk     (clk),
    .load    (working[3] && slot == SLOT_CROSS_LOAD),
    .step    (working[3] && in_window(slot, SLOT_CROSS_LOAD + 4'd1, 8)),
    .a       (s3.depth),
    .b       (prior_variance),
    .product (cross_product)
  );

  // Reciprocal issue, one use per slot
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      recip_valid <= 1'b0;
    end else begin
      recip_valid <= working[0] && (slot == SLOT_ISSUE_GRADIENT || slot == SLOT_ISSUE_CONTRAST)
                     || working[3] && slot == SLOT_ISSUE_SUM;
    end
  end

  always_ff @(posedge clk) begin
    if (slot == SLOT_ISSUE_GRADIENT) begin
      recip_value <= line_square;
      recip_tag <= TAG_GRADIENT;
    end else if (slot == SLOT_ISSUE_CONTRAST) begin
      recip_value <= 20'(contrast_square);
      recip_tag <= TAG_CONTRAST;
    end else begin
      recip_value <= 20'(variance_sum);
      recip_tag <= TAG_SUM;
    end
  end

  // Stage 4: products with the prior, waits for the last reciprocal
  typedef struct packed {
    logic        tile;
    logic [9:0]  pixel;
    logic [15:0] observed_variance;
    logic [15:0] prior_variance;
    logic [15:0] depth;
    logic [31:0] cross_product;
  } stage4_t;

  stage4_t     s4;
  logic [31:0] mean_product;
  logic [31:0] variance_product;
  logic        no_prior;

  always_ff @(posedge stage_clock[4]) begin
    s4.tile <= s3.tile;
    s4.pixel <= s3.pixel;
    s4.observed_variance <= observed_variance;
    s4.prior_variance <= prior_variance;
    s4.depth <= s3.depth;
    s4.cross_product <= cross_product;
  end

  idf_fusion_multiplier #(.A_BITS(16), .B_BITS(16), .DIGIT(2)) u_mean_product (
    .clk     (clk),
    .load    (stage_load[4]),
    .step    (working[4] && in_window(slot, 4'd0, 8)),
    .a       (s4.observed_variance),
    .b       (prior_mean),
    .product (mean_product)
  );

  idf_fusion_multiplier #(.A_BITS(16), .B_BITS(16), .DIGIT(2)) u_variance_product (
    .clk     (clk),
    .load    (stage_load[4]),
    .step    (working[4] && in_window(slot, 4'd0, 8)),
    .a       (s4.prior_variance),
    .b       (observed_variance),
    .product (variance_product)
  );

  assign no_prior = s4.prior_variance == '0;

  // Stage 5: fused estimate and the merged write
  typedef struct packed {
    logic        tile;
    logic [9:0]  pixel;
    logic        no_prior;
    logic [32:0] mean_numerator;
    logic [31:0] variance_numerator;
    logic [5:0]  sum_exponent;
  } stage5_t;

  stage5_t     s5;
  logic [15:0] sum_q;
  logic [5:0]  sum_e;
  logic [48:0] mean_fused;
  logic [47:0] variance_fused;
  logic [48:0] mean_shifted;
  logic [47:0] variance_shifted;
  logic [15:0] fused_mean;
  logic [15:0] fused_variance;

  assign {sum_q, sum_e} = {1'b1, sum_head};

  // Without a prior the observation is written as it is, carried in the numerator fields
  always_ff @(posedge stage_clock[5]) begin
    s5.tile <= s4.tile;
    s5.pixel <= s4.pixel;
    s5.no_prior <= no_prior;
    s5.mean_numerator <= no_prior ? 33'(s4.depth) : 33'(mean_product) + 33'(s4.cross_product);
    s5.variance_numerator <= no_prior ? 32'(s4.observed_variance) : variance_product;
    s5.sum_exponent <= sum_e;
  end

  idf_fusion_multiplier #(.A_BITS(33), .B_BITS(16), .DIGIT(2)) u_mean_fused (
    .clk     (clk),
    .load    (stage_load[5]),
    .step    (working[5] && in_window(slot, 4'd0, 8)),
    .a       (s5.mean_numerator),
    .b       (sum_q),
    .product (mean_fused)
  );

  idf_fusion_multiplier #(.A_BITS(32), .B_BITS(16), .DIGIT(2)) u_variance_fused (
    .clk     (clk),
    .load    (stage_load[5]),
    .step    (working[5] && in_window(slot, 4'd0, 8)),
    .a       (s5.variance_numerator),
    .b       (sum_q),
    .product (variance_fused)
  );

  assign mean_shifted = mean_fused >> (s5.sum_exponent + 6'd16);
  assign variance_shifted = variance_fused >> (s5.sum_exponent + 6'd16);

  always_ff @(posedge clk) begin
    if (working[5] && slot == SLOT_ESTIMATE) begin
      if (s5.no_prior) begin
        fused_mean <= s5.mean_numerator[15:0];
        fused_variance <= s5.variance_numerator[15:0];
      end else begin
        fused_mean <= |mean_shifted[48:16] ? 16'hffff : mean_shifted[15:0];
        if (|variance_shifted[47:16]) begin
          fused_variance <= 16'hffff;
        end else if (variance_shifted[15:0] == '0) begin
          fused_variance <= 16'd1;
        end else begin
          fused_variance <= variance_shifted[15:0];
        end
      end
    end
  end

  // Tile port
  logic prior_read;
  logic merge_read;

  assign prior_read = working[3] && slot == SLOT_PRIOR_READ;
  assign merge_read = working[5] && slot == SLOT_MERGE_READ;
  assign port_read = prior_read || merge_read;
  assign port_write = working[5] && slot == SLOT_MERGE_WRITE;
  assign port_tile = prior_read ? s3.tile : s5.tile;
  assign port_address = prior_read ? s3.pixel[9:2] : s5.pixel[9:2];
  assign port_lane = s5.pixel[1:0];
  assign port_mean = fused_mean;
  assign port_variance = fused_variance;
  assign port_busy_next = working[3] && slot == SLOT_PRIOR_READ - 4'd1
                          || working[5] && (slot == SLOT_MERGE_READ - 4'd1 || slot == SLOT_MERGE_WRITE - 4'd1);

  // Tile completion
  assign window_close = advance && valid[STAGES-1] && window_end[STAGES-1];
  assign window_close_tile = s5.tile;

  // Contract rules
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(pair_push && pair_full));
      assert (!(sum_push && sum_full));
      assert (32'(pair_count) <= 32'(working[0]) + 32'(working[1]));
      assert (32'(sum_count) <= 32'(working[3]) + 32'(working[4]));
      assert (!(take && in_match && !(tile_held[window_pointer] && in_result.tile == window_pointer[0])));
      assert (!recip_out_valid || recip_out_q[15]);
    end
  end

endmodule
