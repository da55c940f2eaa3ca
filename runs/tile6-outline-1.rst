Tile outline of the six-beam derivative (mbf_tile6)
===================================================

The derivative needs a spine of about 550 um between its tile rows, where
the released tile's outline leaves 445 um (design review, D1). The tile's
floorplan derives its core from the spine that the top needs, so
``mbf_tile6`` is the released tile's flow with ``TILE_SPINE`` set for it,
in its own folder (``build/mbf_tile6``). Synthesis, scripts and every
other setting are the released tile's, and the synthesized netlist is
the same (18,059 cells).

The script takes, for each row count near the solution, the narrowest core
on the site grid that leaves the spine, so the outline moves in steps of a
few sites. We ran its floorplan at several spines:

.. list-table::
   :header-rows: 1

   * - ``TILE_SPINE``
     - core
     - outline
     - top die for this tile
     - spine
   * - 545 to 548 um
     - 2,155 sites x 190 rows, 1,034.40 x 718.20 um
     - 1,049.76 x 733.32 um
     - 3,233.76 x 2,021.10 um
     - 548.10 um
   * - 549 and 550 um
     - 2,159 sites x 190 rows, 1,036.32 x 718.20 um
     - 1,051.68 x 733.32 um
     - 3,239.52 x 2,024.70 um
     - 551.88 um

We took 550 um, one site wider than the plan's first number (2,158
sites), which gives the top 3.8 um more spine for 0.15 points of top
utilization. The core is 744,285 um2 for the 740,569 um2 that 58% needs
(57.7% expected), and the 199 pins stand on the south edge at a pitch of
4.80 um (4.60 um on the released tile).

.. list-table::
   :header-rows: 1

   * - figure (flow)
     - released tile (release-1.4)
     - ``mbf_tile6``
   * - clock tree latency, skew (slow)
     - 1.492 to 1.599 ns, 107 ps
     - 1.456 to 1.572 ns, 117 ps
   * - global route overflow after repair
     - 0
     - 1 track (first routes 825)
   * - router violations
     - 0
     - 0
   * - setup, hold after the detailed route
     - +0.348, +0.063 ns
     - +0.417, +0.065 ns
   * - utilization (floorplan check)
     - 57.93%
     - 58.09%

The first full sign-off run of ``mbf_tile6`` passed every check but the
record, since runs/signoff.csv had no row for the level yet: setup
+0.4245 ns, hold +0.0568 ns, 24.05 mW on the workload, and the bench at
six beams with 24 sums per 16 cycles, latency 21 cycles and spread 0. The
run with ``--record`` that followed is in run record top6-closure-1. The
released tile's build was left as it was, and its DEF, netlist, LEF and
views came out byte for byte the same from the changed make files (a
rebuild of release 1.4's tile and top beside this work).
