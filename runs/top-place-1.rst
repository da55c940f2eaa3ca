Top placement: SRAM rows crossed through too narrow gaps
==========================================================

The first placement of ``mbf_top`` (top-place-1, on d335b62 with the
TopMetal1 pitch rounded as in f363a8e) on the synthesized top netlist and the
tile's own views (1,080.96 x 786.24 um, Liberty at the slow corner) met
setup with room to spare, but a global route of it showed that the nets
crossing the two SRAM rows had nowhere near enough vertical tracks. The
SRAMs block Metal1 to Metal4 over their whole outline, so a net between the
center strip and an outer strip can only cross a row in the feed gap, at the
row ends or in the space between two SRAMs. The floorplan gave the gap 80 um
and the spaces 10 um, and left 233 um at each end, where few nets need to
cross.

.. code-block:: text

   SRAM rows                 west end 233.28 um, feed gap 80.50 um, east end 233.14 um
   [WARNING GRT-9012] 2% of the die asks for more than detailed routing can fill, up to
   202% near (2476.8, 1209.6) um. With 5125 tracks over 115% and 2389 gcell edges short
   of free tracks ...

The vertical overflow sat in the feed gap (x 1,640 to 1,720 um) and in the
10 um spaces between SRAMs (x 920 to 940 and 2,420 to 2,440 um). Besides
the feed bus (110 nets each way), the gap carries the delay and
configuration nets of ``u_registers``, which the placer spread across the
center of the spine from the south strip to the north strip.

Fix
---

The row ends now get a fixed 120 um, enough for the AFE nets at the west end
and the sums at the east end, the spaces between SRAMs 20 um, and the feed
gap the rest of the row, 286 um. The die stays as it was, because the tile
rows and the spine's height set its width.

.. code-block:: text

   SRAM rows                 west end 120.00 um, feed gap 286.45 um, east end 120.37 um
   [INFO GRT-9010] 4700 gcell edges exceed the adjusted capacity by 10547 tracks; all have free tracks.

.. list-table::
   :header-rows: 1

   * - figure
     - top-place-1
     - top-place-2
   * - worst setup slack, slow corner (ns)
     - +1.396
     - +1.384
   * - total negative slack (ns)
     - 0
     - 0
   * - worst hold slack, ideal clocks (ns)
     - -0.631
     - -0.589
   * - standard cells
     - 10,931
     - 10,969
   * - standard-cell area (um2)
     - 227,168
     - 226,354
   * - utilization (cells and SRAMs over the die less the tiles)
     - 48.9%
     - 48.9%
   * - tracks over the router's share (global route)
     - 18,689
     - 10,547
   * - gcell edges short of free tracks
     - 2,389
     - 0

The worst setup path in both runs is an SRAM read into its output register
(``bank[4].u_bank.u_sram.u_macro`` to ``bank[4].u_bank.read_data[0]``, 1.38
ns left after the 5.5 ns access). In top-place-2 the latest feed bit
(``u_repeater_south.data_out[102]`` to ``beam[3].u_tile/feed_data[102]``)
arrives at 3.06 ns, a little past the plan's 3.0 ns budget, but the tile's
view asks for 0.89 ns of setup there, which leaves 3.33 ns of slack.
``feed_advance`` arrives at 1.35 ns (budget 1.5 ns, slack 3.06 ns), and the
latest configuration bit at 3.03 ns (slack 3.72 ns).

What remains: the overflow left is horizontal, in the north strip over the
center of the die (y 1,240 to 1,315 um), against the router's share of
Metal3 (0.5) and Metal5 (0.85), not against the tracks themselves. Hold is
not repaired before the clock tree, and the slacks are with ideal clocks
and wires estimated from the placement. Neither routing nor DRC was run.
Utilization stays under the 53% target because the spine needs about 518
um of height for two SRAM rows and three strips, which with the tile rows
sets the die to 3,378.24 x 2,113.02 um.
