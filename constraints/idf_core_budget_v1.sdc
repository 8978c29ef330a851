# Partition port budgets, version 1, from the floorplan
# Each stream has its repeater flop at the top within about 50 um of the slot's pins, so the top's
# side is about 95 ps and the partition's about 70 ps in and 100 ps out. Each side gets its own
# estimate plus half of what is left of the 898 ps.

# Boundary drive and load
# Both stand for a top-level repeater flop about 25 um from the pin.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Budgets count from the registers' mean clock arrival
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Gather, south edge
set gather_inputs [get_ports {gat_credit gat_rsp_valid gat_rsp_data[*]}]
set gather_outputs [get_ports {gat_req_valid gat_req_end gat_req_bank[*] gat_req_addr[*]}]
set_input_delay {*}$outside -max 460 $gather_inputs
set_input_delay {*}$outside -min 0 $gather_inputs
set_output_delay {*}$outside -max 430 $gather_outputs
set_output_delay {*}$outside -min 0 $gather_outputs

# Tile streams, north edge
set tile_inputs [get_ports {tile_in_valid tile_in_data[*] tile_in_last tile_out_ready}]
set tile_outputs [get_ports {tile_in_ready tile_out_valid tile_out_data[*] tile_out_last tile_out_clipped[*]}]
set_input_delay {*}$outside -max 460 $tile_inputs
set_input_delay {*}$outside -min 0 $tile_inputs
set_output_delay {*}$outside -max 430 $tile_outputs
set_output_delay {*}$outside -min 0 $tile_outputs

# Candidates and configuration, west edge
set west_inputs [get_ports {cand_valid cand_data[*] cfg_valid cfg_addr[*] cfg_data[*]}]
set west_outputs [get_ports {cand_ready cfg_ack}]
set_input_delay {*}$outside -max 460 $west_inputs
set_input_delay {*}$outside -min 0 $west_inputs
set_output_delay {*}$outside -max 430 $west_outputs
set_output_delay {*}$outside -min 0 $west_outputs

# Reset and test controls, west edge
# Each slot's reset comes from its own copy of the top's last retiming register beside the slot
# (255 to 316 ps at the pin at placement), so the top's side is taken as 330 ps here. scan_en and
# test_mode are constant in this mode.
set control_inputs [get_ports {rst_n test_mode}]
set_input_delay {*}$outside -max 580 $control_inputs
set_input_delay {*}$outside -min 0 $control_inputs

# Scan enable
set scan_enable_delay [expr {[info exists flow_scan_enable_delay] ? $flow_scan_enable_delay : 580}]
set_input_delay {*}$outside -max $scan_enable_delay [get_ports scan_en]
set_input_delay {*}$outside -min 0 [get_ports scan_en]

# Scan, west edge
# The chains run straight to the top's scan pins below the slot's column, so the partition sees
# the top's 480 ps pin budget plus up to about 280 um of top wire.
set scan_inputs [get_ports {scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]
set_input_delay {*}$outside -max 660 $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs
set_output_delay {*}$outside -max 660 $scan_outputs
set_output_delay {*}$outside -min 0 $scan_outputs
