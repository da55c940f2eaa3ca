Hand-off of both levels with checked views
==========================================

``make handoff`` of commit 7788f59 was run on a copy of a clean
``make signoff`` build of commit 57caab4, with an empty ``build/handoff``.
That build's layouts and sign-off figures are those of run record
make-signoff-4 (top setup +0.590 ns, hold +0.082 ns). Its top sign-off
ended in SIGNOFF FAIL, only on the goals check, since the die of
5.94 mm2 is over the new bar of 5.77 mm2. The work tree differed from the
commit only in the integration notes. The top's and tile's stage files
were given to make with ``-o``, because their content stamps hold the
absolute folder of the build that made them.

The run took 5 minutes 43 seconds on four threads a session and passed
every check. The GDS check was then given a count of the fill shapes, and
a second ``make handoff`` reran only that check, the figures and the
manifest. Every SPEF came from sign-off's own extraction, since both
levels' DEFs matched sign-off's.

.. code-block:: text

   HANDOFF GDS PASS: top cell mbf_top, 3083.040 x 1927.230 um, 36 layers, hardened cells mbf_tile RM_IHPSG13_2P_256x32_c2_bm_bist merged, 0 fill shapes
   HANDOFF LEF PASS: 388 signal pins as in the DEF, 6 timing views and the netlist, 86 supply shapes on TopMetal1, obstructions on Metal1 Metal2 Metal3 Metal4 Metal5, nothing on TopMetal2
   PIN ORDER PASS: 194 pins west, 66 pins east, 128 pins north, 0 pins south, 2 orders as in the DEF
   HANDOFF READ PASS: func slow_1p08V_125C, 13639 instances linked with the views of RM_IHPSG13_2P_256x32_c2_bm_bist, mbf_tile, 0 drivers unannotated and 2 endpoints unconstrained as listed, constraints read without the sign-off procedures
   HANDOFF TIMING PASS: mbf_top func slow_1p08V_125C, 754 figures of 378 ports within 0.025 ns of flat timing, largest -0.0212 ns (s_axi_arvalid hold)
   HANDOFF TIMING PASS: mbf_tile func slow_1p08V_125C, 448 figures of 224 ports within 0.025 ns of flat timing, largest -0.0012 ns (feed_data[30] setup)

The other corners and shift mode passed alike. The plain SDC files, read
with the hand-off's netlist, views and SPEF and without the sign-off
command, give sign-off's worst slack back (+0.590 ns setup at the slow
corner and +0.082 ns hold at the fast corner in functional mode, +7.488 ns
and +0.082 ns in shift mode).

What the checks found
---------------------

The views of the previous hand-off had three faults, which the new
comparison with flat timing showed.

.. list-table::
   :header-rows: 1

   * - fault
     - seen as
     - fix
   * - the functional case analysis on ``scan_en`` removed all of its arcs,
       at both levels
     - flat timing gives ``scan_en`` a setup slack of -3.33 ns at 7.5 ns
       (slow corner, ideal input), the old view none
     - ``scan_en`` is left free in the sessions that write the views
   * - the views were written with the OCV derates of the constraints
     - a view written again without them differs in every arc, for example
       the minimum period of ``aclk`` (5.72 against 5.43 ns)
     - the derates are left out, and the chip applies its own
   * - the top's views used the tile's layout views, which come from the
       layout tool's extraction
     - ``scan_out`` 64 to 88 ps earlier than flat timing at the slow corner
     - the tile's views are written again from sign-off's tile parasitics
       and used for the top's

The ``scan_out`` and ``scan_en`` figures come from sessions run by hand on
the same build before the fix. After it the largest difference at the top
is 21 ps, the hold slack at ``s_axi_arvalid`` at the slow corner, where the
view is 21 ps lower than flat timing. Its cause was not looked into, and
the 25 ps tolerance leaves little room for it.

Each check was then seen to fail on a changed input by
``make handoff-broken``, which passed.

.. code-block:: text

   HANDOFF GDS FAIL: top cells ['mbf_tile'], expected mbf_top alone
   fault: obstruction on TopMetal2, above the top's layers
   fault: mbf_top_func_slow_1p08V_125C.lib has no pin afe_valid
   PIN ORDER FAIL: pin afe_data[5] (19.640 0.000 20.360 0.200 um) is on south edge, not the west edge
   PIN ORDER FAIL: pin s_axi_awvalid (29.900 0.000 30.100 0.720 um) is on south edge, not the north edge
   PIN ORDER FAIL: build/handoff/work/broken/ser_pins.csv: row {'order': '2', 'pin': 'ser_data[2]', ...} against the DEF's {'order': '1', 'pin': 'ser_data[1]', ...}
   PIN ORDER FAIL: build/handoff/work/broken/missing.def: No such file or directory
   fault: driver aclk has loads and no parasitics
   fault: constraints/mbf_top_func.sdc: source /opt/signoff/sdc.tcl
   HANDOFF TIMING FAIL: mbf_top func slow_1p08V_125C, 753 faults
   fault: scan_en has no setup arc in the view
   HANDOFF BROKEN PASS: every check failed on its changed input

Not checked
-----------

Metal density and fill, which the layout doesn't have yet. The tile's plain
SDC files are written and read by no check. The views' minimum period and
pulse width arcs are not compared with flat timing. Peak supply current was
not analysed.
