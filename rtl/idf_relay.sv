// Registered valid/ready stage for long wires and heavily loaded ports
//
// It behaves as idf_skid, but its spare register loads in every cycle in which it is empty, and
// the main register in every cycle in which it is free. No data enable then depends on the
// incoming valid, which here arrives over a long wire, and the outgoing ready drives only the
// main register's enable. A stage that feeds several receivers keeps a valid register and a data
// register for each, of which at most one valid is set, and takes a ready from each. A
// receiver's data register loads whenever its valid is clear or its receiver takes the beat, so
// that its enable depends on that receiver alone and the register can stand on the way to it;
// it holds the same data as one shared register would whenever its valid is set.
module idf_relay #(
  parameter int WIDTH = 64,
  parameter int RECEIVERS = 1
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic [RECEIVERS-1:0] in_valid,
  output logic                 in_ready,
  input  logic [WIDTH-1:0]     in_data,
  output logic [RECEIVERS-1:0] out_valid,
  input  logic [RECEIVERS-1:0] out_ready,
  output logic [RECEIVERS-1:0][WIDTH-1:0] out_data
);

  logic [RECEIVERS-1:0] spare_valid;
  logic [WIDTH-1:0]     spare_data;
  logic                 main_free;
  logic [RECEIVERS-1:0] arriving;

  // The incoming valid passes a kept buffer, so that synthesis cannot share this stage's
  // transfer term with the sending stage's at the other end of the wire. In run top-9 such a
  // shared gate sat by the sender, and the ready crossed the top twice.
  idf_keep_buffer #(
    .WIDTH (RECEIVERS)
  ) u_valid_keep (
    .in  (in_valid),
    .out (arriving)
  );

  // At most one valid is set, so the main register is free when that receiver takes its beat.
  assign main_free = (out_valid & out_ready) != '0 || out_valid == '0;

  // Main register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= '0;
    end else if (main_free) begin
      out_valid <= spare_valid | (in_ready ? arriving : '0);
    end
  end

  // Data register of each receiver
  for (genvar receiver = 0; receiver < RECEIVERS; receiver++) begin : g_data
    always_ff @(posedge clk) begin
      if (!out_valid[receiver] || out_ready[receiver]) begin
        out_data[receiver] <= spare_valid != '0 ? spare_data : in_data;
      end
    end
  end

  // Spare register, which holds a beat only when the output stalls
  logic [RECEIVERS-1:0] spare_valid_next;

  always_comb begin
    spare_valid_next = spare_valid;
    if (main_free) begin
      spare_valid_next = '0;
    end else if (arriving != '0 && in_ready) begin
      spare_valid_next = arriving;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      spare_valid <= '0;
    end else begin
      spare_valid <= spare_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (spare_valid == '0) begin
      spare_data <= in_data;
    end
  end

  // Ready stays low in reset so that no transfer is taken
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_ready <= 1'b0;
    end else begin
      in_ready <= spare_valid_next == '0;
    end
  end

endmodule
