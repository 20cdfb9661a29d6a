# Port drivers and loads

# Drive the clock and static inputs
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports {core_clk axi_clk core_rst_n axi_rst_n test_mode}]

# Drive the link and AXI inputs
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports {port*_in_valid port*_in_vc port*_in_flit port*_out_credit port*_out_credit_vc}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports {s_axil_awvalid s_axil_awaddr s_axil_wvalid s_axil_wdata s_axil_wstrb s_axil_bready s_axil_arvalid s_axil_araddr s_axil_rready}]

# Drive the scan inputs
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports {scan_en scan_in}]

# Load every output with 20 fF
set_load 0.020 [all_outputs]
