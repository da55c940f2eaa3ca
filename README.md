# Hongze-MBF

Hongze-MBF is a 64-element receive micro-beamformer for one 8x8 patch of a
3D ultrasound matrix probe. It demodulates the AFE's 12-bit samples to
complex baseband, delays each element by whole samples in eight two-port
SRAMs, and forms its receive beams by rotating each element with its own
phase accumulator and summing every 4x4 subarray. It runs at 133.33 MHz in
IHP SG13G2, as a top level (`mbf_top`) holding copies of one hardened beam
tile (`mbf_tile`). Three blocks ship: the five-beam block, with five tiles
and 20 sums per 16 cycles, the six-beam derivative, with six tiles in
outlines of their own and 24 sums per 16 cycles, and the derivative's
150 MHz grade, the same six-beam block for an AFE at 37.5 MS/s.

![Routed five-beam top: three tiles north, two south around the memory bay, one SRAM row in the spine](runs/mbf_top_routed.png)

![Routed six-beam top: two rows of three tiles around a spine of two facing SRAM rows](runs/mbf_top6_routed.png)

![Routed 150 MHz six-beam top: the derivative's arrangement with the grade's netlist](runs/mbf_top6_150_routed.png)

The plan and specification are in `doc/plan.rst`, the ports and registers in
`doc/interface.rst`, the design review in `doc/design_review.rst` and the
notes for chip integration in `doc/integration.rst`.

## Status

Release 1.6 ships three blocks. The five-beam block is release 1.4's top,
ECO 2, and the six-beam derivative is release 1.5's, both unchanged; the
derivative's 150 MHz grade is new in release 1.6. One
`make signoff SIGNOFF_ARGS=--record` from a clean checkout of commit
a04550d (run record release-1.6) rebuilt the five-beam block's and the
derivative's levels byte for byte (DEF and netlist) and gave SIGNOFF PASS
at all eight configurations, `signoff run --release` passed at the tile,
ECO 2, `mbf_tile6`, `mbf_top6`, `mbf_tile6_150` and `mbf_top6_150`, and
every own check passed on all three blocks. **All three blocks are signed
off.** On a new machine, two clean `make signoff SIGNOFF_ARGS=--record`
runs of commits ef7ab1d and 7fe963d (run record make-signoff-6) passed all
38 steps with SIGNOFF PASS at all eight configurations, wrote
`runs/signoff.csv` again with every figure unchanged, and built the same
DEF and netlist files in both runs; `make handoff` and `make
handoff-broken` passed for all three blocks. Commit ef7ab1d mended a race
between the streams that stopped the first try.

| block | sign-off levels | clock | beams, sums per 16 cycles | commit | signed off |
|---|---|---|---|---|---|
| five-beam (release 1.4's top, ECO 2) | `mbf_tile`, `mbf_top_eco2` | 133.33 MHz | 5, 20 | 460bbf6 (release 1.4), rebuilt byte for byte by releases 1.5 and 1.6 | yes, release-1.4 |
| six-beam derivative | `mbf_tile6`, `mbf_top6` | 133.33 MHz | 6, 24 | 07f9ee6 (release 1.5), rebuilt byte for byte by release 1.6 | yes, release-1.5 |
| six-beam, 150 MHz grade | `mbf_tile6_150`, `mbf_top6_150` | 150 MHz | 6, 24 | a04550d (release 1.6) | yes, release-1.6 |

### Five-beam block

Release 1.4 is the five-beam block: release 1.1 with two ECOs on its
routed top. ECO 1 adds the `FIRINGS` register and changes `ID` (run
record eco-1); ECO 2 recovers area and power on ECO 1's routed top by
resizing cells in place and taking out buffers that the flow's repair
added, so that the top is back within its utilization (run record eco-2).
One `make signoff SIGNOFF_ARGS=--record` from a clean checkout of commit
460bbf6 (run record release-1.4) rebuilt the tile, release 1.1's top,
ECO 1 and ECO 2, gave SIGNOFF PASS at all four configurations, and every
own check passed on release 1.1's top and on ECO 2's top. **Release 1.4 is
signed off.** Release 1.1 (commit 081c948) stays the signed-off frozen
design: `make signoff` rebuilds it in `build/mbf_top` before applying ECO
1 in `build/eco` and ECO 2 in `build/eco2`. The figures in this README
come from release-1.4 unless another run is named.

| target | specification | measured | run |
|---|---|---|---|
| core clock, slow corner | 7.5 ns | setup slack +0.496 ns tile, +0.421 ns top, +0.421 ns flat | sign-off, flat timing |
| hold, fast corner | 0 ns or more | +0.053 ns tile, +0.090 ns top, +0.077 ns flat | sign-off, flat timing |
| AXI clock | 15 ns, divided from clk, edges within 0.1 ns | timed with 0.1 ns more uncertainty between the clocks; handoff registers' clocks 0.139 ns apart after ECO 2, 0.141 ns after ECO 1, 0.140 ns at release 1.1 (limit 0.15) | sign-off, flat timing |
| scan shift | 25 MHz | +9.338 ns setup, +0.090 ns hold at the top | sign-off, shift mode |
| beams | 4 to 6, nearest 118,000 placed cells | 5 (111,671 placed cells at the trial) | sizing |
| throughput | 4 sums per beam per 16 cycles | 20 per 16 cycles, bit for bit against the model | bench `+test=workload` |
| latency | at most 32 cycles, one value | 21 for the last beam (L = 19, beam b at L + floor(b/2)), spread 0 | bench `+test=workload`, `+test=latency` |
| outline | 1.6:1, at most 5,770,000 um2 (top), 775,000 um2 (tile) | 3,033.60 x 1,896.00 um (1.600, 5,751,706 um2); tile 983.04 x 786.24 um (772,905 um2) | sign-off goals |
| tile utilization | 58% | 57.9% of a 967.68 x 771.12 um core, routed | own floorplan check |
| top utilization | 53% | 53.46% after ECO 2; 53.47% at release 1.1, 53.58% after ECO 1 | own floorplan check |
| channels | at most 40 um | 39.84 um | own floorplan check |
| static IR drop | 1.5% per level | 0.146% tile, 0.137% top, fed at the pins | sign-off |
| scan | 8 chains per tile and top | 8 chains of 504 or 505 flops per tile, 8 of 2,800 to 2,822 through the block, shift simulation passes | own scan shift check |
| power | | 23.7 mW per tile, 164.3 mW at the top with its tiles, on the workload; the top's own cells 24.16 mW after ECO 2, 24.23 mW after ECO 1 | sign-off |
| DRC, LVS | no violation | none at either level | sign-off |
| ECO 1 size | cells added and nets rerouted at most twice the estimate, no cell moved | 167 cells added (at most 228), 354 nets rerouted (at most 516), 0 moved | sign-off frozen check |
| ECO 2 size | cells resized and nets rerouted at most twice the estimate, none added or moved | 38 cells resized (at most 88), 122 buffers removed, 326 nets rerouted (at most 404), 0 added, 0 moved | sign-off frozen check |
| ECO 2 timing | worst slack of every mode and corner within 10 ps of ECO 1's; resized cells and joined nets at a tenth of the period of setup slack and the 0.05 ns hold margin | hold within 0.6 ps everywhere; setup within 4 ps except +47.6 ps (better) at the slow corner in functional mode; every resized cell and joined net within its limits | own recovery check |
| metal density | a figure for the chip, not a sign-off check of the block | Metal1 to Metal4 at 28.6, 20.2, 24.3 and 29.3%, Activ 33.9%, TopMetal2 empty; the chip's fill brings them to the kit's minimums | density check at the top, make-signoff-5 |

### Six-beam derivative

The derivative is the planned six-beam block: release 1.4's function with
ECO 1's `FIRINGS` and `ID`, and `NUM_BEAMS` = 6, from a patched copy of the
frozen RTL (`derivative/`). Its tile is hardened again in a wider, shorter
outline (`mbf_tile6`) and its top has a floorplan of its own
(`flow/top6/floorplan.tcl`, `mbf_top6`): two rows of three tiles around a
spine of two facing SRAM rows, with capture and the collector in the rows'
end columns. BEAMS reads 6, so software tells the blocks apart. The
figures are from run record release-1.5.

| target | specification | measured | run |
|---|---|---|---|
| core clock, slow corner | 7.5 ns | setup slack +0.425 ns tile, +0.098 ns top, +0.097 ns flat | sign-off, flat timing |
| hold, fast corner | 0 ns or more | +0.057 ns tile, +0.102 ns top, +0.097 ns flat | sign-off, flat timing |
| AXI clock | 15 ns, divided from clk | handoff registers' clocks 0.042 ns (slow) and 0.048 ns (fast) apart in both modes (limit 0.15) | flat timing |
| scan shift | 25 MHz | +7.932 ns setup, +0.102 ns hold at the top | sign-off, shift mode |
| beams | 6 | 6, read from BEAMS | bench |
| throughput | 24 sums per 16 cycles | 24, bit for bit against the model | bench `+test=workload` |
| latency | at most 32 cycles, one value | 21 for the last beam (L = 19), spread 0 | bench |
| outline | 1.6:1, at most 6,580,000 um2 (top), 775,000 um2 (tile) | 3,239.52 x 2,024.70 um (1.600, 6,559,056 um2); tile 1,051.68 x 733.32 um (771,218 um2) | sign-off goals, own floorplan check |
| tile utilization | 58% | 58.09% of a 1,036.32 x 718.20 um core, routed | own floorplan check |
| top utilization | 53% | 52.82%, routed | own floorplan check |
| channels | at most 40 um | 39.84 um | own floorplan check |
| placed cells | about 118,000 planned, 132,611 estimated for six tiles | 145,640: 14,390 at the top and 21,875 in each tile | sign-off |
| static IR drop | 1.5% per level | 0.139% tile, 0.191% top, fed at the pins | sign-off |
| scan | 8 chains per tile and top | 8 chains of 504 or 505 flops per tile, 8 of 3,315 to 3,322 through the block, shift simulation passes | own scan shift check |
| power | about 190 mW estimated | 190.64 mW on the workload: 6 x 24.05 mW tiles, 21.63 mW SRAMs, 24.74 mW the top's own cells | sign-off |
| DRC, LVS | no violation | none at either level | sign-off |

The derivative's flow recovers area after its last timing repair, by ECO
2's rules: 211 cells took a smaller drive and 904 um2 came back (run record
top6-route-1). A first version that checked slack alone left two nets over
the capacitance limit and a setup miss at sign-off.

### 150 MHz grade

The grade is the six-beam derivative at a core clock of 150 MHz (6.666
ns) and an AXI clock of 75 MHz, with the derivative's function, ports,
register map, modes, latency in cycles and port budgets in nanoseconds
(AFE 3.0 ns, serializer 3.4 ns, AXI 7.5 ns each way). Its sources are
the derivative's patched copy with `grade/clocks.patch`, which changes
only the periods in the functional constraints and the design files; no
RTL change was needed. The tile met 6.666 ns by synthesis at the grade's
clock (run record grade-tile-1), and both levels keep the derivative's
outlines, which hold the grade's areas at 58.26% and 52.78% (run record
grade-floorplan-1). The top was closed at its causes (run record
grade-closure-1): a designed core reset tree from the synchronizer, the
west tiles' sum return registers beside the repeaters, the AFE inputs'
logic in capture's region, scan chains that end on the tile under the
scan outputs, and repair margins set for sign-off's extraction. The
hand-off names the cells `mbf_top6_150` and `mbf_tile6_150` in every
view. Software can't tell the grade from the derivative; a chip does by
the views' names and the clock it gives. The figures are from the
release 1.6 build (run record release-1.6), whose layouts are those of the
development runs of commit 0794ca6 byte for byte.

| target | specification | measured | run |
|---|---|---|---|
| core clock, slow corner | 6.666 ns | setup slack +0.428 ns tile, +0.066 ns top, +0.066 ns flat | sign-off, flat timing |
| hold, fast corner | 0 ns or more | +0.051 ns tile, +0.081 ns top, +0.081 ns flat | sign-off, flat timing |
| AXI clock | 13.332 ns, divided from clk | handoff registers' clocks 0.149 ns (slow) and 0.125 ns (fast) apart in both modes (limit 0.15) | flat timing |
| scan shift | 25 MHz | +8.238 ns setup, +0.081 ns hold at the top | sign-off, shift mode |
| beams, throughput, latency | as the derivative | 6 beams, 24 sums per 16 cycles bit for bit against the model, 21 cycles, spread 0 | bench |
| outline | 1.6:1, at most 7,000,000 um2 (top), 832,900 um2 (tile) | the derivative's: 3,239.52 x 2,024.70 um (1.600, 6,559,056 um2); tile 1,051.68 x 733.32 um (771,218 um2) | sign-off goals, own floorplan check |
| tile utilization | 58% | 58.26%, routed | own floorplan check |
| top utilization | 53% | 52.78%, routed | own floorplan check |
| channels | at most 40 um | 39.84 um | own floorplan check |
| placed cells | | 145,532: 14,138 at the top and 21,899 in each tile | sign-off |
| static IR drop | 1.5% per level | 0.162% tile, 0.176% top, fed at the pins | sign-off |
| scan | 8 chains per tile and top | 8 chains of 504 or 505 flops per tile, 8 of 3,315 to 3,322 through the block, shift simulation passes | own scan shift check |
| power | about 214 to 220 mW estimated | 213.41 mW on the workload: 6 x 26.86 mW tiles, 24.28 mW SRAMs, 27.99 mW the top's own cells | sign-off |
| DRC, LVS | no violation | none at either level | sign-off |

### Notes on all three blocks

The kit's density rules are rules of a filled chip, read on the whole die
after the chip's own fill, and the specification fixes no density for the
block, so the block's sign-off leaves them to the chip. Both levels carry
metal fill on the layers that they own. The chip's fill must add
TopMetal2, Activ and GatPoly, bring Metal1 to Metal4 up to their global
minimum of 35%, and raise Metal2 and Metal3 in the 800 um windows over the
tiles. The block's densities come from the last run that read them
(make-signoff-5) and are given in the integration notes.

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

* The 150 MHz grade's top keeps +0.066 ns of setup at the slow corner, on
  beam 0's sum return path to the collector: six `buf_1` repeaters and the
  collector's read multiplexer, two of whose gates stand outside the
  collector's region on long wires. The flow's own extraction reads
  +0.651 ns on the same path, and the flow's repair found nothing to
  mend; the mismatch between the flow's and sign-off's timing of long
  wires behind small drivers is open (design review, V5; run record
  grade-closure-1).
* The grade's aclk handoff registers are clocked 0.149 ns apart from
  their clk partners at the slow corner in flat timing, against a limit of
  0.15 ns; the flow balanced them to 0.006 ns on its own extraction.
* The grade's reset tree is kept out of repair, so the detailed-route
  stage's warning that switching neighbours could move three reset nets
  by up to 0.71 of the supply is not acted on, and no check covers it
  (design review, V7).
* The grade's scan inputs reach their chains' first flops 733 um below the
  pins, since the channels under the north-edge pins are kept free of
  cells; the functional-mode slack there is +1.202 ns.
* The derivative's top keeps +0.098 ns of setup at the slow corner, on the
  core reset's distribution from its synchronizer to the tiles' reset pins,
  a chain of about 30 repair buffers. The same layout without the area
  recovery kept +0.246 ns (and +0.033 ns of hold at the fast corner against
  +0.102 ns), since the recovery's resized cells move the chain's wires
  (run record top6-route-1).
* The derivative keeps the cell names `mbf_top` and `mbf_tile`, so its
  views share names with release 1.4's although its outlines differ. A
  chip carries one of the two blocks; `make handoff6-renamed` writes a
  copy of its views named `mbf_top6` and `mbf_tile6` for a chip with both
  (design review, D8). The grade's views carry names of their own.
* CI runs the derivative tile's early sign-off on its synthesized netlist,
  and the other tiles' on their global placement. On this kit both judge
  the same three checks (exceptions, constrained, sdc): an early run's
  placement check judges only taps, which the kit does not need (an early
  run on `mbf_tile6`'s global placement in run record make-signoff-6's
  build said so and passed).
* ECO 2 moves frozen paths too. `make eco-compare` finds 967 of 67,641
  frozen endpoints more than 10 ps from ECO 1's slack (functional mode,
  slow corner; 366 at the fast corner), and 3 clock nets more than 1 fF
  from their capacitance (at most 3.3 fF), none of them with a new wire.
  `make eco-causes` puts 247 of the 967 behind a removed buffer, a resized
  cell or a net routed again on their worst path, 716 behind a net on the
  path that couples to a net routed again, and 4 behind nothing that the
  trace finds; the target was none outside a changed cell or net. The new wires beside frozen nets also raise the worst setup
  slack at the slow corner by 47.6 ps, through 8 fF less coupling on one
  net of the worst path; the recovery check counts only a loss of more
  than 10 ps as a fault and reports this gain.
* ECO 2 took out hold delay cells in front of some serializer outputs, so
  their earliest clock-to-output comes up to 0.110 ns sooner than in
  release 1.3 (2.722 ns at the slow corner, 1.164 ns at the fast), and
  their hold slack against the specification's budget falls to +0.146 ns
  at the fast corner. Every other hand-off figure is within 6 ps of
  release 1.3's.
* ECO 2's choice times buffers taken out with their two old wires joined
  at the buffer's place, and the new route of a joined net is often
  shorter, so its hold can come out lower than estimated. The choice keeps
  50 ps of hold and the joined net's wire delay in hand for it, and the
  sign-off runs and the recovery check read the routed result.
* ECO 1 moved frozen paths. `make eco1-compare` finds 1,210 of 67,593
  frozen endpoints more than 10 ps from release 1.1's slack (functional
  mode, slow corner; 655 at the fast corner), 172 of them at registers
  whose pins the ECO changed, and 11 clock nets more than 1 fF from their
  capacitance, the new gate's leaf among them (+6.0 fF). The rest comes
  from new wires beside frozen nets, from reset leaves that the ECO's tap
  buffers join and from removed cells' wires, and most of all from frozen
  nets that the new logic reads without a buffer of its own, which are
  routed again whole with a long branch (`u_capture.rise_q`, 21 to 227 fF,
  -1.37 ns at the capture's counters, slack still +4.55 ns). Every path
  meets timing, and the handoff clock gap is 0.141 ns (0.140 ns at
  release 1.1). Run record eco-1 lists the causes and an attempt to buffer
  those branches, whose new paths then missed setup.
* The new `FIRINGS` flops are clocked 0.46 ns (slow) after the tree leaf
  that their gate hangs on, outside the top's skew there, since the gate
  and its inverters sit below a leaf. Their paths meet timing.
* Sign-off's extraction ignores metal fill, so the signed-off timing leaves
  out its coupling. The layout tool's extraction puts its cost at 2 ps of
  setup at the tile and 14 ps at the top (run record fill-1).
* Mutants that no port can show are listed in `tb/README.rst` and left to a
  proof of equivalence, which is not done.
* ECO 1 found its changed logic by simulating the two synthesized netlists
  on random patterns; sign-off's equivalence and RTL checks then proved the
  routed top against the patched RTL.
* The tile's timing views used inside the flow come from the layout tool's
  extraction with derates and without `scan_en` arcs; the hand-off writes
  its own from sign-off's parasitics. Shift-mode paths through the tiles'
  `scan_en` are covered by flat timing only.
* SRAM clock pins sit on their own tree leaves, and the static drop assumes
  ideal supplies at each level's pins.

RTL freeze was declared at commit f0efe06. The changes since are commit
f458640 (both resets synchronized for assertion, review row S2), 0fb6583
(read data over the sums, for the utilization), c0b5c45 (the reset bypass as
a kept mux cell, review row P3), d10a02b (a STEER answer dropped by an AXI
reset, review row P9) and 1be36c2 with 081c948 (assertions on the tiles'
configuration ports, review row G7, which synthesis drops), each with its
reason in its commit. ECO 1 changes the RTL only through its patch in
`eco/`.

The run records are in `runs/`, with one table of all runs in
`runs/runs.csv` and the recorded sign-off figures in `runs/signoff.csv`.

## Release 1.6

Release 1.6 is commit a04550d. Its clean `make signoff` is run record
release-1.6: SIGNOFF PASS at the tile (28 checks), release 1.1's top (30),
ECO 1 (31), ECO 2 (31), `mbf_tile6` (28), `mbf_top6` (30), `mbf_tile6_150`
(28) and `mbf_top6_150` (30), with all of make signoff's steps passed, and
`signoff run --release` passed at the tile, ECO 2, `mbf_tile6`, `mbf_top6`,
`mbf_tile6_150` and `mbf_top6_150`. The five-beam block's and the
derivative's DEF files and netlists are release 1.5's byte for byte. The
grade's sources are the derivative's patched copy with
`grade/clocks.patch`, made in `build/grade`; its tile is built in
`build/mbf_tile6_150` by the tile's scripts, and its top in
`build/mbf_top6_150` by the derivative's scripts with the grade's settings
in `grade/grade.mk`. The plan's section "Speed grade at 150 MHz
(mbf_top6_150)" gives the design, and the run records grade-tile-1,
grade-floorplan-1, grade-closure-1 and handoff-names-1 the runs that
decided it. `make handoff` writes the grade's views, with its cells named
`mbf_top6_150` and `mbf_tile6_150`, into `build/handoff6_150`.

## Release 1.5

Release 1.5 is commit 07f9ee6. Its clean `make signoff` is run record
release-1.5: SIGNOFF PASS at the tile (28 checks), release 1.1's top (30),
ECO 1 (31), ECO 2 (31), `mbf_tile6` (28) and `mbf_top6` (30), with 30 of
30 steps passed, and `signoff run --release` passed at the tile, ECO 2,
`mbf_tile6` and `mbf_top6`. The five-beam block's DEF files and netlists
are release 1.4's byte for byte. The derivative's RTL is the frozen RTL
with ECO 1's patch and `derivative/six_beams.patch`, applied by make to a
copy in `build/derivative`; its tile is built in `build/mbf_tile6` by the
tile's scripts with its own spine setting, and its top in `build/mbf_top6`
by the top's scripts with the floorplan `flow/top6/floorplan.tcl` and the
spine's sizes in `TOP6_FLOORPLAN`, with regions for capture, the
collector, the feed repeaters and the sum return registers, and an area
recovery after the last timing repair. The
plan's section "Six-beam derivative (mbf_top6)" gives the arrangement, and
the run records tile6-outline-1, top6-floorplan-1, top6-clock-1,
top6-route-1 and top6-closure-1 the runs that decided it. `make handoff`
writes the derivative's views into `build/handoff6`.

## Release 1.4

Release 1.4 is commit 460bbf6. Its clean `make signoff` is run record
release-1.4. On that build it gave SIGNOFF PASS at the tile (28 checks),
release 1.1's top (30), ECO 1 (31) and ECO 2 (31), and `signoff run
--release` passed at the tile and ECO 2. `make handoff` handed off ECO 2's
top with every check passing, and `make handoff-broken` passed. Every own
check passed on release 1.1's top and on ECO 2's top, which is at 53.46%
utilization. ECO 2 resized 38 cells and removed 122 buffers, added and
moved none and rerouted 326 nets, within its goals of 88, 0 and 404, and
sign-off's equivalence and RTL checks prove its top against the patched
RTL.

`make signoff` rebuilds release 1.1's routed top in `build/mbf_top` from
the frozen RTL and scripts and signs it off. It then applies ECO 1 to a
copy of it in `build/eco`, from `eco/firings.patch` and the scripts in
`eco/`, and ECO 2 to a copy of ECO 1's routed top in `build/eco2`. Each
ECO has its own sign-off configuration (`signoff/mbf_top_eco1.toml`,
`signoff/mbf_top_eco2.toml`) with the top's locked limits, a `[frozen]`
table on the database it starts from and its own goals. ECO 1's routed
top is an intermediate database. It is signed off by its configuration
for its goals, and its flat timing is run, since ECO 2 is compared with
it, and so is its comparison with release 1.1's top (`make
eco1-compare`). The floorplan and scan shift checks run on ECO 2's top
only: ECO 1's utilization is over the target by design, and ECO 2 keeps
its scan chains. `make eco-compare` compares ECO 2's top with ECO 1's,
and `make eco2-recovery-check` holds ECO 2 to its rules on its sign-off
outputs. The FIRINGS count's wrap from 65,535 to 0 is simulated once, on
its own (`make firings-wrap`), and fails on a copy whose count stops at
65,535 (`make firings-wrap-broken`).

`make handoff` hands off ECO 2's top. Release 1.1's views come from
`make handoff HANDOFF_LAYOUT=build/mbf_top HANDOFF_SIGNOFF_TOP=build/signoff/mbf_top`,
or from a checkout of its commit. Release 1.3 (ECO 1's top) is rebuilt
by the same `make signoff` in `build/eco`, and handed off with
`make handoff HANDOFF_LAYOUT=build/eco HANDOFF_SIGNOFF_TOP=build/signoff/mbf_top_eco1`.

## Release 1.3

Release 1.3 (commit a0c2db4, run record release-1.3) is release 1.1 with
ECO 1 alone. It passed the sign-off command at every configuration, but
ECO 1's top was at 53.58% utilization, over the floorplan check's
allowance, so it was not signed off; release 1.4 adds ECO 2 to it. Release
1.2 (commit 4ba3d53, run record release-1.2) laid ECO 1 out with new wires
beside the clock trunks at the minimum spacing, which widened the handoff
clock gap to 0.217 ns; release 1.3 replaced it.

## Release 1.1

Release 1.1 is commit 081c948, the frozen design that ECO 1 starts from.
Its clean `make signoff` (run record release-1.1, 51 minutes) gave
SIGNOFF PASS at the tile (28 checks) and the top (30 checks), and the
project's own checks passed 9 of 9. On the same build `signoff run
--release` gave SIGNOFF PASS at both levels, and `make handoff` and
`make handoff-broken` passed. Its layouts are release 1.0's byte for byte:
release 1.1 changed the design only by assertions that synthesis drops, the
sign-off configuration (the kit's density rules left to the chip, and the
tile's port budgets bound in the order that the command reads them) and the
testbench. Release 1.0 (commit dd3357e) missed sign-off only on the density
rules.

## Building and testing

The project needs the installed tools named in `tools/README.rst` (synthesis,
layout, simulation and equivalence), OpenROAD with OpenSTA, Yosys,
Verilator, KLayout, Python 3, and the sign-off command `signoff`, which
judges every level. The IHP SG13G2 kit and the flow platform are read from
`$PDK_ROOT` and `$FLOW_HOME`.

The test command, which CI runs, is

    make ci

It runs 26 steps, four at a time with three or four threads each: the
model's self-test, the tile's flow through global placement with its
constraint, macro and supply checks and an equivalence proof of the placed
netlist, the floorplan and scan target check, the early sign-off of the
top's constraints, the sign-off checks lock, design, bench, coverage and
mutants at both levels, the four-state reset check, the assertion faults
(each assertion on the tiles' configuration ports against a copy of the RTL
that breaks its rule), the lock, design and bench checks of ECO 1 on its
patched copy, the lock and design checks of ECO 2, the FIRINGS wrap run
with its broken copy, for the six-beam derivative its patched copy, the
lock, design and bench checks of `mbf_tile6` and `mbf_top6`, their early
sign-off on the synthesized netlists, and the four-state reset check with
its broken copy, and for the 150 MHz grade its patched copy, the lock,
design and bench checks of `mbf_tile6_150` and `mbf_top6_150`, the tile's
early sign-off on its global placement, the top's on its synthesized
netlist, and the four-state reset check of its copy. Each step's log is
printed when it ends, and the last line counts the steps that passed and
failed. It took 16 and 18 minutes on clean clones of commits 171677c and
a113f07, each beside a sign-off run, and 9 minutes on 7fe963d on the
present machine (run record make-signoff-6).

`make signoff` runs three streams side by side, each sign-off run with
five threads. The five-beam block's stream rebuilds both levels to GDS,
runs the whole sign-off of the tile and then of the top, and then the
project's own checks (floorplan and scan targets of both routed levels,
scan shift through every chain, flat timing across the levels in both
modes at both corners, the four-state reset check and the model's
self-test). It then applies ECO 1 to the routed top, signs it off, runs
its flat timing, compares it with release 1.1's top and runs the
four-state reset check of the patched RTL and the FIRINGS wrap. Last it
applies ECO 2 to ECO 1's routed top, signs it off, runs its recovery check
(with its broken run), the floorplan, scan shift and flat timing checks,
and compares it with ECO 1's top (`make eco-compare`). The derivative's
stream takes `mbf_tile6` and `mbf_top6` to GDS, signs them off and runs
the floorplan, scan shift and flat timing checks of both levels and the
four-state reset check of its patched RTL, and the grade's stream does the
same for `mbf_tile6_150` and `mbf_top6_150`. The patched copies are made
before the streams start. It took 189 minutes in release-1.6, of which
the derivative's and the grade's streams took 103 and 106, and 81 and 117
minutes in the two runs of make-signoff-6 on the present machine.
`SIGNOFF_ARGS=--record` writes the runs' figures
to `runs/signoff.csv`, and `SIGNOFF_ARGS=--release` applies the release
bars.

`make handoff`, after `make signoff`, writes the hand-off views of the block
into `build/handoff/`: the GDS with the tiles and fill merged, the LEF
abstract, Liberty for both modes at three corners, the netlists and SPEF of
the top and the tile, plain SDC for both modes, the AFE and serializer pin
orders and a manifest with checksums and the commit. Its checks read the
views together, compare them with flat timing and hold the pin orders to
the DEF and the specification's sides; `make handoff-broken` shows each
check failing on a changed input. The integration notes describe the views.
The same `make handoff` writes the derivative's views into
`build/handoff6/` and the grade's, with its cells named `mbf_top6_150`
and `mbf_tile6_150`, into `build/handoff6_150/`, with the same checks,
and `make handoff-broken` shows them failing too. `make handoff6-renamed` writes the derivative's views
with the cells named `mbf_top6` and `mbf_tile6` into
`build/handoff6_renamed/`; the integration notes give the settings that
rename a level's cells. `make readme-picture-eco2`,
`make readme-picture-top6` and `make readme-picture-top6-150` draw the
pictures above from ECO 2's, the derivative's and the grade's routed
tops.
Other targets are `make place-tile route-tile gds-tile views-tile`,
`make place-top route-top gds-top flat-timing-top`,
`make eco eco-signoff flat-timing-eco eco1-compare` and
`make eco2-estimate eco2 eco2-signoff flat-timing-eco2 eco-compare eco-causes`
and, for the derivative, `make tile6 views-tile6 synth-top6 place-top6 route-top6 top6 signoff-tile6 signoff-top6 flat-timing-top6 handoff6`,
and for the grade, `make grade-src tile6-150 views-tile6-150 synth-top6-150 place-top6-150 route-top6-150 top6-150 signoff-tile6-150 signoff-top6-150 flat-timing-top6-150 xcheck-grade handoff6-150`.
`build/` may be a link to a cache folder.

The tools and their versions, and which tool runs each step, are in
`tools/README.rst`.
