Release 1.5
===========

Release 1.5 is commit 07f9ee6: release 1.4 as it was, and the six-beam
derivative (``mbf_tile6``, ``mbf_top6``). ``make signoff
SIGNOFF_ARGS=--record`` ran from a clean clone of 07f9ee6 with the locked
limits beside it, from 08:55 to 11:29 (154 minutes; ``.ci/run`` ran beside
it on a second clean clone for its first 12 minutes). It rebuilt the tile,
release 1.1's top, ECO 1 and ECO 2 and signed them off with their own
checks, as in release 1.4, and then built the derivative's tile and top,
signed both off and ran their own checks. The release runs
(``--release``, three threads each) of the tile and ECO 2 ran on the same
build from the start of ECO 2's sign-off, and those of ``mbf_tile6`` and
``mbf_top6`` from the start of the derivative top's. ``make handoff`` and
``make handoff-broken`` followed, for both blocks.

.. code-block:: text

   SIGNOFF PASS mbf_tile: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record
   SIGNOFF PASS mbf_top: 30 passed; not applicable: frozen, rebuilt, faults, record
   SIGNOFF PASS mbf_top_eco1: 31 passed; not applicable: rebuilt, faults, record
   FIRINGS WRAP PASS: the count went from 65,535 to 0 and on in a run of 10.3 s
   SIGNOFF PASS mbf_top_eco2: 31 passed; not applicable: rebuilt, faults, record
   RECOVERY CHECK PASS
   SIGNOFF PASS mbf_tile6: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record
   SIGNOFF PASS mbf_top6: 30 passed; not applicable: frozen, rebuilt, faults, record
   PASS tile floorplan: 0 faults in build/mbf_tile6/final.def
   PASS top floorplan: 0 faults in build/mbf_top6/final.def
   SCAN PASS: 8 chains of 3315 3321 3316 3321 3321 3316 3321 3322 flops traced and shifted; SCAN PASS 8 chains, 26727 bits compared
   XCHECK PASS: control outputs known after both resets
   30 passed, 0 failed        (make signoff's steps)
   SIGNOFF PASS mbf_tile: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults           (--release, 10:10 to 10:34)
   SIGNOFF PASS mbf_top_eco2: 32 passed; not applicable: rebuilt, faults                               (--release, 10:10 to 10:38)
   SIGNOFF PASS mbf_tile6: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults          (--release, 10:57 to 11:22)
   SIGNOFF PASS mbf_top6: 31 passed; not applicable: frozen, rebuilt, faults                           (--release, 10:57 to 11:29)

Both blocks are signed off: the sign-off command passes every
configuration and the release bars at the five-beam block's levels (the
tile and ECO 2) and at the derivative's, and every own check passes on
release 1.1's top, ECO 2's top and both derivative levels.

The released layouts came out as in release-1.4. The DEF files and
netlists of the tile, release 1.1's top, ECO 1 and ECO 2 are the same byte
for byte as those of release 1.4's build, and their GDS files are the
same once the dates in the library and cell headers are blanked. The
derivative's DEF files, netlists and synthesized top are the same byte for
byte as the development runs' of run record top6-closure-1.

.. list-table::
   :header-rows: 1

   * - derivative
     - mbf_tile6
     - mbf_top6
   * - die, aspect
     - 1,051.68 x 733.32 um (771,218 um2)
     - 3,239.52 x 2,024.70 um (6,559,056 um2), 1.600
   * - utilization (own check)
     - 58.09%
     - 52.82%, channels 39.84 um
   * - placed cells
     - 21,875
     - 14,390; 145,640 with the six tiles
   * - setup func slow / typ / fast
     - +0.425 / +0.807 / +0.969 ns
     - +0.098 / +1.911 / +2.659 ns
   * - hold func slow / typ / fast
     - +0.197 / +0.112 / +0.057 ns
     - +0.228 / +0.153 / +0.102 ns
   * - setup shift slow / typ / fast
     - +0.511 / +0.807 / +0.969 ns
     - +7.932 / +9.804 / +10.845 ns
   * - hold shift slow / typ / fast
     - +0.197 / +0.112 / +0.057 ns
     - +0.228 / +0.153 / +0.102 ns
   * - flat timing, func slow / fast (setup, hold)
     - 
     - +0.097, +0.228 / +2.660, +0.097 ns
   * - flat timing, shift slow / fast
     - 
     - +7.932, +0.228 / +10.845, +0.097 ns
   * - handoff clock gap (limit 0.15 ns)
     - 
     - 0.042 ns slow, 0.048 ns fast, in both modes
   * - static IR drop (limit 1.5%)
     - 0.139%
     - 0.191%
   * - power on the workload, typical
     - 24.05 mW
     - 190.64 mW: tiles 6 x 24.05, SRAMs 21.63, the top's own cells 24.74
   * - DRC, LVS
     - clean
     - clean
   * - bench
     - 6 beams, 24 sums per 16 cycles, latency 21 cycles, spread 0
     - the same

``make handoff`` (11:29 to 11:41) wrote both blocks' views, the
five-beam block's from ECO 2's top into ``build/handoff`` and the
derivative's into ``build/handoff6``, and every check passed on both:

.. code-block:: text

   HANDOFF GDS PASS: top cell mbf_top, 3034.080 x 1896.630 um, 42 layers, hardened cells mbf_tile RM_IHPSG13_2P_256x32_c2_bm_bist merged, 406124 fill shapes
   HANDOFF GDS PASS: top cell mbf_top, 3240.000 x 2025.330 um, 42 layers, hardened cells mbf_tile RM_IHPSG13_2P_256x32_c2_bm_bist merged, 455733 fill shapes
   HANDOFF LEF PASS: 388 signal pins as in the DEF, 6 timing views and the netlist, 82 supply shapes on TopMetal1, obstructions on Metal1 Metal2 Metal3 Metal4 Metal5, nothing on TopMetal2
   PIN ORDER PASS: 194 pins west, 66 pins east, 128 pins north, 0 pins south, 2 orders as in the DEF

Each block's hand-off took sign-off's parasitics of both levels, the
derivative's top's too, now that the DEFs are compared without their
placement groups (commit 07f9ee6). The five-beam block's ``FIGURES.txt``
is release 1.4's line for line. ``make handoff-broken`` passed for both
(``HANDOFF BROKEN PASS: every check failed on its changed input``).

The derivative's hand-off figures are in the integration notes. At the
slow corner the AFE inputs keep 0.746 ns of setup slack against their
budget (release 1.4: 1.458 ns) and the scan ports 0.496 ns (1.113 ns); the
AXI ports and the serializer keep over 3.0 ns, and every group keeps at
least 0.108 ns of hold against its budget at every corner.

Not run in this record: the derivative's floorplan check on its placed
(unrouted) top, which CI does not run either; CI runs the derivative's
early sign-off on the synthesized netlists. ``.ci/run`` passed 20 of 20
steps in 11 min 52 s on a clean clone of commit 23e776f, beside this run.
