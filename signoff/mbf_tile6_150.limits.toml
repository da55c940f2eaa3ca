# Beam tile of the six-beam block's 150 MHz speed grade, six instances at mbf_top6_150.
kind = "block"
kit = "ihp-sg13g2"

# about 18,000 cells planned; this is the ceiling
cells = 36000

[limits]
# 3% static drop per rail, shared between the levels: 1.5% tile, 1.5% top
ir_drop_pct = 1.5

[routing]
top_layer = "Metal4"
top_supply_layer = "Metal5"

# core clock, functional: 150 MHz, rounded down
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 6.666
uncertainty_ns = [0.05, 0.225]

# scan shift at 25 MHz
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.225]

# outline at 58% utilization, with at most 8% more area than the six-beam
# derivative's tile (771,218 um2) for the faster netlist
[[goal]]
figure = "die_area_um2"
max = 832900
