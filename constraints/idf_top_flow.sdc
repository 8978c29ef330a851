# Top level, layout flow

# Clock
create_clock -name clk -period 926 [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Test controls
# scan_en is left free here, unlike in the sign-off modes, so that repair also sees the shift
# paths through the scan inputs and fixes their hold. test_mode is tied low as in operation.
set_case_analysis 0 [get_ports test_mode]
# scan_en only changes while the clock runs at the 10 ns shift period, and the shift mode gives
# it a 2.5 ns input budget. Its tree to about 8,600 SE pins and four partitions takes about a
# whole functional cycle, so here it gets the same 7.5 ns, moved onto the 926 ps clock. Sign-off
# times it in the shift mode itself.
set flow_scan_enable_delay [expr {2500 - (10000 - 926)}]

source [file dirname [info script]]/idf_top_common.sdc

# Port budgets
source [file dirname [info script]]/idf_top_ports.sdc

# Scan ports
# Sign-off makes the scan ports false paths in the functional mode and gives them 2.5 ns of the
# 10 ns period in the shift mode. Here they get that shift budget moved onto the 926 ps clock, as
# scan_en does, so that repair still mends their hold and slew without a functional budget.
set flow_scan_delay [expr {2500 - (10000 - 926)}]
set_input_delay {*}$outside -max $flow_scan_delay [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max $flow_scan_delay [get_ports {scan_out[*]}]
