Hongze-MBF integration notes
============================

Hongze-MBF forms five receive beams from one 8x8 patch of the matrix probe,
and the probe ASIC places four of these blocks. Each block takes its 64
elements from the AFE on its west side and sends its subarray sums to the
link serializers on its east side. It is configured over AXI4-Lite between
firings and runs on the chip's 133.33 MHz core clock. The block is routed,
and both the beam tile and the top pass sign-off on the layout of run
record floorplan-3. The interface specification describes what happens at
every port.

Outline and pins
----------------

The block is a rectangle of 3,082.56 x 1,926.60 um (exactly 1.6:1), with
its long sides north and south. Signal pins are on three edges. The
positions below are pin centres, measured from the block's south-west
corner.

.. list-table::
   :header-rows: 1

   * - edge
     - ports
     - pins
     - layer
     - position
   * - west
     - ``afe_data[191:0]``, ``afe_valid``, ``afe_gate``, in bit order from
       south to north
     - 194
     - Metal3
     - y = 803.04 to 884.10 um
   * - east
     - ``ser_data[63:0]``, ``ser_valid``, ``ser_first``, in bit order from
       south to north
     - 66
     - Metal3
     - y = 858.06 to 885.36 um
   * - north, first channel
     - ``s_axi_aw*``, ``s_axi_w*``, ``s_axi_b*``, ``scan_in[7:0]``
     - 64
     - Metal2 and Metal4
     - x = 1,002.24 to 1,041.60 um
   * - north, second channel
     - ``s_axi_ar*``, ``s_axi_r*``, ``clk``, ``aclk``, ``rst_n``,
       ``aresetn``, ``scan_en``, ``scan_mode``, ``scan_out[7:0]``
     - 64
     - Metal2 and Metal4
     - x = 2,041.44 to 2,080.80 um
   * - south
     - none
     - 0
     -
     -

The AFE and serializer pins stand 0.42 um apart beside the south strip of
the block's spine, where the datapath runs from west to east and the
capture registers and the collector are. The north pins are grouped right
over the two channels between the block's three north tiles, because the
block keeps its top-level signals off its tiles. In each channel they stand
either side of a 20 um stretch of the edge under the block's TopMetal1
supply pair. These positions are those of the routed, signed-off block.

The hand-off carries the pin order of the west edge (AFE) and of the east
edge (serializer), with every pin's name, layer and position along its
edge. The chip's AFE and serializer routing should be laid out from these
files. The order changes only with a new hand-off.

Clocks
------

.. list-table::
   :header-rows: 1

   * - port
     - functional
     - test (shift)
   * - ``clk``
     - 133.33 MHz (7.5 ns)
     - 25 MHz (40 ns)
   * - ``aclk``
     - 66.67 MHz (15 ns)
     - 25 MHz (40 ns)

``aclk`` must be the divide-by-two of ``clk``, with each rising edge of
``aclk`` aligned with a rising edge of ``clk``. The block hands AXI writes to
the core through timed registers without synchronizers, so it relies on
this relation and works with no other. At the block's pins the rising
edges of ``aclk`` may lie up to 0.1 ns either side of those of ``clk``,
which leaves room for the divider's own clock-to-output. The block's
constraints take that offset as 0.1 ns more setup and hold uncertainty on
every path between the two clocks, each way and in both modes, so the
handoff is timed with 0.325 ns for setup and 0.15 ns for hold, against
0.225 ns and 0.05 ns within one clock. The worst hold of any path, the
handoff's included, is +0.082 ns at the fast corner with that margin. A larger offset is not covered and must be
agreed with us. In test both clock ports run at 25 MHz with the chip's
divider bypassed, ``scan_en`` high for shifting and ``scan_mode`` high
throughout.

Inside the block, ``clk`` reaches its registers 2.66 ns after the pin on
average at the slow corner (1.07 ns at the fast corner), and ``aclk``
2.56 ns (1.04 ns).

Resets
------

``rst_n`` resets the core and ``aresetn`` the AXI4-Lite slave. Both are
active low and may fall or rise at any time and in any order. Each must
stay low for at least two ``aclk`` cycles (30 ns) with ``clk`` and ``aclk``
running, because both are synchronized on ``aclk`` for assertion as well as
release. A reset therefore takes effect two ``aclk`` edges after its pin
falls. Either may be asserted alone. A core reset clears the configuration,
so the chip's software must load the delays, phases and rates again after
it. A receive gate that is already high when the core reset ends starts
nothing until it has fallen and risen again. In functional operation
``scan_mode`` must be held low, because it bypasses the reset synchronizers.

Port timing
-----------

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
     - ``clk`` in shift
     - 3.0 ns in, 3.4 ns out

Every one of these ports is registered at the block's pins. The budgets are
taken from the mean clock arrival at each interface's port registers.

Latency
-------

The block's latency is fixed at L = 19 cycles of ``clk``, counted from the
cycle in which a subarray's last beat is on the AFE port to the cycle in
which the first beat of its group (beams 0 and 1) is on ``ser_data``. Beams
2 and 3 follow at 20 and beam 4 at 21, in the lower half of the group's
third beat, whose upper half is 0. L is the same for every subarray, beam
pair and firing, and doesn't depend on the coarse delays. The system
beamformer aligns the channels of many ASICs by this figure. A cycle in
which the gate is high and ``afe_valid`` is low (a hold) delays the groups
whose last beat is still in the pipeline by one cycle, in the window that
the interface specification gives.

The block emits 20 subarray sums every 16 cycles in 12 beats of
``ser_data``, four sums for each of its five beams. The beam count can be
read from the ``BEAMS`` register.

Supplies
--------

The block's supply pins are ``VDD`` and ``VSS`` on TopMetal1, as vertical
straps across the whole block, in pairs of 4.0 um straps 4.0 um apart at a
74.23 um pitch. TopMetal2 is left to the chip, which can run its own grid
over the block on it and join the TopMetal1 pins there. The block's budget
of 3% static drop per rail ends at its TopMetal1 pins, shared as 1.5% in
the tiles and 1.5% in the top, so the chip's own drop to those pins comes
on top of it. With the supply ideal at those pins and the activity of the
testbench's workload run, sign-off finds 0.136% in the top and 0.155% in
each tile's own grid.

The block draws 163.2 mW on that workload at the typical corner, 23.4 mW
of it in each tile.

Scan
----

The block has eight scan chains. Chain i enters at ``scan_in[i]``, runs
through the top's chain i and then chain i of each of the five tiles, and
leaves at ``scan_out[i]``. A chain holds 277 or 278 flops of the top and
504 or 505 of each tile, 2,797 to 2,803 in all, so one load takes
2,803 shift cycles, or 112 us at 25 MHz. Each chain starts with 10 to 12
``aclk`` flops and passes a lockup latch, open while ``aclk`` is low,
before its ``clk`` flops. ``scan_in`` and ``scan_out`` are timed on ``clk``
in shift mode, with the budgets of the port timing table. A shift
simulation through all eight chains of the routed netlists passes.

Hand-off views
--------------

``make handoff`` writes the views of the routed top into ``build/handoff``,
together with ``MANIFEST.txt``, which lists every file with its size and
SHA-256. Each file is written again only when what it is made from changes.
Where the top's stage files are not to be rebuilt, give make ``-o`` with
the paths of ``build/mbf_top/final.odb``, ``final.def``, ``final.v`` and
``final.gds``.

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``mbf_top.gds``
     - the block's layout, with the tiles and SRAMs merged in
   * - ``mbf_top.lef``
     - the block's abstract (see below)
   * - ``mbf_top_slow_1p08V_125C.lib``, ``mbf_top_typ_1p20V_25C.lib``,
       ``mbf_top_fast_1p32V_m40C.lib``
     - the block's timing model at each corner, in functional mode
   * - ``mbf_top.v``
     - the routed netlist of the top, with the tiles and SRAMs as instances
   * - ``mbf_top_slow_1p08V_125C.spef``, ``mbf_top_typ_1p20V_25C.spef``,
       ``mbf_top_fast_1p32V_m40C.spef``
     - parasitics of the top at each corner
   * - ``mbf_top_func.sdc``, ``mbf_top_shift.sdc``
     - the top's constraints, one file per mode, as committed
   * - ``mbf_top_func_slow_1p08V_125C.sdc``, ``mbf_top_func_typ_1p20V_25C.sdc``,
       ``mbf_top_func_fast_1p32V_m40C.sdc``
     - the functional constraints as each corner's view session read them,
       with every port budget resolved to the register clock pin whose
       arrival is nearest the mean, so that they can be read without the
       sign-off command's SDC procedures
   * - ``afe_pins.csv``, ``ser_pins.csv``
     - pin order of the west (AFE) and east (serializer) edges, south to
       north, with each pin's name, layer and centre in um
   * - ``mbf_tile/mbf_tile.gds``, ``.lef``, ``.v`` and one ``.lib`` per
       corner
     - the beam tile's views, for reference only, since the tile is already
       part of the block's GDS and netlist

In the abstract every signal pin touches its edge, and Metal1 to Metal5 are
blocked over the whole block except for a window around each pin, open
towards the edge, so that the chip's wire reaches the pin from outside.
``VDD`` and ``VSS`` are pins on TopMetal1 alone. They are the block's
straps, which run 0.22 um past its north and south edges, and TopMetal1
holds nothing else. TopMetal2 holds nothing.

Each timing model was written with that corner's libraries and parasitics
alone, and with the inputs ideally driven, so the chip's own drivers add to
its arcs. The arcs carry no on-chip variation derate. Shift mode has no
model. The parasitics come from the extraction of the top's sign-off run
where that run is of the same layout, and otherwise from the platform's
extraction rules, the same for every corner.

``make handoff`` also reads the views as the chip's tools do. OpenROAD
reads the abstract beside the routed DEF and compares every pin. OpenSTA
reads the three models into one session, one corner each, and times the
clock-to-output of two ports, with 10 fF on each, against the figures of
the session that wrote each model.

.. list-table::
   :header-rows: 1

   * - clock-to-output
     - slow
     - typical
     - fast
   * - ``clk`` to ``ser_data[0]``
     - 2.825 ns
     - 1.808 ns
     - 1.233 ns
   * - ``aclk`` to ``s_axi_rdata[0]``
     - 2.729 ns
     - 1.741 ns
     - 1.193 ns

The figures are from ``make handoff`` on the clean build of run record
make-signoff-4, with the parasitics of its sign-off run.

What is not final
-----------------

* Metal density is not checked. The layout has no metal fill, and neither
  sign-off run read the density rules, so fill and its check are left to
  the chip.
* Both committed SDC files source the sign-off tool's SDC procedures,
  which set each port budget from the mean clock arrival at the
  interface's registers, so they can be read only where that tool is
  installed. The
  resolved functional files above need neither. Shift mode has no
  resolved file yet.
* The SRAMs' clock pins stay on tree leaves of their own, up to 0.17 ns
  ahead of the registers at their pins at the slow corner (0.07 ns at the
  fast corner), where the plan asks for the two to match. That is the safe
  side for the read's setup and the hold of the SRAM inputs, and sign-off
  passes with it.
* The top's utilization is 48.2% against its target of 53%, the best of
  three floorplans, and stays listed as a miss. The outline above is that
  of the signed-off layout.
* The static drop was computed with the supply ideal at the block's pins,
  since the chip's bumps and grid are not known here.
* All SRAM timing rests on the kit's Liberty for the macro. At the fast
  corner the kit has SRAM timing at -55 C only, against -40 C for the
  standard cells, and we pair the two.
