Synchronized reset assertion
============================

A second reading of the plan found that an asynchronous reset assertion
could corrupt a transfer between the two clock domains. With a write in the
slave's handoff registers and its toggle about to be taken by the core,
``aresetn`` falling just before that ``clk`` edge cleared the handoff
registers at slightly different times, so the core could take a partly
cleared request or go metastable. A lone core reset did the same to the
responses entering the slave, and every output fell at an arbitrary point
in its cycle. RTL simulation clears all bits at once and static timing does
not time an asynchronous assertion, so no earlier run could show it.

We now synchronize both resets on ``aclk`` for assertion and release (commit
f458640). The core reset uses ``aclk`` as well, because its edges are also
``clk`` edges, so both domains see a reset change on the same edge and each
side can read the other side's synchronized reset as an ordinary timed
path. That removed two of the four synchronizers. The slave, the core's
response registers and the serializer outputs clear synchronously, so their
reset is part of a timed data path, and the readies and valids are gated by
the synchronized resets so that they drop on the assertion edge. The cost
is two ``aclk`` cycles of assertion delay and a minimum pulse of two
``aclk`` cycles.

The bench was changed to the new specification (commits 28e18a0 and
312d04b): it models both synchronizers, checks every output from the
assertion and release edges, sweeps each reset at random pin phases over
every ``clk`` cycle around a pending handoff with a read-back of every
register, and asserts in every run that no output changes between clock
edges. Built on the previous RTL (commit 3691e9e), that assertion fails in
``+test=reset_core`` at cycle 3905, where the asynchronous clear dropped
``ser_valid`` 3.75 ns after a ``clk`` edge, in the middle of a group beat.

Only the top changed. The tile's RTL is the same, and its constraints
changed in a comment only.

.. code-block:: text

   PASS  slack        45 of 45 items passed
   PASS  crossings    4 of 4 items passed
           note: declared related, and left to timing where the SDC times them together: clk, aclk
   PASS  bench        13 of 13 items passed
   PASS  mutants      2 of 2 items passed
           note: survivor 3 (all): rtl/mbf_tile.sv:105: beam[2].u_tile.start_input is never reset

The worst setup path of the top is now the core reset from its synchronizer
on ``aclk`` into the synchronous clear of the response data register, with
+0.690 ns at the slow corner. The recovery checks of the asynchronously
cleared registers have +2.15 ns or more. The stitcher's synchronizer test
had looked for a first stage fed by a tie cell, and found neither new pair
until it was taught a first stage fed by a port. It now stops unless it
finds both pairs.

.. list-table::
   :header-rows: 1

   * - figure
     - floorplan-3 (asynchronous assertion)
     - this run
   * - top's own cells, synthesis
     - 4,609
     - 4,688
   * - top placed cells, routed
     - 13,327
     - 13,582
   * - top utilization
     - 48.1%
     - 48.2%
   * - top sign-off setup slack, slow corner
     - +1.171 ns
     - +0.690 ns
   * - top sign-off hold slack, fast corner
     - +0.034 ns
     - +0.082 ns
   * - top shift-mode setup slack, slow corner
     - +9.369 ns
     - +7.487 ns
   * - flat timing, func, setup and hold
     - +0.497 ns, +0.034 ns
     - +0.497 ns, +0.034 ns
   * - mutants caught, all and control
     - 28 of 30, 19 of 20
     - 29 of 30, 20 of 20
   * - coverage, lines and branches
     - 99.7%
     - 100%

The figures of this run come from a sign-off of the top with 18 checks
(``--only``, no bench, DRC or LVS) on commit 9f42886, and the bench,
coverage and mutant figures from a run of those three checks on commit
312d04b. The whole ``make signoff`` that follows is run record
make-signoff-3. The flat figures are set inside the tile, which did not
change.
