// New-frame writer. We pack four beats of the pixel stream into one 256-bit word and hand it
// to the bank arbiters, one word at a time, with new_ready low while a word waits. Row, word and
// bank positions come from our own counters, which advance when a word is written, and a row is
// written only once every band that still needs the old contents of its ring row has finished.
// A new frame starts only after the selector has started the previous one, which keeps us at
// most one frame ahead of it.
module idf_writer
  import idf_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,

  input  logic                 new_valid,
  output logic                 new_ready,
  input  logic [63:0]          new_data,
  input  logic                 new_sof,
  input  logic                 new_eol,

  input  logic [1:0]           done_frame,
  input  logic [5:0]           done_band,
  input  logic [1:0]           key_frame,

  output logic [BANKS-1:0]     write_request,
  output logic [BANKS-1:0]     write_urgent,
  output logic [7:0]           write_address,
  output logic [255:0]         write_data,
  input  logic                 write_grant,

  output logic [1:0]           rows_frame,
  output logic [9:0]           rows_done,
  output logic [9:0]           rows_previous,
  output logic                 framing_error
);

  localparam int LAST_WORD = WORDS_PER_ROW - 1;
  localparam int ROW_ADDRESSES = WORDS_PER_ROW / BANKS;
  localparam int LAST_RING_BASE = (RING_ROWS - 1) * ROW_ADDRESSES;
  localparam int WAIT_BITS = $clog2(WRITER_PRIORITY_WAIT + 1);

  // The rows_done register doubles as the row counter, because a row is complete exactly when
  // its last word has been written. Word 0 of row y is in bank y mod 8.
  logic                   frame_seen;
  logic                   previous_frame;
  logic                   stray_reported;
  logic [7:0]             row_base;
  logic [5:0]             word;
  logic [1:0]             lane;
  logic [BANKS-1:0]       word_bank;
  logic                   complete;
  logic                   last_in_row;
  logic                   permitted;
  logic [WAIT_BITS-1:0]   waited;
  logic [3:0][63:0]       buffer;

  // Beat position
  logic       accept;
  logic       in_frame;
  logic       take;
  logic       drop;
  logic       sof_taken;
  logic [1:0] beat_lane;
  logic       last_beat;
  logic       row_end;
  logic       word_end;

  assign accept = new_valid && new_ready;
  assign in_frame = frame_seen && rows_done != 10'(FRAME_HEIGHT);
  assign take = accept && (new_sof || in_frame);
  assign drop = accept && !new_sof && !in_frame;
  assign sof_taken = take && new_sof;
  assign beat_lane = new_sof ? 2'd0 : lane;
  assign last_beat = !new_sof && word == 6'(LAST_WORD) && lane == 2'd3;
  assign row_end = new_eol || last_beat;
  assign word_end = row_end || beat_lane == 2'd3;

  // Frame start
  // A sof taken while we are a frame ahead of the selector keeps its beat in lane 0, but the
  // counters restart only once the selector has started our current frame. Until then pix_new
  // waits and the word is not requested, because the row and bank counters still belong to the
  // frame that the sof ended. The selector's frame number is registered here, and a stale copy
  // only delays the start.
  logic [1:0] selector_frame;
  logic       start_waiting;
  logic       start_pending;
  logic       frame_ahead;
  logic       start_deferred;
  logic       start_frame;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      selector_frame <= 2'd3;
      start_waiting <= 1'b0;
    end else begin
      selector_frame <= key_frame;
      start_waiting <= start_deferred;
    end
  end

  assign start_pending = sof_taken || start_waiting;
  assign frame_ahead = rows_frame != selector_frame;
  assign start_deferred = start_pending && frame_ahead;
  assign start_frame = start_pending && !frame_ahead;

  // Word buffer
  // The first beat of a word clears the other lanes, so that a word cut short by eol is written
  // with zero pixels after the last beat.
  always_ff @(posedge clk) begin
    if (take) begin
      for (int k = 0; k < 4; k++) begin
        if (beat_lane == 2'(k)) begin
          buffer[k] <= new_data;
        end else if (beat_lane == 2'd0) begin
          buffer[k] <= '0;
        end
      end
    end
  end

  assign write_data = buffer;

  // Lane and word state
  logic complete_next;

  always_comb begin
    complete_next = complete;
    if (write_grant) begin
      complete_next = 1'b0;
    end else if (take && word_end) begin
      complete_next = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      complete <= 1'b0;
      new_ready <= 1'b0;
      lane <= '0;
      last_in_row <= 1'b0;
    end else begin
      complete <= complete_next;
      new_ready <= !complete_next && !start_deferred;
      if (take) begin
        lane <= word_end ? 2'd0 : beat_lane + 2'd1;
        last_in_row <= row_end;
      end
    end
  end

  // Frame, row and word counters
  // The frame number is 3 until the first sof, which makes it 0. It then never differs from the
  // selector's by more than one frame.
  logic [7:0] next_row_base;

  assign next_row_base = row_base == 8'(LAST_RING_BASE) ? 8'd0 : row_base + 8'(ROW_ADDRESSES);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_seen <= 1'b0;
      previous_frame <= 1'b0;
      rows_frame <= 2'd3;
      rows_done <= '0;
      rows_previous <= '0;
      row_base <= '0;
      word <= '0;
      write_address <= '0;
      word_bank <= BANKS'(1);
    end else if (start_frame) begin
      frame_seen <= 1'b1;
      previous_frame <= frame_seen;
      rows_frame <= rows_frame + 2'd1;
      rows_done <= '0;
      rows_previous <= rows_done;
      row_base <= '0;
      word <= '0;
      write_address <= '0;
      word_bank <= BANKS'(1);
    end else if (write_grant && last_in_row) begin
      rows_done <= rows_done + 10'd1;
      row_base <= next_row_base;
      word <= '0;
      write_address <= next_row_base;
      word_bank <= BANKS'(1) << (rows_done[2:0] + 3'd1);
    end else if (write_grant) begin
      word <= word + 6'd1;
      write_address <= write_address + (word[2:0] == 3'(BANKS - 1) ? 8'd1 : 8'd0);
      word_bank <= {word_bank[BANKS-2:0], word_bank[BANKS-1]};
    end
  end

  // Ring row rule
  // A word of row y overwrites ring row y mod 48, whose old row was written 48 rows earlier in
  // this frame or, for the first 48 rows, near the end of the previous frame.
  logic        low_row;
  logic [10:0] old_row;
  logic [6:0]  last_band;
  logic [6:0]  need_band;
  logic [1:0]  need_frame;
  logic [1:0]  frame_lead;
  logic        allowed;

  always_comb begin
    low_row = rows_done < 10'(RING_ROWS);
    if (!low_row) begin
      old_row = 11'(rows_done) - 11'(RING_ROWS);
    end else if (rows_done < 10'(FRAME_HEIGHT % RING_ROWS)) begin
      old_row = 11'(rows_done) + 11'(FRAME_HEIGHT / RING_ROWS * RING_ROWS);
    end else begin
      old_row = 11'(rows_done) + 11'((FRAME_HEIGHT / RING_ROWS - 1) * RING_ROWS);
    end
    last_band = 7'((old_row + 11'(BAND_REACH)) >> $clog2(BAND_ROWS));
    if (last_band > 7'(BANDS - 1)) begin
      last_band = 7'(BANDS - 1);
    end
    need_band = last_band + 7'd1;
    need_frame = low_row ? rows_frame - 2'd1 : rows_frame;
    frame_lead = done_frame - need_frame;
    allowed = low_row && !previous_frame
           || frame_lead == 2'd1
           || frame_lead == 2'd0 && 7'(done_band) >= need_band;
  end

  // The verdict is registered to keep it off the arbiter path, so it lags the row by a cycle.
  // That is harmless after a row ends, because the next word needs a beat first, but a sof
  // beat with eol completes a word at once, so the verdict is cleared at every frame start.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      permitted <= 1'b0;
    end else begin
      permitted <= allowed && !start_frame;
    end
  end

  // Arbiter request and priority
  // Each bank's request and priority bit is a register of its own, so that the placer can put it
  // by that bank's arbiter. They are set from the next state and the registered row verdict.
  // That verdict is too old in the cycle after a row advance, so no request is raised from it
  // then. A word loses a cycle to this only when it completes in the cycle after its row's first
  // beat (an eol on that beat), and a row that waits for a band to finish starts a cycle later.
  logic                 requesting;
  logic                 request_next;
  logic                 urgent_next;
  logic                 row_advanced;
  logic [WAIT_BITS-1:0] waited_next;

  assign request_next = complete_next && permitted && !start_pending && !row_advanced;

  always_comb begin
    waited_next = waited;
    if (write_grant) begin
      waited_next = '0;
    end else if (requesting && waited != WAIT_BITS'(WRITER_PRIORITY_WAIT)) begin
      waited_next = waited + WAIT_BITS'(1);
    end
  end

  assign urgent_next = request_next && waited_next == WAIT_BITS'(WRITER_PRIORITY_WAIT);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_advanced <= 1'b0;
      requesting <= 1'b0;
      write_request <= '0;
      write_urgent <= '0;
      waited <= '0;
    end else begin
      row_advanced <= write_grant && last_in_row;
      requesting <= request_next;
      write_request <= request_next ? word_bank : '0;
      write_urgent <= urgent_next ? word_bank : '0;
      waited <= waited_next;
    end
  end

  // Framing errors
  logic eol_error;
  logic stray;

  assign eol_error = take && new_eol != last_beat;
  assign stray = drop && frame_seen && !stray_reported;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stray_reported <= 1'b0;
      framing_error <= 1'b0;
    end else begin
      framing_error <= eol_error || stray;
      if (start_frame) begin
        stray_reported <= 1'b0;
      end else if (stray) begin
        stray_reported <= 1'b1;
      end
    end
  end

  // Rules
  a_grant_requested: assert property (@(posedge clk) disable iff (!rst_n)
    !write_grant || requesting);
  a_request_current: assert property (@(posedge clk) disable iff (!rst_n)
    !requesting || complete && permitted);
  a_request_bank: assert property (@(posedge clk) disable iff (!rst_n)
    write_request == (requesting ? word_bank : '0));
  a_one_bank: assert property (@(posedge clk) disable iff (!rst_n)
    word_bank != '0 && (word_bank & (word_bank - BANKS'(1))) == '0);
  a_no_beat_while_full: assert property (@(posedge clk) disable iff (!rst_n)
    !(accept && complete));
  a_no_beat_while_start_waits: assert property (@(posedge clk) disable iff (!rst_n)
    !(accept && start_waiting));
  a_start_in_step: assert property (@(posedge clk) disable iff (!rst_n)
    !start_frame || rows_frame == key_frame);

endmodule
