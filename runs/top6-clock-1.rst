Six-tile top: clock trees
=========================

The derivative's top builds its trees with the shipped top's clock tree
stage and settings (``flow/top/clock_tree.tcl``): clk balanced to the six
``mbf_tile6`` views, whose insertion delay the tree builder counts at each
tile's clock pin, and aclk brought to clk's latency at the aclk to clk
handoff by delay buffers in front of its tree. Nothing in the stage
changed for six tiles; the figures below are from the floorplan of run
record top6-floorplan-1, run 10, with the area recovery of run record
top6-route-1.

The tree builder's own report (slow corner, before the routes):

.. code-block:: text

   [INFO CTS-0018]     Created 665 clock buffers.
   [INFO CTS-0901]  Latency 1300.0 - 2925.6 ps, skew 1625.6 ps, largest slew at a register 97.4 ps, wire 88495 um
   [INFO CTS-0901]  Latency 1268.1 - 1341.2 ps, skew 73.1 ps, largest slew at a register 67.7 ps, wire 6875 um
   aclk delay: 0 buffers, handoff gap +1.424 ns slow, +0.677 ns fast
   aclk delay: +15 buffers of 0.095 ns slow and 0.040 ns fast, to 16
   aclk handoff gap -0.077 ns slow, +0.030 ns fast

The clk figure spans the tiles' clock pins, which enter 1.3 ns early to
meet their own trees' 1.53 ns, so its skew is no figure of the top's
registers. The detailed-route stage sets the aclk delay and each tile's
clock pin delay again on extracted wires, and ends at an aclk handoff gap
of -0.058 ns (slow) and -0.011 ns (fast), and tile clock gaps between
-0.027 and +0.071 ns.

Mean clock arrival by group in the final stage's report (slow corner), with
the shipped top's from the same report of release 1.4's build of release
1.1's top:

.. list-table::
   :header-rows: 1

   * - group
     - mbf_top6
     - mbf_top (five tiles)
   * - registers launching into the tiles
     - 2.664 ns (279)
     - 2.497 ns (276)
   * - registers capturing from the tiles
     - 2.695 ns (199)
     - 2.458 ns (166)
   * - the tiles' port registers, by their views
     - 2.630 ns
     - 2.472 ns
   * - clk side of the handoff
     - 2.706 ns (78)
     - 2.504 ns (78)
   * - aclk side of the handoff
     - 2.738 ns (83)
     - 2.436 ns (83)

The derivative's tree is about 0.2 ns later everywhere, since its die is
206 um wider and 129 um taller, and its groups lie closer together.

Flat timing of the two sign-off netlists and parasitics measures the
handoff gap at +0.042 ns (slow) and +0.048 ns (fast) in both modes,
against the 0.15 ns limit and the shipped block's 0.139 ns, and every
tile's registers within 0.057 ns of the top registers that face them
(run record top6-closure-1).
