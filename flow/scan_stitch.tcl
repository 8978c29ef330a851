# Stitch the scan flops into chains by placement
proc env_or {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

# Name patterns take * as the only wildcard, so brackets in register names match themselves
proc matches_any {patterns name} {
  foreach pattern $patterns {
    if {[string match [string map {\\ \\\\ [ \\[ ] \\] ? \\?} $pattern] $name]} {
      return 1
    }
  }
  return 0
}

proc plain_name {object} {
  return [string map {\\ ""} [$object getName]]
}

proc input_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc net_driver {net} {
  if {$net ne "NULL"} {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        return [$iterm getInst]
      }
    }
  }
  return "NULL"
}

# Remove the tie cells and buffers that fed a scan output before stitching
proc remove_dead_drivers {net} {
  if {[llength [input_loads $net]] > 0 || [llength [$net getBTerms]] > 0} {
    return
  }
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers [$iterm getInst]
    }
  }
  odb::dbNet_destroy $net
  foreach inst $drivers {
    if {![regexp {^(TIE|BUF|HB)} [[$inst getMaster] getName]]} {
      continue
    }
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    foreach input $inputs {
      remove_dead_drivers $input
    }
  }
}

read_db $::env(IN_ODB)
set block [ord::get_db_block]

set chain_count [env_or SCAN_CHAINS 8]
set first_chain [env_or SCAN_FIRST_CHAIN 0]
set max_flops [env_or SCAN_MAX_FLOPS 1200]
set scan_in_port [env_or SCAN_IN_PORT scan_in]
set scan_out_port [env_or SCAN_OUT_PORT scan_out]
set no_end_patterns [env_or SCAN_NO_END {*u_reset.stage*}]
set report_file [env_or SCAN_REPORT "[file rootname $::env(OUT_ODB)]_scan_chains.txt"]

# Scan flops and their centres
set flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
    error "scan_stitch: [$inst getName] is not placed"
  }
  set box [$inst getBBox]
  lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set flop_count [llength $flops]
if {$flop_count == 0} {
  error "scan_stitch: no scan flops in [$block getName]"
}
if {$flop_count > $chain_count * $max_flops} {
  error "scan_stitch: $flop_count flops do not fit $chain_count chains of $max_flops"
}
if {$flop_count < $chain_count} {
  error "scan_stitch: $flop_count flops are too few for $chain_count chains"
}

# Scan ports
set chains {}
for {set index 0} {$index < $chain_count} {incr index} {
  set chain [expr {$first_chain + $index}]
  foreach base [list $scan_in_port $scan_out_port] {
    if {[$block findBTerm "${base}\[$chain\]"] eq "NULL"} {
      error "scan_stitch: no port ${base}\[$chain\]"
    }
  }
  set pin_box [[$block findBTerm "${scan_in_port}\[$chain\]"] getBBox]
  lappend chains [list $chain [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}] [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]]
}

# Stripe axis
# Stripes are cut by x where the scan pins lie on the south or north edge, and by y where they
# lie on the west or east edge.
set pin_xs [lsort -integer [lmap chain $chains {lindex $chain 1}]]
set pin_ys [lsort -integer [lmap chain $chains {lindex $chain 2}]]
set along_x [expr {[lindex $pin_xs end] - [lindex $pin_xs 0] >= [lindex $pin_ys end] - [lindex $pin_ys 0]}]
set die [$block getDieArea]
if {$along_x} {
  set die_middle [expr {([$die yMin] + [$die yMax]) / 2}]
  set along_index 1
} else {
  set die_middle [expr {([$die xMin] + [$die xMax]) / 2}]
  set along_index 2
}
set across_index [expr {3 - $along_index}]

# Order
# The flops are cut along the pin edge into one stripe per chain with equal counts, and chains
# take the stripes in the order of their scan_in pins. Each stripe is split again into two
# halves. A chain runs a serpentine away from its pins through the first half and back through
# the second, so both of its ends lie near its pins.
set chains [lsort -integer -index $along_index [lsort -integer -index 0 $chains]]
set flops [lsort -integer -index $along_index $flops]
set row_height [[lindex [$block getRows] 0] getSite]
set row_height [$row_height getHeight]
set orders [dict create]
set start 0
for {set index 0} {$index < $chain_count} {incr index} {
  lassign [lindex $chains $index] chain pin_x pin_y
  set pin_across [lindex $chains $index $across_index]
  set length [expr {$flop_count / $chain_count + ($index < $flop_count % $chain_count ? 1 : 0)}]
  set stripe [lrange $flops $start [expr {$start + $length - 1}]]
  incr start $length
  set half [expr {($length + 1) / 2}]
  set order {}
  foreach part [list [lrange $stripe 0 [expr {$half - 1}]] [lrange $stripe $half end]] upward {1 0} {
    if {[llength $part] == 0} {
      continue
    }
    if {$pin_across > $die_middle} {
      set upward [expr {!$upward}]
    }
    set alongs [lsort -integer [lmap flop $part {lindex $flop $along_index}]]
    set acrosses [lsort -integer [lmap flop $part {lindex $flop $across_index}]]
    set width [expr {max(1, [lindex $alongs end] - [lindex $alongs 0])}]
    set depth [expr {max(1, [lindex $acrosses end] - [lindex $acrosses 0])}]
    # Band height for the shortest serpentine over evenly spread points
    set band [expr {max($row_height, int(sqrt(3.0 * $width * $depth / [llength $part])))}]
    set keyed {}
    foreach flop $part {
      lassign $flop inst x y
      set level [expr {([lindex $flop $across_index] - [lindex $acrosses 0]) / $band}]
      if {!$upward} {
        set level [expr {($depth / $band) - $level}]
      }
      set along [lindex $flop $along_index]
      lappend keyed [list $inst $level [expr {$level % 2 ? -$along : $along}] $x $y]
    }
    foreach flop [lsort -integer -index 1 [lsort -integer -index 2 $keyed]] {
      lappend order [list [lindex $flop 0] [lindex $flop 3] [lindex $flop 4]]
    }
  }

  # A synchronizer's first stage must not end the chain
  set last [expr {[llength $order] - 1}]
  while {$last >= 0} {
    if {![matches_any $no_end_patterns [plain_name [lindex $order $last 0]]]} {
      break
    }
    incr last -1
  }
  if {$last < 0} {
    error "scan_stitch: chain $chain holds only flops that may not end it"
  }
  set order [concat [lreplace $order $last $last] [list [lindex $order $last]]]
  dict set orders $chain [list $order $pin_x $pin_y]
}

# Stitch
set units [$block getDbUnitsPerMicron]
set report [open $report_file w]
puts $report [format "%-6s %-14s %-14s %6s %6s %8s  %s" chain scan_in scan_out length parity wire_um "first last"]
foreach chain [lsort -integer [dict keys $orders]] {
  lassign [dict get $orders $chain] order pin_x pin_y

  # Chain input, through a port buffer if the flow placed one
  set in_term [$block findBTerm "${scan_in_port}\[$chain\]"]
  set source [$in_term getNet]
  if {$source eq "NULL"} {
    set source [odb::dbNet_create $block "${scan_in_port}\[$chain\]"]
    $in_term connect $source
  }
  set loads [input_loads $source]
  set buffer [expr {[llength $loads] == 1 ? [[lindex $loads 0] getInst] : "NULL"}]
  if {$buffer ne "NULL" && [regexp {^(BUF|HB)} [[$buffer getMaster] getName]]} {
    set source [[$buffer findITerm Y] getNet]
    set loads [input_loads $source]
  }
  if {[llength $loads] > 0} {
    error "scan_stitch: ${scan_in_port}\[$chain\] already drives [llength $loads] pins"
  }

  # Without a port buffer the pin would drive the first flop straight, and hold repair has no
  # cell to delay there, so the chain gets a buffer of its own beside the first flop.
  if {$buffer eq "NULL" || ![regexp {^(BUF|HB)} [[$buffer getMaster] getName]]} {
    set first_flop [lindex $order 0 0]
    regexp {_(R|L|SL)$} [[$first_flop getMaster] getName] -> vt
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_$vt] "${scan_in_port}_buffer_$chain"]
    set buffered [odb::dbNet_create $block "${scan_in_port}_buffered_$chain"]
    [$buffer findITerm A] connect $source
    [$buffer findITerm Y] connect $buffered
    lassign [$first_flop getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set source $buffered
  }

  set wire 0
  set previous_x $pin_x
  set previous_y $pin_y
  foreach flop $order {
    lassign $flop inst x y
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $source
    set source [[$inst findITerm QN] getNet]
    set wire [expr {$wire + abs($x - $previous_x) + abs($y - $previous_y)}]
    set previous_x $x
    set previous_y $y
  }

  # Chain output, replacing the tie-off
  set out_term [$block findBTerm "${scan_out_port}\[$chain\]"]
  set out_net [$out_term getNet]
  set driver [net_driver $out_net]
  set tie_net "NULL"
  if {$driver ne "NULL" && [regexp {^(BUF|HB)} [[$driver getMaster] getName]]} {
    set tie_net [[$driver findITerm A] getNet]
    set tie [net_driver $tie_net]
    if {$tie ne "NULL" && ![string match TIE* [[$tie getMaster] getName]]} {
      error "scan_stitch: the buffer at ${scan_out_port}\[$chain\] is fed by [$tie getName], not by a tie-off"
    }
    [$driver findITerm A] disconnect
    [$driver findITerm A] connect $source
  } elseif {$driver eq "NULL" || [string match TIE* [[$driver getMaster] getName]]} {
    # A new buffer keeps the port on a net of its own name and the port load off the last flop
    set port_name "${scan_out_port}\[$chain\]"
    if {$out_net ne "NULL"} {
      $out_term disconnect
      remove_dead_drivers $out_net
    }
    # Synthesis may tie several scan outputs through one net that bears the first port's name.
    # That net keeps its other ports under a new name.
    set port_net [$block findNet $port_name]
    if {$port_net ne "NULL" && ([llength [$port_net getITerms]] > 0 || [llength [$port_net getBTerms]] > 0)} {
      set other_driver [net_driver $port_net]
      if {$other_driver eq "NULL" || ![string match TIE* [[$other_driver getMaster] getName]]} {
        error "scan_stitch: net $port_name is in use"
      }
      $port_net rename "${port_name}_tie"
      set port_net "NULL"
    }
    if {$port_net eq "NULL"} {
      set port_net [odb::dbNet_create $block $port_name]
    }
    $out_term connect $port_net
    set last_flop [lindex $order end 0]
    regexp {_(R|L|SL)$} [[$last_flop getMaster] getName] -> vt
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_$vt] "${scan_out_port}_buffer_$chain"]
    [$buffer findITerm A] connect $source
    [$buffer findITerm Y] connect $port_net
    lassign [$last_flop getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
  } else {
    error "scan_stitch: ${scan_out_port}\[$chain\] is driven by [$driver getName], not by a tie-off"
  }
  if {$tie_net ne "NULL"} {
    remove_dead_drivers $tie_net
  }
  set out_box [$out_term getBBox]
  set out_x [expr {([$out_box xMin] + [$out_box xMax]) / 2}]
  set out_y [expr {([$out_box yMin] + [$out_box yMax]) / 2}]
  set wire [expr {$wire + abs($out_x - $previous_x) + abs($out_y - $previous_y)}]

  set length [llength $order]
  set line [format "%-6d %-14s %-14s %6d %6d %8.1f  %s %s" $chain "${scan_in_port}\[$chain\]" "${scan_out_port}\[$chain\]" \
    $length [expr {$length % 2}] [expr {double($wire) / $units}] \
    [plain_name [lindex $order 0 0]] [plain_name [lindex $order end 0]]]
  puts $report $line
  puts "scan_stitch: $line"
}
close $report

write_db $::env(OUT_ODB)
