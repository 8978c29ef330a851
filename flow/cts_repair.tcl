# Timing repair on the clock tree, at the slow and fast corners
source [file dirname [info script]]/platform.tcl

set design $::env(DESIGN)
set out_dir $::env(OUT_DIR)

read_db $out_dir/5_1_cts.odb
read_corner_libraries

# From here the port budgets count from the built tree's mean arrival.
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
source [file dirname [info script]]/layers_$design.tcl
set_dont_use $dont_use_cells

set block [ord::get_db_block]
estimate_parasitics -placement

# Setup, then hold
# The delay cells are barred from mapping and setup repair but serve hold, where a plain buffer
# would take more area for the same delay.
# test_mode's case is lifted for the slew repair, as in placement.
unset_case_analysis [get_ports test_mode]
repair_design
set_case_analysis 0 [get_ports test_mode]
repair_timing -setup -setup_margin 5 -max_passes 100 -skip_last_gasp
# At the top a hold buffer keeps 40 ps of setup slack on its path, about what a path loses from
# this placement estimate to the first global route. Without that margin, a hold buffer on an
# enable net can leave every register behind it short of setup once routed.
set hold_setup_margin [expr {$design eq "idf_top" ? 40 : 0}]
unset_dont_use $hold_cells
repair_timing -hold -hold_margin 10 -setup_margin $hold_setup_margin -max_buffer_percent 30
set_dont_use $hold_cells

detailed_placement -max_displacement $max_displacement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

write_stage_reports $out_dir cts

write_db $out_dir/5_cts.odb
