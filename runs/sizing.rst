Sizing: five beam tiles from the trial placement
================================================

The plan leaves the beam count open between four and six. ``NUM_BEAMS`` is
set once from the trial runs, so that the placed cells of all levels
together come nearest 118,000. The tile was synthesized and placed on
78d85fb (tile-synth-1, tile-place-1) and the top with six tiles on d335b62
(top-place-1). Six tiles came out well above 118,000, so the RTL default
became five (4ac2a77), and the five-tile outline and top were then placed
(tile-place-2, top-place-4).

The tile grew 12.6% from synthesis to placement, a little under the 15%
that the plan expected. The top's own count more than doubled. Synthesis drives the
SRAMs' constant pins from one tie cell of each value and leaves the
buffering of long and wide nets to layout, so placement added about 2,100
tie cells, 361 port buffers, the ``scan_en`` tree and the buffers along the
feed, configuration and sum nets. All placed counts are before the clock
tree and the hold repair.

.. code-block:: text

   tile, synthesized             18009 cells, 4035 of them registers, 337,404 um2
   top, six tiles, synthesized    4696 cells, 2287 of them registers
   top, five tiles, synthesized   4603 cells, 2220 of them registers
   tile-place-2                  cells 20250, flops 4035, utilization_pct 50.0
   top-place-4                   cells 10421, utilization_pct 44.1

.. list-table::
   :header-rows: 1

   * - level
     - synthesized
     - placed
     - growth
     - runs
   * - ``mbf_tile``
     - 18,009
     - 20,280
     - +12.6%
     - tile-synth-1, tile-place-1
   * - ``mbf_tile``, five-tile outline
     - 18,009
     - 20,250
     - +12.4%
     - tile-place-2
   * - ``mbf_top``, six tiles
     - 4,696
     - 10,931
     - +133%
     - top-place-1
   * - ``mbf_top``, five tiles
     - 4,603
     - 10,421
     - +126%
     - top-place-4

The synthesized counts of the top include its SRAMs and tile instances (14
with six tiles, 13 with five). The sums below take each count from a run
with that many tiles. Four tiles were not run, so their top is extrapolated
from the two runs (510 cells less per tile).

.. list-table::
   :header-rows: 1

   * - NUM_BEAMS
     - placed cells, all levels
     - from 118,000
     - sums per 16 cycles
   * - 4
     - about 4 x 20,250 + 9,900 = 90,900
     - about -27,100
     - 16
   * - 5
     - 5 x 20,250 + 10,421 = 111,671
     - -6,329
     - 20
   * - 6
     - 6 x 20,280 + 10,931 = 132,611
     - +14,611
     - 24

So ``NUM_BEAMS`` = 5 (4ac2a77). The throughput is 20 sums per 16 cycles,
which meets the locked goal of four sums per beam per frame
(``sums_per_frame_over_4_per_beam``) with the beam count in 4 to 6. The
sign-off bench check on the current main passed all nine runs with these
figures:

.. code-block:: text

   bench_beams                   5
   bench_sums_per_16_cycles      20
   bench_latency_cycles          21
   bench_latency_spread_cycles   0

The decision changed the floorplan. Five tiles don't fill two rows of
three, so the north row keeps three tiles and the south row has two at its
ends, with a memory bay between them that holds four SRAMs as two facing
pairs and the feeder. The spine keeps one row of four SRAMs. The tile was
reshaped to 1,046.88 x 816.48 um for a 378 um spine (tile-place-2), and the
die is 3,224.64 x 2,018.52 um (top-place-3 and top-place-4 give the
congestion that set the spine). The latency stays at L = 19 with the last
sum of a group at 21, as with six beams.

.. list-table::
   :header-rows: 1

   * - figure
     - six tiles (top-place-1, tile-place-1)
     - five tiles (top-place-4, tile-place-2)
   * - tile outline (um)
     - 1,080.96 x 786.24
     - 1,046.88 x 816.48
   * - die (um)
     - 3,378.24 x 2,113.02
     - 3,224.64 x 2,018.52
   * - placed cells, all levels
     - 132,611
     - 111,671
   * - sums per 16 cycles
     - 24
     - 20
   * - worst setup slack, tile and top, slow corner (ns)
     - +0.504, +1.396
     - +0.581, +1.407
   * - top utilization (target 53%)
     - 48.9%
     - 44.1%

The four-tile total rests on an extrapolated top, since no four-tile run
was made. Every count is before the clock tree and hold repair, which will add cells to both
levels. Five stays the nearest count unless the final counts grow by more
than about 16% over these, where four would become nearer. The rule is
applied once, at the trial placement, so this is noted and not acted on.
The top's 44.1% utilization against its 53% target is open.
