--- a/tb/dcu_tb.sv
+++ b/tb/dcu_tb.sv
@@ -172,6 +172,13 @@
   longint      sent_first_edge;
   longint      sent_last_edge;
 
+  // COUNTER BURSTS
+  longint burst_last;                     // last edge of a pix_sof burst, may move while it runs
+  longint write_ctl_edge;                 // ctl_clk edge that sampled the measured write
+  longint write_clk_edge;                 // last pix_sof edge that saw the old value
+  longint phase_ctl_cycles;               // both clocks return to the same phase after these
+  longint phase_clk_cycles;
+
   // EXPECTED FRAME
   dcu_case      exp_case;
   logic [111:0] exp_word [0:MaxWords-1];
@@ -1957,6 +1964,281 @@
       group_end();
     endtask
 
+    // COUNTER SATURATION
+    // pix_sof at every edge from first to burst_last
+    static task sof_burst(longint first);
+      wait_edge(first - 1);
+      while (edge_count < burst_last) begin
+        drive.pix_valid = 1'b1;
+        drive.pix_sof = 1'b1;
+        drive.pix_depth = 13'($urandom);
+        drive.pix_amp = 12'($urandom);
+        -> inputs_written;
+        wait_cycles(1);
+      end
+      pixel_idle();
+    endtask
+
+    static task sof_count(int count);
+      longint first;
+      first = edge_count + 2;
+      burst_last = first + longint'(count) - 1;
+      sof_burst(first);
+    endtask
+
+    // Clears table-update in the middle of a pix_sof burst with the core idle.
+    // The frames dropped give the last edge whose pix_sof saw the old value,
+    // which is the edge at which a write sampled at write_ctl_edge acts. The
+    // burst ends inside a frame.
+    static task measure_write_edge();
+      logic [31:0] dropped;
+      longint first;
+      longint clk_ps;
+      longint ctl_ps;
+      longint divisor;
+      longint remainder;
+      longint next;
+
+      // phase period of the two clocks
+      clk_ps = longint'($rtoi(period_ns * 1000.0 + 0.5));
+      ctl_ps = longint'($rtoi(ControlHalf * 2000.0 + 0.5));
+      divisor = clk_ps;
+      remainder = ctl_ps;
+      while (remainder != 0) begin
+        next = divisor % remainder;
+        divisor = remainder;
+        remainder = next;
+      end
+      phase_ctl_cycles = clk_ps / divisor;
+      phase_clk_cycles = ctl_ps / divisor;
+
+      reg_write(AddrControl, 32'h1);
+      first = edge_count + 2;
+      burst_last = 64'h7FFF_FFFF_FFFF_FFFF;
+      fork
+        sof_burst(first);
+        begin
+          wait_ctl_edge(ctl_edge_count + 20);
+          write_ctl_edge = ctl_edge_count + 1;
+          reg_write(AddrControl, 32'h0);
+          burst_last = edge_count + 10;
+        end
+      join
+      reg_read(AddrFramesDropped, dropped);
+      write_clk_edge = first + longint'(dropped) - 1;
+      $display("write sampled at ctl_clk edge %0d acts at clk edge %0d, in phase again every %0d ctl_clk cycles",
+               write_ctl_edge, write_clk_edge, phase_ctl_cycles);
+      reg_expect(AddrFramesTruncated, 32'(burst_last - write_clk_edge - 1), "pix_sof after table-update cleared");
+    endtask
+
+    // A write requested in the same phase of both clocks as the measured one
+    // acts at the same distance from its request.
+    static task plan_clear(longint lead, output longint ctl_edge, output longint clear_edge);
+      ctl_edge = write_ctl_edge;
+      clear_edge = write_clk_edge;
+      while (ctl_edge < ctl_edge_count + lead) begin
+        ctl_edge += phase_ctl_cycles;
+        clear_edge += phase_clk_cycles;
+      end
+    endtask
+
+    // A drop or truncation reaches its counter one edge after its pix_sof, so
+    // the burst ends one edge before the clear and its last event meets the
+    // clear.
+    static task clear_at_edge(logic [9:0] address, logic [31:0] data, longint ctl_edge, longint clear_edge);
+      wait_ctl_edge(ctl_edge);
+      if (clear_edge <= edge_count + 1 || clear_edge > burst_last) begin
+        fail($sformatf("bench: clear planned at edge %0d, at edge %0d with the burst to %0d", clear_edge,
+                       edge_count, burst_last));
+      end
+      burst_last = clear_edge - 1;
+      reg_write(address, data);
+    endtask
+
+    static task clear_at_burst_end(logic [9:0] address, logic [31:0] data);
+      longint ctl_edge;
+      longint clear_edge;
+      plan_clear(20, ctl_edge, clear_edge);
+      clear_at_edge(address, data, ctl_edge, clear_edge);
+    endtask
+
+    // Clears a counter below 0xFFFF at the edge of its last event. The wait
+    // for the phase goes to the other counter's events, which count towards
+    // its 65535, and table-update is then set to update for a short burst of
+    // this counter's own. other_sof is the pix_sof count of the first burst.
+    static task clear_after_short_burst(logic [9:0] address, logic [31:0] data, logic update,
+                                        output longint other_sof);
+      longint ctl_edge;
+      longint clear_edge;
+      longint first;
+      reg_write(AddrControl, {31'd0, ~update});
+      plan_clear(40, ctl_edge, clear_edge);
+      first = edge_count + 2;
+      burst_last = clear_edge - 100;
+      other_sof = burst_last - first + 1;
+      sof_burst(first);
+
+      reg_write(AddrControl, {31'd0, update});
+      burst_last = 64'h7FFF_FFFF_FFFF_FFFF;
+      fork
+        sof_burst(edge_count + 2);
+        clear_at_edge(address, data, ctl_edge, clear_edge);
+      join
+    endtask
+
+    static task test_counters();
+      dcu_case c;
+      logic [31:0] truncated;
+      longint other_sof;
+      longint end_edge;
+      bit acked;
+      open_case("small8", c);
+
+      group_begin("FRAMES_DONE before the bursts");
+      run_frame(c, 0);
+      reg_expect(AddrFramesDone, 32'd1);
+      reg_expect(AddrFramesDropped, 32'd0);
+      reg_expect(AddrFramesTruncated, 32'd0);
+      group_end();
+
+      group_begin("clk edge of a register write");
+      measure_write_edge();
+      reg_read(AddrFramesTruncated, truncated);
+      reg_write(AddrControl, 32'h1);
+      reg_expect(AddrFramesTruncated, truncated + 32'd1, "table-update set in capture");
+      group_end();
+
+      group_begin("FRAMES_DROPPED past 65535");
+      reg_write(AddrFramesDropped, 32'hA5A5_0001);
+      reg_write(AddrFramesTruncated, 32'h0);
+      reg_expect(AddrFramesDropped, 32'h0);
+      reg_expect(AddrFramesTruncated, 32'h0);
+      sof_count(65534);
+      reg_expect(AddrFramesDropped, 32'h0000_FFFE, "65534 drops");
+      sof_count(1);
+      reg_expect(AddrFramesDropped, 32'h0000_FFFF, "65535 drops");
+      burst_last = 64'h7FFF_FFFF_FFFF_FFFF;
+      fork
+        sof_burst(edge_count + 2);
+        begin
+          wait_cycles(100);
+          reg_expect(AddrFramesDropped, 32'h0000_FFFF, "drops beyond 65535");
+          reg_expect(AddrFramesTruncated, 32'h0, "drops beyond 65535");
+          reg_expect(AddrFramesDone, 32'd1, "drops beyond 65535");
+          clear_at_burst_end(AddrFramesDropped, 32'h0000_FFFF);
+        end
+      join
+      reg_expect(AddrFramesDropped, 32'h0, "drop at the edge of the clear");
+      sof_count(3);
+      reg_expect(AddrFramesDropped, 32'd3, "three drops after the clear");
+      group_end();
+
+      group_begin("FRAMES_DROPPED cleared below 0xFFFF");
+      clear_after_short_burst(AddrFramesDropped, 32'h0000_0100, 1'b1, other_sof);
+      reg_expect(AddrFramesDropped, 32'h0, "drop at the edge of a clear below 0xFFFF");
+      sof_count(3);
+      reg_expect(AddrFramesDropped, 32'd3, "three drops after the clear below 0xFFFF");
+      reg_expect(AddrFramesTruncated, 32'(other_sof), "truncations before the short burst");
+      group_end();
+
+      group_begin("FRAMES_TRUNCATED past 65535");
+      reg_write(AddrControl, 32'h0);
+      sof_count(65535 - int'(other_sof));
+      reg_expect(AddrFramesTruncated, 32'h0000_FFFE, "65534 truncations");
+      sof_count(1);
+      reg_expect(AddrFramesTruncated, 32'h0000_FFFF, "65535 truncations");
+      burst_last = 64'h7FFF_FFFF_FFFF_FFFF;
+      fork
+        sof_burst(edge_count + 2);
+        begin
+          wait_cycles(100);
+          reg_expect(AddrFramesTruncated, 32'h0000_FFFF, "truncations beyond 65535");
+          reg_expect(AddrFramesDropped, 32'd3, "truncations beyond 65535");
+          reg_expect(AddrFramesDone, 32'd1, "truncations beyond 65535");
+          clear_at_burst_end(AddrFramesTruncated, 32'hFFFF_FFFF);
+        end
+      join
+      reg_expect(AddrFramesTruncated, 32'h0, "truncation at the edge of the clear");
+      sof_count(3);
+      reg_expect(AddrFramesTruncated, 32'd3, "three truncations after the clear");
+      reg_expect(AddrFramesDropped, 32'd3, "three truncations after the clear");
+      group_end();
+
+      group_begin("FRAMES_TRUNCATED cleared below 0xFFFF");
+      clear_after_short_burst(AddrFramesTruncated, 32'h5A5A_0000, 1'b0, other_sof);
+      reg_expect(AddrFramesTruncated, 32'h0, "truncation at the edge of a clear below 0xFFFF");
+      sof_count(3);
+      reg_expect(AddrFramesTruncated, 32'd3, "three truncations after the clear below 0xFFFF");
+      reg_expect(AddrFramesDropped, 32'(3 + other_sof), "drops before the short burst");
+      group_end();
+
+      // The clears above leave both counters well below 0xFFFF, so both are
+      // counted up to 0xFFFF once more for the two resets below.
+      group_begin("both counters at 0xFFFF");
+      sof_count(65532);
+      reg_expect(AddrFramesTruncated, 32'h0000_FFFF, "65535 truncations");
+      reg_write(AddrControl, 32'h1);
+      sof_count(65532 - int'(other_sof));
+      reg_expect(AddrFramesDropped, 32'h0000_FFFF, "65535 drops");
+      reg_expect(AddrFramesTruncated, 32'h0000_FFFF, "table-update set in capture");
+      reg_expect(AddrFramesDone, 32'd1, "both counters at 0xFFFF");
+      group_end();
+
+      group_begin("ctl_rst_n in a burst, both counters at 0xFFFF");
+      burst_last = 64'h7FFF_FFFF_FFFF_FFFF;
+      fork
+        sof_burst(edge_count + 2);
+        begin
+          wait_cycles(100);
+          ctl_reset_transfer(1'b0, AddrFramesDropped, 32'h0, 12.0, 2, acked, end_edge);
+          wait_ctl_edge(end_edge);
+          reg_expect(AddrFramesDropped, 32'h0000_FFFF, "first read after ctl_rst_n");
+          reg_expect(AddrFramesTruncated, 32'h0000_FFFF, "after ctl_rst_n");
+          reg_expect(AddrFramesDone, 32'd1, "after ctl_rst_n");
+          reg_expect(AddrControl, 32'h1, "after ctl_rst_n");
+          burst_last = edge_count + 100;
+        end
+      join
+      reg_expect(AddrFramesDropped, 32'h0000_FFFF, "drops after ctl_rst_n");
+      reg_write(AddrControl, 32'h0);
+      sof_count(3);
+      reg_expect(AddrFramesTruncated, 32'h0000_FFFF, "truncations after ctl_rst_n");
+      reg_expect(AddrFramesDropped, 32'h0000_FFFF, "truncations after ctl_rst_n");
+      reg_expect(AddrFramesDone, 32'd1, "truncations after ctl_rst_n");
+      group_end();
+
+      group_begin("rst_n in a burst, both counters at 0xFFFF");
+      burst_last = 64'h7FFF_FFFF_FFFF_FFFF;
+      fork
+        sof_burst(edge_count + 2);
+        begin
+          wait_cycles(200);
+          core_reset_pulse(2, end_edge);
+          burst_last = end_edge + 40;
+        end
+      join
+      reg_expect(AddrFramesTruncated, 32'd40, "pix_sof from the edge that ends the reset");
+      reg_expect(AddrFramesDropped, 32'h0, "after rst_n");
+      reg_expect(AddrFramesDone, 32'h0, "after rst_n");
+      reg_expect(AddrControl, 32'h0, "after rst_n");
+      reg_write(AddrControl, 32'h1);
+      sof_count(1);
+      reg_expect(AddrFramesDropped, 32'd1, "first drop after rst_n");
+      sof_count(4);
+      reg_expect(AddrFramesDropped, 32'd5, "five drops after rst_n");
+      reg_expect(AddrFramesTruncated, 32'd41, "table-update set in capture");
+      reg_write(AddrControl, 32'h0);
+      group_end();
+
+      group_begin("FRAMES_DONE after the reset");
+      run_frame(c, 1);
+      reg_expect(AddrFramesDone, 32'd1);
+      reg_expect(AddrFramesDropped, 32'd5);
+      reg_expect(AddrFramesTruncated, 32'd41);
+      expect_counts("after the frame");
+      group_end();
+    endtask
+
     // BIST ENTRY AND EXIT
     static task test_bist_modes();
       dcu_case a;
@@ -2218,6 +2500,7 @@
       case (name)
         "workload": return 300000;
         "mbist", "mbist_b": return 400000;
+        "counters": return 330000;
         default: return 250000;
       endcase
     endfunction
@@ -2294,6 +2577,7 @@
       "registers": steps::test_registers();
       "core_reset": steps::test_core_reset();
       "ctl_reset": steps::test_ctl_reset();
+      "counters": steps::test_counters();
       default: steps::fail($sformatf("unknown test %s", test_name));
     endcase
     steps::wait_cycles(50);
