Six-tile top floorplan: strips, gaps and regions
================================================

The derivative's top (``flow/top6/floorplan.tcl``) puts two rows of three
``mbf_tile6`` tiles around a 551.88 um spine that holds both SRAM rows,
banks 0 to 3 in R0 and banks 4 to 7 in MX, facing a centre strip. The die
is 3,239.52 x 2,024.70 um (6.559 mm2, 1.6:1). Every run below went
through placement, the clock tree and global route in about a minute, and
each was judged by its global route and congestion report
(``reports/6_1_global_route_congestion.rpt``), summed by band and by
200 um of x.

The first strip heights came from the buses that cross each strip's
busiest cut, counted from the netlist before the first placement, at 4
tracks per um: north about 300 nets (feed 110, configuration 36, west and
middle tiles' sums 68, AXI about 80), so 88 um with its halos; south
about 240, so 76 um; the centre strip the rest. The gaps came from the
nets that cross each SRAM row at 2.8 tracks per um: the middle gap about
230 nets.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - global route
     - setup at global route
   * - 1
     - strips 88 / 108.73 / 76 um (north, centre, south), gaps 40, 60,
       179, 60, 88 um, no regions
     - 1,870 tracks over the share, all edges with free tracks
     - +0.210 ns
   * - 2, 3
     - regions for capture, feeder and collector in the centre strip
     - placement estimate 6,439 and 11,813 tracks
     - 
   * - 4 to 7
     - ends 10 and 170 um, spaces 20 um; capture region 500 to 1,000 um
       long; strips 72 / 139 / 64 um; port buffers joining their regions
     - stopped (GRT-1285): 1,465 to 1,778 nets must cross the edge of the
       centre strip's west end
     - 
   * - 8
     - regions moved to the rows' end columns and middle gap; ends 110 and
       150 um, middle gap 128 um
     - 3,957 tracks over
     - -2.855 ns
   * - 9
     - no feeder region
     - 2,630 tracks over
     - +0.622 ns
   * - 10
     - feed repeaters in 300 um of their strips over the middle gap, sum
       return registers under their tiles' sum pins
     - 374 tracks over, all edges with free tracks
     - +0.188 ns

Run 1 placed the collector 900 um west of the serializer pins (median
x = 2,302 um), pulled by the six tiles' sums, and the tiles' sums and the
north feed then crossed the SRAM rows in the 60 um space between banks 2
and 3: 1,168 of the 1,870 tracks were vertical overflow in the rows there.
Regions fix a unit's place, but two things had to be learned first. Scan
replaces every flop after the floorplan, and the replaced cells leave
their group, so the cells join their region at global placement
(``flow/top/global_place.tcl``, which does nothing where the floorplan
draws no region). And the placer keeps every other cell out of a region:
a capture region in the centre strip pushed the AFE port buffers and the
registers of banks 0 and 4 into the strips, through the 10 and 40 um west
ends, where 1,465 to 1,778 nets then had to cross (runs 4 to 7).

So the regions stand where no bank's registers need the room: the rows'
end columns, across both rows and the centre strip, for capture (110 um
wide, with the AFE pins' buffers) and the collector (150 um, with the
serializer pins' buffers). The collector's column also takes the north
tiles' sums from the north strip and the south tiles' from the south
strip without a row crossing. A feeder region in the middle gap (run 8)
made one read address's select drive 1.2 mm of wire to bank 0's register
and missed setup by 2.855 ns, so the feeder has none; the placer centres
it on the middle gap by itself (run 9: median x = 1,589 um). In run 9 the
north repeater and the sum return registers still sat in the centre
strip, and the north feed and the sums crossed the rows' 20 um spaces
(931 and 641 tracks of vertical overflow in the rows). Run 10 gives each
repeater 300 um of its strip over the middle gap and each return register
the stretch of its strip under its tile's sum pins, which the script finds
from the tile's pins.

Nets counted across cuts of run 10's placement, with all their pins
inside the strip (so a lower bound), against the strips' tracks:

.. list-table::
   :header-rows: 1

   * - strip
     - height
     - tracks
     - nets at the busiest cut
   * - north
     - 74.71 um
     - 299
     - 202 (x = 1,800 um)
   * - centre
     - 138.97 um
     - 556
     - 195 (x = 800 um)
   * - south
     - 64.26 um
     - 257
     - 164 (x = 1,800 um)

.. list-table::
   :header-rows: 1

   * - figure
     - run 1
     - run 10
   * - tracks over the share, global route
     - 1,870
     - 374
   * - of these, vertical in the SRAM rows
     - 1,168
     - 148
   * - setup, hold at global route (slow, fast)
     - +0.210, +0.100 ns
     - +0.188, +0.090 ns
   * - cells, cell area
     - 13,767, 250,556 um2
     - 14,343, 257,198 um2

Run 10 is the floorplan that went on to the detailed route (run record
top6-route-1). Its floorplan check passes at 52.82% routed (52.78% with
the first recovery, which resized more cells), with the
widest channel 39.84 um, the aspect 1.6 and eight chains through six
tiles each.
