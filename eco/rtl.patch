--- a/rtl/dcu_regs.sv
+++ b/rtl/dcu_regs.sv
@@ -237,7 +237,8 @@
   end
 
   // FRAME COUNTERS
-  // A write clears a counter and wins over an event at the same edge.
+  // A write clears a counter and wins over an event at the same edge. The drop and truncation
+  // counters hold at 0xFFFF, while FRAMES_DONE wraps, since the host takes it as a sequence number.
   logic [15:0] frames_done;
   logic [15:0] frames_dropped;
   logic [15:0] frames_truncated;
@@ -260,7 +261,7 @@
   always_ff @(posedge clk) begin
     if (core_rst | clear_dropped) begin
       frames_dropped <= '0;
-    end else if (evt_frame_dropped) begin
+    end else if (evt_frame_dropped & ~(&frames_dropped)) begin
       frames_dropped <= frames_dropped + 16'd1;
     end
   end
@@ -268,7 +269,7 @@
   always_ff @(posedge clk) begin
     if (core_rst | clear_truncated) begin
       frames_truncated <= '0;
-    end else if (evt_frame_truncated) begin
+    end else if (evt_frame_truncated & ~(&frames_truncated)) begin
       frames_truncated <= frames_truncated + 16'd1;
     end
   end
