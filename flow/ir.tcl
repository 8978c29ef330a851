# Static IR drop of the placed design at the typical corner, whose power the drop limit takes
source [file dirname [info script]]/platform.tcl

set design $::env(DESIGN)
set out_dir $::env(OUT_DIR)

read_db $out_dir/4_place.odb
foreach lib [concat $typical_libs $macro_libs $::env(BLOCK_LIBS)] {
  read_liberty $lib
}
read_constraints $::env(SDC_FILE)
source $platform_dir/setRC.tcl
estimate_parasitics -placement

# The platform gives M8 and M9 no resistance, which stops the analysis, so they take the
# values of the extraction rules.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10

# SRAM power, which their views do not give
set block [ord::get_db_block]
set macro_watts {fakeram7_256x256 0.008 fakeram_256x64 0.003}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[dict exists $macro_watts $master]} {
    set_pdnsim_inst_power -inst [$inst getName] -power [dict get $macro_watts $master]
  }
}

# Sources and limit
# The partition is fed over its M6 pins. The top is fed from VDD and VSS bumps, each on a
# 50 um pitch and interleaved, standing on the M9 straps of their own net.
set supply 0.70
if {$design eq "idf_core"} {
  set limit_pct 1.0
  set source_args {}
} else {
  set limit_pct 2.0
  set_pdnsim_source_settings -bump_dx 50 -bump_dy 50 -bump_size 16
  set source_args {-source_type BUMPS}
}

set handle [open $out_dir/reports/ir.txt w]
set worst 0.0
foreach net {VDD VSS} {
  set_pdnsim_net_voltage -net $net -voltage [expr {$net eq "VDD" ? $supply : 0.0}]
  set voltage_file $out_dir/reports/ir_$net.csv
  analyze_power_grid -net $net {*}$source_args -voltage_file $voltage_file

  # Worst node of the net, from the voltage file
  set drop 0.0
  set data [open $voltage_file]
  gets $data
  while {[gets $data line] >= 0} {
    set voltage [lindex [split $line ,] end]
    set node_drop [expr {$net eq "VDD" ? $supply - $voltage : $voltage}]
    set drop [expr {max($drop, $node_drop)}]
  }
  close $data
  set drop_pct [expr {100.0 * $drop / $supply}]
  set worst [expr {max($worst, $drop_pct)}]
  puts $handle [format "%s drop_mv %.2f drop_pct %.3f" $net [expr {1000 * $drop}] $drop_pct]
}
puts $handle [format "limit_pct %.1f" $limit_pct]
close $handle
puts [exec cat $out_dir/reports/ir.txt]

if {$worst > $limit_pct} {
  error [format "static IR drop %.3f%% is over the %.1f%% limit" $worst $limit_pct]
}
