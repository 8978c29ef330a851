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
# PDNSim adds it to the power from Liberty, as signoff adds macro_mw, so the total drawn is the
# sum of both.
array set scene_keys {}
set drawn_watts [lindex [sta::design_power [sta::parse_scene scene_keys]] 3]
set block [ord::get_db_block]
set macro_watts {fakeram7_256x256 0.008 fakeram_256x64 0.003}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[dict exists $macro_watts $master]} {
    set_pdnsim_inst_power -inst [$inst getName] -power [dict get $macro_watts $master]
    set drawn_watts [expr {$drawn_watts + [dict get $macro_watts $master]}]
  }
}

# Partitions, at the power of their own placed run, drawn over their M6 pins
if {$design eq "idf_top"} {
  set core_report [file join [file dirname $out_dir] idf_core reports ir.txt]
  if {![file exists $core_report]} {
    error "partition power unknown: $core_report is missing, run make core-ir"
  }
  set partition_watts {}
  foreach line [split [exec cat $core_report] \n] {
    if {[lindex $line 0] eq "power_mw"} {
      set partition_watts [expr {[lindex $line 1] / 1000.0}]
    }
  }
  if {$partition_watts eq {}} {
    error "no power_mw line in $core_report"
  }
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "idf_core"} {
      set_pdnsim_inst_power -inst [$inst getName] -power $partition_watts
      set drawn_watts [expr {$drawn_watts + $partition_watts}]
    }
  }
}

# Sources and limit
# The partition is fed over its M6 pins. The top is fed at the bumps, as signoff is given them in
# power.sources: one point on each crossing of the net's M8 and M9 straps under one of its pads.
# The same points go to reports/power_sources.toml for the signoff configuration.
set supply 0.70
if {$design eq "idf_core"} {
  set limit_pct 1.0
} else {
  set limit_pct 2.0
  source [file dirname [info script]]/bumps.tcl
  set sources [open $out_dir/reports/power_sources.toml w]
  puts $sources "# Bump feed points, written by flow/ir.tcl from the top's placed database"
  puts $sources "\[power.sources\]"
  foreach net {VDD VSS} {
    set points [bump_points $net]
    set vsrc [open $out_dir/reports/bumps_$net.csv w]
    set entries {}
    foreach {x y} $points {
      puts $vsrc [format "%.4f,%.4f,1.0,%.2f" $x $y [expr {$net eq "VDD" ? $supply : 0.0}]]
      lappend entries [format {["M9", %.3f, %.3f]} $x $y]
    }
    close $vsrc
    puts $sources "$net = \["
    foreach {first second third fourth} $entries {
      puts $sources "  [join [concat $first $second $third $fourth] {, }],"
    }
    puts $sources "\]"
    puts [format "%s: %d bumps, %d feed points" $net [expr {[llength [bump_centres $net]] / 2}] [expr {[llength $points] / 2}]]
  }
  close $sources
}

set handle [open $out_dir/reports/ir.txt w]
set worst 0.0
foreach net {VDD VSS} {
  set_pdnsim_net_voltage -net $net -voltage [expr {$net eq "VDD" ? $supply : 0.0}]
  set voltage_file $out_dir/reports/ir_$net.csv
  if {$design eq "idf_core"} {
    analyze_power_grid -net $net -voltage_file $voltage_file
  } else {
    analyze_power_grid -net $net -vsrc $out_dir/reports/bumps_$net.csv -voltage_file $voltage_file
  }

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
puts $handle [format "power_mw %.2f" [expr {1000 * $drawn_watts}]]
close $handle
puts [exec cat $out_dir/reports/ir.txt]

if {$worst > $limit_pct} {
  error [format "static IR drop %.3f%% is over the %.1f%% limit" $worst $limit_pct]
}
