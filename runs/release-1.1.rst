Release 1.1
===========

Release 1.1 is commit 081c948. It changes release 1.0's design only by
assertions on the tiles' configuration ports (review row G7), which
synthesis drops, and its sign-off only in configuration: the kit's density
rules are left to the chip at both levels, and the tile's port budgets
bind in the order that the sign-off command reads them. The testbench
gained the reads run (review row P5) and the AXI-reset sweep over a STEER
read's whole path.

``make signoff SIGNOFF_ARGS=--record`` ran from a clean clone of 081c948
with the locked limits beside it, from 19:48 to 20:39 (51 minutes). The
release runs (``signoff run ... --release``, three threads each) ran on the
same build beside it, from the start of the top's sign-off, and
``make handoff`` and ``make handoff-broken`` followed on that build.

.. code-block:: text

   SIGNOFF PASS mbf_tile: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record
   SIGNOFF PASS mbf_top: 30 passed; not applicable: frozen, rebuilt, faults, record
   9 passed, 0 failed        (make signoff's steps)
   SIGNOFF PASS mbf_tile: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults     (--release, 20:04 to 20:34)
   SIGNOFF PASS mbf_top: 31 passed; not applicable: frozen, rebuilt, faults                      (--release, 20:04 to 20:38)

The synthesized netlists, routed netlists and DEFs of both levels are the
same as release 1.0's (make-signoff-5) byte for byte, comments aside, so
every layout figure is that run's. The top's synthesized netlist of this
run was also proved equal to release 1.0's, register by register, by the
equivalence tool in strict mode (2,345 stores and 115 outputs, the tiles
and SRAMs compared at their pins), so the assertions left no cell behind.
Without density rules the drc of both levels is clean, and LVS is clean.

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
   * - setup slack, shift, slow / typ / fast (ns)
     - +0.541 / +0.817 / +0.978
     - +9.337 / +10.592 / +11.310
   * - hold slack, shift, slow / typ / fast (ns)
     - +0.203 / +0.112 / +0.053
     - +0.203 / +0.146 / +0.089
   * - static IR drop, VDD / VSS
     - 0.146% / 0.094%
     - 0.137% / 0.137%
   * - power on the workload, typical corner
     - 23.7 mW
     - 164.3 mW with the tiles and SRAMs
   * - coverage, lines and branches
     - 100% (439) and 100% (316)
     - 100% (810) and 100% (432)
   * - mutants, all and control
     - 90% and 95%
     - 96.7% and 100%

The tile's shift-mode setup figure is the worst of its register paths; the
shift clock's own period leaves +32.996 ns on them. The own checks all
passed:

.. code-block:: text

   PASS tile floorplan: 0 faults in build/mbf_tile/final.def      (utilization 57.93%, chains 504/505)
   PASS top floorplan: 0 faults in build/mbf_top/final.def        (utilization 53.47%, widest channel 39.84 um)
   SCAN PASS: 8 chains of 504 505 504 505 505 504 505 505 flops traced and shifted; SCAN PASS 8 chains, 4171 bits compared
   SCAN PASS: 8 chains of 2800 2806 2801 2806 2806 2801 2806 2806 flops traced and shifted; SCAN PASS 8 chains, 22592 bits compared
   FLAT func slow_1p08V_125C: setup WNS 0.348 ns TNS 0.000 ns, hold WNS 0.203 ns TNS 0.000 ns, 0 unannotated drivers
   FLAT func fast_1p32V_m40C: setup WNS 2.858 ns TNS 0.000 ns, hold WNS 0.077 ns TNS 0.000 ns, 0 unannotated drivers
   FLAT shift slow_1p08V_125C: setup WNS 9.337 ns TNS 0.000 ns, hold WNS 0.203 ns TNS 0.000 ns, 0 unannotated drivers
   FLAT shift fast_1p32V_m40C: setup WNS 11.310 ns TNS 0.000 ns, hold WNS 0.077 ns TNS 0.000 ns, 0 unannotated drivers
   handoff clock gap +0.140 ns slow, +0.049 ns fast (limit 0.15)
   XCHECK PASS: control outputs known after both resets

Surviving mutants: ``start_input`` never reset at the top, and
``odd_real``, lane 2's ``valid_stage``, lane 0's accumulator entry 3 never
reset and ``accumulate_even`` stuck at 1 in its clock enable at the tile,
as in release 1.0. The testbench notes give the reason no port shows each.

A first clean run of the same changes, on commit dafc5c1, failed at the
tile: its gate-level runs start the top's RTL, which the tile's bench
wraps around the tile's netlist, from random register contents, and the
new assertions fired before the first core reset (``cfg_write and cfg_read
high together`` in all 20 runs). Commit 081c948 starts the checks with the
first core reset, and the tile's gate simulation passed 18 of 18 on the
release 1.0 netlists before this run was started.

``make handoff`` (20:39 to 20:45) built the hand-off views of release 1.1
from this build, and every check passed; ``make handoff-broken`` then ended
with ``HANDOFF BROKEN PASS: every check failed on its changed input``. The
manifest names commit 081c948.

.. code-block:: text

   HANDOFF GDS PASS: top cell mbf_top, 3034.080 x 1896.630 um, 42 layers, hardened cells mbf_tile RM_IHPSG13_2P_256x32_c2_bm_bist merged, 406506 fill shapes
   HANDOFF LEF PASS: 388 signal pins as in the DEF, 6 timing views and the netlist, 88 supply shapes on TopMetal1, obstructions on Metal1 Metal2 Metal3 Metal4 Metal5, nothing on TopMetal2
   HANDOFF TIMING PASS: mbf_top func fast_1p32V_m40C, 754 figures of 378 ports within 0.025 ns of flat timing, largest -0.0058 ns (scan_out[0] earliest)
   PIN ORDER PASS: 194 pins west, 66 pins east, 128 pins north, 0 pins south, 2 orders as in the DEF

The read and timing checks passed in both modes at all three corners.
