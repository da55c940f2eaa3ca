ECO 1: the FIRINGS register at 0x00C and ID 0x4D424602, with the model's
firing count and the testbench's checks of both. Applied by make with
patch -p1 to a copy of the frozen design.

diff --git a/model/mbf_model.py b/model/mbf_model.py
index 2bc0ef9..72ad7a8 100644
--- a/model/mbf_model.py
+++ b/model/mbf_model.py
@@ -8,7 +8,8 @@ BEATS_PER_FRAME = 16
 LANES = 4
 SUBARRAYS = 4
 DEFAULT_BEAMS = 5
-ID_VALUE = 0x4D424601
+ID_VALUE = 0x4D424602
+FIRINGS_MODULUS = 1 << 16
 
 # Output timing. A beat on the AFE port in cycle t needs the advance register
 # high in the 12 cycles that follow it to reach the accumulator; with every one
@@ -240,3 +241,19 @@ def simulate(cycles, config, prev_gate=0):
 def firing_active(gates, cycle):
     """STATUS bit 0 in a cycle: the registered gate, or the drain after it."""
     return any(gates[c] for c in range(max(0, cycle - 1 - DRAIN_CYCLES), cycle))
+
+
+def firings_count(gates, cycle, prev_gate=1):
+    """FIRINGS in a cycle: the firings whose gate rose on the port at least
+    two cycles before, counted from cycle 0, the core's first cycle.
+
+    prev_gate is the gate of the cycle before cycle 0; the core takes it as
+    high after a reset, so a gate high in cycle 0 starts nothing.
+    """
+    count = 0
+    previous = prev_gate
+    for rising in range(min(len(gates), max(0, cycle - 1))):
+        if gates[rising] and not previous:
+            count += 1
+        previous = gates[rising]
+    return count % FIRINGS_MODULUS
diff --git a/model/test_mbf_model.py b/model/test_mbf_model.py
index 47adb92..a21c4db 100644
--- a/model/test_mbf_model.py
+++ b/model/test_mbf_model.py
@@ -2,7 +2,7 @@
 
 import unittest
 
-from mbf_model import (COSINE, SINE, Config, demodulate, firing_active, lane_samples,
+from mbf_model import (COSINE, SINE, Config, demodulate, firing_active, firings_count, lane_samples,
                        pack_beat, phase_index, round_shift, simulate, subarray_sums)
 
 
@@ -124,6 +124,15 @@ class Timing(unittest.TestCase):
         self.assertEqual([firing_active(gates, c) for c in range(18)],
                          [False, False] + [True] * 14 + [False, False])
 
+    def test_firings_count(self):
+        # rises in cycles 3 and 6, each counted from two cycles later; the
+        # gate high in cycle 0 after the reset starts nothing
+        gates = [1, 1, 0, 1, 0, 0, 1, 0, 0]
+        self.assertEqual([firings_count(gates, c) for c in range(10)],
+                         [0, 0, 0, 0, 0, 1, 1, 1, 2, 2])
+        self.assertEqual(firings_count([0, 1], 3, prev_gate=0), 1)
+        self.assertEqual(firings_count([1, 0] * 65537, 2 * 65537 + 2, prev_gate=0), 1)
+
 
 if __name__ == "__main__":
     unittest.main()
diff --git a/rtl/mbf_capture.sv b/rtl/mbf_capture.sv
index d14d4ed..6a2cdc4 100644
--- a/rtl/mbf_capture.sv
+++ b/rtl/mbf_capture.sv
@@ -20,6 +20,7 @@ module mbf_capture (
   output logic              beat_start,
   output logic              advance_next,
   output logic              firing_active,
+  output logic              firing_start,
   output logic              hold
 );
 
@@ -105,6 +106,7 @@ module mbf_capture (
 
   assign advance_next = (gate_q & valid_q) | drain;
   assign firing_active = gate_q | drain;
+  assign firing_start = rise_q;
   assign hold = gate_q & ~valid_q;
 
   // demodulated beat
diff --git a/rtl/mbf_registers.sv b/rtl/mbf_registers.sv
index 7b8e915..26bd583 100644
--- a/rtl/mbf_registers.sv
+++ b/rtl/mbf_registers.sv
@@ -22,6 +22,7 @@ module mbf_registers #(
   output logic                       response_error,
   output logic [31:0]                response_data,
   input  logic                       firing_active,
+  input  logic                       firing_start,
   input  logic                       hold,
   output logic [63:0][4:0]           delays,
   output logic [NUM_BEAMS-1:0]       cfg_write,
@@ -32,7 +33,7 @@ module mbf_registers #(
   input  logic                       read_ready
 );
 
-  localparam logic [31:0] IDENTIFICATION = 32'h4D42_4601;
+  localparam logic [31:0] IDENTIFICATION = 32'h4D42_4602;
 
   logic        request_seen_q;
   logic        tracking_q;
@@ -52,6 +53,7 @@ module mbf_registers #(
   logic        is_identification;
   logic        is_status;
   logic        is_beams;
+  logic        is_firings;
   logic        is_delay;
   logic        is_steer;
   logic        write_error;
@@ -67,6 +69,8 @@ module mbf_registers #(
 
   logic        underrun_q;
   logic        refused_q;
+  logic        firings_clk;
+  logic [15:0] firings_q;
   logic        steer_wait_q;
   logic        cfg_clk;
   logic        response_clk;
@@ -118,11 +122,12 @@ module mbf_registers #(
   assign is_identification = (page == 4'd0) & (element == 6'd0);
   assign is_status = (page == 4'd0) & (element == 6'd1);
   assign is_beams = (page == 4'd0) & (element == 6'd2);
+  assign is_firings = (page == 4'd0) & (element == 6'd3);
   assign is_delay = page == 4'd1;
   assign is_steer = (page >= 4'd2) & (32'(page) < NUM_BEAMS + 2);
 
   assign write_error = ~aligned | ~strobe_full_q | ~(is_status | is_delay | is_steer) | ((is_delay | is_steer) & firing_active);
-  assign read_error = ~aligned | ~(is_identification | is_status | is_beams | is_delay | is_steer);
+  assign read_error = ~aligned | ~(is_identification | is_status | is_beams | is_firings | is_delay | is_steer);
 
   // carried out on the aclk-aligned edge
   assign write_done = pending_q & write_q & ~write_error;
@@ -143,6 +148,22 @@ module mbf_registers #(
     end
   end
 
+  // firing counter
+  mbf_clock_gate u_gate_firings (
+    .clk         (clk),
+    .enable      (firing_start),
+    .test_enable (scan_en),
+    .gated_clk   (firings_clk)
+  );
+
+  always_ff @(posedge firings_clk or negedge rst_n) begin
+    if (!rst_n) begin
+      firings_q <= '0;
+    end else begin
+      firings_q <= firings_q + 16'd1;
+    end
+  end
+
   // coarse delays
   for (genvar e = 0; e < 64; e++) begin : delay_register
     logic       delay_clk;
@@ -219,6 +240,8 @@ module mbf_registers #(
       local_data = {29'd0, refused_q, underrun_q, firing_active};
     end else if (is_beams) begin
       local_data = 32'(NUM_BEAMS);
+    end else if (is_firings) begin
+      local_data = {16'd0, firings_q};
     end else if (is_delay) begin
       local_data = {27'd0, delays[element]};
     end
diff --git a/rtl/mbf_top.sv b/rtl/mbf_top.sv
index 433f1c9..7a5874e 100644
--- a/rtl/mbf_top.sv
+++ b/rtl/mbf_top.sv
@@ -58,6 +58,7 @@ module mbf_top #(
   logic                       beat_start;
   logic                       advance_next;
   logic                       firing_active;
+  logic                       firing_start;
   logic                       hold;
 
   logic                       advance_feed;
@@ -143,6 +144,7 @@ module mbf_top #(
     .beat_start    (beat_start),
     .advance_next  (advance_next),
     .firing_active (firing_active),
+    .firing_start  (firing_start),
     .hold          (hold)
   );
 
@@ -394,6 +396,7 @@ module mbf_top #(
     .response_error      (response_error),
     .response_data       (response_data),
     .firing_active       (firing_active),
+    .firing_start        (firing_start),
     .hold                (hold),
     .delays              (delays),
     .cfg_write           (cfg_write),
diff --git a/tb/README.rst b/tb/README.rst
index 6c15547..53fa47e 100644
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -10,7 +10,8 @@ the model, every run of consecutive ``ser_valid`` cycles must be exactly one
 group long (ceil(NUM_BEAMS / 2) beats, three here), ``ser_first`` may only be
 high on the first beat of a run, and ``ser_first`` and ``ser_data`` must be 0
 whenever ``ser_valid`` is low. AXI responses are checked against a register
-shadow kept in the bench, and a protocol monitor checks the handshakes on
+shadow kept in the bench, ``FIRINGS`` against the bench's own count of
+firings on the AFE port, and a protocol monitor checks the handshakes on
 every ``aclk`` edge. It also checks that ``s_axi_bresp``, ``s_axi_rresp`` and
 ``s_axi_rdata`` keep the last response's values while their valid is low,
 apart from the AXI reset's assertion edge described below.
@@ -18,7 +19,8 @@ apart from the AXI reset's assertion edge described below.
 Each run reads one case file, ``tests/cases/RUN.hex``, written by
 ``model/mbf_cases.py``. A case file holds the configurations that the run
 writes over AXI, and segments of AFE input (gate, valid and data per cycle)
-with the expected output beats and their cycles.
+with the expected output beats and their cycles. The ``firings_wrap`` run
+plays no segment and takes only the beam count from ``registers.hex``.
 
 The bench also times every sum on the ports, apart from the model. It counts
 the firings and beats on the AFE port itself, and pairs each run of
@@ -196,6 +198,121 @@ a clear taking one cycle more or fewer of the holds. The gate run fails
 unless both shifts of bit 0 occur, and the hold run unless all four shifts
 of bit 1 occur.
 
+FIRINGS
+~~~~~~~
+
+Every read of ``FIRINGS`` is compared in all 32 bits with the count that the
+bench keeps of the firings started on the AFE port since the core reset. A
+firing starts in a sampled cycle with the gate high whose previous cycle was
+sampled with the gate low, and a read accepted on ``aclk`` edge A includes
+the firings that started up to cycle A - 1. Bits 31:16 must read 0. The
+count is kept for every cycle, so a read answered on a core assertion edge
+is compared with the count before that reset, and an AXI reset leaves it
+alone. Writes to ``FIRINGS`` must be answered with SLVERR and set
+``STATUS`` bit 2.
+
+The reference model's ``firings_count`` gives the same count for one
+stretch of the port that begins with the core's first cycle. The runs also
+move the gate outside their case segments (the gate pulses of the registers
+and ``reset_axi`` runs) and reset the core in the middle of them, so we
+count on the port, where the specification defines the count, and not in
+the case files.
+
+Each run prints how many ``FIRINGS`` reads it made, how many of them
+included a firing that started in cycle A - 1 of their edge A (the latest
+that counts) and how many missed one that started in cycle A. The registers
+run fails unless both occur and the gate rose in every cycle from A - 2 to
+A + 2 of some read.
+
+The wrap from 65,535 to 0 takes 65,536 firings of two cycles at least, so
+131,072 cycles. That is more than the nine runs take together (about
+102,000), and sign-off repeats every run on two netlists from four start
+states and for every mutant, so the wrap has a run of its own,
+``+test=firings_wrap``, which is not among sign-off's plusargs. The run
+plays firings back to back from the core reset, with the gate high in every
+other cycle and holds only. It reads ``FIRINGS`` with the gate low at 0,
+65,534 and 65,535 and after each of the next four firings, and about every
+4,000 cycles while the gate moves. It fails unless the bench counted every
+firing that it played and the count passed the wrap.
+
+``make firings-wrap`` runs it on the patched copy with the simulator, and
+``make firings-wrap-broken`` on a copy of the RTL whose count stops at
+65,535. The second target passes only if that run fails on the ``FIRINGS``
+reads. Both runs take 131,176 cycles and took 8 to 13 s on four threads
+(``THREADS=4``).
+
+.. list-table::
+   :header-rows: 1
+
+   * - target
+     - RTL
+     - result
+   * - ``make firings-wrap``
+     - the patched copy
+     - passed, 65,539 firings and 39 ``FIRINGS`` reads, 32 of them with
+       the gate moving, and the reads with the gate low returned 0,
+       65,534, 65,535, 0, 1, 2 and 3
+   * - ``make firings-wrap-broken``
+     - the count stops at 65,535
+     - failed with 8 errors, as it must. The four reads after the wrap
+       returned 0x0000FFFF instead of 0 to 3, and each was reported by the
+       read check and by the run's own ``FIRINGS`` check
+
+Note that the gate's period of two cycles is that of ``aclk``, so every
+read with the gate moving missed a firing that started in cycle A of its
+edge A, and none included one that started in cycle A - 1. The registers
+run covers both. The run also passed on the bench that sign-off's bench
+check builds with Verilator, in the same 131,176 cycles, and with it in the
+bench ``signoff run signoff/mbf_top_eco1.toml --only lock,design,bench``
+passed every run with the figures given under "Figures".
+
+The checks were seen to fail on copies of the RTL that break the count or
+the ``ID``, built with the Verilator options that sign-off uses and run with
+its plusargs. The other runs passed on each copy.
+
+.. list-table::
+   :header-rows: 1
+
+   * - copy of the RTL
+     - failing runs (errors)
+     - what failed
+   * - the count moves one cycle early, in cycle r + 1
+     - ``registers`` (4)
+     - the four reads with the gate rising in cycle A, which return the
+       new count
+   * - the count moves one cycle late, in cycle r + 3
+     - ``registers`` (4)
+     - the four reads with the gate rising in cycle A - 1, which return the
+       old count
+   * - ``ID`` left at 0x4D424601
+     - ``workload`` (1), ``reset_core`` (4), ``reset_axi`` (2),
+       ``registers`` (3)
+     - every read of ``ID``
+   * - the count not cleared by the core reset
+     - ``reset_core`` (9)
+     - every read after the mid-traffic reset and after the two
+       first-cycle cases
+   * - no count while the AXI reset is asserted
+     - ``reset_axi`` (5)
+     - the reads after the AXI resets, and the three firings in one
+   * - a write to ``FIRINGS`` answered OKAY, clearing it
+     - ``reset_core`` (2), ``reset_axi`` (7), ``registers`` (8)
+     - the responses, ``STATUS`` bit 2 and the count after the writes
+   * - bits 31:16 a copy of the count
+     - ``workload`` (6), ``reset_core`` (7), ``reset_axi`` (5),
+       ``registers`` (20, where a run stops)
+     - every read of a count above 0
+
+The bench as it was before ``FIRINGS``, which expects ``ID`` 0x4D424601
+and SLVERR for a read of 0x00C, was run on the RTL with ``FIRINGS`` by the
+same command (``--out build/signoff/eco_bench_base``). Five runs passed,
+and the other four failed on 12 errors, every one a read of ``ID`` or of
+0x00C:
+``workload`` 1 (``ID``), ``reset_core`` 4 (``ID``), ``reset_axi`` 2
+(``ID``) and ``registers`` 5 (``ID`` twice, the write and read of ``ID`` on
+one edge, the read of 0x00C answered OKAY, and the write and read of 0x00C
+on one edge, which returned a count of 256).
+
 Runs
 ----
 
@@ -207,7 +324,9 @@ Runs
    * - ``+test=workload``
      - two configurations of random delays, phases and rates, four firings
        of echo-like data (the gate low for 3 and for 1 cycle between two of
-       them); prints the figures below
+       them), ``FIRINGS`` read in every firing 3 to 18 cycles after it
+       started and after each segment (the run fails unless every firing
+       got its read); prints the figures below
    * - ``+test=latency``
      - zero delay, five firings (after a full drain and with the gate low
        for 1, 2 and 3 cycles); every beam of every group timed, one L for
@@ -254,7 +373,10 @@ Runs
        SLVERR) and on the edge that first samples them (both held until the
        release), writes to an unmapped address and with a partial strobe
        caught on their decision edge (``STATUS`` bit 2 clear after), the
-       ``rst_n`` sweep
+       ``rst_n`` sweep. ``FIRINGS`` reads 1 in the first firing before the
+       mid-traffic reset, 0 after its release with the gate high across it,
+       and 1 after the next firing, and it reads 0 and 1 after the two
+       first-cycle cases
    * - ``+test=reset_axi``
      - AXI reset in mid-traffic with a read in flight, a write dropped on
        its decision edge, a write and a read waiting for their ready, AXI
@@ -264,7 +386,10 @@ Runs
        aclk cycle after the release, refused writes and ``STATUS`` clears
        dropped on their accepting and on their decision edge with ``STATUS``
        read back, the ``aresetn`` sweep with a ``STEER`` read's whole path,
-       also with the synchronizers bypassed, flags and configuration kept
+       also with the synchronizers bypassed, flags and configuration kept,
+       ``FIRINGS`` kept across the mid-traffic reset, and three gate pulses
+       while an AXI reset is asserted, which must start three firings there
+       and add 3 to ``FIRINGS``
    * - ``+test=registers``
      - read-back of every register, every SLVERR case (unmapped, unaligned,
        read-only, partial ``wstrb``, beams at or above NUM_BEAMS, writes
@@ -276,7 +401,10 @@ Runs
        or A + 1, clear after one in A - 2 or A - 1), and ``STATUS`` read in
        every cycle from 11 to 14 after the gate fell, also with the gate
        rising again 1, 12 and 13 cycles after it fell (the port then carries
-       gate pulses with holds only)
+       gate pulses with holds only), ``FIRINGS`` read on edges A with the
+       gate rising in each cycle from A - 2 to A + 2 (20 reads), three
+       firings of which two start in a drain, and writes of all ones and of
+       0 to ``FIRINGS``, refused, with the count read back unchanged
    * - ``+test=refusal``
      - 20 firings of two or three frames with writes to element 63's
        ``DELAY`` and ``STEER`` registers on back-to-back transfers, so that
@@ -288,9 +416,14 @@ Runs
        holds 3 to 9 beats apart and two shorter firings, each aimed so that
        its data is due in a chosen cycle from 3 before to 3 after a sum
        leaves the tiles (see below)
+   * - ``+test=firings_wrap``
+     - 65,539 firings of two cycles from the core reset, ``FIRINGS`` read
+       across its wrap from 65,535 to 0 (see "FIRINGS"). Not among
+       sign-off's plusargs
 
 The first release order is AXI then core in ``workload``, ``datapath``,
-``hold``, ``reset_core`` and ``registers``, and core then AXI in the others.
+``hold``, ``reset_core``, ``registers`` and ``firings_wrap``, and core then
+AXI in the others.
 
 The gate and latency runs fail unless firings started after the gate had
 been low for exactly 1, 2 and 3 cycles, which the bench counts on the port.
@@ -420,6 +553,37 @@ window for power. The latency run prints the two latency figures as well.
 Neither the workload nor the latency run has holds, and both fail if one
 occurs.
 
+In the bench check of ``signoff run signoff/mbf_top.toml --only
+lock,design,bench --out build/signoff/eco_bench_final`` on the RTL with
+``FIRINGS``, every run passed with the same figures as before: 5 beams, 20
+sums per 16 cycles, latency 21 cycles with a spread of 0, and the traffic
+window from 29,141 to 36,218 ns. The nine runs took 7.0 s together. The
+``FIRINGS`` reads of that check were:
+
+.. list-table::
+   :header-rows: 1
+
+   * - run
+     - reads
+     - with a firing started in cycle A - 1
+     - with a firing started in cycle A
+   * - ``registers``
+     - 22
+     - 4
+     - 4
+   * - ``workload``
+     - 6
+     - 0
+     - 0
+   * - ``reset_core``
+     - 6
+     - 0
+     - 0
+   * - ``reset_axi``
+     - 4
+     - 0
+     - 0
+
 Mutants
 -------
 
@@ -429,6 +593,19 @@ them. Each is a lost reset or an extra clock enable that only changes a
 register whose value is overwritten before any output depends on it, so no
 test can kill them, and they are left to a proof of equivalence.
 
+On the RTL with ``FIRINGS``, ``signoff run signoff/mbf_top.toml --only
+coverage,mutants --out build/signoff/eco_coverage_mutants`` covered 100% of
+the lines (813) and branches (435) and caught 29 of 30 mutants, and 20 of 20
+in control logic. The one survivor is ``start_input`` below. That draw had
+no mutant in the ``FIRINGS`` logic, and neither had a second one with
+``--seed 2`` (``--out build/signoff/eco_mutants_seed2``, 29 of 30 and 19 of
+20 caught). The second draw left two survivors in logic that ``FIRINGS``
+does not touch, which are not yet answered by a test or a reason:
+``write_enable_q`` of bank 5 never reset, and ``valid_stage`` stuck at 1 in
+the write enable of accumulator entry 6 of lane 3 in ``mbf_tile_phase``
+(beam 1). The copies of the RTL under "FIRINGS" above stand in for the
+``FIRINGS`` mutants that neither draw made.
+
 The four-state reset check (``make xcheck``) was run on copies of the RTL
 without each of the four lost resets below (``start_input``, ``odd_real``,
 ``valid_stage`` of every lane and every accumulator entry of
diff --git a/tb/mbf_tb.sv b/tb/mbf_tb.sv
index 41eadf0..436b5e0 100644
--- a/tb/mbf_tb.sv
+++ b/tb/mbf_tb.sv
@@ -11,7 +11,7 @@ module mbf_tb;
   localparam int MOVES_TO_ACCUMULATOR = 12;
   localparam int SUM_LEAVES_TILE = 16;
   localparam logic [31:0] MAGIC = 32'h4D424643;
-  localparam logic [31:0] ID_VALUE = 32'h4D424601;
+  localparam logic [31:0] ID_VALUE = 32'h4D424602;
   localparam logic [1:0] OKAY = 2'b00;
   localparam logic [1:0] SLVERR = 2'b10;
 
@@ -225,9 +225,9 @@ module mbf_tb;
     return int'(case_mem[address][32*index +: 32]);
   endfunction
 
-  task automatic load_cases();
+  task automatic load_cases(input string name);
     string path;
-    path = {cases_dir, "/", test_name, ".hex"};
+    path = {cases_dir, "/", name, ".hex"};
     for (int i = 0; i < CASE_WORDS; i++) case_mem[i] = '0;
     $readmemh(path, case_mem);
     if (case_mem[0][31:0] != MAGIC) begin
@@ -399,6 +399,9 @@ module mbf_tb;
   longint last_rise = -1;
   longint last_fall = -1;
   int gate_low_runs [0:31];
+  int started_hist [HISTORY];
+  int firings_started = 0;
+  int firings_in_axi_reset = 0;
 
   initial for (int i = 0; i < 32; i++) gate_low_runs[i] = 0;
 
@@ -415,12 +418,15 @@ module mbf_tb;
       prev_gate = 1'b1;
       in_firing = 1'b0;
       beat_count = 0;
+      firings_started = 0;
     end else begin
       if (afe_gate && !prev_gate) begin
         if (last_fall > last_rise) gate_low_runs[(cycle - last_fall > 31) ? 31 : int'(cycle - last_fall)]++;
         in_firing = 1'b1;
         beat_count = 0;
         last_rise = cycle;
+        firings_started++;
+        if (axi_low_hist[here]) firings_in_axi_reset++;
       end
       if (!afe_gate && prev_gate && in_firing) last_fall = cycle;
       if (!afe_gate) in_firing = 1'b0;
@@ -439,6 +445,7 @@ module mbf_tb;
       end
       prev_gate = afe_gate;
     end
+    started_hist[here] = firings_started;
   end
 
   // STATUS bit 0 in cycle c: the registered gate or the 12 cycles of drain after it
@@ -450,6 +457,24 @@ module mbf_tb;
     return 0;
   endfunction
 
+  // FIRINGS in cycle c: the firings started since the core reset up to cycle
+  // c - 2, modulo 65,536
+  function automatic logic [31:0] firings_at(input longint c);
+    if (reset_hist[slot(c)]) return 32'd0;
+    return {16'd0, 16'(started_hist[slot(c - 2)])};
+  endfunction
+
+  // FIRINGS reads in cycle c that include a firing started in c - 2, the
+  // latest that counts, and that miss one started in c - 1
+  int firings_reads = 0;
+  int firings_reads_on_start [2] = '{0, 0};
+
+  task automatic count_firings_read(input longint c);
+    firings_reads++;
+    if (firings_at(c - 1) != firings_at(c)) firings_reads_on_start[0]++;
+    if (firings_at(c + 1) != firings_at(c)) firings_reads_on_start[1]++;
+  endtask
+
   // A group leaves at t + 19 + h, where h counts the holds in a window of
   // 12 cycles after t that every hold extends by one cycle.
   function automatic int holds_in_window(input longint last_beat);
@@ -534,7 +559,7 @@ module mbf_tb;
     dropped_pending = 1'b0;
   endtask
 
-  // 0 unmapped, 1 ID, 2 STATUS, 3 BEAMS, 4 DELAY, 5 STEER
+  // 0 unmapped, 1 ID, 2 STATUS, 3 BEAMS, 4 DELAY, 5 STEER, 6 FIRINGS
   function automatic int decode(input logic [11:0] address, output int beam, output int element);
     beam = 0;
     element = int'(address[7:2]);
@@ -542,6 +567,7 @@ module mbf_tb;
     if (address == 12'h000) return 1;
     if (address == 12'h004) return 2;
     if (address == 12'h008) return 3;
+    if (address == 12'h00C) return 6;
     if (address[11:8] == 4'h1) return 4;
     if (address >= 12'h200 && int'(address[11:8]) - 2 < beams) begin
       beam = int'(address[11:8]) - 2;
@@ -651,7 +677,7 @@ module mbf_tb;
                                        input longint decision_cycle);
     int beam, element, kind;
     kind = decode(address, beam, element);
-    if (kind == 0 || kind == 1 || kind == 3) return 1;
+    if (kind == 0 || kind == 1 || kind == 3 || kind == 6) return 1;
     if (strobe != 4'hF) return 1;
     if (kind == 2) return 0;
     return active_at(decision_cycle);
@@ -890,6 +916,10 @@ module mbf_tb;
         count_status_shifts(accept_cycle + 2);
       end
     end
+    if (kind == 6) begin
+      expected = firings_at(accept_cycle + 2);
+      count_firings_read(accept_cycle + 2);
+    end
     if (last_resp !== expected_resp || last_rdata !== expected) begin
       note = "";
       if (dropped_pending && (address == dropped_address || kind == 2))
@@ -996,6 +1026,7 @@ module mbf_tb;
     int count, outcome, beam, element, kind;
     bit write_accepted, write_done, read_accepted, read_done, decided;
     logic [31:0] expected;
+    longint read_accept;
     kind = decode(address, beam, element);
     @(negedge clk);
     axi_awaddr = address;
@@ -1035,9 +1066,10 @@ module mbf_tb;
       if (!read_accepted && s_axi_arready === 1'b1) begin
         if (!write_done) fail($sformatf("write-read on %03h: read accepted before the write's response", address));
         read_accepted = 1'b1;
+        read_accept = cycle;
       end
       if (read_accepted && s_axi_rvalid === 1'b1) begin
-        expected = shadow_value(address);
+        expected = (kind == 6) ? firings_at(read_accept + 2) : shadow_value(address);
         if (s_axi_rdata !== expected || s_axi_rresp !== (kind == 0 ? SLVERR : OKAY))
           fail($sformatf("write-read on %03h: read %0d %08h, expected %08h", address, s_axi_rresp, s_axi_rdata, expected));
         read_done = 1'b1;
@@ -1109,6 +1141,7 @@ module mbf_tb;
     expected = shadow_value(open_address);
     mask = 32'hFFFF_FFFF;
     if (kind == 2) expected = status_at(open_accept, holds_cleared_to, refused_flag);
+    if (kind == 6) expected = firings_at(open_accept + 2);
     // A caught read carries no data, and one met by a core reset since has
     // been read from registers that the bench has cleared already.
     formed_data_unchecked = caught || core_assert_between(open_accept, cycle - 1);
@@ -2058,6 +2091,31 @@ module mbf_tb;
 
   // Runs
 
+  // FIRINGS read in every firing of a segment, a few cycles after the bench
+  // has seen it start
+  int firings_read_in_firing = 0;
+
+  task automatic play_reading_firings(input int number);
+    int seen;
+    configure(field(segment_base + number, 5));
+    seen = firings_started;
+    fork
+      play(number, 1'b0);
+      begin
+        wait (segment_running);
+        while (segment_running) begin
+          @(negedge clk);
+          if (firings_started != seen) begin
+            seen = firings_started;
+            wait_cycles(3 + int'(random_word() % 16));
+            read_reg(12'h00C);
+            firings_read_in_firing++;
+          end
+        end
+      end
+    join
+  endtask
+
   task automatic run_workload();
     longint window_start_ns, window_end_ns;
     start_resets(1'b1);
@@ -2066,11 +2124,15 @@ module mbf_tb;
     $display("FIGURE beams %0d", last_rdata);
     window_segment = 0;
     window_offset = segment_first_frame(0, 2);
-    play(0, 1'b1);
+    play_reading_firings(0);
     window_start_ns = longint'(window_start_time);
     window_end_ns = longint'($realtime);
-    play(1, 1'b1);
+    read_reg(12'h00C);
+    play_reading_firings(1);
+    read_reg(12'h00C);
     read_reg(12'h004);
+    if (firings_started == 0 || firings_read_in_firing != firings_started)
+      fail($sformatf("FIRINGS read in %0d of %0d firings", firings_read_in_firing, firings_started));
     begin
       longint beats_per_group, sums;
       beats_per_group = longint'((beams + 1) / 2);
@@ -2208,12 +2270,16 @@ module mbf_tb;
       begin
         wait_segment_cycle(100);
         while (ser_valid !== 1'b1) @(posedge clk);
+        read_reg(12'h00C);
+        if (last_rdata !== 32'd1) fail($sformatf("FIRINGS %08h in the run's first firing", last_rdata));
         read_reg(12'h004);
         axi_read(12'h200 + 12'(256 * 1 + 4 * 5), 0, CORE_ON_DECISION);
         if (!last_got || !last_caught) fail("read in flight at the core reset not answered as caught by it");
         wait_cycles(12);
         release_core_reset();
         axi_read(12'h000, 0, NO_RESET);
+        read_reg(12'h00C);
+        if (last_rdata !== 32'd0) fail($sformatf("FIRINGS %08h after the core reset, the gate high across its release", last_rdata));
         read_reg(12'h004);
         if (afe_gate !== 1'b1 || last_rdata[0] !== 1'b1)
           fail($sformatf("STATUS %08h with the gate high since before the core reset ended", last_rdata));
@@ -2226,6 +2292,8 @@ module mbf_tb;
     read_reg(12'h004);
     read_all_config();
     play(1, 1'b1);
+    read_reg(12'h00C);
+    if (last_rdata !== 32'd1) fail($sformatf("FIRINGS %08h after the first firing since the core reset", last_rdata));
 
     // Mid-transfer write, then an access in the first aclk cycle after the reset
     write_ok(12'h100 + 12'd24, 32'h0000_0011);
@@ -2240,7 +2308,7 @@ module mbf_tb;
 
     // Refused writes caught by a core reset on their decision edge leave
     // STATUS bit 2 clear.
-    axi_write(12'h00C, 32'h0000_0001, 4'hF, 0, CORE_ON_DECISION);
+    axi_write(12'h010, 32'h0000_0001, 4'hF, 0, CORE_ON_DECISION);
     if (!last_got || !last_caught) fail("refused write in flight at the core reset not answered as caught by it");
     repeat (6) @(posedge aclk);
     release_core_reset();
@@ -2311,6 +2379,7 @@ module mbf_tb;
       end
     join
     read_reg(12'h004);
+    read_reg(12'h00C);
     @(negedge clk);
     scan_mode = 1'b0;
     wait_cycles(8);
@@ -2326,6 +2395,10 @@ module mbf_tb;
       wait_cycles(4);
       play_from_release(number, 3);
       read_reg(12'h004);
+      read_reg(12'h00C);
+      if (last_rdata !== 32'(number - 5))
+        fail($sformatf("FIRINGS %08h after a core reset with the gate rising in its %0s cycle",
+                       last_rdata, number == 5 ? "first" : "second"));
     end
     if (groups_in_segment[5] != 0 || groups_in_segment[6] == 0)
       fail($sformatf("%0d output groups after the gate rose in the first cycle, %0d after it rose in the second",
@@ -2429,6 +2502,7 @@ module mbf_tb;
         repeat (2) @(posedge aclk);
         release_axi_reset();
         axi_read(12'h100 + 12'd28, 0, NO_RESET);
+        read_reg(12'h00C);
         read_reg(12'h004);
         axi_write(12'h100 + 12'd32, 32'h0000_0003, 4'hF, 0, NO_RESET);
         read_reg(12'h004);
@@ -2542,8 +2616,10 @@ module mbf_tb;
     axi_sweep();
     read_reg(12'h004);
     read_all_config();
+    firings_in_axi_reset_pulses();
     play(1, 1'b1);
     read_reg(12'h004);
+    read_reg(12'h00C);
 
     $display("AXI resets on a transfer waiting for its response: %0d, payload replaced on the assertion edge: %0d",
              axi_resets_on_open, payloads_replaced);
@@ -2569,6 +2645,30 @@ module mbf_tb;
                      last_rdata[2], data, strobe, address, accepted, flag));
   endtask
 
+  // Gate pulses while the AXI reset is asserted. The core counts their
+  // firings, and the count is kept through the reset.
+  task automatic firings_in_axi_reset_pulses();
+    logic [31:0] count;
+    longint fall;
+    int counted;
+    read_reg(12'h00C);
+    count = last_rdata;
+    counted = firings_in_axi_reset;
+    @(negedge clk);
+    aresetn = 1'b0;
+    do @(negedge clk); while (!axi_low_hist[slot(in_progress())]);
+    for (int i = 0; i < 3; i++) begin
+      gate_pulse(2, fall);
+      @(negedge clk);
+    end
+    release_axi_reset();
+    read_reg(12'h00C);
+    if (firings_in_axi_reset - counted != 3) fail("gate pulses in the AXI reset did not start 3 firings there");
+    if (last_rdata !== count + 32'd3)
+      fail($sformatf("FIRINGS %08h after 3 firings in an AXI reset, %08h before it", last_rdata, count));
+    wait_cycles(16);
+  endtask
+
   // STATUS bits 0 and 1 at their edges. The AFE port carries only holds
   // here, which deliver no beat. The readies rise one aclk cycle before the
   // accepting edge, so the falling edge that first sees them is in cycle
@@ -2663,6 +2763,51 @@ module mbf_tb;
     end
   endtask
 
+  // FIRINGS read on edge A with the gate rising in each cycle from A - 2 to
+  // A + 2, a gate that rises again in the drain, and writes to FIRINGS
+  task automatic firings_edges();
+    int hits [5];
+    longint fall, offset;
+    logic [31:0] count;
+    hits = '{0, 0, 0, 0, 0};
+    for (int trial = 0; trial < 20; trial++) begin
+      wait_cycles(16);
+      fork
+        axi_read(12'h00C, 0, NO_RESET);
+        begin
+          wait_ready_seen(1'b0);
+          repeat (trial % 5) @(negedge clk);
+          gate_pulse(2, fall);
+        end
+      join
+      offset = last_rise - (accept_cycle + 1);
+      if (offset >= -2 && offset <= 2) hits[int'(offset) + 2]++;
+    end
+    for (int i = 0; i < 5; i++)
+      if (hits[i] == 0)
+        fail($sformatf("no FIRINGS read on edge A with the gate rising in cycle A %s %0d", i < 2 ? "-" : "+", i < 2 ? 2 - i : i - 2));
+    if (firings_reads_on_start[0] == 0 || firings_reads_on_start[1] == 0)
+      fail("FIRINGS not read both on the last edge that counts a firing and on the first that misses it");
+
+    wait_cycles(16);
+    read_reg(12'h00C);
+    count = last_rdata;
+    gate_pulse(2, fall);
+    @(negedge clk);
+    gate_pulse(2, fall);
+    repeat (12) @(negedge clk);
+    gate_pulse(2, fall);
+    wait_cycles(16);
+    write_ok(12'h00C, 32'hFFFF_FFFF);
+    write_ok(12'h00C, 32'h0000_0000);
+    read_reg(12'h00C);
+    if (last_rdata !== count + 32'd3)
+      fail($sformatf("FIRINGS %08h after three firings, two of them started in a drain, and two writes; %08h before",
+                     last_rdata, count));
+    read_reg(12'h004);
+    write_ok(12'h004, 32'h0000_0004);
+  endtask
+
   task automatic run_registers();
     logic [11:0] unmapped [0:13];
     logic [3:0] strobes [0:5];
@@ -2673,7 +2818,7 @@ module mbf_tb;
     configure(1);
     read_all_config();
 
-    unmapped[0] = 12'h00C;
+    unmapped[0] = 12'h014;
     unmapped[1] = 12'h010;
     unmapped[2] = 12'h0FC;
     unmapped[3] = 12'h200 + 12'(256 * beams);
@@ -2745,6 +2890,7 @@ module mbf_tb;
 
     // STATUS clears, bit 0 read-only
     status_edges();
+    firings_edges();
     read_reg(12'h004);
     write_ok(12'h004, 32'h0000_0001);
     read_reg(12'h004);
@@ -3002,6 +3148,74 @@ module mbf_tb;
     if (missing != 0) fail($sformatf("%0d offsets of a beam's STEER reads against its sums never occurred", missing));
   endtask
 
+  // FIRINGS across its wrap from 65,535 to 0. The gate is high in every
+  // other cycle, with holds only, so that a firing takes two cycles. FIRINGS
+  // is read every 4,000 cycles or so while the gate moves, and with the gate
+  // low at 0, at 65,534 and 65,535, and after each of the next four firings.
+  localparam int FIRINGS_MODULUS = 65536;
+  int firings_played = 0;
+  string firings_wrap_counts = "";
+
+  task automatic fire_back_to_back(input int count);
+    longint fall;
+    repeat (count) begin
+      gate_pulse(1, fall);
+      @(negedge clk);
+      firings_played++;
+    end
+  endtask
+
+  task automatic read_firings_idle();
+    logic [31:0] expected;
+    wait_cycles(4);
+    if (firings_started != firings_played)
+      fail($sformatf("bench counted %0d firings on the AFE port, %0d played", firings_started, firings_played));
+    expected = 32'(firings_played % FIRINGS_MODULUS);
+    read_reg(12'h00C);
+    if (last_rdata !== expected)
+      fail($sformatf("FIRINGS %08h after %0d firings since the core reset, expected %08h",
+                     last_rdata, firings_played, expected));
+    firings_wrap_counts = {firings_wrap_counts, $sformatf(" %0d", last_rdata)};
+  endtask
+
+  task automatic run_firings_wrap();
+    longint first_cycle, next_read;
+    bit moving;
+    int moving_reads;
+    start_resets(1'b1);
+    first_cycle = cycle;
+    read_firings_idle();
+
+    moving = 1'b1;
+    moving_reads = 0;
+    fork
+      begin
+        fire_back_to_back(FIRINGS_MODULUS - 2);
+        moving = 1'b0;
+      end
+      while (moving) begin
+        next_read = cycle + 4000 + longint'(random_word() % 97);
+        while (moving && cycle < next_read) @(posedge clk);
+        if (moving) begin
+          read_reg(12'h00C);
+          moving_reads++;
+        end
+      end
+    join
+    read_firings_idle();
+    fire_back_to_back(1);
+    read_firings_idle();
+
+    // the wrap and the firings after it
+    for (int i = 0; i < 4; i++) begin
+      fire_back_to_back(1);
+      read_firings_idle();
+    end
+    if (firings_played <= FIRINGS_MODULUS) fail("FIRINGS did not pass its wrap");
+    $display("FIRINGS wrap: %0d firings in %0d cycles, %0d reads with the gate moving, read with the gate low:%s",
+             firings_played, cycle - first_cycle, moving_reads, firings_wrap_counts);
+  endtask
+
   // Main
 
   task automatic finish_run();
@@ -3015,6 +3229,8 @@ module mbf_tb;
              tile_reads_met, tile_reads);
     for (int i = 0; i < 6; i++)
       $display("STATUS reads that would differ with %s: %0d", status_shift_name[i], status_shifts[i]);
+    $display("FIRINGS reads: %0d, %0d including a firing that started in cycle A - 1 of their edge A, %0d missing one that started in cycle A",
+             firings_reads, firings_reads_on_start[0], firings_reads_on_start[1]);
     if (errors == 0) begin
       $display("BENCH PASS");
     end else begin
@@ -3030,12 +3246,15 @@ module mbf_tb;
     axi_trace = $test$plusargs("axi_trace");
     sweep_trace = $test$plusargs("sweep_trace");
     clear_shadow();
-    load_cases();
+    // The wrap run plays no segment and takes only the beam count from the
+    // registers run's case file.
+    load_cases(test_name == "firings_wrap" ? "registers" : test_name);
     case (test_name)
       "workload": watchdog_cycles = 40000;
       "registers": watchdog_cycles = 40000;
       "reset_core": watchdog_cycles = 60000;
       "reset_axi": watchdog_cycles = 40000;
+      "firings_wrap": watchdog_cycles = 140000;
       default: watchdog_cycles = 25000;
     endcase
     $display("run %s: %0d segments, %0d configurations, %0d beams, clk %.3f ns",
@@ -3051,6 +3270,7 @@ module mbf_tb;
       "registers": run_registers();
       "refusal": run_refusal();
       "reads": run_reads();
+      "firings_wrap": run_firings_wrap();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
     wait_cycles(40);
