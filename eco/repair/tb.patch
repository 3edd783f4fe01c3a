--- a/tb/dcu_tb.sv
+++ b/tb/dcu_tb.sv
@@ -143,6 +143,7 @@
   localparam int RimStyle = 1;
   localparam int SparseStyle = 2;
   localparam int CheckerStyle = 3;
+  localparam string FlushCases [2] = '{"small13x9", "small8"};
 
   // RUN STATE
   string  test_name;
@@ -2349,6 +2350,165 @@
       group_end();
     endtask
 
+    // BIST ENTRY IN THE ROW FLUSH
+    // Sends frame `abandoned` at one pixel per cycle with bist_en sampled high
+    // from edge c0 + offset for `hold` edges, then frame `checked` with its
+    // pix_sof sampled `gap` edges after bist_en falls.
+    static task abandon_in_flush(dcu_case c, int abandoned, int checked, int offset, int hold, int gap,
+                                 bit read_status, int truncated);
+      longint start;
+      longint c0;
+      longint fall;
+      longint next_start;
+      string label;
+      load_input(c, abandoned);
+      start = edge_count + 4;
+      c0 = start + longint'(in_count) - 1;
+      fall = c0 + longint'(offset + hold);
+      next_start = fall + longint'(gap);
+      label = $sformatf("bist_en from c0+%0d for %0d edges", offset, hold);
+      fork
+        begin
+          send_pixels(0, in_count, 1'b1, 0, start);
+          if (sent_first_edge != start || sent_last_edge != c0) begin
+            fail($sformatf("bench: %s, pixels sampled from edge %0d to %0d, planned %0d to %0d", label,
+                           sent_first_edge, sent_last_edge, start, c0));
+          end
+          if (!read_status) begin
+            play_frame(c, checked, 0, next_start);
+          end
+        end
+        begin
+          wait_edge(c0 + longint'(offset) - 1);
+          bist_control(1'b1, 1'b0);
+          wait_edge(fall - 1);
+          bist_control(1'b0, 1'b0);
+        end
+      join
+      if (read_status) begin
+        reg_expect(AddrStatus, StatusIdle, {label, ", after bist_en fell"});
+        play_frame(c, checked, 0, next_start);
+      end
+      if (sent_first_edge != next_start) begin
+        fail($sformatf("bench: %s, next pix_sof sampled at edge %0d, planned %0d", label, sent_first_edge,
+                       next_start));
+      end
+      exp_label = $sformatf("%s after %s", exp_label, label);
+      wait_frame();
+      reg_expect(AddrFramesTruncated, 32'(truncated), label);
+      reg_expect(AddrFramesDropped, 32'd0, label);
+      reg_expect(AddrFramesDone, 32'(frames_complete), label);
+      expect_counts(label);
+    endtask
+
+    static task test_bist_flush();
+      dcu_case c;
+      int truncated;
+      truncated = 0;
+      foreach (FlushCases[i]) begin
+        open_case(FlushCases[i], c);
+        group_begin($sformatf("%s before the flush cases", c.name));
+        configure(c);
+        play_frame(c, 0);
+        wait_frame();
+        group_end();
+
+        // The short hold meets the next frame while the flush of the
+        // abandoned one would still run.
+        group_begin($sformatf("%s, bist_en held 2 to 4 edges from c0 to c0+%0d, next frame at once", c.name,
+                              c.width + 4));
+        for (int offset = 0; offset <= c.width + 4; offset++) begin
+          truncated++;
+          abandon_in_flush(c, offset % c.frames, (offset + 1) % c.frames, offset, 2 + (offset + 1) % 3, offset % 2,
+                           1'b0, truncated);
+        end
+        group_end();
+
+        group_begin($sformatf("%s, bist_en held 50 edges from c0 to c0+%0d, next frame 150 edges later", c.name,
+                              c.width + 4));
+        for (int offset = 0; offset <= c.width + 4; offset++) begin
+          truncated++;
+          abandon_in_flush(c, (offset + 1) % c.frames, (offset + 2) % c.frames, offset, 50, 150, 1'b1, truncated);
+        end
+        group_end();
+      end
+    endtask
+
+    // ONE-CYCLE BIST_EN PULSES
+    // Frame `abandoned` with bist_en sampled high at edge c0 + offset alone.
+    // The word on map_data in the cycle of that edge still leaves, and
+    // map_valid stays low from the next cycle to the end of the frame's
+    // schedule. A complete frame follows.
+    static task pulse_in_output(dcu_case c, int abandoned, int offset, int truncated, string pass);
+      longint c0;
+      string label;
+      label = $sformatf("bist_en pulse at c0+%0d in %s", offset, pass);
+      load_input(c, abandoned);
+      send_pixels(0, in_count, 1'b1, 0, edge_count + 4);
+      c0 = sent_last_edge;
+      expect_frame(c, abandoned, c0, sent_first_edge);
+      exp_label = $sformatf("%s with a %s", exp_label, label);
+      exp_stop = c0 + longint'(offset) + 1;
+      if (sent_last_edge - sent_first_edge != longint'(in_count) - 1 || edge_count >= c0 + longint'(offset) - 1) begin
+        fail($sformatf("bench: %s, pixels sampled from edge %0d to %0d, now at %0d", label, sent_first_edge,
+                       sent_last_edge, edge_count));
+      end
+      wait_edge(c0 + longint'(offset) - 1);
+      bist_control(1'b1, 1'b0);
+      wait_cycles(1);
+      bist_control(1'b0, 1'b0);
+      wait_edge(c0 + longint'(c.drain) + 20);
+      reg_expect(AddrFramesTruncated, 32'(truncated), label);
+      reg_expect(AddrFramesDone, 32'(frames_complete), label);
+      reg_expect(AddrStatus, StatusIdle, label);
+      expect_counts(label);
+
+      play_frame(c, (abandoned + 1) % c.frames);
+      exp_label = $sformatf("%s after the %s", exp_label, label);
+      wait_frame();
+      reg_expect(AddrFramesDone, 32'(frames_complete), {label, ", next frame"});
+      expect_counts({label, ", next frame"});
+    endtask
+
+    // Every edge from the second after the last pixel to the edge before the
+    // last word, grouped by the flush and push passes and then by the output
+    // pass that the pull is in.
+    static task test_bist_pulse();
+      dcu_case c;
+      int truncated;
+      int first;
+      int last;
+      int errors_before;
+      string pass;
+      open_case("small13x9", c);
+      configure(c);
+      reg_write(AddrFramesTruncated, 32'd0);
+      truncated = 0;
+      for (int level = 5; level >= 0; level--) begin
+        pass = level == 5 ? "the flush and push passes" : level == 4 ? "O4" : $sformatf("U%0d", level);
+        first = level == 5 ? 2 : c.pass_start[level];
+        last = level > 0 ? c.pass_start[level - 1] - 1 : c.drain - 1;
+        group_begin($sformatf("%s, bist_en pulses in pass %s, c0+%0d to c0+%0d", c.name, pass, first, last));
+        for (int offset = first; offset <= last; offset++) begin
+          errors_before = errors;
+          truncated++;
+          pulse_in_output(c, offset % c.frames, offset, truncated, pass);
+          if (errors != errors_before) begin
+            $display("bist_en pulse at c0+%0d in %s: %0d errors", offset, pass, errors - errors_before);
+          end
+        end
+        group_end();
+
+        // A word let out of an abandoned frame also trips the assertions of
+        // the normal unit, which stop the run, so the test ends after the
+        // first pass with errors.
+        if (errors != 0) begin
+          break;
+        end
+      end
+      reg_expect(AddrFramesDropped, 32'd0, "after the pulses");
+    endtask
+
     // MBIST
     static task bist_control(bit enable, bit start);
       drive.bist_en = enable;
@@ -2501,6 +2661,9 @@
         "workload": return 300000;
         "mbist", "mbist_b": return 400000;
         "counters": return 330000;
+        "bist_flush": return 150000;
+        "bist_pulse": return 700000;
+        "bist_abandon": return 850000;
         default: return 250000;
       endcase
     endfunction
@@ -2578,6 +2741,12 @@
       "core_reset": steps::test_core_reset();
       "ctl_reset": steps::test_ctl_reset();
       "counters": steps::test_counters();
+      "bist_flush": steps::test_bist_flush();
+      "bist_pulse": steps::test_bist_pulse();
+      "bist_abandon": begin
+        steps::test_bist_flush();
+        steps::test_bist_pulse();
+      end
       default: steps::fail($sformatf("unknown test %s", test_name));
     endcase
     steps::wait_cycles(50);
