Clean make signoff on a new machine
===================================

Release 1.6's build was repeated on a machine that had none of the earlier
builds, to show that the committed files alone rebuild every result.

First try
---------

``make signoff SIGNOFF_ARGS=--record`` from a clean clone of d5a7022
(release 1.6 with documents and run records after it) stopped one step in
its first second:

.. code-block:: text

   == signoff-tile6-150 (failed, 1 s)
   mv: cannot stat 'build/derivative/stamps/src.new': No such file or directory

``SIGNOFF_KEEP``, the ``-o`` options that hold the three patched copies as
made before the streams start, was expanded before ``eco.mk``,
``derivative.mk`` and ``grade.mk`` set the build folders, so each step was
given ``-o /design.json`` three times. The derivative's and the grade's
streams then both checked the derivative's source stamp in the same second;
one moved ``src.new`` into place and the other's ``mv`` found nothing.
Release 1.6's run had not met the race. The run was stopped.

Commit ef7ab1d expands ``SIGNOFF_KEEP`` where it is used, and writes every
stamp under a temporary name of its own shell's (``$@.new.$$``), so two
makes that reach one stamp never share a file. ``make -n`` of a step's
result then shows ``-o build/eco/design.json -o build/derivative/design.json
-o build/grade/design.json``, and ``make -n`` of the grade tile's sign-off
with those options reaches no source stamp.

Run 1: clean clone, no locked limits beside it
----------------------------------------------

``make signoff SIGNOFF_ARGS=--record`` from a clean clone of ef7ab1d, with
an empty HOME and no ``../shared`` beside it (as CI sees the checkout), ran
from 00:07 to 01:28 (81 minutes). Without the locked limits the lock check
is not applicable, so each run counts one check fewer than release-1.6.

.. code-block:: text

   SIGNOFF PASS mbf_tile: 27 passed; not applicable: lock, frozen, macros, rebuilt, levels, faults, record
   SIGNOFF PASS mbf_tile6: 27 passed; not applicable: lock, frozen, macros, rebuilt, levels, faults, record
   SIGNOFF PASS mbf_tile6_150: 27 passed; not applicable: lock, frozen, macros, rebuilt, levels, faults, record
   SIGNOFF PASS mbf_top: 29 passed; not applicable: lock, frozen, rebuilt, faults, record
   SIGNOFF PASS mbf_top6: 29 passed; not applicable: lock, frozen, rebuilt, faults, record
   SIGNOFF PASS mbf_top6_150: 29 passed; not applicable: lock, frozen, rebuilt, faults, record
   SIGNOFF PASS mbf_top_eco1: 30 passed; not applicable: lock, rebuilt, faults, record
   SIGNOFF PASS mbf_top_eco2: 30 passed; not applicable: lock, rebuilt, faults, record
   38 passed, 0 failed        (make signoff's steps)

The five-beam block's stream took the whole 81 minutes, the derivative's
42 and the grade's 43. ``--record`` wrote ``runs/signoff.csv`` again, and
the file came out the same as the committed one, line for line: every
recorded figure of all eight configurations (slacks to the picosecond,
power, cell area, wire length, endpoint counts, bench figures) is release
1.6's. The own checks gave release-1.6's lines: floorplan targets with 0
faults on all seven routed levels, scan shift through every chain (8
chains of 504 and 505 flops in each tile, 2,800 to 2,806 through the
five-beam block, 2,800 to 2,822 through ECO 2, 3,315 to 3,322 through both
six-beam tops), flat timing of all five tops, the four-state reset checks,
the FIRINGS wrap with its broken copy, ECO 2's recovery check with its
broken run and the ECO comparisons.

``make handoff`` and then ``make handoff-broken`` (each with the three
``-o`` options) ran on that build from 01:30 to 01:48 and passed for all
three blocks: GDS, LEF, read, pin order and timing checks, and each check
failing on its changed input and on a copy that keeps a module name. The
grade's and the derivative's hand-off figures that the integration notes
give (budget slack of the AFE, AXI and scan interfaces, clock arrival)
came out the same.

An early run on ``mbf_tile6``'s global placement in this build
(``signoff run signoff/mbf_tile6.toml --early
build/mbf_tile6/4_global_place.def``) judged the same three checks as CI's
early run on its synthesized netlist (exceptions, constrained, sdc) and
passed; it gave placement as not applicable, since an early run judges
only taps and this kit needs none.

``.ci/run`` on a clean clone of 7fe963d, with an empty HOME, passed 26 of
26 steps from 01:20 to 01:29 (9 minutes), beside the last of run 1.

Run 2: clean clone with the locked limits beside it
---------------------------------------------------

``make signoff SIGNOFF_ARGS=--record`` from a clean clone of 7fe963d (ef7ab1d
and the interface specification's text), with the locked limits beside it
as in release-1.6, ran from 01:49 to 03:46 (117 minutes; the five-beam
block's stream 117, the derivative's 58 and the grade's 60; its sign-off
runs took about 40% longer than run 1's, whose last hour ran alone). Each
run now also passed the lock check, so the counts are release-1.6's:

.. code-block:: text

   SIGNOFF PASS mbf_tile: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record
   SIGNOFF PASS mbf_tile6: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record
   SIGNOFF PASS mbf_tile6_150: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record
   SIGNOFF PASS mbf_top: 30 passed; not applicable: frozen, rebuilt, faults, record
   SIGNOFF PASS mbf_top6: 30 passed; not applicable: frozen, rebuilt, faults, record
   SIGNOFF PASS mbf_top6_150: 30 passed; not applicable: frozen, rebuilt, faults, record
   SIGNOFF PASS mbf_top_eco1: 31 passed; not applicable: rebuilt, faults, record
   SIGNOFF PASS mbf_top_eco2: 31 passed; not applicable: rebuilt, faults, record
   38 passed, 0 failed        (make signoff's steps)

``runs/signoff.csv`` came out the same as the committed one again, and
the final DEF and netlist of all eight levels (the three tiles, release
1.1's top, ECO 1, ECO 2, ``mbf_top6`` and ``mbf_top6_150``) are the same
byte for byte in both runs' builds (``cmp``).
``signoff run --release`` was not run on either build, and the DEF, netlist
and GDS files were not compared byte for byte with release 1.6's, whose
builds were not on this machine; the recorded figures are the comparison.
