ECO 2: area and power recovery on ECO 1's top
==============================================

ECO 1 left the top at 53.58% utilization, over the floorplan check's
allowance of 0.5 points above the 53% target. ECO 2 (plan, ECO 2) returns
area on ECO 1's routed top by resizing cells in place and taking out
buffers that the flow's repair added. ``make eco2`` builds it in
``build/eco2`` from ECO 1's routed database and ECO 1's sign-off outputs:
the estimate, the recovery stage, and ECO 1's route and final stages run
on it as they are. Every figure below comes from run record release-1.4
unless another run is named; the development runs were made on a copy of
release-1.3's build.

Estimate
--------

The estimate runs on ECO 1's routed top with sign-off's parasitics and
5% derate, in both modes at all three corners. Of the top's cells, 412
have a smaller drive of the same function. 3,168 cells stay as they are
because they sit on a clock net, 528 on a reset tree and 475 on a port's
net. A pin access screen on the routed database then keeps out every
change that would route a net with a pin within 0.86 um of a clock wire,
or move a pin within 0.3 um of a clock or reset wire. That keeps out 168
of the 412 cells and 1,982 of the 4,457 buffers named by the repair, and
leaves 244 cells and 2,475 buffers (the screen's log counts the 2,150
together).

.. code-block:: text

   cells resized: 44
   buffers taken out: 122
   cells resized whose pins move: 44
   nets routed again: 202 (81 on moved pins, 122 joined)
   area returned: 2215.4 um2
   utilization: 53.58% -> 53.46% (cells and SRAMs over 1887179 um2 outside the tiles)
   power, the top's own cells: 23.729 -> 23.687 mW (-0.043 mW)

The power is the static timer's, on the typical corner with the activity
of sign-off's workload run, for the top's own cells. The resized cells
return 208 um2 and the removed buffers 2,007 um2, 1,960 of them in 120
hold delay cells (``sg13g2_dlygate4sd3_1``) whose paths kept more than the
hold floor after routing.

.. list-table:: Estimate by module (the module that most of each cell's endpoints lie in)
   :header-rows: 1

   * - module
     - cells
     - area returned (um2)
     - power saved (uW)
   * - ``bank[4]``
     - 43
     - 702.2
     - 33.1
   * - ``beam[1]`` (return registers)
     - 20
     - 326.6
     - 0.0
   * - ``beam[2]``
     - 18
     - 293.9
     - 0.0
   * - ``beam[4]``
     - 17
     - 277.6
     - 0.0
   * - ``u_axi_slave``
     - 11
     - 156.0
     - 0.0
   * - ``bank[5]``
     - 9
     - 132.5
     - 5.7
   * - untimed (no timed endpoint)
     - 13
     - 108.9
     - 0.0
   * - ports
     - 3
     - 63.5
     - 1.1
   * - ``u_registers``
     - 5
     - 56.2
     - 1.0
   * - ``bank[3]``
     - 9
     - 30.8
     - 1.7
   * - tiles, ``beam[0]``, ``bank[6]``, ``u_capture``, ``bank[1]``, ``u_feeder``, ``u_collector``
     - 36
     - 67.4
     - 4.0

.. list-table:: Estimate by cell type
   :header-rows: 1

   * - change
     - cells
     - area returned (um2)
     - power saved (uW)
   * - ``sg13g2_dlygate4sd3_1`` taken out
     - 120
     - 1,959.6
     - 42.3
   * - ``sg13g2_buf_8`` to ``sg13g2_buf_1``
     - 4
     - 65.3
     - 0.0
   * - ``sg13g2_buf_2`` to ``sg13g2_buf_1``
     - 29
     - 52.6
     - 4.1
   * - ``sg13g2_buf_8`` taken out
     - 2
     - 47.2
     - 0.0
   * - ``sg13g2_buf_4`` to ``sg13g2_buf_1``
     - 6
     - 43.5
     - 0.0
   * - ``sg13g2_inv_8`` to ``sg13g2_inv_1`` or ``_2``, ``sg13g2_inv_4`` to ``_1``
     - 5
     - 47.2
     - 0.0

The nets whose pins move are listed in ``build/eco2/select/nets.txt``,
the changes in ``changes.txt`` and ``removals.txt`` beside it. The total
brings the top under the floorplan check, so the ECO went ahead. The
goals are twice the estimate: at most 88 cells resized and 404 nets
rerouted, with none added or moved.

Development runs
----------------

Five layouts came before the one released. Each was read at its route
checks or its sign-off run, and the cause fed into the next.

1. The first choice kept only the slow corner's functional mode in view.
   Its smaller drives took 174 ps off the typical corner's worst setup and
   170 ps off shift mode's, through paths that had slack to spare at the
   slow corner but not elsewhere. Every mode and corner now gives back the
   drives on its own worst path while it moves by more than 5 ps. A slower
   edge into one input of a gate also slows the gate's output on every
   path through it, so the cells that a changed cell drives are held to
   the same limit.
2. The first route could not reach two resized pins (``DRT-0073``): a
   held wire beside the new pin shut it in. Held wires within 0.3 um of a
   moved pin are now routed again as well.
3. The next route had 10, then 25, wires closer to a clock net than the
   clock rule's spacing, each at a pin's access via near a clock wire, on
   nets that the changes routed again. The router keeps no rule's spacing
   at an access via, so a change that routes a net with a pin within
   0.86 um of a clock wire is now kept out. Checked after the change, this
   undid about half of the layout's changes and left the top at 53.51%;
   checked before the choice, the choice fills its target with changes
   that the router can reach.
4. The first whole sign-off run failed only the capacitance of
   ``max_length7320/X`` (341 fF against 300 fF), a resized driver whose
   net came out longer on its new route, and the worst hold at the fast
   corner fell from +0.089 to +0.053 ns. That hold path ran through two
   removed delay cells and a long wire that was routed again, and the
   wire's 0.27 ns went with it. The choice now counts the Liberty's limits
   at half while it chooses, subtracts each joined net's wire delay from
   its hold, keeps 50 ps more hold for removals, and never routes again a
   net on a path under the setup limit or a net whose hold needs its wire.
5. With those rules the quick sign-off (slack, electrical and frozen)
   passed with every worst slack within 1 ps of ECO 1's except setup at
   the slow corner, 47.6 ps better (below).

Layout
------

.. code-block:: text

   fillers taken out: 46669
   cells that keep their drive beside clock or reset wires: 6, buffers kept: 0, held wires near moved pins: 67
   cells resized: 38, buffers taken out: 122, nets to route: 207
   held nets: 12862, nets to route: 206
   antenna violations after the first route: 4
   router markers, held shapes included: 114507, antenna violations: 0, diodes added: 0
   router violations: 0, antenna violations: 0, wiring faults: 0
   clock spacing: 422 clock nets with a rule, 4977 routed metal boxes, 0 faults
   new paths on extracted wires: setup 1.330 ns, hold 0.085 ns
   fillers restored: 46669, left out: 0

Six resized cells kept their drive at the layout stage, where a held wire
near a moved pin belonged to a clock or reset tree, or a held wire that
would be routed again lay on a protected net. No antenna diode was needed,
so no cell was added.

Sign-off and own checks
-----------------------

ECO 2's configuration (``signoff/mbf_top_eco2.toml``) holds the top's
locked limits, a ``[frozen]`` table on ECO 1's routed top that keeps the
pins, their order, the outline, the placement, the clock tree and the
logic, with the 122 removed buffers excepted, and the goals above.

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 191 s
           note: placement: frozen.except allows 122 changes
   SIGNOFF PASS mbf_top_eco2: 31 passed; not applicable: rebuilt, faults, record
   cells_added 0, cells_removed 122, cells_resized 38, cells_moved 0, nets_rerouted 326
   utilization_pct=53.46 aspect=1.6 widest_channel_um=39.84 spine_um=317.52 flops=2263 chains=8 ...
   PASS top floorplan: 0 faults in build/eco2/final.def

Against the goals: 38 cells resized (at most 88), 326 nets rerouted (at
most 404), none added and none moved. The sign-off count of rerouted nets
includes the 67 held wires routed again beside moved pins and the 122
nets that the removals deleted. The utilization is 53.46%, under release
1.1's 53.47%, so the two ECOs together add no cell area: sign-off's cell
area is 244,715 um2 against release 1.1's 244,802 um2 (release-1.3) and
ECO 1's 246,905 um2. The workload's power at the typical corner falls from
164.346 to 164.279 mW, all of it in the top's own cells (24.229 to
24.162 mW).

The recovery check on ECO 2's sign-off outputs passed, and its run on ECO
1's top with the 34 cells of the worst setup path named as resized failed
on all 34, as it must (run record release-1.4). Scan shift through the
eight chains of ECO 2's netlist passed (22,832 bits), and so did flat
timing in both modes at both corners with its clock check: the handoff
clock gap is 0.139 ns at the slow corner and 0.048 ns at the fast corner
in functional mode (ECO 1: 0.141 and 0.049 ns).

Comparison with ECO 1's top
---------------------------

``make eco-compare`` reads both tops' sign-off parasitics and flat
timing (listing in ``runs/eco-2-compare.txt``).

Three clock nets moved by more than 1 fF at the slow corner:
``clknet_leaf_16_clk`` (-3.34 fF), ``clknet_leaf_2__00802_`` (-1.44 fF) and
``clknet_2_0__f__00802_`` (+1.29 fF). None has a new wire; their neighbours
were routed again, at the clock rule's spacing or farther. The target of
none was missed by three.

``make eco-causes`` traced the worst path of each frozen endpoint that
moved by more than 10 ps, in functional mode, and named the first of these
that it found on the path:

.. list-table::
   :header-rows: 1

   * - cause on the worst path
     - slow corner (setup path)
     - change of setup, ps
     - fast corner (hold path)
     - change of hold, ps
   * - a removed buffer's joined net
     - 124
     - -32 to +1,312
     - 115
     - -481 to -10
   * - a resized cell
     - 34
     - -570 to +33
     - 28
     - -11 to +187
   * - a net routed again (moved pin or held wire beside one)
     - 89
     - -156 to +86
     - 15
     - -36 to +44
   * - a net that couples to a net routed again
     - 716
     - -106 to +127
     - 206
     - -34 to +28
   * - none of these
     - 4
     - +11 to +51
     - 2
     - -15 to +2

The first three groups pass through a changed cell or net. The fourth, 716 endpoints at the slow corner, does not:
their paths are untouched, but a net on each runs beside a wire that was
routed again, and sign-off's extraction counts the coupling to it. The
worst path's gain of 47.6 ps is of this kind (8 fF less on ``net3383``,
which the ECO did not touch). The four left over changed by up to 51 ps
with nothing of the ECO on or beside their worst path that the trace
finds; their clocks or side inputs are the likely cause, and they were
not traced further. The target of none outside a changed cell or net is
missed by 720 at the slow corner and 208 at the fast corner. Every path
meets timing.

Not done
--------

Buffers were taken out only one to a net and only where the choice's
timing of the joined net showed room, and cells were resized only within
the router's reach, so more area is left than was taken: the screen kept
168 cells and 1,982 buffers out for pins beside clock or reset wires. The power figure is one
workload's at one corner.
