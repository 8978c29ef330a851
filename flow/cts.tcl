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

# Clock buffers
# The top's tree spans 700 um and takes about 870 ps at SS in RVT. The port budgets count from the
# registers' mean late arrival, and under the 5% derates a capturing port register sees its clock
# about 100 ps before that, so the top's tree is built of LVT buffers, which cut its delay.
set clock_vt [expr {$design eq "idf_top" ? "L" : "R"}]
set clock_buffers [lmap name $clock_buffers {regsub {_R$} $name _$clock_vt}]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# SRAM clock pins off the tree
# The tree builder would give the SRAMs a tree of their own, clocked far from the registers that
# they exchange data with. Their clock pins are taken off here and joined to the register tree
# afterwards.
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

# Partition clock pins off the tree too
# The tree builder would give the four partitions one unbuffered leaf net across the top, which
# arrives far later on the global routes than on its estimate. Each partition is fed later by a
# buffered branch of its own.
set held_slots {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "idf_core"} {
    set iterm [$inst findITerm clk]
    lappend held_slots $iterm
    $iterm disconnect
  }
}

# Margin registers off the tree
# The tile repeaters stand in the margins behind the partitions, and the tree builder would feed
# them across the partitions, far later than the band's registers. Each margin gets a tree of its
# own below.
# The inbound relay's data registers for the east slots stand in the margins of slots 0 and 2
# and join those margins' trees, since the register tree clocks them well after the margins that
# they feed.
set margin_of [dict create relays_in1 tile_slot0 relays_in3 tile_slot2]
set held_margins [dict create]
set margin_regions {}
set clock_port_net [[$block findBTerm clk] getNet]
foreach region [$block getRegions] {
  set name [$region getName]
  if {[string match tile_slot* $name]} {
    set margin $name
  } elseif {[dict exists $margin_of $name]} {
    set margin [dict get $margin_of $name]
  } else {
    continue
  }
  lappend margin_regions $name
  set sinks {}
  foreach inst [[$block findGroup $name] getInsts] {
    set iterm [$inst findITerm CLK]
    if {$iterm eq "NULL" || [$iterm getNet] ne $clock_port_net} {
      continue
    }
    lappend sinks $iterm
    $iterm disconnect
  }
  dict lappend held_margins $margin {*}$sinks
}
puts "Margin registers held off the tree: [join [lmap {name sinks} $held_margins {list $name [llength $sinks]}]]"

# Leaf clusters span at most 20 um, less than a 256x64 macro's 16.7 um width plus the flops on
# either side, so that no cluster takes flops across a macro, whose wire over it would give them
# more clock slew at TT than the specification's 60 ps.
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_$clock_vt -buf_list $clock_buffers \
  -sink_clustering_enable -sink_clustering_size 24 -sink_clustering_max_diameter 20 \
  -repair_clock_nets -dont_use_dummy_load

# Buffer at the clock port
# The tree's roots stand near the middle of their sinks, so the port would drive a long wire, which
# loads the partition's clock pin and slows the top's clock edge there. A buffer beside the port
# takes the wire.
set clock_port [$block findBTerm clk]
set port_net [$clock_port getNet]
set port_box [$clock_port getBBox]
set core_box [$block getCoreArea]
set port_buffer_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_$clock_vt]
set port_x [expr {min(max(([$port_box xMin] + [$port_box xMax]) / 2, [$core_box xMin]), \
  [$core_box xMax] - [$port_buffer_master getWidth])}]
set port_y [expr {min(max(([$port_box yMin] + [$port_box yMax]) / 2, [$core_box yMin]), \
  [$core_box yMax] - [$port_buffer_master getHeight])}]
set port_buffer [odb::dbInst_create $block $port_buffer_master clkbuf_port]
set root_net [odb::dbNet_create $block clknet_port]
$root_net setSigType CLOCK
foreach iterm [$port_net getITerms] {
  $iterm disconnect
  $iterm connect $root_net
}
[$port_buffer findITerm A] connect $port_net
[$port_buffer findITerm Y] connect $root_net
$port_buffer setLocation $port_x $port_y
$port_buffer setPlacementStatus PLACED
puts [format "Clock port buffer at %.1f %.1f um" [expr {double($port_x) / $dbu}] [expr {double($port_y) / $dbu}]]

# Partition clock branches
# A partition's registers should see the clock at the mean arrival of the top's registers, so
# its pin is fed at that mean less the partition's own insertion delay (the mean of the slow
# view's min and max clock tree paths). The branch starts at the output of the register tree's
# buffer whose arrival, plus the branch's delay, comes nearest that time. The far slots lie up to
# 750 um from the clock port, so a branch takes a buffer every 90 um at most, which the tree's
# layers (M4 to M7) carry within the clock slew limit. A branch stage is taken as 27 ps plus
# 0.0042 ps for each um squared of its segment, as read on sign-off's extraction (26.9 ps for
# 21 um, 57 ps for 88 um). An early tap may take more buffers than the distance needs.
if {[llength $held_slots] > 0} {
  set branch_buffer [[ord::get_db] findMaster BUFx12_ASAP7_75t_$clock_vt]
  set stage_ps 27.0
  set segment_ps_um2 0.0042
  set stage_um 90.0

  # Stages for a branch of the given length from a tap, nearest the wanted arrival
  proc branch_stages {arrival distance wanted} {
    global stage_ps segment_ps_um2 stage_um buffer_cost_ps
    set first [expr {max(1, int(ceil($distance / $stage_um)))}]
    set best_stages $first
    set best_miss 1e30
    for {set stages $first} {$stages <= $first + 40} {incr stages} {
      set estimate [expr {$arrival + $stages * ($stage_ps + $segment_ps_um2 * ($distance / $stages) ** 2)}]
      set miss [expr {abs($estimate - $wanted) + $buffer_cost_ps * $stages}]
      if {$miss < $best_miss} {
        set best_stages $stages
        set best_miss $miss
      }
    }
    set estimate [expr {$arrival + $best_stages * ($stage_ps + $segment_ps_um2 * ($distance / $best_stages) ** 2)}]
    return [list $best_stages $estimate $best_miss]
  }

  # Each buffer that the branch does not share with the registers' paths adds 3 ps of derate
  # pessimism (5% of 30 ps, late and early), so a choice is costed at that much a buffer.
  set buffer_cost_ps 3.0
  set slot_boxes [lmap iterm $held_slots {[$iterm getInst] getBBox}]

  # A branch runs across at its tap's height and then up or down beside the slot's west edge, so
  # a tap serves only where the run across passes no partition.
  proc clear_run {x y to_x} {
    global slot_boxes dbu
    foreach box $slot_boxes {
      if {$y > [$box yMin] - 2 * $dbu && $y < [$box yMax] + 2 * $dbu &&
          min($x, $to_x) < [$box xMax] + 2 * $dbu && max($x, $to_x) > [$box xMin] - 2 * $dbu} {
        return 0
      }
    }
    return 1
  }

  set view [lindex $::env(BLOCK_LIBS) 0]
  set text [exec cat $view]
  if {![regexp {min_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"} $text -> insertion_min] || \
      ![regexp {max_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"} $text -> insertion_max]} {
    error "no clock tree path in $view"
  }

  # The registers' mean arrival, the partition pins' target and the taps with their arrivals
  # The tree is legalized first, since legalization can move its buffers by up to 87 um and their
  # arrivals by about 70 ps.
  proc measure_tree {} {
    global max_displacement mean_arrival target taps port_taps port_buffer block insertion_min insertion_max
    global root_delays
    detailed_placement -max_displacement $max_displacement
    set_propagated_clock [all_clocks]
    estimate_parasitics -placement

    set arrivals {}
    # A held margin register has no clock yet, and reads an arrival of zero.
    foreach pin [get_pins -hierarchical */CLK] {
      set arrival [get_property $pin arrival_max_rise]
      if {[string is double -strict $arrival] && $arrival > 0 && $arrival < 1e6} {
        lappend arrivals $arrival
      }
    }
    if {[llength $arrivals] == 0} {
      error "no register clock arrival found"
    }
    set mean_arrival [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    set target [expr {$mean_arrival - ($insertion_min + $insertion_max) / 2.0}]
    puts [format "Partition clock pins: register mean %.1f ps, insertion %.1f to %.1f ps, target %.1f ps" \
      $mean_arrival $insertion_min $insertion_max $target]

    set taps {}
    foreach inst [$block getInsts] {
      if {![string match clkbuf_* [$inst getName]] || ![string match BUF* [[$inst getMaster] getName]]} {
        continue
      }
      set output [$inst findITerm Y]
      if {[$output getNet] eq "NULL" || [[$output getNet] getSigType] ne "CLOCK"} {
        continue
      }
      set arrival [get_property [get_pins [$inst getName]/Y] arrival_max_rise]
      if {[string is double -strict $arrival] && abs($arrival) < 1e6} {
        lassign [$inst getLocation] x y
        lappend taps [list $inst $x $y $arrival]
      }
    }

    # Branches start at the port buffer or at the end of the register tree's root delay (below)
    # where they can. The register tree's upper buffers read 80 to 93 ps later on sign-off's
    # extraction than here, because the repair after the tree buffers the long root net to them.
    # A branch that shares the root delay with the registers shares its corners too. A long chain
    # of buffers from the port buffer alone gains more at FF than the register tree, whose paths
    # run more through wire, and its registers then miss hold against their neighbours.
    set port_taps {}
    foreach tap $taps {
      set name [[lindex $tap 0] getName]
      if {[lindex $tap 0] eq $port_buffer || $name eq "clkbuf_root_delay_[expr {$root_delays - 1}]"} {
        lappend port_taps $tap
      }
    }
  }

  # The earliest that a branch from the port buffer brings each partition's pin
  proc earliest_branch {} {
    global held_slots dbu branch_buffer port_taps
    set latest 0
    foreach iterm $held_slots {
      set inst [$iterm getInst]
      set pin_box [$iterm getBBox]
      set pin_x [expr {[[$inst getBBox] xMin] - 2 * $dbu - [$branch_buffer getWidth]}]
      set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
      set earliest 1e30
      foreach tap $port_taps {
        lassign $tap tap_inst x y arrival
        if {![clear_run $x $y $pin_x]} {
          continue
        }
        set distance [expr {double(abs($x - $pin_x) + abs($y - $pin_y)) / $dbu}]
        set earliest [expr {min($earliest, [lindex [branch_stages $arrival $distance 0] 1])}]
      }
      set latest [expr {max($latest, $earliest)}]
    }
    return $latest
  }

  # Delay at the register tree's root
  # The north partitions' pins lie about 500 um from the clock port at the south edge, and a
  # branch of BUFx12 stages from the port buffer reaches them well after their target, so their
  # registers would be clocked after the top's. The port budgets count from the registers' mean
  # arrival (at_mean_arrival), so the register tree starts later instead. Delay buffers between
  # the port buffer and the register tree's root bring the mean to the latest partition's pin
  # plus the partition's insertion. The margin trees and the other partitions' branches then aim
  # at the later mean.
  set root_delays 0
  measure_tree
  set delay_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_$clock_vt]
  for {set round 0} {$round < 3} {incr round} {
    set latest [earliest_branch]
    set late [expr {$latest - $target}]
    puts [format "Latest partition pin at %.1f ps at the earliest, %.1f ps after the target" $latest $late]
    if {$late <= 10} {
      break
    }
    set count [expr {int(ceil($late / $stage_ps))}]
    set loads {}
    foreach iterm [$root_net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    lassign [$port_buffer getLocation] x y
    set feed $root_net
    for {set stage 0} {$stage < $count} {incr stage} {
      set buffer [odb::dbInst_create $block $delay_master "clkbuf_root_delay_$root_delays"]
      set net [odb::dbNet_create $block "clknet_root_delay_$root_delays"]
      $net setSigType CLOCK
      [$buffer findITerm A] connect $feed
      [$buffer findITerm Y] connect $net
      $buffer setLocation [expr {$x + ($root_delays + 1) * [$delay_master getWidth]}] $y
      $buffer setPlacementStatus PLACED
      set feed $net
      incr root_delays
    }
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $feed
    }
    puts "Register tree root: $count delay buffers more, $root_delays in all"
    measure_tree
  }

  foreach iterm $held_slots {
    set inst [$iterm getInst]
    set name [$inst getName]
    set pin_box [$iterm getBBox]
    set pin_x [expr {[[$inst getBBox] xMin] - 2 * $dbu - [$branch_buffer getWidth]}]
    set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    set best {}
    set best_error 0
    foreach candidates [list $port_taps $taps] {
      foreach tap $candidates {
        lassign $tap tap_inst x y arrival
        if {![clear_run $x $y $pin_x]} {
          continue
        }
        set distance [expr {double(abs($x - $pin_x) + abs($y - $pin_y)) / $dbu}]
        lassign [branch_stages $arrival $distance $target] stages estimate miss
        if {$best eq {} || $miss < $best_error} {
          set best [list $tap_inst $x $y $stages $estimate]
          set best_error $miss
        }
      }
      if {$best ne {}} {
        break
      }
    }
    if {$best eq {}} {
      error "no tap for the clock branch of $name"
    }
    lassign $best tap_inst tap_x tap_y stages estimate
    set feed [[$tap_inst findITerm Y] getNet]
    set across [expr {abs($pin_x - $tap_x)}]
    set length [expr {$across + abs($pin_y - $tap_y)}]
    for {set stage 1} {$stage <= $stages} {incr stage} {
      set along [expr {double($length) * $stage / $stages}]
      if {$along <= $across} {
        set x [expr {round($tap_x + ($pin_x > $tap_x ? $along : -$along))}]
        set y $tap_y
      } else {
        set x $pin_x
        set y [expr {round($tap_y + ($pin_y > $tap_y ? $along - $across : $across - $along))}]
      }
      set buffer [odb::dbInst_create $block $branch_buffer "clkbuf_${name}_$stage"]
      set net [odb::dbNet_create $block "clknet_${name}_$stage"]
      $net setSigType CLOCK
      [$buffer findITerm A] connect $feed
      [$buffer findITerm Y] connect $net
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      set feed $net
    }
    $iterm connect $feed
    puts [format "Clock pin %s/clk: %d buffers from %s (%.1f ps), estimate %.1f ps" $name $stages \
      [$tap_inst getName] [lindex [lsearch -inline -index 0 $taps $tap_inst] 3] $estimate]
  }
}

# Margin trees
# Leaves of at most 24 registers within 20 um along the margin, mid buffers each serving up to six
# leaves, and a root in the margin that ends a branch from the register tree. The branch runs
# beside the slot's west edge and then along the margin from the tap whose arrival brings the
# registers nearest the mean. The mid and leaf levels are costed at 90 ps together.
proc clock_buffer {master name x y feed} {
  global block margin_boxes
  set buffer [odb::dbInst_create $block $master clkbuf_$name]
  set net [odb::dbNet_create $block clknet_$name]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $net
  $buffer setLocation [expr {round($x)}] [expr {round($y)}]
  $buffer setPlacementStatus PLACED

  # A buffer inside a margin region joins it, since the legalizer keeps other cells out.
  foreach {region box} $margin_boxes {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
      [$block findGroup $region] addInst $buffer
      break
    }
  }
  return $net
}

proc centre {points} {
  set count [llength $points]
  set x [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / double($count)}]
  set y [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / double($count)}]
  return [list $x $y]
}

set margin_boxes {}
foreach region $margin_regions {
  set box [lindex [[$block findRegion $region] getBoundaries] 0]
  lappend margin_boxes $region [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set levels_ps 90.0
set leaf_master [[ord::get_db] findMaster BUFx8_ASAP7_75t_$clock_vt]
set trunk_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_$clock_vt]
dict for {region sinks} $held_margins {
  if {[llength $sinks] == 0} {
    continue
  }
  set slot [string range $region [string length tile_slot] end]
  set slot_inst [$block findInst u_core$slot]
  if {$slot_inst eq "NULL"} {
    error "no partition for margin $region"
  }

  # Leaf clusters in order along the margin
  set placed {}
  foreach iterm $sinks {
    set box [[$iterm getInst] getBBox]
    lappend placed [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $iterm]
  }
  set placed [lsort -integer -index 0 $placed]
  set clusters {}
  set cluster {}
  foreach sink $placed {
    if {[llength $cluster] == 24 || ([llength $cluster] > 0 && [lindex $sink 0] - [lindex $cluster 0 0] > 20 * $dbu)} {
      lappend clusters $cluster
      set cluster {}
    }
    lappend cluster $sink
  }
  lappend clusters $cluster
  set mids [expr {int(ceil([llength $clusters] / 6.0))}]
  set per_mid [expr {int(ceil([llength $clusters] / double($mids)))}]
  set mid_groups {}
  for {set index 0} {$index < [llength $clusters]} {incr index $per_mid} {
    lappend mid_groups [lrange $clusters $index [expr {$index + $per_mid - 1}]]
  }
  set mid_points [lmap group $mid_groups {centre [lmap cluster $group {centre $cluster}]}]
  lassign [centre $mid_points] root_x root_y

  # Branch from the tap to the root
  set side_x [expr {[[$slot_inst getBBox] xMin] - 2 * $dbu - [$trunk_master getWidth]}]
  set best {}
  set best_error 0
  foreach candidates [list $port_taps $taps] {
    foreach tap $candidates {
      lassign $tap tap_inst x y arrival
      if {![clear_run $x $y $side_x]} {
        continue
      }
      set distance [expr {double(abs($x - $side_x) + abs($y - $root_y) + abs($root_x - $side_x)) / $dbu}]
      lassign [branch_stages [expr {$arrival + $levels_ps}] $distance $mean_arrival] stages estimate miss
      if {$best eq {} || $miss < $best_error} {
        set best [list $tap_inst $x $y $stages $estimate $arrival]
        set best_error $miss
      }
    }
    if {$best ne {}} {
      break
    }
  }
  if {$best eq {}} {
    error "no tap for the clock branch of $region"
  }
  lassign $best tap_inst tap_x tap_y stages estimate tap_arrival
  set corners [list [list $tap_x $tap_y] [list $side_x $tap_y] [list $side_x $root_y] [list $root_x $root_y]]
  set length 0
  foreach from [lrange $corners 0 end-1] to [lrange $corners 1 end] {
    set length [expr {$length + abs([lindex $to 0] - [lindex $from 0]) + abs([lindex $to 1] - [lindex $from 1])}]
  }
  set feed [[$tap_inst findITerm Y] getNet]
  for {set stage 1} {$stage <= $stages} {incr stage} {
    set along [expr {double($length) * $stage / $stages}]
    foreach from [lrange $corners 0 end-1] to [lrange $corners 1 end] {
      lassign $from x0 y0
      lassign $to x1 y1
      set span [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
      if {$along <= $span || $to eq [lindex $corners end]} {
        set fraction [expr {$span == 0 ? 1.0 : min(1.0, $along / $span)}]
        set x [expr {$x0 + ($x1 - $x0) * $fraction}]
        set y [expr {$y0 + ($y1 - $y0) * $fraction}]
        break
      }
      set along [expr {$along - $span}]
    }
    set feed [clock_buffer $trunk_master ${region}_branch_$stage $x $y $feed]
  }

  # Mid buffers and leaves
  set leaves 0
  set mid 0
  foreach group $mid_groups point $mid_points {
    set mid_net [clock_buffer $trunk_master ${region}_mid_$mid {*}$point $feed]
    incr mid
    foreach cluster $group {
      set leaf_net [clock_buffer $leaf_master ${region}_leaf_$leaves {*}[centre $cluster] $mid_net]
      foreach sink $cluster {
        [lindex $sink 2] connect $leaf_net
      }
      incr leaves
    }
  }
  puts [format "Margin %s: %d registers on %d leaves and %d mid buffers, %d branch buffers from %s (%.1f ps), estimate %.1f ps against %.1f" \
    $region [llength $sinks] $leaves [llength $mid_groups] $stages [$tap_inst getName] $tap_arrival $estimate $mean_arrival]
}

# SRAM clock pins onto the register tree
# Each SRAM gets a clock buffer of its own beside its clock pin, fed from the net that feeds the
# nearest leaf buffer of the register tree, so that it is clocked with the registers. A pin hung
# straight on a leaf net is clocked late and slows that leaf's registers too. A BUFx12 drives the
# 25 fF clock pin in about 50 ps at the slow corner, like a leaf buffer.
set leaf_buffers {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver "NULL"
  set registers 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } elseif {[regexp {^(SDF|DFF)} [[[$iterm getInst] getMaster] getName]]} {
      incr registers
    }
  }
  if {$driver ne "NULL" && $registers > 0 && [string match BUF* [[$driver getMaster] getName]]} {
    lappend leaf_buffers $driver
  }
}
if {[llength $held_pins] > 0 && [llength $leaf_buffers] == 0} {
  error "no leaf buffer of the register tree found"
}
set macro_buffer_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_$clock_vt]
set index 0
foreach entry $held_pins {
  lassign $entry iterm root_net
  set box [$iterm getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best ""
  set best_distance 0
  foreach buffer $leaf_buffers {
    lassign [$buffer getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $buffer
      set best_distance $distance
    }
  }
  set feed [[$best findITerm A] getNet]

  # The new buffer stands 2 um outside the macro edge nearest to the pin.
  set macro_box [[$iterm getInst] getBBox]
  set step [expr {2 * $dbu}]
  set gaps [list [expr {$pin_x - [$macro_box xMin]}] [expr {[$macro_box xMax] - $pin_x}] \
    [expr {$pin_y - [$macro_box yMin]}] [expr {[$macro_box yMax] - $pin_y}]]
  set side [lsearch -exact $gaps [tcl::mathfunc::min {*}$gaps]]
  set x [lindex [list [expr {[$macro_box xMin] - $step - [$macro_buffer_master getWidth]}] \
    [expr {[$macro_box xMax] + $step}] $pin_x $pin_x] $side]
  set y [lindex [list $pin_y $pin_y [expr {[$macro_box yMin] - $step - [$macro_buffer_master getHeight]}] \
    [expr {[$macro_box yMax] + $step}]] $side]

  set buffer [odb::dbInst_create $block $macro_buffer_master "clkbuf_macro_$index"]
  set net [odb::dbNet_create $block "clknet_macro_$index"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  incr index
  puts [format "Clock pin %s/clk on its own buffer fed from %s, %.1f um from leaf buffer %s" \
    [[$iterm getInst] getName] [$feed getName] [expr {double($best_distance) / $dbu}] [$best getName]]
}
global_connect

# Long leaves split
# The tree builder's sink clustering does not hold its diameter limit on every net, and a long
# leaf gives its far registers more clock slew at TT than the specification's 60 ps. A leaf (a
# buffer that drives register clock pins only) whose registers' pins span more than 40 um in x
# plus y is cut along its longer side into groups that span at most 24 um each. The driver keeps
# the first group and a buffer of its own kind, fed from the driver's input net, takes each other
# group, so every register keeps its depth in the tree. Each buffer stands on the register of its
# group nearest the group's centre, and the legalization below puts it on a site.
set split_span_um 40.0
set split_group_um 24.0
set split_index 0
set split_leaves {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [llength [$net getBTerms]] > 0} {
    continue
  }
  set driver "NULL"
  set sinks {}
  set leaf 1
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
      continue
    }
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock] || [[$iterm getMTerm] getName] ne "CLK" || ![$master isSequential] || \
      [string match ICG* [$master getName]]} {
      set leaf 0
      break
    }
    set box [$iterm getBBox]
    lappend sinks [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  if {!$leaf || $driver eq "NULL" || [llength $sinks] < 2 || ![string match BUF* [[$driver getMaster] getName]]} {
    continue
  }
  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  set width [expr {double([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) / $dbu}]
  set height [expr {double([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / $dbu}]
  if {$width + $height <= $split_span_um} {
    continue
  }
  set axis [expr {$width >= $height ? 1 : 2}]
  set groups {}
  set group {}
  set start 0
  foreach sink [lsort -integer -index $axis $sinks] {
    set coordinate [lindex $sink $axis]
    if {[llength $group] > 0 && double($coordinate - $start) / $dbu > $split_group_um} {
      lappend groups $group
      set group {}
    }
    if {[llength $group] == 0} {
      set start $coordinate
    }
    lappend group $sink
  }
  lappend groups $group
  set master [$driver getMaster]
  set feed [[$driver findITerm A] getNet]
  set first 1
  foreach group $groups {
    if {$first} {
      set buffer $driver
      set first 0
    } else {
      set buffer [odb::dbInst_create $block $master "clkbuf_split_$split_index"]
      set split_net [odb::dbNet_create $block "clknet_split_$split_index"]
      $split_net setSigType CLOCK
      [$buffer findITerm A] connect $feed
      [$buffer findITerm Y] connect $split_net
      foreach sink $group {
        set iterm [lindex $sink 0]
        $iterm disconnect
        $iterm connect $split_net
      }
      incr split_index
    }
    set center_x [expr {double([tcl::mathop::+ {*}[lmap sink $group {lindex $sink 1}]]) / [llength $group]}]
    set center_y [expr {double([tcl::mathop::+ {*}[lmap sink $group {lindex $sink 2}]]) / [llength $group]}]
    set nearest [lindex [lsort -real -index 0 [lmap sink $group {list \
      [expr {abs([lindex $sink 1] - $center_x) + abs([lindex $sink 2] - $center_y)}] [lindex $sink 0]}]] 0 1]
    lassign [[$nearest getInst] getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
  }
  lappend split_leaves [format "%s: %d registers over %.1f x %.1f um in %d groups (%s)" [$driver getName] \
    [llength $sinks] $width $height [llength $groups] [join [lmap group $groups {llength $group}] +]]
}
puts "Long leaves split: [llength $split_leaves], [expr {$split_index}] buffers added"
foreach line $split_leaves {
  puts "  $line"
}

# Leaf buffers beside their registers
# The tree builder puts the buffers of a small tree, such as a clock gate's, at the points of its
# H-tree, and a buffer there may stand across a macro from the registers that it drives, whose
# wire round the macro then gives them more clock slew at TT than the specification's 60 ps. A
# leaf buffer of the tree builder (its name is clkbuf_ and two numbers) that stands more than
# 10 um from the centre of its registers moves to that centre, unless the centre lies on a macro.
# Its input net, whose loads are buffers only, takes the distance on the tree's layers. The
# legalization below puts it on a site.
set leaf_move_um 10.0
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macro_boxes [$inst getBBox]
  }
}
set moved_leaves {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver "NULL"
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  set leaf 1
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
      continue
    }
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock] || [[$iterm getMTerm] getName] ne "CLK" || [string match ICG* [$master getName]]} {
      set leaf 0
      break
    }
    set box [$iterm getBBox]
    set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
    set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
    incr count
  }
  if {!$leaf || $count == 0 || $driver eq "NULL" || [llength [$net getBTerms]] > 0 || \
    ![regexp {^clkbuf_[0-9]+_[0-9]+_} [$driver getName]]} {
    continue
  }
  set master [$driver getMaster]
  set center_x [expr {$sum_x / $count}]
  set center_y [expr {$sum_y / $count}]
  set box [$driver getBBox]
  set distance [expr {(abs(([$box xMin] + [$box xMax]) / 2.0 - $center_x) + \
    abs(([$box yMin] + [$box yMax]) / 2.0 - $center_y)) / $dbu}]
  if {$distance <= $leaf_move_um} {
    continue
  }
  set on_macro 0
  foreach macro $macro_boxes {
    if {$center_x > [$macro xMin] && $center_x < [$macro xMax] && $center_y > [$macro yMin] && \
      $center_y < [$macro yMax]} {
      set on_macro 1
      break
    }
  }
  if {$on_macro} {
    continue
  }
  $driver setLocation [expr {int($center_x - [$master getWidth] / 2)}] \
    [expr {int($center_y - [$master getHeight] / 2)}]
  $driver setPlacementStatus PLACED
  lappend moved_leaves [format "%s %.1f um" [$driver getName] $distance]
}
puts "Leaf buffers moved to their registers: [llength $moved_leaves]"
foreach line $moved_leaves {
  puts "  $line"
}

# Legalization of the tree buffers
set_propagated_clock [all_clocks]
detailed_placement -max_displacement $max_displacement
check_placement -verbose
estimate_parasitics -placement

# Port registers at the mean arrival
# The port budgets count from the registers' mean arrival, so a leaf buffer that clocks a port
# register more than 15 ps before it gets a delay buffer ahead of it for each 30 ps. Port
# registers more than 30 ps after the mean move to a leaf buffer of their own, fed from the net
# that feeds a nearby leaf whose registers are clocked nearest the mean. The reset, the scan
# enable and the test mode reach every register through logic, so they are not traced as paths.
# The reset's port registers are the registers whose data pin the reset net reaches through
# buffers alone.
if {$design eq "idf_top"} {
  set register_arrivals [dict create]
  set db_arrivals [dict create]
  foreach pin [get_pins -hierarchical */CLK] {
    set arrival [get_property $pin arrival_max_rise]
    if {[string is double -strict $arrival] && $arrival > 0 && $arrival < 1e6} {
      set cell [get_cells -of_objects $pin]
      dict set register_arrivals [get_full_name $cell] $arrival
      dict set db_arrivals [[sta::sta_to_db_inst $cell] getName] $arrival
    }
  }
  set arrivals [dict values $register_arrivals]
  set mean_arrival [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]

  # Leaf buffers with their registers' mean arrival
  set leaf_arrivals [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver "NULL"
    set sum 0.0
    set count 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } elseif {[dict exists $db_arrivals [[$iterm getInst] getName]]} {
        set sum [expr {$sum + [dict get $db_arrivals [[$iterm getInst] getName]]}]
        incr count
      }
    }
    if {$driver ne "NULL" && $count > 0 && [string match BUF* [[$driver getMaster] getName]]} {
      dict set leaf_arrivals [$driver getName] [expr {$sum / $count}]
    }
  }

  set inputs {}
  foreach port [all_inputs] {
    if {[get_full_name $port] ni {clk rst_n scan_en test_mode}} {
      lappend inputs $port
    }
  }
  set port_pins {}
  foreach path [find_timing_paths -from $inputs -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
    lappend port_pins [get_property $path endpoint]
  }
  foreach path [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
    lappend port_pins [get_property $path startpoint]
  }
  set port_registers {}
  foreach pin $port_pins {
    set cell [get_cells -of_objects $pin]
    if {![dict exists $register_arrivals [get_full_name $cell]]} {
      continue
    }
    lappend port_registers [sta::sta_to_db_inst $cell]
  }

  # The reset's registers, through buffers only
  set reset_nets [list [[$block findBTerm rst_n] getNet]]
  set reset_registers {}
  for {set depth 0} {$depth < 6 && [llength $reset_nets] > 0} {incr depth} {
    set next_nets {}
    foreach net $reset_nets {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master_name [[$inst getMaster] getName]
        if {[regexp {^(BUF|HB)} $master_name]} {
          lappend next_nets [[$inst findITerm Y] getNet]
        } elseif {[dict exists $db_arrivals [$inst getName]] && [$iterm getMTerm] eq [[$inst getMaster] findMTerm D]} {
          lappend reset_registers $inst
        }
      }
    }
    set reset_nets $next_nets
  }
  if {[llength $reset_registers] == 0} {
    error "no register found on the reset's data path"
  }
  puts "Reset port registers: [join [lmap inst $reset_registers {$inst getName}] {, }]"
  set port_registers [lsort -unique [concat $port_registers $reset_registers]]

  # Late port registers onto leaves of their own
  # The late port registers of one leaf move together to a new leaf buffer at their centre. Its
  # arrival is taken as that of the leaf whose input net feeds it, plus 0.4 ps per um from that
  # leaf to the centre.
  set leaf_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_$clock_vt]
  set late_groups [dict create]
  foreach inst $port_registers {
    set arrival [dict get $db_arrivals [$inst getName]]
    if {$arrival > $mean_arrival + 30} {
      set old_leaf "NULL"
      foreach iterm [[[$inst findITerm CLK] getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
          set old_leaf [[$iterm getInst] getName]
        }
      }
      dict lappend late_groups $old_leaf $inst
    }
  }
  set moved 0
  set moved_leaves [dict create]
  dict for {old_leaf insts} $late_groups {
    set sum_x 0
    set sum_y 0
    set late_sum 0.0
    foreach inst $insts {
      lassign [$inst getLocation] x y
      incr sum_x $x
      incr sum_y $y
      set late_sum [expr {$late_sum + [dict get $db_arrivals [$inst getName]] - $mean_arrival}]
    }
    set centre_x [expr {$sum_x / [llength $insts]}]
    set centre_y [expr {$sum_y / [llength $insts]}]
    set best ""
    set best_estimate 0
    dict for {leaf_name leaf_arrival} $leaf_arrivals {
      lassign [[$block findInst $leaf_name] getLocation] x y
      set distance [expr {double(abs($x - $centre_x) + abs($y - $centre_y)) / $dbu}]
      set estimate [expr {$leaf_arrival + 0.4 * $distance}]
      if {$distance > 150 || $estimate > $mean_arrival + 10} {
        continue
      }
      if {$best eq "" || abs($estimate - $mean_arrival) < abs($best_estimate - $mean_arrival)} {
        set best $leaf_name
        set best_estimate $estimate
      }
    }
    if {$best eq ""} {
      puts [format "Port registers on %s, %d at %.1f ps late: no leaf within 150 um near the mean" $old_leaf \
        [llength $insts] [expr {$late_sum / [llength $insts]}]]
      continue
    }
    set feed [[[$block findInst $best] findITerm A] getNet]
    set buffer [odb::dbInst_create $block $leaf_master "clkbuf_port_leaf_$moved"]
    set net [odb::dbNet_create $block "clknet_port_leaf_$moved"]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $net
    foreach inst $insts {
      set clock_pin [$inst findITerm CLK]
      $clock_pin disconnect
      $clock_pin connect $net
    }
    $buffer setLocation $centre_x $centre_y
    $buffer setPlacementStatus PLACED
    set group [[lindex $insts 0] getGroup]
    if {$group ne "NULL"} {
      $group addInst $buffer
    }
    dict set moved_leaves [$buffer getName] $best_estimate
    puts [format "Port registers on %s, %d at %.1f ps late: leaf %s fed like %s, estimate %.1f ps" $old_leaf \
      [llength $insts] [expr {$late_sum / [llength $insts]}] [$buffer getName] $best $best_estimate]
    incr moved
  }

  # Leaves of the port registers
  set port_leaves [dict create]
  foreach inst $port_registers {
    foreach iterm [[[$inst findITerm CLK] getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set leaf_name [[$iterm getInst] getName]
        if {[dict exists $moved_leaves $leaf_name]} {
          dict set port_leaves $leaf_name [dict get $moved_leaves $leaf_name]
        } else {
          dict set port_leaves $leaf_name [dict get $db_arrivals [$inst getName]]
        }
      }
    }
  }

  set delay_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_$clock_vt]
  set delayed 0
  set late {}
  dict for {leaf_name arrival} $port_leaves {
    set early [expr {$mean_arrival - $arrival}]
    if {$early < -15} {
      lappend late [format "%s %.1f" $leaf_name [expr {-$early}]]
    }
    set count [expr {min(6, int(round($early / 30.0)))}]
    if {$early <= 15 || $count < 1} {
      continue
    }
    set leaf [$block findInst $leaf_name]
    if {![string match BUF* [[$leaf getMaster] getName]]} {
      continue
    }
    set input [$leaf findITerm A]
    set feed [$input getNet]
    lassign [$leaf getLocation] x y
    for {set stage 1} {$stage <= $count} {incr stage} {
      set buffer [odb::dbInst_create $block $delay_master "clkbuf_port_delay_${delayed}_$stage"]
      set net [odb::dbNet_create $block "clknet_port_delay_${delayed}_$stage"]
      $net setSigType CLOCK
      [$buffer findITerm A] connect $feed
      [$buffer findITerm Y] connect $net
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      if {[$leaf getGroup] ne "NULL"} {
        [$leaf getGroup] addInst $buffer
      }
      set feed $net
    }
    $input disconnect
    $input connect $feed
    incr delayed
  }
  puts [format "Port registers: %d on %d leaves at a mean of %.1f ps against %.1f, %d moved, %d delayed, late: %s" \
    [llength $port_registers] [dict size $port_leaves] \
    [expr {[tcl::mathop::+ {*}[dict values $port_leaves]] / [dict size $port_leaves]}] \
    $mean_arrival $moved $delayed [expr {[llength $late] ? [join $late ", "] : "none"}]]
  global_connect
  detailed_placement -max_displacement $max_displacement
  check_placement -verbose
  estimate_parasitics -placement
}

# Regions released, at the top
# The regions have served placement and the margins' trees. The legalizer keeps every cell that
# joins no region out of them, so with the regions kept, the repairs' buffers from here on would
# stand outside the margins and channels, far from their drivers and loads.
if {$design eq "idf_top"} {
  foreach region [$block getRegions] {
    set group [$block findGroup [$region getName]]
    if {$group ne "NULL"} {
      foreach inst [$group getInsts] {
        $group removeInst $inst
      }
      odb::dbGroup_destroy $group
    }
    odb::dbRegion_destroy $region
  }
  if {[llength [$block getRegions]] > 0} {
    error "regions left after the tree stage"
  }
}

# Reports
set report $out_dir/reports/cts.txt
report_clock_skew > $report
report_clock_latency -include_internal_latency >> $report
report_worst_slack -max >> $report
report_worst_slack -min >> $report
puts [exec cat $report]

write_db $out_dir/5_1_cts.odb
