// Inverse-depth filter engine: candidate selection, the new-frame band and its gather, the DMA
// router, and four search partitions. Every port is registered at the pin. The streams between
// the top's units and the partitions run from a register on one side to a register on the other.
// Each slot has its own configuration registers, a two-entry port stage on its candidate and
// inbound tile streams and a relay on its outbound tile stream beside its pins. Unless the slot is
// the router's neighbour, a relay also stands on the way to the router, so that no wire across the
// die ends in logic.
module idf_top
  import idf_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,

  input  logic                       pix_key_valid,
  output logic                       pix_key_ready,
  input  logic [63:0]                pix_key_data,
  input  logic                       pix_key_sof,
  input  logic                       pix_key_eol,

  input  logic                       pix_new_valid,
  output logic                       pix_new_ready,
  input  logic [63:0]                pix_new_data,
  input  logic                       pix_new_sof,
  input  logic                       pix_new_eol,

  input  logic                       dma_in_valid,
  output logic                       dma_in_ready,
  input  logic [127:0]               dma_in_data,
  input  logic                       dma_in_last,

  output logic                       dma_out_valid,
  input  logic                       dma_out_ready,
  output logic [127:0]               dma_out_data,
  output logic                       dma_out_last,

  input  logic                       scan_en,
  input  logic                       test_mode,
  // The top's own scan inputs are read once the flow stitches its chains
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [TOP_SCAN_CHAINS-1:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [TOP_SCAN_CHAINS-1:0] scan_out
);

  // Reset retiming
  // The last retiming register has a copy for each slot (its repeaters, configuration registers
  // and partition), one for the west region (ports, selector, router and tile relays) and one for
  // the bank band, because a single register cannot reach every corner of the top in one cycle.
  logic [SLOTS-1:0] rst_n_slot;
  logic             rst_n_west;
  logic             rst_n_band;

  idf_reset_sync #(
    .STAGES (2),
    .COPIES (SLOTS + 2)
  ) u_reset (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out ({rst_n_band, rst_n_west, rst_n_slot})
  );

  // Pixel input registers
  // Relays rather than skid stages, so that no data enable waits on a valid from the pins
  logic        key_valid;
  logic        key_ready;
  logic [63:0] key_data;
  logic        key_sof;
  logic        key_eol;
  logic        new_valid;
  logic        new_ready;
  logic [63:0] new_data;
  logic        new_sof;
  logic        new_eol;

  idf_relay #(.WIDTH(66)) u_key_port (
    .clk       (clk),
    .rst_n     (rst_n_west),
    .in_valid  (pix_key_valid),
    .in_ready  (pix_key_ready),
    .in_data   ({pix_key_sof, pix_key_eol, pix_key_data}),
    .out_valid (key_valid),
    .out_ready (key_ready),
    .out_data  ({key_sof, key_eol, key_data})
  );

  idf_relay #(.WIDTH(66)) u_new_port (
    .clk       (clk),
    .rst_n     (rst_n_west),
    .in_valid  (pix_new_valid),
    .in_ready  (pix_new_ready),
    .in_data   ({pix_new_sof, pix_new_eol, pix_new_data}),
    .out_valid (new_valid),
    .out_ready (new_ready),
    .out_data  ({new_sof, new_eol, new_data})
  );

  // DMA port registers
  logic         inbound_valid;
  logic         inbound_ready;
  logic [127:0] inbound_data;
  logic         inbound_last;
  logic         outbound_valid;
  logic         outbound_ready;
  logic [127:0] outbound_data;
  logic         outbound_last;

  idf_relay #(.WIDTH(129)) u_dma_in_port (
    .clk       (clk),
    .rst_n     (rst_n_west),
    .in_valid  (dma_in_valid),
    .in_ready  (dma_in_ready),
    .in_data   ({dma_in_last, dma_in_data}),
    .out_valid (inbound_valid),
    .out_ready (inbound_ready),
    .out_data  ({inbound_last, inbound_data})
  );

  idf_relay #(.WIDTH(129)) u_dma_out_port (
    .clk       (clk),
    .rst_n     (rst_n_west),
    .in_valid  (outbound_valid),
    .in_ready  (outbound_ready),
    .in_data   ({outbound_last, outbound_data}),
    .out_valid (dma_out_valid),
    .out_ready (dma_out_ready),
    .out_data  ({dma_out_last, dma_out_data})
  );

  // Candidate selector
  logic                   top_cfg_valid;
  logic [7:0]             top_cfg_addr;
  logic [31:0]            top_cfg_data;
  logic                   top_cfg_commit;
  logic                   selector_swapped;
  logic [1:0]             key_frame;
  logic [1:0]             rows_frame;
  logic [9:0]             rows_done;
  logic [9:0]             rows_previous;
  logic [SLOTS-1:0]       tile_sent;
  logic [SLOTS-1:0]       queue_valid;
  logic [SLOTS-1:0]       queue_ready;
  logic [SLOTS-1:0][95:0] queue_data;
  logic [1:0]             framing_error;

  idf_selector u_selector (
    .clk           (clk),
    .rst_n         (rst_n_west),
    .key_valid     (key_valid),
    .key_ready     (key_ready),
    .key_data      (key_data),
    .key_sof       (key_sof),
    .key_eol       (key_eol),
    .cfg_valid     (top_cfg_valid),
    .cfg_addr      (top_cfg_addr),
    .cfg_data      (top_cfg_data),
    .cfg_commit    (top_cfg_commit),
    .cfg_swapped   (selector_swapped),
    .key_frame     (key_frame),
    .rows_frame    (rows_frame),
    .rows_done     (rows_done),
    .rows_previous (rows_previous),
    .tile_sent     (tile_sent),
    .cand_valid    (queue_valid),
    .cand_ready    (queue_ready),
    .cand_data     (queue_data),
    .framing_error (framing_error[0])
  );

  // New-frame band and gather
  logic [SLOTS-1:0]        req_valid;
  logic [SLOTS-1:0]        req_end;
  logic [SLOTS-1:0][2:0]   req_bank;
  logic [SLOTS-1:0][7:0]   req_addr;
  logic [SLOTS-1:0]        credit;
  logic [SLOTS-1:0]        rsp_valid;
  logic [SLOTS-1:0][255:0] rsp_data;

  idf_band_memory u_band (
    .clk           (clk),
    .rst_n         (rst_n_band),
    .new_valid     (new_valid),
    .new_ready     (new_ready),
    .new_data      (new_data),
    .new_sof       (new_sof),
    .new_eol       (new_eol),
    .req_valid     (req_valid),
    .req_end       (req_end),
    .req_bank      (req_bank),
    .req_addr      (req_addr),
    .credit        (credit),
    .rsp_valid     (rsp_valid),
    .rsp_data      (rsp_data),
    .key_frame     (key_frame),
    .rows_frame    (rows_frame),
    .rows_done     (rows_done),
    .rows_previous (rows_previous),
    .framing_error (framing_error[1])
  );

  // DMA router
  logic                    part_cfg_valid;
  logic [7:0]              part_cfg_addr;
  logic [31:0]             part_cfg_data;
  logic [SLOTS-1:0]        part_cfg_ack;
  logic [SLOTS-1:0]        route_in_valid;
  logic                    route_in_ready;
  logic [127:0]            route_in_data;
  logic                    route_in_last;
  logic [SLOTS-1:0]        route_out_valid;
  logic [SLOTS-1:0]        route_out_ready;
  logic [SLOTS-1:0][127:0] route_out_data;
  logic [SLOTS-1:0]        route_out_last;
  logic [SLOTS-1:0][16:0]  route_out_clipped;

  idf_dma_router u_router (
    .clk              (clk),
    .rst_n            (rst_n_west),
    .in_valid         (inbound_valid),
    .in_ready         (inbound_ready),
    .in_data          (inbound_data),
    .in_last          (inbound_last),
    .out_valid        (outbound_valid),
    .out_ready        (outbound_ready),
    .out_data         (outbound_data),
    .out_last         (outbound_last),
    .cfg_valid        (top_cfg_valid),
    .cfg_addr         (top_cfg_addr),
    .cfg_data         (top_cfg_data),
    .cfg_commit       (top_cfg_commit),
    .selector_swapped (selector_swapped),
    .part_cfg_valid   (part_cfg_valid),
    .part_cfg_addr    (part_cfg_addr),
    .part_cfg_data    (part_cfg_data),
    .part_cfg_ack     (part_cfg_ack),
    .tile_in_valid    (route_in_valid),
    .tile_in_ready    (route_in_ready),
    .tile_in_data     (route_in_data),
    .tile_in_last     (route_in_last),
    .tile_out_valid   (route_out_valid),
    .tile_out_ready   (route_out_ready),
    .tile_out_data    (route_out_data),
    .tile_out_last    (route_out_last),
    .tile_out_clipped (route_out_clipped),
    .framing_error    (framing_error)
  );

  // Last beat of an inbound tile, by slot
  assign tile_sent = route_in_last && route_in_ready ? route_in_valid : '0;

  // Own scan chains are stitched by the flow
  assign scan_out[TOP_SCAN_CHAINS-1:SLOTS*CORE_SCAN_CHAINS] = '0;

  // Slot connections
  logic [SLOTS-1:0] slot_cand_valid;
  logic [SLOTS-1:0] slot_cand_ready;
  logic [SLOTS-1:0][95:0] slot_cand_data;
  logic [SLOTS-1:0] slot_tile_in_valid;
  logic [SLOTS-1:0] slot_tile_in_ready;
  logic [SLOTS-1:0][127:0] slot_tile_in_data;
  logic [SLOTS-1:0] slot_tile_in_last;
  logic [SLOTS-1:0] slot_tile_out_valid;
  logic [SLOTS-1:0] slot_tile_out_ready;
  logic [SLOTS-1:0][127:0] slot_tile_out_data;
  logic [SLOTS-1:0] slot_tile_out_last;
  logic [SLOTS-1:0][16:0] slot_tile_out_clipped;
  logic [SLOTS-1:0] slot_cfg_valid;
  logic [SLOTS-1:0][7:0] slot_cfg_addr;
  logic [SLOTS-1:0][31:0] slot_cfg_data;
  logic [SLOTS-1:0] slot_cfg_ack;

  // Inbound tile relay
  // One relay serves every slot, because the router sends one packet at a time. It keeps a valid
  // register for each slot, since the far slots' repeaters have no time left for a select after
  // the wire, and a data register for each slot, which stands on the way to that slot (run
  // top-15: one shared data register reached the repeaters of slots 1 and 3 at -98.4 ps after
  // the global route's repair).
  logic [SLOTS-1:0]        relay_in_valid;
  logic [SLOTS-1:0][127:0] relay_in_data;
  logic [SLOTS-1:0]        relay_in_last;
  logic [SLOTS-1:0][128:0] relay_in_beat;
  logic [SLOTS-1:0]        repeater_in_ready;

  idf_relay #(
    .WIDTH     (129),
    .RECEIVERS (SLOTS)
  ) u_tile_in_relay (
    .clk       (clk),
    .rst_n     (rst_n_west),
    .in_valid  (route_in_valid),
    .in_ready  (route_in_ready),
    .in_data   ({route_in_last, route_in_data}),
    .out_valid (relay_in_valid),
    .out_ready (repeater_in_ready),
    .out_data  (relay_in_beat)
  );

  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_relay_beat
    assign {relay_in_last[slot], relay_in_data[slot]} = relay_in_beat[slot];
  end

  // Outbound tiles beside each slot, before the relays
  logic [SLOTS-1:0]        repeater_out_valid;
  logic [SLOTS-1:0]        repeater_out_ready;
  logic [SLOTS-1:0][127:0] repeater_out_data;
  logic [SLOTS-1:0]        repeater_out_last;

  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
    // Two more candidate entries beside each slot, so that one slow slot stalls the selector later
    idf_port_stage #(.WIDTH(96)) u_cand_repeater (
      .clk       (clk),
      .rst_n     (rst_n_slot[slot]),
      .in_valid  (queue_valid[slot]),
      .in_ready  (queue_ready[slot]),
      .in_data   (queue_data[slot]),
      .out_valid (slot_cand_valid[slot]),
      .out_ready (slot_cand_ready[slot]),
      .out_data  (slot_cand_data[slot])
    );

    // Tile repeaters beside the slot
    idf_port_stage #(.WIDTH(129)) u_tile_in_repeater (
      .clk       (clk),
      .rst_n     (rst_n_slot[slot]),
      .in_valid  (relay_in_valid[slot]),
      .in_ready  (repeater_in_ready[slot]),
      .in_data   ({relay_in_last[slot], relay_in_data[slot]}),
      .out_valid (slot_tile_in_valid[slot]),
      .out_ready (slot_tile_in_ready[slot]),
      .out_data  ({slot_tile_in_last[slot], slot_tile_in_data[slot]})
    );

    // The outbound stage keeps a register at its output, since its data run on to the router
    // or a relay. A read-pointer select there cost slot 0's tiles 192 ps at placement (top-22).
    idf_relay #(.WIDTH(129)) u_tile_out_repeater (
      .clk       (clk),
      .rst_n     (rst_n_slot[slot]),
      .in_valid  (slot_tile_out_valid[slot]),
      .in_ready  (slot_tile_out_ready[slot]),
      .in_data   ({slot_tile_out_last[slot], slot_tile_out_data[slot]}),
      .out_valid (repeater_out_valid[slot]),
      .out_ready (repeater_out_ready[slot]),
      .out_data  ({repeater_out_last[slot], repeater_out_data[slot]})
    );

    // The clipped count is steady over a tile, so plain registers carry it. The router reads it
    // with the tile's header, when at most four beats of the tile have left the slot.
    logic [16:0] clipped_repeater;

    always_ff @(posedge clk) begin
      clipped_repeater <= slot_tile_out_clipped[slot];
    end

    // Outbound relays on the way to the router
    // Slot 0 is close enough to the router to go without one. The clipped count of a relayed
    // slot takes a second register, which is still no later than the tile's first beat.
    if (slot == 0) begin : g_near
      assign route_out_valid[slot] = repeater_out_valid[slot];
      assign repeater_out_ready[slot] = route_out_ready[slot];
      assign route_out_data[slot] = repeater_out_data[slot];
      assign route_out_last[slot] = repeater_out_last[slot];
      assign route_out_clipped[slot] = clipped_repeater;
    end else begin : g_far
      logic [16:0] clipped_relay;

      always_ff @(posedge clk) begin
        clipped_relay <= clipped_repeater;
      end

      assign route_out_clipped[slot] = clipped_relay;

      idf_relay #(.WIDTH(129)) u_tile_out_relay (
        .clk       (clk),
        .rst_n     (rst_n_west),
        .in_valid  (repeater_out_valid[slot]),
        .in_ready  (repeater_out_ready[slot]),
        .in_data   ({repeater_out_last[slot], repeater_out_data[slot]}),
        .out_valid (route_out_valid[slot]),
        .out_ready (route_out_ready[slot]),
        .out_data  ({route_out_last[slot], route_out_data[slot]})
      );
    end

    // Configuration registers beside the slot
    // The registers are kept because every slot loads the same values, and synthesis would merge
    // them into one set that drives all four slots. In the flat timing of top-17 the shared set
    // took 783.5 ps of the 898 ps at slot 3's cfg_addr, against a budget of 460 ps.
    logic        config_valid;
    logic [7:0]  config_address;
    logic [31:0] config_data;
    logic        config_ack;

    (* keep *)
    always_ff @(posedge clk) begin
      if (!rst_n_slot[slot]) begin
        config_valid <= 1'b0;
        config_ack <= 1'b0;
      end else begin
        config_valid <= part_cfg_valid;
        config_ack <= slot_cfg_ack[slot];
      end
    end

    (* keep *)
    always_ff @(posedge clk) begin
      config_address <= part_cfg_addr;
      config_data <= part_cfg_data;
    end

    assign slot_cfg_valid[slot] = config_valid;
    assign slot_cfg_addr[slot] = config_address;
    assign slot_cfg_data[slot] = config_data;
    assign part_cfg_ack[slot] = config_ack;
  end

  idf_core u_core0 (
    .clk              (clk),
    .rst_n            (rst_n_slot[0]),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in[0*CORE_SCAN_CHAINS +: CORE_SCAN_CHAINS]),
    .scan_out         (scan_out[0*CORE_SCAN_CHAINS +: CORE_SCAN_CHAINS]),
    .cand_valid       (slot_cand_valid[0]),
    .cand_ready       (slot_cand_ready[0]),
    .cand_data        (slot_cand_data[0]),
    .cfg_valid        (slot_cfg_valid[0]),
    .cfg_addr         (slot_cfg_addr[0]),
    .cfg_data         (slot_cfg_data[0]),
    .cfg_ack          (slot_cfg_ack[0]),
    .gat_req_valid    (req_valid[0]),
    .gat_req_end      (req_end[0]),
    .gat_req_bank     (req_bank[0]),
    .gat_req_addr     (req_addr[0]),
    .gat_credit       (credit[0]),
    .gat_rsp_valid    (rsp_valid[0]),
    .gat_rsp_data     (rsp_data[0]),
    .tile_in_valid    (slot_tile_in_valid[0]),
    .tile_in_ready    (slot_tile_in_ready[0]),
    .tile_in_data     (slot_tile_in_data[0]),
    .tile_in_last     (slot_tile_in_last[0]),
    .tile_out_valid   (slot_tile_out_valid[0]),
    .tile_out_ready   (slot_tile_out_ready[0]),
    .tile_out_data    (slot_tile_out_data[0]),
    .tile_out_last    (slot_tile_out_last[0]),
    .tile_out_clipped (slot_tile_out_clipped[0])
  );

  idf_core u_core1 (
    .clk              (clk),
    .rst_n            (rst_n_slot[1]),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in[1*CORE_SCAN_CHAINS +: CORE_SCAN_CHAINS]),
    .scan_out         (scan_out[1*CORE_SCAN_CHAINS +: CORE_SCAN_CHAINS]),
    .cand_valid       (slot_cand_valid[1]),
    .cand_ready       (slot_cand_ready[1]),
    .cand_data        (slot_cand_data[1]),
    .cfg_valid        (slot_cfg_valid[1]),
    .cfg_addr         (slot_cfg_addr[1]),
    .cfg_data         (slot_cfg_data[1]),
    .cfg_ack          (slot_cfg_ack[1]),
    .gat_req_valid    (req_valid[1]),
    .gat_req_end      (req_end[1]),
    .gat_req_bank     (req_bank[1]),
    .gat_req_addr     (req_addr[1]),
    .gat_credit       (credit[1]),
    .gat_rsp_valid    (rsp_valid[1]),
    .gat_rsp_data     (rsp_data[1]),
    .tile_in_valid    (slot_tile_in_valid[1]),
    .tile_in_ready    (slot_tile_in_ready[1]),
    .tile_in_data     (slot_tile_in_data[1]),
    .tile_in_last     (slot_tile_in_last[1]),
    .tile_out_valid   (slot_tile_out_valid[1]),
    .tile_out_ready   (slot_tile_out_ready[1]),
    .tile_out_data    (slot_tile_out_data[1]),
    .tile_out_last    (slot_tile_out_last[1]),
    .tile_out_clipped (slot_tile_out_clipped[1])
  );

  idf_core u_core2 (
    .clk              (clk),
    .rst_n            (rst_n_slot[2]),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in[2*CORE_SCAN_CHAINS +: CORE_SCAN_CHAINS]),
    .scan_out         (scan_out[2*CORE_SCAN_CHAINS +: CORE_SCAN_CHAINS]),
    .cand_valid       (slot_cand_valid[2]),
    .cand_ready       (slot_cand_ready[2]),
    .cand_data        (slot_cand_data[2]),
    .cfg_valid        (slot_cfg_valid[2]),
    .cfg_addr         (slot_cfg_addr[2]),
    .cfg_data         (slot_cfg_data[2]),
    .cfg_ack          (slot_cfg_ack[2]),
    .gat_req_valid    (req_valid[2]),
    .gat_req_end      (req_end[2]),
    .gat_req_bank     (req_bank[2]),
    .gat_req_addr     (req_addr[2]),
    .gat_credit       (credit[2]),
    .gat_rsp_valid    (rsp_valid[2]),
    .gat_rsp_data     (rsp_data[2]),
    .tile_in_valid    (slot_tile_in_valid[2]),
    .tile_in_ready    (slot_tile_in_ready[2]),
    .tile_in_data     (slot_tile_in_data[2]),
    .tile_in_last     (slot_tile_in_last[2]),
    .tile_out_valid   (slot_tile_out_valid[2]),
    .tile_out_ready   (slot_tile_out_ready[2]),
    .tile_out_data    (slot_tile_out_data[2]),
    .tile_out_last    (slot_tile_out_last[2]),
    .tile_out_clipped (slot_tile_out_clipped[2])
  );

  idf_core u_core3 (
    .clk              (clk),
    .rst_n            (rst_n_slot[3]),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in[3*CORE_SCAN_CHAINS +: CORE_SCAN_CHAINS]),
    .scan_out         (scan_out[3*CORE_SCAN_CHAINS +: CORE_SCAN_CHAINS]),
    .cand_valid       (slot_cand_valid[3]),
    .cand_ready       (slot_cand_ready[3]),
    .cand_data        (slot_cand_data[3]),
    .cfg_valid        (slot_cfg_valid[3]),
    .cfg_addr         (slot_cfg_addr[3]),
    .cfg_data         (slot_cfg_data[3]),
    .cfg_ack          (slot_cfg_ack[3]),
    .gat_req_valid    (req_valid[3]),
    .gat_req_end      (req_end[3]),
    .gat_req_bank     (req_bank[3]),
    .gat_req_addr     (req_addr[3]),
    .gat_credit       (credit[3]),
    .gat_rsp_valid    (rsp_valid[3]),
    .gat_rsp_data     (rsp_data[3]),
    .tile_in_valid    (slot_tile_in_valid[3]),
    .tile_in_ready    (slot_tile_in_ready[3]),
    .tile_in_data     (slot_tile_in_data[3]),
    .tile_in_last     (slot_tile_in_last[3]),
    .tile_out_valid   (slot_tile_out_valid[3]),
    .tile_out_ready   (slot_tile_out_ready[3]),
    .tile_out_data    (slot_tile_out_data[3]),
    .tile_out_last    (slot_tile_out_last[3]),
    .tile_out_clipped (slot_tile_out_clipped[3])
  );

endmodule
