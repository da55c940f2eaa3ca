Release 1.3
===========

Release 1.3 is commit a0c2db4: release 1.1 with ECO 1 (run record eco-1),
laid out again so that the frozen clock tree and its neighbourhood stay as
release 1.1 has them. ``make signoff SIGNOFF_ARGS=--record`` ran from a
clean clone of a0c2db4 with the locked limits beside it, from 00:17 to
01:38 (81 minutes; ``.ci/run`` ran beside it at low priority for the first
21 minutes). It rebuilt the tile and release 1.1's top from the frozen
sources, signed both off, ran the own checks, then built ECO 1 on the
routed top, signed it off and ran the own checks and the comparison with
release 1.1's top. The release runs (``--release``, three threads each)
of the tile and of ECO 1 ran on the same build from the start of ECO 1's
sign-off, and ``make handoff`` and ``make handoff-broken`` followed,
handing off ECO 1's top.

.. code-block:: text

   SIGNOFF PASS mbf_tile: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record
   SIGNOFF PASS mbf_top: 30 passed; not applicable: frozen, rebuilt, faults, record
   SIGNOFF PASS mbf_top_eco1: 31 passed; not applicable: rebuilt, faults, record
   FAILED: check-floorplan-eco
   14 passed, 1 failed        (make signoff's steps)
   SIGNOFF PASS mbf_tile: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults      (--release, 01:10 to 01:33)
   SIGNOFF PASS mbf_top_eco1: 32 passed; not applicable: rebuilt, faults                          (--release, 01:10 to 01:36)

The sign-off command passes all three configurations, and the release
bars at the tile and ECO 1. One of the project's own checks fails on ECO
1's top, so release 1.3 is not signed off by the project's own rule:

.. code-block:: text

   utilization_pct=53.58 aspect=1.6 widest_channel_um=39.84 spine_um=317.52 flops=2263 chains=8 ...
     utilization 53.6% is over the target 53%
   FAIL top floorplan: 1 faults in build/eco/final.def

No ECO with this function fits under the check's 53.5% on the frozen
outline (``signoff/pending``). Flat timing's clock check now passes on ECO
1's top in both modes at both corners:

.. code-block:: text

   FLAT func slow_1p08V_125C: setup WNS 0.374 ns TNS 0.000 ns, hold WNS 0.206 ns TNS 0.000 ns, 0 unannotated drivers
   CLOCK SKEW PASS: func slow_1p08V_125C, limit 0.15 ns
   FLAT func fast_1p32V_m40C: setup WNS 2.853 ns TNS 0.000 ns, hold WNS 0.077 ns TNS 0.000 ns, 0 unannotated drivers
   FLAT shift slow_1p08V_125C: setup WNS 9.338 ns TNS 0.000 ns, hold WNS 0.206 ns TNS 0.000 ns, 0 unannotated drivers
   FLAT shift fast_1p32V_m40C: setup WNS 11.310 ns TNS 0.000 ns, hold WNS 0.077 ns TNS 0.000 ns, 0 unannotated drivers

The tile and release 1.1's top gave the same layouts and figures as in
release-1.1, and every own check passed on them. ECO 1's route gave the
same figures as the third run of eco-1 on the development build (the same
112,344 markers in the scratch session, the same slack to the picosecond).

.. list-table::
   :header-rows: 1

   * - figure
     - tile
     - ECO 1's top (release 1.1's / release 1.2's)
   * - outline (um)
     - 983.04 x 786.24 (772,905 um2, goal at most 775,000)
     - 3,033.60 x 1,896.00 (5,751,706 um2, goal at most 5,770,000)
   * - utilization (own check)
     - 57.93%
     - 53.58% (53.47% / 53.58%)
   * - setup slack, func, slow / typ / fast (ns)
     - +0.496 / +0.817 / +0.978
     - +0.374 / +2.235 / +2.838 (+0.348 / +0.360 at slow)
   * - hold slack, func, slow / typ / fast (ns)
     - +0.203 / +0.112 / +0.053
     - +0.206 / +0.146 / +0.089 (+0.203 / +0.184 at slow)
   * - setup slack, shift, slow / typ / fast (ns)
     - +0.541 / +0.817 / +0.978
     - +9.338 / +10.593 / +11.310 (+9.337 / +9.279 at slow)
   * - hold slack, shift, slow / typ / fast (ns)
     - +0.203 / +0.112 / +0.053
     - +0.206 / +0.146 / +0.089
   * - flat timing, func slow / fast, setup and hold (ns)
     -
     - +0.374 and +0.206 / +2.853 and +0.077
   * - flat timing, shift slow / fast, setup and hold (ns)
     -
     - +9.338 and +0.206 / +11.310 and +0.077
   * - handoff clock gap, slow / fast (limit 0.15 ns)
     -
     - 0.141 / 0.049 ns (0.140 / 0.049; 0.217 / 0.075)
   * - static IR drop, VDD / VSS
     - 0.146% / 0.094%
     - 0.137% / 0.137%
   * - power on the workload, typical corner
     - 23.7 mW
     - 164.3 mW with the tiles and SRAMs
   * - DRC and LVS
     - clean
     - clean, 60,270 instances compared
   * - ECO size (goals)
     -
     - 167 cells added (at most 228), 48 removed, 0 resized, 0 moved, 354 nets rerouted (at most 516)
   * - coverage, lines and branches
     - 100% and 100%
     - 100% (817) and 100% (435)
   * - mutants, all and control
     - 90% and 95%
     - 96.7% and 100%

``make eco-compare`` gave the comparison of run record eco-1 (its full
listing is ``runs/eco-1-compare.txt``): 11 clock nets more than 1 fF from
release 1.1's capacitance at the slow corner, 1,210 of 67,593 frozen
endpoints more than 10 ps from their slack in functional mode at the slow
corner (655 at the fast corner, 1,220 and 389 in shift mode), and 2,505
of 312,151 fill shapes changed. The other own checks passed on ECO 1's
top: scan shift through all eight chains (chain 6 2,822 flops, 22,832 bits
compared) and the four-state reset check on the patched RTL.

``make handoff`` (01:38 to 01:44) passed every check on ECO 1's top,
``HANDOFF GDS PASS`` with 406,205 fill shapes, 13,601 instances linked in
the read checks, and the views within 7 ps of flat timing at the top and
2 ps at the tile. Every figure of its ``FIGURES.txt`` is within 10 ps of
release-1.1's hand-off. ``make handoff-broken`` ended with ``HANDOFF BROKEN
PASS: every check failed on its changed input``. The manifest names commit
a0c2db4.

``.ci/run`` passed 9 of 9 steps on a0c2db4 from a clean clone with an
empty HOME, in 21 minutes beside this run. The commits after a0c2db4
change documents, run records, ``runs/signoff.csv`` (the row of
``mbf_top_eco1`` that this run recorded), the README's picture and the
first line of ``make eco-compare``'s report.
