Hongze-MBF integration notes
============================

Hongze-MBF forms five receive beams from one 8x8 patch of the matrix probe,
and the probe ASIC places four of these blocks. Each block takes its 64
elements from the AFE on its west side and sends its subarray sums to the
link serializers on its east side. It is configured over AXI4-Lite between
firings and runs on the chip's 133.33 MHz core clock. The interface
specification describes what happens at every port, and this note covers
what the chip needs around the block.

Every figure below names the run that made it. The block that ships is
release 1.4, and its sign-off and hand-off figures come from run record
release-1.4, whose clean ``make signoff`` built release 1.1's top, ECO 1
on it and ECO 2 on ECO 1's top, and whose hand-off was made from ECO 2's
top. Figures named release-1.0 or make-signoff-5 are of release 1.1's
layout, which is release 1.0's byte for byte, and were not read again on
the ECOs' tops.
``make handoff`` writes them again into ``FIGURES.txt``, the pin orders and
``MANIFEST.txt`` of the hand-off, so that a new layout can be read off
those files.

Release 1.4
-----------

Release 1.4 is release 1.1 with two ECOs on its routed top. ECO 1 is a
functional change (run record eco-1), and ECO 2 returns the area and power
that the flow's repair left on ECO 1's top, by smaller drives in place and
fewer repair buffers, with no change of function (run record eco-2). The
chip sees them in four places:

* The register map has ``FIRINGS`` at 0x00C, a read-only count of the
  firings that the core has started since its reset, and ``ID`` reads
  0x4D424602 (0x4D424601 in release 1.1, which answers a read of 0x00C with
  SLVERR). The interface specification gives the count's timing.
* Scan chain 6 is 16 flops longer: the top's part of it holds 297 flops,
  and the whole chain 2,822, which sets the load to 2,822 shift cycles.
* ECO 2 took out hold delay cells in front of some serializer outputs, so
  the earliest clock-to-output of the serializer falls by up to 0.11 ns (to
  2.722 ns at the slow corner and 1.164 ns at the fast corner), and its
  hold slack against the specification's budget to +0.146 ns at the fast
  corner.
* Every view of the hand-off is written again from ECO 2's top. The
  outline, the pins and their order, the supplies, the tiles and the SRAMs
  are those of release 1.1, which sign-off's frozen checks hold, and the
  clock tree is release 1.1's. Every other figure of the hand-off's
  ``FIGURES.txt`` (clock arrival, budget slack, clock-to-output) is within
  6 ps of ECO 1's, which were within 10 ps of release 1.1's (release-1.3,
  release-1.4).

Outline and pins
----------------

The block is a rectangle of 3,033.60 x 1,896.00 um (1.6:1), with its long
sides north and south (release-1.0). Signal pins are on three edges, as the
specification asks: the AFE on the west, the serializer on the east, and
AXI, clocks, resets and scan on the north. The AFE pins stand beside the
south strip of cells between the two tile rows, and the serializer pins
beside the north strip, next to the collector that drives them. Positions
are pin centres from the block's south-west corner (release-1.0).

.. list-table::
   :header-rows: 1

   * - edge
     - ports, in order
     - pins
     - layer
     - position
   * - west
     - ``afe_data[0]`` to ``afe_data[191]``, ``afe_valid``, ``afe_gate``,
       from south to north
     - 194
     - Metal3
     - y = 795.48 to 876.54 um, 0.42 um apart
   * - east
     - ``ser_data[0]`` to ``ser_data[63]``, ``ser_valid``, ``ser_first``,
       from south to north
     - 66
     - Metal3
     - y = 1,048.74 to 1,076.04 um, 0.42 um apart
   * - north, first channel
     - ``s_axi_aw*``, ``s_axi_w*``, ``s_axi_b*``, ``scan_in[7:0]``
     - 64
     - Metal2 and Metal4
     - x = 985.92 to 1,025.28 um
   * - north, second channel
     - ``s_axi_ar*``, ``s_axi_r*``, ``clk``, ``aclk``, ``rst_n``,
       ``aresetn``, ``scan_en``, ``scan_mode``, ``scan_out[7:0]``
     - 64
     - Metal2 and Metal4
     - x = 2,008.80 to 2,048.16 um
   * - south
     - none
     - 0
     -
     -

The north pins sit over the two channels between the block's three north
tiles, because the block keeps its top-level signals off its tiles. In each
channel they stand either side of a 20 um stretch of the edge under a
TopMetal1 supply pair.

``afe_pins.csv`` and ``ser_pins.csv`` give the west and east orders, one
row a pin, with its place along the edge, name, layer and centre. They are
written from the routed DEF by ``make handoff``, which also checks them
against the DEF, so the chip's AFE and serializer routing should be laid
out from these files.

Clocks
------

.. list-table::
   :header-rows: 1

   * - port
     - functional
     - scan shift
   * - ``clk``
     - 133.33 MHz (7.5 ns)
     - 25 MHz (40 ns)
   * - ``aclk``
     - 66.67 MHz (15 ns), divided by two from ``clk``
     - 25 MHz (40 ns), the divider bypassed

``aclk`` must be the chip's divide-by-two of ``clk``, with each rising edge
of ``aclk`` on a rising edge of ``clk``. The block hands AXI writes to the
core through timed registers without synchronizers, so it works with this
relation and no other. At the block's pins the rising edges of ``aclk`` may
lie up to 0.1 ns either side of those of ``clk``, which leaves room for the
divider's clock-to-output. The block's constraints add that 0.1 ns to the
setup and hold uncertainty of every path between the two clocks, in both
modes. A larger offset is not covered.

In test the chip bypasses its divider, so that both clock ports run at the
shift clock of 25 MHz in phase. ``scan_mode`` is high throughout test.

Inside the block the clocks reach their registers after the following mean
delays from the pins (release-1.4), the same in both modes. The port
budgets below count from these means.

.. list-table::
   :header-rows: 1

   * - clock
     - slow
     - typical
     - fast
   * - ``clk``
     - 2.580 ns
     - 1.624 ns
     - 1.079 ns
   * - ``aclk``
     - 2.479 ns
     - 1.541 ns
     - 1.024 ns

Resets
------

``rst_n`` resets the core and ``aresetn`` the AXI4-Lite slave. Both are
active low and may fall or rise at any time and in any order. Each pin is
synchronized on ``aclk`` by two flops, for assertion as well as release, so
a reset takes effect on the second ``aclk`` edge that sees the pin low. The
chip must therefore keep ``clk`` and ``aclk`` running while a reset is
asserted, and must hold each pin low for at least two ``aclk`` cycles
(30 ns). Either reset may be asserted alone. A core reset clears the
configuration, so the chip's software must load the delays, phases and
rates again after it.

``scan_mode`` bypasses both synchronizers, so that the reset pins act
directly in test. It must be held low in functional operation.

Port timing
-----------

Every port but the resets is registered at the block's pins. The budgets
outside the block are those of the specification, taken from the mean clock
arrival at each interface's registers.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - budget outside the block
   * - ``afe_data``, ``afe_valid``, ``afe_gate``
     - ``clk``
     - 3.0 ns input delay
   * - ``ser_data``, ``ser_valid``, ``ser_first``
     - ``clk``
     - 3.4 ns output delay
   * - ``s_axi_*``
     - ``aclk``
     - 7.5 ns each way
   * - ``scan_in``, ``scan_out``
     - ``clk``
     - 3.0 ns in, 3.4 ns out

The budgets are met with the following worst slack at the slow corner for
setup and at the fast corner for hold, in the plain constraints of the
hand-off (release-1.4). The reset pins are bounded by a maximum delay instead,
with no hold check.

.. list-table::
   :header-rows: 1

   * - ports
     - functional setup
     - functional hold
     - shift setup
     - shift hold
   * - AFE
     - +1.458 ns
     - +0.097 ns
     - +33.958 ns
     - +0.097 ns
   * - serializer
     - +2.530 ns
     - +0.146 ns
     - +35.030 ns
     - +0.146 ns
   * - AXI
     - +4.468 ns
     - +0.139 ns
     - +9.338 ns
     - +0.139 ns
   * - scan
     - +1.113 ns
     - +0.167 ns
     - +33.613 ns
     - +0.167 ns
   * - resets
     - +6.228 ns
     -
     - +9.338 ns
     -

Clock-to-output at the pins, with 10 fF on each output and the clock ideal
at the block's clock pin, from the timing views of the functional mode
(release-1.4):

.. list-table::
   :header-rows: 1

   * - outputs
     - slow
     - typical
     - fast
   * - serializer
     - 2.722 to 3.465 ns
     - 1.728 to 2.182 ns
     - 1.164 to 1.463 ns
   * - AXI
     - 2.884 to 4.611 ns
     - 1.812 to 2.848 ns
     - 1.221 to 1.856 ns
   * - ``scan_out``
     - 4.264 to 4.816 ns
     - 2.658 to 2.979 ns
     - 1.761 to 1.944 ns

The AXI maximum is ``s_axi_awready``, which passes the AXI reset
synchronizer's output. In shift mode that path is shorter (4.163 ns at
the slow corner).

Sign-off gives the block the following worst slack, with the tiles timed
through their Liberty views (release-1.4).

.. list-table::
   :header-rows: 1

   * - mode
     - slow setup
     - slow hold
     - typical setup
     - typical hold
     - fast setup
     - fast hold
   * - functional
     - +0.421 ns
     - +0.205 ns
     - +2.239 ns
     - +0.147 ns
     - +2.840 ns
     - +0.090 ns
   * - shift
     - +9.338 ns
     - +0.205 ns
     - +10.593 ns
     - +0.147 ns
     - +11.310 ns
     - +0.090 ns

Flat timing of both levels' netlists and parasitics in the same run agrees
at the slow corner and gives +2.854 ns setup and +0.077 ns hold at the fast
corner in functional mode, and +11.310 ns and +0.077 ns in shift mode
(release-1.4). Its check of the clock arrivals passes: the ``clk``
registers of the ``aclk`` to ``clk`` handoff are clocked 0.139 ns after the
``aclk`` ones at the slow corner and 0.048 ns at the fast corner, against
the check's limit of 0.15 ns (release 1.1: 0.140 and 0.049 ns; ECO 1:
0.141 and 0.049 ns). The chip's
``aclk`` may lead or trail ``clk`` by the 0.1 ns that the constraints
allow.

Scan
----

The block has eight scan chains, all muxed-D. Chain i enters at
``scan_in[i]``, runs through the top's chain i and then chain i of each of
the five tiles, and leaves at ``scan_out[i]``. A chain holds 280 or 281
flops of the top, 297 in chain 6 since ECO 1, and 504 or 505 of each tile,
2,800 to 2,822 flops in all (eco-1), so one load takes 2,822 shift cycles,
or 113 us at 25 MHz. Each chain starts with 10 to 12 ``aclk`` flops and passes one
lockup latch, open while ``aclk`` is low, before its ``clk`` flops.

``scan_en`` high selects shift, and it also opens every clock gate.
``scan_mode`` high bypasses the reset synchronizers. ``scan_en`` drives
every flop of the block through a long buffer tree. In the shift view it
must settle 10.67 ns before the clock edge at the pins and stay 1.40 ns
after it, at the slow corner (release-1.0, not read again on the ECOs'
tops). A shift simulation through all eight chains of both levels' routed
netlists passes on ECO 2's top (release-1.4).

The SRAMs have no test access. Their BIST ports are tied off (see below),
so the chains cover the logic around the SRAMs but not the arrays.

Power
-----

The block's supply pins are ``VDD`` and ``VSS``, on TopMetal1 alone, each
as 41 vertical straps across the whole block and three short pieces over
the row of SRAMs, 44 pin shapes a net (release-1.0). The straps come in
pairs of 4.0 um with 4.0 um between them at a 73.06 um pitch. TopMetal2 is
left to the chip, which can run its own grid over the block there and join
the TopMetal1 pins with its vias.

Inside the block the top's Metal1 rails join TopMetal1 through via stacks,
every SRAM has Metal5 straps, and each tile has a Metal4 and Metal5 grid
with its pins on Metal5, which the TopMetal1 straps cross. The
specification's 3% static drop per rail is shared out as 1.5% in the tiles
and 1.5% in the top. Sign-off finds 0.146% in each tile's own grid and
0.137% in the top's, with the supply ideal at each level's pins and the
activity of the testbench's workload (release-1.4). By that allocation
the whole 3% is spent inside the block. By the measured drops, which add,
the block uses 0.28% from its TopMetal1 pins down, so a chip that holds
each rail to 3% from its bumps has 2.72% left for its own grid down to
those pins.

The block draws 164.3 mW on that workload at the typical corner, 23.7 mW
of it in each tile and 24.2 mW in the top's own cells (release-1.4). That is a mean current of about
137 mA in each of ``VDD`` and ``VSS`` at 1.20 V. Peak current was not
analysed.

Fill and density
----------------

Both levels carry metal fill from the platform's fill rules, kept 5 um
inside each outline (fill-1, make-signoff-5). The tile is filled on
Metal1 to Metal4 and the top on Metal1 to TopMetal1, with Metal5 and
TopMetal1 filled over the tiles as well. On Metal1 to Metal4 the fill
shapes are 2 x 5 um rectangles (datatype 22), 1.2 um apart and 1.0 um from
any other metal, so little Metal1 fill fits between the cell rows, whose
rails leave 3.34 um (fill-1).
The hand-off's GDS holds 406,124 fill shapes (release-1.4). Each ECO took
the top's fill out and laid it again: 2,505 of 312,151 shapes changed in
ECO 1 (run record eco-1), and 3,141 of ECO 1's 311,850 in ECO 2, which
laid 3,060 in their place (run record eco-2).

The block's sign-off leaves the kit's density rules to the chip, since
they are read on the whole filled die and the chip owns TopMetal2 and the
Activ and GatPoly fill. The figures below are the block's own, from the
last run that read them: the top's density check on the GDS with the
tiles and SRAMs merged in (make-signoff-5). Besides the global figures, 22
of the 800 x 800 um windows (stepped by 400 um, so that they cover the
whole die) hold less than 25% of Metal2, and 20 less than 25% of Metal3.

.. list-table::
   :header-rows: 1

   * - layer
     - global density
     - kit's minimum
   * - Activ
     - 33.87%
     - 35%
   * - GatPoly
     - 22.09%
     - 15%
   * - Metal1
     - 28.56%
     - 35%
   * - Metal2
     - 20.15%
     - 35%
   * - Metal3
     - 24.33%
     - 35%
   * - Metal4
     - 29.27%
     - 35%
   * - Metal5
     - 45.27%
     - 35%
   * - TopMetal1
     - 42.27%
     - 25%
   * - TopMetal2
     - 0%
     - 25%, the chip's layer

The chip's fill must therefore add TopMetal2 everywhere, over the block
included, and Activ and GatPoly to its own rules. It must also bring
Metal1 to Metal4 up to the global minimum of 35%, and raise Metal2 and
Metal3 in the windows over the tiles to 25%, which means fill over the
block's outline, since every window that misses overlaps the tiles. The
block's fill keeps 5 um inside its outline, so the chip's fill must keep
its own spacing from the block's edge wires and pins.

SRAMs
-----

The eight SRAMs are ``RM_IHPSG13_2P_256x32_c2_bm_bist`` from the kit, with
port A for writes and port B for reads. Every BIST pin is tied low,
``A_REN``, ``B_WEN`` and ``B_BM`` are tied low, ``A_BM`` is tied high, and
``A_DLY`` and ``B_DLY`` are tied high as the datasheet asks. The kit has
Liberty views of the macro at the slow (1.08 V, 125 C) and typical
(1.20 V, 25 C) corners, and at the fast corner only at 1.32 V and -55 C,
against -40 C for the standard cells. The hand-off pairs the -55 C view
with the -40 C cells.

Hand-off views
--------------

``make handoff`` writes the views of both levels into ``build/handoff``,
each file again only when what it is made from changes. ``MANIFEST.txt``
lists every file with its size and SHA-256, the commit that the hand-off
was built from, whether the work tree had changes, and where each SPEF
came from. On the build of release-1.4 the whole hand-off took about
6 minutes.

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``mbf_top.gds``
     - the block's layout, top cell ``mbf_top``, with the tiles and SRAMs
       merged in
   * - ``mbf_top.lef``
     - the block's abstract (see below)
   * - ``mbf_top.v``
     - the routed netlist of the top, with the tiles and SRAMs as
       instances
   * - ``mbf_top_CORNER.spef``
     - parasitics of the top at each corner
   * - ``mbf_top_MODE_CORNER.lib``
     - the block's timing view for each mode (``func``, ``shift``) and
       corner
   * - ``mbf_top_MODE_CORNER.sdc``
     - the block's constraints for each mode and corner as plain SDC
   * - ``afe_pins.csv``, ``ser_pins.csv``
     - pin orders of the west and east edges
   * - ``mbf_tile/mbf_tile.gds``, ``.lef``, ``.v``
     - the tile's layout, abstract and routed netlist
   * - ``mbf_tile/mbf_tile_CORNER.spef``
     - parasitics of the tile at each corner
   * - ``mbf_tile/mbf_tile_MODE_CORNER.lib``, ``.sdc``
     - the tile's timing views and plain constraints
   * - ``FIGURES.txt``
     - the figures of this note's timing tables

The corners are ``slow_1p08V_125C``, ``typ_1p20V_25C`` and
``fast_1p32V_m40C``. The tile's files are needed only for flat timing of
the block, since the tile is already part of the block's GDS and netlist.
For flat timing, read ``mbf_top.v`` with ``mbf_tile.v``, the top's SPEF on
the top and the tile's SPEF on each of the five tile instances.

The files and cells above carry the module names, which is what
``make handoff`` writes. A level that keeps the RTL's module names, as a
speed grade does because the testbench instantiates ``mbf_top`` and
``mbf_tile``, can still hand off its cells under names of its own. These
settings of the hand-off's make file choose the names and the constraints:

.. list-table::
   :header-rows: 1

   * - setting
     - default
     - what it sets
   * - ``HANDOFF_TOP_CELL``
     - ``mbf_top``
     - the top's cell in every view and the top's file names
   * - ``HANDOFF_TILE_CELL``
     - ``mbf_tile``
     - the tile's cell in every view, the tile's file names and its folder
   * - ``HANDOFF_CONSTRAINTS``
     - ``constraints``
     - the folder of ``mbf_top_MODE.sdc`` and ``mbf_tile_MODE.sdc`` that
       the view sessions read

The layout, its sign-off run and the views that the sessions write in
``work/views`` keep the module names, and only the copies in the folder
are renamed. In the GDS the top, the tile and the fill cells named after
them (``mbf_tile_DEF_FILL``) are renamed, so the top's references to the
tile follow. The text views are renamed only on the lines that name a
cell: the LEF macro, the netlist's module and the top's tile instances,
the SPEF's design and the cells of its connections, the Liberty library
and cell, and the SDC's design and the library files in its header. With
the default names every file is a plain copy, and ``build/handoff`` and
``build/handoff6`` come out as before the settings existed, byte for byte
apart from the manifest's commit line.

``make handoff6-renamed`` is the derivative's hand-off with its cells
named ``mbf_top6`` and ``mbf_tile6`` and its constraints from the patched
copy, in ``build/handoff6_renamed``. Apart from the names its views are
those of ``build/handoff6``: every text view is the same byte for byte once
the names are put back, and both GDS files hold the same cells, shapes and
instances (run record handoff-names-1). A new level hands off the same
way, with its own layout settings before the hand-off's, as
``HANDOFF6_RENAMED_MAKE`` does for the derivative.

In the abstract every signal pin touches its edge, and Metal1 to Metal5 are
blocked over the whole block except for a window around each pin, open
towards the edge. ``VDD`` and ``VSS`` are pins on TopMetal1 alone, which
holds nothing else, and TopMetal2 holds nothing.

Each timing view was written in a session of its own, with that corner's
libraries and parasitics alone, from the mode's constraints with three
changes. The input drivers are left out, so that the chip's own drivers add
to the arcs. The on-chip variation derates are left out, so the arcs carry
none and the chip applies its own. The case analysis on ``scan_en`` is left
out, so that its arcs and those of ``scan_in`` and ``scan_out`` are in the
views of both modes (the functional case analysis removes every ``scan_en``
arc). The shift view differs from the functional one in the reset paths,
which ``scan_mode`` takes past the synchronizers. The top's views are
written with the tile's hand-off views, and both levels' parasitics are
sign-off's own extraction where sign-off ran on the same layout, otherwise
the platform's extraction, the same at every corner. In release-1.4 all six
are sign-off's.

The plain SDC files are the mode's constraints as the view session read
them, with every port budget resolved to the register clock pin whose
arrival is nearest the mean, so that they need no procedure of the sign-off
command. They keep the input drivers, derates and case analysis of sign-off.
When they are read with the tile's views, OpenSTA warns that the case
analysis on ``scan_en`` stops at the tiles' pins. The views carry the arcs
for both values, so the warning is expected.

Checks of the hand-off
----------------------

``make handoff`` reads the views as the chip's tools do and fails when a
check fails. ``make handoff-broken`` feeds each check a changed input and
fails unless every check fails on it.

.. list-table::
   :header-rows: 1

   * - check
     - what it compares
     - changed input that fails it
   * - GDS
     - one top cell ``mbf_top``, the die's size, and the tile and the
       SRAM placed with layouts of their own (it also counts the fill
       shapes)
     - the tile's GDS given as the block's
   * - abstract
     - the LEF read beside the routed DEF, with every pin's shapes, the
       obstructions by layer and nothing on TopMetal2, and each view's and
       the netlist's pins and directions against the LEF's
     - an obstruction on TopMetal2, a view with a renamed pin
   * - pin orders
     - every signal pin on the specification's edge, and each order file
       row by row against the DEF and against the pins of the abstract's
       macro
     - an AFE and an AXI pin moved to the south edge, two rows swapped, a
       missing DEF
   * - netlist, views and parasitics
     - the top's netlist read at each mode and corner with the tile's and
       SRAM's LEF and Liberty, the top's SPEF and the plain SDC, with no
       link or read warning, no loaded driver without parasitics, no source
       line or sign-off procedure, and no unconstrained endpoint beyond the
       listed ones
     - a SPEF without one net, the committed SDC
   * - timing views
     - setup and hold slack at every input and the latest and earliest
       arrival at every output, from each view of both levels against flat
       timing of the same netlists and parasitics in the same constraints,
       within 25 ps, with the scan ports' arcs present
     - the typical view given as the slow one, a view written with
       ``scan_en`` held

Where the copies are renamed, each check also fails when a file that it
reads from the folder still names a module, either as a word of its own
or as the start of a name made from it (``mbf_tile_func_slow_1p08V_125C``,
``mbf_tile_DEF_FILL``). ``make handoff-broken`` then also runs the name
cases, which need both cells renamed. Each check is given one copy that
keeps a module name.

.. list-table::
   :header-rows: 1

   * - check
     - copy that keeps a module name
     - fails with
   * - GDS
     - the layout's GDS with only the top renamed
     - the cells ``mbf_tile`` and ``mbf_tile_DEF_FILL``
   * - abstract
     - the top's netlist with its module renamed and its tile instances not
     - ``mbf_tile`` in the netlist
   * - pin orders
     - the abstract as its session wrote it
     - no macro of the top's cell name
   * - netlist, views and parasitics
     - the top's SPEF as extracted, and the plain SDC as its session wrote
       it
     - ``mbf_top`` and ``mbf_tile`` in the SPEF, ``mbf_top`` and the tile's
       library file in the SDC
   * - timing views
     - the top's view as its session wrote it
     - ``mbf_top`` and its library name in the view

The listed unconstrained endpoints are the first stages of the two reset
synchronizers and, in shift mode, the tiles' reset pins. Each is bounded
by a maximum delay from an asynchronous reset pin, which the timer's setup
check does not count. No driver lacks parasitics.

In release-1.4 the top's views agree with flat timing within 7 ps at every
corner and mode, and the tile's within 2 ps. The largest difference is the
latest arrival at ``s_axi_arready``, which the view puts 6 ps later than
flat timing at the slow corner, on the safe side.

Estimates
---------

These figures rest on models or assumptions rather than on the layout
alone:

* All SRAM timing rests on the kit's Liberty for the macro, and at the fast
  corner on its -55 C view.
* The static drop was computed with the supply ideal at each level's pins,
  since the chip's bumps and grid are not known here. The current is the
  mean of the typical corner on the testbench's workload.
* The timing views carry no derate, so their arcs are 5% more optimistic
  than sign-off, which applies one.

What is not final
-----------------

* The kit's density rules are left to the chip's fill (see Fill and
  density).
* The SRAMs' clock pins stay on tree leaves of their own, ahead of the
  registers at their pins, which is the safe side for the read's setup
  and the SRAM inputs' hold.
* ECO 1 moved 1,210 frozen endpoints by more than 10 ps (functional mode,
  slow corner), through new wires beside frozen nets, reset leaves joined
  by new buffers and removed cells (run record eco-1), and ECO 2 moved 967
  of ECO 1's, most of them through coupling to the nets that it routed
  again (run record eco-2). Every path meets timing.

Six-beam derivative
-------------------

The six-beam derivative is the same block with a sixth beam tile, so it
forms six beams and sends 24 sums per 16 cycles. Its RTL is release 1.4's
function at six beams, with ``FIRINGS``. The interface specification lists
what differs at the ports and registers.

``ID`` reads 0x4D424602 in both blocks, so a chip tells them apart by
``BEAMS`` (0x008), which reads 5 in release 1.4 and 6 in the derivative.
Software should read ``BEAMS`` before it writes ``STEER``, because beam 5's
page (0x700) is unmapped in the five-beam block.

The derivative keeps the module names of the RTL, so its views carry the
same cell names as release 1.4's, and only the sign-off levels and the
hand-off folder are named apart.

.. list-table::
   :header-rows: 1

   * - view
     - release 1.4
     - six-beam derivative
   * - top module, LEF macro and GDS cell
     - ``mbf_top``
     - ``mbf_top``
   * - tile module, LEF macro and GDS cell
     - ``mbf_tile``
     - ``mbf_tile``
   * - sign-off level of the top
     - ``mbf_top_eco2``
     - ``mbf_top6``
   * - sign-off level of the tile
     - ``mbf_tile``
     - ``mbf_tile6``
   * - hand-off folder
     - ``build/handoff``
     - ``build/handoff6``

The derivative's tile is laid out in an outline of its own, so its
``mbf_tile`` views differ from release 1.4's although the name is the
same. The two hand-offs must not be mixed. A chip that places both blocks
takes the derivative from ``build/handoff6_renamed``, whose cells are
``mbf_top6`` and ``mbf_tile6`` (see "Hand-off views" above).

``build/handoff6`` holds the derivative's GDS with the tiles and fill
merged, its LEF abstract, Liberty for both modes at three corners, the
netlists and SPEF of the top and the tile, plain SDC for both modes, the
AFE and serializer pin orders and a manifest. The figures elsewhere in
this note are release 1.4's; the derivative's own follow.

The derivative's figures below are from run record release-1.5. Its
outline is 3,239.52 x 2,024.70 um (1.6:1), with the AFE pins on the west
edge and the serializer pins on the east edge, both beside the centre
strip between the two SRAM rows, and the AXI, clock, reset and scan pins on
the north edge over the two channels between the north tiles. The supply
pins are TopMetal1 straps as in release 1.4, in pairs at a pitch of
77.97 um (the tile pitch over 14), 41 shapes a net. For flat timing, read
the tile's SPEF on each of the six tile instances.

.. list-table::
   :header-rows: 1

   * - figure
     - slow
     - typical
     - fast
   * - mean clock arrival at the registers, ``clk``
     - 2.795 ns
     - 1.761 ns
     - 1.172 ns
   * - mean clock arrival at the registers, ``aclk``
     - 2.783 ns
     - 1.726 ns
     - 1.143 ns
   * - AFE inputs' slack against their budget, setup and hold
     - 0.746, 0.386 ns
     - 2.238, 0.208 ns
     - 3.061, 0.108 ns
   * - serializer outputs' slack against their budget, setup and hold
     - 3.054, 0.426 ns
     - 3.383, 0.237 ns
     - 3.569, 0.134 ns
   * - AXI ports' slack against their budget, setup and hold
     - 3.086, 0.442 ns
     - 4.856, 0.237 ns
     - 5.790, 0.120 ns
   * - serializer clock-to-output, earliest and latest
     - 2.998, 3.281 ns
     - 1.896, 2.064 ns
     - 1.275, 1.375 ns

On the workload at the typical corner the derivative draws 190.6 mW:
24.0 mW in each of the six tiles, 21.6 mW in the SRAMs and 24.7 mW in the
top's own cells, a mean current of about 159 mA in each of ``VDD`` and
``VSS`` at 1.20 V, against the plan's estimate of 190 mW. Sign-off finds a
static drop of 0.139% in each tile's grid and 0.191% in the top's, with
the supply ideal at each level's pins, so the block uses 0.33% of the 3%
from its TopMetal1 pins down. The AFE inputs keep 0.746 ns of setup slack
against their budget at the slow corner, 0.71 ns less than release 1.4's.
The worst is ``afe_gate``, whose path to capture's drain counter runs
through logic that synthesis names outside capture, so outside its region,
one gate of which sits in the north strip, about 100 um above the pin's buffer.

150 MHz speed grade
-------------------

The 150 MHz grade is the six-beam derivative on a 150 MHz core clock, for
an AFE that delivers 37.5 MS/s per element, one beat per ``clk`` cycle as
before. Its function, ports, registers and cycle counts are the
derivative's, and the interface specification has a section on what the
faster clock changes in nanoseconds. Its outline is the derivative's
(3,239.52 x 2,024.70 um, with tiles of 1,051.68 x 733.32 um, run record
grade-floorplan-1), and the derivative's floorplan and grid scripts place
its pins on the same edges and its TopMetal1 supply straps at the same
pitch.

.. list-table::
   :header-rows: 1

   * - port
     - functional
     - scan shift
   * - ``clk``
     - 150 MHz (6.666 ns)
     - 25 MHz (40 ns)
   * - ``aclk``
     - 75 MHz (13.332 ns), divided by two from ``clk``
     - 25 MHz (40 ns), the divider bypassed

``aclk`` must still be the chip's divide-by-two of ``clk``, with its rising
edges within 0.1 ns of those of ``clk`` at the block's pins. Each reset pin
must be held low for at least two ``aclk`` cycles, which is 26.664 ns at
75 MHz.

The budgets outside the block are the derivative's, in nanoseconds, so the
chip's side keeps the same timing while the block has 0.834 ns less inside
on every ``clk`` port.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - budget outside the block
   * - ``afe_data``, ``afe_valid``, ``afe_gate``
     - ``clk``
     - 3.0 ns input delay
   * - ``ser_data``, ``ser_valid``, ``ser_first``
     - ``clk``
     - 3.4 ns output delay
   * - ``s_axi_*``
     - ``aclk``
     - 7.5 ns each way (5.832 ns of the period left inside)
   * - ``scan_in``, ``scan_out``
     - ``clk``
     - 3.0 ns in, 3.4 ns out

The grade's hand-off is written by ``make handoff6-150`` into
``build/handoff6_150``, with the same set of views as the derivative's
(GDS, LEF, Liberty for both modes at three corners, netlists, SPEF, plain
SDC, pin orders and a manifest). Every view names the cells after the
grade's levels, where the derivative and release 1.4 keep the module names.

.. list-table::
   :header-rows: 1

   * - view
     - six-beam derivative
     - 150 MHz grade
   * - top cell in the GDS, LEF, Liberty, netlist, SPEF and SDC
     - ``mbf_top``
     - ``mbf_top6_150``
   * - tile cell in the same views
     - ``mbf_tile``
     - ``mbf_tile6_150``
   * - sign-off level of the top
     - ``mbf_top6``
     - ``mbf_top6_150``
   * - sign-off level of the tile
     - ``mbf_tile6``
     - ``mbf_tile6_150``
   * - hand-off folder
     - ``build/handoff6``
     - ``build/handoff6_150``

Because the cell names differ, the grade's views can't be taken for the
derivative's or release 1.4's, and a chip can carry the grade beside either
of them without renaming. Software reads the same ``ID`` and ``BEAMS`` in
the grade and in the derivative, so the chip must know which one it holds
from its views and give it the clock that matches. For flat timing, read
the tile's SPEF on each of the six ``mbf_tile6_150`` instances.

The hand-off's sessions give these figures for the grade's top, in
``FIGURES.txt`` of its hand-off (the development hand-off of commit
a04550d, the release's, on its layout; run record release-1.6
repeats it):

.. list-table::
   :header-rows: 1

   * - figure
     - slow
     - typical
     - fast
   * - mean clock arrival at the registers, ``clk``
     - 2.729 ns
     - 1.734 ns
     - 1.166 ns
   * - mean clock arrival at the registers, ``aclk``
     - 2.604 ns
     - 1.613 ns
     - 1.070 ns
   * - AFE inputs' slack against their budget, setup and hold
     - 1.298, 0.622 ns
     - 2.113, 0.372 ns
     - 2.576, 0.234 ns
   * - serializer outputs' slack against their budget, setup and hold
     - 2.090, 0.542 ns
     - 2.442, 0.332 ns
     - 2.645, 0.214 ns
   * - AXI ports' slack against their budget, setup and hold
     - 2.003, 0.451 ns
     - 3.349, 0.248 ns
     - 4.104, 0.133 ns
   * - serializer clock-to-output, earliest and latest
     - 3.008, 3.294 ns
     - 1.946, 2.117 ns
     - 1.341, 1.443 ns

On the workload at the typical corner the grade draws 213.4 mW: 26.9 mW
in each of the six tiles, 24.3 mW in the SRAMs and 28.0 mW in the top's
own cells, a mean current of about 178 mA in each of ``VDD`` and ``VSS``
at 1.20 V, against the plan's estimate of 214 to 220 mW. Sign-off finds a
static drop of 0.162% in each tile's grid and 0.176% in the top's, with
the supply ideal at each level's pins. These are the development sign-off
runs of the same layouts (run records grade-tile-1 and grade-closure-1);
the README gives release 1.6's.
