# Hongze-MBF top level: SRAMs, AFE and serializer ports, AXI4-Lite, four to six beam tiles as hardened blocks.
kind = "block"
kit = "ihp-sg13g2"

# about 10,000 cells of the top's own planned; this is the ceiling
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

# throughput: four subarray sums per beam per 16 cycles, from the sustained workload
[[goal]]
figure = "sums_per_frame_over_4_per_beam"
value = "bench_sums_per_16_cycles - 4 * bench_beams"
min = 0

# beam count, read from the design's register: six planned, four to six accepted
[[goal]]
figure = "bench_beams"
min = 4
max = 6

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

# die at 53% top utilization: the top's cells and SRAMs (1,005,300 um2)
# over 0.525 outside five tile outlines of 770,627 um2, at most this die
[[goal]]
figure = "die_area_um2"
max = 5770000
