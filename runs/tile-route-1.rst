Tile route: scan chains, clock tree, routing and the first sign-off
===================================================================

This is the first run of ``mbf_tile`` from its placement to a routed
database, GDS and views, on the 1,046.88 x 816.48 um outline of tile-place-2.
Five stages were added behind global placement: scan stitching, the clock
tree with its repairs, global route with antenna repair, detailed route and
fill. Every stage is a script of its own with a database and a DEF, and the
whole flow from the floorplan to the GDS takes under a minute on eight
threads.

Scan chains
-----------

The 4,035 scan flops are stitched on the global placement, before they are
legalized. They are split into eight strips of equal count from west to
east, and chain i runs north through the west half of strip i and back south
through its east half, so it starts and ends near the pins on the south
edge. Within each half the flops are taken in bands swept back and forth.

.. code-block:: text

   scan chains: 8, lengths 504 504 505 504 504 505 504 505, 4035 flops, 72167 um of stitching wire

The chains are declared to the database as DEF scan chains (each its own
partition, which OpenROAD's DEF reader needs, or it stops on the DEF) and
are listed in ``build/mbf_tile/scan_chains.txt``. The stitching wire is 8%
of the placed wire length. The west strips' chains reach the scan pins at
the east end over about 900 um each way, which makes ``scan_out`` the worst
output endpoints (+0.37 ns), well inside their 1.5 ns budget.

Clock tree
----------

Of the 4,035 flops, 3,997 sit behind the 143 clock gates, with 16 to 190
flops each. At IHP's fanout limit of 8 the tree needs three levels to reach
the gates and the 38 free flops, the gate itself, and up to three levels
behind the largest gates. The tree builder balanced the gated branches
against the free ones:

.. code-block:: text

   [INFO CTS-0018]     Created 1123 clock buffers.
   [INFO CTS-0901]  Latency 1274.4 - 1380.1 ps, skew 105.7 ps, largest slew at a register 103.5 ps, wire 132280 um
   clock insertion at the slow corner: 1.325 ns, 0 buffers at the root

The insertion delay came out 0.3 ns above the plan's 1.0 ns. Four settings
of the tree were tried on the same placement, and none came nearer, since
the depth is set by the gates and the fanout limit:

.. list-table::
   :header-rows: 1

   * - tree
     - cells
     - mean insertion, slow (ns)
     - register arrivals, slow, with derates (ns)
   * - stock cells, inverters allowed (kept)
     - 1,123
     - 1.325
     - 1.211 to 1.449
   * - no inverters
     - 881
     - 1.372
     - 1.235 to 1.447
   * - slew aim 150 ps
     - 956
     - 1.365
     - 1.221 to 1.456
   * - buffers 4, 8 and 16 only
     - 807
     - 1.362
     - 1.244 to 1.462

On extracted wires the mean arrival is 1.198 ns at the slow corner, and the
timing views carry it (``max_clock_tree_path`` of 1.17 to 1.50 ns). The
stage would add buffers at the root of a shallower tree until the mean
comes nearest 1.0 ns, and here it added none. After the tree the
constraints are read again, so the port budgets count from the mean
arrival, and setup and hold are repaired at the slow and the fast corner
with a hold margin of 0.05 ns.

Routing
-------

Global routing fitted with no overflow, with layer shares of 0.65 on Metal2
and 0.15 on Metal3 and Metal4:

.. code-block:: text

   [INFO GRT-9038] Overflow: 19 tracks on 19 gcell edges, 0 edges short of tracks.
   Total           482777        150485           31.17%             0 /  0 /  0
   [INFO GRT-9011] Tightest area (288.0, 144.0) (316.8, 172.8) um: 95% of what detailed routing can fill; 0.0% of the die is above 100%.

Antenna repair on the global routes found nothing. The detailed route was
clean after its third pass, and it mended eight antenna violations with
jumpers:

.. code-block:: text

   [INFO GRT-0302] Inserted 8 jumpers for 8 nets.
   router violations: 0, antenna violations: 0, wiring faults: 0

Figures by stage
----------------

Slacks are the worst over the slow and the fast corner, from placement
estimates, global routes or extraction as each stage has them.

.. list-table::
   :header-rows: 1

   * - stage
     - time (s)
     - cells
     - setup WNS (ns)
     - TNS (ns)
     - hold (ns)
     - clock insertion, slow (ns)
   * - repair, ideal clocks
     - 3
     - 20,396
     - +0.379
     - 0
     - +0.290
     -
   * - clock tree and repairs
     - 17
     - 21,562
     - +0.343
     - 0
     - +0.036
     - 1.325
   * - global route and antennas
     - 6
     - 22,187
     - +0.296
     - 0
     - +0.061
     - 1.317
   * - detailed route and fill, extracted
     - 6
     - 22,187
     - +0.366
     - 0
     - +0.072
     - 1.198
   * - sign-off, all modes and corners
     -
     -
     - +0.445
     - 0
     - +0.078
     -

The worst paths between registers are the accumulators' top bits (+0.58
ns) and the rotator products (+0.64 ns). The cell area is 428,982 um2, 51.9%
of the core, and the final netlist is proved equal to the RTL with
``scan_en`` at 0.

Sign-off
--------

The whole run took 18.5 minutes and failed on two checks:

.. code-block:: text

   FAIL  gatesim      0 of 18 items passed, 932 s
   ERROR record       0 of 1 items passed, 0 s
   SIGNOFF FAIL mbf_tile (not signed off): 26 passed; failed: gatesim, record

Slack, clocks, electrical, routing, antenna, DRC, LVS, the drop and the
equivalence checks passed. Setup slack is +0.445 ns and hold +0.078 ns over
both modes, and the shift mode's hold on the chains is met.

The gate simulation fails from its third random start in every run, on the
synthesized netlist as on the final one (the registers run reads address
0x14c as 8 where 0 is expected). The RTL fails in the same way: the bench
built from the RTL gives 20 errors from random starts 8 and 11. So the
cause lies in the RTL or the bench, not in the layout, and the check stands
in ``signoff/pending``. The record check failed only because
``runs/signoff.csv`` had no row for the tile yet. A second whole run on the
same layout, with ``--record``, wrote the figures there and ended open, with
the gate simulation as its only miss:

.. code-block:: text

   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN mbf_tile (not signed off): 26 passed; open: gatesim; not applicable: frozen, macros, rebuilt, levels, goals, faults, record

Scan shift and views
--------------------

``scripts/scan_shift.py`` traces each chain of ``final.v`` from its scan
input to its scan output against the chains file and shifts 1,026 random
bits through all eight chains at once in the four-state simulator, with the
kit's cells modelled from Liberty:

.. code-block:: text

   SCAN PASS: 8 chains of 504 504 505 504 504 505 504 505 flops traced and shifted; SCAN PASS 8 chains, 4173 bits compared

On a copy with the scan inputs of two flops in chains 2 and 4 swapped, both
the trace and the simulation fail (561 of 4,173 bits wrong). The floorplan
check counts the eight chains on the final DEF and fails on a DEF with two
links swapped.

The LEF keeps the whole die obstructed on Metal1 to Metal4, but leaves each
Metal4 pin a window open to the die's edge. A scratch design with a wire
from outside to every pin routed all 225 pins clean. The check failed, as it
should, on a LEF whose pins sit 3 um inside the die under a full
obstruction (DRT-0073, no access point). The three timing views, each
written in a session with only its corner, keep the scan inputs' checks and
the scan outputs' arcs, and the fast view carries its own clock-to-output
(0.76 ns against 1.78 ns at the slow corner for ``sum_data[0]``).

Not run: density fill of the GDS (the drc check did not read density), and
a flat timing run with the top, which has no routed layout yet.
