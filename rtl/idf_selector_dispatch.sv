// Candidate dispatch to the four slot queues
//
// A group of eight pixels enters with its candidate mask and its direction
// margins. Each cycle we claim one item: the frame-start token to every slot,
// then the candidates lowest column first into the group's slot, then the
// window-end token to every slot. The item's record, with the picked pixel's
// references along its direction code, is put together and registered, and
// it is written to the slot queues in the next cycle.
module idf_selector_dispatch
  import idf_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    enter,
  input  logic                    enter_start,
  input  logic                    enter_window_end,
  input  logic [7:0]              enter_mask,
  input  logic [5:0]              enter_band,
  input  logic [2:0]              enter_window,
  input  logic [3:0]              enter_line,
  input  logic [4:0]              enter_column,
  input  logic signed [10:0]      enter_offset_x,
  input  logic signed [18:0]      enter_margin_horizontal,
  input  logic signed [18:0]      enter_margin_vertical,
  input  logic                    enter_below,
  input  logic [11:0][4:0][7:0]   pixels,
  output logic                    done_next,
  output logic [3:0]              cand_valid,
  input  logic [3:0]              cand_ready,
  output logic [3:0][95:0]        cand_data
);

  localparam int RECORD_BITS = 96;

  // Direction vectors by code
  localparam int STEP_X [8] = '{1, 1, 0, -1, -1, -1, 0, 1};
  localparam int STEP_Y [8] = '{0, 1, 1, 1, 0, -1, -1, -1};

  // Group registers
  logic                   start_pending;
  logic                   end_pending;
  logic [7:0]             mask;
  logic [5:0]             band;
  logic [2:0]             window;
  logic [3:0]             line;
  logic [4:0]             column;
  logic [7:0][2:0]        direction;

  // Per-pixel change of a across the group
  // Only an offset in -8..-1 makes the distance fold within the group, and
  // then the low four bits of the offset give the whole answer.
  logic [7:0][3:0] offset_delta;
  logic [7:0]      offset_left;

  always_comb begin
    logic signed [4:0] near_offset;
    logic signed [4:0] near_position;
    logic signed [4:0] near_magnitude;
    near_offset = 5'(enter_offset_x);
    for (int i = 0; i < 8; i++) begin
      near_position = near_offset + 5'(i);
      near_magnitude = near_position < 0 ? -near_position : near_position;
      if (!enter_offset_x[10]) begin
        offset_delta[i] = 4'(i);
        offset_left[i] = 1'b0;
      end else if (enter_offset_x < -11'sd8) begin
        offset_delta[i] = 4'(-i);
        offset_left[i] = 1'b1;
      end else begin
        offset_delta[i] = 4'(near_magnitude + near_offset);
        offset_left[i] = near_position < 0;
      end
    end
  end

  function automatic logic signed [11:0] saturate_margin(input logic signed [18:0] value);
    if (value > 19'sd2047) begin
      return 12'sd2047;
    end
    if (value < -19'sd2048) begin
      return -12'sd2048;
    end
    return 12'(value);
  endfunction

  // Changes and margins one cycle ahead
  // The offset and the margins change only in a shift, and shifts are at
  // least two cycles apart, so copies taken every cycle are current whenever a
  // group enters. They split the direction work over two cycles.
  logic [7:0][3:0]    enter_delta;
  logic [7:0]         enter_left;
  logic signed [11:0] enter_horizontal;
  logic signed [11:0] enter_vertical;

  always_ff @(posedge clk) begin
    enter_delta <= offset_delta;
    enter_left <= offset_left;
    enter_horizontal <= saturate_margin(enter_margin_horizontal);
    enter_vertical <= saturate_margin(enter_margin_vertical);
  end

  // Direction code of every pixel of the entering group
  // The codes are found as the group enters, so that a candidate's cycle holds only the pick and
  // the reference muxes.
  logic [7:0][2:0] enter_direction;

  always_comb begin
    logic signed [12:0] horizontal_sum;
    logic signed [12:0] vertical_sum;
    logic signed [3:0]  change;
    logic               left;
    for (int i = 0; i < 8; i++) begin
      change = enter_delta[i];
      left = enter_left[i];
      horizontal_sum = 13'(enter_horizontal) + 13'(change) * 13'sd70;
      vertical_sum = 13'(enter_vertical) + 13'(change) * 13'sd169;
      if (horizontal_sum > 0) begin
        enter_direction[i] = left ? 3'd4 : 3'd0;
      end else if (vertical_sum < 0) begin
        enter_direction[i] = enter_below ? 3'd6 : 3'd2;
      end else if (!left && !enter_below) begin
        enter_direction[i] = 3'd1;
      end else if (left && !enter_below) begin
        enter_direction[i] = 3'd3;
      end else if (left) begin
        enter_direction[i] = 3'd5;
      end else begin
        enter_direction[i] = 3'd7;
      end
    end
  end

  // Candidate pick, lowest column first
  // The pick is kept in a register beside the mask and always equals its
  // lowest set bit, so that a candidate's muxes start from a flop.
  function automatic logic [2:0] lowest(input logic [7:0] bits);
    logic [2:0] index;
    index = '0;
    for (int i = 7; i >= 0; i--) begin
      if (bits[i]) begin
        index = 3'(i);
      end
    end
    return index;
  endfunction

  logic [2:0] pick;
  logic [7:0] pick_select;

  assign pick_select = 8'd1 << pick;

  // Ray samples around the picked pixel, one and two steps along each code
  // The muxes are written as an and-or over the decoded pick, so that no index
  // arithmetic sits between the pick register and the samples. Each pixel's
  // code is decoded before the pick selects it, for the same reason.
  logic [2:0]      code;
  logic [7:0]      code_select;
  logic [7:0][7:0] ray_one;
  logic [7:0][7:0] ray_two;
  logic [7:0]      centre;

  always_comb begin
    code = '0;
    code_select = '0;
    centre = '0;
    ray_one = '0;
    ray_two = '0;
    for (int p = 0; p < 8; p++) begin
      code |= {3{pick_select[p]}} & direction[p];
      centre |= {8{pick_select[p]}} & pixels[p + 2][2];
      for (int d = 0; d < 8; d++) begin
        code_select[d] |= pick_select[p] && direction[p] == 3'(d);
        ray_one[d] |= {8{pick_select[p]}} & pixels[p + 2 + STEP_X[d]][2 + STEP_Y[d]];
        ray_two[d] |= {8{pick_select[p]}} & pixels[p + 2 + 2 * STEP_X[d]][2 + 2 * STEP_Y[d]];
      end
    end
  end

  // References along the code
  logic [4:0][7:0] reference;

  always_comb begin
    reference = '0;
    reference[2] = centre;
    for (int d = 0; d < 8; d++) begin
      reference[0] |= {8{code_select[d ^ 4]}} & ray_two[d];
      reference[1] |= {8{code_select[d ^ 4]}} & ray_one[d];
      reference[3] |= {8{code_select[d]}} & ray_one[d];
      reference[4] |= {8{code_select[d]}} & ray_two[d];
    end
  end

  // Item of this cycle
  logic [3:0] room;
  logic [3:0] room_next;
  logic [3:0] claim;
  logic [1:0] kind;
  logic [1:0] slot;
  logic       all_room;
  logic       all_room_next;

  assign slot = column[4:3];
  assign all_room = &room;
  assign all_room_next = &room_next;

  always_comb begin
    claim = '0;
    kind = CAND_PIXEL;
    if (start_pending) begin
      kind = CAND_FRAME_START;
      claim = all_room ? 4'hf : 4'h0;
    end else if (mask != 0) begin
      claim[slot] = room[slot];
    end else if (end_pending) begin
      kind = CAND_WINDOW_END;
      claim = all_room ? 4'hf : 4'h0;
    end
  end

  // Gradient halves
  // Each gradient is split at bit 4. The low difference and its borrow are
  // taken here, with the high difference for either borrow, so that the
  // register stage is followed by one select and neither cycle holds a whole
  // carry chain.
  logic [4:0] horizontal_low;
  logic [4:0] vertical_low;
  logic [4:0] horizontal_high;
  logic [4:0] vertical_high;
  logic [4:0] horizontal_high_borrowed;
  logic [4:0] vertical_high_borrowed;

  assign horizontal_low = 5'({1'b0, ray_one[0][3:0]}) - 5'({1'b0, ray_one[4][3:0]});
  assign vertical_low = 5'({1'b0, ray_one[2][3:0]}) - 5'({1'b0, ray_one[6][3:0]});
  assign horizontal_high = 5'({1'b0, ray_one[0][7:4]}) - 5'({1'b0, ray_one[4][7:4]});
  assign vertical_high = 5'({1'b0, ray_one[2][7:4]}) - 5'({1'b0, ray_one[6][7:4]});
  assign horizontal_high_borrowed = 5'({1'b0, ray_one[0][7:4]}) + 5'({1'b1, ~ray_one[4][7:4]});
  assign vertical_high_borrowed = 5'({1'b0, ray_one[2][7:4]}) + 5'({1'b1, ~ray_one[6][7:4]});

  // Record of this cycle's item, without the gradients' high nibbles
  candidate_t             candidate;
  window_token_t          window_token;
  logic [RECORD_BITS-1:0] record;
  logic                   pixel_item;

  assign pixel_item = kind == CAND_PIXEL;

  always_comb begin
    candidate = '0;
    candidate.kind = CAND_PIXEL;
    candidate.x = {window, column, pick};
    candidate.y = {band, line};
    candidate.gradient_x = 9'(horizontal_low[3:0]);
    candidate.gradient_y = 9'(vertical_low[3:0]);
    candidate.direction = code;
    candidate.reference = reference;
    candidate.band = band;

    window_token = '0;
    window_token.kind = CAND_WINDOW_END;
    window_token.band_end = window == 3'd4;
    window_token.frame_end = window == 3'd4 && band == 6'd49;
    window_token.band = band;
    window_token.window = window;

    case (kind)
      CAND_FRAME_START: record = RECORD_BITS'(CAND_FRAME_START);
      CAND_WINDOW_END: record = RECORD_BITS'(window_token);
      default: record = RECORD_BITS'(candidate);
    endcase
  end

  // Record stage
  // The pixel muxes and the queue writes do not fit in one cycle together, so
  // the record is registered here, and only the high halves of the gradients
  // are selected behind the register. Tokens stage zero halves, so those bits
  // of a token come out zero without a mux on the kind.
  logic [RECORD_BITS-1:0] staged_record;
  logic                   staged_horizontal_borrow;
  logic                   staged_vertical_borrow;
  logic [4:0]             staged_horizontal_high;
  logic [4:0]             staged_vertical_high;
  logic [4:0]             staged_horizontal_borrowed;
  logic [4:0]             staged_vertical_borrowed;

  always_ff @(posedge clk) begin
    staged_record <= record;
    staged_horizontal_borrow <= horizontal_low[4];
    staged_vertical_borrow <= vertical_low[4];
    staged_horizontal_high <= pixel_item ? horizontal_high : 5'd0;
    staged_vertical_high <= pixel_item ? vertical_high : 5'd0;
    staged_horizontal_borrowed <= pixel_item ? horizontal_high_borrowed : 5'd0;
    staged_vertical_borrowed <= pixel_item ? vertical_high_borrowed : 5'd0;
  end

  // Finished record
  candidate_t             finished;
  logic [RECORD_BITS-1:0] push_data;

  always_comb begin
    finished = candidate_t'(staged_record);
    finished.gradient_x[8:4] = staged_horizontal_borrow ? staged_horizontal_borrowed : staged_horizontal_high;
    finished.gradient_y[8:4] = staged_vertical_borrow ? staged_vertical_borrowed : staged_vertical_high;
  end

  assign push_data = RECORD_BITS'(finished);

  // Mask population, as a balanced tree
  typedef struct packed {
    logic none;
    logic one;
    logic two;
  } population_t;

  function automatic population_t combine(input population_t low, input population_t high);
    population_t both;
    both.none = low.none && high.none;
    both.one = low.one && high.none || low.none && high.one;
    both.two = low.two && high.none || low.one && high.one || low.none && high.two;
    return both;
  endfunction

  function automatic population_t population(input logic [7:0] bits);
    population_t level [8];
    for (int i = 0; i < 8; i++) begin
      level[i].none = !bits[i];
      level[i].one = bits[i];
      level[i].two = 1'b0;
    end
    for (int width = 1; width < 8; width *= 2) begin
      for (int i = 0; i < 8; i += 2 * width) begin
        level[i] = combine(level[i], level[i + width]);
      end
    end
    return level[0];
  endfunction

  // Work left after this cycle
  // The window may shift under us at the end of the next cycle when at most
  // one item is left and its queues are sure to have room then. The pick is
  // the lowest set bit, so sending it leaves the mask with one bit fewer. The
  // tests read the population of the mask as it is, so that they wait neither
  // on the pick nor on the cleared mask.
  population_t held;
  logic        start_after;
  logic        end_after;
  logic [7:0]  mask_after;
  logic        after_none;
  logic        after_one;
  logic        candidate_sent;

  assign held = population(mask);

  always_comb begin
    candidate_sent = !start_pending && !held.none && claim[slot];
    start_after = start_pending && !all_room;
    mask_after = candidate_sent ? mask & (mask - 8'd1) : mask;
    end_after = end_pending && !(!start_pending && held.none && all_room);
    after_none = held.none || candidate_sent && held.one;
    after_one = candidate_sent ? held.two : held.one;

    done_next = 1'b0;
    if (!start_after && after_none && !end_after) begin
      done_next = 1'b1;
    end else if (start_after && after_none && !end_after) begin
      done_next = all_room_next;
    end else if (!start_after && !end_after && !after_none) begin
      done_next = room_next[slot] && after_one;
    end else if (!start_after && after_none && end_after) begin
      done_next = all_room_next;
    end
  end

  // Group state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_pending <= 1'b0;
      end_pending <= 1'b0;
      mask <= '0;
      pick <= '0;
    end else if (enter) begin
      start_pending <= enter_start;
      end_pending <= enter_window_end;
      mask <= enter_mask;
      pick <= lowest(enter_mask);
    end else begin
      start_pending <= start_after;
      end_pending <= end_after;
      mask <= mask_after;
      if (candidate_sent) begin
        pick <= lowest(mask & (mask - 8'd1));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (enter) begin
      band <= enter_band;
      window <= enter_window;
      line <= enter_line;
      column <= enter_column;
      direction <= enter_direction;
    end
  end

  // Slot queues
  for (genvar s = 0; s < 4; s++) begin : g_slot
    idf_selector_queue #(
      .WIDTH (RECORD_BITS)
    ) u_queue (
      .clk       (clk),
      .rst_n     (rst_n),
      .claim     (claim[s]),
      .push_data (push_data),
      .room      (room[s]),
      .room_next (room_next[s]),
      .out_valid (cand_valid[s]),
      .out_ready (cand_ready[s]),
      .out_data  (cand_data[s])
    );
  end

  logic entered_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entered_last <= 1'b0;
    end else begin
      entered_last <= enter;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && enter) begin
      assert (!entered_last) else $error("groups entered in consecutive cycles");
      assert (!start_after && mask_after == 0 && !end_after) else $error("dispatch group replaced before it was sent");
    end
  end

endmodule
