# One SDC as OpenSTA reads it on a final netlist, written back out for comparison
source [file join [file dirname [info script]] .. flow platform.tcl]

foreach lib [concat $slow_libs $macro_libs $::env(BLOCK_LIBS)] {
  read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design $::env(DESIGN)

# Sign-off writes its SDC in ns and fF, and that file does not say so.
if {[info exists ::env(SDC_TIME_UNIT)]} {
  set_cmd_units -time $::env(SDC_TIME_UNIT) -capacitance fF
}
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

set_cmd_units -time ns -capacitance fF
write_sdc -digits 6 $::env(OUT)
