# ============================================================================
# 01-step-range.patch
# ECO 1: correction lane holds the step in range
# ============================================================================

The delay acceleration can carry a step of 0.52 below 0.5 within a burst.
Two successive outputs then reuse their taps, and the predict-correct latency
reaches 27 cycles without contention (review row R27). From the first output
whose step lies outside 0.5 + 2^-9 to 1.5 - 2^-9, corr_lane now keeps the
step and clears the acceleration bits that reach the position sum, for the
rest of the burst. Nothing at the ports or registers shows the hold.

The latency testbench checks position and step at every output against the
held formula, on steps falling from 0.52 and rising from 1.45. The form
without the hold (tests/cases/latency_step_unheld.sed) must reach 27 cycles.
The lane and system models follow the hold.

diff --git a/model/lane.py b/model/lane.py
index 9aa0c54..fe0a54a 100644
--- a/model/lane.py
+++ b/model/lane.py
@@ -13,6 +13,8 @@ import sys
 # ----------------------------------------------------------------------------
 
 MU_BITS = 7
+STEP_LOW = (1 << 23) + (1 << 15)
+STEP_HIGH = (3 << 23) - (1 << 15)
 TABLE_INDEX_BITS = 7
 TABLE_AMPLITUDE = 255
 OCTANT_ENTRIES = (1 << (TABLE_INDEX_BITS - 1)) + 1
@@ -97,14 +99,37 @@ def rotate(y_i, y_q, index):
 # One burst
 # ----------------------------------------------------------------------------
 
+def step_inside(step):
+    """True while the acceleration may move the step (0.5 + 2^-9 to 1.5 - 2^-9)."""
+    return STEP_LOW <= signed(step, 32) < STEP_HIGH
+
+
+def delay_track(su_pos, su_step, su_daccel):
+    """Position and step of output samples 0, 1, 2, ... as 32-bit words.
+
+    The acceleration is dropped for the rest of the burst from the first
+    output whose step lies outside step_inside(), and that step is kept.
+    """
+    pos = wrap32(su_pos)
+    step = wrap32(su_step)
+    daccel = wrap32(su_daccel) if step_inside(step) else 0
+    while True:
+        yield pos, step
+        pos = wrap32(pos + asr32(step, 8) + asr32(daccel, 25))
+        if step_inside(step):
+            step = wrap32(step + asr32(daccel, 16))
+        else:
+            daccel = 0
+
+
 def burst(window, su_pos, su_step, su_daccel, su_freq, su_frate, length):
     """Corrected (I, Q) samples of one burst.
 
     window maps gateway time mod 2^16 to a recorded (I, Q) pair of 12-bit
     values. Starting values are 32-bit words as the evaluator gives them.
     """
-    pos = wrap32(su_pos)
-    step = wrap32(su_step)
+    track = delay_track(su_pos, su_step, su_daccel)
+    pos, _ = next(track)
     phase = 0
     freq = wrap32(su_freq)
     length &= 0xFFFE
@@ -117,12 +142,11 @@ def burst(window, su_pos, su_step, su_daccel, su_freq, su_frate, length):
         y_q = farrow(*[t[1] for t in taps], mu)
         samples.append(rotate(y_i, y_q, phase_index(phase)))
 
-        pos_next = wrap32(pos + asr32(step, 8) + asr32(su_daccel, 25))
+        pos_next, _ = next(track)
         advance = ((pos_next >> 16) - m) & 0xFFFF
         if advance > 3:
             raise ValueError("integer advance %d outside 0 to 3" % advance)
         pos = pos_next
-        step = wrap32(step + asr32(su_daccel, 16))
         phase = wrap32(phase + asr32(freq, 4) + asr32(su_frate, 25))
         freq = wrap32(freq + asr32(su_frate, 20))
     return samples
@@ -236,6 +260,26 @@ def check_resample():
     return worst < 0.01 * 8 * 1800, "a resampled tone stays on its curve (error %.1f)" % worst
 
 
+def check_step_hold():
+    ok = True
+    for su_step, su_daccel in (((1 << 23) + (20 << 16), -(1 << 30)),
+                               ((3 << 23) - (20 << 16), (1 << 30)),
+                               ((1 << 23) + 5, -(1 << 30)),
+                               ((1 << 23) + (1 << 20), -(345 << 20))):
+        track = delay_track(0, su_step, su_daccel)
+        steps = [next(track)[1] for _ in range(70000)]
+        held = steps[-1]
+        first = steps.index(held)
+        ok &= all(steps[n] == held for n in range(first, len(steps)))
+        ok &= all((1 << 23) <= signed(step, 32) < (3 << 23) for step in steps)
+        ok &= not step_inside(held)
+        ok &= all(step_inside(step) for step in steps[:first])
+    track = delay_track(0, (1 << 23) + 5, -(1 << 30))
+    positions = [next(track)[0] for _ in range(3)]
+    ok &= positions[1] - positions[0] == ((1 << 23) + 5) >> 8
+    return ok, "the step is held within 0.5 to 1.5"
+
+
 def check_table():
     ok = OCTANT_SIN[0] == 0 and OCTANT_COS[0] == 255 and OCTANT_SIN[64] == OCTANT_COS[64] == 180
     ok &= cos_sin(0) == (255, 0) and cos_sin(128) == (0, 255) and cos_sin(384) == (0, -255)
@@ -245,7 +289,7 @@ def check_table():
 def self_check():
     failed = 0
     for check in (check_table, check_constant, check_integer_delay, check_ramp,
-                  check_doppler, check_resample):
+                  check_doppler, check_resample, check_step_hold):
         ok, name = check()
         print("%-4s %s" % ("ok" if ok else "FAIL", name))
         failed += not ok
diff --git a/model/system.py b/model/system.py
index 2175ade..c07d3e7 100644
--- a/model/system.py
+++ b/model/system.py
@@ -129,14 +129,13 @@ class Datapath:
 
     def positions(self, slot, registers, indices):
         """Integer input positions (gateway time) of the given output samples."""
-        pos, step, daccel = self.starting_values(slot, registers)[:3]
+        track = self.lane.delay_track(*self.starting_values(slot, registers)[:3])
         wanted = sorted(indices)
         found = {}
         for n in range(wanted[-1] + 1):
+            pos, _ = next(track)
             if n in wanted:
                 found[n] = pos >> 16
-            pos = (pos + self.lane.asr32(step, 8) + self.lane.asr32(daccel, 25)) & MASK32
-            step = (step + self.lane.asr32(daccel, 16)) & MASK32
         return found
 
     def span(self, slot, registers):
diff --git a/rtl/corr_lane.sv b/rtl/corr_lane.sv
index d76b3c5..e96ccc0 100644
--- a/rtl/corr_lane.sv
+++ b/rtl/corr_lane.sv
@@ -247,6 +247,21 @@ module corr_lane #(
   // verilator lint_on UNUSEDSIGNAL
   logic [31:0] phase_next_unused;
   logic [31:0] phase_rate_unused;
+  logic        started_q;
+  logic        step_low;
+  logic        step_high;
+  logic        step_hold;
+
+  // The step stays within 0.5 to 1.5. Once it leaves 0.5 + 2^-9 to
+  // 1.5 - 2^-9, it keeps its value and the acceleration is dropped for the
+  // rest of the burst. Before the first output the acceleration is dropped
+  // at once, so that the first position update does not depend on timing.
+  assign step_low  = step_rate[31]
+                   || ((step_rate[30:24] == 7'd0) && (!step_rate[23] || (step_rate[22:15] == 8'd0)));
+  assign step_high = !step_rate[31]
+                   && ((step_rate[30:25] != 6'd0)
+                       || (step_rate[24] && (step_rate[23] || (step_rate[22:15] == 8'hFF))));
+  assign step_hold = (step_low || step_high) && (emit_sample || !started_q);
 
   corr_lane_accum #(
     .RATE_SHIFT  (8),
@@ -256,6 +271,7 @@ module corr_lane #(
     .core_rst_n (core_rst_n),
     .load       (start_burst),
     .advance    (emit_sample),
+    .rate_hold  (step_hold),
     .load_value (shadow_pos_q),
     .load_rate  (shadow_step_q),
     .load_accel (shadow_daccel_q),
@@ -272,6 +288,7 @@ module corr_lane #(
     .core_rst_n (core_rst_n),
     .load       (start_burst),
     .advance    (emit_sample),
+    .rate_hold  (1'b0),
     .load_value (32'd0),
     .load_rate  (shadow_freq_q),
     .load_accel (shadow_frate_q),
@@ -289,7 +306,6 @@ module corr_lane #(
   // an empty tap set.
   logic [2:0]  delta_q;
   logic [15:0] remaining_q;
-  logic        started_q;
   logic        need_sample;
   logic        cut_lapped;
   logic        cut;
diff --git a/rtl/corr_lane_accum.sv b/rtl/corr_lane_accum.sv
index 339acc6..59c3c6a 100644
--- a/rtl/corr_lane_accum.sv
+++ b/rtl/corr_lane_accum.sv
@@ -11,6 +11,7 @@ module corr_lane_accum #(
   input  logic                   core_rst_n,
   input  logic                   load,
   input  logic                   advance,
+  input  logic                   rate_hold,
   input  logic [31:0]            load_value,
   input  logic [31:0]            load_rate,
   input  logic [ACCEL_WIDTH-1:0] load_accel,
@@ -68,9 +69,18 @@ module corr_lane_accum #(
       value   <= load_value;
       rate_q  <= load_rate;
       accel_q <= load_accel;
-    end else if (advance) begin
-      value   <= value_next;
-      rate_q  <= rate_next;
+    end else begin
+      if (advance) begin
+        value <= value_next;
+      end
+      if (advance && !rate_hold) begin
+        rate_q <= rate_next;
+      end
+      // A held rate stays held, so only the bits that reach the value sum
+      // need clearing.
+      if (rate_hold) begin
+        accel_q[ACCEL_WIDTH-1:VALUE_ACCEL_SHIFT] <= '0;
+      end
     end
   end
 
diff --git a/tb/directed.sh b/tb/directed.sh
index a93d844..f0013b7 100644
--- a/tb/directed.sh
+++ b/tb/directed.sh
@@ -86,6 +86,18 @@ if build latency latency_tb rtl/*.sv; then
     status=1
   fi
 
+  # Steps that the acceleration would carry out of 0.5 to 1.5, held by
+  # the lane
+  log=$out/latency_step_held.log
+  timeout 300 vvp -n "$out/latency.vvp" +scenarios=1c00 > "$log" 2>&1
+  grep "^latency: step\|^ERROR\|^LATENCY" "$log" | tail -24
+  if ! grep -q "^LATENCY PASS" "$log" || grep -q "^ERROR" "$log" ||
+     [ "$(grep -c "step 0.520 at start, 0.50[0-9] at the last pilot" "$log")" -ne 16 ] ||
+     [ "$(grep -c "step 1.450 at start, 1.49[0-9] at the last pilot" "$log")" -ne 8 ]; then
+    echo "DIRECTED FAIL: latency with the step held; see $log"
+    status=1
+  fi
+
   # A bound of 25 must fail on the constant step of 0.76, below the
   # design's own assertion.
   timeout 300 vvp -n "$out/latency.vvp" +latency_bound=25 +scenarios=2 > "$out/latency_low_bound.log" 2>&1
@@ -158,26 +170,6 @@ if build latency latency_tb rtl/*.sv; then
     echo "DIRECTED FAIL: the held-output miss at step 0.76 changed; see $log"
     status=1
   fi
-
-  # Known miss: the evaluator gives no step below 0.5, but the delay
-  # acceleration carries a step of 0.52 to 0.45 by the last pilot output.
-  # Two of the eight start phases then reach a queue wait of 2 and a lag
-  # of 3 without contention, and fire the corr_lane assertion.
-  log=$out/latency_below_half.log
-  timeout 300 vvp -n "$out/latency.vvp" +scenarios=400 > "$log" 2>&1
-  grep "^latency: .*falling\|^ERROR\|^LATENCY" "$log" | tail -24
-  if grep -q "^LATENCY FAIL: 2 errors$" "$log" &&
-     grep -q "step 0.52 falling to 0.45: longest queue wait 2, last pilot lag 3, latency 27$" "$log" &&
-     grep -q "^latency: 0 cycles held by back-pressure, 0 cycles waiting" "$log" &&
-     [ "$(grep -c "step 0.520 at start, 0.450 at the last pilot" "$log")" -eq 8 ] &&
-     [ "$(grep -c "^ERROR: .*corr_lane" "$log")" -eq 2 ] &&
-     [ "$(grep -c "^ERROR: .*corr_lane [01]: 27 cycles from the last pilot read" "$log")" -eq 2 ]; then
-    echo "latency: KNOWN MISS, step falling from 0.52 to 0.45 reaches 27 cycles without contention" \
-         "against the bound of 26"
-  else
-    echo "DIRECTED FAIL: the miss below step 0.5 changed; see $log"
-    status=1
-  fi
 else
   status=1
 fi
@@ -203,6 +195,30 @@ else
   status=1
 fi
 
+# The step carried by the acceleration, as before the lane held it, must
+# fall below 0.5 and reach 27 cycles without contention.
+sed -f tests/cases/latency_step_unheld.sed rtl/corr_lane.sv > "$out/unfixed/corr_lane.sv"
+if cmp -s rtl/corr_lane.sv "$out/unfixed/corr_lane.sv"; then
+  echo "DIRECTED FAIL: tests/cases/latency_step_unheld.sed no longer matches rtl/corr_lane.sv"
+  status=1
+elif build latency_step_unheld latency_tb $(ls rtl/*.sv | grep -v '^rtl/corr_lane.sv$') \
+    "$out/unfixed/corr_lane.sv"; then
+  log=$out/latency_step_unheld.log
+  timeout 300 vvp -n "$out/latency_step_unheld.vvp" +scenarios=400 > "$log" 2>&1
+  grep "^latency: .*falling" "$log"
+  if grep -q "^LATENCY FAIL" "$log" &&
+     grep -q "step 0.52 falling below 0.5: longest queue wait 2, last pilot lag 3, latency 27$" "$log" &&
+     grep -q "step 0\.4[0-9]* outside 0.5 to 1.5" "$log" &&
+     [ "$(grep -c "^ERROR: .*corr_lane [01]: 27 cycles from the last pilot read" "$log")" -eq 2 ]; then
+    echo "latency: the step carried below 0.5 failed as expected"
+  else
+    echo "DIRECTED FAIL: the step carried below 0.5 did not reach 27 cycles; see $log"
+    status=1
+  fi
+else
+  status=1
+fi
+
 if [ $status -eq 0 ]; then
   echo "DIRECTED PASS"
 else
diff --git a/tb/latency_tb.sv b/tb/latency_tb.sv
index d38a842..aea43dc 100644
--- a/tb/latency_tb.sv
+++ b/tb/latency_tb.sv
@@ -14,7 +14,7 @@ module latency_tb;
   // ==========================================================================
   // Settings
   // ==========================================================================
-  localparam int SCENARIOS    = 11;
+  localparam int SCENARIOS    = 13;
   localparam int HELD_CASES   = 2;
   localparam int VARIANTS     = 8;
   localparam int HELD_BURSTS  = 20;
@@ -38,9 +38,9 @@ module latency_tb;
   // below 1 meet the last pilot sample at every phase. The variants of the
   // two crossing scenarios also move the delay rate by 2^22, one output of
   // the crossing, so that the step passes 0.75 between outputs 217 and 224,
-  // around the last pilot output (223). The evaluator gives no step below
-  // 0.5, but the delay acceleration can carry the step there within a
-  // burst, as in the last scenario (0.52 to 0.45 by the last pilot output).
+  // around the last pilot output (223). The evaluator gives no step outside
+  // 0.5 to 1.5, but the delay acceleration would carry it out within a
+  // burst in the last three scenarios, where the lane holds it.
   int          pilot_offset = 16;
   int          last_pilot = 223;
   string       names [SCENARIOS];
@@ -61,7 +61,9 @@ module latency_tb;
     names[7] = "step 0.53 rising across 0.75";
     names[8] = "step 1.00 held output";
     names[9] = "step 0.76 held output";
-    names[10] = "step 0.52 falling to 0.45";
+    names[10] = "step 0.52 falling below 0.5";
+    names[11] = "step 0.52 at the steepest fall";
+    names[12] = "step 1.45 at the steepest rise";
     delay_rates[0] = 32'sd0;
     delay_rates[1] = -32'sd1030792151;
     delay_rates[2] = -32'sd1073741824;
@@ -73,6 +75,8 @@ module latency_tb;
     delay_rates[8] = 32'sd0;
     delay_rates[9] = -32'sd1030792151;
     delay_rates[10] = -32'sd2061584302;
+    delay_rates[11] = -32'sd2061584302;
+    delay_rates[12] = 32'sd1932735283;
     for (int i = 0; i < SCENARIOS; i++) begin
       rate_spreads[i] = 32'sd0;
       held[i] = 1'b0;
@@ -92,6 +96,8 @@ module latency_tb;
     doppler_rates[8] = 32'sd0;
     doppler_rates[9] = 32'sd0;
     doppler_rates[10] = -32'sd690000000;
+    doppler_rates[11] = 32'sh8000_0000;
+    doppler_rates[12] = 32'sh7FFF_FFFF;
   end
 
   // Held output: burst k of a held scenario takes dec_ready low for
@@ -109,6 +115,17 @@ module latency_tb;
   endfunction
 
   int latency_bound = 26;
+
+  // Step range: the acceleration moves the step only while it lies in
+  // [STEP_LOW, STEP_HIGH), and is dropped for the rest of the burst from the
+  // first output at which it does not.
+  localparam logic signed [31:0] STEP_LOW  = 32'sh0080_8000;
+  localparam logic signed [31:0] STEP_HIGH = 32'sh017F_8000;
+
+  function automatic bit step_inside(logic [31:0] step);
+    return $signed(step) >= STEP_LOW && $signed(step) < STEP_HIGH;
+  endfunction
+
   int errors = 0;
 
   function automatic void fail(string text);
@@ -269,6 +286,9 @@ module latency_tb;
     real start_step = 0.0;
     real pilot_step = 0.0;
     real lowest_step = 0.0;
+    logic [31:0] expect_pos = '0;
+    logic [31:0] expect_step = '0;
+    logic [31:0] expect_accel = '0;
 
     always @(posedge clk_core) begin : watch
       int    now;
@@ -312,6 +332,9 @@ module latency_tb;
         terminal = dut.g_lane[lane].u_corr_lane.shadow_term_q;
         start_step = step_value(dut.g_lane[lane].u_corr_lane.shadow_step_q);
         lowest_step = start_step;
+        expect_pos = dut.g_lane[lane].u_corr_lane.shadow_pos_q;
+        expect_step = dut.g_lane[lane].u_corr_lane.shadow_step_q;
+        expect_accel = step_inside(expect_step) ? {dut.g_lane[lane].u_corr_lane.shadow_daccel_q, 16'h0} : '0;
       end
       scenario = burst_scenario[terminal];
       variant = burst_variant[terminal];
@@ -319,6 +342,19 @@ module latency_tb;
       // Outputs: the step of output n is the delay rate while it is made
       if (dut.g_lane[lane].u_corr_lane.emit_sample) begin
         step = step_value(dut.g_lane[lane].u_corr_lane.step_rate);
+        if (dut.g_lane[lane].u_corr_lane.position != expect_pos ||
+            dut.g_lane[lane].u_corr_lane.step_rate != expect_step)
+          fail($sformatf("lane %0d terminal %0d output %0d: position %08h step %08h, expected %08h %08h", lane,
+                         terminal, emitted, dut.g_lane[lane].u_corr_lane.position,
+                         dut.g_lane[lane].u_corr_lane.step_rate, expect_pos, expect_step));
+        if (step < 0.5 || step >= 1.5)
+          fail($sformatf("lane %0d terminal %0d output %0d: step %0.4f outside 0.5 to 1.5", lane, terminal,
+                         emitted, step));
+        expect_pos = expect_pos + 32'($signed(expect_step) >>> 8) + 32'($signed(expect_accel) >>> 25);
+        if (step_inside(expect_step))
+          expect_step = expect_step + 32'($signed(expect_accel) >>> 16);
+        else
+          expect_accel = '0;
         if (emitted <= last_pilot && step < lowest_step)
           lowest_step = step;
         if (emitted == last_pilot) begin
diff --git a/tests/cases/latency_step_unheld.sed b/tests/cases/latency_step_unheld.sed
new file mode 100644
index 0000000..b2e62c2
--- /dev/null
+++ b/tests/cases/latency_step_unheld.sed
@@ -0,0 +1,5 @@
+# ============================================================================
+# latency_step_unheld.sed
+# corr_lane edit that lets the acceleration carry the step
+# ============================================================================
+s/^\( *assign step_hold *= *\).*;$/\11'b0;/
