# Carvel-XBAR ECO sign-off configuration

include = ["signoff/carvel_xbar.limits.toml", "signoff/carvel_xbar_sources.toml"]
name = "carvel_xbar-eco160"
design = "design.json"
patience = 4

# axi_clk is core_clk divided by two outside the block, with rising edges aligned
related_clocks = [["axi_clk", "core_clk"]]

# Name the build and the ECO layout
# -D eco_layout=FOLDER points the run at another routed layout of the same names.
[vars]
build = "build"
eco_layout = "build/eco/final"

# Read the ECO layout
# The function is frozen, so the base synthesized netlist stays the reference for equivalence.
[files]
synth = "$build/synth/carvel_xbar.v"
def = "$eco_layout/carvel_xbar.def"
gds = "$eco_layout/carvel_xbar.gds"

# Compare with the routed base
# The ECO may resize, buffer and move cells. Ports, pins, the outline, the logic and the clock tree stay as routed.
[frozen]
start = "$build/final/carvel_xbar.def"
keep = ["ports", "pins", "pin_order", "outline", "logic", "clock_tree"]

# Core clock at 160 MHz
[[goal]]
figure = "period_ns"
max = 6.25

# ECO instance budget, 5% of the base database's instances
# make eco-budget counts the components of the base DEF, the layout laid out at the 160 MHz clock from the RTL
# with the AXI reset mend (run base-1): 282,270 instances, 116,126 of them fill cells and 166,144 without them.
# 5% of the smaller count, rounded down, is 8,307. make eco-budget fails once a rebuilt base gives another figure
# than this max.
[[goal]]
figure = "eco_cells_changed"
value = "cells_added + cells_removed + cells_resized + cells_moved"
max = 8307

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# Functional mode at 160 MHz
# Scan shift stays at 25 MHz, so the base shift constraints serve the ECO unchanged.
[[mode]]
name = "func"
sdc = ["constraints/eco/carvel_xbar_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/carvel_xbar_shift.sdc"]

# Link and AXI ports in shift mode
# The functional ports keep their budgets while scan shifts, so every input and output stays timed.
[[timing.port]]
name = ["port*"]
modes = ["shift"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]
driver = "sg13g2_buf_4"
load_ff = 20.0

[[timing.port]]
name = ["s_axil_*"]
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "sg13g2_buf_4"
load_ff = 20.0

# Scan ports in functional mode
# scan_out is driven by functional flops and scan_in reaches their scan inputs, so both keep the link budget.
[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]
driver = "sg13g2_buf_4"
load_ff = 20.0

# Reset views across the domains
[[crossing]]
scheme = "synchroniser"
from = ["core_rst_n"]
to = ["u_axil_slave.u_core_reset_sync.first_stage"]
modes = ["func"]
reason = "the AXI slave follows the core reset through a two-flop synchronizer on axi_clk, whose flops have no reset"

[[crossing]]
scheme = "synchroniser"
from = ["axi_rst_n"]
to = ["u_cfg_bus.u_axi_reset_sync.first_stage"]
modes = ["func"]
reason = "the configuration bus follows the AXI reset through a two-flop synchronizer on core_clk, whose flops have no reset"

# Reset pins
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "axi_rst_n"]
modes = ["func"]
reason = "each reset asserts at once and is released through its domain's two-flop reset synchronizer. A register that drives the other domain resets through its D input from a copy that is synchronized in assertion too, and neither it nor any register that feeds it takes its input from a register that the reset clears at once, so each path between the domains stays timed in reset. The slave forms a request only if the master's valids are still high at the handshake edge, and the configuration bus takes a request only once its view of the AXI reset has sampled the port at a core edge after the one that formed it, so a request formed from signals that the reset changed is never taken"

# Resets in shift mode
[[crossing]]
scheme = "other"
from = ["core_rst_n", "axi_rst_n"]
modes = ["shift"]
reason = "test_mode passes both resets straight to the reset pins for scan, and the tester holds them inactive while it shifts"

# Upper write data bits
[[allow]]
what = "unread_input"
names = ["s_axil_wdata[16]", "s_axil_wdata[17]", "s_axil_wdata[18]", "s_axil_wdata[19]", "s_axil_wdata[20]", "s_axil_wdata[21]", "s_axil_wdata[22]", "s_axil_wdata[23]", "s_axil_wdata[24]", "s_axil_wdata[25]", "s_axil_wdata[26]", "s_axil_wdata[27]", "s_axil_wdata[28]", "s_axil_wdata[29]", "s_axil_wdata[30]", "s_axil_wdata[31]"]
reason = "no register of the map is wider than 16 bits, so writes ignore bits 31 to 16 of the write data"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the chains stitched after placement"

# Workload at 160 MHz
# Sign-off adds the design's first clock period, 6.51 ns, to every run. The bench reads the first period that it
# is given, so the workload's own one comes first and runs the core at the ECO's period.
[power]
workload = "test=workload +period_ns=6.25"

[decks]
extra_rules = false
