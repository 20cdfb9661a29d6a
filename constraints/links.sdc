# Link ports

# Collect the link ports
set link_inputs [get_ports {port*_in_valid port*_in_vc port*_in_flit port*_out_credit port*_out_credit_vc}]
set link_outputs [get_ports {port*_in_credit port*_in_credit_vc port*_out_valid port*_out_vc port*_out_flit}]

# Time the links against the chip's link logic
set link_clock [at_mean_arrival core_clk]
set_input_delay {*}$link_clock -max 2.5 $link_inputs
set_input_delay {*}$link_clock -min 0.0 $link_inputs
set_output_delay {*}$link_clock -max 2.5 $link_outputs
set_output_delay {*}$link_clock -min 0.0 $link_outputs
