Six-beam derivative: closure
============================

The derivative closed without an ECO. These are the development runs on the
layouts that commit 2f91dfd builds, unchanged since (tile of run record
tile6-outline-1, top of run records top6-floorplan-1, run 10, and
top6-route-1 with the recovery kept to half the Liberty's limits); run
record release-1.5 repeats them from a clean checkout.

``mbf_tile6`` passed every check on its first sign-off run but the record,
which needs a row in runs/signoff.csv, and then passed whole with
``--record`` (28 checks). ``mbf_top6`` failed its first run on the
recovery's capacitance and setup misses (run record top6-route-1), and
passed on the layout after the fix (30 checks):

.. code-block:: text

   SIGNOFF PASS mbf_tile6: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record
   PASS  drc          3 of 3 items passed, 1642 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        8 of 8 items passed, 0 s
   SIGNOFF PASS mbf_top6: 30 passed; not applicable: frozen, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - mbf_tile6
     - mbf_top6
   * - die, aspect
     - 1,051.68 x 733.32 um (771,218 um2)
     - 3,239.52 x 2,024.70 um (6,559,056 um2), 1.600
   * - utilization (floorplan check)
     - 58.09%
     - 52.82%
   * - placed cells
     - 21,875
     - 14,390, and 6 x 21,875 in the tiles: 145,640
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
   * - static IR drop (limit 1.5%)
     - 0.139%
     - 0.191%
   * - power on the workload
     - 24.05 mW
     - 190.64 mW: tiles 6 x 24.05, SRAMs 21.63, the top's own 24.74
   * - DRC, LVS
     - clean
     - clean
   * - bench
     - 6 beams, 24 sums per 16 cycles, latency 21, spread 0
     - the same

The project's own checks, on the same layouts. The development runs of the
floorplan check and the top's scan shift read the first recovery's layout
(52.78%), so the figures below are from run record release-1.5, whose
layouts are these byte for byte:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - floorplan and scan targets, tile (``make check-floorplan-tile6``)
     - PASS, 58.09%, 8 chains of 504 or 505 flops
   * - floorplan and scan targets, top (``make check-floorplan-top6``)
     - PASS, 52.82%, aspect 1.6, widest channel 39.84 um, 8 chains through
       6 tiles each, one lockup latch per chain
   * - scan shift (``make scan-shift-tile6``, ``make scan-shift-top6``)
     - PASS: the tile's 8 chains (4,171 bits compared), and the block's 8
       chains of 3,315 to 3,322 flops (26,727 bits compared)
   * - flat timing, both modes at both corners (``make flat-timing-top6``)
     - PASS: func slow setup +0.097, hold +0.228; func fast setup +2.660,
       hold +0.097; shift slow +7.932, +0.228; shift fast +10.845, +0.097 ns
   * - handoff clock gap, flat timing (limit 0.15 ns)
     - +0.042 ns slow, +0.048 ns fast, in both modes; tiles' registers
       within 0.057 ns of the top registers that face them
   * - four-state reset check (``make xcheck-derivative``)
     - PASS; the broken copy fails as it must
       (``make xcheck-derivative-broken``)

The worst setup path of the top at the slow corner is the core reset's
distribution to the tiles' reset pins (run record top6-route-1), at
+0.098 ns in sign-off and +0.097 ns flat. The tile's hold at the fast
corner, +0.057 ns, is the released tile's figure within 4 ps.
