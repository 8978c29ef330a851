# Placement: repair at the slow corner and legalization, after the scan chains are stitched
source [file dirname [info script]]/platform.tcl

set design $::env(DESIGN)
set out_dir $::env(OUT_DIR)

read_db $out_dir/4_2_scan.odb
foreach lib [concat $slow_libs $macro_libs $::env(BLOCK_LIBS)] {
  read_liberty $lib
}
read_constraints $::env(SDC_FILE)
source $platform_dir/setRC.tcl
source [file dirname [info script]]/layers_$design.tcl
set_dont_use $dont_use_cells

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Repair at the slow corner
estimate_parasitics -placement
# test_mode is constant in both modes of the flow's SDC, so a repair would skip the nets that it
# gates, and sign-off times them in the shift mode: in run core-8 a NAND2x1 of the reset bypass
# drove 200 um to six loads at 541 ps of slew at SS. Its case is lifted for the slew repair.
unset_case_analysis [get_ports test_mode]
repair_design
set_case_analysis 0 [get_ports test_mode]
repair_timing -setup -setup_margin 0 -max_passes 100 -skip_last_gasp

# Legalization
detailed_placement -max_displacement $max_displacement
optimize_mirroring
check_placement -verbose
global_connect
estimate_parasitics -placement

# Stop on what makes the database useless downstream
# Until scan is stitched, the partitions' scan outputs are tied off and the top's scan_out ports
# have no path, so those ports alone are let through, and only while no scan flop exists.
set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}
set problems {}
foreach problem [sta::check_timing_cmd 0 0 1 1 1 1 0] {
  set objects [lrange $problem 1 end]
  if {$scan_flops == 0 && [string match "*unconstrained endpoints*" [lindex $problem 0]]} {
    set objects [lsearch -all -inline -not -glob $objects scan_out*]
  }
  if {[llength $objects]} {
    lappend problems "[lindex $problem 0] [lrange $objects 0 4]"
  }
}
if {[llength $problems]} {
  error "timing setup: [join $problems {; }]"
}
foreach net {VDD VSS} {
  check_power_grid -net $net
}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      error "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not connected"
    }
  }
}

# Reports
set report $out_dir/reports/place.txt
report_worst_slack -max > $report
report_tns >> $report
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} >> $report
report_design_area
report_cell_usage

set core [$block getCoreArea]
set core_um2 [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set used 0.0
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set used [expr {$used + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {![$master isBlock]} {
    incr cells
    if {[string match *_SL [$master getName]]} {
      incr slvt
    }
  }
}
set handle [open $out_dir/reports/place_summary.txt w]
puts $handle "design $design"
puts $handle "cells $cells"
puts $handle [format "slvt_pct %.1f" [expr {100.0 * $slvt / max(1, $cells)}]]
puts $handle [format "utilization_pct %.1f" [expr {100.0 * $used / $core_um2}]]
puts $handle [format "wns_ps %.1f" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
puts $handle [format "tns_ps %.1f" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
close $handle
puts [exec cat $out_dir/reports/place_summary.txt]

write_db $out_dir/4_place.odb
write_def $out_dir/4_place.def

# Layout picture
save_image -width 1600 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  [file normalize $out_dir/reports/4_place.png]
