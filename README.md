# Hongze-MBF

Hongze-MBF is a 64-element receive micro-beamformer for one 8x8 patch of a
3D ultrasound matrix probe. It demodulates the AFE's 12-bit samples to
complex baseband, delays each element by whole samples in eight two-port
SRAMs, and forms five receive beams by rotating each element with its own
phase accumulator and summing every 4x4 subarray. It runs at 133.33 MHz in
IHP SG13G2, as a top level (`mbf_top`) holding five copies of one hardened
beam tile (`mbf_tile`).

![Placed top level: three tiles north, two south around the memory bay, one SRAM row in the spine](runs/mbf_top_placed.png)

The plan and specification are in `doc/plan.rst`, the ports and registers in
`doc/interface.rst`, the design review in `doc/design_review.rst` and the
notes for chip integration in `doc/integration.rst`.

## Status

Both levels are routed to GDS, and one `make signoff` from a clean checkout
of commit 5055eab gave SIGNOFF PASS at the tile and at the top, with every
own check passing except the two utilization targets (run record
make-signoff-1). Those two misses are listed with their figures in
`signoff/pending`. The figures below come from that run unless a run is
named.

| target | specification | measured | run |
|---|---|---|---|
| core clock, slow corner | 7.5 ns | setup slack +0.445 ns tile, +0.788 ns top, +0.565 ns flat | sign-off, flat timing |
| hold, fast corner | 0 ns or more | +0.078 ns tile, +0.081 ns top and flat | sign-off, flat timing |
| AXI clock | 15 ns, divided from clk | in the top's sign-off, handoff registers within 0.042 ns of clk | top-route-1 |
| scan shift | 25 MHz | +9.843 ns setup, +0.081 ns hold at the top | sign-off, shift mode |
| beams | 4 to 6, nearest 118,000 placed cells | 5 (111,671 placed cells at the trial) | sizing |
| throughput | 4 sums per beam per 16 cycles | 20 per 16 cycles | bench `+test=workload` |
| latency | at most 32 cycles, one value | 21 (L = 19), spread 0 | bench `+test=workload`, `+test=latency` |
| outline | 1.6:1 | 3,224.64 x 2,018.52 um (1.598) | top-route-1 |
| tile utilization | 58% | 51.9% of the core, routed (open) | tile-signoff-2 |
| top utilization | 53% | 45.3% of the die less the tiles (open) | top-route-1 |
| channels | at most 40 um | 39.84 um | top-route-1 |
| static IR drop | 1.5% per level | 0.140% tile, 0.138% top, fed at the pins | sign-off |
| scan | 8 chains per tile and top | 8 chains of 504 or 505 flops per tile, 8 of 2,797 to 2,803 through the block, shift simulation passes | tile-route-1, top-route-1 |
| power | | 23.5 mW per tile, 164.2 mW at the top with its tiles, on the workload | sign-off |
| DRC, LVS | no violation | none at either level | sign-off |

The tile's utilization target is missed because its core was sized from an
assumed 20% growth over synthesis, while the routed tile grew 8.3%. The
static drop is computed with the supplies ideal at the level's own pins,
since the chip's bumps are not known here. Figures that rest on the SRAMs
use the kit's Liberty views of the macro.

RTL freeze is declared at commit f0efe06, the last change of the RTL, made
for a failing bench step (a transfer accepted during a core reset). Any later
change of the RTL needs a reason from a report, a review or a failing test,
named in its commit.

The run records are in `runs/`, with one table of all runs in
`runs/runs.csv` and the recorded sign-off figures in `runs/signoff.csv`.

## Building and testing

The project needs the installed tools named in `tools/README.rst` (synthesis,
layout, simulation and equivalence), OpenROAD with OpenSTA, Yosys,
Verilator, KLayout, Python 3, and the sign-off command `signoff`, which
judges every level. The IHP SG13G2 kit and the flow platform are read from
`$PDK_ROOT` and `$FLOW_HOME`.

The test command, which CI runs, is

    make ci

It runs the model's self-test, the tile's flow through global placement with
its constraint, macro and supply checks and an equivalence proof of the
placed netlist, the floorplan and scan target check, the early sign-off of
the top's constraints, the sign-off checks lock, design, bench, coverage and
mutants at both levels, and the four-state reset check. It ends with a line
counting the steps that passed and failed, and takes about 20 minutes.

`make signoff` rebuilds both levels to GDS, runs the whole sign-off of the
tile and then of the top, and then the project's own checks (floorplan and
scan targets of both routed levels, scan shift through every chain, flat
timing across the levels in both modes at both corners, the four-state
reset check). The layout of both levels takes a few minutes on eight
threads; the two sign-off runs take about 20 and 35 minutes, most of it
DRC. Other targets: `make place-tile route-tile gds-tile views-tile`,
`make place-top route-top gds-top flat-timing-top`. `build/` may be a link
to a cache folder.
