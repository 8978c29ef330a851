# Global placement, before the scan chains are stitched
source [file dirname [info script]]/platform.tcl

set design $::env(DESIGN)
set out_dir $::env(OUT_DIR)

read_db $out_dir/3_pdn.odb
foreach lib [concat $slow_libs $macro_libs $::env(BLOCK_LIBS)] {
  read_liberty $lib
}
read_constraints $::env(SDC_FILE)
source $platform_dir/setRC.tcl
source [file dirname [info script]]/layers_$design.tcl
set_dont_use $dont_use_cells

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Port buffers
remove_buffers
buffer_ports

# Global placement
# The target density sits 12 points above the cells' share of the area left free by macros
# and blockages, so the placer spreads them evenly instead of packing them. The top's cells fill
# only a few percent of its free area, so there the target is set high instead, which keeps each
# unit in a tight cluster rather than smeared along the wires between its neighbours.
set density [expr {min(0.9, max(0.6, [gpl::get_global_placement_uniform_density] + 0.12))}]
if {$design eq "idf_top"} {
  set density 0.8
}
puts [format "Placement density %.2f" $density]
global_placement -timing_driven -density $density -pad_left 1 -pad_right 1

write_db $out_dir/4_1_global.odb
