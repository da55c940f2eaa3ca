# Hongze-MBF

Hongze-MBF is a 64-element receive micro-beamformer for one 8x8 patch of a
3D ultrasound matrix probe. It demodulates the AFE's 12-bit samples to
complex baseband, delays each element by whole samples in eight two-port
SRAMs, and forms five receive beams by rotating each element with its own
phase accumulator and summing every 4x4 subarray. It runs at 133.33 MHz in
IHP SG13G2, as a top level (`mbf_top`) holding five copies of one hardened
beam tile (`mbf_tile`).

![Routed top level: three tiles north, two south around the memory bay, one SRAM row in the spine](runs/mbf_top_routed.png)

The plan and specification are in `doc/plan.rst`, the ports and registers in
`doc/interface.rst`, the design review in `doc/design_review.rst` and the
notes for chip integration in `doc/integration.rst`.

## Status

Both levels are routed to GDS. One `make signoff` from a clean checkout of
commit 1b7464f, with both resets synchronized for assertion as well as
release, gave SIGNOFF PASS at the tile and at the top, with every own check
passing except the top's utilization (run record make-signoff-4). That miss
stays open in `signoff/pending` with its figure and cause. The figures
below come from that run.

| target | specification | measured | run |
|---|---|---|---|
| core clock, slow corner | 7.5 ns | setup slack +0.439 ns tile, +0.590 ns top, +0.497 ns flat | sign-off, flat timing |
| hold, fast corner | 0 ns or more | +0.065 ns tile, +0.082 ns top and flat | sign-off, flat timing |
| AXI clock | 15 ns, divided from clk, edges within 0.1 ns | timed with 0.1 ns more uncertainty between the clocks | sign-off |
| scan shift | 25 MHz | +7.487 ns setup, +0.082 ns hold at the top | sign-off, shift mode |
| beams | 4 to 6, nearest 118,000 placed cells | 5 (111,671 placed cells at the trial) | sizing |
| throughput | 4 sums per beam per 16 cycles | 20 per 16 cycles | bench `+test=workload` |
| latency | at most 32 cycles, one value | 21 (L = 19), spread 0 | bench `+test=workload`, `+test=latency` |
| outline | 1.6:1 | 3,082.56 x 1,926.60 um (1.600) | floorplan-3 |
| tile utilization | 58% | 57.8% of a 984.00 x 756.00 um core, routed | floorplan-3 |
| top utilization | 53% | 48.2% of the die less the tiles (open) | make-signoff-4 |
| channels | at most 40 um | 39.84 um | floorplan-3 |
| static IR drop | 1.5% per level | 0.155% tile, 0.136% top, fed at the pins | sign-off |
| scan | 8 chains per tile and top | 8 chains of 504 or 505 flops per tile, 8 of about 2,800 through the block, shift simulation passes | make-signoff-4 |
| power | | 23.4 mW per tile, 163.2 mW at the top with its tiles, on the workload | sign-off |
| DRC, LVS | no violation | none at either level | sign-off |

The top's utilization is missed because the die is three tiles wide at
1.6:1, the memory bay takes a tile column, and the spine's strips need
378 um to route. Three floorplans reached 44.2%, 45.3% and 48.1% (48.2%
after the reset change). The
static drop is computed with the supplies ideal at the level's own pins,
since the chip's bumps are not known here. Figures that rest on the SRAMs
use the kit's Liberty views of the macro.

RTL freeze was declared at commit f0efe06. The one change since is commit
f458640, which synchronizes the assertion of both resets after a review
case showed that an asynchronous assertion could corrupt a transfer between
the clock domains (review row S2, run record reset-sync-1). Any later change
of the RTL needs a reason from a report, a review or a failing test, named
in its commit.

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
reset check). The whole target took 62 minutes in make-signoff-4, most
of it the two sign-off runs' DRC, gate simulation and mutants.

`make handoff` writes the hand-off views of the block (GDS, LEF, Liberty
per corner, netlist, SPEF, SDC and the AFE and serializer pin orders) into
`build/handoff/`, as the integration notes describe. Other targets are
`make place-tile route-tile gds-tile views-tile` and
`make place-top route-top gds-top flat-timing-top`. `build/` may be a link
to a cache folder.
