// Partition of the two-level timing case
module idf_core (clk, cand_valid, cand_ready, scan_in, scan_out);
  input clk;
  input cand_valid;
  output cand_ready;
  input [0:0] scan_in;
  output [0:0] scan_out;
  wire valid_buffered;
  wire state_n;
  BUFx2_ASAP7_75t_R in_buf (.A(cand_valid), .Y(valid_buffered));
  DFFHQNx1_ASAP7_75t_R state_reg (.CLK(clk), .D(valid_buffered), .QN(state_n));
  INVx1_ASAP7_75t_R out_inv (.A(state_n), .Y(cand_ready));
  BUFx2_ASAP7_75t_R scan_buf (.A(scan_in[0]), .Y(scan_out[0]));
  TAPCELL_ASAP7_75t_R tap_0 ();
  FILLER_ASAP7_75t_R fill_0 ();
endmodule
