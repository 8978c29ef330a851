# Global routing and timing repair on its parasitics
source [file dirname [info script]]/platform.tcl

set design $::env(DESIGN)
set out_dir $::env(OUT_DIR)

read_db $out_dir/5_cts.odb
read_corner_libraries
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
source [file dirname [info script]]/layers_$design.tcl
set_dont_use $dont_use_cells

# At the top the router laid long nets on M2 and M3 (46 and 36 ohm per um), and on top-9 setup read
# -973 ps before repair. With its resistance-aware layer assignment it read -203 ps, in 32 minutes
# of routing instead of 13.
set route_options {}
if {$design eq "idf_top"} {
  set route_options {-resistance_aware}
}
global_route -congestion_iterations 100 -congestion_report_file $out_dir/reports/congestion.rpt -verbose \
  {*}$route_options
estimate_parasitics -global_routing
write_stage_reports $out_dir global_route_before_repair

# Repair
global_route -start_incremental
# Slew is repaired to 15% under the limit, because sign-off's extraction of the routed partition
# (run core-6) read up to 360 ps on scan enable pins that this estimate had left under 320 ps.
repair_design -slew_margin 15
# A setup margin of 20 ps: in run core-4 sign-off's extracted setup on the routed database came
# out 10.6 ps short on two mapper endpoints that the flow had passed.
repair_timing -setup -setup_margin 20 -max_passes 100 -skip_last_gasp
unset_dont_use $hold_cells
repair_timing -hold -hold_margin 5 -max_buffer_percent 30
set_dont_use $hold_cells
detailed_placement -max_displacement $max_displacement
check_placement -verbose
global_route -end_incremental -congestion_report_file $out_dir/reports/congestion_repair.rpt

estimate_parasitics -global_routing
write_stage_reports $out_dir global_route

write_db $out_dir/5_2_grt.odb
