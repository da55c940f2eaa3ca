Release 1.0
===========

Release 1.0 is commit dd3357e. Its clean ``make signoff`` is run record
make-signoff-5 (SIGNOFF PASS at the tile, SIGNOFF OPEN at the top on the
pending density rows, own checks 8 of 8). On the same build, with the
figures that run had recorded, both levels were run again with the release
bars (``signoff run ... --release``), and ``make handoff`` built and checked
the hand-off views.

.. code-block:: text

   SIGNOFF PASS mbf_tile: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
   SIGNOFF FAIL mbf_top (not signed off): 30 passed; failed: drc; not applicable: frozen, rebuilt, faults

A release allows nothing open, so the top's density rows fail it. They stand
in ``signoff/pending`` with their figures and causes. **The block is not
signed off.**

``make handoff`` ran for about 7 minutes after the sign-off and all its
checks passed:

.. code-block:: text

   HANDOFF GDS PASS: top cell mbf_top, 3034.080 x 1896.630 um, 42 layers, hardened cells mbf_tile RM_IHPSG13_2P_256x32_c2_bm_bist merged, 406506 fill shapes
   HANDOFF LEF PASS: 388 signal pins as in the DEF, 6 timing views and the netlist, 88 supply shapes on TopMetal1, obstructions on Metal1 Metal2 Metal3 Metal4 Metal5, ...
   HANDOFF READ PASS: func slow_1p08V_125C, 13482 instances linked with the views of RM_IHPSG13_2P_256x32_c2_bm_bist, mbf_tile, 0 drivers unannotated and 2 endpoints unconstrained
   HANDOFF TIMING PASS: mbf_top func slow_1p08V_125C, 754 figures of 378 ports within 0.025 ns of flat timing, largest +0.0063 ns (s_axi_arready latest)
   HANDOFF TIMING PASS: mbf_tile func slow_1p08V_125C, 396 figures of 198 ports within 0.025 ns of flat timing, largest +0.0017 ns (feed_beat[0] hold)
   PIN ORDER PASS: 194 pins west, 66 pins east, 128 pins north, 0 pins south, 2 orders as in the DEF

The read and timing checks passed in both modes at all three corners. The
GDS's bounding box is 0.48 x 0.63 um larger than the die, from shapes at
its edge. The manifest gives each file's size and SHA-256 with commit
dd3357e and notes one changed tracked file, ``runs/signoff.csv``, which the
sign-off runs had just recorded.

.. list-table::
   :header-rows: 1

   * - view
     - files
     - size
   * - GDS, tiles, SRAMs and fill merged
     - ``mbf_top.gds``
     - 69.7 MB
   * - LEF abstract
     - ``mbf_top.lef``
     - 240 kB
   * - gate netlists
     - ``mbf_top.v``, ``mbf_tile/mbf_tile.v``
     - 1.7 MB, 3.3 MB
   * - SPEF, sign-off's extraction, three corners
     - ``mbf_top_*.spef``, ``mbf_tile/mbf_tile_*.spef``
     - 15.7 MB, 24.8 MB each
   * - Liberty, func and shift, three corners
     - ``mbf_top_{func,shift}_*.lib``, ``mbf_tile/...``
     - 1.32 to 1.36 MB, 0.68 MB each
   * - plain SDC, func and shift, three corners
     - ``mbf_top_{func,shift}_*.sdc``, ``mbf_tile/...``
     - about 170 kB, about 97 kB each
   * - pin orders
     - ``afe_pins.csv``, ``ser_pins.csv``
     - 7.4 kB, 2.7 kB
   * - tile GDS and LEF
     - ``mbf_tile/mbf_tile.gds``, ``mbf_tile/mbf_tile.lef``
     - 28.1 MB, 77 kB

``make handoff-broken``, which changes each check's input so that it must
fail, ended with ``HANDOFF BROKEN PASS: every check failed on its changed input``
on the same build.

The commits after dd3357e change only the testbench (scan-mode resets that
catch the surviving mutant of the core reset bypass, the two examples of the
first cycle after a core reset, exact ``STATUS`` edges), its notes, the
documents and the run records. Their bench, coverage and mutants at both
levels were run by ``.ci/run`` from a clean clone of commit 1dc7b7b with an
empty HOME, which passed 7 of 7 steps in 19 minutes, not by this release.
