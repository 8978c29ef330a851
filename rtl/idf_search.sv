// Search lanes of a partition with their gather client.
// Segments wait in a short queue and then in a segment register, which hands each one
// to the first free lane, so that neighbouring candidates run side by side and share
// buffer words. Window-end and frame-start tokens wait in the register until every lane
// is empty and leave after the results before them. At a band end the band marker goes
// out and the buffer is cleared.
module idf_search
  import idf_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  // The lanes read only ssd_max and ratio_min of the configuration
  /* verilator lint_off UNUSEDSIGNAL */
  input  config_t      cfg,
  /* verilator lint_on UNUSEDSIGNAL */

  input  logic         segment_valid,
  output logic         segment_ready,
  input  segment_t     segment,

  output logic         result_valid,
  input  logic         result_ready,
  output result_t      result,

  output logic         gat_req_valid,
  output logic         gat_req_end,
  output logic [2:0]   gat_req_bank,
  output logic [7:0]   gat_req_addr,
  input  logic         gat_credit,
  input  logic         gat_rsp_valid,
  input  logic [255:0] gat_rsp_data,

  output logic         busy
);

  // Seven words, one more than two a lane. With six the walkers often waited for a free entry
  // and booked their words too late to hide the gather latency.
  localparam int ENTRIES = 7;
  localparam int ENTRY_BITS = $clog2(ENTRIES);
  localparam int QUEUE_DEPTH = 4;
  localparam int LANE_BITS = $clog2(LANES);

  // Segment queue. It keeps the mapper running while every lane is busy, so that
  // the lanes find the next segments waiting when they come free.
  localparam int SEGMENT_QUEUE = 4;

  logic                               queue_push;
  logic                               take;
  logic                               queue_empty;
  logic                               queue_full;
  logic [$clog2(SEGMENT_QUEUE+1)-1:0] queue_count;
  segment_t                           queued;

  assign queue_push = segment_valid && segment_ready;

  idf_fifo #(
    .WIDTH ($bits(segment_t)),
    .DEPTH (SEGMENT_QUEUE)
  ) u_segment_queue (
    .clk       (clk),
    .rst_n     (rst_n),
    .push      (queue_push),
    .push_data (segment),
    .pop       (take),
    .head      (queued),
    .empty     (queue_empty),
    .full      (queue_full),
    .count     (queue_count)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      segment_ready <= 1'b0;
    end else begin
      segment_ready <= queue_count + $bits(queue_count)'(queue_push) - $bits(queue_count)'(take)
          < $bits(queue_count)'(SEGMENT_QUEUE);
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(queue_push && queue_full)) else $error("segment taken into a full queue");
    end
  end

  // Segment register. Its start is moved to the first sample, two steps before
  // the first valid step.
  logic     held_valid;
  segment_t held;
  logic [6:0] held_count;
  logic                            held_search;
  logic                            held_taken;

  logic signed [6:0]  lead_in;
  logic signed [16:0] offset_x;
  logic signed [16:0] offset_y;

  assign lead_in = $signed({1'b0, queued.first_step}) - 7'sd2;
  assign offset_x = lead_in * queued.step_x;
  assign offset_y = lead_in * queued.step_y;
  assign held_search = held.kind == SEGMENT_SEARCH;

  logic [LANES-1:0]     lane_ready;
  logic [LANES-1:0]     lane_idle;
  logic [LANES-1:0]     lane_start;
  logic [LANE_BITS-1:0] free_lane;
  logic                 lanes_idle;
  logic                 emit;

  assign lanes_idle = lane_idle == '1;
  assign take = !queue_empty && (!held_valid || held_taken);

  always_comb begin
    free_lane = '0;
    for (int l = LANES - 1; l >= 0; l--) begin
      if (lane_ready[l]) begin
        free_lane = LANE_BITS'(l);
      end
    end
    for (int l = 0; l < LANES; l++) begin
      lane_start[l] = held_valid && held_search && lane_ready != '0 && free_lane == LANE_BITS'(l);
    end
  end

  assign held_taken = lane_start != '0 || emit;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_valid <= 1'b0;
    end else begin
      held_valid <= take || held_valid && !held_taken;
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      held <= queued;
      held.start_x <= queued.start_x + POSITION_BITS'(offset_x);
      held.start_y <= queued.start_y + POSITION_BITS'(offset_y);
      held_count <= queued.last_step - queued.first_step + 7'd5;
    end
  end

  // Lanes
  logic [LANES-1:0]                 item_valid;
  logic [LANES-1:0][9:0]            item_row;
  logic [LANES-1:0][5:0]            item_word;
  logic [LANES-1:0][5:0]            item_band;
  logic [LANES-1:0]                 item_read;
  logic [LANES-1:0][1:0][9:0]       item_store_row;
  logic [LANES-1:0][1:0][5:0]       item_store_word;
  logic [LANES-1:0]                 item_accept;
  logic [LANES-1:0][ENTRY_BITS-1:0] item_entry;
  logic [LANES-1:0]                 load_request;
  logic [LANES-1:0]                 load_soon;
  logic [LANES-1:0][ENTRY_BITS-1:0] load_entry;
  logic [LANES-1:0]                 load_half;
  logic [LANES-1:0]                 load_double;
  logic [LANES-1:0]                 load_grant;
  logic [1:0][63:0]                 bus_data;
  logic [LANES-1:0]                 finish_request;
  logic [LANES-1:0][SSD_BITS-1:0]   best;
  logic [LANES-1:0][SSD_BITS-1:0]   second;
  logic [LANES-1:0][SSD_BITS-1:0]   score_before;
  logic [LANES-1:0][SSD_BITS-1:0]   score_after;
  logic [LANES-1:0][5:0]            best_index;
  logic [LANES-1:0][5:0]            result_first_step;
  logic [LANES-1:0][5:0]            result_last_step;
  result_t                          result_info [LANES];
  logic [LANES-1:0]                 finish_done;

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    idf_lane #(
      .ENTRY_BITS  (ENTRY_BITS),
      .QUEUE_DEPTH (QUEUE_DEPTH)
    ) u_lane (
      .clk                (clk),
      .rst_n              (rst_n),
      .start              (lane_start[l]),
      .start_x            (held.start_x[18:0]),
      .start_y            (held.start_y[17:0]),
      .sample_count       (held_count),
      .segment_step_x     (held.step_x),
      .segment_step_y     (held.step_y),
      .segment_band       (held.band),
      .segment_first_step (held.first_step),
      .segment_last_step  (held.last_step),
      .segment_reference  (held.reference),
      .segment_tile       (held.tile),
      .segment_pixel      (held.pixel),
      .segment_alpha      (held.alpha),
      .segment_depth_low  (held.depth_low),
      .segment_gradient_x (held.gradient_x),
      .segment_gradient_y (held.gradient_y),
      .segment_direction  (held.direction),
      .ready              (lane_ready[l]),
      .idle               (lane_idle[l]),
      .item_valid         (item_valid[l]),
      .item_row           (item_row[l]),
      .item_word          (item_word[l]),
      .item_read          (item_read[l]),
      .item_store_row     (item_store_row[l]),
      .item_store_word    (item_store_word[l]),
      .item_band          (item_band[l]),
      .item_accept        (item_accept[l]),
      .item_entry         (item_entry[l]),
      .load_request       (load_request[l]),
      .load_soon          (load_soon[l]),
      .load_entry         (load_entry[l]),
      .load_half          (load_half[l]),
      .load_double        (load_double[l]),
      .load_grant         (load_grant[l]),
      .bus_data           (bus_data),
      .finish_request     (finish_request[l]),
      .best               (best[l]),
      .second             (second[l]),
      .score_before       (score_before[l]),
      .score_after        (score_after[l]),
      .best_index         (best_index[l]),
      .result_first_step  (result_first_step[l]),
      .result_last_step   (result_last_step[l]),
      .result_info        (result_info[l]),
      .finish_done        (finish_done[l])
    );
  end

  // Tokens and the band marker
  logic marker_needed;
  logic marker_sent;
  logic marker_request;
  logic marker_done;
  logic inflight_empty;
  logic drained;

  assign drained = held_valid && !held_search && lanes_idle && inflight_empty;
  assign marker_needed = held.kind == SEGMENT_WINDOW_END && held.band_end;
  assign marker_request = drained && marker_needed && !marker_sent;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      marker_sent <= 1'b0;
    end else if (emit) begin
      marker_sent <= 1'b0;
    end else if (marker_done) begin
      marker_sent <= 1'b1;
    end
  end

  // Gather client
  idf_gather_client #(
    .ENTRIES (ENTRIES)
  ) u_client (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .item_valid     (item_valid),
    .item_row       (item_row),
    .item_word      (item_word),
    .item_band      (item_band),
    .item_accept    (item_accept),
    .item_entry     (item_entry),
    .item_read      (item_read),
    .item_store_row (item_store_row),
    .item_store_word (item_store_word),
    .load_request   (load_request),
    .load_soon      (load_soon),
    .load_entry     (load_entry),
    .load_half      (load_half),
    .load_double    (load_double),
    .load_grant     (load_grant),
    .bus_data       (bus_data),
    .marker_request (marker_request),
    .marker_done    (marker_done),
    .clear          (marker_done),
    .inflight_empty (inflight_empty),
    .gat_req_valid  (gat_req_valid),
    .gat_req_end    (gat_req_end),
    .gat_req_bank   (gat_req_bank),
    .gat_req_addr   (gat_req_addr),
    .gat_credit     (gat_credit),
    .gat_rsp_valid  (gat_rsp_valid),
    .gat_rsp_data   (gat_rsp_data)
  );

  // Shared finish
  logic    finish_offer;
  result_t finish_result;
  logic    finish_taken;

  idf_search_finish u_finish (
    .clk            (clk),
    .rst_n          (rst_n),
    .ssd_max        (cfg.ssd_max),
    .ratio_min      (cfg.ratio_min),
    .finish_request (finish_request),
    .best           (best),
    .second         (second),
    .score_before   (score_before),
    .score_after    (score_after),
    .best_index     (best_index),
    .first_step     (result_first_step),
    .last_step      (result_last_step),
    .info           (result_info),
    .finish_done    (finish_done),
    .result_offer   (finish_offer),
    .result         (finish_result),
    .result_taken   (finish_taken)
  );

  // Result register
  logic result_free;

  assign result_free = !result_valid || result_ready;
  assign emit = drained && (!marker_needed || marker_sent) && result_free;
  assign finish_taken = finish_offer && result_free && !emit;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
    end else if (emit || finish_taken) begin
      result_valid <= 1'b1;
    end else if (result_ready) begin
      result_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (emit) begin
      result <= '0;
      if (held.kind == SEGMENT_WINDOW_END) begin
        result.kind <= RESULT_WINDOW_END;
        result.tile <= held.tile;
        result.clipped <= held.clipped;
      end else begin
        result.kind <= RESULT_FRAME_START;
      end
    end else if (finish_taken) begin
      result <= finish_result;
    end
  end

  // The mapper clips every sample into the frame, so positions are never negative
  always_ff @(posedge clk) begin
    if (rst_n && held_valid && held_search) begin
      assert (!held.start_x[POSITION_BITS-1] && held.start_y[POSITION_BITS-1:18] == '0) else $error("first sample outside the frame");
    end
  end

  // Busy drops one cycle after the last word, request or result has gone
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
    end else begin
      busy <= !lanes_idle || held_valid || !queue_empty || !inflight_empty || gat_req_valid || result_valid;
    end
  end

endmodule
