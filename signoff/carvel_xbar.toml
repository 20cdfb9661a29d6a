# Carvel-XBAR sign-off configuration

include = ["signoff/carvel_xbar.limits.toml", "signoff/carvel_xbar_sources.toml"]
design = "design.json"
patience = 4

# axi_clk is core_clk divided by two outside the block, with rising edges aligned
related_clocks = [["axi_clk", "core_clk"]]

[vars]
build = "build"

[files]
synth = "$build/synth/carvel_xbar.v"
def = "$build/final/carvel_xbar.def"
gds = "$build/final/carvel_xbar.gds"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/carvel_xbar_func.sdc"]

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

[decks]
extra_rules = false
