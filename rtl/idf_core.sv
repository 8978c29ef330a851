// Search partition: maps, searches and fuses the candidates of one slot.
// Every port is registered here, so the budgets of the partition cover only the wire and the
// first or last register. The units behind the registers are the mapper, the search lanes with
// their gather client, and the tile unit with variance and fusion.
module idf_core
  import idf_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,
  input  logic                        test_mode,
  // Scan inputs are read once the flow stitches the chains
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [CORE_SCAN_CHAINS-1:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [CORE_SCAN_CHAINS-1:0] scan_out,

  input  logic                        cand_valid,
  output logic                        cand_ready,
  // The reserved bits of a candidate record are not stored
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [95:0]                 cand_data,
  /* verilator lint_on UNUSEDSIGNAL */

  input  logic                        cfg_valid,
  input  logic [7:0]                  cfg_addr,
  input  logic [31:0]                 cfg_data,
  output logic                        cfg_ack,

  output logic                        gat_req_valid,
  output logic                        gat_req_end,
  output logic [2:0]                  gat_req_bank,
  output logic [7:0]                  gat_req_addr,
  input  logic                        gat_credit,
  input  logic                        gat_rsp_valid,
  input  logic [255:0]                gat_rsp_data,

  input  logic                        tile_in_valid,
  output logic                        tile_in_ready,
  input  logic [127:0]                tile_in_data,
  input  logic                        tile_in_last,

  output logic                        tile_out_valid,
  input  logic                        tile_out_ready,
  output logic [127:0]                tile_out_data,
  output logic                        tile_out_last,
  output logic [16:0]                 tile_out_clipped
);

  // Reset retiming
  logic rst_n_core;

  idf_reset_sync #(.STAGES(1)) u_reset (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (rst_n_core)
  );

  // Scan chains are stitched by the flow
  assign scan_out = '0;

  // Candidate port
  // The selector sends a slot the candidates of one keyframe row in a burst and then serves the
  // other slots, and it stalls on the first slot whose queue is full. A queue of five at the port
  // keeps the mapper fed through those stalls. Its entries are the input registers of cand_data.
  logic                                 candidate_push;
  logic                                 candidate_pop;
  logic                                 candidate_empty;
  logic                                 candidate_full;
  logic [$clog2(CANDIDATE_QUEUE+1)-1:0] candidate_count;
  logic [CANDIDATE_BITS-1:0]            candidate_head;
  logic                                 candidate_room;
  logic                                 candidate_valid;
  logic                                 candidate_ready;
  logic [95:0]                          candidate_data;

  assign candidate_push = cand_valid && cand_ready;
  assign candidate_pop = !candidate_empty && candidate_room;

  idf_fifo #(
    .WIDTH (CANDIDATE_BITS),
    .DEPTH (CANDIDATE_QUEUE)
  ) u_cand_queue (
    .clk       (clk),
    .rst_n     (rst_n_core),
    .push      (candidate_push),
    .push_data (cand_data[CANDIDATE_BITS-1:0]),
    .pop       (candidate_pop),
    .head      (candidate_head),
    .empty     (candidate_empty),
    .full      (candidate_full),
    .count     (candidate_count)
  );

  always_ff @(posedge clk) begin
    if (!rst_n_core) begin
      cand_ready <= 1'b0;
    end else begin
      cand_ready <= candidate_count + $bits(candidate_count)'(candidate_push) - $bits(candidate_count)'(candidate_pop)
          < $bits(candidate_count)'(CANDIDATE_QUEUE);
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n_core) begin
      assert (!(candidate_push && candidate_full)) else $error("candidate taken into a full queue");
    end
  end

  // Mapper register
  idf_skid #(.WIDTH(CANDIDATE_BITS)) u_cand_port (
    .clk       (clk),
    .rst_n     (rst_n_core),
    .in_valid  (!candidate_empty),
    .in_ready  (candidate_room),
    .in_data   (candidate_head),
    .out_valid (candidate_valid),
    .out_ready (candidate_ready),
    .out_data  (candidate_data[CANDIDATE_BITS-1:0])
  );

  assign candidate_data[95:CANDIDATE_BITS] = '0;

  // Configuration port
  logic        config_write;
  logic [7:0]  config_address;
  logic [31:0] config_data;
  logic        config_ack;
  logic        config_swap;
  config_t     active_config;

  always_ff @(posedge clk) begin
    if (!rst_n_core) begin
      config_write <= 1'b0;
      cfg_ack <= 1'b0;
    end else begin
      config_write <= cfg_valid;
      cfg_ack <= config_ack;
    end
  end

  always_ff @(posedge clk) begin
    config_address <= cfg_addr;
    config_data <= cfg_data;
  end

  idf_core_config u_config (
    .clk       (clk),
    .rst_n     (rst_n_core),
    .cfg_valid (config_write),
    .cfg_addr  (config_address),
    .cfg_data  (config_data),
    .swap      (config_swap),
    .active    (active_config),
    .ack       (config_ack)
  );

  // Gather port
  logic         request_valid;
  logic         request_end;
  logic [2:0]   request_bank;
  logic [7:0]   request_address;
  logic         credit;
  logic         response_valid;
  logic [255:0] response_data;

  always_ff @(posedge clk) begin
    if (!rst_n_core) begin
      gat_req_valid <= 1'b0;
      gat_req_end <= 1'b0;
      credit <= 1'b0;
      response_valid <= 1'b0;
    end else begin
      gat_req_valid <= request_valid;
      gat_req_end <= request_valid && request_end;
      credit <= gat_credit;
      response_valid <= gat_rsp_valid;
    end
  end

  always_ff @(posedge clk) begin
    gat_req_bank <= request_bank;
    gat_req_addr <= request_address;
    response_data <= gat_rsp_data;
  end

  // Tile ports
  logic         tile_write_valid;
  logic         tile_write_ready;
  logic [127:0] tile_write_data;
  logic         tile_write_last;
  logic         tile_read_valid;
  logic         tile_read_ready;
  logic [127:0] tile_read_data;
  logic         tile_read_last;
  logic [16:0]  tile_read_clipped;

  idf_skid #(.WIDTH(129)) u_tile_in_port (
    .clk       (clk),
    .rst_n     (rst_n_core),
    .in_valid  (tile_in_valid),
    .in_ready  (tile_in_ready),
    .in_data   ({tile_in_last, tile_in_data}),
    .out_valid (tile_write_valid),
    .out_ready (tile_write_ready),
    .out_data  ({tile_write_last, tile_write_data})
  );

  // The clipped count rides with the beats so that it stays with its own tile
  idf_skid #(.WIDTH(146)) u_tile_out_port (
    .clk       (clk),
    .rst_n     (rst_n_core),
    .in_valid  (tile_read_valid),
    .in_ready  (tile_read_ready),
    .in_data   ({tile_read_clipped, tile_read_last, tile_read_data}),
    .out_valid (tile_out_valid),
    .out_ready (tile_out_ready),
    .out_data  ({tile_out_clipped, tile_out_last, tile_out_data})
  );

  // Mapper
  logic       prior_valid;
  logic       prior_ready;
  logic       prior_tile;
  logic [9:0] prior_pixel;
  logic       prior_rsp_valid;
  logic [15:0] prior_mean;
  logic [15:0] prior_variance;
  logic [3:0] tile_held;
  logic       segment_valid;
  logic       segment_ready;
  segment_t   segment;
  logic       search_busy;
  logic       tile_busy;

  idf_mapper u_mapper (
    .clk             (clk),
    .rst_n           (rst_n_core),
    .cfg             (active_config),
    .cand_valid      (candidate_valid),
    .cand_ready      (candidate_ready),
    .cand_data       (candidate_data),
    .prior_valid     (prior_valid),
    .prior_ready     (prior_ready),
    .prior_tile      (prior_tile),
    .prior_pixel     (prior_pixel),
    .prior_rsp_valid (prior_rsp_valid),
    .prior_mean      (prior_mean),
    .prior_variance  (prior_variance),
    .tile_held       (tile_held),
    .segment_valid   (segment_valid),
    .segment_ready   (segment_ready),
    .segment         (segment),
    .pipeline_empty  (!search_busy && !tile_busy),
    .config_swap     (config_swap),
    .scan_en         (scan_en)
  );

  // Search lanes and gather client
  logic    result_valid;
  logic    result_ready;
  result_t result;

  idf_search u_search (
    .clk           (clk),
    .rst_n         (rst_n_core),
    .scan_en       (scan_en),
    .cfg           (active_config),
    .segment_valid (segment_valid),
    .segment_ready (segment_ready),
    .segment       (segment),
    .result_valid  (result_valid),
    .result_ready  (result_ready),
    .result        (result),
    .gat_req_valid (request_valid),
    .gat_req_end   (request_end),
    .gat_req_bank  (request_bank),
    .gat_req_addr  (request_address),
    .gat_credit    (credit),
    .gat_rsp_valid (response_valid),
    .gat_rsp_data  (response_data),
    .busy          (search_busy)
  );

  // Tile buffer, variance and fusion
  idf_tile_unit u_tile (
    .clk              (clk),
    .rst_n            (rst_n_core),
    .scan_en          (scan_en),
    .cfg              (active_config),
    .tile_in_valid    (tile_write_valid),
    .tile_in_ready    (tile_write_ready),
    .tile_in_data     (tile_write_data),
    .tile_in_last     (tile_write_last),
    .tile_out_valid   (tile_read_valid),
    .tile_out_ready   (tile_read_ready),
    .tile_out_data    (tile_read_data),
    .tile_out_last    (tile_read_last),
    .tile_out_clipped (tile_read_clipped),
    .prior_valid      (prior_valid),
    .prior_ready      (prior_ready),
    .prior_tile       (prior_tile),
    .prior_pixel      (prior_pixel),
    .prior_rsp_valid  (prior_rsp_valid),
    .prior_mean       (prior_mean),
    .prior_variance   (prior_variance),
    .tile_held        (tile_held),
    .result_valid     (result_valid),
    .result_ready     (result_ready),
    .result           (result),
    .busy             (tile_busy)
  );

endmodule
