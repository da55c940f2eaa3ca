Release 1.4
===========

Release 1.4 is commit 460bbf6: release 1.1 with ECO 1 (run record eco-1)
and ECO 2 (run record eco-2) on ECO 1's routed top. ``make signoff
SIGNOFF_ARGS=--record`` ran from a clean clone of 460bbf6 with the locked
limits beside it, from 04:39 to 06:20 (101 minutes; ``.ci/run`` ran beside
it on a second clean clone for its first 18 minutes). It rebuilt the tile
and release 1.1's top from the frozen sources and signed both off, ran the
own checks, built ECO 1 on the routed top and signed it off, ran its flat
timing and comparison and the FIRINGS wrap, and then built ECO 2 on ECO
1's routed top, signed it off and ran its own checks and its comparison
with ECO 1's top. The release runs (``--release``, three threads each) of
the tile and of ECO 2 ran on the same build from the start of ECO 2's
sign-off, and ``make handoff`` and ``make handoff-broken`` followed,
handing off ECO 2's top.

.. code-block:: text

   SIGNOFF PASS mbf_tile: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record
   SIGNOFF PASS mbf_top: 30 passed; not applicable: frozen, rebuilt, faults, record
   SIGNOFF PASS mbf_top_eco1: 31 passed; not applicable: rebuilt, faults, record
   FIRINGS WRAP PASS: the count went from 65,535 to 0 and on in a run of 12.1 s
   FIRINGS WRAP BROKEN PASS: the copy whose count stops at 65,535 failed with 4 FIRINGS mismatches in 12.0 s
   SIGNOFF PASS mbf_top_eco2: 31 passed; not applicable: rebuilt, faults, record
   RECOVERY CHECK PASS
   RECOVERY CHECK BROKEN PASS: the check failed the worst path's cells (34 faults)
   PASS top floorplan: 0 faults in build/eco2/final.def
   SCAN PASS 8 chains, 22832 bits compared
   22 passed, 0 failed        (make signoff's steps)
   SIGNOFF PASS mbf_tile: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults      (--release, 05:52 to 06:15)
   SIGNOFF PASS mbf_top_eco2: 32 passed; not applicable: rebuilt, faults                          (--release, 05:52 to 06:19)

The sign-off command passes all four configurations, and the release bars
at the tile and ECO 2, and every own check passes on release 1.1's top
and on ECO 2's top, so release 1.4 is signed off. ECO 1's routed top is an
intermediate database here: its sign-off run, flat timing and comparison
with release 1.1's top ran, and its floorplan and scan shift checks did
not (ECO 2's top replaces it, with the same scan chains).

The tile, release 1.1's top and ECO 1 gave the same layouts as in
release-1.3: their DEF files and netlists are the same byte for byte, and
their GDS files differ only in the libraries' and cells' dates. So the
FIRINGS wrap run, which changed only the patch's testbench, left ECO 1's
layout as it was. ECO 2's layout is the same byte for byte as the last
development run's (run record eco-2).

.. list-table::
   :header-rows: 1

   * - figure
     - ECO 1's top
     - ECO 2's top
   * - utilization (own check, target 53%, at most 53.5%)
     - 53.58%
     - 53.46%
   * - cell area, sign-off
     - 246,905 um2
     - 244,715 um2
   * - setup slack, func, slow / typ / fast (ns)
     - +0.374 / +2.235 / +2.838
     - +0.421 / +2.239 / +2.840
   * - hold slack, func, slow / typ / fast (ns)
     - +0.206 / +0.146 / +0.089
     - +0.205 / +0.147 / +0.090
   * - setup slack, shift, slow / typ / fast (ns)
     - +9.338 / +10.593 / +11.310
     - +9.338 / +10.593 / +11.310
   * - hold slack, shift, slow / typ / fast (ns)
     - +0.206 / +0.146 / +0.089
     - +0.205 / +0.147 / +0.090
   * - flat timing, func slow / fast, setup and hold (ns)
     - +0.374 and +0.206 / +2.853 and +0.077
     - +0.421 and +0.205 / +2.854 and +0.077
   * - flat timing, shift slow / fast, setup and hold (ns)
     - +9.338 and +0.206 / +11.310 and +0.077
     - +9.338 and +0.205 / +11.310 and +0.077
   * - handoff clock gap, func slow / fast, shift slow / fast (limit 0.15 ns)
     - 0.141 / 0.049 / 0.141 / 0.048 ns
     - 0.139 / 0.048 / 0.140 / 0.048 ns
   * - power on the workload, typical corner
     - 164.346 mW (own cells 24.229 mW)
     - 164.279 mW (own cells 24.162 mW)
   * - static IR drop, VDD / VSS
     - 0.137% / 0.137%
     - 0.137% / 0.137%
   * - DRC and LVS
     - clean
     - clean, 60,431 instances compared
   * - ECO size (goals)
     - 167 added (at most 228), 48 removed, 0 moved, 354 nets rerouted (at most 516)
     - 0 added (0), 122 removed, 38 resized (at most 88), 0 moved (0), 326 nets rerouted (at most 404)
   * - coverage, lines and branches; mutants, all and control
     - 100% and 100%; 96.7% and 100%
     - 100% and 100%; 96.7% and 100%

The power is sign-off's, with the tiles counted at 23.71 mW each from
their own run and the SRAMs from their Liberty views; the top's own cells
are the sum of sign-off's power per instance without the tiles and SRAMs.
ECO 2 lowers it by 0.067 mW (0.3% of the top's own cells).

``make eco2-recovery-check`` read ECO 2's sign-off outputs: every one of
the 38 resized cells and 122 joined nets keeps at least a tenth of its
clock's period of setup slack at the slow corner in both modes and the
0.05 ns hold margin at every corner, and every worst slack lies within
0.6 ps of ECO 1's but the functional setup at the slow corner, which is
47.6 ps better:

.. code-block:: text

   setup_slack_func_slow_1p08V_125C_ns: 0.3737 -> 0.4214 ns (+47.6 ps)  better by more than the tolerance
   setup_slack_func_typ_1p20V_25C_ns: 2.2350 -> 2.2385 ns (+3.5 ps)
   setup_slack_func_fast_1p32V_m40C_ns: 2.8380 -> 2.8398 ns (+1.7 ps)
   hold_slack_func_slow_1p08V_125C_ns: 0.2056 -> 0.2050 ns (-0.6 ps)
   hold_slack_func_fast_1p32V_m40C_ns: 0.0895 -> 0.0896 ns (+0.1 ps)

``make eco-compare`` (listing in ``runs/eco-2-compare.txt``) finds 3
clock nets more than 1 fF from ECO 1's capacitance, 967 of 67,641 frozen
endpoints more than 10 ps from ECO 1's slack in functional mode at the
slow corner (366 at the fast corner, 995 and 373 in shift mode), and
3,141 of ECO 1's 311,850 fill shapes changed. Run record eco-2 gives the
causes.

``make handoff`` (06:20 to 06:26) passed every check on ECO 2's top:
``HANDOFF GDS PASS`` with 406,124 fill shapes, 13,479 instances linked in
the read checks, and the views within 7 ps of flat timing at the top and
2 ps at the tile. Its ``FIGURES.txt`` is within 6 ps of release-1.3's
except at the serializer outputs, where ECO 2's removed delay cells bring
the earliest clock-to-output forward by up to 0.110 ns (2.722 ns at the
slow corner, 1.164 ns at the fast) and the hold slack against the budget
down to +0.146 ns at the fast corner. ``make handoff-broken`` ended with
``HANDOFF BROKEN PASS: every check failed on its changed input``. The
manifest names commit 460bbf6 with a clean work tree.

``.ci/run`` on a clean clone of 460bbf6 with an empty HOME passed 12 of 12
steps in 18 minutes, ECO 2's lock and design checks and both FIRINGS wrap
targets among them.

Not run in this record: the density check (left to the chip, as in
release-1.1), the floorplan and scan shift checks on ECO 1's top (an
intermediate database here), and a second clean run.
