Top route: scan chains, clock trees across the levels, routing and GDS
======================================================================

This is the first run of ``mbf_top`` from its placement to a routed
database, GDS and a whole sign-off run, against the routed tile's views and
GDS (tile-route-1). Placement was split into global placement, scan
stitching and detailed placement with repairs, and four stages follow: the
clock trees with hold repair at both corners, global route with the tiles'
antenna diodes, detailed route with the clock delays set on extracted wires
and a repair on them, and fill. The GDS is merged in KLayout from the kit's
cells, the SRAM and the tile. From the floorplan to the GDS the flow takes
about two and a half minutes on six threads.

Scan chains
-----------

Each of the eight chains runs from its ``scan_in`` pin over the first north
channel through eleven ``aclk`` flops of the AXI slave, a lockup latch
(``sg13g2_dllrq_1``, open while ``aclk`` is low, reset tied high), about 267
``clk`` flops of one eighth of the die from west to east, and then the same
chain of every tile: the north row from west to east and the south row from
east to west, as the plan has it. The last tile's ``scan_out`` drives the
chain's port buffer. Within each clock domain the flops are cut into groups
by x and ordered by nearest neighbour, ending beside the first tile's scan
pins. A synchronizer's first stage is stitched together with its second, so
no chain ends on one, and the last top flop of a chain never also drives a
tile input, which the tile's timing view can't model.

.. code-block:: text

   scan chains: 8, top lengths 277 278 277 278 277 278 277 278, 2220 flops, 5 tiles each, 117127 um of stitching wire
   SCAN PASS: 8 chains of 2797 2798 2802 2798 2797 2803 2797 2803 flops traced and shifted; SCAN PASS 8 chains, 22581 bits compared

The shift simulation traces every chain through both final netlists and
shifts random bits through all of them at once. With the scan inputs of two
top flops of different chains swapped it fails (2 faults in the trace, 2,857
of 22,581 bits wrong).

Clock trees
-----------

The tree builder reads each tile's insertion delay from its view and
balances the top's registers with the tile's longest clock path. ``aclk``'s
tree, 82 registers, came out 1.08 ns (slow) and 0.55 ns (fast) ahead of
``clk`` at the handoff registers. Buffers between the ``aclk`` port and its
tree close the gap, counted to weigh the fast corner's gap twice the slow
one's, since hold binds there. The count is set at the tree (11 buffers on
placement estimates) and again on the extracted wires after detailed
routing, because the estimates price ``clk``'s long trunks about 0.3 ns
higher than extraction does.

Flat timing on the first routed layout found the tiles' port registers well
ahead of the top's registers at their ports at the slow corner, by 0.15 to
0.25 ns on the input side, where the check allows 2% of the period
(0.15 ns). Each tile's clock pin now gets buffers in front of it, counted on
the extracted wires against the mean of the view's shortest and longest
clock paths. Aimed at the shortest path alone, they brought the inputs to
within 0.05 ns but left beam 0's output registers 0.164 ns behind the top's,
so the mean is used.

.. list-table::
   :header-rows: 1

   * - flat timing, slow corner (ns)
     - no tile delay
     - delay to the shortest path
     - delay to the mean (kept)
   * - top registers against tile input registers
     - +0.145 to +0.254
     - -0.045 to +0.047
     - +0.001 to +0.098
   * - top registers against tile output registers
     - +0.037 to +0.174
     - -0.164 to -0.032
     - -0.130 to -0.014
   * - clk against aclk at the handoff
     - +0.038
     - +0.033
     - +0.042

At the fast corner every gap is within 0.1 ns (handoff +0.013 ns). The tree
builder gives each SRAM's two clock pins a leaf of their own, 0.06 to 0.19 ns
ahead of the registers at its pins. That is the safe side for the read's
setup and the inputs' hold, so they were not moved onto the registers'
leaves.

Routing
-------

The first detailed route left four shorts to VSS on the north edge:

.. code-block:: text

   violation type: Short
           srcs: net:s_axi_wdata[26] net:VSS
           bbox = (1065.5000, 2018.3750) - (1065.7000, 2018.5200) on Layer Metal4

The north pins stood over the TopMetal1 pair in each channel, whose via
stacks reach down to the rails at the die's edge. The floorplan now keeps
the pins off that stretch of each channel's edge (20 um), and the route
closes with no violation. Each tile input and each gate that a tile drives
gets an ``sg13g2_antennanp`` before global routing, 1,120 in all. Global
routing ends with every gcell edge within its free tracks; 1,124 edges are
over the router's adjusted share by one or two tracks, along the north
strip beside the SRAM row's middle gap.

Results
-------

.. list-table::
   :header-rows: 1

   * - stage (flow's own timing)
     - WNS slow (ns)
     - WNS fast (ns)
     - hold slow (ns)
     - hold fast (ns)
     - cells
     - run time (s)
   * - placement, ideal clocks
     - +1.193
     -
     - -0.663
     -
     - 10,534
     - 12
   * - clock trees and repair
     - +1.069
     - +2.601
     - +0.149
     - +0.094
     - 12,172
     - 15
   * - global route
     - +0.633
     - +2.658
     - +0.175
     - +0.096
     - 13,936
     - 31
   * - detailed route, extracted
     - +0.906
     - +2.941
     - +0.213
     - +0.097
     - 14,240
     - 62

.. list-table::
   :header-rows: 1

   * - flat timing (both levels' netlists and parasitics)
     - setup WNS (ns)
     - hold WNS (ns)
   * - func, slow corner
     - +0.565
     - +0.232
   * - func, fast corner
     - +2.989
     - +0.081
   * - shift, slow corner
     - +9.843
     - +0.232
   * - shift, fast corner
     - +11.503
     - +0.081

The first routed layout (tile delays aimed at the shortest path) passed
every check of the top's sign-off but two: ``levels``, since the AXI
slave's RTL changed during the run and so after the tile's last run, and
``record``, which had no row yet. It read +0.862 ns of setup and +0.091 ns
of hold. The top was synthesized again from that RTL and routed again with
the mean as the tiles' target, and the tile's own run was repeated (PASS).
The second whole run of the top passed every check and is the recorded one:

.. code-block:: text

   PASS  slack        45 of 45 items passed, 75 s
   PASS  drc          3 of 3 items passed, 2102 s
   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF PASS mbf_top: 30 passed; not applicable: frozen, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - sign-off figure
     - first layout
     - second layout
   * - setup slack (ns)
     - +0.862
     - +0.788
   * - hold slack (ns)
     - +0.091
     - +0.081
   * - cell area (um2)
     - 241,330
     - 247,992
   * - wire length (m)
     - 2.18
     - 2.21
   * - power (mW, tiles' own runs included)
     - 163.8
     - 164.2

The whole run took 35 minutes with six jobs, 35 of them in DRC. Utilization
stays under its target (44.2% at placement), which the pending file lists
as an own check's miss. The floorplan check's chain trace stops at the
lockup latches, so it was run on the placement without ``--chains``; the
chains are checked by the shift simulation instead.
