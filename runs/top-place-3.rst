Top placement: five tiles on the planned spine
==============================================

This is the first placement of ``mbf_top`` with five tiles (NUM_BEAMS = 5,
then set by a parameter override in synthesis, now the RTL's default). The
north row holds three tiles in R0 and the south row two in MX at the west
and east ends. The memory bay between them holds banks 4 to 7 as two
facing pairs, R0 over MX, with the feeder above them. The spine holds a
north strip, banks 0 to 3 in one R0 row and a south strip, on the tile of
1,021.44 x 831.60 um shaped for a 297 um spine.

.. code-block:: text

   die                          3165.12 x 1980.72 um, aspect 1.598
   spine                         294.84 um: north strip 70.93, SRAM row 136.97, south strip 86.94
   SRAM row                  west end 80.16 um, middle gap 153.49 um, east end 80.05 um
   [WARNING GRT-0115] Global routing finished with congestion.
   [INFO GRT-9011] Tightest area (1656.0, 1065.6) (1684.8, 1094.4) um: 132% of what detailed
   routing can fill; 2.0% of the die is above 100%.

Timing was no issue (+1.305 ns), but the global route exceeded the
router's share by 17,247 tracks and left real congestion. Almost all of it
was horizontal, in the south strip west of the bay and in the north strip
around the middle of the die, with some vertical overflow in the 20 um
spaces between the SRAMs of each half row.

The cause is the strips' height. Their nets run east and west on Metal3 and
Metal5, which at the router's share (0.5 and 0.85 of a 0.42 um pitch) give
3.2 tracks per um. Counting the nets across a cut at x = 700 um in the south
strip gave 345: about 114 captured AFE bits on their way to the demodulator
and the banks, 108 bits of the south feed to the west tile, about 50 of
banks 0 and 1, and addresses, counts and configuration. That needs about
108 um of strip, where the floorplan had 87. The north strip's busiest cut,
near x = 1,800 um, had about 300 nets for 71 um. The SRAM row blocks Metal1
to Metal4, so the only relief is the Metal5 over the SRAMs, which nets can
reach only through the row's gaps.

.. list-table::
   :header-rows: 1

   * - figure
     - top-place-2 (six tiles)
     - top-place-3
   * - worst setup slack, slow corner (ns)
     - +1.384
     - +1.305
   * - total negative slack (ns)
     - 0
     - 0
   * - worst hold slack, ideal clocks (ns)
     - -0.589
     - -0.635
   * - standard cells
     - 10,969
     - 10,865
   * - standard-cell area (um2)
     - 226,354
     - 220,339
   * - utilization
     - 48.9%
     - 49.0%
   * - tracks over the router's share
     - 10,547
     - 17,247
   * - global route
     - all edges with free tracks
     - congestion left

The fix, a taller spine with the pins and gaps rearranged, is in
top-place-4. Hold is not repaired before the clock tree, and neither
routing nor DRC was run.
