# Hongze-MBF six-beam block at 150 MHz: the speed grade of the six-beam derivative, for a 37.5 MS/s AFE.
kind = "block"
kit = "ihp-sg13g2"

# about 10,000 cells of the top's own planned for six tiles; this is the ceiling
cells = 20000

[limits]
# 3% static drop per rail, shared between the levels: 1.5% top, 1.5% tile
ir_drop_pct = 1.5

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# core clock, functional: 150 MHz, rounded down
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 6.666
uncertainty_ns = [0.05, 0.225]

# AXI clock, core clock divided by two
[[timing.clock]]
name = "aclk"
modes = ["func"]
period_ns = 13.332
uncertainty_ns = [0.05, 0.225]

# scan shift at 25 MHz, both clock ports
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.225]

# Port budgets stay in nanoseconds: the neighbours' delays don't scale with our clock.

# AFE data, valid and receive gate
[[timing.port]]
name = "afe_*"
modes = ["func"]
input_ns = [0.0, 3.0]
driver = "sg13g2_buf_2"
load_ff = 10

# serializer stream
[[timing.port]]
name = "ser_*"
modes = ["func"]
output_ns = [0.0, 3.4]
driver = "sg13g2_buf_2"
load_ff = 10

# AXI4-Lite, on aclk
[[timing.port]]
name = "s_axi_*"
modes = ["func"]
input_ns = [0.0, 7.5]
output_ns = [0.0, 7.5]
driver = "sg13g2_buf_2"
load_ff = 10

# six beams, read from the design's register
[[goal]]
figure = "bench_beams"
min = 6
max = 6

# throughput: four subarray sums per beam per 16 cycles, 24 in all, from the sustained workload
[[goal]]
figure = "bench_sums_per_16_cycles"
min = 24

[[goal]]
figure = "sums_per_frame_over_4_per_beam"
value = "bench_sums_per_16_cycles - 4 * bench_beams"
min = 0

# latency at zero coarse delay: every sum within 32 cycles of its subarray's last beat
[[goal]]
figure = "bench_max_latency_cycles"
max = 32

# identical for every beam, subarray and firing within a run
[[goal]]
figure = "bench_max_latency_spread_cycles"
max = 0

# and across runs
[[goal]]
figure = "latency_spread_between_runs_cycles"
value = "bench_max_latency_cycles - bench_min_latency_cycles"
max = 0

# die with at most 8% more area than the six-beam derivative at each level:
# six tiles of at most 832,900 um2 and the top's cells (about 250,200 um2
# measured) 8% larger with the SRAMs, at 52% top utilization, the floorplan
# check's floor, need 6,998,000 um2 (6,960,000 at 53%)
[[goal]]
figure = "die_area_um2"
max = 7000000
