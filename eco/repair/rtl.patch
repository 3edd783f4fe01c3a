--- a/rtl/dcu_backproj.sv
+++ b/rtl/dcu_backproj.sv
@@ -3,6 +3,7 @@
   input  logic         clk,
   input  logic         core_rst,
   input  logic         bist_en,
+  input  logic         frame_abort,
 
   // output stream of the pyramid
   input  logic         os_valid,
@@ -53,7 +54,10 @@
   logic [8:0] row_base;    // entry of the level's first row
   logic [8:0] row_entry;
 
-  assign accept = os_valid && !bist_en;
+  // A word that arrives with frame_abort is dropped as well. The pull loads it
+  // at the edge that raises frame_abort, one edge after bist_en stops this
+  // unit, and a one-cycle bist_en has fallen again by then.
+  assign accept = os_valid && !bist_en && !frame_abort;
 
   always_comb begin
     case (os_level)
--- a/rtl/dcu_pixel_in.sv
+++ b/rtl/dcu_pixel_in.sv
@@ -185,6 +185,9 @@
   end
 
   // PIXEL STREAM
+  // No flush position is sent at the edge that abandons the frame. The filter
+  // loads its first stage even while frame_abort is high, since a pix_sof
+  // that abandons a capture starts the next frame at that same edge.
   always_ff @(posedge clk) begin
     if (core_rst) begin
       px_valid <= 1'b0;
@@ -193,7 +196,7 @@
       px_last <= 1'b0;
       frame_abort <= 1'b0;
     end else begin
-      px_valid <= start | accept | flushing;
+      px_valid <= start | accept | (flushing & ~abandon);
       px_real <= start | accept;
       px_first <= start;
       px_last <= last;
--- a/rtl/skiver_dcu.sv
+++ b/rtl/skiver_dcu.sv
@@ -1299,6 +1299,7 @@
     .clk             (clk),
     .core_rst        (core_rst),
     .bist_en         (bist_mode),
+    .frame_abort     (frame_abort),
     .os_valid        (os_valid),
     .os_level        (os_level),
     .os_x            (os_x),
