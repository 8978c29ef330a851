// Band of the new frame: the writer, the eight bank macros and the gather to the four slots.
// Word w of row y lives in bank (w + y) mod 8 at address (y mod 48) * 5 + w / 8. A bank takes
// at most one access a cycle, chosen by its own arbiter among the slot heads and the writer.
// The writer's word reaches all eight banks on one shared write bus.
module idf_band_memory
  import idf_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,

  input  logic                    new_valid,
  output logic                    new_ready,
  input  logic [63:0]             new_data,
  input  logic                    new_sof,
  input  logic                    new_eol,

  input  logic [SLOTS-1:0]        req_valid,
  input  logic [SLOTS-1:0]        req_end,
  input  logic [SLOTS-1:0][2:0]   req_bank,
  input  logic [SLOTS-1:0][7:0]   req_addr,
  output logic [SLOTS-1:0]        credit,
  output logic [SLOTS-1:0]        rsp_valid,
  output logic [SLOTS-1:0][255:0] rsp_data,

  input  logic [1:0]              key_frame,
  output logic [1:0]              rows_frame,
  output logic [9:0]              rows_done,
  output logic [9:0]              rows_previous,
  output logic                    framing_error
);

  // New-frame writer
  logic [1:0]       done_frame;
  logic [5:0]       done_band;
  logic [BANKS-1:0] write_request;
  logic [BANKS-1:0] write_urgent;
  logic [7:0]       write_address;
  logic [255:0]     write_data;
  logic             write_grant;

  idf_writer u_writer (
    .clk           (clk),
    .rst_n         (rst_n),
    .new_valid     (new_valid),
    .new_ready     (new_ready),
    .new_data      (new_data),
    .new_sof       (new_sof),
    .new_eol       (new_eol),
    .done_frame    (done_frame),
    .done_band     (done_band),
    .key_frame     (key_frame),
    .write_request (write_request),
    .write_urgent  (write_urgent),
    .write_address (write_address),
    .write_data    (write_data),
    .write_grant   (write_grant),
    .rows_frame    (rows_frame),
    .rows_done     (rows_done),
    .rows_previous (rows_previous),
    .framing_error (framing_error)
  );

  // Gather
  logic [BANKS-1:0]        bank_enable;
  logic [BANKS-1:0]        bank_write;
  logic [BANKS-1:0][7:0]   bank_address;
  logic [BANKS-1:0][255:0] bank_read_data;

  idf_gather u_gather (
    .clk            (clk),
    .rst_n          (rst_n),
    .req_valid      (req_valid),
    .req_end        (req_end),
    .req_bank       (req_bank),
    .req_addr       (req_addr),
    .credit         (credit),
    .rsp_valid      (rsp_valid),
    .rsp_data       (rsp_data),
    .writer_request (write_request),
    .writer_urgent  (write_urgent),
    .writer_address (write_address),
    .writer_grant   (write_grant),
    .bank_enable    (bank_enable),
    .bank_write     (bank_write),
    .bank_address   (bank_address),
    .bank_read_data (bank_read_data),
    .done_frame     (done_frame),
    .done_band      (done_band)
  );

  // Banks
  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    idf_sram_256x256 u_bank (
      .clk        (clk),
      .enable     (bank_enable[b]),
      .write      (bank_write[b]),
      .address    (bank_address[b]),
      .write_data (write_data),
      .read_data  (bank_read_data[b])
    );
  end

endmodule
