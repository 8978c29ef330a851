# Standalone SDC of one mode and corner, with its sources inlined and its Tcl values resolved

lassign $argv source_sdc corner effective_sdc out_sdc commit
if {$commit eq ""} {
  puts stderr "usage: tclsh scripts/standalone_sdc.tcl SDC CORNER EFFECTIVE_SDC OUT COMMIT"
  exit 2
}
set constraints_dir [file dirname [file normalize $source_sdc]]

# Reference register
# The budgets count from the register that at_mean_arrival picks, which depends on the layout and
# the corner. It is taken from the SDC that sign-off wrote as it read the mode at this corner
# (timing/MODE/CORNER/effective.sdc), so each corner has its own standalone file.
set handle [open $effective_sdc]
set effective [read $handle]
close $handle
set references [lsort -unique [regexp -all -inline {\[get_pins \{[^\}]+\}\]} \
  [join [regexp -all -inline -- {-reference_pin \[get_pins \{[^\}]+\}\]} $effective]]]]
if {[llength $references] > 1} {
  error "$effective_sdc has [llength $references] reference pins, and one was expected"
}
set reference [lindex $references 0]

# Output
set lines {}
proc put {line} {
  if {$line eq "" && [lindex $::lines end] eq ""} {
    return
  }
  lappend ::lines $line
}

# Objects
# A query is written out as it was given. It is kept as a token while its command is evaluated.
set objects {}
proc object {command args} {
  lappend ::objects "\[[list $command {*}$args]\]"
  return "\x01[expr {[llength $::objects] - 1}]\x01"
}
proc word {text} {
  if {[regexp {^\x01(\d+)\x01$} $text -> index]} {
    return [lindex $::objects $index]
  }
  if {[string first \x01 $text] >= 0} {
    error "an object query is part of the word '$text'"
  }
  return [list $text]
}
proc emit {command args} {
  put [join [concat [list $command] [lmap one $args {word $one}]]]
}

# Mean clock arrival
proc mean_arrival {clock} {
  if {$::reference eq ""} {
    error "$::effective_sdc has no reference pin for at_mean_arrival $clock"
  }
  regexp {\{(.*)\}} $::reference -> pin
  put "# Delays count from $clock at $pin, the register nearest the mean arrival at $::corner."
  lappend ::objects $::reference
  return [list -clock $clock -reference_pin "\x01[expr {[llength $::objects] - 1}]\x01"]
}

# SDC interpreter
# Constraints are recorded as commands to be written, and anything else that the file runs is an
# error, so that nothing is dropped without notice.
set sdc [interp create]
foreach command {create_clock create_generated_clock set_clock_uncertainty set_clock_latency
    set_clock_transition set_clock_groups set_propagated_clock set_case_analysis set_timing_derate
    set_driving_cell set_input_transition set_load set_input_delay set_output_delay set_false_path
    set_multicycle_path set_max_delay set_min_delay set_max_transition set_max_capacitance
    set_max_fanout set_disable_timing group_path} {
  interp alias $sdc $command {} emit $command
}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells get_lib_pins
    all_inputs all_outputs all_clocks all_registers} {
  interp alias $sdc $command {} object $command
}
interp alias $sdc at_mean_arrival {} mean_arrival
$sdc eval {rename source {}}
interp alias $sdc source {} inline

# One file, command by command
# Comments and blank lines are kept. A command that only sets a Tcl variable writes nothing.
proc inline {path} {
  set path [file normalize $path]
  if {[file tail $path] eq "sdc.tcl" && [file tail [file dirname $path]] eq "signoff"} {
    return
  }
  if {[file dirname $path] ne $::constraints_dir} {
    error "$path is outside [file dirname $::source_sdc]"
  }
  set nested [expr {$path ne [file normalize $::source_sdc]}]
  if {$nested} {
    put "# Inlined constraints/[file tail $path]"
  }
  set handle [open $path]
  set text [read $handle]
  close $handle
  set caller [$::sdc eval {info script}]
  $::sdc eval [list info script $path]
  set command ""
  foreach line [split $text \n] {
    append command $line
    if {![info complete $command]} {
      append command \n
      continue
    }
    set trimmed [string trim $command]
    if {$trimmed eq "" || [string index $trimmed 0] eq "#"} {
      put $trimmed
    } else {
      $::sdc eval $command
    }
    set command ""
  }
  $::sdc eval [list info script $caller]
  if {$nested} {
    put "# End of constraints/[file tail $path]"
    put ""
    incr ::inlined
  }
}

# Header below the first comment block
set inlined 0
inline $source_sdc
set origin "constraints/[file tail $source_sdc] of $commit"
if {$inlined} {
  append origin " and the files that it sources"
}
set header [list "# Written by scripts/standalone_sdc.tcl from $origin, for the $corner corner."]
if {![llength [lsearch -all $lines {create_clock *}]]} {
  lappend header "# It creates no clock and is read after the create_clock of a mode."
}
lappend header "" "# Units of the ASAP7 libraries" "set_units -time ps -capacitance fF"
set blank [lsearch -exact $lines ""]
set lines [linsert $lines [expr {$blank < 0 ? 1 : $blank}] {*}$header]
if {[lindex $lines end] eq ""} {
  set lines [lrange $lines 0 end-1]
}

set handle [open $out_sdc w]
puts $handle [join $lines \n]
close $handle
