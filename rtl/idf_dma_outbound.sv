// Outbound packet merger of the DMA router
//
// Slots with a tile waiting are served round robin, one whole packet at a time: a header beat
// that we build from the slot's own tile count, then its 256 beats. Band and window follow from
// counting each slot's tiles, 250 to a frame. Once all four slots have sent the last tile of a
// frame, the status packet with the cumulative counters goes out ahead of any further tile.
// Because the slots' streams cross the top, the grant reads their valids a cycle late, and every
// tile beat lands in an intake register before the output stage.
module idf_dma_outbound
  import idf_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

  // Outbound stream
  output logic                   out_valid,
  input  logic                   out_ready,
  output logic [127:0]           out_data,
  output logic                   out_last,

  // Tiles from the partitions
  input  logic [SLOTS-1:0]       tile_valid,
  output logic [SLOTS-1:0]       tile_ready,
  input  logic [SLOTS-1:0][127:0] tile_data,
  input  logic [SLOTS-1:0]       tile_last,
  input  logic [SLOTS-1:0][16:0] tile_clipped,

  // Status counters
  input  logic [31:0]            tile_length_errors,
  input  logic [31:0]            config_errors,
  input  logic [31:0]            clipped_steps,
  input  logic [15:0]            framing_errors,
  output logic                   clipped_valid,
  output logic [16:0]            clipped_value
);

  typedef enum logic [1:0] {
    OUT_IDLE,
    OUT_BODY,
    OUT_STATUS_HEADER,
    OUT_STATUS_BEAT
  } out_phase_t;

  out_phase_t phase;
  out_phase_t phase_next;
  logic [1:0] active;
  logic [1:0] active_next;
  logic [1:0] last_granted;
  logic [7:0] beat;

  // Tile position of each slot
  logic [SLOTS-1:0][5:0] slot_band;
  logic [SLOTS-1:0][2:0] slot_window;
  logic [SLOTS-1:0]      slot_final;

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      slot_final[s] = slot_band[s] == 6'(BANDS - 1) && slot_window[s] == 3'(WINDOWS - 1);
    end
  end

  // A slot that finished the frame in progress is marked ahead, and its headers carry the next
  // frame number. We hold back its final tile of that next frame so that no slot runs two frames
  // ahead of the frame counter.
  logic [15:0]      frame;
  logic [15:0]      frame_plus_one;
  logic [SLOTS-1:0] ahead;
  logic             status_pending;
  logic [SLOTS-1:0] eligible;

  // Slots whose beat was held in the previous cycle, which still hold it now
  logic [SLOTS-1:0] waiting;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      waiting <= '0;
    end else begin
      waiting <= tile_valid & ~tile_ready;
    end
  end

  assign frame_plus_one = frame + 16'd1;
  assign eligible = waiting & ~(ahead & slot_final);

  // Round robin grant
  logic [1:0] grant;
  logic       grant_found;

  always_comb begin
    grant = last_granted;
    grant_found = 1'b0;
    for (int step = 1; step <= SLOTS; step++) begin
      if (!grant_found && eligible[2'(32'(last_granted) + step)]) begin
        grant = 2'(32'(last_granted) + step);
        grant_found = 1'b1;
      end
    end
  end

  // Header and status beats
  logic [127:0] tile_header;
  logic [127:0] status_header;
  logic [127:0] status_beat;

  always_comb begin
    tile_header = '0;
    tile_header[3:0] = PACKET_TILE;
    tile_header[5:4] = grant;
    tile_header[11:6] = slot_band[grant];
    tile_header[14:12] = slot_window[grant];
    tile_header[31:16] = ahead[grant] ? frame_plus_one : frame;
    tile_header[48:32] = tile_clipped[grant];
  end

  always_comb begin
    status_header = '0;
    status_header[3:0] = PACKET_STATUS;
    status_header[31:16] = frame;
  end

  assign status_beat = {frame, framing_errors, clipped_steps, config_errors, tile_length_errors};

  // Beat offered to the output stage
  logic [127:0] own_beat;
  logic         offer_valid;
  logic [127:0] offer_data;
  logic         offer_last;
  logic         stage_ready;
  logic         accept;
  logic         intake_valid;
  logic [127:0] intake_data;

  always_comb begin
    unique case (phase)
      OUT_STATUS_HEADER: own_beat = status_header;
      OUT_STATUS_BEAT: own_beat = status_beat;
      default: own_beat = tile_header;
    endcase
  end

  always_comb begin
    unique case (phase)
      OUT_IDLE: offer_valid = grant_found;
      OUT_BODY: offer_valid = intake_valid;
      default: offer_valid = 1'b1;
    endcase
  end

  // Tile beats pass an AND-OR select with a registered one-hot enable for each slot, so that
  // each slot's enable reaches its 128 gates from a register of its own.
  logic [SLOTS-1:0] body_slot;
  logic [127:0]     body_data;

  always_comb begin
    body_data = '0;
    for (int s = 0; s < SLOTS; s++) begin
      body_data |= body_slot[s] ? tile_data[s] : '0;
    end
  end

  // Intake register
  // It loads whenever it is empty or its beat goes on, so its enable does not wait on a slot's
  // valid. A slot's ready is set only when the intake will be free for the beat that it lets in.
  logic       moving;
  logic       intake_valid_next;
  logic [8:0] taken;
  logic       all_taken_next;

  assign moving = (tile_valid & tile_ready) != '0;
  assign intake_valid_next = moving || intake_valid && !stage_ready;
  assign all_taken_next = taken == 9'(TILE_BEATS) || moving && taken == 9'(TILE_BEATS - 1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      intake_valid <= 1'b0;
    end else begin
      intake_valid <= intake_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!intake_valid || stage_ready) begin
      intake_data <= body_data;
    end
  end

  // Beats taken from the slot in this packet
  always_ff @(posedge clk) begin
    if (!rst_n || phase == OUT_IDLE) begin
      taken <= '0;
    end else if (moving) begin
      taken <= taken + 9'd1;
    end
  end

  assign offer_data = phase == OUT_BODY ? intake_data : own_beat;
  assign offer_last = phase == OUT_STATUS_BEAT || phase == OUT_BODY && beat == 8'(TILE_BEATS - 1);

  assign accept = offer_valid && stage_ready;

  // Packet sequence
  always_comb begin
    phase_next = phase;
    active_next = active;
    unique case (phase)
      OUT_IDLE: begin
        if (accept) begin
          phase_next = OUT_BODY;
          active_next = grant;
        end
      end
      OUT_BODY: begin
        if (accept && offer_last) begin
          if (status_pending) begin
            phase_next = OUT_STATUS_HEADER;
          end else begin
            phase_next = OUT_IDLE;
          end
        end
      end
      OUT_STATUS_HEADER: begin
        if (accept) begin
          phase_next = OUT_STATUS_BEAT;
        end
      end
      OUT_STATUS_BEAT: begin
        if (accept) begin
          phase_next = OUT_IDLE;
        end
      end
      default: begin
        phase_next = OUT_IDLE;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= OUT_IDLE;
      active <= '0;
      body_slot <= '0;
      last_granted <= 2'(SLOTS - 1);
      beat <= '0;
    end else begin
      phase <= phase_next;
      active <= active_next;
      body_slot <= phase_next == OUT_BODY ? SLOTS'(1) << active_next : '0;
      if (phase == OUT_IDLE && accept) begin
        last_granted <= grant;
      end
      if (phase == OUT_BODY && accept) begin
        beat <= beat + 8'd1;
      end
    end
  end

  // Tile and frame counting at each grant
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_band <= '0;
      slot_window <= '0;
      ahead <= '0;
      status_pending <= 1'b0;
      frame <= '0;
    end else if (phase == OUT_IDLE && accept) begin
      if (slot_window[grant] == 3'(WINDOWS - 1)) begin
        slot_window[grant] <= '0;
        slot_band[grant] <= slot_final[grant] ? '0 : slot_band[grant] + 6'd1;
      end else begin
        slot_window[grant] <= slot_window[grant] + 3'd1;
      end
      if (slot_final[grant]) begin
        if ((ahead | (SLOTS'(1) << grant)) == '1) begin
          status_pending <= 1'b1;
        end else begin
          ahead[grant] <= 1'b1;
        end
      end
    end else if (phase == OUT_STATUS_BEAT && accept) begin
      ahead <= '0;
      status_pending <= 1'b0;
      frame <= frame_plus_one;
    end
  end

  // A tile counts its clipped steps once its last beat is sent
  // The count is kept from the header, because the slot's pins may already show the next tile's
  // count while this tile's last beats are still in the repeaters.
  logic [16:0] packet_clipped;

  always_ff @(posedge clk) begin
    if (phase == OUT_IDLE && accept) begin
      packet_clipped <= tile_clipped[grant];
    end
  end

  assign clipped_valid = phase == OUT_BODY && accept && offer_last;
  assign clipped_value = packet_clipped;

  // Output stage with a spare register, so that both ready outputs can come from flops
  logic         spare_valid;
  logic         spare_valid_next;
  logic [127:0] spare_data;
  logic         spare_last;
  logic         main_free;

  assign main_free = out_ready || !out_valid;

  always_comb begin
    spare_valid_next = spare_valid;
    if (main_free) begin
      spare_valid_next = 1'b0;
    end else if (accept) begin
      spare_valid_next = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      spare_valid <= 1'b0;
    end else begin
      if (main_free) begin
        out_valid <= spare_valid || accept;
      end
      spare_valid <= spare_valid_next;
    end
  end

  // The data registers load whenever they are free, so that their enables depend neither on the
  // slots' valid nor, for the spare, on the outbound ready.
  always_ff @(posedge clk) begin
    if (main_free) begin
      out_data <= spare_valid ? spare_data : offer_data;
      out_last <= spare_valid ? spare_last : offer_last;
    end
  end

  always_ff @(posedge clk) begin
    if (!spare_valid) begin
      spare_data <= offer_data;
      spare_last <= offer_last;
    end
  end

  // Ready stays low in reset so that no transfer is taken
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_ready <= 1'b0;
      tile_ready <= '0;
    end else begin
      stage_ready <= !spare_valid_next;
      tile_ready <= '0;
      if (phase_next == OUT_BODY && !all_taken_next && (!intake_valid_next || !spare_valid_next)) begin
        tile_ready[active_next] <= 1'b1;
      end
    end
  end

  // Contract rules
  always @(posedge clk) begin
    if (rst_n && moving) begin
      assert (tile_last[active] == (taken == 9'(TILE_BEATS - 1)));
    end
  end

endmodule
