# Partition, layout flow

# Clock
create_clock -name clk -period 926 [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Test controls
# scan_en is left free here, unlike in the sign-off modes, so that repair also sees the shift
# paths through the scan inputs and fixes their hold. test_mode is tied low as in operation.
set_case_analysis 0 [get_ports test_mode]
set flow_scan_enable_delay 0

source [file dirname [info script]]/idf_core_common.sdc

# Boundary and port budgets
source [file dirname [info script]]/idf_core_budget_v2.sdc

# Scan ports
# Sign-off makes the scan ports false paths in the functional mode and gives them 4 ns of the
# 10 ns period in the shift mode. Here they get that shift budget moved onto the 926 ps clock, so
# that repair still mends their hold and slew without a functional budget.
set flow_scan_delay [expr {4000 - (10000 - 926)}]
set_input_delay {*}$outside -max $flow_scan_delay [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max $flow_scan_delay [get_ports {scan_out[*]}]
