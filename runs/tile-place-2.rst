Tile placement: outline reshaped for five tiles
===============================================

Five tiles leave the top three across the north row and two in the south
row, with a memory bay in the middle column. The old outline (1,080.96 x
786.24 um) set the die to about 3,343 x 2,090 um, and with five tiles the
top's utilization would fall to about 36%. The tile is now shaped from the
top's arrangement instead of a fixed aspect. The floorplan takes the spine
that the top needs between its tile rows, solves the die's 1.6:1 for the
core height, rounds it up to whole rows and then takes the width from the
die. The core area stays what 58% of the expected cell area asks for.

A first shape for the planned 297 um spine came out at 1,021.44 x 831.60 um
and met timing, but the top's global route showed that spine to be far too
short (see top-place-3). The spine is now 378 um, which gives the final
outline.

.. code-block:: text

   core                       1031.52 x 801.36 um, 826619 um2 at 58%
   die                        1046.88 x 816.48 um, core height over width 0.777
   top die for this tile      3224.64 x 2015.40 um, spine 378.44 um
   pins: 225 on Metal4 at a pitch of 3.84 um

The narrower outline costs nothing in timing. The worst endpoints are still
the ``cfg_rdata`` outputs, and the worst path between registers is the
accumulator (``subarray_odd`` to ``even_real[25]``, +0.64 ns).

.. list-table::
   :header-rows: 1

   * - figure
     - tile-place-1
     - 297 um spine
     - tile-place-2
   * - outline (um)
     - 1,080.96 x 786.24
     - 1,021.44 x 831.60
     - 1,046.88 x 816.48
   * - worst setup slack, slow corner (ns)
     - +0.504
     - +0.510
     - +0.581
   * - worst hold slack, ideal clocks (ns)
     - +0.289
     - +0.289
     - +0.289
   * - cells
     - 20,280
     - 20,646
     - 20,250
   * - cell area (um2)
     - 410,176
     - 412,634
     - 409,829
   * - cells over core
     - 49.9%
     - 50.2%
     - 50.0%

The CI flow of the tile (its checks, the early sign-off and the equivalence
proof of the global placement's netlist) and the floorplan check pass on
the new outline. Clock tree, hold repair, routing and DRC were not run.
