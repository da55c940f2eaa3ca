# ECO 2 on ECO 1's routed top: smaller drives and repair buffers taken out
include = "signoff/mbf_top.limits.toml"
design = "build/eco/design.json"
patience = 3

# aclk is the chip's divide-by-two of clk, with aligned rising edges
related_clocks = [["clk", "aclk"]]

[files]
synth = "build/eco/synth/synth.v"
def = "build/eco2/final.def"
gds = "build/eco2/final.gds"

# The kit's density rules are left to the chip, as at the top.
[decks]
density = false

# Only sizes and the repair's buffers may differ from ECO 1's top.
[frozen]
start = "build/eco/final.def"
keep = ["pins", "pin_order", "outline", "placement", "clock_tree", "logic"]
except = [
  # buffers taken out: the recovery stage's list, build/eco2/2_repair_removed.txt
  "load_slew7049",
  "load_slew7064",
  "hold10111",
  "hold8221",
  "hold8233",
  "hold8235",
  "hold8238",
  "hold8241",
  "hold8248",
  "hold8249",
  "hold8251",
  "hold8253",
  "hold8255",
  "hold8257",
  "hold8258",
  "hold8260",
  "hold8262",
  "hold8266",
  "hold8267",
  "hold8269",
  "hold8271",
  "hold8275",
  "hold8279",
  "hold8281",
  "hold8283",
  "hold8285",
  "hold8292",
  "hold8295",
  "hold8298",
  "hold8309",
  "hold8312",
  "hold8314",
  "hold8316",
  "hold8325",
  "hold8344",
  "hold8353",
  "hold8371",
  "hold8379",
  "hold8383",
  "hold8393",
  "hold8401",
  "hold8761",
  "hold8839",
  "hold8841",
  "hold8843",
  "hold8846",
  "hold8852",
  "hold8857",
  "hold8859",
  "hold8872",
  "hold8981",
  "hold8996",
  "hold9071",
  "hold9132",
  "hold9134",
  "hold9252",
  "hold9254",
  "hold9256",
  "hold9261",
  "hold9266",
  "hold9268",
  "hold9272",
  "hold9275",
  "hold9279",
  "hold9280",
  "hold9281",
  "hold9285",
  "hold9287",
  "hold9288",
  "hold9289",
  "hold9295",
  "hold9296",
  "hold9300",
  "hold9306",
  "hold9307",
  "hold9308",
  "hold9310",
  "hold9313",
  "hold9315",
  "hold9316",
  "hold9317",
  "hold9318",
  "hold9320",
  "hold9322",
  "hold9324",
  "hold9325",
  "hold9326",
  "hold9327",
  "hold9330",
  "hold9331",
  "hold9332",
  "hold9333",
  "hold9334",
  "hold9336",
  "hold9341",
  "hold9342",
  "hold9345",
  "hold9348",
  "hold9349",
  "hold9352",
  "hold9354",
  "hold9355",
  "hold9357",
  "hold9358",
  "hold9360",
  "hold9362",
  "hold9365",
  "hold9367",
  "hold9375",
  "hold9376",
  "hold9377",
  "hold9380",
  "hold9381",
  "hold9387",
  "hold9388",
  "hold9390",
  "hold9394",
  "hold9396",
  "hold9397",
  "hold9399",
  "hold9412",
  "hold9417",
]
reason = "the recovery takes out buffers that the flow's timing and hold repair added where their paths keep a tenth of the clock's period of setup slack and their hold slack stays within 5 ps of the worst"

# ECO size: twice the estimate (plan, ECO 2)
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 88

[[goal]]
figure = "nets_rerouted"
max = 404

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
