# Partition port budgets, version 2, from the flat timing of both routed levels on version 1
# The worst of the four slots sets each group. doc/spec.rst derives the figures.

# Boundary drive and load
# Every input is driven by a BUFx4 through 20 fF of top wire (about 100 um), which gives up to
# 85 ps of transition at the partition's first cells at SS, and every output drives 15 fF. The
# timing views carry 85 ps as each input pin's max_transition and 15 fF as each output pin's
# max_capacitance, so the top's repair and its sign-off hold the top to this boundary.
set ::boundary_input_transition 85
set ::boundary_output_load 15
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 20 [all_inputs -no_clocks]
set_load $::boundary_output_load [all_outputs]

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
set control_inputs [get_ports {rst_n test_mode}]
set_input_delay {*}$outside -max 580 $control_inputs
set_input_delay {*}$outside -min 0 $control_inputs

# The layout flow leaves scan_en free and sets its delay by flow_scan_enable_delay,
# since the enable only changes while the clock runs at the shift period.
set scan_enable_delay [expr {[info exists flow_scan_enable_delay] ? $flow_scan_enable_delay : 580}]
set_input_delay {*}$outside -max $scan_enable_delay [get_ports scan_en]
set_input_delay {*}$outside -min 0 [get_ports scan_en]

# Scan, west edge
set scan_inputs [get_ports {scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]
set_input_delay {*}$outside -max 660 $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs
set_output_delay {*}$outside -max 660 $scan_outputs
set_output_delay {*}$outside -min 0 $scan_outputs
