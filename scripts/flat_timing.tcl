# Flat timing of the top with every partition copy linked from its own netlist
source [file join [file dirname [info script]] .. flow platform.tcl]
suppress_msg 1212 198

proc env_or {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set problems {}
proc fail {message} {
  lappend ::problems $message
  puts "flat_timing: FAIL $message"
}

proc stop {message} {
  puts "flat_timing: FAIL $message"
  exit 1
}

proc need_file {path what} {
  if {![file isfile $path]} {
    stop "no $what at $path"
  }
}

# A slack or arrival property as a number, or "" where no path reaches the pin
proc timing_value {pin property} {
  set value [get_property $pin $property]
  if {![string is double -strict $value] || abs($value) > 1e20} {
    return ""
  }
  return $value
}

proc worst {values function} {
  set known [lsearch -all -inline -not -exact $values ""]
  if {[llength $known] == 0} {
    return ""
  }
  return [tcl::mathfunc::$function {*}$known]
}

proc ps {value} {
  return [expr {$value eq "" ? "-" : [format %.1f $value]}]
}

# Settings
set mode [env_or MODE func]
set corner [env_or CORNER slow]
set corner_names {slow SS fast FF typical TT}
if {[dict exists $corner_names $corner]} {
  set corner_name [dict get $corner_names $corner]
} elseif {$corner in [dict values $corner_names]} {
  set corner_name $corner
} else {
  stop "unknown corner $corner (slow, fast, typical)"
}
set top [env_or TOP idf_top]
set core [env_or CORE idf_core]
set core_paths [regexp -all -inline {[^\s,]+} [env_or CORE_PATHS {u_core0 u_core1 u_core2 u_core3}]]
set signoff_dir [env_or SIGNOFF_DIR build/signoff]
set top_netlist [env_or TOP_NETLIST $signoff_dir/$top/layout/final.v]
set core_netlist [env_or CORE_NETLIST $signoff_dir/$core/layout/final.v]
set top_spef [env_or TOP_SPEF $signoff_dir/$top/parasitics/$corner_name.spef]
set core_spef [env_or CORE_SPEF $signoff_dir/$core/parasitics/$corner_name.spef]
set sdc_file [env_or SDC constraints/${top}_$mode.sdc]
set budget_file [env_or BUDGET_SDC [expr {$mode eq "func" ? "constraints/${core}_budget_v2.sdc" : ""}]]
set clock_ports [env_or CLOCK_PORTS clk]
set path_count [env_or PATH_COUNT 10]
set out_dir [env_or OUT_DIR build/flat/$mode/$corner]

foreach {path what} [list $top_netlist "top netlist" $core_netlist "partition netlist" $top_spef "top SPEF" \
                       $core_spef "partition SPEF" $sdc_file SDC] {
  need_file $path $what
}
if {$budget_file ne ""} {
  need_file $budget_file "budget SDC"
}
file mkdir $out_dir

# The budget, read as the partition's SDC would apply it
# Each later delay on a port replaces an earlier one, as in the timer.
set budgets {}
if {$budget_file ne ""} {
  set reader [interp create]
  $reader eval {
    set budgets {}
    set outside {}
    proc get_ports {patterns} {
      return $patterns
    }
    proc record {direction arguments} {
      set index [lsearch -exact $arguments -max]
      if {$index < 0} {
        return
      }
      foreach pattern [lindex $arguments end] {
        lappend ::budgets [list $pattern $direction [lindex $arguments [expr {$index + 1}]]]
      }
    }
    proc set_input_delay {args} {
      record input $args
    }
    proc set_output_delay {args} {
      record output $args
    }
    foreach command {set_driving_cell set_input_transition set_load all_inputs all_outputs at_mean_arrival} {
      proc $command {args} {}
    }
    rename source tcl_source
    proc source {file} {
      if {![string match /opt/signoff/* $file]} {
        uplevel 1 [list tcl_source $file]
      }
    }
  }
  if {[catch {$reader eval [list source $budget_file]} message options]} {
    stop "$budget_file: $message [dict get $options -errorinfo]"
  }
  set budgets [$reader eval {set budgets}]
  interp delete $reader
  if {[llength $budgets] == 0} {
    stop "$budget_file sets no port delay"
  }
}

proc budget_of {port direction} {
  set found ""
  foreach entry $::budgets {
    lassign $entry pattern budget_direction delay
    if {$budget_direction eq $direction && [string match [string map {[ \\[ ] \\]} $pattern] $port]} {
      set found $delay
    }
  }
  return $found
}
puts "flat_timing: $top with $core at [join $core_paths {, }], mode $mode, corner $corner ($corner_name)"

# Liberty of one corner, without the partition's own timing model
set libs [dict get [dict create slow $slow_libs fast $fast_libs typical $typical_libs] [dict get {SS slow FF fast TT typical} $corner_name]]
foreach lib [concat $libs $macro_libs] {
  need_file $lib Liberty
  read_liberty $lib
}

# Netlists and link
read_verilog $top_netlist
read_verilog $core_netlist
if {[catch {link_design $top} message]} {
  stop "link: $message"
}

foreach path $core_paths {
  set inst [get_cells -quiet $path]
  if {$inst eq ""} {
    stop "no instance $path in $top"
  }
  if {[get_property $inst ref_name] ne $core || ![get_property $inst is_hierarchical]} {
    stop "$path is [get_property $inst ref_name], not a linked $core module"
  }
}

# Unlinked cells
# A fill, tap or decap cell has no Liberty and no signal pin, so it links as an empty box and
# is only counted. A box with pins would cut paths, so it fails.
set unlinked {}
set physical 0
foreach inst [get_cells -hierarchical *] {
  if {[get_property $inst is_hierarchical] || [get_property $inst liberty_cell] ni {"" NULL}} {
    continue
  }
  if {[llength [get_pins -quiet -of_objects $inst]] == 0} {
    incr physical
  } else {
    lappend unlinked "[get_full_name $inst] ([get_property $inst ref_name])"
  }
}
if {[llength $unlinked]} {
  fail "[llength $unlinked] cells without Liberty, the first [lrange $unlinked 0 4]"
}

# Parasitics
# The top's SPEF ends at the partition pins and each copy's SPEF starts there, so the timer joins
# both halves of every net that crosses the boundary.
read_spef $top_spef
foreach path $core_paths {
  if {[catch {read_spef -path $path $core_spef} message]} {
    stop "read_spef -path $path: $message"
  }
}
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set annotation_lines [split [string trimright $annotation] \n]
set counts [regexp -all -inline {Found ([0-9]+) (unannotated|partially unannotated) drivers} $annotation]
if {[llength $counts] != 6} {
  stop "cannot read the annotation report"
}
set partial [lindex $counts 4]

# A driver without loads, such as an unused input port, has nothing to annotate and is not counted.
set unannotated 0
set loadless 0
set listing 0
foreach line $annotation_lines {
  if {[regexp {^Found [0-9]+ unannotated} $line]} {
    set listing 1
    continue
  }
  if {[regexp {^Found} $line]} {
    set listing 0
  }
  if {!$listing || ![regexp {^ (\S+)$} $line -> name]} {
    continue
  }
  # A port's net takes the port's name in a netlist.
  set pin [get_pins -quiet $name]
  set net [expr {$pin eq "" ? [get_nets -quiet $name] : [get_nets -quiet -of_objects $pin]}]
  if {$net ne "" && [llength [sta::net_load_pins $net]] == 0} {
    incr loadless
  } else {
    incr unannotated
  }
}
if {$unannotated + $loadless != [lindex $counts 1]} {
  stop "cannot read the unannotated drivers from the annotation report"
}
if {$unannotated > 0 || $partial > 0} {
  set handle [open $out_dir/unannotated.txt w]
  puts $handle $annotation
  close $handle
  fail "$unannotated unannotated and $partial partially annotated drivers with loads, listed in $out_dir/unannotated.txt"
  foreach line [lrange $annotation_lines 0 11] {
    puts "  $line"
  }
}

# Constraints
# The setup uncertainty is kept to split each boundary path into its inside and outside parts.
set setup_uncertainty 0.0
rename set_clock_uncertainty sdc_set_clock_uncertainty
proc set_clock_uncertainty {args} {
  set values [lsearch -all -inline -regexp $args {^[-+]?[0-9.]+([eE][-+]?[0-9]+)?$}]
  if {"-hold" ni $args && "-from" ni $args && "-to" ni $args && [llength $values]} {
    set ::setup_uncertainty [lindex $values 0]
  }
  uplevel 1 [list sdc_set_clock_uncertainty {*}$args]
}
set ::clock_tree_built 1
if {[catch {read_constraints $sdc_file} message]} {
  stop "$sdc_file: $message"
}
rename set_clock_uncertainty {}
rename sdc_set_clock_uncertainty set_clock_uncertainty
set_propagated_clock [all_clocks]
if {[llength [all_clocks]] == 0} {
  stop "$sdc_file defines no clock"
}

# Slack and worst paths
set setup_wns [sta::worst_slack -max]
set hold_wns [sta::worst_slack -min]
set setup_tns [sta::total_negative_slack -max]
set hold_tns [sta::total_negative_slack -min]
if {abs($setup_wns) > 1e20 || abs($hold_wns) > 1e20} {
  stop "no constrained path in $mode mode"
}
report_checks -path_delay max -group_path_count $path_count -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $out_dir/setup_paths.txt
report_checks -path_delay min -group_path_count $path_count -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $out_dir/hold_paths.txt
report_checks -path_delay max -group_path_count 1
report_checks -path_delay min -group_path_count 1

# Port slack by partition copy
# An input's outside part is its arrival at the first cells inside, after the copy's mean register
# clock arrival. An output's is what remains of the period after the data leaves the copy's
# driver, from the same mean. Both count the boundary net on the outside, so they read a few
# picoseconds high against a budget that charges that net to the partition.
set period [get_property [lindex [all_clocks] 0] period]
set register_pins [all_registers -clock_pins]
set rows {}
foreach path $core_paths {
  set latencies {}
  foreach pin $register_pins {
    if {[string first "$path/" [get_full_name $pin]] != 0} {
      continue
    }
    set early [timing_value $pin arrival_min_rise]
    set late [timing_value $pin arrival_max_rise]
    if {$early ne "" && $late ne ""} {
      lappend latencies [expr {($early + $late) / 2.0}]
    }
  }
  if {[llength $latencies] == 0} {
    fail "no clocked register inside $path"
    continue
  }
  set mean [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]
  puts [format "flat_timing: %s mean register clock arrival %.1f ps over %d registers" $path $mean [llength $latencies]]

  set ports [dict create]
  foreach pin [get_pins $path/*] {
    set name [string range [get_full_name $pin] [string length "$path/"] end]
    set base [regsub {\[[0-9]+\]$} $name ""]
    if {$base in $clock_ports} {
      continue
    }
    set direction [get_property $pin direction]
    set net [get_nets -quiet $path/$name]
    set setup ""
    set hold ""
    set outside ""
    if {$net ne ""} {
      set inner_loads {}
      set outer_loads {}
      foreach load [sta::net_load_pins $net] {
        if {[string first "$path/" [get_full_name $load]] == 0} {
          lappend inner_loads $load
        } else {
          lappend outer_loads $load
        }
      }
      if {$direction eq "input" && [llength $inner_loads]} {
        set setup [worst [lmap load $inner_loads {timing_value $load slack_max}] min]
        set hold [worst [lmap load $inner_loads {timing_value $load slack_min}] min]
        set arrival [worst [concat [lmap load $inner_loads {timing_value $load arrival_max_rise}] \
                                   [lmap load $inner_loads {timing_value $load arrival_max_fall}]] max]
        if {$arrival ne ""} {
          set outside [expr {$arrival - $mean}]
        }
      } elseif {$direction eq "output" && [llength $outer_loads]} {
        set setup [worst [lmap load $outer_loads {timing_value $load slack_max}] min]
        set hold [worst [lmap load $outer_loads {timing_value $load slack_min}] min]
        set drivers [lsearch -all -inline -glob [lmap driver [sta::net_driver_pins $net] {get_full_name $driver}] "$path/*"]
        if {[llength $drivers] == 1 && $setup ne ""} {
          set driver [get_pins [lindex $drivers 0]]
          set arrival [worst [list [timing_value $driver arrival_max_rise] [timing_value $driver arrival_max_fall]] max]
          if {$arrival ne ""} {
            set outside [expr {$period - $setup_uncertainty + $mean - $arrival - $setup}]
          }
        }
      }
    }
    if {![dict exists $ports $base]} {
      dict set ports $base [dict create direction $direction setup "" hold "" outside "" bit ""]
    }
    set entry [dict get $ports $base]
    if {$setup ne "" && ([dict get $entry setup] eq "" || $setup < [dict get $entry setup])} {
      dict set entry setup $setup
      dict set entry bit $name
    }
    dict set entry hold [worst [list [dict get $entry hold] $hold] min]
    dict set entry outside [worst [list [dict get $entry outside] $outside] max]
    dict set ports $base $entry
  }

  foreach base [lsort -dictionary [dict keys $ports]] {
    set entry [dict get $ports $base]
    set direction [dict get $entry direction]
    set budget [budget_of [expr {[dict get $entry bit] ne "" ? [dict get $entry bit] : $base}] $direction]
    if {$budget eq ""} {
      set budget [budget_of "$base\[0\]" $direction]
    }
    set margin [expr {$budget ne "" && [dict get $entry outside] ne "" ? $budget - [dict get $entry outside] : ""}]
    lappend rows [format "%-8s %-20s %-6s %8s %9s %9s %9s %9s  %s" $path $base $direction \
      [expr {$budget eq "" ? "-" : $budget}] [ps [dict get $entry setup]] [ps [dict get $entry hold]] \
      [ps [dict get $entry outside]] [ps $margin] [expr {[dict get $entry bit] eq "" ? "-" : [dict get $entry bit]}]]
  }
}

set header [format "%-8s %-20s %-6s %8s %9s %9s %9s %9s  %s" instance port dir budget setup hold outside margin "worst bit"]
set handle [open $out_dir/ports.txt w]
puts $handle "# Worst flat slack at each partition port (ps), $mode mode, $corner corner"
puts $handle "# budget: [expr {$budget_file eq "" ? "none in this mode" : $budget_file}]"
puts $handle $header
foreach row $rows {
  puts $handle $row
}
close $handle

# Summary
set handle [open $out_dir/summary.txt w]
foreach {key value} [list mode $mode corner $corner setup_wns_ps [ps $setup_wns] setup_tns_ps [ps $setup_tns] \
                       hold_wns_ps [ps $hold_wns] hold_tns_ps [ps $hold_tns] unannotated_drivers $unannotated \
                       unannotated_drivers_without_loads $loadless \
                       partially_annotated_drivers $partial unlinked_cells [llength $unlinked] \
                       physical_cells $physical setup_uncertainty_ps $setup_uncertainty] {
  puts $handle "$key $value"
  puts "flat_timing: $key $value"
}
close $handle
puts "flat_timing: port table in $out_dir/ports.txt, worst paths in $out_dir/setup_paths.txt and hold_paths.txt"

if {$setup_wns < 0} {
  fail [format "setup WNS %.1f ps, TNS %.1f ps" $setup_wns $setup_tns]
}
if {$hold_wns < 0} {
  fail [format "hold WNS %.1f ps, TNS %.1f ps" $hold_wns $hold_tns]
}
if {[llength $problems]} {
  puts "flat_timing: FAIL ([llength $problems] problems)"
  exit 1
}
puts "flat_timing: PASS"
