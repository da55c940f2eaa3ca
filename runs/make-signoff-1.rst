make signoff from a clean checkout
==================================

``make signoff`` was run once in a fresh clone of commit 5055eab, with an
empty ``build/``, six threads for the sign-off runs, on a machine shared
with other runs. It built the tile from its RTL to GDS and views, ran the
tile's whole sign-off, built the top to GDS, ran the top's whole sign-off,
and then the project's own checks. It started at 02:26 and ended at 03:25:
the tile's layout and sign-off took 19 minutes, the top's layout and
sign-off 34 minutes, and the own checks 6 minutes.

.. code-block:: text

   SIGNOFF PASS mbf_tile: 28 passed; not applicable: frozen, macros, rebuilt, levels, goals, faults
   SIGNOFF PASS mbf_top: 31 passed; not applicable: frozen, rebuilt, faults
   SCAN PASS: 8 chains of 504 504 505 504 504 505 504 505 flops traced and shifted; SCAN PASS 8 chains, 4173 bits compared
   SCAN PASS: 8 chains of 2797 2798 2802 2798 2797 2803 2797 2803 flops traced and shifted; SCAN PASS 8 chains, 22581 bits compared
   FLAT func slow_1p08V_125C: setup WNS 0.565 ns TNS 0.000 ns, hold WNS 0.232 ns TNS 0.000 ns, 0 unannotated drivers
   FLAT func fast_1p32V_m40C: setup WNS 2.989 ns TNS 0.000 ns, hold WNS 0.081 ns TNS 0.000 ns, 0 unannotated drivers
   FLAT shift slow_1p08V_125C: setup WNS 9.843 ns TNS 0.000 ns, hold WNS 0.232 ns TNS 0.000 ns, 0 unannotated drivers
   FLAT shift fast_1p32V_m40C: setup WNS 11.503 ns TNS 0.000 ns, hold WNS 0.081 ns TNS 0.000 ns, 0 unannotated drivers
     utilization 51.9% is under the target 58% (floor 57%)
     utilization 45.3% is under the target 53% (floor 52%)
   7 passed, 2 failed

Both levels signed off, and the figures of the two sign-off runs equal
those recorded in ``runs/signoff.csv`` from the runs of tile-signoff-2 and
top-route-1 (the record check passed at both levels). The clock skew check
passed at every mode and corner within 0.15 ns. The two failed steps are the
utilization targets of the floorplan check, which stand in
``signoff/pending``: the tile's core was sized for a growth that the routed
tile did not reach, and the top's die is set by three tiles across.
