Release 1.2
===========

Release 1.2 is commit 4ba3d53: release 1.1 with ECO 1 (run record eco-1),
which adds the ``FIRINGS`` register and changes ``ID`` by a script on
release 1.1's routed top. ``make signoff SIGNOFF_ARGS=--record`` ran from a
clean clone of 4ba3d53 with the locked limits beside it, from 20:04 to
21:21 (76 minutes). It rebuilt the tile and release 1.1's top from the
frozen sources, signed both off, ran the own checks, then built ECO 1 on
the routed top, signed it off and ran the own checks on its top. The
release runs (``--release``, three threads each) of the tile and of ECO 1
ran on the same build from the start of ECO 1's sign-off, and ``make
handoff`` and ``make handoff-broken`` followed, handing off ECO 1's top.

.. code-block:: text

   SIGNOFF PASS mbf_tile: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record
   SIGNOFF PASS mbf_top: 30 passed; not applicable: frozen, rebuilt, faults, record
   SIGNOFF PASS mbf_top_eco1: 31 passed; not applicable: rebuilt, faults, record
   FAILED: check-floorplan-eco
   FAILED: flat-timing-eco
   12 passed, 2 failed        (make signoff's steps)
   SIGNOFF PASS mbf_tile: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults      (--release, 20:55 to 21:18)
   SIGNOFF PASS mbf_top_eco1: 32 passed; not applicable: rebuilt, faults                          (--release, 20:55 to 21:21)

The sign-off command passes all three configurations, and the release
bars at the tile and ECO 1 (release 1.1's top passed them in release-1.1).
Two of the project's own checks fail on ECO 1's top, so
release 1.2 is not signed off by the project's own rule, which asks for
every own check too:

.. code-block:: text

   utilization 53.6% is over the target 53%
   FAIL top floorplan: 1 faults in build/eco/final.def
   CLOCK SKEW FAIL: func slow_1p08V_125C, limit 0.15 ns: handoff: clk registers +0.217 ns from the aclk ones
   CLOCK SKEW FAIL: shift slow_1p08V_125C, limit 0.15 ns: handoff: clk registers +0.218 ns from the aclk ones

Both stand in ``signoff/pending``, and run record eco-1 gives their causes
and the attempts on the gap. The tile and release 1.1's top gave the same
layouts and figures as in release-1.1, and every own check passed on
them.

.. list-table::
   :header-rows: 1

   * - figure
     - tile
     - ECO 1's top (release 1.1's)
   * - outline (um)
     - 983.04 x 786.24 (772,905 um2, goal at most 775,000)
     - 3,033.60 x 1,896.00 (5,751,706 um2, goal at most 5,770,000)
   * - utilization (own check)
     - 57.93%
     - 53.58% (53.47%)
   * - setup slack, func, slow / typ / fast (ns)
     - +0.496 / +0.817 / +0.978
     - +0.360 / +2.242 / +2.842
   * - hold slack, func, slow / typ / fast (ns)
     - +0.203 / +0.112 / +0.053
     - +0.184 / +0.146 / +0.089
   * - setup slack, shift, slow / typ / fast (ns)
     - +0.541 / +0.817 / +0.978
     - +9.279 / +10.559 / +11.291
   * - hold slack, shift, slow / typ / fast (ns)
     - +0.203 / +0.112 / +0.053
     - +0.184 / +0.146 / +0.089
   * - flat timing, func slow / fast, setup and hold (ns)
     -
     - +0.360 and +0.184 / +2.854 and +0.077
   * - flat timing, shift slow / fast, setup and hold (ns)
     -
     - +9.279 and +0.184 / +11.290 and +0.077
   * - handoff clock gap, slow / fast (limit 0.15 ns)
     -
     - 0.217 / 0.075 ns (0.140 / 0.049 ns)
   * - static IR drop, VDD / VSS
     - 0.146% / 0.094%
     - 0.137% / 0.137%
   * - power on the workload, typical corner
     - 23.7 mW
     - 164.4 mW with the tiles and SRAMs
   * - DRC and LVS
     - clean
     - clean, 60,263 instances compared
   * - ECO size (goals)
     -
     - 159 cells added (at most 228), 49 removed, 0 resized, 0 moved, 355 nets rerouted (at most 516)
   * - coverage, lines and branches
     - 100% and 100%
     - 100% (817) and 100% (435)
   * - mutants, all and control
     - 90% and 95%
     - 96.7% and 100%

The other own checks passed on ECO 1's top: scan shift through all eight
chains (chain 6 now 2,822 flops, 22,832 bits compared) and the four-state
reset check on the patched RTL. ``make handoff`` (21:21 to 21:26) passed
every check on ECO 1's top, ``HANDOFF GDS PASS`` with 406,327 fill shapes
and 13,592 instances linked in the read checks, and ``make
handoff-broken`` ended with ``HANDOFF BROKEN PASS: every check failed on
its changed input``. The manifest names commit 4ba3d53.

The commits after 4ba3d53 change documents, run records,
``runs/signoff.csv`` (the row of ``mbf_top_eco1`` that this run recorded),
``signoff/pending`` and a make target that draws the README's picture.
``.ci/run`` passed 9 of 9 steps on commit ed509d7 from a clean clone with an
empty HOME, in 18 minutes.
