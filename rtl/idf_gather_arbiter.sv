// Arbiter and address select of one bank. The four slot heads share the bank round robin, with
// the last granted slot lowest next time. The writer takes the bank when no slot wants it, or
// when it has waited long enough to be urgent.
module idf_gather_arbiter
  import idf_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  input  logic [SLOTS-1:0]      slot_request,
  input  logic [SLOTS-1:0][7:0] slot_address,
  input  logic                  writer_request,
  input  logic                  writer_urgent,
  input  logic [7:0]            writer_address,

  output logic [SLOTS-1:0]      slot_grant,
  output logic                  writer_grant,
  output logic                  bank_enable,
  output logic                  bank_write,
  output logic [7:0]            bank_address
);

  // Slots above the last granted one, which go first
  logic [SLOTS-1:0] ahead;

  // Round robin
  logic [SLOTS-1:0] masked;
  logic [SLOTS-1:0] masked_first;
  logic [SLOTS-1:0] request_first;
  logic [SLOTS-1:0] pick;

  assign masked = slot_request & ahead;

  always_comb begin
    masked_first = '0;
    request_first = '0;
    for (int s = SLOTS - 1; s >= 0; s--) begin
      if (masked[s]) begin
        masked_first = SLOTS'(1) << s;
      end
      if (slot_request[s]) begin
        request_first = SLOTS'(1) << s;
      end
    end
  end

  assign pick = |masked ? masked_first : request_first;

  // Writer priority
  assign writer_grant = writer_request && (writer_urgent || !(|slot_request));
  assign slot_grant = writer_urgent ? '0 : pick;

  // Bank inputs
  always_comb begin
    bank_address = writer_grant ? writer_address : '0;
    for (int s = 0; s < SLOTS; s++) begin
      bank_address |= slot_grant[s] ? slot_address[s] : '0;
    end
  end

  assign bank_enable = |slot_request || writer_request;
  assign bank_write = writer_grant;

  // Priority update
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ahead <= '0;
    end else if (|slot_grant) begin
      for (int s = 0; s < SLOTS; s++) begin
        ahead[s] <= (slot_grant & ((SLOTS'(1) << s) - SLOTS'(1))) != '0;
      end
    end
  end

  // Rules
  logic [SLOTS:0] grants;

  assign grants = {slot_grant, writer_grant};

  a_one_grant: assert property (@(posedge clk) disable iff (!rst_n)
    (grants & (grants - (SLOTS + 1)'(1))) == '0);
  a_granted_requested: assert property (@(posedge clk) disable iff (!rst_n)
    (slot_grant & ~slot_request) == '0);
  a_urgent_requested: assert property (@(posedge clk) disable iff (!rst_n)
    !writer_urgent || writer_request);

endmodule
