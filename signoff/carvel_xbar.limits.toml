# Carvel-XBAR sign-off limits, from the specification

kind = "block"
kit = "ihp-sg13g2"

# Ceiling at twice the planned 110,000 cells
cells = 220000

# Static IR drop of the block, its 2% share of the chip's 3% per rail, since the drops of the levels add
[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# Core clock, 153.6 MHz, setup uncertainty 3% of the period
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 6.510
uncertainty_ns = [0.05, 0.1953]

# AXI4-Lite clock, half the core clock
[[timing.clock]]
name = ["axi_clk"]
modes = ["func"]
period_ns = 13.020
uncertainty_ns = [0.05, 0.3906]

# Scan shift at 25 MHz on both clocks
[[timing.clock]]
name = ["core_clk", "axi_clk"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# Link ports, timed against the chip's I/O logic at the pad ring
[[timing.port]]
name = ["port*"]
modes = ["func"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]
driver = "sg13g2_buf_4"
load_ff = 20.0

# AXI4-Lite port, timed against the adjacent neighbor on axi_clk
[[timing.port]]
name = ["s_axil_*"]
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "sg13g2_buf_4"
load_ff = 20.0

# Scan ports during shift
[[timing.port]]
name = ["scan_*"]
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_4"
load_ff = 20.0

# Clock and static inputs
[[timing.port]]
name = ["core_clk", "axi_clk", "core_rst_n", "axi_rst_n", "test_mode"]
driver = "sg13g2_buf_8"

# Sustained permutation throughput from the workload run
[[goal]]
figure = "bench_flits_per_port_cycle"
min = 0.99

# Head flit latency without contention, from the zero-load run
[[goal]]
figure = "bench_head_latency_cycles"
max = 7

# Outline at the 56% starting utilization, 2.507 x 2.510 mm, fixed at RTL freeze
[[goal]]
figure = "die_area_um2"
max = 6300000
