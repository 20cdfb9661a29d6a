# Asynchronous resets

# Bound the reset inputs
# core_rst_n and axi_rst_n assert at any time and release through the reset synchronizers, so they have no
# clock. A bound from the port keeps each reset wire short, and the hold check is dropped because no edge launches it.
set_max_delay -ignore_clock_latency $reset_bound -from [get_ports {core_rst_n axi_rst_n}]

# Drop the reset hold checks
# The asynchronous resets have no launching clock, so a hold check against one has no meaning.
set_false_path -hold -from [get_ports {core_rst_n axi_rst_n}]
