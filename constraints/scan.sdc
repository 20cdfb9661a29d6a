# Scan ports

# Collect the scan ports
set scan_inputs [get_ports {scan_en scan_in}]
set scan_outputs [get_ports scan_out]

# Time the scan ports against the core clock
# In shift both clocks run at one period with aligned edges, so the core clock also times the AXI chain.
set scan_clock [at_mean_arrival core_clk]
set_input_delay {*}$scan_clock -max $scan_port_delay $scan_inputs
set_input_delay {*}$scan_clock -min 0.0 $scan_inputs
set_output_delay {*}$scan_clock -max $scan_port_delay $scan_outputs
set_output_delay {*}$scan_clock -min 0.0 $scan_outputs
