# Top-level sign-off: implementation settings over the locked limits
include = "signoff/mbf_top.limits.toml"
design = "design.json"
patience = 3

# aclk is the chip's divide-by-two of clk, with aligned rising edges
related_clocks = [["clk", "aclk"]]

[files]
synth = "build/synth_top/synth.v"
def = "build/mbf_top/final.def"
gds = "build/mbf_top/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/mbf_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mbf_top_shift.sdc"]

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "mbf_tile"
lef = "build/mbf_tile/views/mbf_tile.lef"
gds = "build/mbf_tile/final.gds"
lib = { slow = "build/mbf_tile/views/mbf_tile_slow_1p08V_125C.lib", typical = "build/mbf_tile/views/mbf_tile_typ_1p20V_25C.lib", fast = "build/mbf_tile/views/mbf_tile_fast_1p32V_m40C.lib" }
report = "build/signoff/mbf_tile/report.json"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement; the RTL ties scan_out low"

# reset pins
[[crossing]]
scheme = "reset"
from = ["rst_n", "aresetn"]
modes = ["func"]
reason = "asynchronous reset pins, each released through two-flop synchronizers"

[[crossing]]
scheme = "other"
from = ["rst_n", "aresetn"]
modes = ["shift"]
reason = "scan_mode bypasses the reset synchronizers, so in test the pins drive the registers' resets directly"

# power from the workload's first segment of AFE traffic
[power]
workload = "test=workload"
from_ns = "traffic_start_ns"
to_ns = "traffic_end_ns"
