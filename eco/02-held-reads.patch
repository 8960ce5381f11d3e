# ============================================================================
# 02-held-reads.patch
# ECO 1: no window read while the lane is held
# ============================================================================

While the lane is held, the window of release 1.1 goes on reading, and those
reads wait in the queue until the hold ends. At step 0.76 with the last pilot
output odd, a contended write-back then counts 27 cycles with the held cycles
left out and fires the corr_lane assertion (review row R26). The window now
issues no read while the lane is held, and the assertion stamps each read two
counted cycles after its issue. Without a hold that is the cycle of the macro
read. A read in flight when a hold begins is counted as if it had been held
with the taps, so the bound of 26 holds for contended write-backs as well.

The held case at step 0.76 passes with the last pilot output odd and even.
The form that reads on while held and stamps at the macro read
(tests/cases/latency_stamp_at_read.sed, run with +stamp_at_read) must count
27 cycles. This patch applies after 01-step-range.patch.

diff --git a/rtl/corr_lane.sv b/rtl/corr_lane.sv
index e96ccc0..956a136 100644
--- a/rtl/corr_lane.sv
+++ b/rtl/corr_lane.sv
@@ -225,6 +225,7 @@ module corr_lane #(
     .read_first      (shadow_pos_q[31:16] - 16'd1),
     .read_enable     (read_enable),
     .pop             (shift),
+    .hold            (!advance_q),
     .slow_step       (slow_step_q),
     .head_valid      (head_valid),
     .head            (head),
@@ -771,7 +772,9 @@ module corr_lane #(
 
   // Counts cycles from the window read of the last pilot sample's newest tap
   // to the write-back, leaving out cycles held by decoder back-pressure or
-  // spent waiting for the table grant. Only the assertion reads it.
+  // spent waiting for the table grant. Only the assertion reads it. A read
+  // is stamped two counted cycles after its issue, so a hold that meets it
+  // in flight delays its stamp as it delays the taps.
   logic [15:0] check_cycle_q;
   logic [15:0] check_read_q [8];
   logic [15:0] check_sample_q;
@@ -813,7 +816,7 @@ module corr_lane #(
         check_cycle_q <= check_cycle_q + 16'd1;
       end
       if (read_strobe) begin
-        check_read_q[read_time] <= check_cycle_q;
+        check_read_q[read_time] <= check_cycle_q + 16'd2;
       end
       if (start_burst) begin
         check_sample_q <= '0;
diff --git a/rtl/corr_lane_window.sv b/rtl/corr_lane_window.sv
index ba1049a..ccc9aeb 100644
--- a/rtl/corr_lane_window.sv
+++ b/rtl/corr_lane_window.sv
@@ -20,6 +20,7 @@ module corr_lane_window (
   input  logic [15:0] read_first,
   input  logic        read_enable,
   input  logic        pop,
+  input  logic        hold,
   input  logic        slow_step,
   output logic        head_valid,
   output logic [23:0] head,
@@ -106,11 +107,12 @@ module corr_lane_window (
 
   // Three samples are read ahead of the taps, two while the step is below
   // 0.75. A sample read further ahead than the taps can take would wait in
-  // the queue and lengthen the predict-correct latency.
+  // the queue and lengthen the predict-correct latency. No read is issued
+  // while the lane is held, so a hold does not fill the queue.
   assign items = 3'(stage1_valid_q) + 3'(stage2_valid_q) + 3'(data_valid_q) + 3'(queue_count_q);
   assign limit = slow_step ? 3'd2 : 3'd3;
   assign room  = (items < limit) || ((items == limit) && pop);
-  assign issue = !flush && present && !collision && room;
+  assign issue = !flush && !hold && present && !collision && room;
 
   always_ff @(posedge core_clk) begin
     read_enable_q  <= issue & core_mem_enable;
@@ -208,21 +210,10 @@ module corr_lane_window (
   end
 
   // --------------------------------------------------------------------------
-  // Read cycle of each sample, for the latency assertion
+  // Issue of each read, for the latency assertion
   // --------------------------------------------------------------------------
 
-  logic [2:0] stage1_time_q;
-
-  always_ff @(posedge core_clk or negedge core_rst_n) begin
-    if (!core_rst_n) begin
-      stage1_time_q <= '0;
-      read_time     <= '0;
-    end else begin
-      stage1_time_q <= next_q[2:0];
-      read_time     <= stage1_time_q;
-    end
-  end
-
-  assign read_strobe = stage2_valid_q;
+  assign read_strobe = issue;
+  assign read_time   = next_q[2:0];
 
 endmodule
diff --git a/tb/directed.sh b/tb/directed.sh
index f0013b7..5fdb880 100644
--- a/tb/directed.sh
+++ b/tb/directed.sh
@@ -141,35 +141,17 @@ if build latency latency_tb rtl/*.sv; then
     echo "latency: the held case failed with no held cycle as expected"
   fi
 
-  # Output held early in the burst at step 0.76, last pilot output even
-  log=$out/latency_held_slow_17.log
-  timeout 300 vvp -n "$out/latency.vvp" +scenarios=200 +pilot_offset=17 > "$log" 2>&1
-  grep "^latency: .*held\|^ERROR\|^LATENCY" "$log" | tail -24
-  if ! grep -q "^LATENCY PASS" "$log" || grep -q "^ERROR" "$log"; then
-    echo "DIRECTED FAIL: latency with held output at step 0.76; see $log"
-    status=1
-  fi
-
-  # Known miss: at step 0.76 with the last pilot output odd, the window
-  # goes on reading while the taps are held, and the wait of those reads
-  # after the hold is counted. One contended write-back counts 27 cycles
-  # with the held cycles left out and fires the corr_lane assertion. The
-  # target fails if any of these figures changes either way.
-  log=$out/latency_held_slow_16.log
-  timeout 300 vvp -n "$out/latency.vvp" +scenarios=200 +pilot_offset=16 > "$log" 2>&1
-  grep "^latency: .*held\|^ERROR\|^LATENCY" "$log" | tail -24
-  if grep -q "^LATENCY FAIL: 1 errors$" "$log" &&
-     grep -q "15 uncontended after a held cycle, longest queue wait 2, last pilot lag 2, latency 26$" "$log" &&
-     grep -q "5 contended, longest latency 27 with held cycles left out$" "$log" &&
-     [ "$(grep -c "contended: 30 cycles, 27 with held cycles left out$" "$log")" -eq 1 ] &&
-     [ "$(grep -c "^ERROR: .*corr_lane" "$log")" -eq 1 ] &&
-     grep -q "^ERROR: .*corr_lane [01]: 27 cycles from the last pilot read" "$log"; then
-    echo "latency: KNOWN MISS, step 0.76 with the lane held 4 cycles around the last pilot read counts 27 cycles" \
-         "(30 clock cycles) against the bound of 26, and the corr_lane assertion fires"
-  else
-    echo "DIRECTED FAIL: the held-output miss at step 0.76 changed; see $log"
-    status=1
-  fi
+  # Output held early in the burst at step 0.76, with the last pilot
+  # output odd and even
+  for offset in 16 17; do
+    log=$out/latency_held_slow_$offset.log
+    timeout 300 vvp -n "$out/latency.vvp" +scenarios=200 +pilot_offset=$offset > "$log" 2>&1
+    grep "^latency: .*held\|^ERROR\|^LATENCY" "$log" | tail -24
+    if ! grep -q "^LATENCY PASS" "$log" || grep -q "^ERROR" "$log"; then
+      echo "DIRECTED FAIL: latency with held output at step 0.76; see $log"
+      status=1
+    fi
+  done
 else
   status=1
 fi
@@ -219,6 +201,33 @@ else
   status=1
 fi
 
+# Reads that go on while the lane is held and are stamped at the macro
+# read, as before, must count 27 cycles on a contended write-back at step
+# 0.76 and fire the corr_lane assertion.
+for file in corr_lane corr_lane_window; do
+  sed -f tests/cases/latency_stamp_at_read.sed rtl/$file.sv > "$out/unfixed/$file.sv"
+  if cmp -s rtl/$file.sv "$out/unfixed/$file.sv"; then
+    echo "DIRECTED FAIL: tests/cases/latency_stamp_at_read.sed no longer matches rtl/$file.sv"
+    status=1
+  fi
+done
+if build latency_stamp_at_read latency_tb $(ls rtl/*.sv | grep -v '^rtl/corr_lane.sv$\|^rtl/corr_lane_window.sv$') \
+    "$out/unfixed/corr_lane.sv" "$out/unfixed/corr_lane_window.sv"; then
+  log=$out/latency_stamp_at_read.log
+  timeout 300 vvp -n "$out/latency_stamp_at_read.vvp" +scenarios=200 +pilot_offset=16 +stamp_at_read > "$log" 2>&1
+  grep "^latency: .*contended" "$log"
+  if grep -q "^LATENCY FAIL: 1 errors$" "$log" &&
+     [ "$(grep -c "contended: 30 cycles, 27 with held cycles left out$" "$log")" -eq 1 ] &&
+     [ "$(grep -c "^ERROR: .*corr_lane [01]: 27 cycles from the last pilot read" "$log")" -eq 1 ]; then
+    echo "latency: reads stamped at the macro read during a hold failed as expected"
+  else
+    echo "DIRECTED FAIL: reads stamped at the macro read did not count 27 cycles; see $log"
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
index aea43dc..46164b7 100644
--- a/tb/latency_tb.sv
+++ b/tb/latency_tb.sv
@@ -116,6 +116,11 @@ module latency_tb;
 
   int latency_bound = 26;
 
+  // Reads are counted from two counted cycles after their issue, as the
+  // lane stamps them. +stamp_at_read counts them from the cycle of the
+  // macro read instead, as the lane of release 1.1 did.
+  bit stamp_at_read = 1'b0;
+
   // Step range: the acceleration moves the step only while it lies in
   // [STEP_LOW, STEP_HIGH), and is dropped for the rest of the burst from the
   // first output at which it does not.
@@ -319,7 +324,11 @@ module latency_tb;
               burst_wait = queue_wait;
           end
         end
-        if (dut.g_lane[lane].u_corr_lane.u_window.stage2_valid_q) begin
+        if (!stamp_at_read && dut.g_lane[lane].u_corr_lane.u_window.issue) begin
+          read_counts.push_back(now + 2);
+          read_clocks.push_back(clock + 2);
+        end
+        if (stamp_at_read && dut.g_lane[lane].u_corr_lane.u_window.stage2_valid_q) begin
           read_counts.push_back(now);
           read_clocks.push_back(clock);
         end
@@ -467,6 +476,7 @@ module latency_tb;
     void'($value$plusargs("scenarios=%h", scenario_mask));
     void'($value$plusargs("hold=%d", hold));
     void'($value$plusargs("pilot_offset=%d", pilot_offset));
+    stamp_at_read = $test$plusargs("stamp_at_read");
     last_pilot = pilot_offset + (PILOT_COUNT - 1) * PILOT_SPACE + PILOT_LENGTH - 1;
     for (int i = 0; i < SCENARIOS; i++) begin
       scenario_lag[i] = 0;
diff --git a/tests/cases/latency_stamp_at_read.sed b/tests/cases/latency_stamp_at_read.sed
new file mode 100644
index 0000000..79aa7db
--- /dev/null
+++ b/tests/cases/latency_stamp_at_read.sed
@@ -0,0 +1,8 @@
+# ============================================================================
+# latency_stamp_at_read.sed
+# Lane edit that reads on while held and stamps at the read
+# ============================================================================
+s/^\( *assign issue *= *!flush && \)!hold && /\1/
+s/^\( *assign read_strobe *= *\)issue;/\1stage2_valid_q;/
+s/^\( *assign read_time *= *\)next_q\[2:0\];/\1next_q[2:0] - 3'd1 - 3'(stage1_valid_q);/
+s/^\( *check_read_q\[read_time\] *<= *check_cycle_q\) + 16'd2;/\1;/
