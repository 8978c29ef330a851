# Top-level port budgets, functional clock

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Pixel streams, west edge
set pixel_inputs [get_ports {pix_key_valid pix_key_data[*] pix_key_sof pix_key_eol pix_new_valid pix_new_data[*] pix_new_sof pix_new_eol}]
set pixel_outputs [get_ports {pix_key_ready pix_new_ready}]
set_input_delay {*}$outside -max 330 $pixel_inputs
set_input_delay {*}$outside -min 0 $pixel_inputs
set_output_delay {*}$outside -max 330 $pixel_outputs
set_output_delay {*}$outside -min 0 $pixel_outputs

# DMA streams, north edge
set dma_inputs [get_ports {dma_in_valid dma_in_data[*] dma_in_last dma_out_ready}]
set dma_outputs [get_ports {dma_in_ready dma_out_valid dma_out_data[*] dma_out_last}]
set_input_delay {*}$outside -max 480 $dma_inputs
set_input_delay {*}$outside -min 0 $dma_inputs
set_output_delay {*}$outside -max 480 $dma_outputs
set_output_delay {*}$outside -min 0 $dma_outputs

# Reset, test controls and scan, south edge
set control_inputs [get_ports {rst_n test_mode scan_in[*]}]
set_input_delay {*}$outside -max 480 $control_inputs
set_input_delay {*}$outside -min 0 $control_inputs

# Scan enable
set scan_enable_delay [expr {[info exists flow_scan_enable_delay] ? $flow_scan_enable_delay : 480}]
set_input_delay {*}$outside -max $scan_enable_delay [get_ports scan_en]
set_input_delay {*}$outside -min 0 [get_ports scan_en]
set_output_delay {*}$outside -max 480 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
