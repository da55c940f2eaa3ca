Release 1.6
===========

Release 1.6 is commit a04550d: release 1.5 as it was (the five-beam
block's levels and the six-beam derivative) and the derivative's 150 MHz
grade (``mbf_tile6_150``, ``mbf_top6_150``). ``make signoff
SIGNOFF_ARGS=--record`` ran from a clean clone of a04550d with the locked
limits beside it, from 14:43 to 17:52 (189 minutes),
in three streams side by side: the five-beam block (the tile, release
1.1's top, ECO 1, ECO 2 and their own checks), the derivative and the
grade (each tile and top, their own checks and the four-state reset
check). The release runs (``--release``, four threads each) ran on the
same build once each level's stream had signed it off, at most three at a
time beside the streams. The five-beam block's stream took all 189 minutes; the
derivative's steps took 103 minutes and the grade's 106. ``make handoff`` and ``make handoff-broken``
followed, for all three blocks.

.. code-block:: text

   SIGNOFF PASS mbf_tile: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record
   SIGNOFF PASS mbf_top: 30 passed; not applicable: frozen, rebuilt, faults, record
   SIGNOFF PASS mbf_top_eco1: 31 passed; not applicable: rebuilt, faults, record
   FIRINGS WRAP PASS: the count went from 65,535 to 0 and on in a run of 18.0 s
   SIGNOFF PASS mbf_top_eco2: 31 passed; not applicable: rebuilt, faults, record
   RECOVERY CHECK PASS
   SIGNOFF PASS mbf_tile6: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record
   SIGNOFF PASS mbf_top6: 30 passed; not applicable: frozen, rebuilt, faults, record
   SIGNOFF PASS mbf_tile6_150: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record
   SIGNOFF PASS mbf_top6_150: 30 passed; not applicable: frozen, rebuilt, faults, record
   PASS tile floorplan: 0 faults in build/mbf_tile6_150/final.def
   PASS top floorplan: 0 faults in build/mbf_top6_150/final.def
   SCAN PASS: 8 chains of 3315 3321 3316 3321 3321 3316 3321 3322 flops traced and shifted; SCAN PASS 8 chains, 26727 bits compared
   FLAT TIMING PASS: func slow_1p08V_125C      (and func fast, shift slow, shift fast, for each top)
   XCHECK PASS: control outputs known after both resets
   38 passed, 0 failed        (make signoff's steps)
   SIGNOFF PASS mbf_tile: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults           (--release, 15:20 to 15:42)
   SIGNOFF PASS mbf_tile6: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults          (--release, 15:42 to 16:16)
   SIGNOFF PASS mbf_tile6_150: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults      (--release, 16:05 to 16:35)
   SIGNOFF PASS mbf_top6: 31 passed; not applicable: frozen, rebuilt, faults                           (--release, 16:16 to 16:53)
   SIGNOFF PASS mbf_top6_150: 31 passed; not applicable: frozen, rebuilt, faults                       (--release, 16:35 to 17:10)
   SIGNOFF PASS mbf_top_eco2: 32 passed; not applicable: rebuilt, faults                               (--release, 17:43 to 18:14)

All three blocks are signed off: the sign-off command passes every
configuration and the release bars at the five-beam block's levels (the
tile and ECO 2), the derivative's and the grade's, and every own check
passes on release 1.1's top, ECO 2's top and the derivative's and the
grade's levels.

The released layouts came out as in release 1.5. The DEF files and
netlists of the tile, release 1.1's top, ECO 1, ECO 2, ``mbf_tile6`` and
``mbf_top6`` are the same byte for byte as those of release 1.5's commit
built on this machine (07f9ee6, and b69d297 with the same sources and
scripts), and the GDS files of the tile, release 1.1's top and both
derivative levels are the same once the dates in the library and cell
headers are blanked. The grade's DEF files, netlists and GDS are the same
as those of the development runs of run records grade-tile-1 and
grade-closure-1 (commit 0794ca6).

.. list-table::
   :header-rows: 1

   * - grade
     - mbf_tile6_150
     - mbf_top6_150
   * - die, aspect
     - 1,051.68 x 733.32 um (771,218 um2, goal at most 832,900)
     - 3,239.52 x 2,024.70 um (6,559,056 um2, goal at most 7,000,000), 1.600
   * - utilization (own check)
     - 58.26%
     - 52.78%, channels 39.84 um
   * - placed cells
     - 21,899
     - 14,138; 145,532 with the six tiles
   * - setup func slow / typ / fast
     - +0.428 / +0.769 / +0.951 ns
     - +0.066 / +1.837 / +2.279 ns
   * - hold func slow / typ / fast
     - +0.184 / +0.110 / +0.051 ns
     - +0.253 / +0.149 / +0.081 ns
   * - setup shift slow / typ / fast
     - +0.428 / +0.769 / +0.951 ns
     - +8.238 / +9.860 / +10.764 ns
   * - hold shift slow / typ / fast
     - +0.184 / +0.110 / +0.051 ns
     - +0.253 / +0.149 / +0.081 ns
   * - flat timing, func slow / fast (setup, hold)
     - 
     - +0.066, +0.253 / +2.275, +0.081 ns
   * - flat timing, shift slow / fast
     - 
     - +8.238, +0.253 / +10.764, +0.081 ns
   * - handoff clock gap (limit 0.15 ns)
     - 
     - 0.149 ns slow, 0.125 ns fast, in both modes
   * - static IR drop (limit 1.5%)
     - 0.162%
     - 0.176%
   * - power on the workload, typical
     - 26.86 mW
     - 213.41 mW: tiles 6 x 26.86, SRAMs 24.28, the top's own cells 27.99
   * - DRC, LVS
     - clean
     - clean
   * - bench
     - 6 beams, 24 sums per 16 cycles, latency 21 cycles, spread 0
     - the same
   * - coverage, mutants (control)
     - 100% lines and branches, 90% (95%)
     - 100% lines and branches, 96.7% (100%)

``make handoff`` wrote the three blocks' views, the five-beam block's from
ECO 2's top into ``build/handoff``, the derivative's into
``build/handoff6`` and the grade's, with its cells named ``mbf_top6_150``
and ``mbf_tile6_150``, into ``build/handoff6_150``, and every check passed
on all three:

.. code-block:: text

   HANDOFF GDS PASS: top cell mbf_top, 3034.080 x 1896.630 um, 42 layers, hardened cells mbf_tile RM_IHPSG13_2P_256x32_c2_bm_bist merged, 406124 fill shapes
   HANDOFF GDS PASS: top cell mbf_top, 3240.000 x 2025.330 um, 42 layers, hardened cells mbf_tile RM_IHPSG13_2P_256x32_c2_bm_bist merged, 455733 fill shapes
   HANDOFF GDS PASS: top cell mbf_top6_150, 3240.030 x 2025.330 um, 42 layers, hardened cells mbf_tile6_150 RM_IHPSG13_2P_256x32_c2_bm_bist merged, 453335 fill shapes
   HANDOFF LEF PASS: 388 signal pins as in the DEF, 6 timing views and the netlist, 82 supply shapes on TopMetal1, obstructions on Metal1 Metal2 Metal3 Metal4 Metal5, nothing on TopMetal2
   PIN ORDER PASS: 194 pins west, 66 pins east, 128 pins north, 0 pins south, 2 orders as in the DEF
   HANDOFF BROKEN PASS: every check failed on its changed input
   HANDOFF BROKEN NAMES PASS: every check failed on a copy that keeps a module name

The three hand-offs ran as three makes side by side, each with its level's
patched copies held as made (``-o``), after a first try with ``make -j 3
handoff`` stopped: two jobs of one make checked the grade tile's stamps at
once. ``make handoff-broken`` ran the same way, per block, and passed for
all three. The grade's ``FIGURES.txt`` is the development hand-off's line
for line (the integration notes give its figures); the five-beam block's
and the derivative's were not compared with release 1.5's, whose hand-off
folders were not on this machine.

The development runs that closed the grade are run records grade-tile-1,
grade-floorplan-1 and grade-closure-1; the hand-off's renaming is run
record handoff-names-1. ``.ci/run`` passed 26 of 26 steps on clean clones
of commits a113f07 (18 minutes) and 171677c (16 minutes), each beside a
sign-off run. Between a04550d and 171677c the hand-off's stamp of a
renamed copy changed form (its text is the same) beside documents and run
records; the commits after 171677c change documents and run records only.

