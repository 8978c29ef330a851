# Top outline, partition slots, banks, line buffers, keep-out and pins

set tech [ord::get_db_tech]

# Sizes from the views
proc master_size {name} {
  global dbu
  set master [[ord::get_db] findMaster $name]
  return [list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]
}
lassign [master_size idf_core] slot_width slot_height
lassign [master_size fakeram7_256x256] bank_width bank_height
lassign [master_size fakeram_256x64] buffer_width buffer_height

# Outline
# The height takes two slot rows with margins for the tile buses, and the middle band for the
# banks with a routing gap above and below them. A margin carries the tile buses of both slots of
# its row (262 signals each) and the wiring of the margin registers, and narrower margins crowd
# the tracks past the west slots and send nets on long detours round them. The margins are
# therefore 25.9 um on the rows' 4.32 um grid, and the band gaps give up what they gain. About
# 2,300 nets cross the band between bank pairs (the four 256-bit select chains, the writer's
# data, the candidate buses of the east slots and the south slots' tile relays). Over a bank only
# M6 runs across (about 10 tracks a micron after derating), and a gap gives about 40 (M2, M4 and
# M6), so two 31.4 um gaps leave the crossing at about two thirds of its tracks. The band also has
# to be tall enough that the keep-out, centred at 0.4 of the height, clears the south row by 2 um.
# The width is 3:2, unless the slot rows, the east margin and a west region holding the top's
# cells at 50% with the line buffers and one bank pair need more.
set edge_margin 24.0
set slot_channel 10.368
set keepout_size 24.0
set keepout_clearance 2.0
set band_gap 32.0
set band_height [expr {max($bank_height + 2 * $band_gap, \
  ([snap_up $edge_margin 4.32] + $slot_height + $keepout_size / 2 + $keepout_clearance) / 0.4 - 2 * ($edge_margin + $slot_height))}]
set die_height [snap_up [expr {2 * $edge_margin + 2 * $slot_height + $band_height}] 4.32]
set west_area [expr {$cell_area / 0.5 + 4 * $buffer_width * $buffer_height + 2 * $bank_width * $bank_height}]
set west_width [expr {max(150.0, $west_area / $die_height)}]
set die_width [snap_up [expr {max(1.5 * $die_height, \
  $west_width + 2 * $slot_width + $slot_channel + $edge_margin)}] 1.728]
puts [format "Top outline %.3f x %.3f um, west region at least %.1f um" $die_width $die_height $west_width]

set core_margin 1.08
initialize_floorplan -site $site_name \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $platform_dir/openRoad/make_tracks.tcl

# Partition slots
# Slots 0 and 1 form the north row in R0 and slots 2 and 3 the south row in MX, so that every
# gather edge faces the band. Origins stay on the 1.728 x 4.32 um grid of the partition's tracks,
# and the channel between the slots of a row is six steps of that grid.
set east_column [snap_down [expr {$die_width - $edge_margin - $slot_width}] 1.728]
set west_column [snap_down [expr {$east_column - $slot_channel - $slot_width}] 1.728]
set north_row [snap_down [expr {$die_height - $edge_margin - $slot_height}] 4.32]
set south_row [snap_up $edge_margin 4.32]
set slots [list \
  u_core0 $west_column $north_row R0 \
  u_core1 $east_column $north_row R0 \
  u_core2 $west_column $south_row MX \
  u_core3 $east_column $south_row MX]
foreach {name x y orientation} $slots {
  place_block [$block findInst $name] $x $y $orientation
}
set slot_channel [expr {$east_column - $west_column - $slot_width}]
puts [format "Slot channel %.3f um" $slot_channel]

# Repeater regions
# A repeater's nets pull it equally towards both ends, so the placer leaves it anywhere along its
# wire. Regions hold each slot's tile repeaters in the margin beside its tile pins, its candidate
# repeater and configuration registers beside its west pins, and the tile relays on the way to
# the router. Flops are matched by name. A flop that drives a repeater's input takes that input's
# name, so in_data, in_valid and out_ready flops belong to the stage on the other side.
proc pin_box {inst pattern} {
  global dbu
  set box {}
  foreach iterm [$inst getITerms] {
    if {![string match $pattern [[$iterm getMTerm] getName]]} {
      continue
    }
    set rect [$iterm getBBox]
    set pin [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
    if {$box eq {}} {
      set box $pin
    } else {
      set box [list [expr {min([lindex $box 0], [lindex $pin 0])}] [expr {min([lindex $box 1], [lindex $pin 1])}] \
        [expr {max([lindex $box 2], [lindex $pin 2])}] [expr {max([lindex $box 3], [lindex $pin 3])}]]
    }
  }
  return [lmap value $box {expr {double($value) / $dbu}}]
}

proc is_register {inst} {
  return [regexp {^(SDF|DFF|ICG|DHL|DLL|TIE)} [[$inst getMaster] getName]]
}

# The logic cone in front of a region's flops joins the region, level by level, wherever every
# load of a gate is already in it. Left to the placer, a relay's data select may stand at the far
# end of its input wire, and the relay's own select signal then crosses the top twice.
proc absorb_fanin {group members frontier levels} {
  set absorbed 0
  for {set level 0} {$level < $levels && [llength $frontier] > 0} {incr level} {
    set next {}
    foreach inst $frontier {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
          continue
        }
        foreach source [$net getITerms] {
          if {![$source isOutputSignal]} {
            continue
          }
          set driver [$source getInst]
          set name [$driver getName]
          if {[dict exists $members $name] || [[$driver getMaster] isBlock] || [is_register $driver] || \
              [$driver getGroup] ne "NULL"} {
            continue
          }
          set inside 1
          foreach output [$driver getITerms] {
            if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
              continue
            }
            if {[llength [[$output getNet] getBTerms]] > 0} {
              set inside 0
            }
            foreach load [[$output getNet] getITerms] {
              if {[$load isInputSignal] && ![dict exists $members [[$load getInst] getName]]} {
                set inside 0
              }
            }
          }
          if {$inside} {
            $group addInst $driver
            dict set members $name 1
            lappend next $driver
            incr absorbed
          }
        }
      }
    }
    set frontier $next
  }
  return $absorbed
}

# The gates behind a region's flops join it, level by level, wherever every input of a gate is
# driven from the region. The east slots' configuration registers have only QN, and the legalizer
# keeps the inverter behind each of them out of the region unless it joins, which sends the path
# to the partition's cfg_data pin on a long detour.
proc absorb_fanout {group members frontier levels} {
  set absorbed 0
  for {set level 0} {$level < $levels && [llength $frontier] > 0} {incr level} {
    set next {}
    foreach inst $frontier {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {![$iterm isOutputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
          continue
        }
        foreach load [$net getITerms] {
          set gate [$load getInst]
          if {![$load isInputSignal] || [dict exists $members [$gate getName]] || [[$gate getMaster] isBlock] || \
              [is_register $gate] || [$gate getGroup] ne "NULL"} {
            continue
          }
          set inside 1
          foreach input [$gate getITerms] {
            if {![$input isInputSignal] || [$input getNet] eq "NULL"} {
              continue
            }
            foreach source [[$input getNet] getITerms] {
              if {[$source isOutputSignal] && ![dict exists $members [[$source getInst] getName]]} {
                set inside 0
              }
            }
            if {[llength [[$input getNet] getBTerms]] > 0} {
              set inside 0
            }
          }
          if {$inside} {
            $group addInst $gate
            dict set members [$gate getName] 1
            lappend next $gate
            incr absorbed
          }
        }
      }
    }
    set frontier $next
  }
  return $absorbed
}

proc hold_in_region {name box patterns {more_boxes {}} {fanout_levels 0}} {
  global block dbu
  set region [odb::dbRegion_create $block $name]
  foreach each [concat [list $box] $more_boxes] {
    odb::dbBox_create $region {*}[lmap value $each {expr {round($value * $dbu)}}]
  }
  set group [odb::dbGroup_create $region $name]
  set count 0
  set members [dict create]
  set flops {}
  foreach inst [$block getInsts] {
    set inst_name [string map {\\ ""} [$inst getName]]
    set neighbour [expr {[string match {*.in_data\[*} $inst_name] || [string match {*.in_valid$*} $inst_name] || \
      [string match {*.out_ready$*} $inst_name]}]
    foreach pattern $patterns {
      if {[string match $pattern $inst_name] && !($neighbour && [string match {*.\*} $pattern])} {
        $group addInst $inst
        dict set members [$inst getName] 1
        lappend flops $inst
        incr count
        break
      }
    }
  }
  set gates [absorb_fanin $group $members $flops 6]
  set behind [absorb_fanout $group $members $flops $fanout_levels]
  puts [format "Region %-12s %4d flops, %4d gates before and %4d behind them in %.1f %.1f %.1f %.1f" \
    $name $count $gates $behind {*}$box]
  if {$count == 0} {
    error "region $name holds no flop"
  }
}

set tile_depth [expr {$edge_margin - $core_margin - 1.0}]
set tile_reach 30.0
set west_reach 30.0
set west_clearance 5.0
foreach {name x y orientation} $slots slot {0 1 2 3} {
  set inst [$block findInst $name]
  lassign [pin_box $inst tile_*] pin_x0 pin_y0 pin_x1 pin_y1
  if {$orientation eq "R0"} {
    set tile_box [list [expr {$pin_x0 - $tile_reach}] [expr {$pin_y1 + 0.5}] \
      [expr {$pin_x1 + $tile_reach}] [expr {$pin_y1 + $tile_depth}]]
  } else {
    set tile_box [list [expr {$pin_x0 - $tile_reach}] [expr {$pin_y0 - $tile_depth}] \
      [expr {$pin_x1 + $tile_reach}] [expr {$pin_y0 - 0.5}]]
  }
  hold_in_region tile_slot$slot $tile_box [list \
    "g_slot\\\[$slot\\\].u_tile_in_repeater.*" \
    "g_slot\\\[$slot\\\].u_tile_out_repeater.*" \
    "g_slot\\\[$slot\\\].clipped_repeater*" \
    "g_slot\\\[$slot\\\].g_far.u_tile_out_relay.in_data*" \
    "g_slot\\\[$slot\\\].g_far.u_tile_out_relay.in_valid*"]

  # Candidate and configuration pins
  # The east slots' west pins face the slot channel. A region there would hold their candidate
  # stage far from the selector's queue, whose enables the stage's ready drives, so those stages
  # are left to the placer.
  if {$x < $east_column} {
    lassign [pin_box $inst cand_*] pin_x0 pin_y0 pin_x1 pin_y1
    lassign [pin_box $inst cfg_*] cfg_x0 cfg_y0 cfg_x1 cfg_y1
    set pin_y0 [expr {min($pin_y0, $cfg_y0)}]
    set pin_y1 [expr {max($pin_y1, $cfg_y1)}]
    set west_box [list [expr {$x - $west_reach}] [expr {$pin_y0 - $west_clearance}] [expr {$x - 0.5}] \
      [expr {$pin_y1 + $west_clearance}]]
    hold_in_region west_slot$slot $west_box [list \
      "g_slot\\\[$slot\\\].u_cand_repeater.*" \
      "g_slot\\\[$slot\\\].config_*"]
  } else {
    # The east slots' configuration registers stand in the channel beside their cfg pins, clear
    # of the tap halos. The long wire then lies before the registers, on a register-to-register
    # path of a whole cycle, and not after them, where the partition's budget leaves the top 466 ps.
    # Global placement takes the area of every fixed cell of the die (584 um2 of taps and end
    # caps) off each region's area, so a region of the channel beside the pins alone reads as
    # negative utilization. The region is the channel over the slot's height and a box of the
    # margin at its outer end.
    set channel_x0 [expr {$x - $slot_channel + 2.2}]
    set channel_x1 [expr {$x - 2.2}]
    set channel_box [list $channel_x0 [expr {$y + 0.5}] $channel_x1 [expr {$y + $slot_height - 0.5}]]
    if {$orientation eq "R0"} {
      set margin_box [list [expr {$channel_x0 - 18.0}] [expr {$y + $slot_height + 0.5}] \
        [expr {$channel_x1 + 18.0}] [expr {$y + $slot_height + $tile_depth}]]
    } else {
      set margin_box [list [expr {$channel_x0 - 18.0}] [expr {$y - $tile_depth}] \
        [expr {$channel_x1 + 18.0}] [expr {$y - 0.5}]]
    }
    # The ack register stays out, because its input comes from the partition's cfg_ack and beside
    # the pin it needs hold buffers, which the legalizer moves out of the region.
    hold_in_region config_slot$slot $channel_box [list "g_slot\\\[$slot\\\].config_valid*" \
      "g_slot\\\[$slot\\\].config_address*" "g_slot\\\[$slot\\\].config_data*"] [list $margin_box] 1
  }
}

# Relays
# Slot 1's outbound relay sits by the router in the north-east corner of the west region. The
# shared inbound relay and the relays of the south slots sit between the first two bank pairs,
# which splits their wires to the router and to the far slots about evenly.
# Relay regions and pins keep corner_clearance back from the west slots' outer corners, round
# which every net between a margin and the west region turns, since relay flops there crowd the
# detailed route at those corners (layers_idf_top.tcl).
set corner_clearance 25.0
set relay_north [list [expr {$west_column - $corner_clearance - 85.0}] [expr {$die_height - $edge_margin - 20.0}] \
  [expr {$west_column - $corner_clearance}] [expr {$die_height - $core_margin - 0.5}]]
hold_in_region relays_north $relay_north [list "g_slot\\\[1\\\].g_far.*"]

# Router intake below slot 1's outbound relay
# The router's outbound intake and skid registers take slot 0's tiles straight from its tile
# repeaters in the north margin, and the tiles of slots 1 to 3 from their relays. Left to the
# placer they stand at the height of the band, a long way round u_core0's north-west corner from
# slot 0's repeaters, and those paths miss setup while the relays' paths to them have time to
# spare. Here they stand between slot 1's relay and slot 0's candidate region, about 110 um nearer
# slot 0's repeaters, and their input selects join them.
set intake_x1 [expr {$west_column - $west_reach - 5.0}]
set intake_y1 [expr {[lindex $relay_north 1] - 3.0}]
hold_in_region router_intake [list [expr {$intake_x1 - 47.0}] [expr {$intake_y1 - 38.0}] $intake_x1 $intake_y1] \
  [list "u_router.u_outbound.intake_*" "u_router.u_outbound.spare_*"]

# Keep-out for the thermal sensor and process monitor
# No cells, macros or M1 to M5 shapes, supply grid included, enter the 24 um box.
set keepout_x [expr {$die_width / 3.0 - $keepout_size / 2}]
set keepout_y [expr {0.4 * $die_height - $keepout_size / 2}]
set keepout [list $keepout_x $keepout_y [expr {$keepout_x + $keepout_size}] [expr {$keepout_y + $keepout_size}]]
create_blockage -region $keepout
foreach layer {M1 M2 M3 M4 M5} {
  odb::dbObstruction_create $block [$tech findLayer $layer] \
    {*}[lmap value $keepout {expr {round($value * $dbu)}}]
}

# Rows are split around the box, because taps and rails would otherwise be put inside it.
lassign [lmap value $keepout {expr {round($value * $dbu)}}] keepout_x0 keepout_y0 keepout_x1 keepout_y1
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= $keepout_y0 || [$box yMin] >= $keepout_y1 || [$box xMax] <= $keepout_x0 || [$box xMin] >= $keepout_x1} {
    continue
  }
  lassign [$row getOrigin] row_x row_y
  set step [$row getSpacing]
  set left_sites [expr {($keepout_x0 - $row_x) / $step}]
  set right_x [expr {$row_x + (($keepout_x1 - $row_x + $step - 1) / $step) * $step}]
  set right_sites [expr {[$row getSiteCount] - ($right_x - $row_x) / $step}]
  set name [$row getName]
  set site [$row getSite]
  set orientation [$row getOrient]
  odb::dbRow_destroy $row
  if {$left_sites > 0} {
    odb::dbRow_create $block ${name}_west $site $row_x $row_y $orientation HORIZONTAL $left_sites $step
  }
  if {$right_sites > 0} {
    odb::dbRow_create $block ${name}_east $site $right_x $row_y $orientation HORIZONTAL $right_sites $step
  }
}

# Banks
# Four mirrored pairs in the band, pins facing a channel that holds the pair's gather logic.
# One pair stands west of the keep-out and three east of it. A channel takes the two banks' data
# pins and the four slots' select taps, where the slots' select chains meet and the global route
# is most congested, so it is 30 um wide.
set bank_channel 30.0
set pair_width [expr {2 * $bank_width + $bank_channel}]
set band_low [expr {$south_row + $slot_height}]
set band_high $north_row
set bank_y [snap_down [expr {($band_low + $band_high - $bank_height) / 2}] $row_height]
set keepout_gap 6.0
set east_start [expr {$keepout_x + $keepout_size + $keepout_gap}]
set east_end [expr {$die_width - $edge_margin}]
set pair_gap [expr {($east_end - $east_start - 3 * $pair_width) / 3}]
set pair_lefts [list [expr {$keepout_x - $keepout_gap - $pair_width}]]
for {set pair 0} {$pair < 3} {incr pair} {
  lappend pair_lefts [expr {$east_start + $pair_gap / 2 + $pair * ($pair_width + $pair_gap)}]
}
set banks [lsort -dictionary [lmap inst [$block getInsts] \
  {expr {[[$inst getMaster] getName] eq "fakeram7_256x256" ? [$inst getName] : [continue]}}]]
if {[llength $banks] != 8} {
  error "expected 8 fakeram7_256x256 macros, found [llength $banks]"
}
foreach {left_bank right_bank} $banks pair_left $pair_lefts {
  set left_x [snap_down $pair_left $site_width]
  place_block [$block findInst $left_bank] $left_x $bank_y MY
  place_block [$block findInst $right_bank] [expr {$left_x + $bank_width + $bank_channel}] $bank_y R0
}

# Shared inbound relay between the first two bank pairs, above the keep-out
# Cells outside a region may not stay in it, so the region is a strip narrow enough for the
# legalizer to move them out sideways.
set relay_centre [expr {([lindex $pair_lefts 0] + $pair_width + [lindex $pair_lefts 1]) / 2}]
set relay_middle [list [expr {$relay_centre - 12.0}] [expr {$keepout_y + $keepout_size + 2.0}] \
  [expr {$relay_centre + 12.0}] [expr {$north_row - 1.0}]]
hold_in_region relays_middle $relay_middle [list u_tile_in_relay.* \
  "g_slot\\\[0\\\].u_tile_in_repeater.in_data*" "g_slot\\\[2\\\].u_tile_in_repeater.in_data*" \
  "g_slot\\\[?\\\].u_tile_in_repeater.in_valid*"]

# Data registers of the shared inbound relay for the east slots
# Each stands in the margin of its row's west slot, west of that slot's tile region, which
# splits the way from the shared relay to the east slot's tile repeaters (about 520 um) into two
# cycles. The region spans the margin from the slot's west edge, since a narrow strip reads as
# overfull once global placement takes the fixed cells' area off it.
lassign [pin_box [$block findInst u_core0] tile_*] pin_x0 pin_y0 pin_x1 pin_y1
set relay_in_x0 [expr {$west_column + $corner_clearance / 2}]
set relay_in_x1 [expr {$pin_x0 - $tile_reach - 2.0}]
if {$relay_in_x1 - $relay_in_x0 < 60.0} {
  error "no room for the inbound data registers between slot 0's west edge and its tile region"
}
hold_in_region relays_in1 [list $relay_in_x0 [expr {$pin_y1 + 0.5}] $relay_in_x1 [expr {$pin_y1 + $tile_depth}]] \
  [list "g_slot\\\[1\\\].u_tile_in_repeater.in_data*"]
lassign [pin_box [$block findInst u_core2] tile_*] pin_x0 pin_y0 pin_x1 pin_y1
hold_in_region relays_in3 [list $relay_in_x0 [expr {$pin_y0 - $tile_depth}] $relay_in_x1 [expr {$pin_y0 - 0.5}]] \
  [list "g_slot\\\[3\\\].u_tile_in_repeater.in_data*"]

# Outbound relays of the south slots, west of slot 2
# Their tiles run west along the south margin and then north through the west region to the
# router, and each relay stands near the middle of that way. The strip keeps clear of slot 2's
# candidate repeaters.
set south_relay_x0 [expr {$west_column - $west_reach - 35.0}]
set south_relay_x1 [expr {$west_column - $west_reach - 5.0}]
hold_in_region relays_south3 [list $south_relay_x0 [expr {$south_row + 10.0}] $south_relay_x1 [expr {$south_row + 60.0}]] \
  [list "g_slot\\\[3\\\].g_far.*"]
hold_in_region relays_south2 [list $south_relay_x0 [expr {$south_row + 80.0}] $south_relay_x1 [expr {$south_row + 130.0}]] \
  [list "g_slot\\\[2\\\].g_far.*"]

# Line buffers
# Two mirrored pairs stacked at the west edge, beside the pixel pins and the selector.
set buffer_channel 14.0
set buffers [lsort -dictionary [lmap inst [$block getInsts] \
  {expr {[[$inst getMaster] getName] eq "fakeram_256x64" ? [$inst getName] : [continue]}}]]
if {[llength $buffers] != 4} {
  error "expected 4 fakeram_256x64 macros, found [llength $buffers]"
}
set buffer_x [expr {$core_margin + 10.0}]
set buffer_rows [list \
  [snap_down [expr {$die_height / 2 + 2.0}] $row_height] \
  [snap_down [expr {$die_height / 2 - 2.0 - $buffer_height}] $row_height]]
foreach {left_buffer right_buffer} $buffers buffer_y $buffer_rows {
  set left_x [snap_down $buffer_x $site_width]
  place_block [$block findInst $left_buffer] $left_x $buffer_y MY
  place_block [$block findInst $right_buffer] [expr {$left_x + $buffer_width + $buffer_channel}] $buffer_y R0
}

# Pins
# Pixel streams enter west by the line buffers and DMA streams north above the router's corner.
# Every scan chain leaves the south edge. A slot's scan pins are on its west side, so the chains of
# each column stand just west of it, the south slot's nearest and the north slot's 30 um further
# west. The top's own chains and test controls stand further west, and the clock and reset in the
# middle.
set pixel_low [expr {$die_height / 2 - 60}]
set pixel_high [expr {$die_height / 2 + 60}]
set dma_high [expr {$west_column - $corner_clearance}]
set middle [expr {$die_width / 2}]
set_io_pin_constraint -pin_names [get_ports {pix_*}] -region left:$pixel_low-$pixel_high
set_io_pin_constraint -pin_names [get_ports {dma_*}] -region top:0-$dma_high
set slot_chains [llength [lsearch -all [lmap mterm [[[ord::get_db] findMaster idf_core] getMTerms] {$mterm getName}] scan_in*]]
set top_chains [llength [get_ports scan_in*]]
foreach slot {0 1 2 3} column [list $west_column $east_column $west_column $east_column] {
  set chains {}
  for {set chain [expr {$slot_chains * $slot}]} {$chain < $slot_chains * ($slot + 1)} {incr chain} {
    lappend chains scan_in\[$chain\] scan_out\[$chain\]
  }
  if {$slot < 2} {
    set_io_pin_constraint -pin_names [get_ports $chains] -region bottom:[expr {$column - 55}]-[expr {$column - 26}]
  } else {
    set_io_pin_constraint -pin_names [get_ports $chains] -region bottom:[expr {$column - 25}]-[expr {$column + 5}]
  }
}
set own_chains {scan_en test_mode}
for {set chain [expr {4 * $slot_chains}]} {$chain < $top_chains} {incr chain} {
  lappend own_chains scan_in\[$chain\] scan_out\[$chain\]
}
set_io_pin_constraint -pin_names [get_ports $own_chains] -region bottom:0-[expr {$west_column - 70}]
set_io_pin_constraint -pin_names [get_ports {clk rst_n}] \
  -region bottom:[expr {$middle - 4}]-[expr {$middle + 4}]

# Tie cells
# Synthesis leaves one tie cell for every constant, which would feed pins of all four slots
# across the die. Each load gets its own tie, placed beside it.
repair_tie_fanout -separation 1.0 [lindex $tie_low 0]/[lindex $tie_low 1]
repair_tie_fanout -separation 1.0 [lindex $tie_high 0]/[lindex $tie_high 1]

source [file dirname [info script]]/layers_idf_top.tcl
