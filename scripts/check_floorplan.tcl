# Floorplan and scan targets on a placed database
set design $::env(DESIGN)
set placed_db $::env(ODB)
set floorplan_db [file join [file dirname $placed_db] 2_floorplan.odb]

set failures 0
proc item {ok name text} {
  global failures
  if {$ok} {
    puts "PASS $name: $text"
  } else {
    puts "FAIL $name: $text"
    incr failures
  }
}

proc area_um2 {inst} {
  global dbu
  set master [$inst getMaster]
  return [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

# Boxes as {xmin ymin xmax ymax} lists
proc box_of {object} {
  set box [$object getBBox]
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc overlap {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {min($ax1, $bx1) > max($ax0, $bx0) && min($ay1, $by1) > max($ay0, $by0)}]
}

proc covers {outer inner} {
  lassign $outer ox0 oy0 ox1 oy1
  lassign $inner ix0 iy0 ix1 iy1
  return [expr {$ox0 <= $ix0 && $oy0 <= $iy0 && $ox1 >= $ix1 && $oy1 >= $iy1}]
}

proc um {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

# Utilization at floorplan, from the database before placement
set floorplan [odb::dbDatabase_create]
odb::read_db $floorplan $floorplan_db
set block [[$floorplan getChip] getBlock]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_um2 [expr {[um [$core dx]] * [um [$core dy]]}]
set used 0.0
foreach inst [$block getInsts] {
  set used [expr {$used + [area_um2 $inst]}]
}
set floorplan_utilization [expr {100.0 * $used / $core_um2}]
if {$design eq "idf_core"} {
  # 54% of cells and macros, plus about one point of taps
  item [expr {$floorplan_utilization >= 53.0 && $floorplan_utilization <= 57.0}] utilization_floorplan \
    [format "%.1f%% (54%% plus taps, 53 to 57 allowed)" $floorplan_utilization]
} else {
  item [expr {$floorplan_utilization <= 60.0}] utilization_floorplan \
    [format "%.1f%% (at most 60%%)" $floorplan_utilization]
}

# The placed database
read_db $placed_db
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [um [$die dx]]
set die_height [um [$die dy]]

set unplaced 0
set used 0.0
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    incr unplaced
  }
  # Fill and decap cells of a final database take up what is free, so they are not counted.
  if {![regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]]} {
    set used [expr {$used + [area_um2 $inst]}]
  }
}
item [expr {$unplaced == 0}] placed "$unplaced instances unplaced"
set placed_utilization [expr {100.0 * $used / ([um [$core dx]] * [um [$core dy]])}]
item [expr {$placed_utilization <= 72.0}] utilization_placed [format "%.1f%% (at most 72%%)" $placed_utilization]

# Pin sides
proc pin_side {bterm} {
  global die
  set box [$bterm getBBox]
  if {[$box xMin] == [$die xMin]} {
    return west
  } elseif {[$box xMax] == [$die xMax]} {
    return east
  } elseif {[$box yMin] == [$die yMin]} {
    return south
  } elseif {[$box yMax] == [$die yMax]} {
    return north
  }
  return inside
}

if {$design eq "idf_core"} {
  set sides {tile_* north gat_* south cand_* west cfg_* west scan_* west clk west rst_n west test_mode west}
  set pin_layers {M2 M3 M4 M5 M6}
  set signal_layers {M2 M6}
} else {
  set sides {pix_* west dma_* north scan_* south test_mode south clk south rst_n south}
  set pin_layers {M2 M3 M4 M5 M6 M7}
  set signal_layers {M2 M7}
}
foreach {pattern side} $sides {
  set count 0
  set wrong {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND} || ![string match $pattern [$bterm getName]]} {
      continue
    }
    incr count
    if {[pin_side $bterm] ne $side} {
      lappend wrong "[$bterm getName] [pin_side $bterm]"
    }
  }
  item [expr {$count > 0 && [llength $wrong] == 0}] pins_$pattern \
    "$count on the $side edge expected, [llength $wrong] elsewhere [lrange $wrong 0 3]"
}

set unassigned {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set matched 0
  foreach {pattern side} $sides {
    if {[string match $pattern [$bterm getName]]} {
      set matched 1
    }
  }
  if {!$matched} {
    lappend unassigned [$bterm getName]
  }
}
item [expr {[llength $unassigned] == 0}] pins_assigned "[llength $unassigned] signal pins without a side [lrange $unassigned 0 3]"

if {$design eq "idf_top"} {
  set middle [expr {$die_width / 2}]
  foreach name {clk rst_n} {
    set box [[$block findBTerm $name] getBBox]
    set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
    item [expr {abs($x - $middle) <= 10.0}] pin_$name [format "x = %.2f um, middle %.2f um" $x $middle]
  }
}

# Routing layers
set min_layer [[$tech findRoutingLayer [$block getMinRoutingLayer]] getName]
set max_layer [[$tech findRoutingLayer [$block getMaxRoutingLayer]] getName]
item [expr {[list $min_layer $max_layer] eq $signal_layers}] routing_layers \
  "signals on $min_layer to $max_layer, [join $signal_layers { to }] expected"
set wrong {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {$layer ni $pin_layers && [$bterm getSigType] ni {POWER GROUND}} {
        lappend wrong "[$bterm getName] $layer"
      }
    }
  }
}
item [expr {[llength $wrong] == 0}] pin_layers "[llength $wrong] signal pins off [join $pin_layers ,] [lrange $wrong 0 3]"

set supply_top [expr {$design eq "idf_core" ? 6 : 9}]
set wrong 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      set layer [$wire getTechLayer]
      if {[$wire isVia]} {
        continue
      }
      if {[$layer getRoutingLevel] > $supply_top} {
        incr wrong
      }
    }
  }
}
item [expr {$wrong == 0}] supply_layers "$wrong grid shapes above M$supply_top"
if {$design eq "idf_core"} {
  set supply_pins {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          lappend supply_pins [[$box getTechLayer] getName]
        }
      }
    }
  }
  set supply_pins [lsort -unique $supply_pins]
  item [expr {$supply_pins eq "M6"}] supply_pins "supply pins on [join $supply_pins ,], M6 expected"
}

# Macros: grid, orientation and edges
proc macros_of {master_name} {
  global block
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  # Row by row from the south, west to east in a row
  return [lsort -command {apply {{a b} {
    set dy [expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}]
    expr {$dy != 0 ? $dy : [[$a getBBox] xMin] - [[$b getBBox] xMin]}
  }}} $found]
}

# A macro is on the grid when it is fixed on the manufacturing grid and every signal pin's centre
# lies on a track of its layer, mirrored copies included.
proc macro_on_grid {inst} {
  global block tech
  set grid_step [expr {max(1, [$tech getManufacturingGrid])}]
  lassign [$inst getLocation] x y
  if {![$inst isFixed] || $x % $grid_step || $y % $grid_step} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    set geometries [$iterm getGeometries]
    if {![llength $geometries]} {
      continue
    }
    set layer [lindex $geometries 0 0]
    set tracks [$block findTrackGrid $layer]
    if {$tracks eq "NULL"} {
      return 0
    }
    set box [$iterm getBBox]
    if {[$layer getDirection] eq "HORIZONTAL"} {
      set centre [expr {([$box yMin] + [$box yMax]) / 2}]
      set patterns [lmap index [lsearch -all [lrepeat [$tracks getNumGridPatternsY] 0] 0] {$tracks getGridPatternY $index}]
    } else {
      set centre [expr {([$box xMin] + [$box xMax]) / 2}]
      set patterns [lmap index [lsearch -all [lrepeat [$tracks getNumGridPatternsX] 0] 0] {$tracks getGridPatternX $index}]
    }
    set on_track 0
    foreach pattern $patterns {
      lassign $pattern origin count step
      if {$centre >= $origin && ($centre - $origin) % $step == 0} {
        set on_track 1
      }
    }
    if {!$on_track} {
      return 0
    }
  }
  return 1
}

# Pairs, the left macro mirrored so that its pins face the right one's across the channel
proc check_pairs {name macros} {
  set problems {}
  foreach {left right} $macros {
    if {[$left getOrient] ne "MY" || [$right getOrient] ne "R0"} {
      lappend problems "[$left getName] [$left getOrient] / [$right getName] [$right getOrient]"
    }
    if {[[$left getBBox] yMin] != [[$right getBBox] yMin]} {
      lappend problems "[$left getName] and [$right getName] not level"
    }
    set channel [um [expr {[[$right getBBox] xMin] - [[$left getBBox] xMax]}]]
    if {$channel <= 0} {
      lappend problems "[$left getName] and [$right getName] overlap"
    }
  }
  item [expr {[llength $problems] == 0}] ${name}_pairs "[expr {[llength $macros] / 2}] pairs, pins facing a channel [lrange $problems 0 2]"
}

set off_grid {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && ![macro_on_grid $inst]} {
    lappend off_grid [$inst getName]
  }
}
item [expr {[llength $off_grid] == 0}] macro_grid "[llength $off_grid] macros not fixed with their pins on tracks [lrange $off_grid 0 3]"

set overlaps {}
set blocks [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}]
set core_box [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]
foreach first $blocks {
  if {![covers $core_box [box_of $first]]} {
    lappend overlaps "[$first getName] outside the core"
  }
  foreach second $blocks {
    if {[$first getName] < [$second getName] && [overlap [box_of $first] [box_of $second]]} {
      lappend overlaps "[$first getName] [$second getName]"
    }
  }
}
item [expr {[llength $overlaps] == 0}] macro_overlap "[llength $overlaps] overlaps [lrange $overlaps 0 2]"

if {$design eq "idf_core"} {
  set tile [macros_of fakeram_256x64]
  item [expr {[llength $tile] == 4}] tile_macros "[llength $tile] of 4"
  set off_edge {}
  # Flush with the core's north edge, within the one M4 track that the pin alignment takes
  foreach inst $tile {
    set gap [expr {[$core yMax] - [[$inst getBBox] yMax]}]
    if {$gap < 0 || $gap >= 48} {
      lappend off_edge [$inst getName]
    }
  }
  item [expr {[llength $off_edge] == 0}] tile_north "[llength $off_edge] tile macros off the north core edge [lrange $off_edge 0 3]"
  check_pairs tile $tile
} else {
  # Slots
  set problems {}
  set rows {}
  foreach name {u_core0 u_core1 u_core2 u_core3} orientation {R0 R0 MX MX} row {north north south south} {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      lappend problems "$name missing"
      continue
    }
    set box [$inst getBBox]
    if {[$inst getOrient] ne $orientation} {
      lappend problems "$name [$inst getOrient]"
    }
    set margin [um [expr {$row eq "north" ? [$die yMax] - [$box yMax] : [$box yMin] - [$die yMin]}]]
    if {$margin < 20.0 || $margin > 27.0} {
      lappend problems [format "%s %.1f um from the %s edge" $name $margin $row]
    }
    dict set rows $name $box
  }
  item [expr {[llength $problems] == 0}] slots "R0 north row, MX south row, margins of 20 to 27 um [lrange $problems 0 3]"
  set problems {}
  foreach {west east} {u_core0 u_core1 u_core2 u_core3} {
    if {[dict exists $rows $west] && [dict exists $rows $east]} {
      set channel [um [expr {[[dict get $rows $east] xMin] - [[dict get $rows $west] xMax]}]]
      if {$channel < 0 || $channel > 12.0} {
        lappend problems [format "%s-%s %.2f um" $west $east $channel]
      }
      lappend channels [format "%.2f" $channel]
    }
  }
  item [expr {[llength $problems] == 0}] slot_channel "channels [join $channels {, }] um, at most 12 [join $problems {, }]"

  # Banks in the band between the slot rows
  set banks [macros_of fakeram7_256x256]
  set band_low [[dict get $rows u_core2] yMax]
  set band_high [[dict get $rows u_core0] yMin]
  set outside {}
  foreach inst $banks {
    set box [$inst getBBox]
    if {[$box yMin] < $band_low || [$box yMax] > $band_high} {
      lappend outside [$inst getName]
    }
  }
  item [expr {[llength $banks] == 8 && [llength $outside] == 0}] banks_band \
    "[llength $banks] banks, [llength $outside] outside the band [lrange $outside 0 3]"
  check_pairs bank $banks

  set buffers [macros_of fakeram_256x64]
  set west_limit [[dict get $rows u_core0] xMin]
  set outside {}
  foreach inst $buffers {
    if {[[$inst getBBox] xMax] > $west_limit} {
      lappend outside [$inst getName]
    }
  }
  item [expr {[llength $buffers] == 4 && [llength $outside] == 0}] line_buffers_west \
    "[llength $buffers] line buffers, [llength $outside] east of the west region [lrange $outside 0 3]"
  check_pairs line_buffer $buffers

  # Keep-out, a 24 um box centred at a third of the width and 0.4 of the height
  set size [expr {round(24.0 * $dbu)}]
  set keepout_x [expr {round([$die dx] / 3.0) - $size / 2}]
  set keepout_y [expr {round(0.4 * [$die dy]) - $size / 2}]
  set keepout [list $keepout_x $keepout_y [expr {$keepout_x + $size}] [expr {$keepout_y + $size}]]

  set intruders {}
  foreach inst [$block getInsts] {
    if {[overlap $keepout [box_of $inst]]} {
      lappend intruders [$inst getName]
    }
  }
  item [expr {[llength $intruders] == 0}] keepout_instances "[llength $intruders] instances in the keep-out [lrange $intruders 0 3]"

  set covered {}
  foreach obstruction [$block getObstructions] {
    if {[covers [box_of $obstruction] $keepout]} {
      lappend covered [[[$obstruction getBBox] getTechLayer] getName]
    }
  }
  set missing [lmap layer {M1 M2 M3 M4 M5} {expr {$layer in $covered ? [continue] : $layer}}]
  item [expr {[llength $missing] == 0}] keepout_obstructions "routing obstructions missing on [llength $missing] of M1-M5 [join $missing ,]"

  set blocked 0
  foreach blockage [$block getBlockages] {
    if {![$blockage isSoft] && [covers [box_of $blockage] $keepout]} {
      set blocked 1
    }
  }
  item $blocked keepout_placement "hard placement blockage over the keep-out"

  set shapes {}
  set wire_shapes {}
  set wired 0
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        if {[$wire isVia]} {
          set via [$wire getTechVia]
          if {$via eq "NULL"} {
            set via [$wire getBlockVia]
          }
          set level [[$via getBottomLayer] getRoutingLevel]
        } else {
          set level [[$wire getTechLayer] getRoutingLevel]
        }
        if {$level >= 1 && $level <= 5 && [overlap $keepout [list [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]]} {
          lappend shapes "[$net getName] M$level"
        }
      }
    }
    # The wire's bounding box comes back as a type that Tcl cannot read, so every shape is tested.
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      incr wired
      set path_itr [odb::dbWirePathItr]
      set path [odb::dbWirePath]
      set path_shape [odb::dbWirePathShape]
      $path_itr begin $wire
      while {[$path_itr getNextPath $path]} {
        while {[$path_itr getNextShape $path_shape]} {
          set shape [$path_shape cget -shape]
          if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
              set via [$shape getVia]
            }
            set level [[$via getBottomLayer] getRoutingLevel]
          } else {
            set level [[$shape getTechLayer] getRoutingLevel]
          }
          if {$level >= 1 && $level <= 5 && [overlap $keepout [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]]} {
            lappend wire_shapes "[$net getName] M$level"
          }
        }
      }
    }
  }
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[overlap $keepout [list [$row_box xMin] [$row_box yMin] [$row_box xMax] [$row_box yMax]]]} {
      lappend shapes "row [$row getName]"
    }
  }
  item [expr {[llength $shapes] == 0}] keepout_shapes "[llength $shapes] rows or grid shapes on M1-M5 [lrange $shapes 0 3]"
  item [expr {[llength $wire_shapes] == 0}] keepout_wires \
    "[llength $wire_shapes] routed shapes on M1-M5 of $wired routed nets [lrange $wire_shapes 0 3]"
}

# Scan chains
# SDFH flops have only QN, so a chain may pass inverters and buffers between its stages.
set scan_flops [lmap inst [$block getInsts] {expr {[string match SDF* [[$inst getMaster] getName]] ? $inst : [continue]}}]
if {[llength $scan_flops] == 0} {
  puts "NOTE scan_chains: not stitched yet, no scan flops in the database"
} else {
  # Every scan_in port of the partition starts a chain, and at the top those beyond the slots' own
  set scan_ports [llength [lsearch -all [lmap bterm [$block getBTerms] {$bterm getName}] scan_in*]]
  set expected $scan_ports
  if {$design eq "idf_top"} {
    set slot_master [[ord::get_db] findMaster idf_core]
    set slot_ports [llength [lsearch -all [lmap mterm [$slot_master getMTerms] {$mterm getName}] scan_in*]]
    set expected [expr {$scan_ports - 4 * $slot_ports}]
  }
  set lengths {}
  set broken {}
  foreach bterm [$block getBTerms] {
    if {![string match scan_in* [$bterm getName]]} {
      continue
    }
    set net [$bterm getNet]
    set length 0
    set visited [dict create]
    while {$net ne "NULL"} {
      # The next stage's SI pin may sit behind buffers that repair put on a loaded QN net, so
      # the walk searches the buffer tree below the net and takes the SI pin it finds there.
      set next "NULL"
      set frontier [list $net]
      while {[llength $frontier] > 0 && $next eq "NULL"} {
        set search [lindex $frontier 0]
        set frontier [lrange $frontier 1 end]
        foreach iterm [$search getITerms] {
          if {![$iterm isInputSignal]} {
            continue
          }
          set inst [$iterm getInst]
          set cell [[$inst getMaster] getName]
          if {[string match SDF* $cell] && [[$iterm getMTerm] getName] eq "SI"} {
            incr length
            set next [[$inst findITerm QN] getNet]
            break
          } elseif {[regexp {^(BUF|INV|HB)} $cell] && ![dict exists $visited [$inst getName]]} {
            dict set visited [$inst getName] 1
            foreach output [$inst getITerms] {
              if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                lappend frontier [$output getNet]
              }
            }
          }
        }
      }
      if {$next eq "NULL" || $next eq $net} {
        break
      }
      set net $next
    }
    if {$length > 0} {
      lappend lengths $length
    }
  }
  set longest [expr {[llength $lengths] ? [tcl::mathfunc::max {*}$lengths] : 0}]
  set stitched [tcl::mathop::+ 0 {*}$lengths]
  item [expr {[llength $lengths] >= $expected && $longest <= 1200}] scan_chains \
    "[llength $lengths] chains of at least $expected, longest $longest of at most 1200"
  item [expr {$stitched == [llength $scan_flops]}] scan_stitched "$stitched of [llength $scan_flops] scan flops on a chain"
}

if {$failures} {
  puts "check_floorplan: $failures failed"
  exit 1
}
puts "check_floorplan: all passed"
