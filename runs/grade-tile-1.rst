150 MHz grade: the tile's registers (mbf_tile6_150)
===================================================

The plan expected the tile's slowest stages to miss 6.666 ns by scaling the
derivative's slack: the accumulators' top bits (+0.58 ns at 7.5 ns) and
the rotator products (+0.64 ns). We first timed the derivative's routed
tile against the grade's constraints, with the flow's extraction at the
slow corner (``flow/tile/report.tcl`` on a copy of ``build/mbf_tile6/final.odb``,
``SDC_FILE`` the grade's ``mbf_tile_func.sdc``):

.. code-block:: text

   wns_ns -0.425 tns_ns -17.392 hold_ns 0.065
   odd_real[25]$_DFF_PN0_/D (sg13g2_sdfrbpq_1)    7.42    7.85   -0.42 (VIOLATED)
   even_real[25]$_DFF_PN0_/D (sg13g2_sdfrbpq_1)   7.43    7.85   -0.41 (VIOLATED)
   odd_imaginary[25]$_DFF_PN0_/D (sg13g2_sdfrbpq_1)  7.42    7.78   -0.36 (VIOLATED)
   g_lane[0].u_rotator.product_qc[19]$_DFF_PN0_/D (sg13g2_sdfrbpq_1)  7.47    7.73   -0.27 (VIOLATED)

Every endpoint that the report lists in the clock group missed (the report
lists 20 a group), and so did the reset pins' recovery, by up to 0.24 ns,
on the tile's own reset tree, which the derivative's repair had sized for
7.5 ns.

Synthesis for delay was the first step, as planned. The tile's synthesis
script and settings are unchanged; it reads the grade's constraints, so
it sizes the adders and the rotator's products for 6.666 ns. Its estimate
of the layout missed the clock by the same 0.08 ns as the derivative's
(FLOW-040; the estimate's path is the sum output's port budget), and the
area grew by 0.3%:

.. list-table::
   :header-rows: 1

   * - figure
     - derivative (7.5 ns synthesis)
     - grade (6.666 ns synthesis)
   * - synthesized cells, area
     - 18,059, 337,880 um2
     - 18,101, 338,675 um2
   * - routed cells, area (flow)
     - 21,875, 432,357 um2
     - 21,899, 433,636 um2
   * - setup, hold at 6.666 ns (flow, slow, extracted)
     - -0.425, +0.065 ns
     - +0.364, +0.049 ns
   * - accumulator top bits (``odd_real[25]`` and kin)
     - -0.42 ns
     - +0.534 ns (sign-off's netlist and parasitics)
   * - rotator products
     - -0.27 ns
     - +0.462 ns (sign-off's netlist and parasitics)
   * - ``feed_advance`` to the clock gates (1.5 ns outside)
     - not timed
     - +1.874 ns
   * - reset recovery from ``rst_n`` (3.0 ns outside)
     - -0.24 ns
     - +0.486 ns

The grade's tile closed on synthesis alone, so no stage was restructured
and the RTL is the derivative's. The outline is the derivative's (run
record grade-floorplan-1): 1,051.68 x 733.32 um, 2,159 sites by 190 rows,
58.26% by the floorplan check, with its 199 pins on the south edge.

The figures in the last column come from ``sta`` on sign-off's netlist
and slow-corner parasitics of the tile's first sign-off run
(``build/signoff/mbf_tile6_150``). That run passed every check but the
record, which needs the level's row in runs/signoff.csv: setup +0.428 ns,
hold +0.051 ns, 26.86 mW on the workload (the derivative's 24.05 mW times
1.125 would be 27.06 mW). The row-less first run of each level fails the
record check in the same way.
