// Two copies of a small partition under a small top, for scripts/flat_timing.tcl
module idf_top (clk, cand_in, spare_in, ready_out, scan_in, scan_out);
  input clk;
  input cand_in;
  input spare_in;
  output [1:0] ready_out;
  input [0:0] scan_in;
  output [0:0] scan_out;
  wire launch_n;
  wire valid;
  wire ready0;
  wire ready1;
  wire scan_mid;
  DFFHQNx1_ASAP7_75t_R launch_reg (.CLK(clk), .D(cand_in), .QN(launch_n));
  INVx2_ASAP7_75t_R valid_inv (.A(launch_n), .Y(valid));
  idf_core u_core0 (.clk(clk), .cand_valid(valid), .cand_ready(ready0), .scan_in(scan_in), .scan_out(scan_mid));
  idf_core u_core1 (.clk(clk), .cand_valid(valid), .cand_ready(ready1), .scan_in(scan_mid), .scan_out(scan_out));
  DFFHQNx1_ASAP7_75t_R capture0_reg (.CLK(clk), .D(ready0), .QN(ready_out[0]));
  DFFHQNx1_ASAP7_75t_R capture1_reg (.CLK(clk), .D(ready1), .QN(ready_out[1]));
  TAPCELL_ASAP7_75t_R tap_0 ();
endmodule
