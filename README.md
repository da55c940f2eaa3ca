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

The design is not signed off. Both levels are placed on their floorplans at
full size, and the testbench passes on the RTL. Clock trees, routing, GDS and
the whole sign-off runs are the next work. Figures below come from commit
7ea0dbd (layout) and the sign-off bench run on commit 6b30ff6.

| target | specification | measured | run |
|---|---|---|---|
| core clock, slow corner | 7.5 ns | tile WNS +0.581 ns, top +1.407 ns, placed, ideal clocks | tile-place-2, top-place-4 |
| AXI clock | 15 ns | top aclk paths +4.4 ns, placed | top-place-2 |
| scan shift | 25 MHz | not yet timed | |
| beams | 4 to 6, nearest 118,000 placed cells | 5 (111,671 placed cells) | sizing |
| throughput | 4 sums per beam per 16 cycles | 20 per 16 cycles | bench `+test=workload` |
| latency | at most 32 cycles, one value | 21 (L = 19), spread 0 | bench `+test=workload`, `+test=latency` |
| outline | 1.6:1 | 3,224.64 x 2,018.52 um (1.598) | top-place-4 |
| tile utilization | 58% | core sized for 58%, 50.0% placed before the clock tree | tile-place-2 |
| top utilization | 53% | 44.1% (open) | top-place-4 |
| channels | at most 40 um | 39.84 um | top-place-4 |
| static IR drop | 1.5% per level | not yet run | |
| scan | 8 chains per tile and top | flops swapped to scan flops, chains not yet stitched | |

The open items and their figures are listed in `signoff/pending`. The run
records are in `runs/`, with one table of all runs in `runs/runs.csv`.

## Building and testing

The project needs the installed tools named in `tools/README.rst` (synthesis,
layout, simulation and equivalence), OpenROAD, Yosys, Verilator, KLayout,
Python 3, and the sign-off command `signoff`, which judges every level. The
IHP SG13G2 kit and the flow platform are read from `$PDK_ROOT` and
`$FLOW_HOME`.

The test command, which CI runs, is

    make ci

It runs the model's self-test, the tile's flow through global placement with
its constraint, macro and supply checks and an equivalence proof of the
placed netlist, the floorplan and scan target check, the early sign-off of
the top's constraints, the sign-off checks lock, design, bench and mutants at
both levels, and the four-state reset check. It ends with a line counting the
steps that passed and failed.

Other targets: `make place-tile views-tile place-top` build the layouts
through placement. `build/` may be a link to a cache folder.
