Hongze-MBF design review
========================

The plan was reviewed before any design work by reviewers who had no part in
it and were given only the requirements, the plan and the sign-off limits.
Each reviewer looked for one class of failure (ordinary operation, limits
with errors and mode changes, and budgets), worked concrete cases through the
plan and recomputed its budgets. Only faults that could be shown with a
failing case were reported. The plan was then fixed, and every row below
gives the failing case, its severity, the fix that is now in the plan, and
the test or run that covers it. Bench runs are named by their plusarg
(``+test=NAME``).

.. list-table::
   :header-rows: 1
   :widths: 4 6 35 30 25

   * - id
     - severity
     - failing case
     - fix in the plan
     - test or run
   * - R1
     - high
     - The gate falls after beat 15 of the last frame. The registered gate
       stops the write stage one cycle later, so beats 14 and 15 are never
       written and the drain reads stale words. ``feed_advance``, then the
       bare gate, freezes the tiles, so no sum of the last frame leaves
       before the next firing.
     - Every stage after capture advances on one register,
       advance = (gate and valid) or drain. The drain starts in the cycle
       after the fall and lasts the pipeline depth (12 cycles).
       ``feed_advance`` is each tile's copy of that register, and writes and
       phase updates are qualified by the valid bit that travels with the
       data.
     - Bench run for gate falls after every beat position 0 to 15, every
       complete subarray's sums checked against the model (``+test=gate``).
   * - R2
     - high
     - The gate falls after beat 10 of frame N. Subarrays 0 to 2 of frame N
       are still partly inside the pipeline when a short drain stops, and
       leave with ``ser_valid`` at the start of the next firing, ahead of its
       real sums.
     - The drain runs until the last beat has passed the accumulator. A sum
       leaves only after its subarray's last beat has passed, a subarray cut
       short produces nothing, and the start marker clears the accumulators.
     - The same run, which also starts firings back to back with the gate
       low for one, two and three cycles between them, with no output
       beyond the model's (``+test=gate``). Holds of a firing that starts
       while the previous one drains (``+test=hold``).
   * - R3
     - high
     - A tile of 21,000 placed cells puts six tiles and the top at about
       137,500 cells and five tiles at about 116,500, so five beams are the
       count nearest 118,000. Five beams give 20 sums per frame against a
       locked minimum of 24.
     - The requirements accept four to six beams after trial synthesis, at
       four sums per beam. The throughput goal is now four sums per beam per
       frame, with the beam count read from the design's register and held
       to 4 to 6. ``NUM_BEAMS`` is set from placed cells (the synthesis count
       plus the measured growth).
     - Run records sizing (cell counts per level, the totals for four to
       six beams, ``NUM_BEAMS`` = 5), tile-place-1 and top-place-1 (six
       tiles), tile-place-2 and top-place-4 (five tiles). Sign-off goals on
       ``bench_beams`` (5) and ``sums_per_frame_over_4_per_beam`` (20 sums
       per 16 cycles) from the workload run (``+test=workload``).
   * - R4
     - high
     - 0.36 mm2 of synthesized cells in a 950 x 660 um tile is already 57%.
       The tree and repairs add 15 to 20%, so the placed tile would be at 66
       to 69% against a target of 58%.
     - The tile core is sized from the expected cell area after the tree and
       repairs, about 0.44 mm2 at 58%, which gives 1,025 x 740 um and a die
       of about 3,220 x 2,010 um. Both numbers were replaced from measured
       areas. With five tiles and the 8.3% growth of the first routed tile,
       the core is 984.00 x 756.00 um and the die 3,082.56 x 1,926.60 um.
     - The project's floorplan check in CI on the placed tile and top, and
       on the routed tile (57.8%, held to 57.5 to 58.5%). Run records
       sizing, tile-place-1, tile-place-2, top-place-1 to top-place-4,
       tile-route-1 (51.9% on a core sized for 20% growth) and
       floorplan-3.
   * - R5
     - high
     - ``aresetn`` is asserted about 1 ns before the ``clk`` edge that samples
       a pending write strobe. The asynchronous clear lands in the setup
       window, and only part of a delay register and the flags load. A core
       reset during a read can split a handshake in the same way.
     - The handoff registers of each side are reset only by their own
       domain's synchronized reset, and each side ignores the other's
       strobes while its copy of the other domain's reset is asserted. A
       transfer caught by a core reset completes with SLVERR and changes
       nothing. One caught by an AXI reset is dropped whole.
     - Bench runs that reset each domain alone in mid-traffic and in
       mid-transfer, with an access in the first cycle after each reset ends
       (``+test=reset_core``, ``+test=reset_axi``). Clock-domain crossing
       check at sign-off.
   * - R6
     - medium
     - ``rst_n`` pulses while ``afe_gate`` stays high. The first beat taken
       after the release is the AFE's beat 9 but is counted as beat 0, so
       every sum is wrong until the gate falls, and nothing flags it.
     - A firing starts only on a rising edge of the registered gate, and the
       register holding the previous gate value resets to 1.
     - Bench run releasing ``rst_n`` with the gate high, with no output until
       the gate has fallen and risen again (``+test=reset_core``).
   * - R7
     - medium
     - The status reads "not firing" right after the gate falls, and
       software writes element 50's delay at once. The drain then reads
       beats 12 to 15 of the last frame under a mix of old and new delays.
     - Delay, phase and rate writes are refused with SLVERR while the gate is
       high or the drain runs. The decision is taken in the core domain, and
       the status bit for an active firing covers the drain.
     - Bench run deciding writes in every cycle from 4 before to 16 after a
       gate fall and around the rise, checking the responses, the register
       contents and the sums (``+test=refusal``). Writes during a firing
       among the other refusals (``+test=registers``).
   * - R8
     - medium
     - The plan gave the phase as phase0 + n*rate for sample n, while the
       accumulator steps once per output frame. With d = 4, rate = 1000 and
       output frame 10, the two readings give table indices 39 and 23, so a
       model written from the text would not match the RTL.
     - Output frame n of element e carries x_e[n - d_e] (zero when
       n < d_e), rotated by bits 15:8 of phase0_e + n*rate_e.
     - Workload run with random delays, phases and rates, bit for bit
       against the model (``+test=workload``). Phases across the wrap and
       the extreme rates (``+test=datapath``).
   * - R9
     - medium
     - The read lag could be anything from 1 to 15 cycles and the stage
       counts were ranges, so L could reach 34 and the last sum of a group
       36 cycles.
     - The read lag is fixed at one cycle, which is odd, so reads and writes
       never share a bank. Every stage has one fixed count, which gives
       L = 19 and the last sum at 21.
     - Bench run for latency at zero delay (``+test=latency``), with the
       goals on ``bench_max_latency_cycles`` and on the spread.
   * - R10
     - medium
     - The latency goal bound only a group's first beat, so L = 31 passed
       with beam 5 at 33 cycles. A spread between firings or subarrays
       within one run was not bound.
     - The testbench prints ``latency_cycles`` as the largest latency of any
       sum in the run and ``latency_spread_cycles`` within the run, and the
       goals bind both and the spread between runs. The cell ceilings stay
       at twice each level's estimate, because synthesis settings alone move
       the count by half and the ceiling is not a target.
     - Sign-off goals at the top (``bench_max_latency_cycles``,
       ``bench_max_latency_spread_cycles`` and
       ``latency_spread_between_runs_cycles``).
   * - R11
     - medium
     - There was no latency budget between the levels. A tile's tree is
       about 1.0 ns at the slow corner and 0.45 ns at the fast one. If the
       top ignores it, every feed bit launched in the top misses hold at the
       tile by about 0.3 ns at the fast corner. If the top balances to it,
       ``aclk``'s shallow tree makes every ``aclk`` to ``clk`` handoff bit
       miss hold.
     - The tile's insertion delay, planned at about 1.0 ns and measured at
       about 1.2 ns at the slow corner, is carried in its views. The top's
       ``clk`` tree is built against the tile views, ``aclk``'s tree matches
       ``clk``'s latency at the handoff registers, and the clock gates
       behind ``feed_advance`` would be listed as an offset if sign-off
       counted them as port registers, which it does not.
     - Flat timing across the hierarchy at both corners in both modes
       (hold +0.034 ns), and the top's sign-off hold. Run records
       top-route-1 and floorplan-3.

Some points were folded into the plan without a finding. The feed broadcast
spans about 3 mm of wire. The top's rails join TopMetal1 directly, because
Metal5 runs parallel to them, and every channel between tiles gets a
TopMetal1 strap. Shift mode assumes that the chip bypasses its ``aclk``
divider in test.

Review of the five-tile plan
----------------------------

The move to five tiles changed the floorplan, so the plan was reviewed again
in the same way, by a reviewer who had only the requirements, the plan, the
interface specification and the limits. The findings and what became of
them:

.. list-table::
   :header-rows: 1
   :widths: 6 8 36 30 20

   * - id
     - severity
     - failing case
     - fix, or the reason for none
     - test or run
   * - F1
     - high
     - The plan's text holds stages t+3 to t+15 on advance and lets the
       later stages act on the valid bit alone. Read that way, the last
       subarray of a firing sits complete in the t+15 register after the
       drain, and the round stage would take it again on every edge until
       the next firing.
     - The RTL already sets the accumulator's completion flag only on the
       advancing edge that adds beat 4s+3 and clears it on every other
       edge, so ``sum_valid`` is a one-cycle pulse. The interface
       specification now says so.
     - ``+test=gate`` (every firing ends with the gate low for longer than
       the pipeline) and ``+test=hold``; every ``ser_valid`` beat beyond the
       model's fails the bench.
   * - F2
     - low
     - With two sums a beat, beams 0 and 1 leave at t+19 and beam 4 at
       t+21, so the latency differs by beam.
     - None. The plan gives beam b its fixed slot L + b/2, and the locked
       figures bind the largest latency of any sum (21) and the spread of L
       (0), both within a run and between runs. The system beamformer takes
       each beam's slot from the interface specification.
     - ``+test=workload`` and ``+test=latency``, goals at the top.
   * - F3
     - low
     - With five beams a subarray's group is three beats, and the last one
       carries a single sum, so a frame carries 20 sums in 12 beats.
     - None. The requirements accept four to six beams at four sums per
       beam per frame, which is the locked goal, and the interface
       specification gives the half-filled beat.
     - ``+test=workload`` (``sums_per_16_cycles`` 20, ``beams`` 5).
   * - F4
     - medium
     - 53% top utilization needs at most 1.860 mm2 outside the tiles, so a
       die of at most 6.134 mm2. At 1.6:1 that is 3,133 um wide, so tiles
       at most 1,016 um wide, at least 841 um tall, and a spine of at most
       268 um, while a 295 um spine already overflowed global routing by
       17,247 tracks.
     - No further spine trials. The tile core was sized again from the
       measured growth, which narrowed the die to 3,082.56 x 1,926.60 um,
       and the SRAM row gaps and the memory bay were fitted to it. The top
       reaches 48.1% routed, the best of three floorplans (44.2% and
       45.3% before), and stays listed as an own check's miss with this
       derivation.
     - Own floorplan check on the routed top (48.1%, under its 52% floor).
       Run records top-place-3, top-place-4, top-route-1 and
       floorplan-3.
   * - F5
     - medium
     - Counted from the clock pin, the tile's port budgets would fail once
       the tile's tree adds about 1.0 ns (``cfg_rdata`` arriving at 1.70 ns
       against 1.5 ns).
     - None needed. The constraints take every port budget from the mean
       clock arrival at the level's registers, which follows the tree at
       every corner.
     - Tile sign-off checks sdc and slack, and flat timing across the
       levels.
   * - F6
     - medium
     - ``feed_advance`` reached the tile pins at 1.50 ns in top-place-4,
       with ideal clocks, against its 1.5 ns budget, because the placer
       drew each tile's advance copy toward its far input.
     - Each tile's advance copy, found as the driver of its
       ``feed_advance`` pin, is fixed before global placement in the free
       row nearest that pin, 13.73 um away, so that the long wire is on the
       copy's input, which has the whole cycle. ``feed_advance`` now
       reaches each tile 0.39 to 0.50 ns after its copy's clock, where the
       previous routed top took up to 2.02 ns.
     - Run record floorplan-3, with the top's sign-off slack (+1.171 ns
       setup) and flat timing (+0.497 ns).
   * - F7
     - medium
     - The interface let ``aclk`` coincide exactly with ``clk``. A chip
       divider delays ``aclk`` by its clock-to-output, and the handoff
       registers have little hold margin to spare.
     - The interface specification and the integration notes allow 0.1 ns
       between the two clocks' edges at the block's pins. The top's
       constraints add 0.1 ns to the setup and hold uncertainty of every
       path between the two clocks, each way and in both modes. A range of
       source latency on ``aclk`` was tried first and failed sign-off's
       output hold on ``s_axi_rdata`` by 0.016 ns, since it also counted
       against ``aclk``'s own output budgets.
     - Run record floorplan-3. Worst handoff hold +0.089 ns at the fast
       corner, top sign-off hold +0.034 ns, flat timing in func mode
       passing at both corners.
   * - F8
     - low
     - The die was 3,224.64 x 2,018.52 um (1.598:1), and its 2.16 um east
       and west edges put the tiles off the 0.48 um site grid.
     - The die width is taken from three tiles, two channels and two edges
       in whole 0.48 um sites, and the height is the width over 1.6, so the
       die is 3,082.56 x 1,926.60 um at exactly 1.6:1 with every tile's
       origin on the site and row grids.
     - Own floorplan check (aspect within a site, tile origins on the
       grid), which fails on a tile moved half a site and on the previous
       die. Run record floorplan-3.
   * - F9
     - low
     - Strip heights, the feed hop to the north repeater and the tile's
       placed utilization disagreed between the plan's text and its tables.
     - Corrected in the plan.
     - None (documentation).
   * - F10
     - low
     - The requirements put the tile's grid on Metal5, and the plan adds
       Metal4 straps, which take Metal4 signal tracks.
     - None. Metal5 runs parallel to the Metal1 rails, so the tile's Metal4
       straps join the rails to its Metal5 supply pins, as the plan's power
       grid section says. The tile's signals still route on Metal1 to
       Metal4 and its supply pins are on Metal5.
     - Tile sign-off checks grid and routing (top layer Metal4, supply
       layer Metal5).

Second review of the plan
-------------------------

A second reading of the plan against the requirements raised four cases,
found by reasoning and not by a run. Each was turned into a directed test or
a check on the design as it stood, and only the second needed a change.

.. list-table::
   :header-rows: 1
   :widths: 6 8 36 30 20

   * - id
     - severity
     - failing case
     - fix, or the reason for none
     - test or run
   * - S1
     - high
     - If the collector's output register held on advance like the
       pipeline, a hold while beat j of a group is on ``ser_data`` would
       show that beat twice, and the serializer, which has no ready, would
       take it as a new beat and misassign every later sum.
     - None needed. The collector, its output register and the tiles'
       completion flag run on the free clock, so a group leaves on
       consecutive cycles whatever the AFE port does. The interface
       specification now says so.
     - Holds timed to meet beats 0, 1 and 2 of a group on ``ser_data``
       (``+test=hold``), and an assertion in every run that each burst of
       ``ser_valid`` is exactly ceil(NUM_BEAMS/2) cycles long.
   * - S2
     - high
     - ``aresetn`` falls just before the ``clk`` edge that takes a pending
       write from the slave. The handoff registers clear asynchronously at
       slightly different times, so the core can take the request with some
       address or data bits already cleared, or go metastable, and write a
       wrong value or register. A lone core reset does the same to a
       response entering the slave, and the outputs could fall at any point
       in a cycle. RTL simulation clears every bit at once and static timing
       does not time an asynchronous assertion, so neither showed it.
     - Both resets are now synchronized for assertion and release, on
       ``aclk`` so that both domains see a reset change on the same edge,
       with a minimum pulse of two ``aclk`` cycles. Each side reads the
       other side's synchronized reset directly as a timed path. The
       slave, the core's response registers and the serializer outputs
       clear synchronously, so every handoff register and output changes
       only on a clock edge and every reset path is timed for recovery,
       removal or setup.
     - Resets of each domain alone, at random pin phases, in every ``clk``
       cycle around a pending handoff, with every register read back
       (``+test=reset_core``, ``+test=reset_axi``), and an assertion in
       every run that no output changes between clock edges, which the
       previous RTL fails. The top's sign-off timing now covers each
       reset's assertion too.
   * - S3
     - medium
     - With advance = (gate and valid) or drain, a gate that rises again
       while the drain runs would keep advance high through an underrun
       in the new firing, so the pipeline would take an empty slot and
       every later beat of the firing would go to the wrong bank.
     - None needed. A gate that rises again ends the drain, so an underrun
       in the new firing holds the pipeline as usual, as the plan and the
       interface specification already said.
     - Gate rising again 1, 2, 4, 8 and 12 cycles after it fell, with an
       underrun at beats 0 to 3 of the new firing, every sum against the
       model and the latency check (``+test=hold``).
   * - S4
     - medium
     - A 16-bit store to the phase half of a ``STEER`` word sends
       ``s_axi_wstrb`` = 4'b0011 with zeros above. A slave that treated
       every write as full width would answer OKAY and clear the rate.
     - None needed. The interface specification already answered every
       write whose ``s_axi_wstrb`` is not 4'b1111 with SLVERR and left the
       register unchanged, one of the choices that AXI4-Lite allows a
       slave. It now states the consequence for ``STEER``.
     - Partial strobes on both halves of a ``STEER`` word and on
       ``DELAY``, with read-back of both fields (``+test=registers``).

Review of floorplan 4
---------------------

Floorplan 4 changed the architecture in two ways after RTL freeze, because
the top's utilization stayed at 48.2% against 53%: a tile returns its
configuration read data on its sum outputs instead of a read bus, and the
west tile of each row is mirrored east to west. The architecture fixed the
tile's ``cfg_`` ports as a bus with read data back and the rows as R0 and
MX. Both departures are taken for the utilization target, on the evidence
of the global route's congestion map (run record floorplan-4). The change
was reviewed by a reader who had no part in it and was given the
requirements and the plan, and who ran the flow and the RTL in a scratch
folder.

.. list-table::
   :header-rows: 1
   :widths: 4 6 35 30 25

   * - id
     - severity
     - failing case
     - fix
     - test or run
   * - P1
     - high
     - The strip split as first written (north 84 um, south at least
       96 um) stops at the floorplan's own check, since the SRAM row lands
       on the 3.78 um row grid and leaves 94.50 um for the south strip.
     - The north strip is set to 80 um and lands at 82.27 um, leaving
       98.28 um for the south strip.
     - The floorplan stage (floorplan-4).
   * - P2
     - high
     - With that split, the 317.52 um spine overflowed by 7,205 tracks at
       placement and 10,230 at global route, and the detailed route left
       two Metal3 spacing faults beside the serializer pins. Taking the
       read buses out did not make up for the lost spine.
     - Metal3 keeps the tile's 0.15 share, the serializer pins move beside
       the north strip where the collector is, and the SRAM row's east
       space and east end widen to 56.05 and 22.45 um.
     - floorplan-4: 85 tracks over the share at placement, 495 at global
       route with no edge short of tracks, no router fault; the sign-off
       run of the final layout.
   * - P3
     - high
     - Synthesis rebuilt the scan-mode reset bypass as plain gates and
       merged ``aresetn`` into the AXI readies, so under ``scan_mode`` = 0
       a path from the pin to five AXI outputs missed its 7.5 ns by
       2.53 ns.
     - The bypass is a kept mux cell in the synchronizer wrapper
       (commit c0b5c45).
     - Sign-off slack in func mode; placement at +1.080 ns.
   * - P4
     - high
     - The core reset sweep left the STEER read's bins around the handoff
       untried, since its trial offsets were tied to the old read
       latency.
     - The sweep takes its offsets from the response latency it measures.
     - ``+test=reset_core``, ``+test=reset_axi``.
   * - P5
     - medium
     - No bench run reads a tile while a sum leaves it (0 of 1,515 reads
       waited), so the one-cycle wait and the sums' priority on
       ``sum_data`` were untested.
     - STEER reads during firings at every offset against the output
       groups, with their values checked.
     - ``+test=reads``, which counts the reads that meet a sum (19 of 71).
   * - P6
     - medium
     - Scan stitching took every tile not in R0 for the south row, so the
       chains ran through beams 1, 2, 4, 0, 3.
     - The rows are told apart by height: 0, 1, 2, then 4, 3.
     - The stitch log's tile order.
   * - P7
     - medium
     - Stitching stopped on some trial floorplans, because global
       placement had put a buffer between a reset synchronizer's two
       stages.
     - The net between the stages is kept as one net before placement.
     - The stitch stage, which stops unless it finds both pairs.
   * - P8
     - medium
     - The flow's own figures put the ``aclk`` and ``clk`` handoff
       registers 0.155 ns apart at the slow corner, against the 0.15 ns
       limit.
     - None needed. Flat timing across both levels' sign-off netlists and
       parasitics puts them 0.140 ns apart at the slow corner and 0.049 ns
       at the fast corner on the final floorplan-4 layout with its metal
       fill (make-signoff-5), within the limit but with little to spare.
     - Flat timing's clock check in every ``make signoff``.
   * - P9
     - low
     - In scan mode, an ``aresetn`` pulse right after the core took a
       STEER read let the core's late answer reach the next transfer. In
       functional mode the margin was one ``clk`` cycle.
     - The core drops a STEER answer while the AXI domain is in reset.
     - ``+test=reset_axi`` on every cycle of the read's path, in both
       modes; an RTL copy without the fix fails its scan-mode pass.
   * - P10
     - low
     - The plan and the floorplan scripts' comments still described the
       378 um spine.
     - Updated with floorplan 4.
     - None.
   * - P11
     - low
     - The read path and the mirrored tiles depart from the architecture's
       fixed tile ports and row orientations.
     - Taken for the utilization target and recorded here.
     - None.
   * - P12
     - low
     - The tile's abstract declared no symmetry, yet the top places it in
       R0, MX, MY and R180.
     - The abstract declares ``SYMMETRY X Y``.
     - The tile's LEF.

The reviewer also checked, and found sound: ``sum_valid`` and
``cfg_rvalid`` never high together over 600,000 cycles with holds, drains
and restarts; a read answered in cycle t + 3, or t + 4 behind a sum; sums
bit-identical with and without reads; the collector unable to take read
data as a sum or the reverse; resets of either domain at every cycle of
the read path in functional mode; the new paths' setup slack (+1.13 to
+3.34 ns at the slow corner); and mirroring for power, pin access,
antennas and the tile's clock pins.

Testbench and specification gaps
--------------------------------

A reading of the testbench and the specification after floorplan 4 found
the gaps below. Each was closed by a test or by a change of the
specification, or is listed as open.

.. list-table::
   :header-rows: 1
   :widths: 4 6 35 30 25

   * - id
     - severity
     - failing case
     - fix
     - test or run
   * - G1
     - medium
     - Mutant survivors were not listed by name, and the tile's scores
       named none.
     - The testbench notes list every survivor at both levels with the
       reason no port shows it, and leave them to a proof of equivalence,
       which is not done. The bypass mux's select stuck at 0, drawn at the
       top once the mux became a cell, is now caught by scan-mode resets
       that only a bypassed synchronizer passes.
     - The mutants check of both levels; ``+test=reset_core`` and
       ``+test=reset_axi`` for the bypass.
   * - G2
     - medium
     - The refusal run silenced element 63, so its sums could not show
       whether a write decided just before the gate rose was used, nor
       which delays applied in the drain.
     - Element 63 carries data, and each dependent beat is checked against
       the sums of every allowed outcome.
     - ``+test=refusal``.
   * - G3
     - medium
     - The latency figures looked only at a group's first beat.
     - Every beam's own latency is timed in every group and must be
       L + floor(b / 2) with one L per run. The specification states how
       one latency for every beam is met and which figure each limit
       binds.
     - Every run, and the printed ``latency_cycles`` (21) and
       ``latency_spread_cycles`` (0).
   * - G4
     - medium
     - ``STATUS`` bits 0 and 1 had no exact cycle in the specification,
       so the bench masked them over windows of up to 16 cycles.
     - The specification gives both bits and the read's sampling cycle
       against the accepting ``aclk`` edge, and the bench compares every
       bit of every read.
     - ``+test=hold``, ``+test=gate``, ``+test=registers``.
   * - G5
     - low
     - The first cycle after a core reset had two differing sentences in
       the specification and no test.
     - One rule, with its two examples.
     - Both examples in the bench (``+test=reset_core``).
   * - G6
     - low
     - Checks at reset edges were skipped silently.
     - Each skipped check is counted and printed with its reason in every
       run, and listed in the testbench notes.
     - Every run's log.
   * - G7
     - low
     - Tile port cases that the top can't reach were unspecified.
     - The tile's section of the specification lists what the top
       guarantees on the configuration ports.
     - Assertions in ``mbf_top`` on each tile's configuration ports,
       checked in every bench run on the RTL from the first core reset
       on (commits 1be36c2 and 081c948); synthesis
       drops them, and the top's netlist is unchanged. Each assertion
       fails on a copy of the RTL that breaks its rule
       (``make assertion-faults``).
   * - G8
     - low
     - The runs table and README called a run signed off while an own
       check failed, the tile's IR drop named no run, and the testbench
       notes gave figures that nothing counted.
     - The runs table and README say signed off only where every level
       and every own check passed; the case generator counts and prints
       the rounding ties.
     - The README's status and the case files' headers.

Review of the six-beam derivative
---------------------------------

The derivative changes the architecture, so its section of the plan was
reviewed before its layout work by one reviewer who had only the
requirements, the plan with the shipped block's measured figures, and the
derivative's limits. The reviewer worked the tile's outline, the die, the
spine, the strips and gaps, utilization, latency with three beats per
group, the feed and the advance to six tiles, the clock and power plans
and scan through the plan and found them to hold, apart from the rows
below. D1 to D3 were found in the first study of the derivative, D4 to D8
in this review.

.. list-table::
   :header-rows: 1
   :widths: 4 6 35 30 25

   * - id
     - severity
     - failing case
     - fix in the plan
     - test or run
   * - D1
     - high
     - With the released 983.04 x 786.24 um tile, 53% and 1.6:1 fix the die
       at about 3,239 x 2,024 um and the spine at about 445 um, which
       leaves about 171 um for three strips. The shipped block needed
       180.55 um for two strips with four banks and the feeder outside the
       spine, and three strips need about 255 um by its busiest cuts. Each
       um more of spine costs 0.18 points of utilization.
     - The tile is hardened again as ``mbf_tile6``, at the same core area
       and 58% but 1,051.68 x 733.32 um, so that three tiles fill the die's
       width and the spine grows to 551.88 um with 277.94 um of strips.
     - ``mbf_tile6`` sign-off; the floorplan record (run record
       top6-floorplan-1) with the nets counted across each strip cut; its
       global route with no overflow; the floorplan check at 53%.
   * - D2
     - low
     - The die goal was 6,600,000 um2, 25,000 um2 over its own
       derivation, so a die at 51.8% passed it.
     - The goal is the die at which the estimated top sits at the
       floorplan check's floor of 52% (6,580,000 um2 with the
       ``mbf_tile6`` outline). The 1.6:1 shape is held by the floorplan
       check, since sign-off has no aspect figure.
     - ``mbf_top6`` sign-off goal; floorplan check.
   * - D3
     - low
     - The power estimate (about 168 mW) left out the SRAMs, about 21.6 mW
       on the shipped block's workload, so the chip would plan its supply
       drop on 140 mA per rail instead of about 158 mA.
     - About 190 mW and 158 mA per rail, marked as estimates until the
       derivative's sign-off measures them.
     - ``mbf_top6`` sign-off power on the workload; integration notes.
   * - D4
     - medium
     - The recovery was said to follow ECO 2's rules but stated them more
       weakly: hold at the fast corner only, while the SRAM inputs need
       their hold at the slow corner (a path at +0.20 ns fast and +0.10 ns
       slow, made 0.14 ns faster at slow, ends at -0.04 ns), the limit
       without ECO 2's margin, and no word on the cells that a resized cell
       drives or on synchronizers, lockup latches and SRAMs.
     - The plan states the rules in full: 0.75 + 0.1 ns of setup and the
       hold margin (or the slack that was there) on every pin that a change
       touches, drivers and loads included, with the slow and fast corners
       both loaded; registers, macros and cells on clock, reset and port
       nets keep their cells.
     - The recovery's report of worst slack before and after (run record
       top6-route-1); ``mbf_top6`` sign-off slack at every corner; flat
       timing.
   * - D5
     - low
     - The plan reused the grid with the shipped TopMetal1 pitch of
       73.06 um, the old tile pitch over 14; over the new tile pitch of
       1,091.52 um a pair would land 4.38 um off the second channel's
       centre, 0.38 um past the stretch kept clear of pins.
     - The grid script derives the pitch from the tile pitch (77.97 um)
       and centres a pair on a channel, and the plan says so. In the
       routed top the pairs' centre lines are 0.06 um and 0 um from the two
       channels' centres, inside the pins' keep-off.
     - ``mbf_top6`` grid, DRC and LVS at sign-off; floorplan check of the
       pins.
   * - D6
     - low
     - The plan gave only the last sum's latency; counted per sum, beams
       leave at L, L + 1 and L + 2, and a spread of 2 against the goal's 0.
     - No change in the design. The plan says that the bench's latency
       figure is the largest latency of any sum and its spread is that of
       L, as the locked figure names define them.
     - ``mbf_tile6`` and ``mbf_top6`` bench: latency 21 cycles, spread 0.
   * - D7
     - low
     - The tile's locked limits hold no port budgets, although the top's
       floorplan depends on the tile's 3.0, 1.5 and 1.5 ns.
     - No change: ``signoff/mbf_tile6.toml`` carries the same port budgets
       as the shipped tile's configuration, and sign-off judges them.
     - ``mbf_tile6`` sign-off slack at the ports; flat timing.
   * - D8
     - low
     - The derivative keeps the cell names ``mbf_top`` and ``mbf_tile``
       with other outlines, so two blocks' views share names.
     - A chip carries one of the two blocks. The integration notes name
       each block's views and say that a chip with both would rename one.
     - Integration notes; the derivative's hand-off in a folder of its own.

Review of the 150 MHz speed grade
---------------------------------

The plan's section on the speed grade was reviewed before any of the
grade's design work by one reviewer who had only the requirements, the
plan, the limits of the grade and of the derivative, the kit's SRAM timing
views and the derivative's measured figures. The reviewer recomputed the
loss of 0.834 ns on every single-cycle path, the SRAM read (5.15 to
5.57 ns of access in the slow view, about 0.35 ns of slack left), the
tile's inside budgets (4.94 ns behind ``feed_advance``, 3.44 ns behind the
other inputs), the paths that the plan expected to fail, power and drop,
and the periods, modes, uncertainties and port budgets in the limits, and
found them to hold, apart from V1 to V4. V5 to V9 were found later, in the
closure of the grade's top (run record grade-closure-1) and its sign-off
runs.

.. list-table::
   :header-rows: 1
   :widths: 4 6 35 30 25

   * - id
     - severity
     - failing case
     - fix
     - test or run
   * - V1
     - medium
     - The plan grew the tiles and kept the derivative's 552 um spine. The
       tiles alone set the die, so tiles 8% larger with the top's cells
       unchanged leave 1,994,728 um2 outside them, and the top falls to
       51.15%, under the floorplan check's floor of 52% (51.94% with tiles
       4% larger). The comment in the top's limits called that die 53%.
     - Both outlines are solved together from both levels' areas after
       the grade's first synthesis, 58% in the tile and 53% outside the six
       tiles at 1.6:1, and the strips' nets are counted again at the solved
       height. The top's die goal of 7,000,000 um2 is derived as 8% more
       area at both levels at the 52% floor (6,998,000 um2), and the
       comment now says so.
     - Run record grade-floorplan-1 (the solution within four sites and
       half a row of the derivative's outlines, which the grade keeps, and
       the nets counted across each strip). ``make
       check-floorplan-top6-150`` on the routed top (52.78%), its global
       route with no edge short of tracks, and the ``mbf_top6_150`` die
       goal.
   * - V2
     - medium
     - In the derivative the scan ports kept +0.496 ns of functional-mode
       setup against the core budgets (3.0 ns in, 3.4 ns out), about
       -0.34 ns at 6.666 ns. That is worse than the AFE inputs, and the
       plan had no fix for it, so the top's functional setup would still
       fail after every listed fix.
     - The plan lists the scan ports with the other failing paths and
       fixes their cause, the wire between a north-edge scan pin and the
       chain's first or last flop. The chains now pass the tiles in an
       order that ends on the north middle tile, whose scan pins stand
       under the channel of the scan outputs (``SCAN_TILE_ORDER``), and
       the scan output's buffer takes the other port buffers' drive. A
       first fix, two flops after the tiles, failed the bench (V9).
     - Run record grade-closure-1, which names the scan port path before
       and after. ``mbf_top6_150`` sign-off in functional mode.
   * - V3
     - low
     - The tile's die goal of 833,000 um2 allowed 8.01% over the
       derivative's 771,218 um2, where the plan allows 8%.
     - The goal is 832,900 um2.
     - The ``mbf_tile6_150`` die goal at sign-off.
   * - V4
     - low
     - Naming the cells ``mbf_top6_150`` and ``mbf_tile6_150`` in every
       view would stop the bench, which instantiates ``mbf_top`` and
       ``mbf_tile``, from elaborating on the grade's netlists at sign-off.
     - Only the hand-off copies take the new names. The build and sign-off
       keep ``mbf_top`` and ``mbf_tile``.
     - The bench on the RTL and the netlists in the ``mbf_tile6_150`` and
       ``mbf_top6_150`` sign-off runs, and the hand-off's checks on the
       renamed views (``make handoff6-150``).
   * - V5
     - medium
     - The flow's extraction takes the rules' nominal capacitance, while
       sign-off takes it times 1.12 at the slow corner, and the flow's
       repair stopped at the SRAM read, which it can't improve. The west
       tiles' 2.9 mm sum wires and the configuration bus therefore looked
       0.3 to 0.4 ns better in the flow than at sign-off, and the first
       layout missed setup at sign-off by 0.357 ns.
     - The west tiles' return registers stand beside the feed repeaters
       (``RETURN_BESIDE_REPEATER``). The repairs behind the clock tree and
       on the global routes keep 0.5 ns of setup margin, and on the
       extracted wires 0.8 ns, with the repair going on past the ends that
       can't reach it (``REPAIR_PAST_UNREACHABLE``). This leaves the
       return path of beam 0 at +0.066 ns at sign-off (the flow reads
       +0.651 ns), the top's worst path; the mismatch itself stays open.
     - Run record grade-closure-1, and the ``mbf_top6_150`` sign-off
       timing.
   * - V6
     - low
     - The reset tree's buffers and nets carried the same names, and
       sign-off's parasitics then left the 321 tree nets without
       parasitics.
     - The buffers and nets are named apart (``reset_buffer_*`` and
       ``reset_tree_*``).
     - The parasitics check of the ``mbf_top6_150`` sign-off.
   * - V7
     - low
     - The reset tree is kept out of repair, so the detailed-route stage's
       crosstalk warning on three reset nets (switching neighbours could
       move them by up to 0.71 of the supply) is not repaired, and no check
       covers it.
     - None yet. Listed as a weakness, with the fix left open.
     - None. The warning stands in the detailed-route stage's log.
   * - V8
     - low
     - Ending the chains on flops after the tiles, the first fix of V2,
       changed which flop stands ahead of the first tile. On one chain that flop drove a clock gate's enable,
       the advance, whose copies drive the tiles' ``feed_advance``, and the
       tile's view warned that two of its pins switch as one.
     - The flop ahead of the tiles drives no clock gate. The stitch passes
       over such flops, as it passes over flops that drive a tile's
       functional input.
     - The top's global-route stage, which stops on the warning, and the
       chain trace of ``make check-floorplan-top6-150``.
   * - V9
     - medium
     - With the chains ending on top flops after the tiles, ``scan_out``
       followed those flops in functional operation, and the bench, which
       holds ``scan_out`` at 0 there, failed every run at gate level
       (``scan_out 00000101 before the chains are stitched``). Sign-off
       simulates the tiles from their RTL, whose ``scan_out`` is 0, so a
       chain that ends on a tile meets the rule and one that ends on a top
       flop does not.
     - The chains end on a tile again, the one nearest the scan outputs
       (``SCAN_TILE_ORDER``), in place of the end flops.
     - ``mbf_top6_150`` sign-off gate-level simulation (gatesim), which
       failed on the end flops and passes on the tile order; run record
       grade-closure-1.
