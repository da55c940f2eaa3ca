# Hongze-MBF six-beam derivative: the top level with six beam tiles, in an outline of its own.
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

# core clock, functional
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 7.5
uncertainty_ns = [0.05, 0.225]

# AXI clock, core clock divided by two
[[timing.clock]]
name = "aclk"
modes = ["func"]
period_ns = 15.0
uncertainty_ns = [0.05, 0.225]

# scan shift at 25 MHz, both clock ports
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.225]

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

# die at 53% top utilization: the top's cells and SRAMs, about 1,017,000 um2
# (1,009,000 measured with five tiles, plus about 8,000 for the sixth tile's
# share), at 52%, the floorplan check's floor, outside six tile outlines of
# about 770,900 um2 (mbf_tile6): at most this die
[[goal]]
figure = "die_area_um2"
max = 6580000
