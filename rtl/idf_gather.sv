// Gather between the eight banks and the four partitions. Each slot's requests pass a repeater
// and a queue whose head competes at the bank arbiters, and a granted head reads its bank at
// the next edge. The word is selected into the slot's return register a cycle later and leaves
// through the return repeater. Markers leave their queue without a bank, and the bands whose
// markers have left all four queues are counted for the writer.
module idf_gather
  import idf_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,

  input  logic [SLOTS-1:0]            req_valid,
  input  logic [SLOTS-1:0]            req_end,
  input  logic [SLOTS-1:0][2:0]       req_bank,
  input  logic [SLOTS-1:0][7:0]       req_addr,
  output logic [SLOTS-1:0]            credit,
  output logic [SLOTS-1:0]            rsp_valid,
  output logic [SLOTS-1:0][255:0]     rsp_data,

  input  logic [BANKS-1:0]            writer_request,
  input  logic [BANKS-1:0]            writer_urgent,
  input  logic [7:0]                  writer_address,
  output logic                        writer_grant,

  output logic [BANKS-1:0]            bank_enable,
  output logic [BANKS-1:0]            bank_write,
  output logic [BANKS-1:0][7:0]       bank_address,
  input  logic [BANKS-1:0][255:0]     bank_read_data,

  output logic [1:0]                  done_frame,
  output logic [5:0]                  done_band
);

  // Slot queues
  logic [SLOTS-1:0][BANKS-1:0] head_request;
  logic [SLOTS-1:0]            head_marker;
  logic [SLOTS-1:0][7:0]       head_address;
  logic [SLOTS-1:0]            granted;
  logic [SLOTS-1:0]            leave;
  logic [SLOTS-1:0]            lone;

  for (genvar s = 0; s < SLOTS; s++) begin : g_slot
    idf_gather_queue u_queue (
      .clk          (clk),
      .rst_n        (rst_n),
      .req_valid    (req_valid[s]),
      .req_end      (req_end[s]),
      .req_bank     (req_bank[s]),
      .req_addr     (req_addr[s]),
      .grant        (granted[s]),
      .head_request (head_request[s]),
      .head_marker  (head_marker[s]),
      .head_address (head_address[s]),
      .leave        (leave[s]),
      .lone         (lone[s])
    );
  end

  // Bank arbiters
  logic [BANKS-1:0][SLOTS-1:0] bank_slot_request;
  logic [BANKS-1:0][SLOTS-1:0] bank_slot_grant;
  logic [BANKS-1:0]            bank_writer_grant;

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    for (genvar s = 0; s < SLOTS; s++) begin : g_request
      assign bank_slot_request[b][s] = head_request[s][b];
    end

    idf_gather_arbiter u_arbiter (
      .clk            (clk),
      .rst_n          (rst_n),
      .slot_request   (bank_slot_request[b]),
      .slot_address   (head_address),
      .writer_request (writer_request[b]),
      .writer_urgent  (writer_urgent[b]),
      .writer_address (writer_address),
      .slot_grant     (bank_slot_grant[b]),
      .writer_grant   (bank_writer_grant[b]),
      .bank_enable    (bank_enable[b]),
      .bank_write     (bank_write[b]),
      .bank_address   (bank_address[b])
    );
  end

  always_comb begin
    granted = '0;
    for (int b = 0; b < BANKS; b++) begin
      granted |= bank_slot_grant[b];
    end
  end

  assign writer_grant = |bank_writer_grant;

  // Read select, return register and return repeater
  // The granted bank is kept one-hot, so that the select is an AND-OR behind the macro outputs
  // rather than a three-level mux tree.
  logic [SLOTS-1:0][BANKS-1:0] slot_bank_grant;
  logic [SLOTS-1:0][BANKS-1:0] select_bank;
  logic [SLOTS-1:0]            selecting;
  logic [SLOTS-1:0]            return_valid;
  logic [SLOTS-1:0][255:0]     selected;
  logic [SLOTS-1:0][255:0]     return_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      select_bank <= '0;
      return_valid <= '0;
      rsp_valid <= '0;
    end else begin
      select_bank <= slot_bank_grant;
      return_valid <= selecting;
      rsp_valid <= return_valid;
    end
  end

  // The select is distributed along the band. Each slot's bus starts at the two end pairs and
  // passes a tap in every pair's channel on its way to the pair nearest the slot's gather pins,
  // where the two halves meet: pair 1 for the west slots 0 and 2, pair 2 for the east slots 1
  // and 3 (pairs count from west to east, bank 2p and 2p+1 in pair p).
  localparam int PAIRS = BANKS / 2;
  localparam int JOIN_PAIR [SLOTS] = '{1, 2, 1, 2};

  for (genvar s = 0; s < SLOTS; s++) begin : g_select
    for (genvar b = 0; b < BANKS; b++) begin : g_grant
      assign slot_bank_grant[s][b] = bank_slot_grant[b][s];
    end

    logic [PAIRS-1:0][255:0] chain;

    for (genvar p = 0; p < PAIRS; p++) begin : g_tap
      localparam int CHAINS = p == JOIN_PAIR[s] ? 2 : (p == 0 || p == PAIRS - 1) ? 0 : 1;
      logic [1:0][255:0] chain_in;
      logic [255:0]      tap_out;

      if (p == JOIN_PAIR[s]) begin : g_join
        assign chain_in = {chain[p + 1], chain[p - 1]};
      end else if (p < JOIN_PAIR[s] && p > 0) begin : g_from_west
        assign chain_in = {256'd0, chain[p - 1]};
      end else if (p > JOIN_PAIR[s] && p < PAIRS - 1) begin : g_from_east
        assign chain_in = {256'd0, chain[p + 1]};
      end else begin : g_end
        assign chain_in = '0;
      end

      idf_gather_tap #(
        .CHAINS (CHAINS)
      ) u_tap (
        .select    (select_bank[s][2 * p +: 2]),
        .read_data ({bank_read_data[2 * p + 1], bank_read_data[2 * p]}),
        .chain_in  (chain_in),
        .chain_out (tap_out)
      );

      // A kept buffer on every link of the chain holds the taps apart through synthesis, so
      // that the select is not rebalanced into one tree in the middle of the band.
      if (p == JOIN_PAIR[s]) begin : g_joined
        assign chain[p] = tap_out;
      end else begin : g_link
        idf_keep_buffer #(
          .WIDTH (256)
        ) u_link (
          .in  (tap_out),
          .out (chain[p])
        );
      end
    end

    assign selected[s] = chain[JOIN_PAIR[s]];
    assign selecting[s] = select_bank[s] != '0;
  end

  always_ff @(posedge clk) begin
    return_data <= selected;
    rsp_data <= return_data;
  end

  // Credit register and credit repeater
  logic [SLOTS-1:0] credit_sent;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_sent <= '0;
      credit <= '0;
    end else begin
      credit_sent <= leave;
      credit <= credit_sent;
    end
  end

  // Finished bands
  // A slot may run ahead of the others, so each keeps a count of markers that have left its
  // queue for bands that are not finished yet. The release rule holds the lead to about two
  // bands, and the count has room for fifteen because frames cut short release every band of
  // the frame at once.
  localparam int LEAD_BITS = 4;

  logic [SLOTS-1:0][LEAD_BITS-1:0] markers_ahead;
  logic [SLOTS-1:0]                marker_waiting;
  logic                            band_finished;

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      marker_waiting[s] = markers_ahead[s] != '0;
    end
  end

  assign band_finished = &marker_waiting;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      markers_ahead <= '0;
      done_frame <= '0;
      done_band <= '0;
    end else begin
      for (int s = 0; s < SLOTS; s++) begin
        markers_ahead[s] <= markers_ahead[s] + LEAD_BITS'(head_marker[s]) - LEAD_BITS'(band_finished);
      end
      if (band_finished) begin
        if (done_band == 6'(BANDS - 1)) begin
          done_band <= '0;
          done_frame <= done_frame + 2'd1;
        end else begin
          done_band <= done_band + 6'd1;
        end
      end
    end
  end

  // Rules
  // A request alone at its bank, with nothing older in its queue, is at the return register
  // four cycles after it is presented to the repeater.
  logic [SLOTS-1:0] alone;

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      alone[s] = head_request[s] != '0 && (head_request[s] & writer_request) == '0;
      for (int t = 0; t < SLOTS; t++) begin
        if (t != s && (head_request[s] & head_request[t]) != '0) begin
          alone[s] = 1'b0;
        end
      end
    end
  end

  for (genvar s = 0; s < SLOTS; s++) begin : g_rules
    a_return_order: assert property (@(posedge clk) disable iff (!rst_n)
      return_valid[s] == $past(granted[s], 2));
    a_latency: assert property (@(posedge clk) disable iff (!rst_n)
      !($past(req_valid[s] && !req_end[s], 4) && $past(lone[s], 3) && $past(alone[s], 2))
      || return_valid[s]);
    a_markers_bounded: assert property (@(posedge clk) disable iff (!rst_n)
      markers_ahead[s] != '1);
  end

endmodule
