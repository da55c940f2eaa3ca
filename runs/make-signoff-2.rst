make signoff on the third floorplan
===================================

``make signoff`` was run again in a fresh clone of commit db29304, the
merge of the third floorplan, with an empty ``build/`` and seven threads
for the sign-off runs, while CI ran beside it for its first 20 minutes. It
started at 03:36 and ended at 04:44: the tile's layout and sign-off took
23 minutes, the top's 38, and the own checks 7.

.. code-block:: text

   SIGNOFF PASS mbf_tile: 28 passed; not applicable: frozen, macros, rebuilt, levels, goals, faults
   SIGNOFF PASS mbf_top: 31 passed; not applicable: frozen, rebuilt, faults
     utilization 48.1% is under the target 53% (floor 52%)
   SCAN PASS: 8 chains of 504 504 505 504 504 505 504 505 flops traced and shifted; SCAN PASS 8 chains, 4173 bits compared
   SCAN PASS: 8 chains of 2797 2798 2802 2798 2797 2803 2797 2803 flops traced and shifted; SCAN PASS 8 chains, 22581 bits compared
   FLAT func slow_1p08V_125C: setup WNS 0.497 ns TNS 0.000 ns, hold WNS 0.189 ns TNS 0.000 ns, 0 unannotated drivers
   FLAT func fast_1p32V_m40C: setup WNS 2.911 ns TNS 0.000 ns, hold WNS 0.034 ns TNS 0.000 ns, 0 unannotated drivers
   FLAT shift slow_1p08V_125C: setup WNS 9.369 ns TNS 0.000 ns, hold WNS 0.189 ns TNS 0.000 ns, 0 unannotated drivers
   FLAT shift fast_1p32V_m40C: setup WNS 11.395 ns TNS 0.000 ns, hold WNS 0.034 ns TNS 0.000 ns, 0 unannotated drivers
   8 passed, 1 failed

The rebuilt layouts gave the figures recorded from the runs of floorplan-3
(the record check passed at both levels), so the flow repeats from its
committed files. The tile's floorplan check now passes at 57.8%. The one
failed step is the top's utilization, which stands in ``signoff/pending``.
The clock skew check passed at every mode and corner within 0.15 ns. Metal
density was not checked by either run.
