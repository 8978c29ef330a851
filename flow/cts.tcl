# Clock tree
source [file dirname [info script]]/platform.tcl

set design $::env(DESIGN)
set out_dir $::env(OUT_DIR)

read_db $out_dir/4_place.odb
read_corner_libraries
read_constraints $::env(SDC_FILE)
source $platform_dir/setRC.tcl
source [file dirname [info script]]/layers_$design.tcl
set_dont_use $dont_use_cells

# The platform's clock wire estimate is for the lowest layers, and the tree is routed on M4 to M6.
set_wire_rc -clock -layer M5

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# SRAM clock pins off the tree
# The tree builder would give the SRAMs a tree of their own, clocked far from the registers that
# they exchange data with. Their clock pins are taken off here and joined to the register tree
# afterwards. A partition stays on, so that the builder starts it early by its own insertion delay.
set held_pins {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] && [string match fakeram* [$master getName]]} {
    set iterm [$inst findITerm clk]
    lappend held_pins [list $iterm [$iterm getNet]]
    $iterm disconnect
  }
}
puts "Clock pins held off the tree: [llength $held_pins]"

clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_R -buf_list $clock_buffers \
  -sink_clustering_enable -sink_clustering_size 24 -sink_clustering_max_diameter 40 \
  -repair_clock_nets

# SRAM clock pins onto the register tree
# Each pin joins the leaf net whose buffer lies nearest to it.
set leaf_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver "NULL"
  set registers 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } elseif {[string match SDF* [[[$iterm getInst] getMaster] getName]] || [string match DFF* [[[$iterm getInst] getMaster] getName]]} {
      incr registers
    }
  }
  if {$driver ne "NULL" && $registers > 0 && [string match BUF* [[$driver getMaster] getName]]} {
    lassign [$driver getLocation] x y
    lappend leaf_nets [list $net $x $y]
  }
}
if {[llength $held_pins] > 0 && [llength $leaf_nets] == 0} {
  error "no leaf net of the register tree found"
}
foreach entry $held_pins {
  lassign $entry iterm root_net
  set box [$iterm getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best ""
  set best_distance 0
  foreach leaf $leaf_nets {
    lassign $leaf net x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  $iterm connect $best
  puts [format "Clock pin %s/clk on %s, %.1f um from its buffer" [[$iterm getInst] getName] [$best getName] \
    [expr {double($best_distance) / $dbu}]]
}

# Legalization of the tree buffers
set_propagated_clock [all_clocks]
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Reports
set report $out_dir/reports/cts.txt
report_clock_skew > $report
report_clock_latency -include_internal_latency >> $report
report_worst_slack -max >> $report
report_worst_slack -min >> $report
puts [exec cat $report]

write_db $out_dir/5_1_cts.odb
