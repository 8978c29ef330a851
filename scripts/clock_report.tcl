# Clock latency, skew and Vt mix of one level at one corner
source [file join [file dirname [info script]] .. flow platform.tcl]

proc env_or {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set problems {}
proc fail {message} {
  lappend ::problems $message
  puts "clock_report: FAIL $message"
}

proc stop {message} {
  puts "clock_report: FAIL $message"
  exit 1
}

proc need_file {path what} {
  if {![file isfile $path]} {
    stop "no $what at $path"
  }
}

proc timing_value {pin property} {
  set value [get_property $pin $property]
  if {![string is double -strict $value] || abs($value) > 1e20} {
    return ""
  }
  return $value
}

# Settings
set design [env_or DESIGN idf_core]
set corner [env_or CORNER slow]
if {![dict exists {slow 1 fast 1 typical 1} $corner]} {
  stop "unknown corner $corner (slow, fast, typical)"
}
set suffix [dict get {slow ss fast ff typical tt} $corner]
set mode [env_or MODE func]
set database [env_or ODB build/$design/6_final.odb]
set sdc_file [env_or SDC constraints/${design}_$mode.sdc]
set block_libs [env_or BLOCK_LIBS [expr {$design eq "idf_top" ? "build/idf_core/idf_core_$suffix.lib" : ""}]]
set spef [env_or SPEF ""]
set slvt_limit [env_or SLVT_LIMIT 25.0]
set out_dir [env_or OUT_DIR build/$design/reports]

need_file $database database
need_file $sdc_file SDC
foreach lib $block_libs {
  need_file $lib "partition Liberty"
}
if {$spef ne ""} {
  need_file $spef SPEF
}
file mkdir $out_dir
set report_file $out_dir/clock_${mode}_$corner.txt

# Database, from an odb or from a DEF over the kit's LEFs
if {[file extension $database] eq ".def"} {
  read_lef $tech_lef
  foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
  }
  read_def $database
} else {
  read_db $database
}
set block [ord::get_db_block]

# One corner's Liberty
set libs [dict get [dict create slow $slow_libs fast $fast_libs typical $typical_libs] $corner]
foreach lib [concat $libs $macro_libs $block_libs] {
  read_liberty $lib
}

set ::clock_tree_built 1
if {[catch {read_constraints $sdc_file} message]} {
  stop "$sdc_file: $message"
}
set_propagated_clock [all_clocks]
if {[llength [all_clocks]] == 0} {
  stop "$sdc_file defines no clock"
}

# Parasitics
# A routed level is extracted, a placed one estimated with the clock on M5 as the flow does.
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    incr routed
  }
}
if {$spef ne ""} {
  read_spef $spef
  set parasitics "read from $spef"
} elseif {$routed > 0} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  set parasitics "extracted from $routed routed nets"
} else {
  source $platform_dir/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}

# Clock tree
set tree_cells 0
foreach inst [$block getInsts] {
  if {![regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      incr tree_cells
    }
  }
}
if {$tree_cells == 0} {
  fail "no clock tree in $database"
}

# Latency at each clock sink, by kind
# Clock gates pass the clock on and are no sinks.
set groups {register {} sram {} partition {}}
set unclocked {}
set timed_blocks {}
foreach pin [all_registers -clock_pins] {
  set inst [get_cells -of_objects $pin]
  set master [[ord::get_db] findMaster [get_property $inst ref_name]]
  if {[string match ICG* [get_property $inst ref_name]]} {
    continue
  }
  if {$master ne "NULL" && [$master isBlock]} {
    set kind [expr {[string match fakeram* [$master getName]] ? "sram" : "partition"}]
    lappend timed_blocks [string map {\\ ""} [get_full_name $inst]]
  } else {
    set kind register
  }
  set late [timing_value $pin arrival_max_rise]
  set early [timing_value $pin arrival_min_rise]
  if {$late eq "" || $early eq ""} {
    lappend unclocked [get_full_name $pin]
    continue
  }
  dict lappend groups $kind [list [get_full_name $pin] $early $late]
}
if {[llength $unclocked]} {
  fail "[llength $unclocked] clock pins without a clock arrival, the first [lrange $unclocked 0 3]"
}
set untimed {}
foreach inst [$block getInsts] {
  # odb keeps the escapes in front of brackets that the timer's names drop
  if {[[$inst getMaster] isBlock] && [string map {\\ ""} [$inst getName]] ni $timed_blocks} {
    lappend untimed [$inst getName]
  }
}
if {[llength $untimed]} {
  fail "[llength $untimed] macros or partitions without a timed clock pin, the first [lrange $untimed 0 3]"
}
if {[llength [dict get $groups register]] == 0} {
  fail "no register clock pin"
}

set lines {}
lappend lines "# Clock latency of $design, $mode mode, $corner corner, parasitics $parasitics"
lappend lines [format "%-10s %7s %9s %9s %9s %9s  %s" sinks count min_ps mean_ps max_ps spread_ps "latest pin"]
dict for {kind entries} $groups {
  if {[llength $entries] == 0} {
    lappend lines [format "%-10s %7d %9s %9s %9s %9s  %s" $kind 0 - - - - -]
    continue
  }
  set values [lmap entry $entries {expr {([lindex $entry 1] + [lindex $entry 2]) / 2.0}}]
  set minimum [tcl::mathfunc::min {*}$values]
  set maximum [tcl::mathfunc::max {*}$values]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  set latest [lindex $entries [lsearch -exact $values $maximum] 0]
  lappend lines [format "%-10s %7d %9.1f %9.1f %9.1f %9.1f  %s" $kind [llength $entries] $minimum $mean $maximum \
    [expr {$maximum - $minimum}] $latest]
}
lappend lines "# latency of each pin midway between its early and late arrival, as the port budgets count it"
lappend lines "# tree cells driving clock nets: $tree_cells"

# Skew between launch and capture registers, as the timer pairs them
sta::redirect_string_begin
report_clock_skew -setup
report_clock_skew -hold
set skew_text [sta::redirect_string_end]

# Cells by Vt
# Fill, decap and tap cells have no signal pin and are left out, as are macros and partitions.
set vt_counts {R 0 L 0 SL 0 other 0}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set signals 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      incr signals
    }
  }
  if {$signals == 0} {
    continue
  }
  if {[regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> vt]} {
    dict incr vt_counts $vt
  } else {
    dict incr vt_counts other
  }
}
set cells [tcl::mathop::+ {*}[dict values $vt_counts]]
set slvt_share [expr {100.0 * [dict get $vt_counts SL] / max(1, $cells)}]
lappend lines [format "%-10s %7s %7s %7s %7s %7s" vt cells RVT LVT SLVT other]
lappend lines [format "%-10s %7d %7d %7d %7d %7d  SLVT %.1f%% (at most %s%%)" cells $cells [dict get $vt_counts R] \
  [dict get $vt_counts L] [dict get $vt_counts SL] [dict get $vt_counts other] $slvt_share $slvt_limit]
if {[dict get $vt_counts other] > 0} {
  fail "[dict get $vt_counts other] cells of no known Vt"
}
if {$slvt_share > $slvt_limit} {
  fail [format "SLVT share %.1f%% is over %s%%" $slvt_share $slvt_limit]
}

set handle [open $report_file w]
puts $handle [join $lines \n]
puts $handle ""
puts $handle [string trim $skew_text]
close $handle
puts [join $lines \n]
puts [string trim $skew_text]
puts "clock_report: report in $report_file"

if {[llength $problems]} {
  puts "clock_report: FAIL ([llength $problems] problems)"
  exit 1
}
puts "clock_report: PASS"
