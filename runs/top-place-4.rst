Top placement: a spine tall enough for its strips
=================================================

After top-place-3 the spine was sized from the nets that its strips carry
instead of from what the tile rows left, and the pins and gaps were moved
to spare the busiest strip. The runs between the two were trials of the
floorplan script on the same netlist, each through placement and a global
route.

.. list-table::
   :header-rows: 1

   * - spine (north strip, south strip), um
     - change
     - tracks over the share
     - utilization
   * - 294.84 (70.93, 86.94)
     - top-place-3
     - 17,247
     - 49.0%
   * - 332.64 (97.39, 98.28)
     - taller spine; 2 um die edge in place of 10
     - 4,756
     - 47.7%
   * - 347.76 (101.17, 109.62)
     - 40 um between the SRAMs of a half row, 70 um row ends
     - 3,188
     - 46.7%
   * - 366.66 (101.17, 128.52)
     - AFE and serializer pins beside the south strip; 70 um between SRAMs, 40 um row ends
     - 113
     - 45.2%
   * - 351.54 (101.17, 113.40)
     - shorter south strip
     - 1,504
     - 46.3%
   * - 378.00 (112.51, 128.52)
     - cells kept out of the channels; north pins split evenly between them
     - 14
     - 44.1%

Three changes mattered. The strips now have the height that their busiest
cuts need at the router's share, about 93 um north and 108 um south, with
some room for pin fan-out and the via stacks under the TopMetal1 straps.
The AFE and serializer pins stand beside the south strip, where the
capture registers and the collector are, so no AFE net has to turn at the
row's west end. That let the row ends shrink to 40 um and the spaces
between the SRAMs of each half row grow to 70 um, where the outer tiles'
configuration and sums cross between the strips. Keeping cells out of the
channels between the north tiles moved the AXI slave into the north strip
and left the channels to the pins' nets. One trial also kept cells out of
the SRAM row's gaps. It pushed the configuration registers from the middle
gap into the north strip and raised the overflow to 2,679 tracks, so the
gaps keep their cells.

The tile was reshaped for the 378 um spine (tile-place-2), which widened
the die by 60 um. Utilization falls to 44.1%, against the 53% target: the
memory bay takes a whole tile column for four SRAMs and the feeder, and the
die's width is set by three tiles across. At the planned 295 um spine the
arrangement reached 49%, and it does not route there.

.. code-block:: text

   die                          3224.64 x 2018.52 um, aspect 1.598
   tiles                     5 of 1046.88 x 816.48 um, 3 north and 2 south, channels 39.84 um
   spine                         378.00 um: north strip 112.51, SRAM row 136.97, south strip 128.52
   SRAM row                  west end 40.32 um, middle gap 191.89 um, east end 40.21 um
   memory bay                1046.88 x 820.26 um: pair channels 63.37 and 63.37 um, 40.69 um between pairs, 101.17 um to the spine
   [INFO GRT-9010] 13 gcell edges exceed the adjusted capacity by 14 tracks; all have free tracks.

The 14 tracks left are single tracks on the gcells of one TopMetal1 strap
beside the middle gap, where the straps' via stacks take three of 22
horizontal tracks. Trials of the strip split on spines of 366 to 378 um
gave between 14 and 226 such tracks, so this is the placement's noise and
not a shortage.

The worst setup path is an SRAM read into its output register, and the
paths that the floorplan stretches have slack to spare: ``feed_advance``
arrives at the tiles by 1.50 ns (budget 1.5 ns), the feed by 2.43 ns, and
the latest configuration bit by 2.98 ns.

.. code-block:: text

   Startpoint: bank[1].u_bank.u_sram.u_macro
   Endpoint: bank[1].u_bank.read_data[8]$_DFF_PP0_
                     5.534   data arrival time
                     6.941   data required time
                     1.407   slack (MET)

.. list-table::
   :header-rows: 1

   * - figure
     - top-place-3
     - top-place-4
   * - die (um)
     - 3,165.12 x 1,980.72
     - 3,224.64 x 2,018.52
   * - worst setup slack, slow corner (ns)
     - +1.305
     - +1.407
   * - total negative slack (ns)
     - 0
     - 0
   * - worst hold slack, ideal clocks (ns)
     - -0.635
     - -0.639
   * - standard cells
     - 10,865
     - 10,421
   * - standard-cell area (um2)
     - 220,339
     - 216,110
   * - utilization (cells and SRAMs over the die less the tiles)
     - 49.0%
     - 44.1%
   * - tracks over the router's share
     - 17,247
     - 14
   * - global route
     - congestion left
     - all edges with free tracks

The macros are fixed, inside the die and clear of each other, every SRAM
(the bay's included) has vias from its Metal5 straps to its Metal4 pins,
and both supply nets are connected (the flow's checks on this placement
are clean). The floorplan check passes at 44.1% utilization and 39.84 um
channels. Hold is not repaired before the clock tree, the scan chains are
not stitched, and neither routing nor DRC was run.
