150 MHz grade: closing the top at its causes (mbf_top6_150)
===========================================================

The grade's first top layout was the derivative's scripts and settings on
the grade's netlist and constraints, without the derivative's recovery
(``build/top150_before``, commit 91b65d3 with the stitch, placement and
repair settings left at the top's defaults). Sign-off's timing check on it
missed setup by 0.357 ns. Each cause below was fixed where it arose, and
each fix was judged at global route before the detailed route. The
figures come from ``sta`` on sign-off's netlist and slow-corner
parasitics, with the grade's functional constraints, for the first layout
and for the layout of commit 0794ca6 (release 1.6's, a04550d, builds it
unchanged); sign-off's own slack check agreed with the worst of them
(-0.357 ns before, +0.066 ns after).

.. list-table::
   :header-rows: 1

   * - worst setup slack, func, slow
     - first layout
     - commit 0794ca6
   * - core reset recovery at the top's registers
     - +1.095 ns
     - +3.562 ns
   * - core reset to the tiles' ``rst_n`` (3.0 ns budget)
     - +0.641 ns
     - +1.101 ns
   * - SRAM read to the read registers
     - +0.385 ns
     - +0.384 ns
   * - advance copies to the tiles' ``feed_advance`` (1.5 ns budget)
     - +2.724 ns
     - +2.815 ns
   * - feed repeaters to the tiles' feed inputs (3.0 ns budget)
     - +1.607 ns
     - +1.607 ns
   * - configuration bus to the tiles (3.0 ns budget)
     - -0.187 ns
     - +0.493 ns
   * - tiles' sums to the return registers
     - +4.301 ns
     - +3.125 ns
   * - return registers to the collector
     - -0.357 ns
     - +0.066 ns
   * - AFE inputs (3.0 ns budget)
     - +1.164 ns
     - +1.302 ns
   * - serializer outputs (3.4 ns budget)
     - +2.107 ns
     - +2.086 ns
   * - scan inputs in functional mode (3.0 ns budget)
     - +0.758 ns
     - +1.202 ns
   * - scan outputs in functional mode (3.4 ns budget)
     - +0.568 ns
     - +1.062 ns
   * - AXI inputs, outputs (7.5 ns budgets)
     - +2.839, +2.849 ns
     - +2.515, +2.007 ns

Core reset
----------

The core reset leaves its synchronizer (``u_reset_core``) for 2,157
loads: 2,143 register resets, the six tiles' ``rst_n`` and a few gates.
Synthesis and placement had buffered it, and the repairs grew the buffers
into chains: on the first layout's global routes the loads sat behind
3 to 19 buffers (402 of them), the worst path through about 20. The
placement stage now builds the reset's own tree when ``RESET_TREE_ROOT``
names the synchronizer's output cell (``flow/top/reset_tree.tcl``): the
old buffers go, the loads are cut into groups of near-equal count across
the longer side of each group's box, and every load sits behind the same
four buffers (``sg13g2_buf_4`` at the leaves, ``buf_8``, ``buf_16`` twice
towards the root), each at most eight loads and placed at the member
nearest its group's centre. The tree's nets and cells are kept out of every
later repair. On the global routes the worst recovery went from +0.977 ns
to +2.810 ns, the top lost 465 cells, and removal at the fast corner went
from +0.178 ns to +0.279 ns. No reset register was added per tile: the
specification has every register of the block see a reset change on the
same edge (Hongze-MBF interface, "Clocks and resets"), and a register at each
tile would move the tiles' assertion and release one ``clk`` edge later.

The tree's first version named each buffer and its output net alike
(``reset_tree_1_0`` for both). Sign-off's extraction then left all 321
tree nets without parasitics ("321 of 13539 loaded nets have no or
partial parasitics"), and its slack check, which had passed, timed the
tree without wires (+4.394 ns of recovery). The buffers are now
``reset_buffer_*`` and the nets ``reset_tree_*``; with the tree's wires
extracted the recovery is +3.404 ns and the tiles' ``rst_n`` +1.058 ns.

The tree leaves two things to note. The repair warns that two leaves have
nine loads with the antenna cells at the tiles' pins, which sign-off's
fan-out check does not count. And the detailed-route stage warns
(RSZ-9971) that switching neighbours could move three reset nets by up to
0.71 of the supply; no limit asks for that, and nothing checks it.

Sums, configuration and the SRAM read
-------------------------------------

The return registers of the two west tiles sat under their tiles' sum pins
in the strips, 2.9 mm from the collector, and the repair had strung
``buf_1`` repeaters along that wire, each driving 120 to 150 fF in
sign-off's extraction (0.7 to 0.9 ns each). The flow's extraction saw
about 90 fF, since sign-off takes the nominal rules' capacitance times
1.12 at the slow corner, and the flow's repair had stopped at the SRAM
read, which it can't improve. These changes stayed:

- setup margin 0.5 ns for the repairs behind the clock tree and on the
  global routes, where the derivative had none;
- ``RETURN_BESIDE_REPEATER``: a west tile's return register region lies
  just west of the repeater region, about halfway to the collector, so
  neither wire crosses the die (beam 0 and 3 at x = 1,286 to 1,440 um);
- on the extracted wires, a margin of 0.8 ns with the repair going on past
  the ends that can't reach it (``REPAIR_PAST_UNREACHABLE``).

With the first two, sign-off's setup slack was +0.061 ns, on beam 3's
return path; with the third, +0.305 ns on the layout that ended the scan
chains on flops after the tiles (below). The layout that shipped, with the
chains in another tile order, reads +0.066 ns on beam 0's return path: six
``buf_1`` repeaters from the return register (0.43 to 0.62 ns each) and
the collector's read multiplexer, whose ``a22oi_1`` and ``nand3_1`` stand
outside the collector's region and drive 81 and 57 fF (1.09 and 1.15 ns).
The flow's own extraction reads +0.651 ns on the same path. Two further
tries did not help: a margin of 1.2 ns on the extracted wires changed no
cell (the repair found the SRAM reads unreachable and stopped), and
pulling every gate that feeds a region's unit alone into its region
(405 into the collector's, 507 into capture's) crowded the end columns and
put the top at 54.0% at global route, over the floorplan check's 53.5%.
The return path is the top's worst path at sign-off, with 66 ps to spare;
the configuration bus now has +0.493 ns and the SRAM read +0.384 ns,
where the plan expected about 0.35 ns.

AFE inputs
----------

The AFE gate reaches capture's counters through ten gates that synthesis
had put outside capture's module. They stood 27 to 44 um east of capture's
region (x = 137 to 154 um, the region ends at 110.40 um). With
``REGION_CONES`` the logic between a region's input ports and their first
registers joins the region at global placement, and every cell of the AFE
inputs' cones is now inside it. The AFE inputs' slack went from +1.164 ns
to +1.712 ns; the plan's estimate from the derivative's +0.746 ns was
-0.09 ns.

Scan ports in functional mode (V2)
----------------------------------

The path that the design review named ran from the last tile's
``scan_out`` to the north-edge ``scan_out`` pin, across the die from the
south-west tile (beam 3), through a ``buf_1`` port buffer 760 um below
the pin. The first fix ended each chain after the tiles on the two clk
flops nearest its scan output (+1.335 ns), but the bench then failed at
gate level in sign-off: it holds ``scan_out`` at 0 in functional
operation (``scan_out 00000101 before the chains are stitched``), which a
tile meets, since sign-off simulates the tiles from their RTL, and a top
flop at the chain's end does not. The chains now pass the tiles in the
order that ``SCAN_TILE_ORDER`` gives: beam 0, down the west column to beam
3, east along the south row to beams 4 and 5, up to beam 2 and last beam 1,
the north middle tile, whose scan pins stand at its east end, under the
channel that carries the scan outputs. The port buffer takes the port
buffers' ``buf_4``. The scan outputs went from +0.568 ns to +1.062 ns,
the stitching wire from 151.6 to 118.2 mm, and the global route's tracks
over the router's share from 1,181 to 605.

Ending the chains on flops after the tiles had also changed which flop
stands ahead of the first tile, and one try put the north repeater's
advance there (``u_advance_north.advance``), whose copies drive the tiles'
``feed_advance``: the tile's view warned that two of its pins switch as
one, and the global route stage stopped on the warning. The stitch keeps
that flop off the clock gates' enables since, which leaves the released
tops' chains as they were. The scan inputs start at the AXI slave's flops
below the channel under their pins, 733 um away, with +1.202 ns; the
channels are kept free of cells, so no flop can stand nearer.

Recovery
--------

The derivative's area recovery is not used in the grade: in the derivative
it cost 0.148 ns of the worst setup slack for 904 um2 (run record
top6-route-1), and the grade's top lies at 52.78% by the floorplan check
without it.

What was not checked
--------------------

The before figures of the advance inside the tile and of the tile's own
paths are in run record grade-tile-1. The path classes above are the
worst of each class at the slow corner; the typical and fast corners and
hold are in the sign-off runs.
