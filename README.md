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

Both levels are routed to GDS on floorplan 4: a die of 3,033.60 x 1,896.00
um (5.75 mm2, exactly 1.6:1) holding five tiles of 983.04 x 786.24 um. One
`make signoff` from a clean checkout of commit dd3357e (run record
make-signoff-5) gave SIGNOFF PASS at the tile and SIGNOFF OPEN at the
top, and the project's own checks passed 8 of 8. The top's open items are
its metal density, each in `signoff/pending` with its figure and cause: the
fill that the platform's rules fit between the routes leaves Metal1 to
Metal4 under the kit's 35% global minimum and 42 windows of Metal2 and
Metal3 under 25%, Activ at 33.9%, and TopMetal2, which belongs to the chip,
empty. **The block is therefore not signed off.** Release 1.0, below, is
declared on that run with these items open. The figures in this README come
from that run unless another run is named.

| target | specification | measured | run |
|---|---|---|---|
| core clock, slow corner | 7.5 ns | setup slack +0.496 ns tile, +0.348 ns top, +0.348 ns flat | sign-off, flat timing |
| hold, fast corner | 0 ns or more | +0.053 ns tile, +0.089 ns top, +0.077 ns flat | sign-off, flat timing |
| AXI clock | 15 ns, divided from clk, edges within 0.1 ns | timed with 0.1 ns more uncertainty between the clocks; handoff registers' clocks 0.140 ns apart slow, 0.049 ns fast (limit 0.15) | sign-off, flat timing |
| scan shift | 25 MHz | +9.337 ns setup, +0.089 ns hold at the top | sign-off, shift mode |
| beams | 4 to 6, nearest 118,000 placed cells | 5 (111,671 placed cells at the trial) | sizing |
| throughput | 4 sums per beam per 16 cycles | 20 per 16 cycles, bit for bit against the model | bench `+test=workload` |
| latency | at most 32 cycles, one value | 21 for the last beam (L = 19, beam b at L + floor(b/2)), spread 0 | bench `+test=workload`, `+test=latency` |
| outline | 1.6:1, at most 5,770,000 um2 (top), 775,000 um2 (tile) | 3,033.60 x 1,896.00 um (1.600, 5,751,706 um2); tile 983.04 x 786.24 um (772,905 um2) | sign-off goals |
| tile utilization | 58% | 57.9% of a 967.68 x 771.12 um core, routed | own floorplan check |
| top utilization | 53% | 53.5% of the die less the tiles, routed | own floorplan check |
| channels | at most 40 um | 39.84 um | own floorplan check |
| static IR drop | 1.5% per level | 0.146% tile, 0.137% top, fed at the pins | sign-off |
| scan | 8 chains per tile and top | 8 chains of 504 or 505 flops per tile, 8 of 2,800 to 2,806 through the block, shift simulation passes | own scan shift check |
| power | | 23.7 mW per tile, 164.3 mW at the top with its tiles, on the workload | sign-off |
| DRC, LVS | no violation | none at the tile; at the top none but metal density (open, see `signoff/pending`) | sign-off |
| metal density | the kit's rules | Metal1 to Metal4 at 28.6, 20.2, 24.3 and 29.3% against 35%, Activ 33.9%, TopMetal2 empty (open) | sign-off at the top |

The die-area goals and the top's utilization are met by floorplan 4
(run record floorplan-4). A tile returns its configuration read data on its
sum outputs instead of a read bus, the west tile of each row is mirrored east
to west, the strips keep Metal3 at the tile's share and the serializer pins
stand beside the north strip, where the collector is. These changed the
architecture after RTL freeze and were reviewed (review rows P1 to P12). The
static drop is computed with the supplies ideal at each level's own pins,
since the chip's bumps are not known here. Figures that rest on the SRAMs
use the kit's Liberty views of the macro.

Known weaknesses and open work:

* Metal density at the top (above). The platform's fill rules find little
  room between the routes of a 53% top and a 58% tile, and no Metal1 fill
  fits between the rails. The chip must fill TopMetal2, Activ and GatPoly,
  and Metal1 to Metal4 globally (doc/integration.rst).
* The tile's density is checked only at the top, on the merged GDS, because
  the kit's deck holds a tile to TopMetal1 and TopMetal2, which it doesn't
  own (run record fill-1).
* Sign-off's extraction ignores metal fill, so the signed-off timing leaves
  out its coupling. The layout tool's extraction puts its cost at 2 ps of
  setup at the tile and 14 ps at the top (fill-1).
* The handoff registers' clocks are 0.140 ns apart at the slow corner
  against a limit of 0.15 ns.
* Mutants that no port can show are listed in `tb/README.rst` and left to a
  proof of equivalence, which is not done.
* The tile's configuration guarantees (doc/interface.rst) are not asserted
  anywhere, since the bench sees only the top's ports (review row G7).
* The tile's timing views used inside the flow come from the layout tool's
  extraction with derates and without `scan_en` arcs; the hand-off writes
  its own from sign-off's parasitics. Shift-mode paths through the tiles'
  `scan_en` are covered by flat timing only.
* SRAM clock pins sit on their own tree leaves, and the static drop assumes
  ideal supplies at each level's pins.

RTL freeze was declared at commit f0efe06. The changes since are commit
f458640 (both resets synchronized for assertion, review row S2), 0fb6583
(read data over the sums, for the utilization), c0b5c45 (the reset bypass as
a kept mux cell, review row P3) and d10a02b (a STEER answer dropped by an AXI
reset, review row P9), each with its reason in its commit.

The run records are in `runs/`, with one table of all runs in
`runs/runs.csv` and the recorded sign-off figures in `runs/signoff.csv`.

## Release 1.0

Release 1.0 is commit dd3357e. Its clean `make signoff` is run record
make-signoff-5: SIGNOFF PASS at the tile and SIGNOFF OPEN at the top, whose
only open items are the metal density rows of `signoff/pending`, with every
own check passing. On the same build, `signoff run --release` gave
SIGNOFF PASS at the tile and SIGNOFF FAIL at the top, on its drc alone,
since a release may not leave the density rows open (run record
release-1.0). `make handoff` built the hand-off views and all its checks
passed. The commits after dd3357e change only the testbench, its notes,
documents and run records; `.ci/run` passed 7 of 7 steps on commit
1dc7b7b, which holds all the testbench changes.

The block is not signed off: the top's metal density is below the kit's
minimums on the rows listed above, each with its figure and cause in
`signoff/pending`:

| item | figure | cause |
|---|---|---|
| `mbf_top:drc:rule/AFil.g` | Activ 33.87% against 35% | from the cells and SRAMs alone; the kit's Activ filler works inside a seal ring only, so the chip fills it |
| `mbf_top:drc:rule/M1.j` | Metal1 28.56% against 35% | no Metal1 fill fits between the rails |
| `mbf_top:drc:rule/M2.j`, `M3.j`, `M4.j` | 20.15%, 24.33% and 29.27% against 35% | the platform's fill finds little room between the routes |
| `mbf_top:drc:rule/M2Fil.h`, `M3Fil.h` | 22 and 20 windows of 800 um under 25% | as above |
| `mbf_top:drc:rule/TM2.c` | TopMetal2 0% against 25% | tool: the deck applies a chip's global minimum to the layer the block leaves to the chip |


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
reset check and the model's self-test). It took 48 minutes in
make-signoff-5. `SIGNOFF_ARGS=--record` writes the runs' figures to
`runs/signoff.csv`, and `SIGNOFF_ARGS=--release` applies the release bars.

`make handoff`, after `make signoff`, writes the hand-off views of the block
into `build/handoff/`: the GDS with the tiles and fill merged, the LEF
abstract, Liberty for both modes at three corners, the netlists and SPEF of
the top and the tile, plain SDC for both modes, the AFE and serializer pin
orders and a manifest with checksums and the commit. Its checks read the
views together, compare them with flat timing and hold the pin orders to
the DEF and the specification's sides; `make handoff-broken` shows each
check failing on a changed input. The integration notes describe the views.
`make readme-picture` draws the picture above from the routed top. Other
targets are `make place-tile route-tile gds-tile views-tile` and
`make place-top route-top gds-top flat-timing-top`. `build/` may be a link
to a cache folder.

The tools and their versions, and which tool runs each step, are in
`tools/README.rst`.
