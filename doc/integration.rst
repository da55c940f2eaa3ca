Hongze-MBF integration notes
============================

Hongze-MBF forms five receive beams from one 8x8 patch of the matrix probe,
and the probe ASIC places four of these blocks. Each block takes its 64
elements from the AFE on its west side and sends its subarray sums to the
link serializers on its east side. It is configured over AXI4-Lite between firings and runs
on the chip's 133.33 MHz core clock. The interface specification describes
what happens at every port.

Outline and pins
----------------

The block is a rectangle of 3,224.64 x 2,018.52 um (1.598:1), with its long
sides north and south. Signal pins are on three edges, and positions below
are measured from the block's south-west corner.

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
     - y = 826.98 to 908.04 um
   * - east
     - ``ser_data[63:0]``, ``ser_valid``, ``ser_first``, in bit order from
       south to north
     - 66
     - Metal3
     - y = 900.90 to 928.20 um
   * - north, first channel
     - ``s_axi_aw*``, ``s_axi_w*``, ``s_axi_b*``, ``scan_in[7:0]``
     - 64
     - Metal2 and Metal4
     - x = 1,049.28 to 1,088.64 um
   * - north, second channel
     - ``s_axi_ar*``, ``s_axi_r*``, ``clk``, ``aclk``, ``rst_n``,
       ``aresetn``, ``scan_en``, ``scan_mode``, ``scan_out[7:0]``
     - 64
     - Metal2 and Metal4
     - x = 2,136.00 to 2,175.36 um
   * - south
     - none
     - 0
     -
     -

The AFE and serializer pins sit beside the south strip of the block's
spine, where the datapath runs from west to east and the capture registers
and the collector are. The north pins are grouped right over the two
channels between the block's three north tiles, because the block keeps its
top-level signals off its tiles. These positions are those of the placed
block and hold until the routed hand-off.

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
this relation and works with no other. It is timed with both clocks ideal at
its pins and 50 ps of hold uncertainty, so any skew that the chip leaves
between the two at the block's pins comes out of that margin and must be
agreed with us. In test both clock ports run at 25 MHz with the chip's
divider bypassed, ``scan_en`` high for shifting and ``scan_mode`` high
throughout.

Resets
------

``rst_n`` resets the core and ``aresetn`` the AXI4-Lite slave. Both are
active low, may be asserted asynchronously at any time and in any order, and
are released inside the block through two-flop synchronizers on their own
clock. Either may be asserted alone. A core reset clears the configuration,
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
77.62 um pitch. TopMetal2 is left to the chip, which can run its own grid
over the block on it and join the TopMetal1 pins there. The
block's static drop of 3% per rail ends at its TopMetal1 pins, shared as
1.5% in the tiles and 1.5% in the top, so the chip's own drop to those pins
comes on top of it. The block's drop has not been computed yet.

Scan
----

The block has eight scan chains. Chain i enters at ``scan_in[i]``, runs
through the top's chain i and then chain i of each of the five tiles, and
leaves at ``scan_out[i]``. Each chain holds about 2,800 flops, so one load
takes about 112 us at 25 MHz. ``scan_out`` is 0 until the chains are
stitched.

Hand-off views
--------------

The views below are built from the routed database, which does not exist
yet, and neither does the make target that will build them.

.. list-table::
   :header-rows: 1

   * - view
     - contents
   * - GDS
     - the block's layout with the tiles and SRAMs merged in
   * - LEF
     - the block's abstract, with its pins and routing blockages
   * - Liberty
     - the block's timing model at the slow and fast corners
   * - netlist
     - the routed Verilog netlist of the top and the tile
   * - SPEF
     - parasitics of the top and of the tile
   * - SDC
     - the constraints of the top, one file per mode (``func`` and
       ``shift``)
   * - pin order
     - the west and east edges, as above

What is not final
-----------------

* The outline and the pin positions are those of the placed block. Routing
  has not been run, and they are final only with the routed hand-off.
* The beam count is fixed at five. It was set from the placed cell count
  of the trial placement, within the four to six that the requirements
  accept.
* The top's utilization is 44.1% against its target of 53%. Closing that
  gap may change the outline.
* The block is not signed off. The Liberty, SPEF and SDC are final only with
  the signed-off run, and the measured figures are in the README's table of
  targets.
* All SRAM timing rests on the kit's Liberty for the macro. At the fast
  corner the kit has SRAM timing at -55 C only, against -40 C for the
  standard cells, and we pair the two.
* The block gives no power figure yet.
