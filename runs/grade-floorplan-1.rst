150 MHz grade: both outlines from both levels' areas (mbf_tile6_150, mbf_top6_150)
=================================================================================

The die is set by the tiles alone: three tiles and two channels fix its
width and 1.6:1 its height. So the tile's outline and the top's are solved
together, from the areas that the grade's first synthesis and layout
gave: the tile's core holds its routed cells at 58%, and what six tiles
leave of the die holds the top's routed cells and the eight SRAMs at 53%.

The grade's netlists are barely larger than the derivative's. The tile's
synthesis at 6.666 ns gave 338,675 um2 for 337,880 (run record
grade-tile-1), and the top's routed cells came to 255,302 um2 in the layout
of commit 1b7c993 that the solution used (256,005 um2 in the final one), against
256,779 in the derivative, because the designed reset tree took the place
of 402 synthesized and repair buffers (run record grade-closure-1).

.. list-table::
   :header-rows: 1

   * - input to the solution
     - value
   * - routed tile cells (flow, ``build/mbf_tile6_150``)
     - 433,636 um2
   * - routed top cells (flow, ``build/mbf_top6_150``)
     - 255,302 um2
   * - SRAMs
     - 8 x 702.83 x 136.97 um = 770,133 um2
   * - tile ring, channels, tile rows to the die's edges
     - 15.36 x 15.12 um, 39.84 um, 2.40 and 3.78 um, as in the derivative

With the tile's core at 58% (747,648 um2) and the top at 53%, the
solution is a tile of 1,053.66 x 735.19 um (774,640 um2), a die of
3,245.46 x 2,028.41 um (6,583,132 um2) and a spine of 550.47 um. The
derivative's outlines, 1,051.68 x 733.32 um and 3,239.52 x 2,024.70 um
with a spine of 551.88 um, hold the same areas at 58.26% in the tile and
53.08% at the top. They differ from the solution by four sites across and
half a row up, so, as the plan allows for netlists that fit, the grade
keeps the derivative's outlines (``TILE_SPINE=550``, ``TOP6_FLOORPLAN``).
The plan's case of tiles 8% larger with the 552 um spine did not arise;
it would have put the top at 51.2%.

The strips' nets were counted again on the grade's placement
(``build/mbf_top6_150/4_place.odb`` of commit 0794ca6): nets whose pins all lie within a
strip (15 um of slack at its edges), counted across cuts every 100 um
from x = 200 to 3,000 um.

.. list-table::
   :header-rows: 1

   * - strip
     - height
     - tracks at 4 per um
     - busiest cut
   * - north
     - 74.71 um
     - 299
     - 247 nets at x = 2,000 um
   * - centre
     - 138.97 um
     - 556
     - 235 nets at x = 1,600 um
   * - south
     - 64.26 um
     - 257
     - 190 nets at x = 1,300 um

Every strip carries its busiest cut, so the derivative's strip heights
stay. The global route of the final layout has no overflow: 605 tracks
over the router's share on 0.5 of Metal2 and 0.85 of the others, each
gcell edge with free tracks, mostly in the north strip's middle third and
across the north SRAM row's east end, where the derivative also had its
350. The detailed route has no violation.

.. list-table::
   :header-rows: 1

   * - figure
     - derivative (release-1.5)
     - grade
   * - tile outline, floorplan check
     - 1,051.68 x 733.32 um, 58.09%
     - the same outline, 58.26%
   * - top die, aspect, floorplan check
     - 3,239.52 x 2,024.70 um, 1.600, 52.82%
     - the same die, 1.600, 52.78%
   * - widest channel
     - 39.84 um
     - 39.84 um
   * - tracks over the router's share at global route
     - 350
     - 605
   * - router violations
     - 0
     - 0

The floorplan check figures are from ``make check-floorplan-tile6-150``
and ``make check-floorplan-top6-150`` on the layouts of commit 0794ca6,
which release 1.6 builds unchanged.
