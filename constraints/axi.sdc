# AXI4-Lite port

# Collect the AXI ports
set axi_inputs [get_ports {s_axil_awvalid s_axil_awaddr s_axil_wvalid s_axil_wdata s_axil_wstrb s_axil_bready s_axil_arvalid s_axil_araddr s_axil_rready}]
set axi_outputs [get_ports {s_axil_awready s_axil_wready s_axil_bvalid s_axil_bresp s_axil_arready s_axil_rvalid s_axil_rdata s_axil_rresp}]

# Time the port against the neighbor block
set axi_clock [at_mean_arrival axi_clk]
set_input_delay {*}$axi_clock -max 5.0 $axi_inputs
set_input_delay {*}$axi_clock -min 0.0 $axi_inputs
set_output_delay {*}$axi_clock -max 5.0 $axi_outputs
set_output_delay {*}$axi_clock -min 0.0 $axi_outputs
