Tile sign-off: gate simulation from random starts
=================================================

The first whole sign-off of the routed tile (tile-route-1) failed only
``gatesim``. From random start seed 3 every bench run failed on the
synthesized and the final netlist alike, for example
``test=registers`` read ``DELAY[19]`` (0x14c) as 8 after reset. The RTL bench
failed the same way from Verilator's random starts (seeds 8 and 11), so the
layout was not the cause.

The bench drove both reset pins low from time zero. From a random start a
synchronizer's output could already be 0, so no falling edge ever reached
the registers behind it, and registers whose clock gate stayed closed
through the reset never took their asynchronous reset in simulation. In
silicon the reset acts on its level, so this was a fault of the bench's
start, not of the design. The bench now leaves both resets released for the
first three ``clk`` edges, so that the synchronizers hold 1 and their first
assertion is an edge at every register they reset. All runs then passed from
all zeros, all ones and twelve random seeds in Verilator.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - gatesim
     - verdict
   * - first whole run
     - e7de0d2
     - 18 of 19, seed 3 fails on both netlists
     - OPEN (gatesim pending)
   * - second, bench reset fixed
     - 449e209
     - 19 of 19
     - SIGNOFF PASS, 27 checks

Figures of the passing run (slow corner unless named): setup slack
+0.445 ns, hold slack +0.078 ns (fast), clock latency 1.248 ns, skew
0.142 ns, 22,187 placed cells, 51.9% of the core, power 23.5 mW on the
workload, static IR drop 0.14%, no DRC, LVS, router or antenna fault.
Coverage is 100% of lines and branches of the tile, mutants 90% and 95%.
Not checked by the run: metal density (no fill shapes yet).
