# Engineering change on the routed database: hold buffers where repair before routing left misses
source [file dirname [info script]]/platform.tcl

set design $::env(DESIGN)
set out_dir $::env(OUT_DIR)

read_db $out_dir/5_3_route.odb
read_corner_libraries
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
source [file dirname [info script]]/layers_$design.tcl
set_dont_use $dont_use_cells

set block [ord::get_db_block]
set db [ord::get_db]

# Parasitics
# Extraction would drop the router's patches from every wire, so the change is judged on
# placement estimates.
estimate_parasitics -placement
write_stage_reports $out_dir eco_before

# Cells as routed
set placed_before [dict create]
set status_before [dict create]
foreach inst [$block getInsts] {
  dict set placed_before [$inst getName] [$inst getLocation]
  dict set status_before [$inst getName] [$inst getPlacementStatus]
}

global_route -start_incremental

# Scan inputs
# A scan input that drives its first flop straight from the pin has no cell that hold repair can
# delay, so it gets a buffer beside the flop.
set index 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {![string match scan_in* [$bterm getName]] || $net eq "NULL"} {
    continue
  }
  set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  if {[llength $loads] != 1 || ![string match SDF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    continue
  }
  set load [lindex $loads 0]
  set flop [$load getInst]
  regexp {_(R|L|SL)$} [[$flop getMaster] getName] -> vt
  set buffer [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_$vt] "scan_in_buffer_$index"]
  set buffered [odb::dbNet_create $block "scan_in_buffered_$index"]
  $load disconnect
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $buffered
  $load connect $buffered
  lassign [$flop getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  incr index
}
puts "Scan input buffers: $index"
global_connect

# Hold repair with the delay cells
unset_dont_use $hold_cells
repair_timing -hold -hold_margin 5 -max_buffer_percent 5
set_dont_use $hold_cells

# Legalize only what is new, and reroute the nets whose pins changed or moved
set changed_nets [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $placed_before $name]} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  set name [$inst getName]
  set old [expr {[dict exists $placed_before $name] ? [dict get $placed_before $name] : ""}]
  if {$old ne ""} {
    $inst setPlacementStatus [dict get $status_before $name]
  }
  if {$old eq "" || $old ne [$inst getLocation]} {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set changed_nets [$net getName] $net
      }
    }
  }
}
dict for {name net} $changed_nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "Nets rerouted: [dict size $changed_nets]"
global_route -end_incremental

detailed_route -output_drc $out_dir/reports/eco_drc.rpt -droute_end_iter 64 -verbose 1 -or_seed 1
check_placement -verbose

write_db $out_dir/5_4_eco.odb
set violations [detailed_route_num_drvs]
puts "Detailed routing violations after the change: $violations"
if {$violations > 0} {
  error "the change left $violations routing violations"
}
