# Fill, supplies and the final views
source [file dirname [info script]]/platform.tcl

set design $::env(DESIGN)
set out_dir $::env(OUT_DIR)

read_db $out_dir/$::env(FINAL_SOURCE).odb
read_corner_libraries
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
set_propagated_clock [all_clocks]

filler_placement $fill_cells
global_connect
check_placement -verbose

write_db $out_dir/6_final.odb
write_def $out_dir/6_final.def
write_verilog $out_dir/6_final.v

# Extracted slack, for the run table
# Extraction drops the router's patches (minimum-area and end-of-line fills) from the wires, so it
# runs only after the database and the DEF are written.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_stage_reports $out_dir final

save_image -width 1600 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  [file normalize $out_dir/reports/6_final.png]
