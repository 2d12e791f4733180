deliberate test bug: a read of PEAK clears both peaks

--- a/build/eco1/src/rtl/pims_config.sv
+++ b/build/eco1/src/rtl/pims_config.sv
@@ -66,7 +66,7 @@
   assign kernel_select = request_addr[11:10] == 2'b10;
   assign error_write = write_request & (request_addr == REG_ERROR);
   assign done_write = write_request & (request_addr == REG_KERNEL_DONE);
-  assign peak_write = write_request & (request_addr == REG_PEAK);
+  assign peak_write = request & (request_addr == REG_PEAK);
   assign timing_index = request_addr[3:0];
   assign scalar_index = request_addr[3:0];
   assign kernel_channel = request_addr[9];
@@ -155,8 +155,8 @@
   // PEAK CLEAR
   // Formed from the request registers, like the other gate enables, and
   // taken by each pseudo-channel's peak register at the request edge.
-  assign peak_clear[0] = peak_write & request_wdata[0];
-  assign peak_clear[1] = peak_write & request_wdata[8];
+  assign peak_clear[0] = peak_write & (request_wdata[0] | ~request_write);
+  assign peak_clear[1] = peak_write & (request_wdata[8] | ~request_write);
 
   // PULSES AND STICKY ERRORS
   assign error_clear = error_write ? request_wdata[15:0] : '0;
