deliberate test bug: a clear restarts the peak at zero instead of loading the occupancy

--- a/build/eco1/src/rtl/pims_uop_queue.sv
+++ b/build/eco1/src/rtl/pims_uop_queue.sv
@@ -90,7 +90,9 @@
       // A clear loads the occupancy as of this edge, the value that the peak
       // would take at this edge if it were lower: a push or pop at the same
       // edge shows one edge later, as it always does.
-      if (peak_clear || count > peak) begin
+      if (peak_clear) begin
+        peak <= '0;
+      end else if (count > peak) begin
         peak <= count;
       end
     end
