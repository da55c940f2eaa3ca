Six-tile top: area recovery and route
=====================================

The derivative's flow recovers area and power after the last timing repair
on the global routes (``flow/top/recover.tcl``, run only where
``RECOVER_SETUP_LIMIT`` is set), because ECO 2 showed that the top's flow
keeps every cell that it upsized. A combinational cell that no clock net,
reset tree or port net touches takes a smaller drive of the same function
where every pin that the change touches keeps 0.75 + 0.1 ns of setup and
the flow's 0.1 ns hold margin (design review, D4). The routes then go
through the shipped top's detailed-route stage, which sets the clock delays
again and repairs timing on extracted wires.

The first version checked slack alone. It resized 382 of 452 candidates
and saved 1,301 um2, but sign-off then failed:

.. code-block:: text

   FAIL  electrical   17 of 19 items passed
     fail capacitance/func/slow_1p08V_125C: 2 pins over; worst rebuffer8761/Y 305.6 fF (at most 300), rebuffer5228/X 301.9 fF (at most 300)
   FAIL  slack        44 of 45 items passed
     fail setup/func/slow_1p08V_125C: -0.037733 ns (at least 0), u_registers.address_q[9]$_DFF_PN0_/Q to u_registers.cfg_read[2]$_DFF_PN0_/D

All three cells had been resized by the recovery (``rebuffer8761``
sg13g2_inv_2 to inv_1, ``rebuffer5228`` and ``rebuffer5470`` sg13g2_buf_2
to buf_1), and all three drive long wires: 264 fF on the global route for
the first, 137 fF at sign-off for the last, whose slew of 0.71 ns on the
failing path slowed the decode behind it. The global route's estimate
foretells such wires least well, and sign-off reads them with 12% more
capacitance at the slow corner. The recovery now also keeps each changed
cell's output nets within half the Liberty's capacitance (0.3 pF) and
transition (2.5074 ns) limits, as ECO 2 did, and writes every change to
``reports/recovery.txt``. It resizes 211 cells and saves 904 um2.

.. list-table::
   :header-rows: 1

   * - figure
     - no recovery
     - recovery by slack alone
     - recovery with the rules' share
   * - cells resized, area saved
     - 0
     - 382, 1,301 um2
     - 211, 904 um2
   * - setup at global route (flow)
     - +0.188 ns
     - -0.142 ns
     - -0.028 ns
   * - setup, hold after the detailed route (flow)
     - +0.537, +0.071 ns
     - +0.279, +0.076 ns
     - +0.213, +0.082 ns
   * - sign-off setup, slow corner
     - +0.246 ns
     - -0.038 ns
     - +0.098 ns
   * - sign-off hold, fast corner
     - +0.033 ns
     - 
     - +0.102 ns
   * - capacitance at sign-off
     - passes
     - 2 pins over
     - passes

The recovery's own report shows no change of the worst slack at the time
it runs (+0.215 ns setup and +0.100 ns hold before and after). The worst
path after it is the core reset's distribution from its synchronizer on
aclk to the tiles' reset pins, a chain of about 30 repair buffers whose
cells the recovery keeps: the detailed placement and incremental route
after the resized cells move its wires, and its slack moves with them,
from +0.246 to +0.098 ns at sign-off. Both pass; the run without recovery
kept more setup slack and less hold slack.

The detailed route ends with 0 router violations, 0 antenna violations and
0 wiring faults. Besides the 1,181 antenna cells that the flow puts at the
tiles' pins, the antenna repair on the global routes inserted 24 diodes
for 47 violations.
