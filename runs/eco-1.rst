ECO 1: the FIRINGS register on the routed top
=============================================

ECO 1 adds the read-only FIRINGS register at 0x00C and changes ID to
0x4D424602 (plan, ECO 1). ``make eco-gds`` builds it from the frozen top's
routed database in four stages and a stream: the patch, the repair on
global routes, the route of the changed nets, and the fillers with metal
fill. Each stage is a database of its own under ``build/eco``. The frozen
build was not run again. This record covers three runs of the scripts:
the first, the second, which cut the rerouted nets from 737 to 355 and was
released as 1.2, and the third, which leaves the frozen clock tree and its
neighbourhood as released 1.1 has them (release 1.3).

The patch compares the frozen top's synthesized netlist with the patched
RTL's by simulating both on the same 262,144 biased random patterns. The
first tries matched cones by their structure, which flagged 2,693 and then
563 changed register inputs, since synthesis maps the unchanged logic
differently each time. Plain random patterns missed five of the 16
``response_data`` bits and ``response_error``, whose change shows only on
a read of 0x00C; blocks of patterns biased towards 0 or 1 found all 51
changed inputs. The sign-off's equivalence proof has not yet confirmed the
result.

Second run
----------

.. code-block:: text

   changed ends: 51, new flops and clock gates: 17, new logic cells: 97
   new cells placed in 40 rounds, the last moving a cell 0.7 um at most
   dead cells removed: 49
   scan chain 6: 16 flops after u_repeater_north.data_out[35]$_DFF_PN0_, 297 in all
   new paths before repair: setup -1.354 ns, hold 0.103 ns
   new paths after repair: setup 0.738 ns, hold 0.107 ns
   held wires over the pins of new cells, routed again: 58
   held nets: 12875, nets to route: 306
   router violations: 0, antenna violations: 0, wiring faults: 0
   new paths on extracted wires: setup 0.728 ns, hold 0.089 ns

Of the first run's 737 rerouted nets, 330 had changed pins and 407 had
not, 21 clock nets among them. There were two causes. The placement loop
looked for each new cell's neighbours before the cell's inputs were
connected, so it saw almost none, and every cell was drawn to one point
beside the response flops at (2092, 1063) um. The legalizer spread them
up to 137 um from there. The decode cells then read signals up to 980 um
away, near (1550, 800) um, where the old read mux's cells had stood.
Repair put 77 buffers on these wires, the incremental global route
overflowed by 406 tracks, and the detailed router began with 1,037
violations. It loads the routed wires and moves them to make way, so it
tore up the neighbours, and the repair on extracted wires ran it again.

The patch now draws each new cell to the mean of what it will join: the
new cells that drive it or that it drives, the nearest tap of each frozen
signal's buffer tree that it reads, and the frozen loads that it drives,
for 40 rounds. The legalizer still moved 15 cells by up to 106 um. The
wire of their nets (half-perimeter, after repair) fell from 40,154 um to
17,851 um, repair added 42 buffers (13 for slew and fanout, 24 for setup,
5 for hold), and the global route's overflow fell to 33 tracks.

The route is now a stage of its own, in a scratch session from the
repaired DEF. Every net that kept its wire is made special there, with its
shapes as special wires, so the router can only route around it. The
changed nets are routed, and their wiring is spliced into the repaired
DEF, which a third session checks and saves as ``3_route.odb``. With every
wire held, the router stopped with DRT-0073 on 27 pins of new cells, under
held Metal2 wires. Nets with a Metal1 or Metal2 shape over a new cell's pin
now lose their wire and are routed too (58 nets). A first rule, which
released every net within 0.48 um of any pin of the changed nets, took 310
and was dropped. The scratch session counts 8 Metal4 spacing
markers, each within the shapes of one held net, which the check of the
spliced layout does not find.

No repair runs after the route, since it would route the whole top again.
The repair on global routes keeps its 0.4 ns setup margin. The layout
tool's global routes now foretell its extracted slack on the new paths
within 0.01 ns, but sign-off reads the worst new path
(``address_q[6]`` to ``response_data[0]``) 0.37 ns worse than it does.

.. list-table::
   :header-rows: 1

   * - figure
     - frozen top
     - first run
     - second run
   * - cells added, removed, resized, moved (sign-off frozen check)
     -
     - 194, 49, 0, 0
     - 159, 49, 0, 0
   * - repair buffers among the cells added
     -
     - 77
     - 42
   * - nets rerouted (goal 516)
     -
     - 737
     - 355
   * - router violations, antenna faults
     -
     - 0, 0
     - 0, 0
   * - setup slack, new paths, layout tool's extraction
     -
     - +0.573 ns
     - +0.728 ns
   * - hold slack, new paths, layout tool's extraction
     -
     - +0.107 ns
     - +0.089 ns

The 159 added cells are 97 logic cells, 16 scan flops, the clock gate, its
three clock inverters and 42 repair buffers. The 49 removed cells fed only
the changed ``response_data`` bits. Sign-off's slack per mode and corner,
before (the frozen top's sign-off) and after (the second run's check):

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup before
     - setup after
     - hold before
     - hold after
   * - func, slow
     - +0.348 ns
     - +0.360 ns
     - +0.203 ns
     - +0.184 ns
   * - func, typical
     - +2.241 ns
     - +2.242 ns
     - +0.146 ns
     - +0.146 ns
   * - func, fast
     - +2.842 ns
     - +2.842 ns
     - +0.089 ns
     - +0.089 ns
   * - shift, slow
     - +9.337 ns
     - +9.279 ns
     - +0.203 ns
     - +0.184 ns
   * - shift, typical
     - +10.592 ns
     - +10.559 ns
     - +0.146 ns
     - +0.146 ns
   * - shift, fast
     - +11.310 ns
     - +11.290 ns
     - +0.089 ns
     - +0.089 ns

The frozen paths moved by up to 0.06 ns of setup and 0.02 ns of hold at
the slow corner. The final stage lays metal fill anew over the whole die,
which may explain it; that was not checked.

With four threads the stages took 23 s (patch), 3 s (repair), 7 s (the
route's three sessions and the splice), 5 s (fillers, fill and reports)
and 9 s (GDS, first run). Built again from the patch, the second run's
``final.def`` came out byte for byte the same.

Checks
------

``signoff run signoff/mbf_top_eco1.toml --only
frozen,routing,antenna,slack,drc,lvs -j 4 --out build/signoff/eco_check``
on the second run's layout passed all six checks in 18 minutes (drc 1,098 s,
lvs 530 s, routing 285 s):

.. code-block:: text

   PASS  antenna      1 of 1 items passed, 24 s
   PASS  slack        45 of 45 items passed, 53 s
   PASS  frozen       6 of 6 items passed, 87 s
   PASS  routing      6 of 6 items passed, 285 s
   PASS  lvs          11 of 11 items passed, 530 s
   PASS  drc          3 of 3 items passed, 1098 s
   figures: wire_length_um=1.9715e+06 period_ns=7.5 setup_slack_ns=0.36032 hold_slack_ns=0.089457

The drc ran without the density rules, as at the top. ``make
scan-shift-eco`` passed (eight chains, 2,822 flops on chain 6).
``make check-floorplan-eco`` failed on utilization only (53.58% against
the check's 53.5%), which the ECO's own cells exceed on this floorplan.
In the first run, ``--only lock,design,bench`` passed design and failed
bench on the ID read (0x4D424602 against the testbench's 0x4D424601),
since the testbench change of the patch is not in yet.

Sign-off
--------

The whole sign-off of ECO 1 ran in the clean ``make signoff`` of run record
release-1.2, on the layout that the committed scripts build from release
1.1's routed top (the second run's, with the fillers' supply pins connected
again, below):

.. code-block:: text

   PASS  frozen       6 of 6 items passed
   PASS  equiv        6 of 6 items passed
   PASS  rtl          6 of 6 items passed
   PASS  goals        10 of 10 items passed      (cells_added 159 of at most 228, nets_rerouted 355 of at most 516, cells_moved 0)
   SIGNOFF PASS mbf_top_eco1: 31 passed; not applicable: rebuilt, faults, record

The equivalence and RTL checks prove the routed top against the patched
RTL's synthesis and the patched RTL, so the cones that the patch found by
simulation are complete. A full sign-off of the second run's layout, before
release-1.2, failed on the grid: the route is read back from the spliced
DEF, which carries no global connection rules, so the final stage's
``global_connect`` left the supply pins of 46,671 fillers on no net. The
final stage now gives the grid's rules again. The same run showed that the
power check needs the workload named as the ECO's bench runs it
(``test=workload,cases=cases``, since every run of the patched copy reads
its case files from the copy).

Release 1.1's testbench, run unchanged on the ECO's second run (its bench
file copied over the patched one in ``build/eco/src`` and ``signoff run
signoff/mbf_top_eco1.toml --only bench,gatesim``), failed only where it
reads ``ID`` or 0x00C. Four of its ten runs failed (workload, reset_core,
reset_axi and registers) on the patched RTL, and on the synthesized and
the routed netlist from each of four start states, and the other six
passed. Each of these nine passes over the runs gave the same 12 errors:

.. code-block:: text

   9  read of 000: 0 4d424602, expected 0 4d424601
   1  read of 00c: 0 00000000, expected 2 00000000       (OKAY where release 1.1 answers SLVERR)
   1  write-read on 000: read 0 4d424602, expected 4d424601
   1  write-read on 00c: read 0 00000100, expected 00000000

With the patched testbench every run passes at every level of the ECO.

In release-1.2 sign-off's slack in every mode and at every corner is the
second run's, in the table above, within 1 ps.

The project's own checks on the ECO's top, in release-1.2:

.. code-block:: text

   SCAN PASS: 8 chains of 2800 2806 2801 2806 2806 2801 2822 2806 flops traced and shifted; SCAN PASS 8 chains, 22832 bits compared
   FLAT func slow_1p08V_125C: setup WNS 0.360 ns TNS 0.000 ns, hold WNS 0.184 ns TNS 0.000 ns, 0 unannotated drivers
   CLOCK SKEW FAIL: func slow_1p08V_125C, limit 0.15 ns: handoff: clk registers +0.217 ns from the aclk ones
   FLAT func fast_1p32V_m40C: setup WNS 2.854 ns TNS 0.000 ns, hold WNS 0.077 ns TNS 0.000 ns, 0 unannotated drivers
   FLAT shift slow_1p08V_125C: setup WNS 9.279 ns TNS 0.000 ns, hold WNS 0.184 ns TNS 0.000 ns, 0 unannotated drivers
   CLOCK SKEW FAIL: shift slow_1p08V_125C, limit 0.15 ns: handoff: clk registers +0.218 ns from the aclk ones
   FLAT shift fast_1p32V_m40C: setup WNS 11.290 ns TNS 0.000 ns, hold WNS 0.077 ns TNS 0.000 ns, 0 unannotated drivers
   utilization 53.6% is over the target 53%      (floorplan check, 53.58%; every other item passed)
   XCHECK PASS: control outputs known after both resets

Two own checks fail on the ECO's top.

The handoff clock gap is 0.217 ns at the slow corner (0.075 ns fast)
against the flat check's limit of 0.15 ns; release 1.1's top has 0.140
ns. Setup and hold across the handoff still pass in flat timing. The
mean clock arrival at the handoff registers moved by +0.034 ns on the
``aclk`` side and +0.111 ns on the ``clk`` side, and every register of the
block arrives 6 to 235 ps later. Only five clock nets have new wiring, but
78 clock nets gained capacitance in sign-off's extraction, up to 46 fF
(``clknet_leaf_19_clk``, 127 to 173 fF), with their own wires unchanged.
The route held the frozen wires as special wires, which drop the clock
nets' non-default rule, so the router laid the new wires beside the clock
trunks at the minimum spacing instead of the rule's. The new clock gate
also hangs on ``clknet_leaf_16_clk``, which drives two tree buffers as
well as the response registers' gate, and its extracted load grew from
108 to 128 fF.

Two attempts on the ECO's build, neither committed:

.. list-table::
   :header-rows: 1

   * - attempt
     - handoff gap, slow
     - setup, slow
     - hold, fast
     - left open
   * - as released
     - +0.217 ns
     - +0.360 ns
     - +0.089 ns
     -
   * - each clock shape held with an obstruction as wide as its rule's
       spacing exceeds the layer's
     - +0.152 ns
     - +0.427 ns
     - +0.089 ns
     - one antenna fault (ratio 210 against 200, on the scan link into
       ``firings_q[6]``)
   * - the same, and the gate on a leaf that drives clock gates alone
       (beside the delay registers' gates)
     - +0.143 ns, shift +0.153 ns
     - +0.119 ns
     - +0.059 ns
     - two antenna faults

The obstructions took most of the coupling off, and the gap then rests on
the new gate's load on the tree. Moving the gate moved the delay
registers' clocks instead, which cost hold and setup elsewhere. Closing it
needs diodes for the rerouted nets in the scratch route, which the splice
does not yet carry, and a leaf with room that feeds neither the handoff
registers nor their neighbours; neither was done.

The floorplan check's utilization also fails. The ECO's top is at 53.58%,
and the check allows 0.5 points above the 53% target. Release 1.1's top is
at 53.47%, which leaves 566 um2 under the allowance, less than the 16 new
scan flops alone. Both checks stay failed in ``make signoff``, and both
items stand in ``signoff/pending``.

Third run: the frozen layout left alone
---------------------------------------

Release 1.2's route harmed the frozen clock tree (above), and moved frozen
paths by up to 0.06 ns. The third run changes the scripts so that every
frozen net keeps its wire and, as far as the route allows, its
neighbourhood:

* The scratch route gives each held clock shape an obstruction as wide as
  its rule's spacing exceeds the layer's, and never releases a clock net.
* The router keeps no spacing to an obstruction at a pin's access via (a
  new cell under a clock wire got an access via 0.28 um from it, against
  the rule's 0.56 um, with obstructions of either width). The patch and
  the repair now legalize new cells outside keep-outs along every clock
  wire on Metal1 and Metal2, the clock spacing plus 0.3 um wide.
* The new gate takes its clock from the nearest tree leaf to the gate that
  clocks flops alone, none at the handoff and none behind a gate, with
  room for a load: ``clknet_leaf_151_clk``, 39 um away, which clocks
  ``bank[1].u_advance_bank.advance``, ``u_capture.gate_q`` and two
  other capture flops. The first choice, the leaf nearest the register
  file's centre, lay 560 um from the gate, since the new flops sit beside
  the response registers.
* Frozen signals with a buffer tree reach the new cells through new
  buffers on the tree's leaves (15 after repair). Before, the new flops'
  reset pins hung on an inner net of the core reset's tree, ahead of the
  tiles.
* The resets' trees, from the pins and from the bypass muxes (452 nets),
  and the clock leaves without a rule keep new wires one spacing further
  off.
* Antenna repair runs in the scratch session with a 10% margin and every
  placed cell locked, and the splice adds the cells that it inserts.
* After the splice, a check measures every routed net's metal against the
  held clock nets' shapes at their rule's spacing. On release 1.2's route
  it finds 1,150 faults on 70 clock nets; on the third run's, none.

.. code-block:: text

   handoff registers: 161
   clock leaf 38.9 um from the new gate
   new clock gate on clknet_leaf_151_clk, 5 loads
   frozen buffer trees read through new buffers: 13, 15 buffers
   dead cells removed: 48
   nets of the resets' trees held one spacing wider: 452
   held wires over the pins of new cells, routed again: 56
   held nets: 12883, nets to route: 307
   antenna violations after the first route: 0
   router violations: 0, antenna violations: 0, wiring faults: 0
   clock spacing: 422 clock nets with a rule, 11819 routed metal boxes, 0 faults

No net needed a diode. A run of the route stage alone with a margin of 80%
inserted two (``ANTENNA_101`` and ``ANTENNA_102``); the splice added them
to the layout, and the check of the spliced layout found no router,
antenna, placement or clock spacing fault.

The steps on the development build, each judged by sign-off's slack, flat
timing and ``make eco-compare`` (func, slow corner):

.. list-table::
   :header-rows: 1

   * - change
     - handoff gap
     - setup
     - frozen endpoints moved over 10 ps
     - outcome
   * - release 1.2
     - +0.217 ns
     - +0.360 ns
     -
     -
   * - clock obstructions, keep-outs, gate on the flop-only leaf
     - +0.139 ns
     - +0.358 ns
     - 21,381
     - the tiles' reset arrives up to 0.09 ns later
   * - tap buffers on the trees' leaves
     -
     - +0.481 ns
     - 14,080
     - the reset tree's nets still gain up to 17 fF with their wires
       unchanged
   * - new wires routed with twice the spacing (a rule of their own)
     -
     - -0.077 ns
     - 23,280
     - longer new paths; dropped
   * - the resets' trees held one spacing wider
     - +0.141 ns
     - +0.497 ns
     - 1,101
     -
   * - and the clock leaves without a rule
     - +0.141 ns
     - +0.374 ns
     - 1,210
     - clock nets over 1 fF from 34 to 11; kept
   * - and the 2,043 nets at the tiles' pins
     -
     -
     -
     - 133 router violations; dropped

Metal fill is not the cause: sign-off's parasitics of the ECO's layout
with release 1.1's fill put back in its place were identical, net for
net, so sign-off's extraction does not read fill. Re-laying fill over the
whole die changed 2,505 of 312,151 fill shapes (1,403 gone, 1,102 new),
between x = 1,011 and 2,752 um, 357 of them farther than 10 um from every
routed net's wire. Since they move no frozen net in sign-off, the fill is
still laid over the whole die.

The new gate and its two inverter stages clock the new flops after the
leaf's own flops (layout tool's extraction, third run):

.. list-table::
   :header-rows: 1

   * - corner
     - leaf's flops
     - new flops
     - frozen clk registers
   * - slow
     - 2.429 ns
     - 2.890 ns
     - 2.113 to 2.516 ns
   * - fast
     - 1.067 ns
     - 1.258 ns
     - 0.966 to 1.075 ns

So the new flops are 0.46 ns (slow) and 0.19 ns (fast) behind their leaf,
outside the top's skew there; no leaf is early enough to bring them inside
the frozen registers' span at either corner. Every path to and from them
meets timing (new paths on extracted wires: setup +0.778 ns, hold +0.175
ns). A single buffer stage below the gate in place of the inverters made
it 0.58 ns, since the gate is weak.

Before and after
----------------

Sign-off's slack and flat timing's handoff clock gap (limit 0.15 ns), for
release 1.1's top and ECO 1's top in release 1.2 and release 1.3, each
from its clean run (release-1.2 and release-1.3 for the first two). Flat
timing reads the slow and fast corners only.

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup 1.1 / 1.2 / 1.3 (ns)
     - hold 1.1 / 1.2 / 1.3 (ns)
     - handoff gap 1.1 / 1.2 / 1.3 (ns)
   * - func, slow
     - +0.348 / +0.360 / +0.374
     - +0.203 / +0.184 / +0.206
     - 0.140 / 0.217 / 0.141
   * - func, typical
     - +2.241 / +2.242 / +2.235
     - +0.146 / +0.146 / +0.146
     -
   * - func, fast
     - +2.842 / +2.842 / +2.838
     - +0.089 / +0.089 / +0.089
     - 0.049 / 0.075 / 0.049
   * - shift, slow
     - +9.337 / +9.279 / +9.338
     - +0.203 / +0.184 / +0.206
     - 0.140 / 0.218 / 0.141
   * - shift, typical
     - +10.592 / +10.559 / +10.593
     - +0.146 / +0.146 / +0.146
     -
   * - shift, fast
     - +11.310 / +11.291 / +11.310
     - +0.089 / +0.089 / +0.089
     - 0.048 / 0.075 / 0.048

The third run's route: 307 nets routed in the scratch session (56 of them
frozen nets released over the pins of new cells, none a clock net), 0
router violations, antenna faults and wiring faults after the splice, and
0 clock spacing faults. Sign-off's frozen check counts 167 cells added,
48 removed, none resized or moved, and 354 nets rerouted.

Comparison with release 1.1's top
---------------------------------

``make eco-compare`` in the clean run of release-1.3 compares the two tops
from their sign-off parasitics, flat timing of both and their DEFs. Its
whole listing is ``runs/eco-1-compare.txt``. Clock nets that moved by more
than 1 fF at the slow corner, where the most moved:

.. list-table::
   :header-rows: 1

   * - clock net
     - release 1.1
     - ECO 1
     - cause
   * - ``clknet_leaf_151_clk``
     - 10.54 fF
     - 16.50 fF
     - the new gate's leaf: its clock pin and the wire to it
   * - ``clknet_leaf_16_clk``, ``clknet_0__00725_``,
       ``clknet_12_28__f_clk``, ``clknet_leaf_17__00793_``
     - 121.49, 36.04, 93.18, 8.63 fF
     - 125.31, 38.31, 94.83, 9.68 fF
     - new wires beside them among the new logic, at the rule's spacing
       (or twice the minimum for the rule-less leaf)
   * - ``clknet_11_10_0_clk``, ``clknet_7_2_0_clk``, ``clknet_3_1_0_clk``,
       ``clknet_leaf_19_clk``, ``clknet_2_2_0__00793_``,
       ``clknet_leaf_13__00793_``
     - 91.55, 144.03, 48.37, 141.81, 94.33, 26.97 fF
     - 90.04, 142.48, 46.78, 140.38, 93.24, 25.93 fF
     - less: wires of the read mux's removed cells beside them are gone

At the fast corner 8 clock nets moved by more than 1 fF, the same nets but
three, and the leaf by +4.69 fF. No clock net has a new wire but the leaf.

Frozen endpoints (67,593 compared) that moved by more than 10 ps in setup
or hold slack, grouped by cause. A group's cause was read from the worst
path of its largest movers in both tops' flat timing:

.. list-table::
   :header-rows: 1

   * - group
     - func slow
     - func fast
     - cause
   * - registers with a pin on a routed net
     - 172
     - 108
     - the ECO changed their inputs: the response data, the new read mux's
       loads, the scan link of chain 6
   * - reset pins
     - 292
     - 264
     - reset leaves that a tap buffer joins are routed again whole (for
       example ``net7495``, 6 fF more, -34 ps at
       ``bank[2].u_advance_bank.advance``)
   * - the capture's counters and ``cfg_write``
     - 21
     - 19
     - ``u_capture.rise_q`` and the address decode's nets now also feed
       the new logic near the response registers, with their whole wire
       routed again: ``rise_q`` went from 21 to 227 fF and its flop's
       delay from 0.43 to 1.32 ns (-1.37 ns at ``frame_number``, slack
       still +4.55 ns)
   * - the tiles' inputs, the SRAMs' address paths and other nets near
       the new logic
     - 648
     - 245
     - new wires beside frozen feed, advance and address nets, 13 to 14 fF
       on the nets read (``u_repeater_north.beat_out[2]``, ``_02964_``),
       up to 198 ps at ``sample_input``
   * - faster endpoints
     - 77
     - 19
     - removed cells' loads and wires

Every path still meets timing in flat timing and sign-off (setup +0.374 ns,
hold +0.089 ns). The target, no frozen endpoint moved but those at the
changed registers and the leaf's, is missed. The largest remaining cause
is frozen nets that the new logic reads without a buffer of its own: such
a net is routed again whole with a branch to the new cells, up to 600 um
away.

After release-1.3, the development build tried the same new buffers for
frozen nets without a tree whose new loads lie far from their driver, each
buffer beside the driver. With a threshold of 50 um (59 signals, 61
buffers) the new paths missed setup on extracted wires by 0.111 ns; with
150 um (31 signals, 33 buffers) they met it by 0.034 ns in the layout
tool, but sign-off read setup -0.471 ns at the slow corner. The new paths
then need repair on extracted wires, which the ECO does not run, so the
attempt was dropped and is not in the scripts. ``rise_q`` and its
neighbours keep their long branches in release 1.3.
