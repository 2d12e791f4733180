deliberate test bug: the select bits are swapped, so bit 8 clears PC0 (and not PC1) and bit 0 clears PC1

--- a/build/eco1/src/rtl/pims_config.sv
+++ b/build/eco1/src/rtl/pims_config.sv
@@ -155,8 +155,8 @@
   // PEAK CLEAR
   // Formed from the request registers, like the other gate enables, and
   // taken by each pseudo-channel's peak register at the request edge.
-  assign peak_clear[0] = peak_write & request_wdata[0];
-  assign peak_clear[1] = peak_write & request_wdata[8];
+  assign peak_clear[0] = peak_write & request_wdata[8];
+  assign peak_clear[1] = peak_write & request_wdata[0];
 
   // PULSES AND STICKY ERRORS
   assign error_clear = error_write ? request_wdata[15:0] : '0;
