# Clocks

# Create the core clock
create_clock -name core_clk -period $core_clock_period [get_ports core_clk]

# Create the AXI clock
# axi_clk is core_clk divided by two outside the block, with rising edges aligned. Both clocks share one
# time base from 0, so every crossing is timed between its nearest edges, one core period, with no exception.
create_clock -name axi_clk -period $axi_clock_period [get_ports axi_clk]

# Set the core clock uncertainty
set_clock_uncertainty -setup $core_setup_uncertainty [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

# Set the AXI clock uncertainty
set_clock_uncertainty -setup $axi_setup_uncertainty [get_clocks axi_clk]
set_clock_uncertainty -hold 0.05 [get_clocks axi_clk]

# Derate cells and nets for on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -late 1.05 -net_delay
