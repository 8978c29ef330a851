// Epipole direction margins per row and per eight-pixel group
//
// For each centre row we need the signs of 70a - 169c and 169a - 70c, with
// a = |x - E_x| and c = |y - E_y| on 33-bit magnitudes. A serial unit works
// them out once per row by shift and add (eighteen cycles on one 42-bit adder)
// while the previous row streams. A tracker then steps both margins by 70 and
// 169 times the change of a from group to group, saturated to 19 bits, which
// keeps the sign exact because a row moves either margin by less than 2^16.
module idf_selector_direction (
  input  logic               clk,
  input  logic               rst_n,
  input  logic signed [31:0] epipole_x,
  input  logic signed [31:0] epipole_y,
  input  logic               restart,
  input  logic               request,
  input  logic [2:0]         request_window,
  input  logic [9:0]         request_row,
  output logic               ready,
  input  logic               advance,
  input  logic               advance_center,
  input  logic               advance_first,
  output logic signed [10:0] offset_x,
  output logic signed [18:0] margin_horizontal,
  output logic signed [18:0] margin_vertical,
  output logic               below_epipole
);

  localparam logic [7:0] FACTOR_A = 8'd70;
  localparam logic [7:0] FACTOR_C = 8'd169;
  localparam logic [4:0] LAST_STEP = 5'd17;
  localparam logic signed [41:0] MARGIN_HIGH = 42'sd131071;
  localparam logic signed [41:0] MARGIN_LOW = -42'sd131072;
  localparam logic signed [33:0] OFFSET_HIGH = 34'sd511;
  localparam logic signed [33:0] OFFSET_LOW = -34'sd512;

  logic               busy;
  logic               done;
  logic [4:0]         step;
  logic [2:0]         tag_window;
  logic [9:0]         tag_row;
  logic signed [33:0] distance_x;
  logic signed [33:0] distance_y;
  logic signed [41:0] accumulator;

  logic signed [10:0] row_offset_x;
  logic signed [18:0] row_margin_horizontal;
  logic signed [18:0] row_margin_vertical;
  logic               row_below;

  assign ready = done && tag_window == request_window && tag_row == request_row;

  // Next row after the tag: down the band, then the next window, then the next band
  logic [2:0] next_window;
  logic [9:0] next_row;

  always_comb begin
    next_window = tag_window;
    next_row = tag_row + 10'd1;
    if (tag_row[3:0] == 4'd15 && tag_window != 3'd4) begin
      next_window = tag_window + 3'd1;
      next_row = tag_row - 10'd15;
    end else if (tag_row[3:0] == 4'd15) begin
      next_window = 3'd0;
    end
  end

  // Job start: prefetch the next row when a row is taken, else fetch on demand
  logic prefetch;
  logic fetch;

  assign prefetch = advance && advance_center && advance_first;
  assign fetch = request && !ready && !busy;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      done <= 1'b0;
      step <= '0;
      tag_window <= '0;
      tag_row <= '0;
    end else if (restart) begin
      busy <= 1'b0;
      done <= 1'b0;
      step <= '0;
    end else if (prefetch) begin
      busy <= 1'b1;
      done <= 1'b0;
      step <= '0;
      tag_window <= next_window;
      tag_row <= next_row;
    end else if (fetch) begin
      busy <= 1'b1;
      done <= 1'b0;
      step <= '0;
      tag_window <= request_window;
      tag_row <= request_row;
    end else if (busy) begin
      step <= step + 5'd1;
      if (step == LAST_STEP) begin
        busy <= 1'b0;
        done <= 1'b1;
      end
    end
  end

  // Step controls
  // Step 0 forms x - E_x, step 1 forms y - E_y, steps 2 to 9 run Horner's rule
  // over the bits of 70 and 169 for the horizontal margin, steps 10 to 17 for
  // the vertical one. The two factors never share a set bit, so each step adds
  // a single term, +a or -c (or +c and -a), with the sign of the distance
  // folded in. The distances have their own subtractors, and the controls of
  // a step are decoded a cycle ahead, so that the shared adder starts from
  // registers through one select.
  typedef struct packed {
    logic load_x;
    logic load_y;
    logic fresh;
    logic add_a;
    logic add_c;
    logic take_horizontal;
    logic last;
  } control_t;

  function automatic control_t decode_step(input logic [4:0] index);
    control_t decoded;
    logic [2:0] bit_index;
    decoded = '0;
    decoded.load_x = index == 5'd0;
    decoded.load_y = index == 5'd1;
    decoded.fresh = index == 5'd2 || index == 5'd10;
    decoded.take_horizontal = index == 5'd10;
    decoded.last = index == LAST_STEP;
    if (index >= 5'd2 && index <= 5'd9) begin
      bit_index = 3'(5'd9 - index);
      decoded.add_a = FACTOR_A[bit_index];
      decoded.add_c = FACTOR_C[bit_index];
    end else if (index >= 5'd10) begin
      bit_index = 3'(LAST_STEP - index);
      decoded.add_a = FACTOR_C[bit_index];
      decoded.add_c = FACTOR_A[bit_index];
    end
    return decoded;
  endfunction

  control_t control;

  always_ff @(posedge clk) begin
    if (prefetch || fetch) begin
      control <= decode_step(5'd0);
    end else begin
      control <= decode_step(step + 5'd1);
    end
  end

  // Adder operands
  logic signed [41:0] operand_shifted;
  logic signed [41:0] operand_term;
  logic               negate;
  logic signed [41:0] sum;

  always_comb begin
    operand_shifted = control.fresh ? '0 : accumulator <<< 1;
    operand_term = '0;
    negate = 1'b0;
    if (control.add_a) begin
      operand_term = 42'(distance_x);
      negate = distance_x < 0;
    end else if (control.add_c) begin
      operand_term = 42'(distance_y);
      negate = distance_y >= 0;
    end

    sum = operand_shifted + (operand_term ^ {42{negate}}) + 42'(negate);
  end

  function automatic logic signed [18:0] saturate_margin(input logic signed [41:0] value);
    if (value > MARGIN_HIGH) begin
      return 19'(MARGIN_HIGH);
    end
    if (value < MARGIN_LOW) begin
      return 19'(MARGIN_LOW);
    end
    return 19'(value);
  endfunction

  // Serial datapath
  // Each margin is saturated from the accumulator a cycle after its last
  // step, off the adder path. The horizontal one is taken in step 10, which
  // starts from zero, and the vertical one stays in the accumulator until the
  // tracker takes it, because no step runs between the end of the job and
  // the take.
  always_ff @(posedge clk) begin
    if (busy) begin
      if (control.load_x) begin
        distance_x <= 34'({tag_window, 8'd0}) - 34'(epipole_x);
      end
      if (control.load_y) begin
        distance_y <= 34'(tag_row) - 34'(epipole_y);
      end
      accumulator <= sum;
      if (control.take_horizontal) begin
        row_margin_horizontal <= saturate_margin(accumulator);
      end
      if (control.last) begin
        row_below <= distance_y < 0;
        if (distance_x > OFFSET_HIGH) begin
          row_offset_x <= 11'(OFFSET_HIGH);
        end else if (distance_x < OFFSET_LOW) begin
          row_offset_x <= 11'(OFFSET_LOW);
        end else begin
          row_offset_x <= 11'(distance_x);
        end
      end
    end
  end

  assign row_margin_vertical = saturate_margin(accumulator);

  // Group tracker
  // The offset is saturated to -512..511 and a row adds at most 248 to it, so
  // it never wraps in 11 bits and never crosses zero when it was saturated.
  // The steps of both margins depend on the offset alone, which changes only
  // in an advance, and advances are at least two cycles apart, so the steps
  // are registered every cycle and are current at the next advance.
  logic signed [10:0] offset_next;
  logic signed [10:0] magnitude_now;
  logic signed [10:0] magnitude_next;
  logic signed [4:0]  magnitude_step;
  logic signed [10:0] step_horizontal;
  logic signed [11:0] step_vertical;

  always_comb begin
    offset_next = offset_x + 11'sd8;
    magnitude_now = offset_x < 0 ? -offset_x : offset_x;
    magnitude_next = offset_next < 0 ? -offset_next : offset_next;
    magnitude_step = 5'(magnitude_next - magnitude_now);
  end

  always_ff @(posedge clk) begin
    step_horizontal <= 11'(magnitude_step * 11'sd70);
    step_vertical <= 12'(magnitude_step * 12'sd169);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      offset_x <= '0;
      margin_horizontal <= '0;
      margin_vertical <= '0;
      below_epipole <= 1'b0;
    end else if (advance && advance_center && advance_first) begin
      offset_x <= row_offset_x;
      margin_horizontal <= row_margin_horizontal;
      margin_vertical <= row_margin_vertical;
      below_epipole <= row_below;
    end else if (advance && advance_center) begin
      offset_x <= offset_next;
      margin_horizontal <= margin_horizontal + 19'(step_horizontal);
      margin_vertical <= margin_vertical + 19'(step_vertical);
    end
  end

  logic advanced_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      advanced_last <= 1'b0;
    end else begin
      advanced_last <= advance;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && advance && advance_center && advance_first) begin
      assert (ready) else $error("row margins taken before they were ready");
    end
    if (rst_n && advance) begin
      assert (!advanced_last) else $error("advances in consecutive cycles");
    end
  end

endmodule
