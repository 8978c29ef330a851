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
