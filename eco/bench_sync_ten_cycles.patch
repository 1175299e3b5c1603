--- a/tb/morioka_irt_tb.sv
+++ b/tb/morioka_irt_tb.sv
@@ -275,6 +275,9 @@
   bit          swap_armed;
   realtime     swap_armed_at;
   int          sync_rises;
+  real         sync_width_min;
+  bit          sync_width_paused;
+  int          sync_pauses;
   int          sync_matched;
   realtime     sync_delay;
   bit          sync_delay_known;
@@ -734,7 +737,7 @@
     end
   endtask
 
-  // sync_out: one pulse of eight core cycles at each cycle start, at a fixed delay. The rise
+  // sync_out: one pulse of ten core cycles at each cycle start, at a fixed delay. The rise
   // can come at the very edge of the predicted start, so it is matched to the current or
   // the coming start.
   static function automatic void match_sync(realtime rise);
@@ -778,11 +781,15 @@
     note($sformatf("realignment after the pulse lands %0.1f cycles from the bench's estimate", offset / period_ns));
   endfunction
 
+  // A pulse is not judged if a pause began before its end or lasts to it
   static task automatic sync_monitor();
     forever begin
       realtime rise;
+      real width;
+      int pauses;
       @(posedge sync_out);
       rise = $realtime;
+      pauses = sync_pauses;
       if (monitors_on && rst_n) begin
         sync_rises++;
         sync_rise_times.push_back(rise);
@@ -793,8 +800,13 @@
         if (tracking && cycles.size() > 0)
           match_sync(rise);
         @(negedge sync_out);
-        if ($realtime - rise < 7.5 * period_ns || $realtime - rise > 8.5 * period_ns)
-          fail($sformatf("sync_out high for %0.1f core cycles", ($realtime - rise) / period_ns));
+        width = ($realtime - rise) / period_ns;
+        if (!sync_width_paused && pauses == sync_pauses) begin
+          if (width < sync_width_min)
+            sync_width_min = width;
+          if (width < 9.5 || width > 10.5)
+            fail($sformatf("sync_out high for %0.1f core cycles", width));
+        end
       end
     end
   endtask
@@ -2068,6 +2080,9 @@
     pulse_realigned = 0;
     sync_matched = 0;
     sync_rises = 0;
+    sync_width_min = 1.0e15;
+    sync_width_paused = 0;
+    sync_pauses = 0;
     void'(register_reset(REG_CYCLE_LENGTH, threads, reset_value));
     cycle_length = reset_value;
     void'(register_reset(REG_CYCLE_TOLERANCE, threads, reset_value));
@@ -2154,6 +2169,8 @@
       default:        bench::fail($sformatf("unknown test %s", test_name));
     endcase
 
+    if (sync_width_min < 1.0e15)
+      $display("FIGURE sync_out_cycles %0d", int'(sync_width_min));
     if (failures == 0)
       $display("BENCH PASS");
     else begin
--- a/tb/morioka_irt_tests.svh
+++ b/tb/morioka_irt_tests.svh
@@ -1011,7 +1011,8 @@
     read_cycle_number("after an ignored pulse");
   endtask
 
-  // IRT cycle: pulses on time, missing, early, late and outside the tolerance, and the swap
+  // IRT cycle: pulses on time, missing, early, late and outside the tolerance, the swap, and
+  // cycles short enough to join the sync_out pulses
   static task automatic test_cycle();
     int length;
     int tolerance;
@@ -1076,9 +1077,94 @@
     send_at(irt_frame(0, 64, 16'h8071), timer_time(1, 100));
     drain(timer_time(4, 0) - $realtime);
     read_cycle_number("at the end");
+    short_cycles(length, tolerance);
     check_statistics(READ_IGNORED | READ_TX);
   endtask
 
+  // sync_out at each falling core edge, half a cycle from the edge that sets it
+  static task automatic sample_sync(int samples, output bit levels [$]);
+    levels.delete();
+    repeat (samples) begin
+      @(negedge clk_core);
+      levels.push_back(sync_out);
+    end
+  endtask
+
+  // Cycles far below the interface's minimum, for the pulse logic alone. At 11 counts the
+  // pulses stay one cycle apart. At 10 each start comes while the last pulse is high, and the
+  // pulse ends ten cycles after the last start, which the first rise after the length is
+  // restored dates exactly. The bench meanwhile predicts no starts and judges no pulse width,
+  // and numbers the starts hidden in the long pulse, so that CYCLE_NUMBER can be checked after.
+  static task automatic short_cycles(int length, int tolerance);
+    bit levels [$];
+    int first;
+    int hidden;
+    real span;
+    real after_start;
+    realtime last_rise;
+    realtime fall;
+    realtime rise;
+
+    tracking = 0;
+
+    // 11 counts: from a rise on, ten cycles high and one low, four times
+    ring_write(REG_CYCLE_LENGTH, 11);
+    ring_wait();
+    wait_until(ring_last_end + EVENT_MARGIN_NS);
+    sample_sync(60, levels);
+    first = -1;
+    for (int i = 1; i < 12 && first < 0; i++)
+      if (levels[i] && !levels[i - 1])
+        first = i;
+    if (first < 0)
+      fail("sync_out did not rise within 12 cycles at CYCLE_LENGTH 11");
+    else begin
+      for (int i = 0; i < 44; i++)
+        if (levels[first + i] != (i % 11 < 10)) begin
+          fail($sformatf("sync_out %0d in cycle %0d of a pulse at CYCLE_LENGTH 11", levels[first + i], i % 11));
+          break;
+        end
+    end
+
+    // 10 counts: high through at least five starts
+    sync_pauses++;
+    sync_width_paused = 1;
+    ring_write(REG_CYCLE_LENGTH, 10);
+    ring_wait();
+    wait_until(ring_last_end + EVENT_MARGIN_NS);
+    last_rise = sync_rise_times[$];
+    sample_sync(50, levels);
+    foreach (levels[i])
+      if (!levels[i]) begin
+        fail($sformatf("sync_out low in cycle %0d of 50 at CYCLE_LENGTH 10", i));
+        break;
+      end
+
+    // The restored cycle runs its full length from the last start, so the next rise dates it
+    ring_write(REG_CYCLE_LENGTH, length);
+    wait (!sync_out);
+    fall = $realtime;
+    @(posedge sync_out);
+    rise = $realtime;
+    span = (rise - last_rise) / period_ns - length;
+    hidden = int'(span / 10.0);
+    after_start = (fall - rise) / period_ns + length;
+    note($sformatf("CYCLE_LENGTH 10: sync_out high from %0.1f ns through %0d more starts, fell %0.1f cycles after the last",
+                   last_rise, hidden, after_start));
+    if (hidden < 5 || span - 10.0 * hidden > 0.25 || span - 10.0 * hidden < -0.25)
+      fail($sformatf("starts at CYCLE_LENGTH 10 span %0.1f cycles after the last rise", span));
+    if (after_start < 9.75 || after_start > 10.25)
+      fail($sformatf("sync_out fell %0.1f cycles after the last start at CYCLE_LENGTH 10", after_start));
+    @(negedge clk_core);
+    sync_width_paused = 0;
+
+    // align_cycles numbers the cycles from the rises
+    if (hidden > 0)
+      sync_rises += hidden;
+    align_cycles(length, tolerance);
+    read_cycle_number("after the short cycles");
+  endtask
+
   // BIST: refused while anything is out of reset, then run with the resets held, then reload
   static task automatic test_bist();
     int length;
