Hand-off copies under cell names of their own
==============================================

The hand-off can now name its cells apart from the RTL's modules
(``HANDOFF_TOP_CELL``, ``HANDOFF_TILE_CELL``) and read its constraints from
another folder (``HANDOFF_CONSTRAINTS``). The layout and the views that the
sessions write in ``work/views`` keep the module names, and only the copies
in the hand-off folder are renamed. These runs checked three things: that
the default names still give the old hand-off byte for byte, that renamed
copies pass every check, and that each check fails on a copy that keeps a
module name.

The build was a copy of a complete build made in another checkout. Its
layout stamps hold that checkout's folder, so the first ``make handoff``
laid out the tile, release 1.1's top and the derivative's tile and top
again from their synthesized netlists. ECO 2's top could not be built,
because its recovery reads ECO 1's sign-off parasitics and no sign-off ran
on this build. The five-beam hand-off was therefore made from release 1.1's
top, with ``HANDOFF_LAYOUT=build/mbf_top HANDOFF_SIGNOFF_TOP=build/signoff/mbf_top``.
No sign-off run was present either, so every SPEF came from the platform's
extraction.

Default names
-------------

``make handoff`` of commit c953699 wrote ``build/handoff`` and
``build/handoff6`` from empty folders, and both were saved. The renaming
then ran from empty folders again, and once more at commit 4a1428a, where
only the copies and checks reran. Each file was compared with ``cmp``.

.. list-table::
   :header-rows: 1

   * - folder
     - files before
     - files after
     - the same byte for byte
     - different
   * - ``build/handoff``
     - 40
     - 40
     - 39
     - ``MANIFEST.txt``, commit line only
   * - ``build/handoff6``
     - 40
     - 40
     - 39
     - ``MANIFEST.txt``, commit line only

The 111 files of ``work`` other than logs and stamps also came out the
same. ``work/views`` is new and holds the 19 views that the sessions write
under the module names. ``make handoff-broken`` passed for both blocks,
with the new case of a pin moved in the abstract:

.. code-block:: text

   PIN ORDER FAIL: build/handoff/afe_pins.csv against macro mbf_top in build/handoff/work/broken/moved_pin.lef: afe_data[5] at Metal3 0.360 797.580, in the abstract at Metal3 0.360 0.100
   HANDOFF BROKEN PASS: every check failed on its changed input

Renamed copies
--------------

``make handoff6-renamed`` at commit 8db756d wrote the derivative's views
with the cells ``mbf_top6`` and ``mbf_tile6`` and the constraints of
``build/derivative/src/constraints``. The same recipe was then run with the
150 MHz grade's names ``mbf_top6_150`` and ``mbf_tile6_150`` into
``build/handoff6_150_trial``, on the derivative's layout, since the grade's
own layout was not in this build. Both passed every check with the same
figures as ``build/handoff6``:

.. code-block:: text

   HANDOFF GDS PASS: top cell mbf_top6_150, 3240.000 x 2025.330 um, 42 layers, hardened cells mbf_tile6_150 RM_IHPSG13_2P_256x32_c2_bm_bist merged, 455733 fill shapes
   HANDOFF READ PASS: func slow_1p08V_125C, 14404 instances linked with the views of RM_IHPSG13_2P_256x32_c2_bm_bist, mbf_tile6_150, 0 drivers unannotated and 2 endpoints unconstrained as listed, constraints read without the sign-off procedures
   HANDOFF TIMING PASS: mbf_top6_150 func slow_1p08V_125C, 754 figures of 378 ports within 0.025 ns of flat timing, largest -0.0073 ns (s_axi_awaddr[9] hold)
   HANDOFF TIMING PASS: mbf_tile6_150 func slow_1p08V_125C, 396 figures of 198 ports within 0.025 ns of flat timing, largest +0.0014 ns (scan_out[1] latest)

In both folders, the 37 text views are the same byte for byte as those of
``build/handoff6`` once the new names are put back. KLayout's layout
comparison, run by hand with the cell names mapped, found both GDS files
the same as ``build/handoff6``'s (260 and 58 cells). No file outside
``work`` names ``mbf_top`` or ``mbf_tile`` as a word of its own or as the
start of a name made from it.

At commit 4a1428a ``make handoff6-renamed`` stopped at the first renamed
Liberty view. The rename expressions were expanded into each copy's stamp
when the rule was made, and the parentheses of the Liberty expressions cut
the stamp call short. The default names give no expressions, so the
default run had not shown it. Commit 8db756d expands them when the recipe
runs.

Name cases
----------

``make handoff-broken`` ran the name cases in both renamed folders, and
each check failed as intended:

.. code-block:: text

   HANDOFF GDS FAIL: cells still named as the modules: mbf_tile, mbf_tile_DEF_FILL
   fault: build/handoff6_150_trial/work/broken_names/top.v still names mbf_tile
   PIN ORDER FAIL: build/handoff6_150_trial/work/views/mbf_top.lef: no macro mbf_top6_150
   fault: build/handoff6_150_trial/work/views/mbf_top_slow_1p08V_125C.spef still names mbf_tile, mbf_top
   fault: build/handoff6_150_trial/work/mbf_top_func_slow_1p08V_125C_read.sdc still names mbf_tile_func_slow_1p08V_125C, mbf_top
   fault: build/handoff6_150_trial/work/views/mbf_top_func_slow_1p08V_125C.lib still names mbf_top, mbf_top_func_slow_1p08V_125C
   HANDOFF BROKEN NAMES PASS: every check failed on a copy that keeps a module name
   HANDOFF BROKEN PASS: every check failed on its changed input

Not checked
-----------

Sign-off's own SPEF files go through the same rename step, but none was
present, so only the extracted ones were renamed in these runs. ECO 2's
top, which is what ships, was not handed off. A renamed GDS is written
again by KLayout with the dates of that run in its headers, so it is the
same as the layout's only cell by cell and not byte for byte. The grade's
own hand-off waits for its layout.
