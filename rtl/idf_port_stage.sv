// Two-entry valid/ready stage beside a partition port
//
// We put it where a stream meets a partition, so that the partition's ready and valid each end in
// a few control registers beside its pins. An entry loads the input data in every cycle in which
// it is free, and the output takes the entry that the read pointer names, so no data enable
// depends on either handshake. The input ready is set from the entry valids as if a beat arrived
// in every cycle in which it is high, which keeps the incoming valid out of it and still passes a
// beat every cycle while both sides are ready.
module idf_port_stage #(
  parameter int WIDTH = 64
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic                  arriving;
  logic                  push;
  logic                  pop;
  logic                  write_pointer;
  logic                  read_pointer;
  logic [1:0]            entry_valid;
  logic [1:0]            entry_kept;
  logic [1:0]            entry_open;
  logic [1:0]            entry_valid_next;
  logic [1:0]            entry_full_next;
  logic [1:0][WIDTH-1:0] entry_data;

  // The incoming valid passes a kept buffer, so that synthesis cannot share this stage's
  // transfer term with the sender's at the other end of the wire.
  idf_keep_buffer #(
    .WIDTH (1)
  ) u_valid_keep (
    .in  (in_valid),
    .out (arriving)
  );

  assign push = arriving && in_ready;
  assign pop = out_valid && out_ready;

  // Entry valids
  // An entry stays valid unless it is read, and opens for the next beat when it is the write
  // pointer's and the input is ready.
  for (genvar entry = 0; entry < 2; entry++) begin : g_state
    assign entry_kept[entry] = entry_valid[entry] && !(pop && read_pointer == 1'(entry));
    assign entry_open[entry] = in_ready && write_pointer == 1'(entry);
    assign entry_valid_next[entry] = entry_kept[entry] || entry_open[entry] && arriving;
    assign entry_full_next[entry] = entry_kept[entry] || entry_open[entry];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= '0;
      write_pointer <= 1'b0;
      read_pointer <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      entry_valid <= entry_valid_next;
      write_pointer <= write_pointer ^ push;
      read_pointer <= read_pointer ^ pop;
      out_valid <= entry_valid_next != '0;
    end
  end

  // Ready stays low in reset so that no transfer is taken
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_ready <= 1'b0;
    end else begin
      in_ready <= entry_full_next != '1;
    end
  end

  // Entry data
  for (genvar entry = 0; entry < 2; entry++) begin : g_entry
    always_ff @(posedge clk) begin
      if (!entry_valid[entry]) begin
        entry_data[entry] <= in_data;
      end
    end
  end

  assign out_data = entry_data[read_pointer];

endmodule
