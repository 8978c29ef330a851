// Candidate selector
//
// Keyframe beats are written into four single-ported line buffers, so a beat
// is taken at most every other cycle: the four older rows are read in one
// cycle and the new beat is written in the next, when its column of five rows
// also enters a 30-column register window. Each beat closes a group of eight
// centre pixels, which passes three stages of that window: evaluation (the
// gradient threshold, four pixels a cycle), waiting (the direction margins are
// stepped) and dispatch (one candidate a cycle into its slot queue).
module idf_selector
  import idf_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             key_valid,
  output logic             key_ready,
  input  logic [63:0]      key_data,
  input  logic             key_sof,
  input  logic             key_eol,
  input  logic             cfg_valid,
  input  logic [7:0]       cfg_addr,
  input  logic [31:0]      cfg_data,
  input  logic             cfg_commit,
  output logic             cfg_swapped,
  output logic [1:0]       key_frame,
  input  logic [1:0]       rows_frame,
  input  logic [9:0]       rows_done,
  input  logic [9:0]       rows_previous,
  input  logic [3:0]       tile_sent,
  output logic [3:0]       cand_valid,
  input  logic [3:0]       cand_ready,
  output logic [3:0][95:0] cand_data,
  output logic             framing_error
);

  typedef struct packed {
    logic       valid;
    logic       start;
    logic       row_end;
    logic       window_end;
    logic       centre;
    logic       searched;
    logic       first;
    logic [5:0] band;
    logic [2:0] window;
    logic [3:0] line;
    logic [4:0] column;
  } group_t;

  logic accept;
  logic frame_open;
  logic start_held;
  logic close_done;
  logic swap;

  assign accept = key_valid && key_ready;
  assign swap = accept && key_sof && !frame_open || close_done && start_held;

  // Configuration copies
  logic signed [31:0] shadow_epipole_x;
  logic signed [31:0] shadow_epipole_y;
  logic [17:0]        shadow_gradient_min;
  logic signed [31:0] active_epipole_x;
  logic signed [31:0] active_epipole_y;
  logic [17:0]        active_gradient_min;
  logic               config_waiting;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      shadow_epipole_x <= '0;
      shadow_epipole_y <= '0;
      shadow_gradient_min <= '0;
    end else if (cfg_valid) begin
      case (cfg_addr)
        CFG_EPIPOLE_X: shadow_epipole_x <= cfg_data;
        CFG_EPIPOLE_Y: shadow_epipole_y <= cfg_data;
        CFG_GRADIENT_MIN: shadow_gradient_min <= cfg_data[17:0];
        default: ;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active_epipole_x <= '0;
      active_epipole_y <= '0;
      active_gradient_min <= '0;
      config_waiting <= 1'b0;
      cfg_swapped <= 1'b0;
    end else begin
      if (swap) begin
        active_epipole_x <= shadow_epipole_x;
        active_epipole_y <= shadow_epipole_y;
        active_gradient_min <= shadow_gradient_min;
      end
      if (cfg_commit) begin
        config_waiting <= 1'b1;
      end else if (swap) begin
        config_waiting <= 1'b0;
      end
      cfg_swapped <= swap;
    end
  end

  // Stream position
  logic [5:0] beat_count;
  logic [4:0] row_count;
  logic [2:0] window_count;
  logic [5:0] band_count;
  logic [1:0] frame_number;
  logic [5:0] port_beat;
  logic [4:0] port_row;
  logic [2:0] port_window;
  logic [5:0] port_band;
  logic       frame_last;

  assign port_beat = key_sof ? '0 : beat_count;
  assign port_row = key_sof ? '0 : row_count;
  assign port_window = key_sof ? '0 : window_count;
  assign port_band = key_sof ? '0 : band_count;
  assign frame_last = port_band == 6'd49 && port_window == 3'd4 && port_row == 5'd19 && port_beat == 6'd32;
  assign key_frame = frame_number;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_count <= '0;
      row_count <= '0;
      window_count <= '0;
      band_count <= '0;
      frame_number <= 2'd3;
      frame_open <= 1'b0;
      framing_error <= 1'b0;
    end else begin
      framing_error <= accept && key_eol && port_beat != 6'd32;
      if (swap) begin
        frame_number <= frame_number + 2'd1;
      end
      if (close_done) begin
        frame_open <= start_held;
      end
      if (accept) begin
        frame_open <= !frame_last;
        beat_count <= port_beat + 6'd1;
        row_count <= port_row;
        window_count <= port_window;
        band_count <= port_band;
        if (port_beat == 6'd32) begin
          beat_count <= '0;
          row_count <= port_row + 5'd1;
          if (port_row == 5'd19) begin
            row_count <= '0;
            window_count <= port_window + 3'd1;
            if (port_window == 3'd4) begin
              window_count <= '0;
              band_count <= port_band == 6'd49 ? '0 : port_band + 6'd1;
            end
          end
        end
      end
    end
  end

  // Release of the next band
  // Band b waits for row min(799, 16b+23) of its new frame. A writer already
  // in the following frame has finished ours. The writer is never behind us
  // and never more than one frame ahead, so two-bit frame numbers suffice.
  logic [9:0] rows_needed;
  logic       writer_ahead;
  logic       band_released;
  logic       position_open;

  assign rows_needed = band_count == 6'd49 ? 10'd800 : {band_count, 4'd0} + 10'd24;
  assign writer_ahead = rows_frame == frame_number + 2'd1;
  assign band_released = rows_frame == frame_number ? rows_done >= rows_needed : writer_ahead;
  assign position_open = row_count < 5'd4 || band_released;

  // A band whose last row did not come before the writer moved on gets no candidates. The flag
  // is registered from the same cycle as the ready that lets its beat in, so the two agree when
  // the writer's frame changes in between. A beat is never accepted within a cycle of a change of
  // the band or the frame.
  logic band_unwritten;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      band_unwritten <= 1'b0;
    end else begin
      band_unwritten <= writer_ahead && rows_previous < rows_needed;
    end
  end

  // Accepted beat
  logic        fresh_valid;
  logic [63:0] fresh_data;
  logic [5:0]  fresh_beat;
  logic [4:0]  fresh_row;
  logic [2:0]  fresh_window;
  logic [5:0]  fresh_band;
  logic        fresh_start;
  logic        fresh_unwritten;
  logic        fresh_window_end;
  logic        read_now;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fresh_valid <= 1'b0;
    end else if (accept) begin
      fresh_valid <= 1'b1;
    end else if (read_now) begin
      fresh_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      fresh_data <= key_data;
      fresh_beat <= port_beat;
      fresh_row <= port_row;
      fresh_window <= port_window;
      fresh_band <= port_band;
      fresh_start <= key_sof;
      fresh_unwritten <= band_unwritten;
      fresh_window_end <= port_beat == 6'd32 && port_row == 5'd19;
    end
  end

  // Ready for the next beat
  // A sof beat needs a committed configuration and a writer that has started
  // the matching new frame, and the frame before it must be complete or
  // closed. With no beat shown we cannot tell, so ready then also waits for
  // the configuration and the writer, at the cost of a cycle.
  logic fresh_free_next;
  logic start_shown;

  assign fresh_free_next = read_now || !fresh_valid && !accept;
  assign start_shown = key_valid && key_sof;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      key_ready <= 1'b0;
    end else if (start_shown) begin
      key_ready <= fresh_free_next && config_waiting && writer_ahead && !frame_open;
    end else begin
      key_ready <= fresh_free_next && position_open && (key_valid || config_waiting && writer_ahead);
    end
  end

  // Window shifts
  // A read in one cycle makes the write and the shift in the next, so shifts
  // are at least two cycles apart. A flush shifts without a beat to move the
  // last groups of a row (or of a frame cut short) on to the dispatch.
  logic   writing;
  logic   flushing;
  logic   shift;
  logic   flush_now;
  logic   advance_open;
  logic   flush_wanted;
  logic   drain_done_next;
  logic   direction_ready;
  logic   closing;
  logic   close_left;
  logic   close_now;
  logic   injecting;
  group_t fresh_group;
  group_t eval_group;
  group_t close_group;
  // The waiting stage keeps the whole record although it reads neither
  // row_end, centre nor first, which only the evaluation stage needs.
  /* verilator lint_off UNUSEDSIGNAL */
  group_t waiting_group;
  /* verilator lint_on UNUSEDSIGNAL */

  assign shift = writing || flushing;
  assign advance_open = drain_done_next && !(eval_group.valid && eval_group.first && !direction_ready);
  assign read_now = fresh_valid && !shift && advance_open && !start_held;
  assign flush_wanted = eval_group.valid && (eval_group.row_end || start_shown) || waiting_group.valid && !eval_group.valid;
  assign flush_now = !fresh_valid && !shift && advance_open && flush_wanted;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      writing <= 1'b0;
      flushing <= 1'b0;
    end else begin
      writing <= read_now;
      flushing <= flush_now || close_now;
    end
  end

  // Close of a frame cut short
  // A sof shown in mid-frame waits while every window that has not ended enters as a window-end
  // group without candidates, up to band 49 window 4. A sof that ready let in after a cycle with
  // no beat shown waits in the fresh register instead, and swaps when the close is done. A sof
  // still in the fresh register must enter first, so it starts no close.
  logic       close_start;
  logic       close_inject;
  logic [5:0] close_band;
  logic [2:0] close_window;

  // Tiles ahead of the window-end groups, by slot
  // A partition lets the window-end token of window k into fusion once tile buffer k mod 2 is
  // filled, and until window k-2 has left fusion that buffer still holds its tile. Keyframe
  // windows are far apart, but closed windows are not, so a closing group waits until the router
  // has sent its tile to every slot, which a partition takes only after window k-2 has drained.
  logic [3:0]      tile_seen;
  logic            window_entered;
  logic [3:0][7:0] tiles_ahead;
  logic [3:0]      tile_waiting;

  assign window_entered = writing && fresh_window_end || injecting;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tile_seen <= '0;
      tiles_ahead <= '0;
    end else begin
      tile_seen <= tile_sent;
      for (int slot = 0; slot < 4; slot++) begin
        if (tile_seen[slot] && !window_entered) begin
          tiles_ahead[slot] <= tiles_ahead[slot] + 8'd1;
        end else if (!tile_seen[slot] && window_entered) begin
          tiles_ahead[slot] <= tiles_ahead[slot] - 8'd1;
        end
      end
    end
  end

  always_comb begin
    for (int slot = 0; slot < 4; slot++) begin
      tile_waiting[slot] = !tiles_ahead[slot][7] && tiles_ahead[slot] != 8'd0;
    end
  end

  assign close_start = start_shown && frame_open && !closing && !(fresh_valid && fresh_start);
  assign close_inject = close_left && &tile_waiting;
  assign close_now = closing && !shift && advance_open && (!fresh_valid || start_held) && (close_inject || eval_group.valid || waiting_group.valid);
  assign close_done = closing && !close_left && !shift && !eval_group.valid && !waiting_group.valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      closing <= 1'b0;
      close_left <= 1'b0;
      start_held <= 1'b0;
      injecting <= 1'b0;
    end else begin
      injecting <= close_now && close_inject;
      if (close_start) begin
        closing <= 1'b1;
        close_left <= 1'b1;
        start_held <= accept;
      end else if (close_done) begin
        closing <= 1'b0;
        start_held <= 1'b0;
      end
      if (injecting && close_band == 6'd49 && close_window == 3'd4) begin
        close_left <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (close_start) begin
      close_band <= band_count;
      close_window <= window_count;
    end else if (injecting && close_window == 3'd4) begin
      close_band <= close_band + 6'd1;
      close_window <= '0;
    end else if (injecting) begin
      close_window <= close_window + 3'd1;
    end
  end

  always_comb begin
    close_group = '0;
    close_group.valid = 1'b1;
    close_group.row_end = 1'b1;
    close_group.window_end = 1'b1;
    close_group.band = close_band;
    close_group.window = close_window;
  end

  // Line buffers
  // Row r of a window lives in buffer r mod 4 at the beat's address.
  logic [3:0][63:0] line_data;

  for (genvar b = 0; b < 4; b++) begin : g_line
    idf_sram_256x64 u_buffer (
      .clk        (clk),
      .enable     (read_now || writing && fresh_row[1:0] == 2'(b)),
      .write      (writing),
      .address    ({2'b00, fresh_beat}),
      .write_data (fresh_data),
      .read_data  (line_data[b])
    );
  end

  // New column, rows y-2 to y+2
  logic [7:0][4:0][7:0] column_new;

  always_comb begin
    for (int p = 0; p < 8; p++) begin
      for (int j = 0; j < 4; j++) begin
        column_new[p][j] = line_data[2'(fresh_row[1:0] + 2'(j))][8 * p +: 8];
      end
      column_new[p][4] = fresh_data[8 * p +: 8];
    end
  end

  // Pixel window
  // Columns 0 to 11 hold the dispatch group, 8 to 19 the waiting group and
  // 16 to 27 the group under evaluation, centred at 2, 10 and 18 plus pixel.
  logic [29:0][4:0][7:0] window;

  always_ff @(posedge clk) begin
    if (shift) begin
      window[21:0] <= window[29:8];
    end
    if (writing) begin
      window[29:22] <= column_new;
    end
  end

  // Groups
  always_comb begin
    fresh_group.valid = 1'b1;
    fresh_group.start = fresh_start;
    fresh_group.row_end = fresh_beat == 6'd32;
    fresh_group.window_end = fresh_beat == 6'd32 && fresh_row == 5'd19;
    fresh_group.centre = fresh_row >= 5'd4 && fresh_beat != 6'd0;
    fresh_group.searched = fresh_row >= 5'd4 && fresh_beat != 6'd0 && !fresh_unwritten;
    fresh_group.first = fresh_row >= 5'd4 && fresh_beat == 6'd1;
    fresh_group.band = fresh_band;
    fresh_group.window = fresh_window;
    fresh_group.line = 4'(fresh_row - 5'd4);
    fresh_group.column = 5'(fresh_beat - 6'd1);
  end

  logic [1:0]  eval_phase;
  logic [18:0] eval_minimum;
  logic [18:0] square_minimum;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      eval_group <= '0;
      waiting_group <= '0;
      eval_phase <= '0;
    end else if (shift) begin
      if (writing) begin
        eval_group <= fresh_group;
      end else if (injecting) begin
        eval_group <= close_group;
      end else begin
        eval_group <= '0;
      end
      waiting_group <= eval_group;
      eval_phase <= '0;
    end else if (eval_phase != 2'd3) begin
      eval_phase <= eval_phase + 2'd1;
    end
  end

  // Take the threshold at the shift. A sof accepted later swaps the active
  // copy, and the last groups of a frame must keep their own threshold. It is
  // kept negated for the test's adder. The copy one cycle behind is the
  // threshold of the half whose products are formed, since a group is still
  // under evaluation in the cycle of either half's magnitudes.
  always_ff @(posedge clk) begin
    if (writing) begin
      eval_minimum <= -19'(active_gradient_min);
    end
    square_minimum <= eval_minimum;
  end

  // Gradient stage, pixels 0 to 3 in phase 0 and 4 to 7 in phase 1
  // Both halves are worked out every cycle and the phase picks one at the
  // register, so that the phase's wide fanout runs beside the subtractions
  // rather than in front of them.
  function automatic logic [7:0] distance(input logic [7:0] first, input logic [7:0] second);
    return first >= second ? first - second : second - first;
  endfunction

  logic [3:0][7:0] magnitude_x;
  logic [3:0][7:0] magnitude_y;

  always_ff @(posedge clk) begin
    for (int u = 0; u < 4; u++) begin
      magnitude_x[u] <= eval_phase[0] ? distance(window[23 + u][2], window[21 + u][2])
                                      : distance(window[19 + u][2], window[17 + u][2]);
      magnitude_y[u] <= eval_phase[0] ? distance(window[22 + u][3], window[22 + u][1])
                                      : distance(window[18 + u][3], window[18 + u][1]);
    end
  end

  // Test tracking
  // A half's products are formed one cycle after its magnitudes and compared
  // in the next. A shift in either of those cycles has moved its group on to
  // the waiting stage, and shifts are two cycles apart at least, so a group
  // moves at most once before its result is known.
  logic square_lower;
  logic square_upper;
  logic square_moved;
  logic test_lower;
  logic test_upper;
  logic test_moved;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      square_lower <= 1'b0;
      square_upper <= 1'b0;
      square_moved <= 1'b0;
      test_lower <= 1'b0;
      test_upper <= 1'b0;
      test_moved <= 1'b0;
    end else begin
      square_lower <= eval_group.valid && eval_phase == 2'd0;
      square_upper <= eval_group.valid && eval_phase == 2'd1;
      square_moved <= shift;
      test_lower <= square_lower;
      test_upper <= square_upper;
      test_moved <= square_moved || shift;
    end
  end

  // Threshold stage
  logic [3:0] hits;

  for (genvar u = 0; u < 4; u++) begin : g_test
    idf_selector_gradient u_gradient (
      .clk              (clk),
      .magnitude_x      (magnitude_x[u]),
      .magnitude_y      (magnitude_y[u]),
      .negative_minimum (square_minimum),
      .hit              (hits[u])
    );
  end

  // Candidate masks
  // A result goes to the stage that holds its group. When a moved upper half
  // is tested in the cycle of the next shift, its group enters the dispatch
  // in that shift and takes the result straight from the test.
  logic [7:0] eval_mask;
  logic [7:0] waiting_mask;
  logic [7:0] eval_result;
  logic [7:0] waiting_result;

  always_comb begin
    eval_result = eval_mask;
    waiting_result = waiting_mask;
    if (test_lower && !test_moved) begin
      eval_result[3:0] = hits;
    end
    if (test_upper && !test_moved) begin
      eval_result[7:4] = hits;
    end
    if (test_lower && test_moved) begin
      waiting_result[3:0] = hits;
    end
    if (test_upper && test_moved) begin
      waiting_result[7:4] = hits;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      eval_mask <= '0;
      waiting_mask <= '0;
    end else if (shift) begin
      waiting_mask <= eval_result;
    end else begin
      eval_mask <= eval_result;
      waiting_mask <= waiting_result;
    end
  end

  // Direction margins
  logic signed [10:0] offset_x;
  logic signed [18:0] margin_horizontal;
  logic signed [18:0] margin_vertical;
  logic               below_epipole;

  idf_selector_direction u_direction (
    .clk               (clk),
    .rst_n             (rst_n),
    .epipole_x         (active_epipole_x),
    .epipole_y         (active_epipole_y),
    .restart           (swap),
    .request           (eval_group.valid && eval_group.first),
    .request_window    (eval_group.window),
    .request_row       ({eval_group.band, eval_group.line}),
    .ready             (direction_ready),
    .advance           (shift),
    .advance_center    (eval_group.valid && eval_group.centre),
    .advance_first     (eval_group.first),
    .offset_x          (offset_x),
    .margin_horizontal (margin_horizontal),
    .margin_vertical   (margin_vertical),
    .below_epipole     (below_epipole)
  );

  // Dispatch
  idf_selector_dispatch u_dispatch (
    .clk                     (clk),
    .rst_n                   (rst_n),
    .enter                   (shift),
    .enter_start             (waiting_group.valid && waiting_group.start),
    .enter_window_end        (waiting_group.valid && waiting_group.window_end),
    .enter_mask              (waiting_group.valid && waiting_group.searched ? waiting_result : 8'd0),
    .enter_band              (waiting_group.band),
    .enter_window            (waiting_group.window),
    .enter_line              (waiting_group.line),
    .enter_column            (waiting_group.column),
    .enter_offset_x          (offset_x),
    .enter_margin_horizontal (margin_horizontal),
    .enter_margin_vertical   (margin_vertical),
    .enter_below             (below_epipole),
    .pixels                  (window[11:0]),
    .done_next               (drain_done_next),
    .cand_valid              (cand_valid),
    .cand_ready              (cand_ready),
    .cand_data               (cand_data)
  );

  // Stream rules
  logic accepted_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      accepted_last <= 1'b0;
    end else begin
      accepted_last <= accept;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(accept && accepted_last)) else $error("two key beats in consecutive cycles");
      assert (!(accept && !key_sof && row_count >= 5'd4 && !band_released)) else $error("band taken before its rows were written");
      assert (!(swap && !config_waiting)) else $error("frame started without a committed configuration");
      assert (!(swap && !writer_ahead)) else $error("frame started before the writer's matching frame");
      assert (rows_frame == frame_number || writer_ahead) else $error("writer behind the selector or two frames ahead");
      assert (!(accept && closing)) else $error("key beat taken while a cut frame was closed");
      assert (!(close_done && fresh_valid && !start_held)) else $error("cut frame closed before its last beat");
      for (int slot = 0; slot < 4; slot++) begin
        assert (tiles_ahead[slot] != 8'd127 && tiles_ahead[slot] != 8'd128) else $error("tile count of a slot out of range");
      end
    end
  end

endmodule
