Metal fill and the density check at both levels
================================================

Until this run neither GDS had metal fill, and no sign-off run had read the
kit's density rules. The final stage of each level now runs ``density_fill``
with the ihp-sg13g2 platform's fill rules (``fill.json``, read where the
platform is installed) after the filler cells and before the final
database, DEF and netlist are written. Fill that the rules put on a layer
that the level does not own is removed again, and the fill keeps 5 um
inside the outline, more than the widest spacing in the rules (4.9 um on
TopMetal1). Both sign-off configurations now set ``[decks] density = true``.

The tile fills Metal1 to Metal4, which its abstract blocks over the whole
outline. Metal5 is not the tile's alone. Its abstract shows only the grid's
Metal5 straps, and the routed top of make-signoff-4 has 644 signal wire
pieces on Metal5 over the tiles, up to 22.3 um in from their pin edge, so
tile fill there would short the top's wires. The tile's Metal5 in its GDS is
exactly its supply pin shapes, so the top fills Metal5 over the tiles, 1 um
clear of the straps, and TopMetal1 over the whole die. TopMetal2 is left
to the chip.

How the runs were made
----------------------

The build of make-signoff-4 was the start. The tile's final stage, its GDS
and its timing views ran again. The views changed, since the layout tool's
extraction sees the fill (38 of 225 pin capacitances rose by up to 0.3 fF,
``rst_n`` from 17.6 to 17.9 fF, and the delay tables moved by a few
picoseconds), so make rebuilt the top from its floorplan. Synthesis gave
the same netlist. A rebuild of the top with the old views on four threads
gave the old layout exactly (13,626 cells, +0.841 ns in the flow's own
timing), so the new top layout (13,407 cells) differs from the baseline
only through the tile's views. Sign-off then ran
``--only drc,lvs,slack,parasitics`` on each level with ``-j 4``
(``build/signoff/fill_tile`` and ``build/signoff/fill_top``), and
``--only routing`` in a run of its own.

The fill stage takes about 1 s at each level (``density_fill`` itself 0.16 s
at the tile and 0.28 s at the top). Streaming the GDS takes 5 s at the tile
and 8.5 s at the top, against 6.3 s without fill.

.. list-table:: Fill shapes of the final databases
   :header-rows: 1

   * - layer
     - tile shapes
     - tile, % of its die
     - top shapes
     - top, % of its die
   * - Metal1
     - 0
     - 0.0
     - 8,937
     - 1.5
   * - Metal2
     - 3,945
     - 5.1
     - 32,797
     - 5.5
   * - Metal3
     - 4,620
     - 6.0
     - 22,940
     - 3.9
   * - Metal4
     - 10,171
     - 13.2
     - 30,378
     - 5.1
   * - Metal5
     - not filled
     -
     - 196,884
     - 33.2
   * - TopMetal1
     - not filled
     -
     - 36,694
     - 30.9

No Metal1 fill fits in the rows. The rules ask for shapes of 2 x 5 um, 1 um
from any other metal, and the rails leave 3.34 um between them.

Density
-------

The global densities below are the density deck's, over each level's die.
The top's include the tiles and the SRAMs as drawn. Before is the GDS of
make-signoff-4, after is this run.

.. list-table::
   :header-rows: 1

   * - layer
     - global minimum
     - tile before
     - tile after
     - top before
     - top after
   * - Activ
     - 35%
     - 35.21%
     - 35.21%
     - 33.64%
     - 33.63%
   * - GatPoly
     - 15%
     - 22.79%
     - 22.79%
     - 22.54%
     - 22.55%
   * - Metal1
     - 35%
     - 28.08%
     - 28.08%
     - 26.45%
     - 27.95%
   * - Metal2
     - 35%
     - 9.01%
     - 14.13%
     - 11.95%
     - 20.79%
   * - Metal3
     - 35%
     - 12.79%
     - 18.78%
     - 16.41%
     - 24.15%
   * - Metal4
     - 35%
     - 12.79%
     - 25.98%
     - 15.55%
     - 29.24%
   * - Metal5
     - 35%
     - 5.11%
     - 5.11%
     - 11.36%
     - 44.51%
   * - TopMetal1
     - 25%
     - 0.00%
     - 0.00%
     - 10.66%
     - 41.54%
   * - TopMetal2
     - 25%
     - 0.00%
     - 0.00%
     - 0.00%
     - 0.00%

Each metal must also cover 25% of every 800 x 800 um window. At the top the
windows that miss it fell from 6, 27, 26, 27 and 26 on Metal1 to Metal5 to
0, 21, 19, 3 and 0. The worst window now has 13.4% of Metal2, 18.4% of
Metal3 and 24.7% of Metal4. The tile is 771 um tall, so the deck places no
window inside it and checks none there.

The kit's own metal filler (its KLayout fill macro, with squares of 1 and
3.5 um) was also tried on the tile's GDS, outside the flow. It covered less
than the platform's rules do, 3.4%, 2.1% and 5.8% of the die on Metal2 to
Metal4, so it was not taken up.

Slack
-----

Sign-off's setup and hold slack per corner in functional mode. Shift mode
gives the same hold figures within 1 ps. Its setup slack is the same as in
functional mode at the tile, and at the top it went from +7.488, +9.583 and
+10.753 ns to +7.873, +9.780 and +10.872 ns (slow, typical, fast).

.. list-table::
   :header-rows: 1

   * - level and corner
     - setup before
     - setup after
     - hold before
     - hold after
   * - tile, slow
     - +0.439 ns
     - +0.439 ns
     - +0.202 ns
     - +0.202 ns
   * - tile, typical
     - +0.775 ns
     - +0.775 ns
     - +0.120 ns
     - +0.120 ns
   * - tile, fast
     - +0.957 ns
     - +0.957 ns
     - +0.065 ns
     - +0.065 ns
   * - top, slow
     - +0.590 ns
     - +1.175 ns
     - +0.224 ns
     - +0.143 ns
   * - top, typical
     - +2.195 ns
     - +2.474 ns
     - +0.145 ns
     - +0.100 ns
   * - top, fast
     - +2.796 ns
     - +2.988 ns
     - +0.082 ns
     - +0.063 ns

The tile's figures did not move because sign-off's extraction leaves the
fill out. Its SPEF files of this run equal those of make-signoff-4 byte for
byte but for the date line, although its database holds all 18,736 fill
shapes. The changes at the top come from its new layout. The flow's own
extraction does count the fill. On the same routed database it moves the
tile's slow setup slack from +0.393 to +0.391 ns with hold unchanged, and
the top's from +0.841 to +0.834 ns on the old layout and from +1.222 to
+1.208 ns on the new one, with hold within 7 ps.

DRC and LVS
-----------

.. code-block:: text

   PASS  parasitics   3 of 3 items passed, 76 s
   PASS  slack        42 of 42 items passed, 80 s
   PASS  lvs          9 of 9 items passed, 330 s
   FAIL  drc          3 of 10 items passed, 684 s
           fail rule/M1.j: 1 of '5.16. M1.j: Min. global Metal1 density [%]: 35.00.' at (499.68, 385.56) in mbf_tile
           fail rule/M2.j: 1 of '5.17. M2.j: Min. global Metal2 density [%]: 35.00.' at (499.68, 385.56) in mbf_tile
           fail rule/M3.j: 1 of '5.17. M3.j: Min. global Metal3 density [%]: 35.00.' at (499.68, 385.56) in mbf_tile
           fail rule/M4.j: 1 of '5.17. M4.j: Min. global Metal4 density [%]: 35.00.' at (499.68, 385.56) in mbf_tile
           fail rule/M5.j: 1 of '5.17. M5.j: Min. global Metal5 density [%]: 35.00.' at (499.68, 385.56) in mbf_tile
           fail rule/TM1.c: 1 of '5.22. TM1.c: Min. global TopMetal1 density [%]: 25.00.' at (499.68, 385.56) in mbf_tile
           fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' at (499.68, 385.56) in mbf_tile
   SIGNOFF FAIL mbf_tile (not signed off): 3 passed; failed: drc; not run: lock, design, bench, coverage, mutants, gatesim, size, equiv, rtl, structure, crossings, frozen, placement, macros, grid, routing, antenna, power, ir, corners, clocks, electrical, sdc, constrained, exceptions, rebuilt, levels, goals, faults, record

   PASS  parasitics   3 of 3 items passed, 52 s
   PASS  slack        45 of 45 items passed, 52 s
   ERROR lvs          11 of 12 items passed, 1312 s
           error inside/mbf_tile: nothing shows that this macro is clean: give its SPICE as netlist, or give its gds and sign that off first
   FAIL  drc          3 of 12 items passed, 4361 s
           fail rule/AFil.g: 1 of '5.6. AFil.g: Min. global Activ density [%]: 35.00.' at (1541.28, 962.98) in mbf_top
           fail rule/M1.j: 1 of '5.16. M1.j: Min. global Metal1 density [%]: 35.00.' at (1541.28, 962.98) in mbf_top
           fail rule/M2.j: 1 of '5.17. M2.j: Min. global Metal2 density [%]: 35.00.' at (1541.28, 962.98) in mbf_top
           fail rule/M2Fil.h: 21 of '5.18. M2Fil.h: Min. Metal2 and Metal2:filler coverage ratio for any 800.0 x 800.0 µm2 chip area [%]: 25.00' at (799.76, 1526.60) in mbf_top, (2399.76, 1199.37) in mbf_top, (2399.76, 799.37) in mbf_top and 18 more
           fail rule/M3.j: 1 of '5.17. M3.j: Min. global Metal3 density [%]: 35.00.' at (1541.28, 962.98) in mbf_top
           fail rule/M3Fil.h: 19 of '5.18. M3Fil.h: Min. Metal3 and Metal3:filler coverage ratio for any 800.0 x 800.0 µm2 chip area [%]: 25.00' at (1199.76, 1526.60) in mbf_top, (799.76, 1526.60) in mbf_top, (2399.76, 1199.37) in mbf_top and 16 more
           fail rule/M4.j: 1 of '5.17. M4.j: Min. global Metal4 density [%]: 35.00.' at (1541.28, 962.98) in mbf_top
           fail rule/M4Fil.h: 3 of '5.18. M4Fil.h: Min. Metal4 and Metal4:filler coverage ratio for any 800.0 x 800.0 µm2 chip area [%]: 25.00' at (1599.76, 1526.60) in mbf_top, (2682.80, 399.37) in mbf_top, (2682.80, 1526.60) in mbf_top
           fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' at (1541.28, 962.98) in mbf_top
   SIGNOFF FAIL mbf_top (not signed off): 2 passed; failed: drc, lvs; not run: lock, design, bench, coverage, mutants, gatesim, size, equiv, rtl, structure, crossings, frozen, placement, macros, grid, routing, antenna, power, ir, corners, clocks, electrical, sdc, constrained, exceptions, rebuilt, levels, goals, faults, record

Every marker at both levels is a density rule. The fill's own rules (its
spacing to other metal and its width) and all other rules of the main and
extra decks are clean, at the top over the tiles' insides too, and LVS finds
no open, short or port fault at either level (74,748 instances, 13,387 nets
and 390 ports compared at the top). The top's ``inside/mbf_tile`` error and
its 73 minutes of DRC (22 in make-signoff-4, on eight threads) follow from
the tile's failing drc. The top takes a
tile as checked only from a run whose drc and lvs both passed on the same
GDS, so it checked the tiles' insides itself and could not compare them
with a netlist.

The routing check, whose trace takes in the fill and, at the top, the
tiles' obstructions, passed at both levels with no marker of the router's
checker and no short.

.. code-block:: text

   PASS  routing      6 of 6 items passed, 112 s    (mbf_tile)
   PASS  routing      6 of 6 items passed, 71 s     (mbf_top)

What stays open
---------------

* The tile's Metal1 to Metal4 stay under the 35% global minimum (28.1%,
  14.1%, 18.8% and 26.0%), and the top's too, with 43 windows under 25%
  on Metal2 to Metal4. The platform's rules find no room for fill in the
  rows and little between the routes, and no one else can fill inside the
  tile.
* The tile's Metal5, TopMetal1 and TopMetal2 are filled above it, by the
  top and the chip. Its global rules M5.j, TM1.c and TM2.c can't be met at
  its own level.
* The top's Activ (33.63%, from the cells, the SRAMs and the tiles) is under
  its 35% minimum, and TopMetal2 is the chip's.
* Sign-off's parasitics and timing do not include the fill.
* Only drc, lvs, slack, parasitics and routing were run. Power, IR drop,
  antennas and the rest were not run on the filled layouts, and the top's
  figures in ``runs/signoff.csv`` are those of the old layout.
