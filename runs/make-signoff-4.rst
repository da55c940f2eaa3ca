make signoff after the handoff balance fix
==========================================

``make signoff`` was run in a fresh clone of commit 1b7464f, with an empty
``build/``, while CI ran beside it for its first 18 minutes. It took 62 minutes. This is the
first clean run with both resets synchronized for assertion and release
(run record reset-sync-1), with the top's recorded figures in
``runs/signoff.csv`` and with ``aclk``'s tree balanced against the real
handoff registers (run record make-signoff-3). Both levels passed.

.. code-block:: text

   SIGNOFF PASS mbf_tile: 28 passed; not applicable: frozen, macros, rebuilt, levels, goals, faults
   SIGNOFF PASS mbf_top: 31 passed; not applicable: frozen, rebuilt, faults
     utilization 48.2% is under the target 53% (floor 52%)
   SCAN PASS: 8 chains of 504 504 505 504 504 505 504 505 flops traced and shifted; SCAN PASS 8 chains, 4173 bits compared
   SCAN PASS: 8 chains of 2797 2797 2802 2797 2797 2802 2797 2802 flops traced and shifted; SCAN PASS 8 chains, 22569 bits compared
   FLAT func slow_1p08V_125C: setup WNS 0.497 ns TNS 0.000 ns, hold WNS 0.224 ns TNS 0.000 ns, 0 unannotated drivers
   FLAT func fast_1p32V_m40C: setup WNS 2.784 ns TNS 0.000 ns, hold WNS 0.082 ns TNS 0.000 ns, 0 unannotated drivers
   FLAT shift slow_1p08V_125C: setup WNS 7.488 ns TNS 0.000 ns, hold WNS 0.224 ns TNS 0.000 ns, 0 unannotated drivers
   FLAT shift fast_1p32V_m40C: setup WNS 10.753 ns TNS 0.000 ns, hold WNS 0.082 ns TNS 0.000 ns, 0 unannotated drivers
   XCHECK PASS: control outputs known after both resets
   8 passed, 1 failed

The one failed own step is the top's utilization, which stays in
``signoff/pending``. The record check passed at both levels, so the
rebuilt layouts gave the figures recorded from the working build. Metal
density was not checked by either run.

.. list-table::
   :header-rows: 1

   * - figure
     - make-signoff-2 (asynchronous assertion)
     - this run
   * - top sign-off setup slack, slow corner
     - +1.171 ns
     - +0.590 ns
   * - top sign-off hold slack, fast corner
     - +0.034 ns
     - +0.082 ns
   * - top shift-mode setup slack, slow corner
     - +9.369 ns
     - +7.488 ns
   * - handoff clock gap in flat timing, slow and fast
     - within 0.08 ns
     - +0.115 ns, +0.077 ns
   * - top placed cells
     - 13,327
     - 13,626
   * - top power on the workload
     - 162.4 mW
     - 163.2 mW
   * - top static drop
     - 0.136%
     - 0.136%
   * - whole run
     - 68 minutes
     - 62 minutes

``make handoff`` on the same build took 22 seconds, read the sign-off
run's parasitics for every corner and passed its own checks of the
abstract and the timing views. CI (``.ci/run``) passed 7 of 7 steps on the
same commit in 18 minutes.
