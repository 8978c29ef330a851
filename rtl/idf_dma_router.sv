// DMA router between the fabric's packet streams and the units of the engine
//
// The inbound side splits packets into slot tiles and configuration writes, and the outbound
// side merges the slots' finished tiles into packets with a header beat and closes each frame
// with a status packet. Every output comes from a register. Both sides hold one spare beat
// behind their ready outputs, so that in_ready and tile_out_ready can be registered too.
module idf_dma_router
  import idf_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,

  // Inbound stream
  input  logic                    in_valid,
  output logic                    in_ready,
  input  logic [127:0]            in_data,
  input  logic                    in_last,

  // Outbound stream
  output logic                    out_valid,
  input  logic                    out_ready,
  output logic [127:0]            out_data,
  output logic                    out_last,

  // Top configuration
  output logic                    cfg_valid,
  output logic [7:0]              cfg_addr,
  output logic [31:0]             cfg_data,
  output logic                    cfg_commit,
  input  logic                    selector_swapped,

  // Partition configuration, broadcast
  output logic                    part_cfg_valid,
  output logic [7:0]              part_cfg_addr,
  output logic [31:0]             part_cfg_data,
  input  logic [SLOTS-1:0]        part_cfg_ack,

  // Tiles to the partitions, one beat for the slot whose valid is set
  output logic [SLOTS-1:0]        tile_in_valid,
  input  logic                    tile_in_ready,
  output logic [127:0]            tile_in_data,
  output logic                    tile_in_last,

  // Tiles from the partitions
  input  logic [SLOTS-1:0]        tile_out_valid,
  output logic [SLOTS-1:0]        tile_out_ready,
  input  logic [SLOTS-1:0][127:0] tile_out_data,
  input  logic [SLOTS-1:0]        tile_out_last,
  input  logic [SLOTS-1:0][16:0]  tile_out_clipped,

  // Pixel framing errors of the selector and the writer
  input  logic [1:0]              framing_error
);

  // Inbound parser
  logic         tile_length_error;
  logic         config_error;
  logic [7:0]   write_addr;
  logic [31:0]  write_data;

  idf_dma_inbound u_inbound (
    .clk               (clk),
    .rst_n             (rst_n),
    .in_valid          (in_valid),
    .in_ready          (in_ready),
    .in_data           (in_data),
    .in_last           (in_last),
    .cfg_valid         (cfg_valid),
    .cfg_commit        (cfg_commit),
    .part_cfg_valid    (part_cfg_valid),
    .cfg_addr          (write_addr),
    .cfg_data          (write_data),
    .selector_swapped  (selector_swapped),
    .part_cfg_ack      (part_cfg_ack),
    .tile_valid        (tile_in_valid),
    .tile_ready        ({SLOTS{tile_in_ready}}),
    .tile_data         (tile_in_data),
    .tile_last         (tile_in_last),
    .tile_length_error (tile_length_error),
    .config_error      (config_error)
  );

  // The top and the partitions share one address and data register
  assign cfg_addr = write_addr;
  assign cfg_data = write_data;
  assign part_cfg_addr = write_addr;
  assign part_cfg_data = write_data;

  // Status counters
  logic [31:0] tile_length_errors;
  logic [31:0] config_errors;
  logic [31:0] clipped_steps;
  logic [15:0] framing_errors;
  logic        clipped_valid;
  logic [16:0] clipped_value;

  idf_status_counters u_counters (
    .clk                (clk),
    .rst_n              (rst_n),
    .tile_length_error  (tile_length_error),
    .config_error       (config_error),
    .framing_error      (framing_error),
    .clipped_valid      (clipped_valid),
    .clipped_value      (clipped_value),
    .tile_length_errors (tile_length_errors),
    .config_errors      (config_errors),
    .clipped_steps      (clipped_steps),
    .framing_errors     (framing_errors)
  );

  // Outbound merger
  idf_dma_outbound u_outbound (
    .clk                (clk),
    .rst_n              (rst_n),
    .out_valid          (out_valid),
    .out_ready          (out_ready),
    .out_data           (out_data),
    .out_last           (out_last),
    .tile_valid         (tile_out_valid),
    .tile_ready         (tile_out_ready),
    .tile_data          (tile_out_data),
    .tile_last          (tile_out_last),
    .tile_clipped       (tile_out_clipped),
    .tile_length_errors (tile_length_errors),
    .config_errors      (config_errors),
    .clipped_steps      (clipped_steps),
    .framing_errors     (framing_errors),
    .clipped_valid      (clipped_valid),
    .clipped_value      (clipped_value)
  );

endmodule
