ECO 1: the FIRINGS register on the routed top
=============================================

ECO 1 adds the read-only FIRINGS register at 0x00C and changes ID to
0x4D424602 (plan, ECO 1). ``make eco-gds`` builds it from the frozen top's
routed database in four stages and a stream: the patch, the repair on
global routes, the route of the changed nets, and the fillers with metal
fill. Each stage is a database of its own under ``build/eco``. The frozen
build was not run again. This record covers two runs of the scripts: the
first, and the second, which cut the rerouted nets from 737 to 355.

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
