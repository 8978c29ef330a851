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
