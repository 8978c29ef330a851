# Top level, functional mode

# Clock
create_clock -name clk -period 926 [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Test controls
# test_mode only bypasses the reset retiming for scan test and is tied low in operation.
set_case_analysis 0 [get_ports test_mode]
# scan_en is held low in operation, so the clock gates follow their functional enables.
set_case_analysis 0 [get_ports scan_en]

source [file dirname [info script]]/idf_top_common.sdc

# Port budgets
source [file dirname [info script]]/idf_top_ports.sdc

# Scan data in operation
# scan_en is held low in this mode, so no scan flop takes its scan input, and the scan outputs are
# read only while shifting. The shift mode times these ports at the shift period.
set_false_path -from [get_ports {scan_in[*]}]
set_false_path -to [get_ports {scan_out[*]}]
