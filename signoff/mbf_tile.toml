# Beam tile sign-off: implementation settings over the locked limits
include = "signoff/mbf_tile.limits.toml"
design = "designs/mbf_tile.json"

[files]
synth = "build/mbf_tile/synth/synth.v"
def = "build/mbf_tile/final.def"
gds = "build/mbf_tile/final.gds"

# Density is checked at the top, on its GDS with the tiles' fill merged in.
# At the tile the kit's deck holds the block to global minimums on
# TopMetal1 and TopMetal2, which belong to the top and the chip, so its drc
# could never pass, and a tile without a clean drc makes the top check every
# tile's inside again and leaves the top's lvs without its tile.
[decks]
density = false

# the SRAMs of the top's RTL, which the tile's bench runs in
[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/mbf_tile_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mbf_tile_shift.sdc"]

# port budgets of the tile, from the plan's timing section
[[timing.port]]
name = "*"
input_ns = [0.0, 1.5]
output_ns = [0.0, 6.0]
driver = "sg13g2_buf_2"
load_ff = 10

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

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement; the RTL ties scan_out low"

# power from the top's workload, in its first segment of AFE traffic
[power]
workload = "test=workload"
from_ns = "traffic_start_ns"
to_ns = "traffic_end_ns"
