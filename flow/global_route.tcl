# Global routing
# The routes are kept in the database as guides, so the repair (flow/global_route_repair.tcl)
# starts from them in a session of its own.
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

# The top routes with the resistance-aware layer assignment, since the plain one lays long nets
# on M2 and M3 (46 and 36 ohm per um). Its routes also see the clock with a setup margin
# (route_margin.tcl).
if {$design eq "idf_top"} {

  # Slew repair before routing, on the placement estimate
  # test_mode's case is lifted, as in placement. Long wires are split at 250 um, so that the nets
  # across the macros reach the router already buffered.
  estimate_parasitics -placement
  unset_case_analysis [get_ports test_mode]
  repair_design -slew_margin 15 -max_wire_length 250
  set_case_analysis 0 [get_ports test_mode]
  detailed_placement -max_displacement $max_displacement
}
if {$design eq "idf_top"} {
  source [file dirname [info script]]/route_margin.tcl
  route_resistance_aware -congestion_iterations 100 -congestion_report_file $out_dir/reports/congestion.rpt -verbose
} else {
  global_route -congestion_iterations 100 -congestion_report_file $out_dir/reports/congestion.rpt -verbose
}
estimate_parasitics -global_routing
write_stage_reports $out_dir global_route_before_repair

write_db $out_dir/5_2_1_grt.odb
