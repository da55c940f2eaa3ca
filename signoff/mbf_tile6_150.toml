# Beam tile of the 150 MHz grade: the derivative's tile at 6.666 ns, over its own locked limits
include = "signoff/mbf_tile6_150.limits.toml"
design = "build/grade/tile_design.json"

[files]
synth = "build/mbf_tile6_150/synth/synth.v"
def = "build/mbf_tile6_150/final.def"
gds = "build/mbf_tile6_150/final.gds"

# The kit's density rules are left to the chip, whose fill adds TopMetal2,
# Activ and GatPoly and is read on the whole die. The tile's GDS is filled on
# the metals that it routes.
[decks]
density = false

# the SRAMs of the top's RTL, which the tile's bench runs in
[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["build/grade/src/constraints/mbf_tile_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mbf_tile_shift.sdc"]

# port budgets of the tile, from the plan's timing section, in nanoseconds as
# at 7.5 ns; the outputs keep 1.5 ns inside the tile. For each key the first
# entry that matches binds, so the catch-all comes last
[[timing.port]]
name = "feed_data*"
input_ns = [0.0, 3.0]

[[timing.port]]
name = "feed_beat*"
input_ns = [0.0, 3.0]

[[timing.port]]
name = "feed_valid"
input_ns = [0.0, 3.0]

[[timing.port]]
name = "feed_start"
input_ns = [0.0, 3.0]

[[timing.port]]
name = "cfg_*"
input_ns = [0.0, 3.0]

[[timing.port]]
name = "feed_advance"
input_ns = [0.0, 1.5]

# the synchronized core reset, timed as a registered input
[[timing.port]]
name = "rst_n"
input_ns = [0.0, 3.0]

[[timing.port]]
name = "*"
input_ns = [0.0, 1.5]
output_ns = [0.0, 5.166]
driver = "sg13g2_buf_2"
load_ff = 10

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement; the RTL ties scan_out low"

# power from the top's workload, in its first segment of AFE traffic, in
# the run that reads the patched copy's case files
[power]
workload = "test=workload,cases=cases"
from_ns = "traffic_start_ns"
to_ns = "traffic_end_ns"
