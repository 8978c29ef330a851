# Timing repair on the global routes
source [file dirname [info script]]/platform.tcl

set design $::env(DESIGN)
set out_dir $::env(OUT_DIR)

# Repair round at the top
# Round 1 reads 5_2_1_grt and writes 5_2_2_grt, and round 2 reads that and writes 5_2_grt.
set repair_round [expr {[info exists ::env(REPAIR_ROUND)] ? $::env(REPAIR_ROUND) : 0}]
set repair_in [expr {$repair_round == 2 ? "5_2_2_grt" : "5_2_1_grt"}]
set repair_out [expr {$repair_round == 1 ? "5_2_2_grt" : "5_2_grt"}]
if {$design eq "idf_top" && $repair_round ni {1 2}} {
  error "the top's repair needs REPAIR_ROUND 1 or 2, not '$repair_round'"
}
read_db $out_dir/$repair_in.odb
read_corner_libraries
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
source [file dirname [info script]]/layers_$design.tcl
set_dont_use $dont_use_cells
if {![grt::have_routes]} {
  error "no global routes in $out_dir/$repair_in.odb"
}
estimate_parasitics -global_routing

# Nets across the macros
# A partition's abstract blocks M1 to M6 and a bank leaves only M6 across it, so a net from one
# side of a macro to the other crosses it on one layer or runs round it. The incremental route of
# such a net after a repair can stop with GRT-0183 (heap underflow in the router's 3D maze
# routing). Holding these nets and their cells keeps the route off them, but it also keeps the
# repair off them, and their long routes then run partly on M2 and miss the slew limit. A repair
# in a session of its own routes them without GRT-0183, so nothing is held, and hold_spanning 1
# holds them again.
set held_nets {}
set held_insts {}
set hold_spanning 0
if {$design eq "idf_top" && $hold_spanning} {
  set block [ord::get_db_block]
  set macro_boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      set inset [expr {2 * [$block getDbUnitsPerMicron]}]
      lappend macro_boxes [list [expr {[$box xMin] + $inset}] [expr {[$box yMin] + $inset}] \
        [expr {[$box xMax] - $inset}] [expr {[$box yMax] - $inset}]]
    }
  }
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] ne "SIGNAL" || [$net isDoNotTouch]} {
      continue
    }
    set x0 {}
    foreach iterm [$net getITerms] {
      set box [$iterm getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      if {$x0 eq ""} {
        lassign [list $x $y $x $y] x0 y0 x1 y1
      } else {
        set x0 [expr {min($x0, $x)}]; set x1 [expr {max($x1, $x)}]
        set y0 [expr {min($y0, $y)}]; set y1 [expr {max($y1, $y)}]
      }
    }
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      if {$x0 eq ""} {
        lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
      } else {
        set x0 [expr {min($x0, [$box xMin])}]; set x1 [expr {max($x1, [$box xMax])}]
        set y0 [expr {min($y0, [$box yMin])}]; set y1 [expr {max($y1, [$box yMax])}]
      }
    }
    if {$x0 eq ""} {
      continue
    }
    foreach macro $macro_boxes {
      lassign $macro sx0 sy0 sx1 sy1
      if {$x0 < $sx1 && $x1 > $sx0 && $y0 < $sy1 && $y1 > $sy0} {
        lappend held_nets $net
        break
      }
    }
  }
  foreach net $held_nets {
    $net setDoNotTouch 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$inst getPlacementStatus] eq "PLACED" && ![$inst isDoNotTouch]} {
        $inst setPlacementStatus FIRM
        $inst setDoNotTouch 1
        lappend held_insts $inst
      }
    }
  }

  # Nets on the held cells
  # The resizer cannot put a buffer before a held load (RSZ-3006), and a stopped move leaves the
  # router's incremental state broken (GRT-0228), so every net on a held cell is held too.
  set spanning [llength $held_nets]
  foreach inst $held_insts {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && ![$net isSpecial] && ![$net isDoNotTouch]} {
        $net setDoNotTouch 1
        lappend held_nets $net
      }
    }
  }
  puts "Held across the macros: $spanning nets and [llength $held_insts] cells on them, [expr {[llength $held_nets] - $spanning}] more nets on those cells"
}

# A repair step, started again at the top when the resizer stops on a held net or cell
# The resizer stops where a move needs a held net or cell (RSZ-3006 on a buffer before a net's
# loads, ODB-0370 on disconnecting a held cell's pin, RSZ-3009 on a hold buffer for a net whose
# loads are all held) instead of passing over it. That net, or the nets of that cell, are then
# held too, and the step starts again from what it has done.
proc hold_net {net} {
  if {$net ne "NULL" && ![$net isDoNotTouch] && ![$net isSpecial]} {
    $net setDoNotTouch 1
    lappend ::held_nets $net
    return 1
  }
  return 0
}
proc repair_step {script} {
  if {$::design ne "idf_top"} {
    uplevel 1 $script
    return
  }
  set block [ord::get_db_block]
  for {set try 0} {$try < 400} {incr try} {
    utl::redirectStringBegin
    set failed [catch {uplevel 1 $script} message]
    set text [utl::redirectStringEnd]
    puts -nonewline $text
    if {!$failed} {
      puts "Repair step done after $try holds"
      return
    }
    set held 0
    if {[regexp {Failed to insert buffer before loads for net (\S+)} $text -> name]} {
      set held [hold_net [$block findNet $name]]
    } elseif {[regexp {ODB-0370\] Attempt to disconnect term \S+ of dont_touch instance (\S+)} $text -> name]} {
      set inst [$block findInst $name]
      if {$inst ne "NULL"} {
        foreach iterm [$inst getITerms] {
          incr held [hold_net [$iterm getNet]]
        }
      }
    }
    if {[regexp {insert_buffer failed on drvr_pin '([^']+)/([^/']+)'} $text -> name pin]} {
      set inst [$block findInst $name]
      if {$inst ne "NULL" && [$inst findITerm $pin] ne "NULL"} {
        incr held [hold_net [[$inst findITerm $pin] getNet]]
      }
    }
    if {$held == 0} {
      error $message
    }
    puts "Repair step stopped on a held net or cell: $held more nets held"
  }
  error "the repair step still stopped after 400 holds"
}

# Repair steps
# Slew is repaired to 25% under the limit, because sign-off's extraction of the routed design
# reads more slew than this estimate, by more than a margin of 15% covers.
# test_mode's case is lifted for the slew repair, as in the placement and tree stages.
proc repair_slew {} {
  unset_case_analysis [get_ports test_mode]
  repair_step {repair_design -slew_margin 25}
  set_case_analysis 0 [get_ports test_mode]
}

# Setup is repaired to a margin of 20 ps, since sign-off's extraction of the routed database can
# read a path over 10 ps worse than this estimate.
# At the top the setup step runs a short sequence. Pin swaps and gate clones reconnect pins of
# held cells and nets, where the resizer stops (ODB-0370, ODB-0373), and gain nothing on setup
# with nothing held. Load splitting stops on a held load (RSZ-3006) and leaves the incremental
# routes broken (GRT-0228). The second round also leaves out buffer removal, which there stops
# the incremental router on GRT-0228 (an edge usage of 65535 against 3300).
set setup_options {}
if {$design eq "idf_top"} {
  set setup_options [expr {$repair_round == 2 ? {-sequence "vt_swap sizeup buffer"} : {-sequence "unbuffer vt_swap sizeup buffer"}}]
}
proc repair_setup {} {
  repair_step {repair_timing -setup -setup_margin 20 -max_passes 100 -skip_last_gasp {*}$::setup_options}
}

# At the top a hold buffer keeps the setup step's margin on its path, since the hold step would
# otherwise cost setup.
set hold_setup_margin [expr {$design eq "idf_top" ? 20 : 0}]
proc repair_hold {} {
  unset_dont_use $::hold_cells
  repair_step {repair_timing -hold -hold_margin 5 -setup_margin $::hold_setup_margin -max_buffer_percent 30}
  set_dont_use $::hold_cells
}

proc release_held {} {
  foreach net $::held_nets {
    $net setDoNotTouch 0
  }
  foreach inst $::held_insts {
    $inst setDoNotTouch 0
    $inst setPlacementStatus PLACED
  }
}

# A step's incremental route at the top, on the repair layers
# The block's lowest signal layer is raised before the incremental route starts and set back when
# it ends. A setting raised only before the end reaches part of the nets, and new nets are still
# laid on M2.
set repair_min_layer M4
proc start_repair_route {} {
  set block [ord::get_db_block]
  set tech_layer [[ord::get_db_tech] findLayer $::repair_min_layer]
  if {$tech_layer eq "NULL" || [$tech_layer getRoutingLevel] <= 0} {
    error "repair layer $::repair_min_layer is no routing layer"
  }
  set ::own_min_layer [$block getMinRoutingLayer]
  set repair_min [$tech_layer getRoutingLevel]
  if {$repair_min <= $::own_min_layer || $repair_min > [$block getMaxRoutingLayer]} {
    error "repair layer $::repair_min_layer lies outside the signal layers above level $::own_min_layer"
  }
  $block setMinRoutingLayer $repair_min
  global_route -start_incremental
}
proc end_repair_route {report} {
  set block [ord::get_db_block]
  set failed [catch {global_route -end_incremental -congestion_report_file $report} message]
  $block setMinRoutingLayer $::own_min_layer
  if {$failed} {
    error $message
  }
  puts "Incremental route on $::repair_min_layer and above, signal layers back from level $::own_min_layer"
}

if {$design ne "idf_top"} {
  global_route -start_incremental
  repair_slew
  repair_setup
  repair_hold
  detailed_placement -max_displacement $max_displacement
  check_placement -verbose
  global_route -end_incremental -congestion_report_file $out_dir/reports/congestion_repair.rpt
  release_held
  estimate_parasitics -global_routing
} else {
  # Repair rounds
  # global_route sets the router's resistance-aware mode from its own flags at every call, so an
  # incremental route lays a repair's new nets by the plain layer assignment, on M2 and M3, whose
  # resistance costs the repaired paths their gain. A resistance-aware incremental route stops on
  # GRT-0183 (heap underflow in the 3D maze routing) at the slew step's first net.
  # So each step's incremental route lays the nets that the step made or changed on M4 and above
  # (M4 and M5 have 20 and 19 ohm per um against 46 and 36 on M2 and M3). The router takes a net's
  # lowest layer from the block's setting, and the incremental route routes only those nets, so
  # every other net keeps its route.
  # The rounds route incrementally only, since a full resistance-aware route takes the nets that
  # met timing on the upper layers back to the low ones (route_margin.tcl).
  # Each step ends its own incremental route, because the next step's moves stop on GRT-0228 in a
  # shared one (an edge usage of 65535 against 3300). Each round is a session of its own.
  foreach step {slew setup hold} {
    start_repair_route
    repair_$step
    detailed_placement -max_displacement $max_displacement
    check_placement -verbose
    end_repair_route $out_dir/reports/congestion_repair_${repair_round}_$step.rpt
    estimate_parasitics -global_routing
    puts "Round $repair_round $step: setup [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]] ps,\
      hold [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]] ps"
  }
  release_held
  estimate_parasitics -global_routing
}
write_stage_reports $out_dir [expr {$repair_round == 1 ? "global_route_first_round" : "global_route"}]

write_db $out_dir/$repair_out.odb
