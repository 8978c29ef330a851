# Scan chain trace of a stitched database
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

proc fail {message} {
  lappend ::problems $message
}

# Scan pins reached from a net through buffers and inverters, as {kind object parity}
proc scan_sinks {net parity} {
  set sinks {}
  foreach bterm [$net getBTerms] {
    if {[string match "$::scan_out_port\\\[*" [$bterm getName]]} {
      lappend sinks [list port $bterm $parity]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set master_name [$master getName]
    set pin [[$iterm getMTerm] getName]
    if {[string match SDFH* $master_name] && $pin eq "SI"} {
      lappend sinks [list flop $inst $parity]
    } elseif {[$master isBlock] && [string match "$::scan_in_port\\\[*" $pin]} {
      lappend sinks [list block $iterm $parity]
    } elseif {[regexp {^(BUF|HB|INV)} $master_name]} {
      set output [$inst findITerm Y]
      if {$output ne "NULL" && [$output getNet] ne "NULL"} {
        set inverts [string match INV* $master_name]
        lappend sinks {*}[scan_sinks [$output getNet] [expr {$parity ^ $inverts}]]
      }
    }
  }
  return $sinks
}

# Driver of a net back through buffers and inverters, as {iterm parity}
proc scan_source {net parity} {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set master_name [[[$iterm getInst] getMaster] getName]
    if {[regexp {^(BUF|HB|INV)} $master_name]} {
      set input [[$iterm getInst] findITerm A]
      if {$input eq "NULL" || [$input getNet] eq "NULL"} {
        return [list $iterm $parity]
      }
      return [scan_source [$input getNet] [expr {$parity ^ [string match INV* $master_name]}]]
    }
    return [list $iterm $parity]
  }
  return [list NULL $parity]
}

# Net at the far end of a buffer tree
# Roots are kept by net, because an enable net can reach thousands of flops.
set buffer_roots [dict create]
proc buffer_root {net} {
  if {[dict exists $::buffer_roots $net]} {
    return [dict get $::buffer_roots $net]
  }
  set root $net
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [regexp {^(BUF|HB)} [[[$iterm getInst] getMaster] getName]]} {
      set input [[$iterm getInst] findITerm A]
      if {[$input getNet] ne "NULL"} {
        set root [buffer_root [$input getNet]]
        break
      }
    }
  }
  dict set ::buffer_roots $net $root
  return $root
}

proc chain_file {path} {
  set rows [dict create]
  set handle [open $path]
  set header [gets $handle]
  while {[gets $handle line] >= 0} {
    set fields [dict create]
    foreach column $header value $line {
      dict set fields $column $value
    }
    dict set rows [dict get $fields chain] $fields
  }
  close $handle
  return $rows
}

read_db $::env(IN_ODB)
set block [ord::get_db_block]
set problems {}

set chain_count [env_or SCAN_CHAINS 8]
set first_chain [env_or SCAN_FIRST_CHAIN 0]
set max_flops [env_or SCAN_MAX_FLOPS 1200]
set scan_in_port [env_or SCAN_IN_PORT scan_in]
set scan_out_port [env_or SCAN_OUT_PORT scan_out]
set no_end_patterns [env_or SCAN_NO_END {*u_reset.stage*}]
set exclude_patterns [env_or SCAN_EXCLUDE ""]

# Chain reports of hardened blocks, by master
set block_chains [dict create]
foreach entry [env_or BLOCK_CHAIN_REPORTS ""] {
  lassign [split $entry =] master_name path
  dict set block_chains $master_name [chain_file $path]
}

# Scan flops, and flops left without scan
set scan_flops [dict create]
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[string match SDFH* $master_name]} {
    dict set scan_flops $inst 0
  } elseif {[regexp {^(DFF|ASYNC_DFF)} $master_name]} {
    if {![matches_any $exclude_patterns [plain_name $inst]]} {
      fail "[plain_name $inst] ($master_name) has no scan"
    }
  }
}

# Scan enable on every scan flop and clock gate
set scan_en_port [env_or SCAN_EN_PORT scan_en]
set off_enable [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^(SDFH|ICG)} [[$inst getMaster] getName] -> kind]} {
    continue
  }
  set net [[$inst findITerm SE] getNet]
  set root [expr {$net eq "NULL" ? "NULL" : [buffer_root $net]}]
  if {$root eq "NULL" || $scan_en_port ni [lmap bterm [$root getBTerms] {$bterm getName}]} {
    dict lappend off_enable $kind [plain_name $inst]
  }
}
dict for {kind names} $off_enable {
  fail "[llength $names] $kind cells have SE off $scan_en_port, the first [lindex $names 0]"
}

# Chain ports
set chains {}
foreach bterm [$block getBTerms] {
  if {[regexp "^${scan_in_port}\\\[(\[0-9\]+)\\\]\$" [$bterm getName] -> chain]} {
    lappend chains $chain
  }
}
set chains [lsort -integer $chains]
for {set chain $first_chain} {$chain < $first_chain + $chain_count} {incr chain} {
  if {$chain ni $chains} {
    fail "no port ${scan_in_port}\[$chain\]"
  }
}

# Trace
set rows {}
foreach chain $chains {
  set in_name "${scan_in_port}\[$chain\]"
  set out_name "${scan_out_port}\[$chain\]"
  set out_term [$block findBTerm $out_name]
  if {$out_term eq "NULL"} {
    fail "no port $out_name"
    continue
  }
  set net [[$block findBTerm $in_name] getNet]
  set parity 0
  set length 0
  set first "-"
  set last "-"
  set status FAIL
  set own [expr {$chain >= $first_chain && $chain < $first_chain + $chain_count}]
  while {$net ne "NULL"} {
    set sinks [scan_sinks $net $parity]
    if {[llength $sinks] != 1} {
      set where [expr {$length ? "after $last" : "at $in_name"}]
      fail "chain $chain: [llength $sinks] scan loads $where"
      break
    }
    lassign [lindex $sinks 0] kind object parity
    if {$kind eq "port"} {
      if {[$object getName] ne $out_name} {
        fail "chain $chain ends on [$object getName]"
      } elseif {!$own} {
        fail "chain $chain is not stitched at this level"
      } elseif {$length == 0} {
        fail "chain $chain holds no flops"
      } else {
        set status PASS
      }
      break
    }
    if {$kind eq "block"} {
      # Through a hardened block, whose own report gives the length
      set inst [$object getInst]
      set pin [[$object getMTerm] getName]
      regexp {\[([0-9]+)\]} $pin -> inner
      set master_name [[$inst getMaster] getName]
      lassign [scan_source [$out_term getNet] 0] source out_parity
      set first "[plain_name $inst]/$pin"
      set last [expr {$source eq "NULL" ? "-" : "[plain_name [$source getInst]]/[[$source getMTerm] getName]"}]
      if {$own} {
        fail "chain $chain runs through [plain_name $inst] but should be stitched here"
      } elseif {$source eq "NULL" || [$source getInst] ne $inst || [[$source getMTerm] getName] ne "${scan_out_port}\[$inner\]"} {
        fail "chain $chain enters $first but $out_name comes from $last"
      } elseif {![dict exists $block_chains $master_name $inner]} {
        fail "chain $chain: no chain report for $master_name chain $inner"
      } elseif {[dict exists $block_chains $master_name $inner status] &&
                [dict get $block_chains $master_name $inner status] ne "PASS"} {
        fail "chain $chain: $master_name chain $inner failed its own report"
      } else {
        set inner_row [dict get $block_chains $master_name $inner]
        set length [dict get $inner_row length]
        set parity [expr {$parity ^ $out_parity ^ [dict get $inner_row parity]}]
        set status PASS
      }
      break
    }
    if {[dict get $scan_flops $object]} {
      fail "chain $chain meets [plain_name $object] a second time"
      break
    }
    dict set scan_flops $object 1
    incr length
    if {$length == 1} {
      set first [plain_name $object]
    }
    set last [plain_name $object]
    set parity [expr {$parity ^ 1}]
    set net [[$object findITerm QN] getNet]
  }
  if {$net eq "NULL"} {
    fail "chain $chain: open net after [expr {$length ? $last : $in_name}]"
  }

  if {$length > $max_flops} {
    fail "chain $chain holds $length flops, over $max_flops"
    set status FAIL
  }
  if {$own && [matches_any $no_end_patterns $last]} {
    fail "chain $chain ends on a synchronizer's first stage ($last)"
    set status FAIL
  }
  lappend rows [format "%-6d %-14s %-14s %6d %6d %-6s  %s %s" $chain $in_name $out_name $length $parity $status $first $last]
}

# Flops on no chain
dict for {inst seen} $scan_flops {
  if {!$seen} {
    fail "[plain_name $inst] is on no chain"
  }
}

# Report
set header [format "%-6s %-14s %-14s %6s %6s %-6s  %s" chain scan_in scan_out length parity status "first last"]
puts $header
foreach row $rows {
  puts $row
}
set report_file [env_or CHAIN_REPORT_OUT ""]
if {$report_file ne ""} {
  set handle [open $report_file w]
  puts $handle $header
  foreach row $rows {
    puts $handle $row
  }
  close $handle
}
set shown [lrange $problems 0 49]
foreach problem $shown {
  puts "chain_report: $problem"
}
if {[llength $problems] > [llength $shown]} {
  puts "chain_report: ... [expr {[llength $problems] - [llength $shown]}] more"
}
puts "chain_report: [dict size $scan_flops] scan flops on [llength $rows] chains"
if {[llength $problems] > 0 || [llength $rows] == 0} {
  puts "chain_report: FAIL ([llength $problems] problems)"
  exit 1
}
puts "chain_report: PASS"
