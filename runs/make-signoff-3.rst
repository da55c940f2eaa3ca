make signoff after the reset change
===================================

``make signoff`` was run in a fresh clone of commit 28328b9, the first with
both resets synchronized for assertion and release (run record
reset-sync-1), with an empty ``build/``. It took 60 minutes. The tile
passed, and the top failed one check, which had nothing to compare with.

.. code-block:: text

   SIGNOFF PASS mbf_tile: 28 passed; not applicable: frozen, macros, rebuilt, levels, goals, faults
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for mbf_top: run once with --record, and commit it
   SIGNOFF FAIL mbf_top (not signed off): 30 passed; failed: record; not applicable: frozen, rebuilt, faults
   FLAT shift slow_1p08V_125C: setup WNS 7.487 ns TNS 0.000 ns, hold WNS 0.232 ns TNS 0.000 ns, 0 unannotated drivers
   CLOCK SKEW FAIL: shift slow_1p08V_125C, limit 0.15 ns: handoff: clk registers +0.210 ns from the aclk ones
   6 passed, 3 failed

The top's rows had been taken out of ``runs/signoff.csv`` because the new
netlist moved its slack, in the belief that the next whole run would write
them. This version of the sign-off command writes them only when it is run
with ``--record``. We ran it so on the same build, for the checks that give
figures, and committed the rows (commit b90fdcb).

The flat timing run failed its clock check in shift mode at the slow
corner. The handoff's ``clk`` registers were 0.210 ns behind the ``aclk``
ones, against 0.15 ns. In functional mode the same check passed at
+0.132 ns, but only because its ``clk`` group held 2,128 registers. The
core reset's synchronizer now runs on ``aclk`` and reaches every ``clk``
register through its reset pin or synchronous clear, so both the check and
the layout flow, which balances ``aclk``'s tree against the same group,
took the whole core for the handoff. In shift mode the synchronizer is
bypassed and only the 77 registers of the real handoff remain, which
showed the gap. Sign-off slack was positive throughout (+0.082 ns hold at
the fast corner), since the gap only moves margin between the two
directions of the handoff.

Both now leave out an ``aclk`` register that drives a reset pin. With that,
the flow's own estimate of the gap after routing went from +0.010 ns to
-0.028 ns at the slow corner, now measured on the real handoff. The other
failed step is the top's utilization, which stays in ``signoff/pending``.
