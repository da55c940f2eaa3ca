Floorplan 4: a die of 5.75 mm2 at 53%
=====================================

Floorplans 1 to 3 changed only the tile's size and left the top at 48.1%
against 53%. At 1.6:1 the die was as wide as the spine's row of four SRAMs
plus the 271 um of gaps that the nets crossing it needed, and the strips
beside the row needed 378 um of spine. For 53% the die has to shrink to
about 3,030 x 1,895 um, which leaves 219 um of gaps and a spine of about
320 um. The specification's limits now also bound the die area (the tile
at most 775,000 um2, the top at most 5,770,000 um2).

We counted the nets crossing each cut of the strips in the placed DEF of
floorplan 3 (today's build of commit 57caab4). The north strip's busiest
cut had about 425 nets and the south strip's about 475: the feed, the
banks' data, the configuration bus with five 27-bit read buses, the sums
and the AXI nets. Four changes followed, each judged on the placement's
global route and its congestion report:

1. RTL (commit 0fb6583): a tile returns its configuration read data on its
   sum output register with a flag, and the collector passes the one answer
   to the registers, so 130 nets leave the strips and the gaps.
2. The west tile of each row is mirrored east to west (MY, R180), so its
   feed pins, at the west end of its pin row, face the middle.
3. Metal3 keeps the tile's 0.15 share in the top instead of half. The
   strips run east-west on Metal3 and Metal5 only, and the first placement
   overflowed 5,300 tracks along them.
4. The serializer pins move beside the north strip, where the placer had
   put the collector with three of the five tiles' sums, and the SRAM row's
   east space widens from 40 to 56 um and its east end from 18 to 22 um,
   taken from the middle gap.

The first placement also missed 2.8 ns on a path from ``aresetn`` to
``s_axi_awready`` that should not exist under ``scan_mode`` = 0: synthesis
had merged the pin into the slave's ready logic past the reset bypass mux.
The bypass is now a kept mux cell (commits a2d26f9 and c0b5c45), and the
path is gone.

.. list-table::
   :header-rows: 1

   * - top, 317.52 um spine
     - tracks over the share at placement
     - north strip
     - south strip
     - SRAM row gaps
     - setup at placement (ns)
   * - floorplan 3 today (378 um spine)
     - 1,678
     - 827
     - 688
     - 121
     - +1.004
   * - changes 1 and 2
     - 7,205
     - 4,283
     - 1,153
     - 1,655
     - -2.529 (the reset path)
   * - and 3
     - 1,735
     - 231
     - 83
     - 1,298
     - -2.832 (the reset path)
   * - and 4's pins, and the bypass cell
     - 684
     - 45
     - 22
     - 594
     - +1.112
   * - and 4's gaps (floorplan 4)
     - 85
     - 10
     - 0
     - 74
     - +1.080

Floorplan 4 then went through the clock tree, global route and detailed
route. The global route ends 495 tracks over the router's share with no
edge short of tracks, against 2,439 for floorplan 3 on the same build, and
the router has no violation:

.. code-block:: text

   tracks_over_share 495
   router violations: 0, antenna violations: 0, wiring faults: 0
   wns_slow_ns 0.771   hold_slow_ns 0.140   wns_fast_ns 2.723   hold_fast_ns 0.058
   utilization_pct=53.13 aspect=1.6 widest_channel_um=39.84 spine_um=317.52
   PASS top floorplan: 0 faults in build/mbf_top/final.def

The tile was rebuilt at 983.04 x 786.24 um for this spine. It routes at
57.9% of a 967.68 x 771.12 um core with 338,014 um2 of synthesized cells
(18,059 cells, 4,037 flops in 8 chains of 504 and 505), its clock tree is
1.49 to 1.60 ns deep at the tree stage with 107 ps of skew, and the router
leaves no violation at +0.348 ns setup and +0.054 ns hold before
extraction. A first core sized for a 321.3 um spine routed at 58.45%, too
near the top of the 57.5 to 58.5% window, so the spine was set to 317.52 um
with a slightly larger core.

.. list-table::
   :header-rows: 1

   * -
     - floorplan 3
     - floorplan 4
   * - die (um)
     - 3,082.56 x 1,926.60 (5.94 mm2)
     - 3,033.60 x 1,896.00 (5.75 mm2)
   * - tile outline (um)
     - 999.36 x 771.12 (770,627 um2)
     - 983.04 x 786.24 (772,905 um2)
   * - spine: north strip, SRAM row, south strip (um)
     - 116.29, 136.97, 124.74
     - 82.27, 136.97, 98.28
   * - SRAM row gaps (um)
     - 8.16, 47.41, 141.49, 54.13, 20.05
     - 8.16, 36.37, 99.25, 56.05, 22.45
   * - top utilization, routed
     - 48.2%
     - 53.1%
   * - tile utilization, routed
     - 57.8%
     - 57.9%

Sign-off figures of this layout are in the run record of the clean
``make signoff`` that follows it. Not checked here: sign-off's DRC, LVS,
IR drop and timing on its own extraction.
