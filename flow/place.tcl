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

# Configuration regions released
# The east slots' configuration regions hold the registers and the inverters behind them beside
# the partitions' cfg pins for global placement only. Released, they let the tree's leaf buffers
# and the repairs' buffers for those registers into the slot channel.
foreach region [expr {$design eq "idf_top" ? [$block getRegions] : {}}] {
  if {[string match config_slot* [$region getName]]} {
    set group [$block findGroup [$region getName]]
    foreach inst [$group getInsts] {
      $group removeInst $inst
    }
    odb::dbGroup_destroy $group
    puts "Region [$region getName] released after global placement"
    odb::dbRegion_destroy $region
  }
}

# Repair at the slow corner
estimate_parasitics -placement
# test_mode is constant in both modes of the flow's SDC, so a repair would skip the nets that it
# gates, although sign-off times them in the shift mode. Its case is lifted for the slew repair.
unset_case_analysis [get_ports test_mode]
repair_design
set_case_analysis 0 [get_ports test_mode]

# Scan enable leaves
# The repair leaves the scan enable's leaf nets with up to 72 loads in a small cluster, whose
# detailed routes on M2 and M3 among dense flops read far more slew than the estimate. Each leaf
# is split by location into groups of at most 24 scan enable pins, each behind its own buffer at
# the group's centre.
set scan_enable_loads 24
set scan_enable_buffer [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]

proc pin_centre {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc split_by_location {iterms limit} {
  if {[llength $iterms] <= $limit} {
    return [list $iterms]
  }
  set xs {}
  set ys {}
  foreach iterm $iterms {
    lassign [pin_centre $iterm] x y
    lappend xs $x
    lappend ys $y
  }
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set sorted [lsort -integer -index $axis [lmap iterm $iterms {
    list $iterm {*}[pin_centre $iterm]
  }]]
  set half [expr {[llength $sorted] / 2}]
  return [concat \
    [split_by_location [lmap entry [lrange $sorted 0 [expr {$half - 1}]] {lindex $entry 0}] $limit] \
    [split_by_location [lmap entry [lrange $sorted $half end] {lindex $entry 0}] $limit]]
}

set scan_enable_nets [list [[$block findBTerm scan_en] getNet]]
set scan_enable_split 0
set scan_enable_added 0
for {set index 0} {$index < [llength $scan_enable_nets]} {incr index} {
  set net [lindex $scan_enable_nets $index]
  set enables {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set master [[$iterm getInst] getMaster]
    if {[[$iterm getMTerm] getName] eq "SE"} {
      lappend enables $iterm
    } elseif {[regexp {^(BUF|INV|HB)} [$master getName]]} {
      foreach output [[$iterm getInst] getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend scan_enable_nets [$output getNet]
        }
      }
    }
  }
  if {[llength $enables] <= $scan_enable_loads} {
    continue
  }
  incr scan_enable_split
  foreach group [split_by_location $enables $scan_enable_loads] {
    set sum_x 0
    set sum_y 0
    foreach iterm $group {
      lassign [pin_centre $iterm] x y
      incr sum_x $x
      incr sum_y $y
    }
    # A net and a cell of one name would clash in the exported Verilog netlist.
    set buffer [odb::dbInst_create $block $scan_enable_buffer "scan_enable_buffer_$scan_enable_added"]
    set leaf [odb::dbNet_create $block "scan_enable_leaf_$scan_enable_added"]
    $buffer setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
    $buffer setPlacementStatus PLACED
    foreach mterm [$scan_enable_buffer getMTerms] {
      if {[$mterm getSigType] ne "SIGNAL"} {
        continue
      }
      if {[$mterm getIoType] eq "INPUT"} {
        [$buffer findITerm [$mterm getName]] connect $net
      } else {
        [$buffer findITerm [$mterm getName]] connect $leaf
      }
    }
    foreach iterm $group {
      $iterm disconnect
      $iterm connect $leaf
    }
    incr scan_enable_added
  }
}
puts "Scan enable leaves: $scan_enable_split nets split by $scan_enable_added buffers"
estimate_parasitics -placement

repair_timing -setup -setup_margin 0 -max_passes 100 -skip_last_gasp

# Legalization
detailed_placement -max_displacement $max_displacement
optimize_mirroring
check_placement -verbose
global_connect
estimate_parasitics -placement

# Stop on what makes the database useless downstream
# Before scan is stitched, the partitions' scan outputs are tied off and the top's scan_out ports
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
