# Beam tile of the six-beam derivative: the same tile hardened in a wider, shorter outline, six instances at mbf_top6.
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

# core clock, functional
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 7.5
uncertainty_ns = [0.05, 0.225]

# scan shift at 25 MHz
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.225]

# outline at 58% utilization: the routed tile's cells (430,122 um2) over
# 0.575 give a core of 748,000 um2 and, with the 7.68 um ring, this outline
[[goal]]
figure = "die_area_um2"
max = 775000
