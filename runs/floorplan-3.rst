Floorplan 3: tile core from the routed growth, die on the site grid
===================================================================

This is the third attempt at both utilization targets. The tile's core had
been sized from its synthesized area with scan flops plus an assumed 20% of
growth, and the first routed tile (tile-route-1) filled only 51.9% of it. The
top's die follows the tile, since it is three tiles wide at 1.6:1, so the
oversized tile also left the top at about 45%. Both levels were rebuilt from
synthesis to GDS on a smaller tile, and both sign-off runs now pass.

Tile
----

In tile-route-1 the clock tree, the repairs and the port buffers took the
cell area from 396,105 um2 (synthesized, every flop counted as its scan
twin) to 428,982 um2 routed, a growth of 8.3%. That is now the floorplan's
``AREA_GROWTH``, so the core wants 428,982 / 0.58 = 739,624 um2.

The floorplan solves the core height from the top's arrangement as before,
and then tries the row counts around that root. For each it takes the
narrowest width on the site grid that still leaves the top a spine of
378 um, with the top's own rounding (channels of whole sites, the north row
on whole rows, the die at exactly 1.6:1), and it keeps the smallest of these
cores that holds the area:

.. code-block:: text

   with scan flops             396105 um2
   expected after growth       428982 um2 (+8.3%)
   core                        984.00 x 756.00 um, 743904 um2 for 739624 um2 at 58%, expected 57.7%
   die                         999.36 x 771.12 um, core height over width 0.768
   top die for this tile      3082.56 x 1926.60 um, spine 378.00 um

Two earlier versions were run. The first took the row count whose core
came nearest the area (736,935 um2) and routed at 58.7%, above the window,
since the smaller core grew by 9.2%. The second rounded up, but read a
spine of exactly 378 um as 377.99999 and widened the tile by one site to a
381.78 um spine (1,001.28 um wide, 745,356 um2, routed at 57.9%). With a
tolerance on that comparison the core is 743,904 um2. The routed tile has
430,122 um2 of cells (8.6% over the synthesized area), 57.8% of its core.

Timing, routing and the clock tree stay as good as in tile-route-1. The
tree is a little shallower on the smaller core, and the global route ends
with one track over the router's share, against 19:

.. code-block:: text

   [INFO CTS-0018]     Created 1034 clock buffers.
   [INFO CTS-0901]  Latency 1227.6 - 1309.8 ps, skew 82.2 ps, largest slew at a register 80.8 ps, wire 130359 um
   [INFO GRT-9038] Overflow: 1 tracks on 1 gcell edges, 0 edges short of tracks.
   router violations: 0, antenna violations: 0, wiring faults: 0
   SIGNOFF PASS mbf_tile: 27 passed; not applicable: frozen, macros, rebuilt, levels, goals, faults, record

.. list-table::
   :header-rows: 1

   * - tile
     - tile-route-1
     - floorplan 3
   * - outline (um)
     - 1,046.88 x 816.48
     - 999.36 x 771.12
   * - core (um)
     - 1,031.52 x 801.36 (826,619 um2)
     - 984.00 x 756.00 (743,904 um2)
   * - growth allowed for
     - 20%
     - 8.3%
   * - routed cells, cell area (um2)
     - 22,187, 428,982
     - 22,013, 430,122
   * - utilization
     - 51.9%
     - 57.8%
   * - clock buffers
     - 1,123
     - 1,034
   * - clock insertion at the tree stage, slow (ns)
     - 1.325
     - 1.258
   * - mean clock arrival, extracted, slow (ns)
     - 1.198
     - 1.136 (sign-off 1.196)
   * - setup and hold, flow, extracted (ns)
     - +0.366, +0.072
     - +0.393, +0.064
   * - setup and hold, sign-off (ns)
     - +0.445, +0.078
     - +0.439, +0.065
   * - layout stages (s)
     - 59
     - 31
   * - sign-off run
     - 18.5 min, OPEN (gate simulation)
     - 16.2 min, PASS

The layout times come from one machine shared with other runs, so they
vary by a factor of two. The tile-route-1 column is main's flow rebuilt
here, which gave the same figures as its record.

Top
---

The die is now taken from the tiles and whole sites: three tiles of
999.36 um, two channels of 39.84 um and two edges of 2.40 um make
3,082.56 um, and the height is that width over 1.6, 1,926.60 um, exactly
1.6:1 and on the manufacturing grid (review F8). Every tile's origin is on
the 0.48 um site grid in x and on the row grid in y.

The narrower die broke two parts of the floorplan. The four SRAMs of the
spine's row are 2,811.32 um wide, which leaves the row's gaps 271 um in
all, against 413 um before, and every net between the strips crosses the
row in those gaps on Metal2 and Metal4. The memory bay is 45 um shorter,
and its two pairs with 60 um channels and 100 um for the feeder no longer
fitted. The bay's pairs now stand from the south edge, the two halos apart,
with 56 um channels (59.59 um on the row grid), and the feeder gets the rest
(82.27 um), next to the south strip where its cells can spread. The gaps
were set by trial placements, each judged by the global route of the
placement:

.. list-table::
   :header-rows: 1

   * - die width (um)
     - west end, space, middle gap, east space, end (um)
     - Metal2 share
     - tracks over the share
     - where
   * - 3,088.32
     - 24, 50, 128, 50, 24
     - 0.35
     - 1,050
     - middle gap 530, east space 306
   * - 3,088.32
     - 16, 40, 144, 60, 16
     - 0.35
     - 1,201
     - west space 356, middle gap 411, east end 160
   * - 3,088.32
     - 16, 40, 144, 60, 16
     - 0.5
     - 421
     - west space 181
   * - 3,088.32
     - 8, 50, 136, 58, 24
     - 0.5
     - 197
     - north strip beside the middle gap 122
   * - 3,088.32
     - 8, 48, 142, 56, 22 (north strip 116 um)
     - 0.5
     - 170
     - north strip beside the middle gap
   * - 3,082.56
     - 8, 47, 141, 54, 20
     - 0.5
     - 119
     - north strip beside the middle gap

The first five trials ran on the 1,001.28 um tile. At the router's old share
of Metal2 (0.35) the gaps can't hold their nets whichever way the 271 um
is split, since moving width from one gap only moved the overflow. The north
and south tiles of each outer column share their configuration nets, so
those nets cross the row in the space under the tile's configuration pins,
with the north tile's read data and sums. The east end takes the east
tile's sums to the collector. The top now keeps half of Metal2 for the
router, which gives the gaps 2.8 tracks per um instead of 2.5. The 119
tracks left are horizontal, in the north strip where the middle gap's nets
turn, and all of those edges have free tracks. At the global-route stage
the count is 1,089 tracks (main's top had 1,310), and the detailed route is
clean. The spine stays at 378 um, since its strips are where the placement's
global route is busiest.

.. code-block:: text

   die                          3082.56 x 1926.60 um, aspect 1.600
   tiles                     5 of 999.36 x 771.12 um, 3 north and 2 south, channels 39.84 um
   spine                         378.00 um: north strip 116.29, SRAM row 136.97, south strip 124.74
   SRAM row                  west end 8.16, west space 47.41, middle gap 141.49, east space 54.13, east end 20.05 um
   memory bay                999.36 x 774.90 um: pair channels 59.59 and 59.59 um, 21.79 um between pairs, 82.27 um to the spine
   router violations: 0, antenna violations: 0, wiring faults: 0

Advance copies (review F6)
~~~~~~~~~~~~~~~~~~~~~~~~~~

Before global placement, each tile's copy of the advance register (found
as the register that drives the tile's ``feed_advance``) is fixed in the
free row nearest that pin, 13.73 um away, outside the tile's halo. The long
wire from the advance logic now ends on the copy's input, which has the
whole cycle (2.76 to 3.80 ns of setup slack), and ``feed_advance`` reaches
each tile 0.39 to 0.50 ns after its copy's clock. On main's routed top the
placer had drawn the copies toward their inputs, and ``feed_advance`` took
0.75 to 2.02 ns.

aclk offset (review F7)
~~~~~~~~~~~~~~~~~~~~~~~

The interface lets ``aclk``'s rising edges lie up to 0.1 ns either side of
``clk``'s at the pins. The first run modelled this as a source latency of
-0.1 ns early and +0.1 ns late on ``aclk``. The flow repaired the handoff
against it, but sign-off failed on the AXI read data outputs:

.. code-block:: text

   fail output_hold/func/fast_1p32V_m40C: -0.016317 ns (at least 0), u_axi_slave.s_axi_rdata[15]$_DFF_PP0_/Q to s_axi_rdata[15]; 10 of 113 endpoints miss, by 0.08079 ns in all
   SIGNOFF FAIL mbf_top (not signed off): 29 passed; failed: slack

The launch took the early latency and the output delay's reference the late
one, so the range counted 0.2 ns against ``aclk``'s own outputs, whose
budgets already follow ``aclk``. The constraints now add the 0.1 ns to the
setup and hold uncertainty between the two clocks instead, each way and in
both modes, which touches only the paths between them. The worst handoff
hold is +0.089 ns at the fast corner, with 0.15 ns of uncertainty.

.. list-table::
   :header-rows: 1

   * - top
     - main, rebuilt
     - floorplan 3
   * - die (um)
     - 3,224.64 x 2,018.52 (1.5975:1)
     - 3,082.56 x 1,926.60 (1.6000:1)
   * - area outside the tiles (um2)
     - 2,235,217
     - 2,085,728
   * - SRAM row gaps (um)
     - 40, 70, 192, 70, 40
     - 8, 47, 141, 54, 20
   * - routed cells, cell area (um2)
     - 14,240, 247,992
     - 13,327, 239,733
   * - utilization (floorplan check)
     - 45.3%
     - 48.1%
   * - tracks over the router's share, global route
     - 1,310
     - 1,089
   * - setup slow, hold slow and fast, flow (ns)
     - +0.906, +0.213, +0.097
     - +1.181, +0.185, +0.083
   * - clock at the tiles' pins, slow and fast (ns)
     - 1.540, 0.658
     - 1.369, 0.576
   * - top registers at the tiles' ports, slow and fast (ns)
     - 2.661, 1.125
     - 2.488, 1.054
   * - ``feed_advance`` after the copy's clock, slow (ns)
     - 0.75 to 2.02
     - 0.39 to 0.50
   * - layout stages (s)
     - 111
     - 72
   * - sign-off run
     - not run here
     - 29.9 min, PASS

Sign-off and own checks
-----------------------

.. code-block:: text

   SIGNOFF PASS mbf_tile: 27 passed; not applicable: frozen, macros, rebuilt, levels, goals, faults, record
   SIGNOFF PASS mbf_top: 30 passed; not applicable: frozen, rebuilt, faults, record

Both runs were whole, with ``--record``, which wrote their figures to
``runs/signoff.csv``. Slack by mode and corner (ns):

.. list-table::
   :header-rows: 1

   * - level
     - func slow
     - func typical
     - func fast
     - shift slow
     - shift fast
   * - tile setup, hold
     - +0.439, +0.202
     - +0.775, +0.120
     - +0.957, +0.065
     - +0.439, +0.202
     - +0.957, +0.065
   * - top setup, hold
     - +1.171, +0.189
     - +2.347, +0.117
     - +2.924, +0.034
     - +9.369, +0.189
     - +11.395, +0.034
   * - flat setup, hold
     - +0.497, +0.189
     -
     - +2.911, +0.034
     - +9.369, +0.189
     - +11.395, +0.034

Flat timing reads both levels' sign-off netlists and parasitics. Its clock
check finds the top's registers within 0.105 ns of each tile's port
registers, and the ``aclk`` to ``clk`` handoff 0.080 ns apart at the slow
corner (limit 0.15 ns). The scan shift passes through the tile's eight
chains (504 to 505 flops) and through the top's, each of 2,797 to 2,803
flops with its lockup latch and five tile chains. The four-state reset check
and the model's self-test pass.

The floorplan check passes on the routed tile (57.82%) and on the routed
top for everything but utilization:

.. code-block:: text

   utilization_pct=48.12 aspect=1.6 widest_channel_um=39.84 spine_um=378.0 flops=2220 chains=8 chain_lengths=277/278/277/278/277/278/277/278 blocks_per_chain=5 lockup_latches=1/1/1/1/1/1/1/1
     utilization 48.1% is under the target 53% (floor 52%)

It now traces the top's chains through their lockup latches and requires
each chain to pass every tile's chain of its own number once. It fails on a
copy of the top's DEF with one tile moved half a site and two chains swapped
at a tile's scan inputs (six faults: the tile off the grid, its 40.08 um
channel, both chains entering at the wrong pin, 6 of 8 chains), and on
main's routed layouts (the die at 1.5975:1, the tile at 51.9%). Main's tiles
already stood on the site grid, with edges of 1.92 and 2.40 um, so only its
aspect failed there.

Open
----

The top's 48.1% is the best of the three attempts and still under 53%,
which would need at most 1.89 mm2 outside the tiles where 2.09 mm2 is left.
It stays in ``signoff/pending``. The DRC run did not read density, and the
layout times above are from a shared machine.
