# Partition views for the top: abstract and one corner's timing model
source [file dirname [info script]]/platform.tcl

set out_dir $::env(OUT_DIR)
set corner $::env(VIEW_CORNER)
set source_odb $::env(SOURCE_ODB)

read_db $source_odb
set libs [dict get [dict create slow $slow_libs fast $fast_libs typical $typical_libs] $corner]
foreach lib [concat $libs $macro_libs] {
  read_liberty $lib
}

# The model is written without the port drivers, because it would otherwise count the clock
# port's driver into every arc, and the top's own extraction gives the wire beyond each pin.
rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell {args} {}
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
rename set_driving_cell {}
rename sdc_set_driving_cell set_driving_cell
# Without drivers, the inputs take the boundary's transition, which the top must not exceed.
if {[info exists ::boundary_input_transition]} {
  set_input_transition $::boundary_input_transition [all_inputs -no_clocks]
}
set_propagated_clock [all_clocks]

# Parasitics
# A routed partition reads sign-off's extraction when make gives it, else the flow's own. An
# earlier stage is estimated from placement, with the clock on M5 as the tree will be routed.
source $platform_dir/setRC.tcl
if {[info exists ::env(VIEW_SPEF)] && $::env(VIEW_SPEF) ne ""} {
  read_spef $::env(VIEW_SPEF)
} elseif {[string match *6_final* $source_odb]} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
} else {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}

set suffix [dict get {slow ss fast ff typical tt} $corner]
write_timing_model -library_name idf_core_$suffix $out_dir/idf_core_$suffix.lib

# Boundary limits on the model's pins
# The budget's input transition and output load become each data pin's max_transition and
# max_capacitance, which the top's repair and sign-off then hold at the partition's pins.
if {[info exists ::boundary_input_transition]} {
  set handle [open $out_dir/idf_core_$suffix.lib]
  set lines [split [read $handle] \n]
  close $handle
  set text {}
  set pin ""
  set limited 0
  foreach line $lines {
    lappend text $line
    if {[regexp {^\s*(pin|bus)\s*\(\s*"?([^")]+)"?\s*\)} $line -> kind name]} {
      set pin $name
    } elseif {[regexp {^(\s*)direction\s*:\s*(input|output)\s*;} $line -> indent direction] && $pin ne "clk"} {
      if {$direction eq "input"} {
        lappend text "${indent}max_transition : $::boundary_input_transition;"
      } else {
        lappend text "${indent}max_capacitance : $::boundary_output_load;"
      }
      incr limited
    }
  }
  if {$limited == 0} {
    error "no pin of the timing model took a boundary limit"
  }
  set handle [open $out_dir/idf_core_$suffix.lib w]
  puts -nonewline $handle [join $text \n]
  close $handle
  puts "Boundary limits on $limited pin and bus groups"
}
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $out_dir/idf_core.lef
}
