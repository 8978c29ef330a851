# Timing repair on the global routes
source [file dirname [info script]]/platform.tcl

set design $::env(DESIGN)
set out_dir $::env(OUT_DIR)

# The top repairs in two rounds, each a stage of its own (see the rounds below): REPAIR_ROUND 1
# reads 5_2_1_grt and writes 5_2_2_grt, round 2 reads that and writes 5_2_grt.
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
# such a net after a repair stopped the stage with GRT-0183 (heap underflow in the router's 3D
# maze routing) in top-10, top-11 and four diagnostic routes, each time on a net that
# repair_design had just made between a buffer above slot 2 and one in the tile repeaters below
# it, and in top-12, with the partitions' nets held, on a bank's write data net whose driver it
# had resized, across bank 4; in top-19 it stopped so at the first move of a repair in the
# session of the first route, whose router runs resistance-aware. Holding the nets whose pins span
# a macro, and the cells on them, kept the incremental route off them, but it held 7,042 such nets,
# 15,655 cells and 17,653 more nets on those cells in top-17, whose routed nets across the
# partitions then ran 250 to 330 um with 40 to 90 um on M2 (sign-off: 322 of its 565 pins over the
# slew limit lay on such nets). A repair of top-17's global routes in a session of its own with
# nothing held passed without GRT-0183: 1,696 buffers on 1,077 nets for 1,222 slew misses, setup
# -25.5 ps and hold +4.5 ps at FF after the repair against -53.2 and -8.8 ps with the nets held.
# So nothing is held; hold_spanning 1 brings the older way back.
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
  # The resizer cannot put a buffer before a held load (RSZ-3006). In top-14 the slew step stopped
  # 40 times on such loads, and the router's incremental state was then broken (GRT-0228 in the
  # setup step, and a crash on the retry), so every net on a held cell is held too.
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

# A repair step, retried at the top when the resizer stops on a held net or cell
# The resizer stops where a move needs a held net or cell (RSZ-3006 on a buffer before a net's
# loads, ODB-0370 on disconnecting a held cell's pin, RSZ-3009 on a hold buffer for a net whose
# loads are all held) instead of passing over it. That net, or the
# nets of that cell, then join the held ones and the step starts again; what it had done stays.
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
# Slew is repaired to 25% under the limit, because sign-off's extraction of the routed partition
# read up to 360 ps on scan enable pins that this estimate had left under 320 ps (core-6), and
# 329 ps on pins that a margin of 15% had left under 272 ps (core-8).
# test_mode's case is lifted for the slew repair, as in the placement and tree stages.
proc repair_slew {} {
  unset_case_analysis [get_ports test_mode]
  repair_step {repair_design -slew_margin 25}
  set_case_analysis 0 [get_ports test_mode]
}

# A setup margin of 20 ps: in run core-4 sign-off's extracted setup on the routed database came
# out 10.6 ps short on two mapper endpoints that the flow had passed.
# At the top, pin swaps and gate clones stay off: both reconnect pins of held cells and nets, on
# which the resizer stopped with ODB-0370 and ODB-0373 (diagnostic repair of top-12's routes). With
# nothing held, the default sequence read the same setup on top-17's routes (-25.5 ps, TNS -101.3
# ps against -98.5), so the shorter one stays.
# Load splitting stays off too: in top-14 it stopped on a held load (RSZ-3006), and the next try
# ended in the router on GRT-0228 (an edge usage of 65535 against 3300, a count run below zero)
# and a crash, so the stopped move had left the incremental routes behind.
# In the second round the buffer removal stays off too: on top-32's full route of the first round
# the setup step stopped at its first pass on GRT-0228 (an edge usage of 65535 against 3300 in the
# incremental router), and the same session without buffer removal ran through (-199.9 ps before
# the step, -199.3 ps after it). The first round keeps it; it ran there on top-31 and top-32.
set setup_options {}
if {$design eq "idf_top"} {
  set setup_options [expr {$repair_round == 2 ? {-sequence "vt_swap sizeup buffer"} : {-sequence "unbuffer vt_swap sizeup buffer"}}]
}
proc repair_setup {} {
  repair_step {repair_timing -setup -setup_margin 20 -max_passes 100 -skip_last_gasp {*}$::setup_options}
}

# At the top a hold buffer keeps the setup step's margin on its path: top-31's hold step took
# setup from -46.4 to -72.0 ps.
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
# it ends. Raised only before the end, the setting reached part of the nets: on top-34 the
# first round's slew step still laid 155 um of a new net on M2, and on core-21's first route a
# forced slew repair laid its new nets on M2 to M6 that way, and on M4 to M6 alone with the
# setting raised before the start.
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
  # global_route sets the router's resistance-aware mode from its own flags at every call, so the
  # incremental routes of a repair lay its new nets by the plain layer assignment (on top-23 the
  # slew step's buffers round slot 2 went onto M2 and M3, and setup went from -149.7 to -436.1 ps;
  # on top-33 the first round's slew step went from -58.0 to -229.5 ps, and its setup step, whose
  # own timer had ended at -114.0 ps, read -187.0 ps once its nets were routed).
  # A resistance-aware incremental route stopped on GRT-0183 (heap underflow in the 3D maze
  # routing) at the slew step's first net, as in top-19.
  # So each step's incremental route lays the nets that the step made or changed on M4 and above
  # (M4 and M5 have 20 and 19 ohm per um against 46 and 36 on M2 and M3): the router takes a
  # net's lowest layer from the block's setting, and the incremental route routes only those
  # nets, while every other net keeps its route. The setting goes back to the block's own range
  # after each incremental route (start_repair_route and end_repair_route above).
  # The rounds route incrementally only. A full resistance-aware route after the first round, in
  # the flow until top-32, picks its nets by their slack when it starts, so the nets that the
  # first route had laid high, and that met timing because of it, went back to the low layers:
  # top-31 went from -72.0 to -302.9 ps and top-32 from -190.9 to -300.8 ps (bank 0's write data
  # to banks 6 and 7), more than the second round won back (-108.0 and -199.3 ps).
  # Each step ends its own incremental route: with the three steps in one, top-23's setup step
  # stopped at its first move on GRT-0228 (an edge usage of 65535 against 3300). Each round is a
  # session of its own.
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
