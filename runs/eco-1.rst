ECO 1: the FIRINGS register on the routed top
=============================================

ECO 1 adds the read-only FIRINGS register at 0x00C and changes ID to
0x4D424602 (plan, ECO 1). ``make eco-gds`` builds it from the frozen top's
routed database in three stages and a stream: the patch, the repair with
the incremental routes, and the fillers with metal fill. Each stage is a
database of its own under ``build/eco``. The frozen build was not run
again.

The patch compares the frozen top's synthesized netlist with the patched
RTL's by simulating both on the same 262,144 biased random patterns. The
first tries matched cones by their structure, which flagged 2,693 and then
563 changed register inputs, since synthesis maps the unchanged logic
differently each time. Plain random patterns missed five of the 16
``response_data`` bits and ``response_error``, whose change shows only on
a read of 0x00C; blocks of patterns biased towards 0 or 1 found all 51
changed inputs. The sign-off's equivalence proof has not yet confirmed the
result.

.. code-block:: text

   changed ends: 51, new flops and clock gates: 17, new logic cells: 97
   dead cells removed: 49
   new clock gate on clknet_leaf_16_clk, 5 loads
   scan chain 6: 16 flops after u_repeater_north.data_out[38]$_DFF_PN0_, 297 in all
   new paths on extracted wires before repair: setup 0.141 ns, hold 0.106 ns
   router violations: 0, antenna violations: 0, wiring faults: 0
   new paths on extracted wires: setup 0.573 ns, hold 0.107 ns

Three faults were found and fixed on the way. The new decode cells tap
frozen nets far from them, and repair at zero margin on the global routes
left the new paths at -0.364 ns once extracted. A second repair on
extracted wires and a setup margin of 0.4 ns on the new paths fixed them.
That repair's own legalizer moved 251 frozen cells, and a cell move of the
first repair moved two more. The frozen cells now stay locked through the
whole stage, and no cell moved. The netlist writer could not tell a new
inverter from its net of the same name, which stopped the sign-off's
netlist read, so new nets take a prefix of their own.

.. list-table::
   :header-rows: 1

   * - figure
     - frozen top
     - ECO 1
   * - setup slack, slow corner, layout tool's extraction
     - +0.661 ns
     - +0.527 ns
   * - hold slack, fast corner, layout tool's extraction
     - +0.090 ns
     - +0.101 ns
   * - setup slack, sign-off, func, slow corner
     - +0.348 ns
     - not run
   * - hold slack, sign-off, func, fast corner
     - +0.089 ns
     - not run
   * - cells (fillers aside)
     - 13,469
     - 13,614
   * - cells added, removed, resized, moved (sign-off frozen check)
     -
     - 194, 49, 0, 0
   * - nets rerouted (sign-off frozen check)
     -
     - 737, against a goal of 516
   * - utilization (own floorplan check)
     - 53.47%
     - 53.59%, over the 53.5% allowed

The 194 added cells are 97 logic cells, 16 scan flops, the clock gate, its
three clock inverters, and 77 repair buffers. The 49 removed cells fed only
the changed ``response_data`` bits. The stages took 21 s (estimate), 24 s
(patch), 28 s (repair and routes), 8 s (fillers, fill and reports) and
9 s (GDS) on six threads.

Checks run on this layout: ``signoff run --only frozen`` passed (6 of 6),
``--only lock,design,bench`` passed design and failed bench on the ID read
(0x4D424602 against the testbench's 0x4D424601 in four runs), since the
testbench change of the patch is not in yet. ``make scan-shift-eco``
passed (eight chains, 2,822 flops on chain 6). ``make check-floorplan-eco``
failed on utilization.

Open: the router rerouted 737 nets against the goal of 516, most of them
neighbours of the changed nets; the utilization is 0.09 points over the
allowance, which the ECO's own cells already exceed; the whole sign-off
run and ``make flat-timing-eco`` were not run.
