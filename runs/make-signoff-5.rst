Clean make signoff of floorplan 4
=================================

``make signoff SIGNOFF_ARGS=--record`` ran from a clean clone of commit
dd3357e, with the locked limits beside it and eight threads for each sign-off
run, from 14:53 to 15:41 (48 minutes). It rebuilt both levels from the RTL
with floorplan 4, metal fill and the changes of review rows P3, P6, P7, P9
and P12, ran both sign-off runs with ``--record`` and then the project's own
checks. The figures below are all from this run.

.. code-block:: text

   SIGNOFF PASS mbf_tile: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record
   SIGNOFF OPEN mbf_top (not signed off): 29 passed; open: drc; not applicable: frozen, rebuilt, faults, record
   8 passed, 1 failed        (make signoff's steps; the failed one is signoff-top, which was not PASS)

The top's drc is open only on metal density, on the rows that stand in
``signoff/pending`` (Activ 33.87%, Metal1 28.56%, Metal2 20.15%, Metal3
24.33%, Metal4 29.27% against 35% global minimums, 22 Metal2 and 20 Metal3
windows of 800 um under 25%, and TopMetal2 at 0%, which is the chip's). Its
862 other rules are clean, and LVS compares 60,212 instances with no fault.
The tile's drc runs without the density rules, which the top applies to its
GDS with the tiles merged in (run record fill-1).

.. list-table::
   :header-rows: 1

   * - figure
     - tile
     - top
   * - outline (um)
     - 983.04 x 786.24 (772,905 um2, goal at most 775,000)
     - 3,033.60 x 1,896.00 (5,751,706 um2, goal at most 5,770,000)
   * - utilization (own check)
     - 57.93%
     - 53.47%
   * - setup slack, func, slow / typ / fast (ns)
     - +0.496 / +0.817 / +0.978
     - +0.348 / +2.241 / +2.842
   * - hold slack, func, slow / typ / fast (ns)
     - +0.203 / +0.112 / +0.053
     - +0.203 / +0.146 / +0.089
   * - setup slack, shift, slow / fast (ns)
     - +32.996 / +36.123
     - +9.337 / +11.310
   * - static IR drop, VDD / VSS
     - 0.146% / 0.094%
     - 0.137% / 0.137%
   * - power on the workload, typical corner
     - 23.7 mW
     - 164.3 mW with the tiles and SRAMs
   * - placed cells, cell area
     - 21,841, 432,237 um2
     - 13,469, 244,802 um2
   * - coverage, lines and branches
     - 100% and 100%
     - 100% and 100%
   * - mutants, all and control
     - 90% and 95%
     - 93.3% and 100%

The own checks all passed: the floorplan and scan targets of both routed
levels, scan shift through every chain (8 chains of 504 and 505 flops in the
tile, 8 of 2,800 to 2,806 through the block, 22,592 bits compared), flat
timing across the levels and the four-state reset check:

.. code-block:: text

   FLAT func slow_1p08V_125C: setup WNS 0.348 ns TNS 0.000 ns, hold WNS 0.203 ns TNS 0.000 ns, 0 unannotated drivers
   FLAT func fast_1p32V_m40C: setup WNS 2.858 ns TNS 0.000 ns, hold WNS 0.077 ns TNS 0.000 ns, 0 unannotated drivers
   FLAT shift slow_1p08V_125C: setup WNS 9.337 ns TNS 0.000 ns, hold WNS 0.203 ns TNS 0.000 ns, 0 unannotated drivers
   FLAT shift fast_1p32V_m40C: setup WNS 11.310 ns TNS 0.000 ns, hold WNS 0.077 ns TNS 0.000 ns, 0 unannotated drivers
   handoff clock gap +0.140 ns slow, +0.049 ns fast (limit 0.15)
   XCHECK PASS: control outputs known after both resets

The worst setup path of the top runs from the core's request address
register to its registers in the same domain (+0.348 ns). The handoff gap
between ``aclk`` and ``clk`` grew from 0.035 ns on the layout before metal
fill to 0.140 ns here, close to its limit, because the tile's views now
carry the fill and the top's tree was built again against them.

Surviving mutants of this run: ``start_input`` never reset at the top, and
``odd_real``, lane 2's ``valid_stage`` and lane 0's accumulator entry 3 never
reset and ``accumulate_even`` stuck at 1 in its clock enable at the tile.
The testbench notes give the reason no port shows each. Not run here: a
proof of equivalence for those survivors, and any check of the testbench
commits made after dd3357e, which the CI run of the landed commit checks
(bench, coverage and mutants at both levels).
