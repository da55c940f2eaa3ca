Hongze-MBF interface
====================

This is what is seen at the ports of ``mbf_top`` and of the beam tile
``mbf_tile``, cycle by cycle, and what the registers hold. The testbench and
the reference model are written from it. Cycle numbers count rising edges of
``clk``. A signal "in cycle t" is the value that the edge ending cycle t
samples.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - description
   * - ``clk``
     - in
     - core clock, 7.5 ns (133.33 MHz)
   * - ``aclk``
     - in
     - AXI clock, 15 ns. It is the chip's divide-by-two of ``clk``: every
       rising edge of ``aclk`` coincides with a rising edge of ``clk``,
       within 0.1 ns at the block's pins.
   * - ``rst_n``
     - in
     - core reset, active low, asynchronous
   * - ``aresetn``
     - in
     - AXI reset, active low, asynchronous
   * - ``scan_en``
     - in
     - scan shift enable, 0 in functional operation
   * - ``scan_mode``
     - in
     - test mode, 0 in functional operation
   * - ``scan_in[7:0]``
     - in
     - scan chain inputs
   * - ``scan_out[7:0]``
     - out
     - scan chain outputs, 0 until the chains are stitched

Either reset pin may fall or rise at any time, and must stay low for at
least two ``aclk`` cycles (30 ns) with both clocks running. Each pin is
sampled on every rising edge of ``aclk`` by a two-flop synchronizer. The
synchronized reset asserts on the second ``aclk`` edge that sees the pin
low (the assertion edge) and releases on the second ``aclk`` edge that sees
it high (the release edge). The core reset is synchronized on ``aclk`` too,
because every ``aclk`` edge is also a ``clk`` edge. Both domains then see
either reset change on the same edge, and every register and output of the
block changes only on a clock edge, including the registers that hand
transfers between the two domains. For example, with ``rst_n`` falling
shortly after an ``aclk`` edge E, the core reset asserts on the ``aclk`` edge
two after E, that is four ``clk`` edges after E. With ``scan_mode`` high, both
synchronizers are bypassed and each reset pin acts directly. Registers with
an asynchronous clear follow the pin, and those that cross between the
domains or drive outputs, which clear synchronously, clear on each clock
edge while it is low.

A core reset clears the pipeline, the firing state, the sticky flags and the
whole configuration (delays, initial phases and rates read back as 0). From
its assertion edge to its release edge, AFE beats are ignored and the AXI
slave accepts no transfer (``s_axi_awready``, ``s_axi_wready`` and
``s_axi_arready`` are 0 in every cycle that begins on or after the
assertion edge). ``ser_valid``, ``ser_first`` and ``ser_data`` are cleared
on the first ``clk`` edge after the assertion edge. In the one cycle
between those two edges they show exactly what they would have shown
without the reset (a beat or 0), and from then on they are 0 until the
first sum after the release edge. A group that the reset cuts short is not completed.

An AXI reset clears only the slave. ``s_axi_awready``, ``s_axi_wready``,
``s_axi_arready``, ``s_axi_bvalid`` and ``s_axi_rvalid`` are 0 in every
cycle that begins on or after its assertion edge, up to its release edge.
``s_axi_bresp``, ``s_axi_rresp`` and ``s_axi_rdata`` are cleared on the
first ``aclk`` edge after the assertion edge. On the assertion edge itself
the slave still takes its normal step, so a response that it forms on that
edge can replace them for one cycle, although its valid is already 0 and
that response is never given. The core keeps running and keeps its
configuration.

AFE input
---------

.. list-table::
   :header-rows: 1

   * - port
     - width
     - description
   * - ``afe_data``
     - 192
     - four lanes of four signed 12-bit samples
   * - ``afe_valid``
     - 1
     - the beat on ``afe_data`` is valid
   * - ``afe_gate``
     - 1
     - receive gate, high for the whole firing

Lane c (0 to 3) is ``afe_data[48c+47:48c]`` and holds samples x0 to x3,
with x0 in bits 11:0 of the lane. The demodulator forms

* I = x0 - x2
* Q = x3 - x1

as signed 13-bit values (-4095 to 4095).

A frame is 16 beats. Beat k (0 to 15) of a frame carries elements 4k to
4k+3, element 4k+c on lane c. Element e belongs to subarray s = e / 16, so
beats 4s to 4s+3 carry subarray s. For the 8x8 patch, element (row, col)
has e = 16*s + 4*(row % 4) + col % 4 with s = 2*(row / 4) + col / 4.

All three inputs are registered at the pins in every cycle. The core
samples the port from the cycle that begins on the core reset's release
edge (its first cycle). A firing starts in a sampled cycle with ``afe_gate``
high whose previous cycle was also sampled and had ``afe_gate`` low. So the
first cycle never starts a firing, whatever the gate did during the reset,
and a gate that is high in the first cycle starts nothing until it has been
low for at least one cycle. For example, with the gate low in the last cycle
of the reset and high from the first cycle on, no firing starts. With the
gate low in the first cycle and high from the second on, the firing starts
in the second cycle, which is beat 0 of frame 0 if ``afe_valid`` is high.

Inside a firing, every cycle with ``afe_gate`` and ``afe_valid`` both high
delivers the next beat. The first such cycle from the rising edge on (the
cycle of the edge included) is beat 0 of frame 0, and the beats that follow are counted on through the frames. A
cycle with the gate high and ``afe_valid`` low delivers nothing and holds
the pipeline for one cycle (a hold), and it sets the sticky underrun flag.
``afe_valid`` is ignored while the gate is low.

The firing's last beat is the last one delivered before ``afe_gate`` falls.
A subarray whose four beats were not all delivered produces no sums. A new
firing may start in any cycle after the gate has been low for one cycle,
also while the previous one drains.

Serializer output
-----------------

.. list-table::
   :header-rows: 1

   * - port
     - width
     - description
   * - ``ser_data``
     - 64
     - two beams' sums of one subarray
   * - ``ser_valid``
     - 1
     - ``ser_data`` holds sums
   * - ``ser_first``
     - 1
     - first beat of an output frame (subarray 0, beams 0 and 1)

In beat j of a subarray's group, ``ser_data[15:0]`` is the I sum of beam 2j,
``ser_data[31:16]`` its Q sum, ``ser_data[47:32]`` the I sum of beam 2j+1
and ``ser_data[63:48]`` its Q sum, all signed. A group has
ceil(NUM_BEAMS / 2) beats on consecutive cycles, so with NUM_BEAMS = 5 it has
three. With an odd beam count the upper half of the group's last beat is 0.
``ser_data`` and ``ser_first`` are 0 in every cycle in which ``ser_valid``
is low. Groups leave in subarray order 0 to 3 within each frame, and frames
in order.
The stream has no ready, so every cycle with ``ser_valid`` high carries a
new beat. A hold never repeats or stretches a beat, and a group that has
started runs to its end whatever the AFE port does meanwhile.

Sums
----

For beam b, element e and output frame n (counted from 0 at the firing's
start), let d be the element's coarse delay, phi0 its initial phase and r
its rate for that beam. The element contributes the sample

* x_e[n - d] = I + jQ, the demodulated sample of frame n - d of the same
  firing, or 0 when n < d,

rotated by the phase

* p = (phi0 + n * r) mod 2^16, with r sign-extended from 11 bits,
* i = p[15:8], C = round(127 cos(2 pi i / 256)), S = round(127 sin(2 pi i / 256)),
* re = I*C - Q*S, im = I*S + Q*C.

The subarray's sum is the total of re and of im over its 16 elements, a
signed value of at most 26 bits. Each total is shifted right by 8 with
rounding half to even (floor of total / 256, plus 1 when the remainder is
above 128, or exactly 128 with an odd quotient) and saturated to -32768 to
32767.

Latency
-------

Let the last beat of a subarray be on the AFE port in cycle t. With no hold
on the port in cycles t + 1 to t + 12, beams 0 and 1 of that subarray are on
``ser_data`` in cycle t + 19, beams 2 and 3 in t + 20 and beam 4 in t + 21
(with the upper half of that beat 0). So L = 19 for every subarray, beam pair and firing, and the last sum
of a group leaves at t + 21. A hold delays the group by one cycle when the
advance register is low because of it while the subarray's last beat is
still in a stage that moves on advance. Without other holds that is a hold
in cycles t + 1 to t + 12, and every hold extends that window by one cycle,
so with h such holds the group leaves at t + 19 + h. The delays d_e do not change the latency, since they
select older samples.

The requirement that the latency be identical for every beam, subarray and
firing is met as one L = 19 for every subarray and firing, with beam b in a
fixed slot of its group, at L + floor(b / 2). Two sums share a beat, so the
beams can't all leave in one cycle. A system beamformer aligns beam b by
L + floor(b / 2). The bench prints ``latency_cycles`` as the largest
latency of any sum in a run (L + 2 = 21, beam 4) and
``latency_spread_cycles`` as the largest minus the smallest L in the run
(0). The specification's limit of 32 cycles binds the first figure, and
its demand for one value binds the second.

The stages are fixed:

.. list-table::
   :header-rows: 1

   * - cycle
     - stage
   * - t + 1
     - capture registers at the AFE pins
   * - t + 2
     - demodulated beat, beat and frame numbers, advance
   * - t + 3
     - SRAM write registers
   * - t + 4
     - SRAM read registers
   * - t + 5
     - SRAM read access
   * - t + 6
     - SRAM output registers
   * - t + 7
     - feeder output (zero fill, four of eight banks)
   * - t + 8
     - feed repeater in the north and south strips
   * - t + 9
     - tile input registers
   * - t + 10
     - phase select
   * - t + 11
     - sine and cosine tables
   * - t + 12
     - products
   * - t + 13
     - lane sums (re, im)
   * - t + 14
     - sum of the four lanes
   * - t + 15
     - subarray accumulator complete
   * - t + 16
     - rounded and saturated, tile output
   * - t + 17
     - return register in the strip
   * - t + 18
     - collector
   * - t + 19
     - ``ser_data``, beams 0 and 1

The stages from t + 3 to t + 15 move only in cycles where the advance
register is high, advance being (registered gate and registered valid) or
drain. After the registered gate falls, the drain runs for the 12 cycles
that follow, which carries the last beat through the accumulator. If the
gate rises again before the drain has ended, the drain stops and the new
firing's beats move the pipeline on, so that a hold in the new firing
stalls it as usual. The stages before and after move in every cycle. The
accumulator's completion flag is set only by the advancing edge that adds a
subarray's beat 4s+3 and is cleared on every other edge, so each complete
subarray leaves exactly once however long the pipeline then holds.

Throughput
----------

A sustained firing delivers one beat a cycle, so every 16 cycles the block
emits 4 x NUM_BEAMS sums (20 with the five beams of this block) in
4 x ceil(NUM_BEAMS / 2) beats.

AXI4-Lite slave
---------------

The slave is on ``aclk`` and reset by ``aresetn``. Addresses are 12-bit
byte addresses, data is 32 bits, and there is no AxPROT.

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - width
   * - ``s_axi_awaddr``
     - in
     - 12
   * - ``s_axi_awvalid``, ``s_axi_awready``
     - in, out
     - 1
   * - ``s_axi_wdata``
     - in
     - 32
   * - ``s_axi_wstrb``
     - in
     - 4
   * - ``s_axi_wvalid``, ``s_axi_wready``
     - in, out
     - 1
   * - ``s_axi_bresp``
     - out
     - 2
   * - ``s_axi_bvalid``, ``s_axi_bready``
     - out, in
     - 1
   * - ``s_axi_araddr``
     - in
     - 12
   * - ``s_axi_arvalid``, ``s_axi_arready``
     - in, out
     - 1
   * - ``s_axi_rdata``
     - out
     - 32
   * - ``s_axi_rresp``
     - out
     - 2
   * - ``s_axi_rvalid``, ``s_axi_rready``
     - out, in
     - 1

The slave handles one transfer at a time. A write is accepted when
``s_axi_awvalid`` and ``s_axi_wvalid`` are both high: ``s_axi_awready`` and
``s_axi_wready`` then rise together for one cycle. A read is accepted by
``s_axi_arready`` for one cycle. When a write and a read are both valid on
the same ``aclk`` edge while the slave is idle, the write is taken first and
the read after its response has been given, so a read of the address just
written returns the new value (or the old one if the write was refused).
The responses are OKAY (0) or SLVERR (2). ``s_axi_bvalid`` and
``s_axi_rvalid`` stay high until their ready is high. ``s_axi_bresp``,
``s_axi_rresp`` and ``s_axi_rdata`` keep the last response's values while
their valid is low (except on an AXI reset's assertion edge, see above),
and are 0 after an AXI reset. Response latency is
not part of the interface, beyond the fact that the slave answers every
transfer it accepts unless a reset ends it.

A write accepted on an ``aclk`` edge takes effect on the next ``aclk`` edge
(15 ns later), or is refused there. The decision is taken in the core
domain from the state of the core in the ``clk`` cycle just before that
edge.

Registers
---------

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - bits
   * - 0x000
     - ``ID``
     - RO
     - 0x4D424602
   * - 0x004
     - ``STATUS``
     - RO / W1C
     - 0 firing active (RO), 1 underrun (W1C), 2 write refused (W1C)
   * - 0x008
     - ``BEAMS``
     - RO
     - NUM_BEAMS (5)
   * - 0x00C
     - ``FIRINGS``
     - RO
     - 15:0 firings started since the core reset, modulo 65,536
   * - 0x100 + 4e
     - ``DELAY[e]``, e = 0 to 63
     - RW
     - 4:0 coarse delay in frames
   * - 0x200 + 0x100b + 4e
     - ``STEER[b][e]``, b < NUM_BEAMS, e = 0 to 63
     - RW
     - 26:16 rate (signed), 15:0 initial phase

Unused bits read as 0 and are ignored on writes. All registers reset to 0.

In the rules below, cycle k is the ``clk`` cycle that begins on ``clk``
edge k, and the port is said to show a value in cycle k when it is there
for the edge that ends cycle k. A transfer accepted on ``aclk`` edge A
reads or writes ``STATUS`` in cycle A + 1, the cycle in which a write's
refusal is decided, and a write's effect shows from cycle A + 2.

``STATUS`` bit 0 is high while a firing is active. With ``afe_gate`` high
on the port in cycles r to f - 1 and low in cycle f, bit 0 is high in
cycles r + 1 to f + 12, the last 12 being the drain. A gate that rises
again during the drain keeps bit 0 high from then on. Note that this
follows the gate alone, so a gate that is high when the core reset ends
reads as active (and refuses ``DELAY`` and ``STEER`` writes, and counts
holds) although it starts no firing. Bit 1 is set by every hold: a cycle
c with ``afe_gate`` high and ``afe_valid`` low on the port sets bit 1 from
cycle c + 2 on. Bit 2 is set by every write answered with SLVERR, other
than one caught by a core reset, from cycle A + 2 on, including one whose
response an AXI reset drops. A core reset clears the flags, so the write
that it catches leaves bit 2 clear. Writing 1 to bit 1 or 2 clears it from
cycle A + 2 on. A flag being set in the same cycle as its clear stays set,
so a hold on the port in cycle A keeps bit 1 set through a clear accepted
on edge A, and a hold in cycle A - 1 or earlier is cleared by it.

``FIRINGS`` counts the firings that the core has started since its reset,
so that a system with several blocks can check that all of them took the
same firings. A block that misses a receive gate returns its sums one
firing out of step with the others, and its count falls behind theirs. The
count moves one cycle after ``STATUS`` bit 0 rises. With a firing starting
in cycle r (``afe_gate`` high on the port in cycle r and low in cycle
r - 1, see "AFE input"), ``FIRINGS`` shows the new count from cycle r + 2
on. A read accepted on ``aclk`` edge A reads it in cycle A + 1, so the read
includes that firing when r is at most A - 1. For r = A the read returns the
previous count, although ``STATUS`` read on the same edge shows bit 0 high.
A gate that rises again during a drain starts a firing, which counts. A
gate that is high when the core reset ends starts no firing and is not
counted. The count goes from 65,535 to 0. A core reset clears it, and it
reads 0 from the release edge on until the first firing counts. An AXI
reset alone leaves it unchanged, and firings that start during the AXI
reset are counted. Release 1.1 of the block has no ``FIRINGS``: its ``ID``
reads 0x4D424601, and it answers a read of 0x00C with SLVERR.

A write is answered with SLVERR and changes nothing when

* its address is unmapped, unaligned (bits 1:0 not 0), or read-only
  (``ID``, ``BEAMS``, ``FIRINGS``),
* ``s_axi_wstrb`` is not 4'b1111 (a 16-bit store to either half of a
  ``STEER`` word is refused, so the rate and the initial phase are always
  written together),
* it writes ``DELAY`` or ``STEER`` while a firing is active, or
* the core is reset while it is in flight.

A read of an unmapped or unaligned address, or one in flight when the core
is reset, is answered with SLVERR. Every read answered with SLVERR, one
caught by a core reset included, returns ``s_axi_rdata`` = 0. Every other
read returns the register with OKAY.
``STEER`` of a beam at or above NUM_BEAMS is unmapped.

Writes to ``DELAY`` and ``STEER`` take effect for the next firing. Since
they are refused while a firing is active, a firing always runs with one set
of values.

Resets meeting transfers
------------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - core reset asserted while a transfer is in flight
     - the transfer completes with SLVERR and changes nothing. In flight:
       from the edge that accepts it to the edge before its response
       appears. A response that appears on the assertion edge itself is the
       one formed before the reset
   * - core reset asserted, AXI not in reset
     - ``s_axi_awready``, ``s_axi_wready`` and ``s_axi_arready`` are 0
       from the assertion edge, and stay 0 in the ``aclk`` cycle that begins
       on the release edge, so the earliest transfer is accepted on the
       second ``aclk`` edge after the release edge. The same holds for an
       AXI reset
   * - AXI reset asserted while a transfer is in flight
     - the transfer is dropped whole: no response is given. A write takes
       effect entirely if the ``aclk`` edge that accepted it, on which the
       slave hands it to the core, came before the assertion edge, and not
       at all otherwise. A write
       that the core refused sets ``STATUS`` bit 2 even though its
       response is dropped. A write accepted on the assertion edge itself
       never reaches the core, so it neither takes effect nor sets bit 2
   * - access in the first ``aclk`` cycle after a reset ends
     - it is accepted or held off as above, and never half done
   * - AFE beats while the core is in reset
     - ignored; no sum is produced from them
   * - rising gate during a drain
     - a new firing starts; the previous one's complete subarrays still
       leave
   * - read and write to one address on one edge
     - write first, then the read (see above)

Beam tile ports
---------------

``mbf_tile`` has no parameters. Every output is registered inside the tile,
and every data and control input except ``feed_advance`` is registered at the
tile's pins (``clk``, ``rst_n`` and ``scan_en`` are not, and ``scan_in`` is
read only once the chains are stitched).

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - width
     - description
   * - ``clk``, ``rst_n``
     - in
     - 1
     - core clock and synchronized core reset
   * - ``scan_en``
     - in
     - 1
     - scan enable, also the clock gates' test enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8
     - scan chains
   * - ``feed_data``
     - in
     - 104
     - lane c in bits 26c+25:26c, Q in the upper 13 bits, I in the lower
   * - ``feed_beat``
     - in
     - 4
     - beat number k of the feed
   * - ``feed_valid``
     - in
     - 1
     - the feed carries a delivered beat
   * - ``feed_start``
     - in
     - 1
     - the feed carries beat 0 of frame 0 of a firing
   * - ``feed_advance``
     - in
     - 1
     - the tile's copy of the advance register
   * - ``cfg_write``
     - in
     - 1
     - write ``cfg_wdata`` to element ``cfg_addr``
   * - ``cfg_read``
     - in
     - 1
     - read element ``cfg_addr``, which leaves on ``sum_data``
   * - ``cfg_addr``
     - in
     - 6
     - element
   * - ``cfg_wdata``
     - in
     - 27
     - rate in 26:16, initial phase in 15:0
   * - ``sum_data``
     - out
     - 32
     - with ``sum_valid``, Q in 31:16, I in 15:0, rounded and saturated;
       with ``cfg_rvalid``, the element read in 26:0 and 0 above
   * - ``sum_valid``
     - out
     - 1
     - one-cycle pulse with each subarray's sum
   * - ``cfg_rvalid``
     - out
     - 1
     - one-cycle pulse with the element read

The feed inputs are sampled when ``feed_advance`` is high. The tile's stages
are those from t + 9 to t + 16 above. ``sum_data`` holds the last sum or
element read between pulses. With ``cfg_read`` high in cycle t, the element
read leaves on ``sum_data`` with ``cfg_rvalid`` in cycle t + 3, or in cycle
t + 4 when ``sum_valid`` is high in cycle t + 3. Two sums never leave on
consecutive cycles, so a read waits at most one cycle, and ``sum_valid`` and
``cfg_rvalid`` are never high together.

The read data shares the sums' output register and the top's return
registers, so that the tile's only configuration outputs are one flag, and
the nets between the tiles and the spine carry no separate read bus.

A ``STEER`` write or read accepted on ``aclk`` edge A that the core carries
out raises ``cfg_write`` or ``cfg_read`` of its beam's tile in cycle A + 2,
the cycle after the core decides it. The top uses the configuration ports
in a restricted way, and the tile's behaviour outside it is not specified:

* ``cfg_write`` and ``cfg_read`` are never high in the same cycle, and each
  is high for one cycle per access.
* A ``cfg_read`` follows the previous one only after its ``cfg_rvalid``.
* ``cfg_write`` is high at the latest in the first cycle in which a firing is
  active (``STATUS`` bit 0 high), because the core decides a write in the
  cycle before its ``cfg_write`` and refuses it while a firing is active.
* ``cfg_addr`` and ``cfg_wdata`` hold the access's element and data in the
  cycle in which ``cfg_write`` or ``cfg_read`` is high.

Six-beam derivative
-------------------

The six-beam derivative is this block built with NUM_BEAMS = 6. Its top
drives six copies of the same ``mbf_tile``, and it carries ``FIRINGS``.
Ports, clocks, resets, the AXI4-Lite slave and every rule above are the
same, with NUM_BEAMS = 6 wherever the text names it. The following differs
at the ports and registers.

.. list-table::
   :header-rows: 1

   * - item
     - five beams
     - six beams
   * - ``BEAMS``
     - 5
     - 6
   * - ``ID``
     - 0x4D424602
     - 0x4D424602
   * - ``STEER`` pages
     - 0x200 to 0x6FC (beams 0 to 4)
     - 0x200 to 0x7FC (beams 0 to 5)
   * - unmapped pages above them
     - 0x700 to 0xFFC
     - 0x800 to 0xFFC
   * - beats of a subarray's group
     - beams 0 and 1, 2 and 3, then 4 with the upper half 0
     - beams 0 and 1, 2 and 3, 4 and 5
   * - busy beats of ``ser_data`` in 16 cycles
     - 12
     - 12
   * - sums per 16 cycles
     - 20
     - 24
   * - last sum of a group
     - beam 4, at L + 2
     - beam 5, at L + 2

For example, beam 5's rate and initial phase for element 10 are at
0x700 + 4 x 10 = 0x728, and an access to 0x800 is answered with SLVERR, as
one to 0x700 is in the five-beam block.

With the last beat of a subarray on the AFE port in cycle t and no hold,
its group leaves as follows. L is still 19, so ``latency_cycles`` is 21
and ``latency_spread_cycles`` 0, as in the five-beam block, and holds delay
the group as described under "Latency".

.. list-table::
   :header-rows: 1

   * - cycle
     - ``ser_data[31:0]``
     - ``ser_data[63:32]``
     - ``ser_first``
   * - t + 19
     - beam 0
     - beam 1
     - 1 for subarray 0, else 0
   * - t + 20
     - beam 2
     - beam 3
     - 0
   * - t + 21
     - beam 4
     - beam 5
     - 0

In a sustained firing the groups of consecutive subarrays start four
cycles apart, so each group of three beats is followed by one cycle with
``ser_valid`` low, and 12 of every 16 cycles carry sums. ``ser_first`` marks
the first beat of each output frame, which is subarray 0's first beat.

150 MHz speed grade
-------------------

The 150 MHz grade is the six-beam derivative on a faster clock, for an AFE
that samples each element at 37.5 MS/s (center frequency 9.375 MHz). Only
the clock periods and the figures in nanoseconds that follow from them
differ.

.. list-table::
   :header-rows: 1

   * - item
     - six-beam derivative
     - 150 MHz grade
   * - ``clk``, functional
     - 7.5 ns (133.33 MHz)
     - 6.666 ns (150 MHz)
   * - ``aclk``, functional
     - 15 ns (66.67 MHz)
     - 13.332 ns (75 MHz)
   * - ``clk`` and ``aclk`` in scan shift
     - 40 ns (25 MHz)
     - 40 ns (25 MHz)
   * - ``aclk`` edges against ``clk`` edges at the pins
     - within 0.1 ns
     - within 0.1 ns
   * - AFE input delay
     - 3.0 ns
     - 3.0 ns
   * - serializer output delay
     - 3.4 ns
     - 3.4 ns
   * - AXI4-Lite, outside the block
     - 7.5 ns each way
     - 7.5 ns each way
   * - shortest reset pulse (two ``aclk`` cycles)
     - 30 ns
     - 26.664 ns
   * - an accepted write takes effect (one ``aclk`` cycle)
     - 15 ns later
     - 13.332 ns later
   * - a subarray's last sum after its last beat (21 cycles)
     - 157.5 ns
     - 139.986 ns

Everything else seen at the ports and registers is the same as in the
derivative. The ports and their widths, the register map
with ``ID`` at 0x4D424602, ``BEAMS`` at 6 and ``FIRINGS``, the ``STEER``
pages up to 0x7FC, the reset rules, the outcomes when resets meet
transfers, the AXI4-Lite slave's order and responses, the frame and
element order, the sums and their rounding, the three-beat groups and
every cycle count are unchanged. So L is 19, the last sum of a group leaves
at t + 21, ``latency_cycles`` is 21 and ``latency_spread_cycles`` is 0.
The beam tile's ports and their behaviour are the same as well.

Software can't tell the grade from the derivative, since no register
differs. A chip tells them apart by the clock that it gives the block and
by the cell names of the views it was handed. The grade's views name the
top ``mbf_top6_150`` and the tile ``mbf_tile6_150``, where the derivative's
name them ``mbf_top`` and ``mbf_tile``.
