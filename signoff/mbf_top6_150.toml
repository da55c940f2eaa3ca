# Six-beam top at 150 MHz: the derivative's sources with the grade's clocks, over its own locked limits
include = "signoff/mbf_top6_150.limits.toml"
design = "build/grade/design.json"
patience = 3

# aclk is the chip's divide-by-two of clk, with aligned rising edges
related_clocks = [["clk", "aclk"]]

[files]
synth = "build/grade/synth/synth.v"
def = "build/mbf_top6_150/final.def"
gds = "build/mbf_top6_150/final.gds"

# The kit's density rules are left to the chip, whose fill adds TopMetal2,
# Activ and GatPoly and is read on the whole die. The top's GDS is filled on
# Metal1 to TopMetal1, and the tiles bring their own fill.
[decks]
density = false

[[mode]]
name = "func"
sdc = ["build/grade/src/constraints/mbf_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["build/grade/src/constraints/mbf_top_shift.sdc"]

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "mbf_tile"
lef = "build/mbf_tile6_150/views/mbf_tile.lef"
gds = "build/mbf_tile6_150/final.gds"
lib = { slow = "build/mbf_tile6_150/views/mbf_tile_slow_1p08V_125C.lib", typical = "build/mbf_tile6_150/views/mbf_tile_typ_1p20V_25C.lib", fast = "build/mbf_tile6_150/views/mbf_tile_fast_1p32V_m40C.lib" }
report = "build/signoff/mbf_tile6_150/report.json"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0, "mbf_tile/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement, through the tiles' chains too; the RTL ties scan_out and the tiles' scan inputs low, and with scan_en low no flop reads a scan input"

# Port budgets that the specification leaves open: the scan ports, the
# functional ports in shift mode, and the drivers and loads of all other
# ports. Each repeats what the constraints set.
[[timing.port]]
name = "scan_in*"
input_ns = [0.0, 3.0]

[[timing.port]]
name = "scan_out*"
output_ns = [0.0, 3.4]

[[timing.port]]
name = "afe_*"
modes = ["shift"]
input_ns = [0.0, 3.0]

[[timing.port]]
name = "ser_*"
modes = ["shift"]
output_ns = [0.0, 3.4]

[[timing.port]]
name = "s_axi_*"
modes = ["shift"]
input_ns = [0.0, 7.5]
output_ns = [0.0, 7.5]

[[timing.port]]
name = "*"
driver = "sg13g2_buf_2"
load_ff = 10

# AXI4-Lite bits that the register map doesn't use
[[allow]]
what = "constant_output"
names = ["s_axi_bresp[0]", "s_axi_rresp[0]"]
reason = "the slave answers OKAY (0) or SLVERR (2) only, so bit 0 of each response is always 0"

[[allow]]
what = "unread_input"
names = ["s_axi_wdata[27]", "s_axi_wdata[28]", "s_axi_wdata[29]", "s_axi_wdata[30]", "s_axi_wdata[31]"]
reason = "no register has bits above 26 (the rate in 26:16 is the widest field), and unused bits are ignored on writes"

# scan lockup latches
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "one lockup latch in each scan chain where its aclk flops hand over to clk flops; open while aclk is low, it holds the bit for half a cycle so that a clk edge later than aclk's still shifts it once"

# reset pins
[[crossing]]
scheme = "synchroniser"
from = ["rst_n", "aresetn"]
modes = ["func"]
reason = "asynchronous reset pins, each asserted and released through a two-flop synchronizer on aclk"

[[crossing]]
scheme = "other"
from = ["rst_n", "aresetn"]
modes = ["shift"]
reason = "scan_mode bypasses the reset synchronizers, so in test the pins drive the registers' resets directly"

# power from the workload's first segment of AFE traffic, in the run that
# reads the patched copy's case files
[power]
workload = "test=workload,cases=cases"
from_ns = "traffic_start_ns"
to_ns = "traffic_end_ns"

# coverage
[[coverage.exclude]]
module = "mbf_axi_slave"
text = ["default: begin"]
reason = "the state register resets to IDLE and is only ever loaded with one of the six named states, so no input reaches codes 6 and 7"
