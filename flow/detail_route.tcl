# Detailed routing
source [file dirname [info script]]/platform.tcl

set design $::env(DESIGN)
set out_dir $::env(OUT_DIR)

read_db $out_dir/5_2_grt.odb
source [file dirname [info script]]/layers_$design.tcl

detailed_route -output_drc $out_dir/reports/route_drc.rpt -droute_end_iter 64 -verbose 1 -or_seed 1

# A routed database with shorts or spacing faults is kept for inspection, and the stage fails.
write_db $out_dir/5_3_route.odb
set violations [detailed_route_num_drvs]
puts "Detailed routing violations: $violations"
if {$violations > 0} {
  error "detailed routing left $violations violations"
}
