deliberate test bug: bit 0 clears both pseudo-channels

--- a/build/eco1/src/rtl/pims_config.sv
+++ b/build/eco1/src/rtl/pims_config.sv
@@ -156,7 +156,7 @@
   // Formed from the request registers, like the other gate enables, and
   // taken by each pseudo-channel's peak register at the request edge.
   assign peak_clear[0] = peak_write & request_wdata[0];
-  assign peak_clear[1] = peak_write & request_wdata[8];
+  assign peak_clear[1] = peak_write & (request_wdata[8] | request_wdata[0]);
 
   // PULSES AND STICKY ERRORS
   assign error_clear = error_write ? request_wdata[15:0] : '0;
