--- a/rtl/cluster/line_sync_dist.sv
+++ b/rtl/cluster/line_sync_dist.sv
@@ -10,6 +10,7 @@
   logic enable;
   logic capture;
   logic middle;
+  logic previous;
 
   // Wait one cycle after reset, so that the slices, whose own reset
   // synchronizers may release an edge later, are running first.
@@ -22,15 +23,21 @@
   end
 
   // three stages, the last one per slice
+  // A line starts only at a rising edge of line_sync, so the last stage
+  // loads middle only where previous, one cycle older, is low. previous
+  // resets to 0, so a pulse that is already high at the first edge taken
+  // starts a line there.
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       capture <= 1'b0;
       middle <= 1'b0;
+      previous <= 1'b0;
       slice_line_sync <= 4'd0;
     end else begin
       capture <= line_sync & enable;
       middle <= capture;
-      slice_line_sync <= {4{middle}};
+      previous <= middle;
+      slice_line_sync <= {4{middle & ~previous}};
     end
   end
 
