Tile placement: first full-size run, outline from the synthesized area
=====================================================================

This is the first run of ``mbf_tile`` from its committed RTL through
synthesis, floorplan, scan swap, power grid, placement and repair, at the
slow corner (1.08 V, 125 C) with scan flops, clock gates, 5% derates and
225 ps of setup uncertainty. It fixed the tile's outline, which the top's
floorplan and the views build on.

Synthesis gave 18,009 cells, 4,035 of them registers, in 337,404 um2. The
register count is above the plan's 3,450 because every register of the RTL
is kept under its own name. Synthesis's own estimate of the layout missed
the clock by 0.08 ns, and its timing with ideal wires (-0.738 ns) put the
rounding stage's incrementer, a ripple chain from ``done_odd`` to
``sum_data``, first.

The floorplan counts every flop as its scan twin (396,105 um2) and adds 20%
for the tree and repairs (475,326 um2). At 58% that asks for 819,500 um2 of
core, which the plan's height over width of 0.722 makes 1,065.60 x 771.12
um on the site and row grid, and the die 1,080.96 x 786.24 um. The 225
pins sit on the south edge on Metal4 at a 4.32 um pitch.

Placement met setup with half a nanosecond to spare. After the repair the
rounding stage's registers (``sum_data``) have 1.82 ns left, so the
incrementer was no real limit. The worst path between registers is a rotator product (stage t+12), from
the cosine table's register to bit 19 of the product:

.. code-block:: text

   Startpoint: g_lane[1].u_rotator.cosine_table[1]$_DFF_PN0_
   Endpoint: g_lane[1].u_rotator.product_ic[19]$_DFF_PN0_
                   6.344   data arrival time
                   6.927   data required time
                   0.583   slack (MET)

The worst endpoints overall are the ``cfg_rdata`` and ``sum_data`` outputs
(0.50 ns), which leave through one buffer within their 1.5 ns budget.

.. list-table::
   :header-rows: 1

   * - figure
     - synthesis
     - placed
   * - worst setup slack (ns)
     - -0.738 (ideal wires)
     - +0.504
   * - worst register-to-register slack (ns)
     -
     - +0.583
   * - total negative slack (ns)
     - -40.81
     - 0
   * - worst hold slack, ideal clocks (ns)
     -
     - +0.289
   * - cells
     - 18,009
     - 20,280
   * - cell area (um2)
     - 337,404
     - 410,176
   * - cells over core
     -
     - 49.9%
   * - global placement overflow
     -
     - 0.099

The whole flow took about a minute on six threads: synthesis 5 s, global
placement 5 s, repair 3 s, the three timing views 3 s, and in CI the checks
4 s, the early sign-off 30 s and the equivalence proof of the global
placement's netlist 10 s.

Placed cells grew 12.6% over synthesis before any clock tree. Six tiles of
20,280 cells and the top's 10,931 make 132,611 cells, and five tiles
112,331, so five beams already come nearer the 118,000 of the plan.

Not run or not checked: clock tree, hold repair, routing and DRC. The
early sign-off passed only against a scratch configuration, because the
tile's sign-off configuration does not exist yet. The scan chains are not
stitched, so every flop's SCD still takes its own Q.
