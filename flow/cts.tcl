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
# The tree builder gave the four partitions one unbuffered leaf net across the top (545 um of
# wire to each pin on average in run top-8), which arrived 730 ps later on global routing than
# on its estimate. Each partition is fed later by a buffered branch of its own.
set held_slots {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "idf_core"} {
    set iterm [$inst findITerm clk]
    lappend held_slots $iterm
    $iterm disconnect
  }
}

# Leaf clusters span at most 20 um, less than a 256x64 macro's 16.7 um width plus the flops on
# either side: in run core-4 a 40 um cluster took 9 flops across a macro, and its wire over the
# macro gave them 88 ps of clock slew at TT against the specification's 60.
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_R -buf_list $clock_buffers \
  -sink_clustering_enable -sink_clustering_size 24 -sink_clustering_max_diameter 20 \
  -repair_clock_nets -dont_use_dummy_load

# Buffer at the clock port
# The tree's roots stand near the middle of their sinks, so the port would drive a long wire.
# In run core-5 that wire gave the partition's clock pin 17.5 fF in sign-off's extraction, and the
# top drove it with a 450 ps slew. A buffer beside the port takes the wire.
set clock_port [$block findBTerm clk]
set port_net [$clock_port getNet]
set port_box [$clock_port getBBox]
set core_box [$block getCoreArea]
set port_buffer_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_R]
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
# buffer whose arrival, plus 50 ps for each buffer of the branch (one every 60 um), comes nearest
# that time. In run top-11 branches costed at 30 ps a buffer arrived 90 to 160 ps late.
if {[llength $held_slots] > 0} {
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement

  set arrivals {}
  foreach pin [get_pins -hierarchical */CLK] {
    set arrival [get_property $pin arrival_max_rise]
    if {[string is double -strict $arrival] && abs($arrival) < 1e6} {
      lappend arrivals $arrival
    }
  }
  if {[llength $arrivals] == 0} {
    error "no register clock arrival found"
  }
  set mean_arrival [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]

  set view [lindex $::env(BLOCK_LIBS) 0]
  set text [exec cat $view]
  if {![regexp {min_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"} $text -> insertion_min] || \
      ![regexp {max_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"} $text -> insertion_max]} {
    error "no clock tree path in $view"
  }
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

  set branch_buffer [[ord::get_db] findMaster BUFx12_ASAP7_75t_R]
  set stage_ps 50.0
  set stage_um 60.0
  set slot_boxes [lmap iterm $held_slots {[$iterm getInst] getBBox}]
  set west_edge [tcl::mathfunc::min {*}[lmap box $slot_boxes {$box xMin}]]
  set band_low [tcl::mathfunc::min {*}[lmap box $slot_boxes {$box yMax}]]
  set band_high [tcl::mathfunc::max {*}[lmap box $slot_boxes {$box yMin}]]
  foreach iterm $held_slots {
    set inst [$iterm getInst]
    set name [$inst getName]
    set pin_box [$iterm getBBox]
    set pin_x [expr {[[$inst getBBox] xMin] - 2 * $dbu - [$branch_buffer getWidth]}]
    set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    set west [expr {[[$inst getBBox] xMin] == $west_edge}]
    set best {}
    set best_error 0
    foreach tap $taps {
      lassign $tap tap_inst x y arrival
      # A branch runs across at the tap's height and then up or down beside the slot's west
      # edge, so a west slot's tap lies west of the pin and an east slot's in the band between
      # the slot rows or in the slot channel.
      if {$west ? $x > $pin_x : !($y > $band_low && $y < $band_high) && abs($x - $pin_x) > 10 * $dbu} {
        continue
      }
      set distance [expr {double(abs($x - $pin_x) + abs($y - $pin_y)) / $dbu}]
      set stages [expr {max(1, int(ceil($distance / $stage_um)))}]
      set estimate [expr {$arrival + $stages * $stage_ps}]
      set miss [expr {abs($estimate - $target)}]
      if {$best eq {} || $miss < $best_error} {
        set best [list $tap_inst $x $y $stages $estimate]
        set best_error $miss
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

# SRAM clock pins onto the register tree
# Each SRAM gets a clock buffer of its own beside its clock pin, fed from the net that feeds the
# nearest leaf buffer of the register tree, so that it is clocked with the registers. A pin
# hung straight on a leaf net came out 75 ps late and slowed that leaf's registers too. A
# BUFx12 drives the 25 fF clock pin in about 50 ps at the slow corner, like a leaf buffer.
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
set macro_buffer_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_R]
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

# Legalization of the tree buffers
set_propagated_clock [all_clocks]
detailed_placement -max_displacement $max_displacement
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
