# Engineering change on the routed database, judged on sign-off's extraction of it
# Only Vt is swapped. The cells of the three flavours share their layout, so the routing stays as
# it is. Rebuffering a routed net stops on its incremental global route (RSZ-0074), and new delay
# cells leave pins without access points for the incremental detailed route (DRT-1231), also on
# nets that the change did not touch.
source [file dirname [info script]]/platform.tcl

set design $::env(DESIGN)
set out_dir $::env(OUT_DIR)
set spef_dir $::env(ECO_SPEF_DIR)

read_db $out_dir/5_3_route.odb
read_corner_libraries
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
source [file dirname [info script]]/layers_$design.tcl
set_dont_use $dont_use_cells

# Sign-off's extraction at both corners
foreach {corner name} {slow SS fast FF} {
  set spef $spef_dir/$name.spef
  if {![file isfile $spef]} {
    error "no extracted parasitics at $spef"
  }
  read_spef -corner $corner $spef
}
write_stage_reports $out_dir eco_before

set block [ord::get_db_block]
set db [ord::get_db]

# The timer names instances without the escapes that the database keeps before brackets.
proc find_instance {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    set inst [[ord::get_db_block] findInst [string map {[ \\[ ] \\]} $name]]
  }
  return $inst
}
set masters_before [dict create]
foreach inst [$block getInsts] {
  dict set masters_before [$inst getName] [[$inst getMaster] getName]
}

# The global router's callbacks on a master swap need its routes (a crash without them), so it
# routes once here.
global_route -start_incremental

# Clock slew
# Sign-off holds the slew at every register clock pin at the typical corner to 60 ps, and a clock
# gate's small tree can spread one leaf's sinks far. The driver of each clock pin over 56 ps at
# the slow corner goes to the next faster flavour, before the data paths are judged against the
# new clock arrivals. A slew at TT never exceeds the one at SS, so this covers the 60 ps limit
# with 4 ps to spare also on a leaf whose slew is set by its wire, where the two corners nearly
# agree. One flavour may not be enough, so the step repeats on the new slews while a driver is
# over and has a faster flavour left.
set clock_swaps 0
set clock_drivers [dict create]
for {set pass 0} {$pass < 2} {incr pass} {
  set over [dict create]
  foreach pin [get_pins -hierarchical */CLK] {
    set slew [get_property $pin slew_max]
    if {![string is double -strict $slew] || $slew <= 56} {
      continue
    }
    foreach driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction==output"] {
      dict set over [regsub {/[^/]*$} [get_full_name $driver] ""] 1
    }
  }
  set pass_swaps 0
  foreach inst_name [dict keys $over] {
    dict set clock_drivers $inst_name 1
    set inst [find_instance $inst_name]
    if {$inst eq "NULL" || ![regexp {^(BUF.*)_(R|L)$} [[$inst getMaster] getName] -> base flavour]} {
      continue
    }
    set faster [$db findMaster ${base}_[dict get {R L L SL} $flavour]]
    if {$faster ne "NULL"} {
      $inst swapMaster $faster
      incr pass_swaps
    }
  }
  puts "Clock slew pass $pass: [dict size $over] drivers of clock pins over 56 ps at the slow corner, $pass_swaps moved to a faster flavour"
  incr clock_swaps $pass_swaps
  if {$pass_swaps == 0} {
    break
  }
}
puts "Clock slew: [dict size $clock_drivers] drivers of clock pins over 56 ps at the slow corner, $clock_swaps moved to a faster flavour"

# Setup
# The Vt swap may take a plain buffer for a faster delay cell (HB2xp67 to BUFx2), which would
# change a cell's footprint on the routed database, so the delay cells are held meanwhile.
set delay_insts {}
foreach inst [$block getInsts] {
  if {[string match HB* [[$inst getMaster] getName]] && ![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    lappend delay_insts $inst
  }
}
repair_timing -setup -setup_margin 5 -max_passes 50 -skip_last_gasp -sequence vt_swap
foreach inst $delay_insts {
  $inst setDoNotTouch 0
}

# Slew
# The driver of every pin over its slew limit goes to SLVT, whose stronger output mends a net that
# is only slightly overloaded. The hold step below takes back what that costs hold.
report_check_types -max_slew -violators > $out_dir/reports/eco_slew.txt
set handle [open $out_dir/reports/eco_slew.txt]
set slew_pins [regexp -all -inline -line {^(\S+)\s+[-\d.]+\s+[-\d.]+\s+-[\d.]+ \(VIOLATED\)} [read $handle]]
close $handle
set drivers [dict create]
foreach {- pin_name} $slew_pins {
  foreach pin [get_pins -of_objects [get_nets -of_objects [get_pins $pin_name]] -filter "direction==output"] {
    dict set drivers [regsub {/[^/]*$} [get_full_name $pin] ""] 1
  }
}
set slew_swaps 0
foreach inst_name [dict keys $drivers] {
  set inst [find_instance $inst_name]
  if {$inst eq "NULL" || ![regexp {^(.*)_(R|L)$} [[$inst getMaster] getName] name base]} {
    continue
  }
  set faster [$db findMaster ${base}_SL]
  if {$faster eq "NULL"} {
    continue
  }
  $inst swapMaster $faster
  incr slew_swaps
}
puts "Slew: [llength [dict keys $drivers]] drivers of [expr {[llength $slew_pins] / 2}] pins over the limit, $slew_swaps moved to SLVT"

# Hold
# Each combinational cell on a path that misses hold at the slow or the fast corner goes to RVT,
# the slowest flavour, unless that costs a setup path its slack. Clock-tree cells and flops keep
# theirs. The flow's SDC leaves scan_en free, so the paths of both modes are seen here. The slow
# corner matters too, since the slew and setup steps speed paths up, and a scan path into a
# partition can miss hold at SS alone.
set hold_margin 5
set setup_floor [expr {min(0.0, [sta::time_sta_ui [sta::worst_slack_cmd max]])}]
set hold_swaps 0
for {set round 0} {$round < 4} {incr round} {
  set ends {}
  foreach corner {slow fast} {
    lappend ends {*}[find_timing_paths -path_delay min -corner $corner -slack_max $hold_margin \
      -group_path_count 200 -endpoint_path_count 1]
  }
  if {[llength $ends] == 0} {
    break
  }
  # The cells are gathered before any swap, since a swap invalidates the timer's paths.
  set candidates [dict create]
  foreach end $ends {
    foreach pin [[$end path] pins] {
      dict set candidates [regsub {/[^/]*$} [get_full_name $pin] ""] 1
    }
  }
  set changed 0
  foreach inst_name [dict keys $candidates] {
    set inst [find_instance $inst_name]
    if {$inst eq "NULL"} {
      continue
    }
    set name [[$inst getMaster] getName]
    if {![regexp {^(.*)_(L|SL)$} $name -> base] || [regexp {^(SDF|DFF|ICG|DHL|DLL)} $name]
        || [string match clk* [$inst getName]]} {
      continue
    }
    set slower [$db findMaster ${base}_R]
    if {$slower eq "NULL"} {
      continue
    }
    $inst swapMaster $slower
    if {[sta::time_sta_ui [sta::worst_slack_cmd max]] < $setup_floor} {
      $inst swapMaster [$db findMaster $name]
    } else {
      incr changed
    }
  }
  incr hold_swaps $changed
  if {$changed == 0} {
    break
  }
}
puts "Hold: $hold_swaps cells moved to RVT"

# A path with no cell left to slow, such as one flop's output straight into the next one's scan
# input, may still gain from another flavour of its capturing flop.
proc pin_hold {inst} {
  set worst 1e30
  foreach term {D SI} {
    set value [get_property [get_pins [$inst getName]/$term] slack_min]
    if {[string is double -strict $value] && $value < $worst} {
      set worst $value
    }
  }
  return $worst
}
foreach inst [$block getInsts] {
  if {![regexp {^(SDF.*)_(R|L|SL)$} [[$inst getMaster] getName] name base] || [pin_hold $inst] >= 0} {
    continue
  }
  set inst_name [$inst getName]
  set best $name
  set best_hold [pin_hold $inst]
  foreach tag {R L SL} {
    set master [$db findMaster ${base}_$tag]
    if {$master eq "NULL" || "${base}_$tag" eq $name} {
      continue
    }
    $inst swapMaster $master
    set hold [pin_hold $inst]
    if {$hold > $best_hold && [sta::time_sta_ui [sta::worst_slack_cmd max]] >= $setup_floor} {
      set best ${base}_$tag
      set best_hold $hold
    }
  }
  $inst swapMaster [$db findMaster $best]
  puts "Capturing flop $inst_name: $best, hold slack $best_hold"
}

# Every change must be a swap of Vt alone
set swaps 0
foreach inst [$block getInsts] {
  set before [dict get $masters_before [$inst getName]]
  set after [[$inst getMaster] getName]
  if {$before eq $after} {
    continue
  }
  if {[regsub {_(R|L|SL)$} $before ""] ne [regsub {_(R|L|SL)$} $after ""]} {
    error "[$inst getName] changed from $before to $after, which is more than its Vt"
  }
  incr swaps
}
if {[llength [$block getInsts]] != [dict size $masters_before]} {
  error "the change added or removed cells"
}
puts "Cells swapped to another Vt: $swaps"
write_stage_reports $out_dir eco_after

# The swaps go onto the routed database in a session of its own, because here the timer and the
# global router take the wires of every swapped cell's nets away.
set handle [open $out_dir/reports/eco_swaps.txt w]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master ne [dict get $masters_before [$inst getName]]} {
    puts $handle [list [$inst getName] $master]
  }
}
close $handle
exec openroad -no_init -exit [file dirname [info script]]/eco_apply.tcl >@ stdout 2>@ stderr
