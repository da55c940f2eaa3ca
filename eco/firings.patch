ECO 1: the FIRINGS register at 0x00C and ID 0x4D424602, with the model's
firing count. Applied by make with patch -p1 to a copy of the frozen design.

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
index d87595a..9b5235a 100644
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
 
@@ -381,6 +383,7 @@ module mbf_top #(
     .response_error      (response_error),
     .response_data       (response_data),
     .firing_active       (firing_active),
+    .firing_start        (firing_start),
     .hold                (hold),
     .delays              (delays),
     .cfg_write           (cfg_write),
