// Slot queue with a registered head
module idf_selector_queue #(
  parameter int WIDTH = 90,
  parameter int DEPTH = 3
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             claim,
  input  logic [WIDTH-1:0] push_data,
  output logic             room,
  output logic             room_next,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  localparam int COUNT_BITS = $clog2(DEPTH + 1);

  logic                  push;
  logic                  head_free;
  logic                  fifo_push;
  logic                  fifo_pop;
  logic [WIDTH-1:0]      fifo_head;
  logic                  fifo_empty;
  logic                  fifo_full;
  logic [COUNT_BITS-1:0] fifo_count;

  // Write one cycle after the claim
  // The dispatch sends a record in the cycle after it claims the entry, from its record stage.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      push <= 1'b0;
    end else begin
      push <= claim;
    end
  end

  // Room counts only the entries behind the head, so that a claim never waits on the
  // partition's ready in the same cycle. An item counts from its claim, so the write in
  // flight holds its entry.
  assign room = 32'(fifo_count) + 32'(push) < DEPTH;
  assign room_next = 32'(fifo_count) + 32'(push) + 32'(claim) < DEPTH;
  assign head_free = !out_valid || out_ready;
  assign fifo_pop = head_free && !fifo_empty;
  assign fifo_push = push && !(head_free && fifo_empty);

  idf_fifo #(
    .WIDTH (WIDTH),
    .DEPTH (DEPTH)
  ) u_fifo (
    .clk       (clk),
    .rst_n     (rst_n),
    .push      (fifo_push),
    .push_data (push_data),
    .pop       (fifo_pop),
    .head      (fifo_head),
    .empty     (fifo_empty),
    .full      (fifo_full),
    .count     (fifo_count)
  );

  // Head register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else if (head_free) begin
      out_valid <= !fifo_empty || push;
    end
  end

  always_ff @(posedge clk) begin
    if (head_free) begin
      out_data <= fifo_empty ? push_data : fifo_head;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(claim && !room)) else $error("claim on a full slot queue");
      assert (!(fifo_push && fifo_full)) else $error("push into a full slot queue");
    end
  end

endmodule
