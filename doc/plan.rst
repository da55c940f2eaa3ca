Hongze-MBF design plan
======================

Hongze-MBF is the receive micro-beamformer of a 3D matrix-probe ASIC. It
takes the 64 elements of one 8x8 patch from the analog front end (AFE),
demodulates them to complex baseband, delays each element by whole samples,
and forms five receive beams by rotating every element's sample with its own
phase and adding each 4x4 subarray. The subarray sums go out to the link
serializers, two per beat. The probe ASIC carries four of these blocks, one
per patch of its 256 elements, each with the AFE on its west side and the
serializers on its east side. Delays, phases and rates are loaded over
AXI4-Lite between firings.

The block is built in IHP SG13G2 and runs on one core clock of 133.33 MHz
(7.5 ns), which the SRAM read sets. It has two levels. The beam tile
``mbf_tile`` does one beam's rotation and sums, and is hardened once and
placed five times. The beam count is the parameter ``NUM_BEAMS`` (4 to 6),
which was set to 5 from the trial placement (see Sizing). The top
``mbf_top`` holds the ports, the demodulator, the eight delay SRAMs, the
feeder that broadcasts the delayed samples to the tiles, the collector that
gathers the tiles' sums for the serializers, and the AXI4-Lite slave.

The interface specification fixes the ports, the registers, the cycle of
every pipeline stage and the latency, and they are not repeated here.

Signal processing
-----------------

Demodulation
~~~~~~~~~~~~

Every element is sampled at 33.33 MS/s, four times the 8.33 MHz center
frequency, so four consecutive samples x0 to x3 of an element lie a quarter
carrier period apart. For a carrier A cos(wt + phi) they are A cos(phi),
-A sin(phi), -A cos(phi) and A sin(phi), so I = x0 - x2 = 2A cos(phi) and
Q = x3 - x1 = 2A sin(phi). This is quadrature demodulation at a quarter of
the sample rate with decimation by four. Each element gets one complex
sample every 16 core cycles (8.33 MS/s), and I and Q are signed 13-bit
values from -4095 to 4095.

Coarse delay
~~~~~~~~~~~~

Each element is delayed by d_e whole complex samples, from 0 to 31, which is
0 to 3.72 us in steps of 120 ns. We keep the last 32 samples of every
element in SRAM, and the feeder reads the sample that is d_e frames old. A
sample that would come from before the firing started is replaced by zero,
because the SRAM still holds the previous firing's data there.

Phase accumulators and tables
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The fine steering follows the offset-beam phase ramp of the SKA Central
Beamformer Concept Description, section 4.2 (Antenna Beam Generator), in the
form described there as method 3. A phase accumulator is only five bits
wider than its rate, so that it holds every bit of each rate addition, and
its top bits address 8-bit sine and cosine tables in front of a complex
multiplier. The section derives an 11-bit rate and a 16-bit accumulator from
the allowed phase error, and we keep those widths.

In the reference the accumulator steps once per frequency channel and serves
one antenna of one beam. We give every element of every beam its own 16-bit initial
phase, 11-bit signed rate and 16-bit accumulator, and step the accumulator
once per output frame. The sample that element e delivers in output frame n
is the delayed one, x_e[n - d_e], and it is rotated by bits 15:8 of
phase0_e + n * rate_e (mod 2^16). The step index is the output frame, not
the sample's own frame number. For example, with d_e = 4, rate_e = 1000 and
phase0_e = 0, output frame 10 carries sample 6 and uses phase 10,000, so the
table index is 39 (and not 23, which sample 6 would give).

The tables hold round(127 cos(2 pi i / 256)) and round(127 sin(2 pi i / 256))
for i = 0 to 255, so every entry fits in 8 signed bits (index 39 gives 73
and 104). The interface specification gives the exact sum that the reference
model computes.

Rotation, sums and rounding
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each sample is multiplied by C + jS, giving re = I*C - Q*S and
im = I*S + Q*C. Since the magnitudes of C and S add up to at most 180 in
the tables, the widths follow directly:

.. list-table::
   :header-rows: 1

   * - value
     - largest magnitude
     - signed bits
   * - one product (I*C)
     - 4095 x 127 = 520,065
     - 20
   * - one rotated sample (re or im)
     - 4095 x 180 = 737,100
     - 21
   * - sum of four lanes
     - 2,948,400
     - 23
   * - subarray of 16 elements
     - 11,793,600
     - 25

The accumulators are 26 bits wide, one more than needed. Each total is shifted
right by 8, rounded half to even and saturated to 16 bits. A total of 384
(1.5 after the shift) gives 2, 640 (2.5) gives 2, and -384 gives -2.
Saturation is reachable. Sixteen elements at I = Q = 4095 and table index 224
(C = 90, S = -90) give 11,793,600, which is 46,069 after rounding and leaves
as 32,767.

Frames and element order
------------------------

We call the 16 core cycles in which every element delivers one sample a
frame. The AFE sends one beat per cycle, so a frame has 16 beats, and beat k
carries elements 4k to 4k+3, element 4k+c on lane c. Element (row, col) of
the patch is in subarray s = 2*(row/4) + col/4 and has index
e = 16*s + 4*(row%4) + col%4. So beats 4s to 4s+3 carry subarray s, and
beat 4s+3 is its last beat. For example, element (5, 6) is in subarray 3,
has index 54 and arrives on lane 2 of beat 13.

A firing starts on a rising edge of the registered receive gate, and its
first delivered beat is beat 0 of frame 0. Frames are counted from there
through the firing. The interface specification gives the lane bit
positions, the start rule after reset and the handling of cycles without a
valid beat.

Pipeline and latency
--------------------

Every stage has one fixed cycle count, so the latency is a single number.
Counting from the cycle t in which a subarray's last beat is on the AFE
port, the stages fall into five parts:

.. list-table::
   :header-rows: 1

   * - part
     - cycles
     - registers
   * - capture and demodulation (top, west end of the south strip)
     - t+1 to t+2
     - 2
   * - SRAM write, read, access and DOUT register (beside each SRAM)
     - t+3 to t+6
     - 4
   * - feeder (memory bay) and strip repeater
     - t+7 to t+8
     - 2
   * - tile input, phase select, tables, products, lane sums, four-lane
       sum, accumulator, round
     - t+9 to t+16
     - 8
   * - return register, collector, ``ser_data`` register
     - t+17 to t+19
     - 3
   * - total
     -
     - 19

So L = 19. The five tiles finish a subarray in the same cycle, and the
collector sends its sums as a group of ceil(NUM_BEAMS/2) consecutive beats,
beams 2j and 2j+1 in beat j. With five beams the group has three beats, and
the upper half of the third is 0. The last sum of a group leaves at
L + ceil(NUM_BEAMS/2) - 1, which is 21 with five or six beams and 20 with
four. The limit is 32, so we have 11 cycles of margin. Subarrays end four
beats apart, and a group of at most three beats fits
between them. The delays d_e select older samples and don't change L. The
per-cycle stage table is in the interface specification.

Advance, hold and drain
-----------------------

Capture and demodulation run every cycle, so the registered gate and valid
are always current. From them the top forms one registered enable at t+2:

   advance = (gate and valid) or drain

The 13 stages from t+3 (SRAM write) to t+15 (accumulator) move only when
advance is high. Otherwise their registers hold through their clock gates,
and the SRAMs are not accessed. A cycle with
the gate high and valid low therefore holds the whole pipeline for one
cycle. The stages after the accumulator run every cycle and act only on the
valid bit that travels with the data.

A valid bit and a firing-start marker travel with every beat. SRAM writes
and phase updates are qualified by the valid bit. The start marker clears
the accumulators and makes each tile reload its initial phases. The reload
happens when the new firing's first frame reaches the rotator, not when the
gate rises, so a new firing can enter while the previous one drains.

The drain starts in the cycle after the registered gate falls. The last beat
is loaded into the t+3 register by the advance it produced itself, and needs
12 more advancing cycles to reach the accumulator at t+15, so the drain
lasts 12 cycles. A subarray's sum leaves only after its last beat has
passed the accumulator, so a subarray cut short by the gate produces nothing
and no partial sum can leave at the start of the next firing.

If the gate rises again before the drain has ended, the drain stops. The
new firing's beats then move the pipeline, and the old firing's last beats
move on with them. Its complete subarrays still leave, and a hold in the
new firing delays them as well. The interface specification gives the
window in which a hold delays a sum.

Memories and the feeder
-----------------------

Eight two-port 256x32 SRAMs (``RM_IHPSG13_2P_256x32_c2_bm_bist``) hold the
last 32 samples of every element, packed as {Q, I} in the low 26 bits of a
word. Port A writes and port B reads. Lane c of beat k in frame n is written
to

* bank 2c + k%2,
* word 32*(k/2) + n%32.

Each bank holds eight elements, and each (bank, word) pair is written once
every 32 frames. In every cycle the four lanes of one beat are written to
four banks of one parity, and the feeder reads the same beat's element
positions exactly one cycle later. Element e is read at word
32*(k/2) + (n - d_e)%32.

The macro has no conflict handling of its own, so the schedule must keep a
read away from a write at the same address. Because the read lag is one
cycle, the banks read in a cycle are those of the previous beat, whose
parity differs from that of the beat being written. A read and a write therefore never
meet in the same bank, let alone at the same address. A new firing can't
break this because its beat 0 always follows at least one cycle with the gate
low, which reads nothing.

For example, take element 54 (lane 2 of beat 13) with d_54 = 5. In frame 40
its sample is written to bank 5 at word 32*6 + 8 = 200. One cycle later beat
14 is written to banks 0, 2, 4 and 6, while bank 5 is read at word
192 + 35%32 = 195, which holds the sample of frame 35, written 80 cycles
earlier. In frame 3 the read address would be 192 + 30 = 222, which holds
the previous firing's data, so the feeder sends zero instead.

Zero delay is the tightest case. The sample is written on one edge and read
on the next, and the one-cycle lag is what makes it available.

The SRAM's clock-to-output is long, so DOUT goes straight into a register
placed at the macro's pins (t+6), and the feeder's choice of four out of
eight banks and the zero fill happen in the next cycle (t+7). The feeder
broadcasts 4 x 26 = 104 data bits with the beat number, the valid bit and
the start marker, 110 bits in all. ``A_DLY`` and ``B_DLY`` are tied high, as
the macro requires, and the BIST inputs and ``VDDARRAY!`` are handled in the
SRAM wrapper and the power grid.

Beam tile
---------

A tile holds the state of 64 elements for one beam, each with a 16-bit
initial phase, an 11-bit signed rate and a 16-bit accumulator, 2,752 flops in all. The
state is arranged as four lanes of 16 entries, matching the feed. Lane c
reads entry k at beat k through a 16:1 multiplexer, selected by the lane's
own copy of the beat number. The element order is fixed, so the phase read
runs one stage ahead of the data, and the multiplexer, the tables and the
multipliers each sit in a stage of their own.

Each lane has one adder that writes entry k back with p + rate (or
phase0 + rate in the first frame). An entry is written once per frame, so
every entry has its own clock gate. Four complex multipliers (16 real 13x8
multipliers) rotate the four lanes, the lanes are added, and two complex
accumulators alternate between subarrays, so that one can be rounded while
the next subarray starts. The tile sends four 32-bit sums per frame, each
with a one-cycle ``sum_valid``.

Every tile port is registered inside the tile except ``feed_advance``, which
is the tile's own copy of the advance register and drives the clock-gate
enables directly. The configuration bus writes and reads one element's
phase and rate at a time. Its address and write data are shared by all
tiles, and each tile has its own write and read strobes. A tile returns the
element read on ``sum_data``, flagged by ``cfg_rvalid``, in a cycle without
a sum. The top's return registers carry it to the collector, which passes
the one answer on to the registers. So the only configuration net that
leaves a tile is one flag, and no read bus runs through the spine (five 27-bit
buses did before floorplan-4). The ports are listed in the interface
specification.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - clock
     - functional period
     - shift period
     - drives
   * - ``clk``
     - 7.5 ns
     - 40 ns
     - the pipeline, the SRAMs, the tiles and the configuration registers
   * - ``aclk``
     - 15 ns
     - 40 ns
     - the AXI4-Lite slave

``aclk`` is the chip's divide-by-two of ``clk``, and every rising edge of
``aclk`` coincides with a rising edge of ``clk``. Both come from one source
with a fixed phase, so every path between them is an ordinary timed path of
7.5 ns, and the slave hands writes to the core through registers without
synchronizers. A synchronizer would add two or three cycles to every write
and protect nothing, since no path between the two clocks is asynchronous.
Instead the handoff is a one-cycle strobe on a ``clk`` edge aligned with
``aclk``, and the configuration registers live in the core domain. What a
handoff does need is equal clock latency on both sides, which the clock
tree provides (see the timing budgets).

The chip's divider adds its own clock-to-output, so the interface
specification lets the rising edges of ``aclk`` lie up to 0.1 ns either
side of those of ``clk`` at the block's pins. The constraints take this
offset as 0.1 ns more uncertainty on every path between the two clocks,
each way and in both modes, so those paths are timed with 0.325 ns for
setup and 0.15 ns for hold. We first wrote it as a source latency range of
-0.1 to +0.1 ns on ``aclk``, but that also counted 0.2 ns against the AXI
outputs, whose outside budgets already follow ``aclk``, and sign-off failed
their hold at the fast corner by 0.016 ns (run record floorplan-3). With
the uncertainty, the worst handoff hold is +0.089 ns at the fast corner.

``rst_n`` resets the core domain and ``aresetn`` the AXI domain. A core
reset clears the pipeline, the firing state, the flags and the
configuration. An AXI reset clears only the slave, and the core keeps
running. Both pins are synchronized, for assertion as well as release, by
two-flop synchronizers on ``aclk``. The core reset uses ``aclk`` too, so
that both resets change on edges that both domains share. Each side reads
the other side's synchronized reset directly, as an ordinary timed path,
and ignores the other side's handoff while it is low.

An earlier version asserted both resets asynchronously. That left a hazard
that no simulation shows. With a write in the slave's handoff registers and
its toggle about to be taken by the core, ``aresetn`` falling just before
that ``clk`` edge clears the handoff registers at slightly different times,
so the core can take the toggle with some address or data bits already
cleared, or go metastable. A lone core reset did the same to the responses
entering the running slave, and the outputs fell at any time within the
cycle. With the assertion synchronized, every reset pin of every register
changes on a clock edge and is timed for recovery and removal. The
registers that cross between the domains (the slave's request registers,
the core's response registers) and the registers that drive outputs are
cleared synchronously, so their reset is part of their data path and is
timed like any other path. The price is two ``aclk`` cycles of assertion
delay and a minimum reset pulse of two ``aclk`` cycles, with the clocks
running. The outcome for a transfer caught by either reset is given in the
interface specification.

There are two modes, ``func`` and ``shift``. In shift both clock ports run
at 25 MHz with ``scan_en`` high, because the chip bypasses its ``aclk``
divider in test. ``scan_mode`` is high throughout test and bypasses the
reset synchronizers, so that the resets are controllable from the pins. The
constraints are written per level and per mode.

Timing budgets
--------------

These are the paths that set the floorplan. Each gets its own run record
when it first binds.

.. list-table::
   :header-rows: 1

   * - path
     - budget
   * - SRAM read
     - DOUT into a register at the pins, about 1.5 ns of wire and setup
       after the access
   * - SRAM inputs
     - registers at the pins, hold buffered, setup negative
   * - advance to every tile
     - one copy per tile at its pins, 1.5 ns to the tile pin, about 5 ns
       inside the tile to the clock-gate enables
   * - feed broadcast
     - feeder to strip repeater, repeater to tile inputs, 3.0 ns at the tile
       pins
   * - sums to the collector
     - registered at the tile output (1.5 ns to the pin), in the strip and
       at the collector
   * - AFE inputs
     - 3.0 ns input delay, captured at the pins
   * - serializer outputs
     - 3.4 ns output delay, launched from the pins
   * - AXI4-Lite
     - 7.5 ns of the 15 ns ``aclk`` period outside the block each way,
       registered at the pins

The port budgets are measured from the mean clock arrival at the port
registers of each interface, so those registers must also be balanced with
each other.

SRAM read
~~~~~~~~~

The kit's slow Liberty gives a clock-to-output of 5.25 to 5.57 ns over its
table. With a register at the pins (about 10 fF) and 0.1 to 0.2 ns of clock
slew it is about 5.33 ns, and the 5% late derate makes it 5.6 ns. That
leaves 7.5 - 5.6 - 0.225 = 1.67 ns, and about 1.5 ns after the flop's setup.
A long DOUT net would raise the access itself (5.57 ns at 64 fF) and eat the
rest, so the DOUT registers sit at the macro's pins and the bank select
waits for the next cycle. The SRAM's clock pin and its DOUT registers are
driven from one branch of the tree, so that little of the clock path is
outside the common part.

The routed top of floorplan-3 bears this out. Its worst register path at
the slow corner on extracted wires is an SRAM read, 5.61 ns of access into
the DOUT register with 1.18 ns of slack. The routed tile's worst slack in
sign-off is +0.439 ns, at its ``sum_data`` outputs.

SRAM inputs
~~~~~~~~~~~

The same Liberty asks for about 0.6 to 0.85 ns of hold on the address, data
and enable pins at the slow corner for ordinary slews (about 0.3 ns at the
fast corner), with a negative setup of about -0.55 to -0.65 ns. A register next to
the pin can't meet that by itself, so we expect about 0.5 ns of hold
buffering on each of the roughly 48 timed input pins per macro (about 380 in
all), and the setup side can afford it. With ideal clocks the placed top
missed hold by up to 0.64 ns at an SRAM data input, as expected. The flow
repairs hold at the slow and the fast corner after the clock tree, and the
routed top passes sign-off with +0.082 ns of hold at the fast corner.

The figures from the SRAM model in this plan (access time, setup, hold,
outline and pin positions) rest on the kit's Liberty and LEF views. We have
not characterized the macro ourselves.

Advance
~~~~~~~

The registered gate must stop or start every gated stage in all five tiles
in the next cycle, and this can't be pipelined, because the time-multiplexed
phase state is indexed by one shared beat count. The advance register is
therefore copied 16 times, once for each tile, each bank, the feeder and
each strip repeater, and every copy is kept apart in synthesis. A copy's
input comes from the capture registers at the west end, which is up to
about 3 mm of buffered wire in a full cycle. Each tile's copy is fixed
before global placement in the free row nearest its tile's
``feed_advance`` pin, 13.73 um from it, so that the long wire is on the
copy's input. In the routed top that input has 2.76 to 3.80 ns of setup
slack, and ``feed_advance`` reaches each tile 0.39 to 0.50 ns after its
copy's clock at the slow corner. Left to the placer, the copies were drawn
towards their inputs and ``feed_advance`` took up to 2.02 ns (review F6,
run record floorplan-3). The 1.5 ns budget to the tile pin leaves
7.5 - 1.5 - 0.225 = 5.8 ns inside the tile. The clock gates are clocked
ahead of the leaf flops and have their own setup, so about 5 ns remain for
the enable net, which fans out to every clock gate of the tile's gated
stages and its 64 entry gates.

Feed broadcast and sums
~~~~~~~~~~~~~~~~~~~~~~~

Each of the 110 feed bits leaves the feeder register at the top of the
memory bay for a repeater register in each strip. The south repeater is
right above the feeder, and the north one is reached through the middle gap
of the SRAM row (about 0.19 mm). From the repeaters the feed runs along the
strips to the tiles, to three in the north and to the two at the ends of
the south row, up to about 1.6 mm. Each feed bit thus spans about 3 mm of
buffered wire across the die, but no hop is longer than about 1.6 mm, and
the tile's 3.0 ns input budget covers that hop. In the placed top
(top-place-4) the feed reached the tile pins by 2.43 ns. The tiles' sums
take the reverse way, through a return register per tile in the strip, to
the collector towards the east end of the south strip.

Tile port budgets
~~~~~~~~~~~~~~~~~

The tile port budgets are the project's own. Inputs registered in the tile
may arrive 3.0 ns after the clock edge at the tile, ``feed_advance`` 1.5 ns,
and outputs leave within 1.5 ns. The 3.0 ns cover the top's launch register
and one hop of about 1.6 mm, and leave the tile's input register
7.5 - 3.0 - 0.225 = 4.3 ns for its short path at the pins. An output that
leaves within 1.5 ns gives the top 7.5 - 1.5 - 0.225 = 5.8 ns for its
return wire.

Clock latency across the levels
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - point
     - target
     - routed, slow
     - routed, fast
   * - tile clock pin to the tile's flops (mean)
     - about 1.0 ns, carried in the tile's timing views
     - 1.196 ns
     - 0.507 ns
   * - the top's ``clk`` at the tiles' clock pins
     - set by the row below
     - 1.369 ns
     - 0.576 ns
   * - the tiles' port registers, and the top registers that launch into
       them and capture from them
     - equal
     - 2.470, 2.488 and 2.433 ns
     - 1.049, 1.054 and 1.024 ns
   * - handoff registers on ``clk`` and on ``aclk``
     - equal
     - 2.419 and 2.458 ns
     - 1.029 and 1.039 ns
   * - SRAM clock pins
     - equal to the registers at the same macro's pins
     - up to 0.169 ns ahead
     - up to 0.073 ns ahead
   * - clock gates behind ``feed_advance``
     - ahead of the leaf flops, listed as an offset if sign-off counts
       them as port registers
     - not counted
     -

The routed figures are means over each group, from the routed top of
floorplan-3, and the tile's own from its sign-off run. The tile's tree came
out at 1.23 to 1.31 ns of insertion at the tree stage, about 0.2 ns deeper
than planned. Its depth is set by the 143 clock gates, with 16 to 190 flops
each, and the kit's fanout limit of 8, and none of four tree settings came
nearer 1.0 ns (run record tile-route-1).

The tile's tree is built first and its views carry its clock paths. The
top's ``clk`` tree is built against those views. If the top ignored them, a
feed bit launched at about 0 ns would reach a tile flop clocked at 0.5 ns
at the fast corner and miss hold on every bit. After routing, each tile's
clock pin gets buffers in front of it, counted on the extracted wires
against the mean of the view's shortest and longest clock paths. Aimed at
the shortest path alone, they left beam 0's output registers 0.164 ns
behind the top's (run record top-route-1).

``aclk``'s tree is much shallower than ``clk``'s and came out 1.08 ns ahead
of it at the handoff registers at the slow corner. Buffers between the
``aclk`` port and its tree close that gap, because any mismatch there is a
hold miss on every handoff bit. Their count is set at the tree and again
on the extracted wires, and it weighs the fast corner's gap twice the slow
one's, since hold binds there. The core reset's synchronizer runs on
``aclk`` and reaches every ``clk`` register, so an ``aclk`` register that
drives a reset pin is not counted as a handoff register, or the whole core
would set the target (run record make-signoff-3). Flat timing across both
levels' sign-off netlists and parasitics finds the two sides of the
handoff 0.140 ns apart at the slow corner and 0.049 ns at the fast corner,
against a limit of 0.15 ns (run record make-signoff-5). That is close to
the limit: the gap was 0.035 ns on floorplan 4 before metal fill changed
the tile's views, and the top's tree was then built again against them.

The tree builder gives each SRAM's two clock pins a leaf of their own,
ahead of the registers at the macro's pins. That is the safe side for the
read's setup and for the hold of the SRAM's inputs, so the pins were left
there. Sign-off's port skew check counts only the tile's 4,035 flops as its
port registers and finds them within 0.062 ns, so the clock gates need no
offset.

Floorplan
---------

The die is 3,033.60 x 1,896.00 um (5.75 mm2), exactly 1.6:1, with its long
sides north and south. Three tiles sit in the north row and two in the
south row, at its west and east ends, so that every tile's pins are on its
edge facing a horizontal spine through the middle of the die. The north row
is in R0 and the south row in MX, except that the west tile of each row is
mirrored east to west besides (MY in the north row, R180 in the south row).
A tile's feed pins are at the west end of its pin row, so the mirror turns
the west tiles' feed pins towards the middle of the die, and the feed
reaches them without running along the strip over the whole tile. The
middle column of the south row is the memory bay. AFE pins are on the west
edge beside the south strip and serializer pins on the east edge beside the
north strip, and the AXI, clock, reset and scan pins are on the north edge,
right over the two channels between the north tiles.

The spine holds, from north to south:

* the north strip, with the north tiles' advance copies and return
  registers, the AXI slave under the channels and the collector towards its
  east end (the north feed repeater sits in the middle gap),
* one row of four SRAMs (banks 0 to 3) in R0 with their pins facing south,
  with a gap near the middle and one between the two SRAMs of each half,
* the south strip, with capture and demodulation at its west end, the
  registers of banks 0 to 3, the south feed repeater, the south tiles'
  advance copies and return registers, and the configuration registers,
  whose delays the feeder below reads.

The memory bay holds banks 4 to 7 as two facing pairs. In each pair an SRAM
in R0 sits over one in MX, so that their pins face each other across a
channel that holds the registers of both. Banks 6 over 7 stand at the south
edge and banks 4 over 5 right above them, the two halos apart. The feeder
takes the rest of the bay, between the upper pair and the spine, where the
read data of the bay and of the spine meet, and its cells can spread into
the south strip above.

The collector sits with the north tiles because three of the five tiles'
sums arrive there, and the serializer pins stand beside it. With those
pins beside the south strip, as in floorplan 3, the collector's 66 outputs
crossed the SRAM row in its east space and overflowed it.

Main sizes
~~~~~~~~~~

The tile's core is sized from its cell area after the clock tree and the
repairs, not from the synthesized area. Synthesis gives 338,014 um2 of
cells, which is 396,612 um2 once every flop is its scan twin. The first
routed tile (tile-route-1) grew from there by 8.3% through the clock tree,
the repairs and the port buffers, so at 58% the core must hold
396,612 x 1.083 / 0.58 = 740,569 um2.

The die follows from the top's utilization. The top's cells and SRAMs take
about 1.01 mm2, so at 53% they need about 1.90 mm2 outside five tiles of
0.77 mm2, a die of about 5.75 mm2, which at 1.6:1 is about 3,030 um wide.
That leaves 3,030 - 4 x 702.83 = 219 um of gaps in the SRAM row and a spine
of about 320 um, where floorplan 3 had 271 um and 378 um. Three changes make
the spine's nets fit:

* A tile returns its configuration read data on its sum outputs (see the
  beam tile), which takes five 27-bit read buses out of the strips and the
  gaps.
* The west tiles are mirrored, which takes the feed out of the strips over
  them.
* Metal3, which carries the strips' east-west nets with Metal5, keeps the
  tile's share of 0.15 instead of half. The strips then have 4 tracks per
  um of height (0.85 of a 0.42 um pitch on each layer).

With tiles of w x h, channels c, edges e between the tile rows and the
die's edge, and the spine s, the die is W = 3w + 2c + 2e wide and
W / 1.6 = 2h + s + 2e tall. Every term is kept on the grid, so that each
tile's origin lies on the 0.48 um site grid and the 3.78 um row grid. The
channels are whole sites under 40 um, the west and east edges whole sites
over 2 um, the south row one row above the die's edge and the north row on
whole rows below its north edge, and the height is exactly the width over
1.6. A width of whole 0.48 um sites over 1.6 is a whole number of 0.3 um
steps, so the height lies on the manufacturing grid. For each row count
near the solution of these two equations, the floorplan takes the narrowest
core width on the site grid that still leaves a spine of at least 315 um,
and it keeps the smallest of these cores that holds 740,569 um2.

.. list-table::
   :header-rows: 1

   * - item
     - arithmetic
     - result
   * - tile core
     - 204 rows of 3.78 um, 2,016 sites of 0.48 um
     - 967.68 x 771.12 um, 746,197 um2 (740,569 needed)
   * - tile outline
     - core with margins of 7.68 um (east and west) and 7.56 um (north
       and south)
     - 983.04 x 786.24 um (772,905 um2)
   * - die width
     - 3 x 983.04 + 2 x 39.84 + 2 x 2.40
     - 3,033.60 um
   * - die height
     - 3,033.60 / 1.6
     - 1,896.00 um (1.600:1)
   * - tile rows
     - south row one row above the die's edge, north row 293 rows up
     - y = 3.78 and 1,107.54 um
   * - spine
     - 1,107.54 - 3.78 - 786.24, that is 82.27 (north strip) + 136.97
       (SRAM row) + 98.28 (south strip)
     - 317.52 um
   * - SRAM row
     - 8.16 + 702.83 + 36.37 + 702.83 + 99.25 + 702.83 + 56.05 + 702.83
       + 22.45
     - 99.25 um middle gap
   * - memory bay
     - one tile column under the spine: 3.78 um at the die's edge, two
       pairs of 2 x 136.97 um of SRAMs around a 59.59 um channel, 21.79 um
       between the pairs and 97.39 um for the feeder
     - 983.04 x 790.02 um
   * - area outside the tiles
     - 3,033.60 x 1,896.00 - 5 x 983.04 x 786.24 um2
     - 1.887 mm2
   * - SRAMs
     - 8 x 702.83 x 136.97 um
     - 0.770 mm2
   * - top utilization, routed
     - (standard cells, antenna diodes aside, + 0.770 mm2 of SRAMs)
       / 1.887 mm2
     - 53.1%

Tile utilization is the tile's standard-cell area over its core, with a
target of 58%, and the routed tile is at 57.9%. Top utilization is the
top's standard-cell and SRAM area over the die less the tiles' outlines,
with a target of 53%. The channels between tiles are 39.84 um wide, within
the 40 um limit. The figures are from the run record floorplan-4.

The outline leaves no room for a later ECO. The routed top is at 53.47%
(release 1.1), and the floorplan check allows 0.5 points above the 53%
target, which leaves 566 um2: less than nine of the kit's smallest scan
flops (63.5 um2 each), with no gate, logic or buffer. ECO 1 needs more
than that (see ECO 1), and a block that expects functional ECOs would need
this room planned into its floorplan. ECO 2 returns the area by recovery
on ECO 1's routed top (see ECO 2).

Three earlier floorplans kept the arrangement and changed only the tile's
size: 44.2% (top-place-4), 45.3% (top-route-2) and 48.1% (floorplan-3). In
all of them the die was as wide as the SRAM row plus the gaps that the
nets crossing it needed, and the strips needed their 378 um. The spine was
first planned at 295 um, where its global route exceeded the router's share
by 17,247 tracks, mostly in the strips beside the SRAM row (top-place-3).

Crossings
~~~~~~~~~

The SRAMs block Metal1 to Metal4, so signals cross the SRAM row only in its
gaps, on the vertical layers Metal2 and Metal4. The top keeps half of
Metal2 for the router (the tile keeps 0.35 of it), which gives the gaps 2.8
tracks per um. The row leaves 216.52 um for its gaps in all, and their
widths come from trial placements judged by their global route (run record
floorplan-4).

.. list-table::
   :header-rows: 1

   * - gap
     - width
     - nets that cross it
   * - west end
     - 8.16 um
     - almost none, since the AFE pins stand beside the south strip
   * - between banks 0 and 1
     - 36.37 um
     - the south-west tile's sums and configuration, about 35 nets
   * - middle gap
     - 99.25 um
     - the feed to the north strip (about 110 nets), and the configuration
       and AXI handoff between the registers and the feeder's delays
   * - between banks 2 and 3
     - 56.05 um
     - the south-east tile's sums, the collector's read data and feed
       bits turning south; at 40 um it overflowed by about 500 tracks
   * - east end
     - 22.45 um
     - the east column's configuration; at 18 um it overflowed

The routed top's global route ends 495 tracks over the router's share, all
on edges that still have free tracks, and the detailed route is clean.

We keep the top's signals off the tiles, whose outlines block Metal1 to
Metal4 and whose Metal5 carries their supply straps. The 128 north pins
(106 AXI, 4 clock and reset, 18 scan) therefore come down the two channels
between the north tiles, 64 each. The channels are kept free of cells, so
that their tracks carry only these nets and the AXI slave sits in the north
strip below them. Each channel also carries a TopMetal1 pair, whose via
stacks reach down to the rails at the die's edge, so the pins keep off a
20 um stretch of the channel's edge under it.

Power grid
----------

.. list-table::
   :header-rows: 1

   * - level
     - rails
     - straps
     - supply pins
     - share of the 3% static drop
   * - tile
     - Metal1, 0.44 um
     - Metal4 (vertical) and Metal5 (horizontal), 2.0 um wide at a
       75.6 um pitch
     - Metal5
     - 1.5%
   * - top
     - Metal1, 0.44 um
     - TopMetal1 (vertical) over the whole die, VDD and VSS pairs of
       4.0 um with 4.0 um between them at a 73.06 um pitch. Metal5
       (horizontal) over every SRAM, 3.0 um wide at a 16 um pitch.
     - TopMetal1
     - 1.5%

The drops of the two levels add, so the 3% per rail is shared out as 1.5%
in the tile and 1.5% in the top. The TopMetal1 pitch is the tile pitch over
14 (1,022.88 / 14), and one pair is centred on the first channel between
the north tiles, so each channel holds a pair. The straps cross the tiles
and join their Metal5 pins through vias. Metal5 runs parallel to the rails,
so the top's Metal1 rails join TopMetal1 directly through via stacks, and
the top has no Metal5 straps of its own outside the SRAMs. Every SRAM, the
bay's included, gets Metal5 straps across it, which drop to its Metal4
supply pins (``VDD!``, ``VSS!`` and ``VDDARRAY!``, which joins ``VDD!``) and
rise to the TopMetal1 straps above. TopMetal2 is left empty for the chip.
The grid step fails when either net has unconnected shapes, or when a tile
or an SRAM has no vias to its supply pins on either net.

Sign-off computes the static drop from the activity of the testbench's
workload run, with the supply ideal at each level's own pins. The tile
drops 0.146% (1.75 mV on ``VDD``) and the top 0.137% (1.65 mV), each
against its 1.5% (run record make-signoff-5).

Test
----

We use full scan with mux-D flops, eight chains in every tile and eight in
the top. Chain i runs from ``scan_in[i]`` through the top's chain i and then
through chain i of every tile to ``scan_out[i]``. The tiles follow the
floorplan, first the north row from west to east and then the south row
from east to west. The flops are swapped for their scan twins after the
floorplan, and the chains are stitched by location after global placement.

.. list-table::
   :header-rows: 1

   * - level
     - flops
     - flops per chain
   * - tile
     - 4,035
     - 504 or 505
   * - top's own
     - 2,220
     - 277 or 278, and one lockup latch
   * - whole block
     - 22,395
     - 2,797 to 2,803

In the tile the flops are split into eight strips of equal count from west
to east. Chain i runs north through the west half of strip i and back south
through its east half, so it starts and ends near the pins on the south
edge. In the top each chain enters over the first north channel, passes its
share of the ``aclk`` flops (10 to 12) and a lockup latch, and then
takes the ``clk`` flops of one eighth of the die from west to east, ending
beside the first tile's scan pins. The longest chain needs 2,803 shift
cycles, or 112 us at 25 MHz. The shift simulation traces every chain
through both levels' final netlists and shifts random bits through all
eight at once, and it passes on the routed layouts of floorplan-3.

The clock gates are ``sg13g2_slgcp_1`` behind a wrapper, with ``scan_en`` on
their test enable (``SCE``), so that every flop shifts. The lockup latch
(``sg13g2_dllrq_1``) is transparent while ``aclk`` is low and sits where a
chain leaves its ``aclk`` flops for ``clk`` flops. The two trees differ in
depth, and the latch holds the bit for half a cycle, so that a ``clk`` edge
arriving later than ``aclk``'s still captures the previous bit. Every chain
crosses from ``aclk`` to ``clk`` once and never back, so it has exactly one
latch.

Metal fill and density
~~~~~~~~~~~~~~~~~~~~~~

Both levels are filled with the platform's fill rules after routing, kept
5 um inside each outline: the tile on Metal1 to Metal4, which it routes,
and the top on Metal1 to TopMetal1, with Metal5 and TopMetal1 filled over
the tiles too. Each GDS is therefore fill-complete on the layers that it
owns. The kit's density rules are rules of a filled chip, read on the
whole die after the chip's own fill, and the specification fixes no
density for the block, so the block's sign-off leaves them to the chip.
The chip's fill must add TopMetal2, Activ and GatPoly, bring Metal1 to
Metal4 up to their global minimum of 35%, and raise Metal2 and Metal3 in
the 800 um windows, which over this block are mostly the tiles' own
routing. The densities that the block brings, read on the merged GDS in
make-signoff-5, are in the integration notes.


Sizing
------

The kit's smallest mux-D scan flop, ``sg13g2_sdfrbpq_1``, is 63.5 um2, so
the flops are more than half of every level's cell area. For the rest we
counted about five cells per adder bit, five ``sg13g2_mux4_1`` per bit of a
16:1 multiplexer, about 300 cells per 13x8 multiplier and about 250 cells
per 256-entry table. The tile was estimated as follows before the RTL
existed. Synthesis flattens the tile, so only its flops and clock gates can
be counted by unit, and the other cells are compared in the total.

.. list-table::
   :header-rows: 1

   * - tile unit
     - rule
     - flops
     - other cells
     - area (um2)
     - measured
   * - phase state
     - 64 x (16 + 11 + 16) bits
     - 2,752
     -
     - 174,800
     - 2,752 flops
   * - entry clock gates and write decode
     - 64 gates
     -
     - 250
     - 3,300
     - 128 gates (initial phase and rate, accumulator)
   * - phase select
     - 4 lanes x 43 bits of 16:1
     -
     - 860
     - 32,800
     - in the total
   * - phase adders
     - 4 x 16 bits
     -
     - 320
     - 2,900
     - in the total
   * - sine and cosine tables
     - 8 tables of 256 x 8 bits
     -
     - 2,000
     - 18,000
     - in the total
   * - multipliers
     - 16 of 13 x 8 bits
     -
     - 4,800
     - 43,200
     - in the total
   * - lane sums, accumulators and rounding
     - about 450 adder bits
     -
     - 2,250
     - 20,300
     - in the total
   * - configuration read-back
     - 27 bits of 64:1, unless shared with the phase select
     -
     - 570
     - 21,600
     - in the total
   * - pipeline and port registers
     - feed input, stages, sums, configuration bus
     - 700
     -
     - 44,500
     - 1,283 flops, 15 stage clock gates
   * - buffers, inverters and control
     - about 20% of the cells
     -
     - 3,300
     - 24,000
     - in the total
   * - tile total
     -
     - 3,452
     - 14,350
     - 385,400
     - 4,035 flops, 13,974 other cells, 396,105 um2 with scan flops

So the estimate was about 17,800 cells and 0.385 mm2, and synthesis gave
18,009 cells and 0.396 mm2 with scan flops. The phase state came out
exactly as counted, and the pipeline has more flops than we counted
because every register of the RTL is kept under its own name. The top's
own flops add up as follows.

.. list-table::
   :header-rows: 1

   * - top unit
     - flops (estimate, six tiles)
     - measured (five tiles)
   * - AFE capture, demodulation, beat and frame counts, advance copies
     - 314
     - 343
   * - SRAM write registers, 8 x (26 data + 8 address + 2 enables)
     - 288
     - 280
   * - SRAM read registers and DOUT registers, 8 x (9 + 26)
     - 280
     - 288
   * - feeder and two strip repeaters, 3 x 110
     - 330
     - 372
   * - coarse delays, 64 x 5
     - 320
     - 320
   * - return registers, collector and ``ser_`` outputs
     - 456
     - 399
   * - AXI4-Lite slave, handoff, control and reset synchronizers
     - 290
     - 218
   * - top total
     - 2,278
     - 2,220

We expected about 4,000 cells of logic (demodulation, zero fill and bank
select, delay lookup, address generation, register decode and read-back,
the collector's select) and about 3,700 buffers for the broadcast, the sums
and the configuration bus, so about 10,000 cells. Synthesis leaves those
buffers to layout and gave 4,603 cells, the 8 SRAMs and 5 tiles included.
Placement then more than doubles the count. Synthesis ties the SRAMs'
constant pins to one cell of each value, and placement gives them about
2,100 tie cells of their own. With 361 port buffers, the ``scan_en`` tree
and the buffers along the long feed, configuration and sum nets, the top
ends at 10,421 placed cells.

.. list-table::
   :header-rows: 1

   * - level
     - estimate (cells)
     - synthesized
     - placed
     - growth
   * - tile
     - 17,800
     - 18,009
     - 20,280 (20,250 on the five-tile outline)
     - +12.6%
   * - top's own, six tiles
     - 10,000
     - 4,696
     - 10,931
     - +133%
   * - top's own, five tiles
     -
     - 4,603
     - 10,421
     - +126%

The beam count ``NUM_BEAMS`` (4 to 6) is the sizing parameter. The cells
were counted at the first synthesis, the growth to placement was measured
on the trial placement, and ``NUM_BEAMS`` was then set so that the placed
cells of all levels together come nearest 118,000. With a placed tile of
T cells and a placed top of P cells, six beams are nearer than five while
6T + P - 118,000 < 118,000 - 5T - P, that is while 11T + 2P < 236,000.
With T = 20,280 and P = 10,931 this is 244,942, so five beams are nearer.

.. list-table::
   :header-rows: 1

   * - NUM_BEAMS
     - placed cells, all levels
     - from 118,000
     - sums per frame
   * - 4
     - about 4 x 20,250 + 9,900 = 90,900 (top not run)
     - about -27,100
     - 16
   * - 5
     - 5 x 20,250 + 10,421 = 111,671
     - -6,329
     - 20
   * - 6
     - 6 x 20,280 + 10,931 = 132,611
     - +14,611
     - 24

So ``NUM_BEAMS`` is 5, and the throughput is 4 x 5 = 20 sums per frame,
which meets the goal of four sums per beam per frame. The testbench reads
the beam count from its register. Five tiles need the arrangement described
under Floorplan. The counts are from placement before the clock tree and
the hold repair, and the decision stands on them as the rule says. Routed,
the tile has 22,013 cells and the top 13,327 (floorplan-3), 123,392 in all
with five tiles, so five is still the nearest count. The sizing run record
gives the runs behind the trial figures.

ECO 1
-----

ECO 1 adds the read-only register FIRINGS at 0x00C, a 16-bit count of the
firings started since the core reset, and changes ID to 0x4D424602. The
counter is a clock-gated register in the register file (``firings_q``,
behind its own gate ``u_gate_firings``), enabled by the capture's
registered gate rise. The frozen top is changed by a script on its routed
database, from a patched copy of the RTL (``eco/``).

We estimate its size from the frozen top's synthesized netlist and the new
one, simulated on the same 262,144 patterns of their registers, ports and
macro outputs. 51 register and gate inputs differ: the 16 new flops' data
and reset, 16 bits of ``response_data``, ``response_error``, and the new
gate's enable and test enable. Their cones need 97 logic cells that the
frozen netlist lacks, so with the 16 flops and the gate we expect 114 cells
added and 44 cells of the old cones left dead. The nets on these cells and
on the changed inputs, 258 in all, are the nets to route again.

.. list-table::
   :header-rows: 1

   * - figure
     - estimate
     - sign-off bound
   * - cells added
     - 114
     - 228
   * - nets rerouted
     - 258
     - 516
   * - cells moved
     - 0
     - 0

A released block's frozen nets keep their wires and the room around them.
The changed nets are routed in a scratch session in which every other net
is held as special wiring. A special wire carries no non-default rule, so
each held clock shape gets an obstruction as wide as its rule's spacing
exceeds the layer's, and a clock net's wire is never released. The router
keeps no spacing to an obstruction at a pin's access via, so the new cells
are legalized outside strips along the clock wires on Metal1 and Metal2,
as wide as the clock spacing plus 0.3 um. After the splice, a check
measures every routed net's metal against each held clock net's shapes and
fails below the rule's spacing.

The new clock gate takes its clock from a tree leaf that clocks flops
alone, none of them at the aclk to clk handoff and none behind a clock
gate, with room for one more load. It is the leaf nearest to the gate
(``clknet_leaf_151_clk``, 39 um away), and the gate drives the 16 flops
through an inverter at the gate and one leaf inverter for every eight
flops. Frozen signals with a buffer tree, such as the core reset and the
scan enable, reach the new cells through new buffers on the trees' leaves,
one for every eight loads, so the rest of each tree sees one buffer input
more. The gate and its inverters clock the new flops 0.46 ns (slow) after
the leaf's own flops, later than any frozen clk register. Antenna repair
runs in the scratch session with a 10% margin on the ratios, and the
splice carries the diodes that it adds.

The route also keeps new wires one spacing further from the resets' buffer
trees and from the clock leaves that have no rule, whose long runs beside
new wires had moved the tiles' resets by up to 0.09 ns.

The ECO came out at 167 cells added (35 of them repair buffers and 15 tap
buffers), 48 removed, none moved, and 354 nets rerouted (run record
eco-1), within both bounds.

ECO 2
-----

ECO 2 returns area and power on ECO 1's routed top, so that the top that
ships is back within its utilization. The top's flow buffers and upsizes
at placement, after the clock tree and at global route, and it never
recovers cells whose paths later gained slack. ECO 2 changes no function
and no other part of the design: it resizes cells in place and takes out
buffers that the flow's repair added, on ECO 1's routed database, with
ECO 1's route, splice and final stages (``eco/``).

A cell may take a smaller drive of the same function, in place, with its
lower-left corner kept. A buffer named by the repair (``rebuffer``,
``hold``, ``fanout``, ``load_slew``, ``max_length``, ``split``) may be
taken out, and its loads join its input net. The clock trees and every
cell on a clock net, the reset trees and bypass cells, every cell on a
port's net, the synchronizers, the lockup latches, the SRAMs and the
tiles stay as they are.

The choice is made on ECO 1's sign-off parasitics with sign-off's 5%
derate, in both modes at all three corners, by static timing alone:

* A resized cell keeps its smaller drive only where every path through it
  has at least a tenth of its clock's period (0.75 ns on clk, 1.5 ns on
  aclk) and 0.1 ns more of setup slack at the slow corner, and so do the
  cells that it drives, because a slower edge into one input slows their
  output on every path.
* A buffer goes only where the paths through it keep that setup slack and
  their hold slack, less the buffer's own delay and the wire delay of the
  joined net, stays 50 ps above the worst hold at each corner less 5 ps,
  with at most one buffer out on each net. Their two nets are timed as
  one, with both wires joined where the buffer stood.
* No net that a change routes again may come within half of the Liberty's
  capacitance and transition limits, since its new route can come out
  longer.
* In every mode and corner the worst setup and hold slack may move by at
  most 5 ps. Where one moves further, the changes on its path and beside
  it are undone.
* The router keeps no clock rule's spacing at a pin's access via. A change
  stays out where a moved pin lies within 0.3 um of a clock or reset tree
  wire, or where a net that it routes has a pin within 0.86 um (the clock
  rule's 0.56 um and a grid step) of a clock wire. Other held wires within
  0.3 um of a moved pin are routed again, unless they lie on a path under
  the setup limit or their hold needs their wire delay, in which case the
  change is undone.

The estimate (run record eco-2) resizes 44 cells and takes out 122
buffers, 120 of them hold delay cells, for 2,215 um2. That brings the top
from 53.58% to 53.46%, below release 1.1's 53.47%. The workload's power in
the top's own cells falls by 0.04 mW at the typical corner. It routes 202
nets again, 81 on moved pins and 122 joined, before the held wires beside
moved pins.

.. list-table::
   :header-rows: 1

   * - figure
     - estimate
     - sign-off bound
   * - cells resized
     - 44
     - 88
   * - nets rerouted
     - 202
     - 404
   * - cells added
     - 0
     - 0
   * - cells moved
     - 0
     - 0

After layout, a check on ECO 2's sign-off parasitics holds every resized
cell and every joined net to the same setup limits in both modes, and
their hold to the routed flow's 0.05 ns margin at every corner. It also
holds each mode's and corner's worst setup and hold slack to no more than
10 ps worse than ECO 1's, and reports a change of more than 10 ps the other
way (``make eco2-recovery-check``). The same check on ECO 1's top, with
the cells of its worst path named as resized, must fail
(``make eco2-recovery-check-broken``).

Six-beam derivative (mbf_top6)
------------------------------

The block that ships has five tiles, because five came nearest the planned
cell count (see Sizing). The derivative is the planned six-beam block, with
the same function, ports, register map, clocks, modes, port budgets and
targets, six tiles and 24 sums per frame. It carries ECO 1's function
(FIRINGS at 0x00C and ID 0x4D424602), and software tells the two blocks
apart by BEAMS, which reads 6 here. Its RTL is the frozen RTL with ECO 1's
patch and then ``derivative/six_beams.patch``, which sets NUM_BEAMS to 6,
applied by make to a copy. The modules are still ``mbf_top`` and
``mbf_tile``, so the released testbench runs on it unchanged, with case
files that the model writes again for six beams. The released tile and
top, ECO 1 and ECO 2 keep their sources, scripts and layouts.

Each subarray's group takes three beats on ``ser_data`` (beams 0 and 1, 2
and 3, 4 and 5), so a frame has 12 busy beats of 16, the beam pages run to
0x700, and beam 5 leaves at L + 2, the same last-sum latency as beam 4 in
the shipped block. As there, the bench's latency figure is the largest
latency of any sum (L + 2) and its spread is that of L, which must be the
same for every group. The interface specification has a section on these
differences.

The derivative has two sign-off levels of its own, ``mbf_tile6`` and
``mbf_top6``, with the shipped levels' clocks, modes, port prefixes and
bench figures.

Tile outline
~~~~~~~~~~~~

With the released 983.04 x 786.24 um tile, 53% and 1.6:1 fix the die at
about 3,239 x 2,024 um, and the spine between the tile rows at about
445 um. Two SRAM rows take 274 um of it, which leaves about 171 um for
three strips, where the shipped block needed 180 um for two strips with
four banks and the feeder outside the spine. Each um of spine costs 0.18
points of utilization, so the die can't grow into it. A tile as wide as
the die allows moves that height into the spine.

The tile is hardened again by the tile's stage scripts in a wider, shorter
outline, with the same core area at 58% (740,569 um2, from Main sizes) and
its pins on the long south edge, which faces the spine. The tile's
floorplan derives the core from the spine that the top needs, as for the
shipped tile. At a spine of 550 um it takes 190 rows and the narrowest
width on the site grid that leaves the top that spine.

.. list-table::
   :header-rows: 1

   * - item
     - arithmetic
     - result
   * - tile core
     - 190 rows of 3.78 um, 2,159 sites of 0.48 um
     - 1,036.32 x 718.20 um, 744,285 um2 (740,569 needed)
   * - tile outline
     - core with margins of 7.68 um and 7.56 um
     - 1,051.68 x 733.32 um (771,218 um2)
   * - die width
     - 3 x 1,051.68 + 2 x 39.84 + 2 x 2.40
     - 3,239.52 um
   * - die height
     - 3,239.52 / 1.6
     - 2,024.70 um (6.559 mm2)
   * - tile rows
     - south row one row above the die's edge, north row 341 rows up
     - y = 3.78 and 1,288.98 um
   * - spine
     - 1,288.98 - 3.78 - 733.32
     - 551.88 um
   * - area outside the tiles
     - 6,559,056 - 6 x 771,218 um2
     - 1.932 mm2

The top's cells and SRAMs take about 1.017 mm2 (1.009 mm2 with five tiles,
plus about 8,000 um2 for the sixth tile's repeaters, copies and return
registers), which is 52.6% of the area outside the tiles.

Floorplan
~~~~~~~~~

Two rows of three tiles face each other across the spine, the north row in
R0 and the south row in MX, with the west tile of each row mirrored east to
west besides (MY and R180), as in the shipped floorplan. The spine holds,
from north to south:

* the north strip, with the north tiles' advance copies, their sum return
  registers under each tile's sum pins, the north feed repeater over the
  middle gap and the AXI slave under the channels,
* banks 0 to 3 in one row in R0, pins facing south,
* the centre strip, with the write and read registers of all eight banks
  at their pins, the feeder and the delay registers in the middle,
* banks 4 to 7 in one row in MX, pins facing north,
* the south strip, with the south tiles' advance copies, return registers
  and feed repeater.

Both SRAM rows have the same gaps, so their ends and middle gaps stand
over each other and form three columns across the rows and the centre
strip. Capture and demodulation take the west column beside the AFE pins,
and the collector the east column beside the serializer pins, where the
north tiles' sums arrive from the north strip and the south tiles' from the
south strip without crossing a row. The feed leaves the feeder for both
repeaters through the middle gaps. AXI, clock, reset and scan pins stay on
the north edge over the channels between the north tiles.

Each strip's height comes from the nets that cross its busiest cut, at
4 tracks per um (Metal3 and Metal5 at 0.85 of a 0.42 um pitch), counted
from the netlist's buses before the first placement. The SRAM rows are
crossed only in their gaps, on Metal2 and Metal4 at 2.8 tracks per um.

.. list-table::
   :header-rows: 1

   * - cut
     - nets that cross it
     - height or width
   * - north strip, between the middle gap and the west tiles' feed pins
     - feed to two tiles (110), configuration bus (40), the west and
       middle tiles' sums on their way east (68), AXI and clock, reset and
       scan nets from the channels (about 60), about 280
     - 74.71 um
   * - centre strip, between the banks' west and middle halves
     - capture's lane data to the east banks (52) and the beat and frame
       counts, read data of the four west banks to the feeder (128), read
       and write addresses (48), about 240, with the registers and tie
       cells of both rows' banks at their pins
     - 138.97 um
   * - south strip, between the middle gap and the east tile's feed pins
     - feed to one tile (110), configuration bus (40), the west and middle
       tiles' sums (68), about 220
     - 64.26 um
   * - middle gap of each row
     - feed to the strip's repeater (110), configuration bus (40), and in
       the north row the AXI request and response (about 80)
     - 127.57 um
   * - west and east ends
     - capture's and the collector's columns
     - 110.40 and 150.13 um

The spaces between the two SRAMs of each half are 20.05 um, two halos,
and nothing needs to cross there. The channels between the tiles are
39.84 um and kept free of cells.

Regions hold the units whose place the data flow fixes: capture and the
collector in their columns, each feed repeater in a 300 um stretch of its
strip over the middle gap, and each tile's sum return register under the
tile's sum pins. The placer keeps other cells out of a region, so no
region lies beside the banks, whose registers must sit at their pins. The
feeder has none: its address logic sits best spread towards the banks
that it reads, and the placer centres the rest on the middle gap.

Timing, clocks and power
~~~~~~~~~~~~~~~~~~~~~~~~

The feed still reaches its farthest tile pins about 1.6 mm from the
feeder, through one repeater register per strip. The advance register is
copied once per tile at its pins, now six copies. The clk tree is balanced
to the six tiles' views, with the handoff gap held to 0.15 ns as in the
shipped block.

The trial placement put the six-tile block at 6 x 20,280 + 10,931 =
132,611 cells. On the workload we expect about 6 x 23.7 mW for the tiles,
about 26 mW for the top's own cells and about 21.6 mW for the SRAMs, so
about 190 mW, or 158 mA per rail at 1.2 V. These are estimates until the
derivative's sign-off measures them, and no power budget is set. Release
1.5 measured 145,640 placed cells (14,390 at the top and 21,875 in each
tile) and 190.6 mW: 24.0 mW in each tile, 21.6 mW in the SRAMs and 24.7 mW
in the top's own cells. The
static drop is shared 1.5% to the tile and 1.5% to the top as in the
shipped block. The grid is the shipped top's script, which sets the
TopMetal1 pitch to the tile pitch over 14 (1,091.52 / 14 = 77.97 um here,
73.06 um in the shipped top) and centres a pair on a channel, so every
channel holds a pair, and the north pins keep off its stretch of the
channel's edge.

Flow and test
~~~~~~~~~~~~~

The tile's and the top's stage scripts run with the derivative's outlines
and settings, in build folders of their own, and the six-tile floorplan is
a script of its own (``flow/top6/floorplan.tcl``). It shares the five-tile
floorplan's procedures for the die, the tile rows, the SRAM rows, the
keep-outs, the pins and the summary. The spine's sizes are settings of the
level (``TOP6_FLOORPLAN`` in the derivative's make file): the heights of
the north and south strips, the centre strip's minimum, the SRAM rows'
ends and middle gap minimum, and the length of the feed repeaters'
regions. On the row and site grids they give the sizes in the table of
the Floorplan section above.

The derivative's flow recovers area and power after the last timing repair
on the global routes, since ECO 2 showed that the top's flow keeps every
upsized cell. It follows ECO 2's rules. A cell that is not a register or a
macro, and has no pin on a clock net, a reset tree or a port's net, may
take a smaller drive of the same function, in place, largest saving first.
The change stays only if every pin that it touches (the cell's own, the
drivers of its inputs and the loads of its outputs) keeps the setup limit
of a tenth of the period plus ECO 2's margin, 0.75 + 0.1 ns, and the flow's
hold margin of 0.1 ns, or the hold slack it had where that was less, with
the slow and the fast corner both loaded. Synchronizers and lockup latches
are registers on clock nets, and SRAMs and tiles are macros, so none of
them changes. The stage reports the worst setup and hold slack before and
after, and the routed top is judged by sign-off and by flat timing like
every other layout.

Scan has eight top chains, each through the top and then the same chain
of all six tiles, the north row from west to east and then the south row
from east to west.

Speed grade at 150 MHz (mbf_top6_150)
-------------------------------------

The six-beam block runs its core clock at four times the AFE's sample rate.
The speed grade is the same block for an AFE at 37.5 MS/s, whose center
frequency of 9.375 MHz is still a quarter of the sample rate, so the core
clock is 150 MHz. Function, ports, register map, modes and the latency in
cycles are the derivative's (L = 19, the last sum of a group at 21). So are
the uncertainty (225 ps for setup, 50 ps for hold), the 5% OCV, the corners
and every target other than the clocks and the die goals. The grade has two sign-off levels
of its own, ``mbf_tile6_150`` and ``mbf_top6_150``, and the derivative's
levels and every released layout stay as they are.

Clocks and port budgets
~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - clock
     - functional period
     - shift period
     - drives
   * - ``clk``
     - 6.666 ns (150 MHz, rounded down to the picosecond)
     - 40 ns
     - the pipeline, the SRAMs, the tiles and the configuration registers
   * - ``aclk``
     - 13.332 ns (75 MHz), ``clk`` divided by two
     - 40 ns
     - the AXI4-Lite slave

``aclk`` is still the chip's synchronous divide-by-two of ``clk``, with its
rising edges within 0.1 ns of those of ``clk`` at the block's pins. Paths
between the two clocks are therefore timed over one ``clk`` period of
6.666 ns, with 0.325 ns of setup and 0.15 ns of hold uncertainty. Scan
shift stays at 25 MHz on both clock ports.

The port budgets stay in nanoseconds, because the delays of the AFE, the
serializer and the chip's AXI logic don't scale with our clock. Every
budget outside a level is the derivative's, so what is left inside shrinks
by the 0.834 ns that the period loses (1.668 ns on ``aclk``).

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - outside the level
     - left inside at 6.666 ns
   * - ``afe_data``, ``afe_valid``, ``afe_gate``
     - ``clk``
     - 3.0 ns input delay
     - 3.666 ns
   * - ``ser_data``, ``ser_valid``, ``ser_first``
     - ``clk``
     - 3.4 ns output delay
     - 3.266 ns
   * - ``s_axi_*``
     - ``aclk``
     - 7.5 ns each way
     - 5.832 ns
   * - ``scan_in``, ``scan_out`` in functional mode
     - ``clk``
     - 3.0 ns in, 3.4 ns out
     - 3.666 ns, 3.266 ns
   * - tile ``feed_data``, ``feed_beat``, ``feed_valid``, ``feed_start``,
       ``cfg_*`` and ``rst_n``
     - ``clk``
     - 3.0 ns input delay
     - 3.666 ns
   * - tile ``feed_advance``
     - ``clk``
     - 1.5 ns input delay
     - 5.166 ns
   * - tile outputs
     - ``clk``
     - 5.166 ns output delay
     - 1.5 ns

Software can't tell the grade from the derivative. ``ID`` reads
0x4D424602 and ``BEAMS`` reads 6, and every register behaves the same. A
chip tells the two apart by the cell names of the views that it was given
and by the clock that it gives the block.

Levels and sources
~~~~~~~~~~~~~~~~~~

The sources are the derivative's patched copy, which make copies again
into ``build/grade/src`` before it applies ``grade/clocks.patch``. The
patch changes only the period in the two functional constraint files (tile
and top) and the clock periods in the two design files. The shift constraints, the RTL
and the testbench are the derivative's, and the bench runs on the grade
unchanged. No RTL change was needed, since the tile met 6.666 ns from
synthesis at the grade's clock alone (run record grade-tile-1). A change
that timing may still need would be one more patch on the copy, with its
reason taken from a report, and it must keep every stage count so that the
bench's L = 19 holds.

The tile is built in ``build/mbf_tile6_150`` and the top in
``build/mbf_top6_150``, by the derivative's stage scripts with the grade's
settings. The build and sign-off keep the modules ``mbf_top`` and
``mbf_tile``, because the bench instantiates them on the RTL and on the
netlists. The hand-off copies are named ``mbf_top6_150`` and
``mbf_tile6_150`` in every view (GDS, LEF, Liberty, netlists, SPEF and SDC)
and are written into ``build/handoff6_150``, so that views of the two
grades can't be mixed up on a chip. The derivative's and the five-beam
block's hand-offs keep ``mbf_top`` and ``mbf_tile``.

Timing at 6.666 ns
~~~~~~~~~~~~~~~~~~

The cells and wires are those of the derivative, so every single-cycle
``clk`` path loses the 0.834 ns by which the period shrinks, and so does
every port path, since its outside budget stays. We took the measured
slack at 7.5 ns, the derivative's where it has the path and otherwise the
five-beam top's, and subtracted 0.834 ns to find the paths that the grade
has to fix.

.. list-table::
   :header-rows: 1

   * - path
     - measured at 7.5 ns
     - expected at 6.666 ns
     - the grade's answer
   * - accumulators' top bits in the tile
     - +0.58 ns
     - about -0.25 ns
     - synthesis at 6.666 ns
   * - rotator products in the tile
     - +0.64 ns
     - about -0.19 ns
     - synthesis at 6.666 ns
   * - core reset to the six tiles
     - +0.098 ns, through a chain of about 30 repair buffers
     - about -0.74 ns
     - a designed reset tree from the synchronizer
   * - scan ports in functional mode
     - +0.496 ns
     - about -0.34 ns
     - chains that end beside their scan outputs
   * - AFE inputs
     - +0.746 ns
     - about -0.09 ns
     - the inputs' logic cones in capture's region
   * - SRAM read
     - +1.18 ns (five-beam top, floorplan-3)
     - about +0.35 ns
     - DOUT registers at the macro's pins, as before
   * - advance copies' inputs
     - +2.76 to +3.80 ns (five-beam top)
     - about +1.9 to +3.0 ns
     - none needed
   * - AXI ports
     - +3.086 ns
     - about +1.42 ns (1.668 ns less)
     - none needed

The SRAM read is the path that sets the grade, because layout can't shorten
the access. The slow Liberty's access of about 5.6 ns with the late derate
leaves 6.666 - 5.6 - 0.225 = 0.84 ns, or about 0.7 ns after the DOUT
register's setup, for the wire and the clock skew. At 160 MHz only about
0.25 ns would be left.

Inside the tile, ``feed_advance``'s 1.5 ns budget leaves
6.666 - 1.5 - 0.225 = 4.94 ns. The clock gates are clocked early and have
their own setup, so about 4.1 ns remain for the enable net (about 5 ns in
the derivative). The other inputs' 3.0 ns leave their registers
6.666 - 3.0 - 0.225 = 3.44 ns, and an output that leaves within 1.5 ns
gives the top 4.94 ns for its return wire.

The derivative's routed tile missed 6.666 ns by 0.425 ns, at the
accumulators' top bits and the rotator products, and its reset pins missed
recovery too (run record grade-tile-1). The tile's synthesis reads the
grade's constraints and sized those stages for delay, with 0.3% more area,
and the routed tile then met the clock without a restructure. The tile's
first sign-off run (run record grade-tile-1) measured these figures.

.. list-table::
   :header-rows: 1

   * - figure
     - tile's first sign-off run
   * - setup, slow corner
     - +0.428 ns
   * - hold, fast corner
     - +0.051 ns
   * - accumulators' top bits
     - +0.534 ns
   * - rotator products
     - +0.462 ns
   * - ``feed_advance`` to the clock gates
     - +1.874 ns
   * - power on the workload
     - 26.86 mW

That run passed every check except the record check, which needs a row for
the level among the recorded sign-off figures.

Outline
~~~~~~~

The die is set by the tiles alone, since three tiles and two channels fix
its width and 1.6:1 fixes its height. Growing the tiles alone would lower
the top's utilization (tiles 8% larger at the derivative's spine put the
top at 51.2%), so the two outlines are solved together from both levels'
areas after the grade's first synthesis and layout. The tile's core must
hold its routed cells at 58%, and what six tiles leave of the die must hold
the top's routed cells and the eight SRAMs at 53%.

.. list-table::
   :header-rows: 1

   * - item
     - solved from the grade's areas
     - kept (the derivative's)
   * - tile outline
     - 1,053.66 x 735.19 um (774,640 um2)
     - 1,051.68 x 733.32 um (771,218 um2)
   * - die
     - 3,245.46 x 2,028.41 um (6,583,132 um2)
     - 3,239.52 x 2,024.70 um (6,559,056 um2)
   * - spine
     - 550.47 um
     - 551.88 um
   * - utilization
     - 58% and 53%
     - 58.26% tile, 52.78% top, by the floorplan check

The solution lies four sites across and half a row up from the
derivative's outlines, which hold the grade's areas within the floorplan
check's allowances, so the grade keeps them (``TILE_SPINE=550`` and
``TOP6_FLOORPLAN``). The strips' nets were counted again on the grade's
placement, and each strip holds its busiest cut (north 262 nets on 299
tracks, centre 243 on 556, south 190 on 257). The derivative's strip
heights therefore stay. Run record grade-floorplan-1 gives the inputs, the
solution and the counts.

The grade may spend at most 8% more area than the derivative at each level.
For the tile that is 771,218 x 1.08 = 832,915 um2, and its goal is
832,900 um2. For the top, six tiles at 832,900 um2 and the top's cells 8%
above the derivative's (about 250,200 um2 by the floorplan check), with the
770,133 um2 of SRAMs, need 6,998,000 um2 at the floorplan check's floor of
52% and 6,960,000 um2 at 53%. The top's goal is 7,000,000 um2.

Closure of the top
~~~~~~~~~~~~~~~~~~

The first top layout ran the derivative's scripts and settings on the
grade's netlist and missed setup at sign-off. Each cause was fixed where it
arose, as follows (run record grade-closure-1).

* The core reset gets a tree of its own. It leaves its synchronizer
  (``u_reset_core``) for 2,157 loads, the six tiles' ``rst_n`` among them,
  and in the first layout synthesis and repair buffers had grown into
  chains of up to 19 (402 buffers). The placement stage now removes them and
  builds a tree of four levels of equal depth from the synchronizer's
  output (``RESET_TREE_ROOT``), with ``sg13g2_buf_4`` at the leaves, then
  ``buf_8`` and two levels of ``buf_16``, each driving at most eight loads
  (``RESET_TREE_FANOUT``). The loads are split into groups of near-equal
  count across the longer side of each group's box, and each buffer stands
  at the member nearest its group's centre. The tree's buffers and nets are
  named ``reset_buffer_*`` and ``reset_tree_*`` and are kept out of every
  later repair. We added no reset register per tile, because the interface
  specification has every register of the block see a reset change on the
  same edge, and such a register would move the tiles' assertion and
  release one ``clk`` edge later.
* The west tiles' sum return registers (beams 0 and 3) stand in a region
  just west of the feed repeater's region, about halfway to the collector
  (``RETURN_BESIDE_REPEATER``). Under the tiles' sum pins they were 2.9 mm
  from the collector, on a wire that the repair had filled with small
  repeaters.
* The AFE inputs' logic cones join capture's region at global placement
  (``REGION_CONES``), and the AFE and serializer port buffers join capture's
  and the collector's regions (``REGION_PORTS``). Synthesis had put ten
  gates of ``afe_gate``'s path to capture's counters outside capture's
  module, and they were placed up to 44 um outside its region.
* The scan chains pass the tiles in the order beam 0, 3, 4, 5, 2, 1
  (``SCAN_TILE_ORDER``), so that each ends on the north middle tile, whose
  scan pins stand under the channel of the scan outputs, and the output's
  buffer takes the port buffers' drive. A chain ends on a tile because the
  bench holds ``scan_out`` at 0 in functional operation, which a tile's
  RTL meets at gate level and a top flop does not (design review, V9).
  The flop ahead of the first tile drives no clock gate's enable, since
  those flops are the advance, whose copies drive the tiles'
  ``feed_advance`` (design review, V8).
* The repairs behind the clock tree and on the global routes keep 0.5 ns of
  setup margin, where the derivative kept none. On the extracted wires they
  keep 0.8 ns and go on past the ends that can't reach it
  (``REPAIR_PAST_UNREACHABLE``), so that the configuration bus and the sums
  get the margin that the SRAM reads can't. The flow's extraction takes
  the rules' nominal capacitance, while sign-off takes it times 1.12 at the
  slow corner, and the margins cover the difference (design review, V5).
* The derivative's area recovery is not run. It cost 0.148 ns of the
  derivative's worst setup slack for 904 um2 (run record top6-route-1), and
  the grade's top is within its utilization without it.

Power and drop
~~~~~~~~~~~~~~

Dynamic power scales with the clock, so we expect about
190.6 x 1.125 = 214 mW on the workload, and up to about 220 mW with the
faster netlist's extra area. That is about 180 mA per rail at 1.2 V. The
static drop scales with the current, to about 0.16% in the tile and 0.22% at
the top, each within its 1.5%. The tile's first sign-off run measured
26.86 mW per tile against 24.05 x 1.125 = 27.06 mW scaled from the
derivative (run record grade-tile-1). The block's figures are estimates
until the grade's sign-off measures them, and no power budget is set.

Flow and release
~~~~~~~~~~~~~~~~

The grade's make file (``grade/grade.mk``) runs the derivative's stage
scripts with the grade's clocks and settings in the grade's build folders.

.. list-table::
   :header-rows: 1

   * - target
     - what it makes
   * - ``grade-src``
     - the patched copy in ``build/grade/src``
   * - ``tile6-150``, ``views-tile6-150``
     - the tile to GDS, and its timing views and abstract
   * - ``synth-top6-150``
     - the top's netlist, read against the grade tile's views
   * - ``place-top6-150``, ``route-top6-150``, ``top6-150``
     - the top placed, to global route, and to GDS
   * - ``signoff-tile6-150``, ``signoff-top6-150``
     - the sign-off runs of ``mbf_tile6_150`` and ``mbf_top6_150``
   * - ``check-floorplan-tile6-150``, ``check-floorplan-top6-150``
     - the floorplan and scan targets of both routed levels
   * - ``scan-shift-tile6-150``, ``scan-shift-top6-150``
     - the shift simulation through every chain
   * - ``flat-timing-top6-150``
     - flat timing across both levels in both modes at both corners
   * - ``xcheck-grade``
     - the four-state reset check of the grade's RTL
   * - ``readme-picture-top6-150``
     - the picture of the routed top
   * - ``handoff6-150``
     - the renamed hand-off views in ``build/handoff6_150``

``make signoff`` runs the five-beam block, the derivative and the grade as
three streams side by side, each stream's steps in order and each sign-off
run with five threads, which aims at about three and a half hours for one
clean run. CI makes the grade's copy and runs the lock, design and bench
checks of both levels, the tile's early sign-off on its global placement,
the top's on its synthesized netlist, and the four-state reset check.
