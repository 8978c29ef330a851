# Partition, scan shift

# Clock
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Test controls
# Shift runs with test_mode high, which takes the reset straight from the pin.
set_case_analysis 1 [get_ports test_mode]
# scan_en is held high for the whole shift, so every scan flop takes its scan input.
set_case_analysis 1 [get_ports scan_en]

source [file dirname [info script]]/idf_core_common.sdc

# Boundary, and port budgets of the shift period
# The budget's delays are replaced here. Every port gets 40% of the shift period. The scan pins of
# the top connect straight to the partition, so the top's 2.5 ns budget and up to about 1 ns of top
# wire sit outside.
source [file dirname [info script]]/idf_core_budget_v2.sdc
set inputs [all_inputs -no_clocks]
set_input_delay {*}$outside -max 4000 $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max 4000 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
