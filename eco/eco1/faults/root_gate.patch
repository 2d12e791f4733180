deliberate test bug: the PEAK clear is left out of the root-gate enable, so a channel idling with its root gate stopped never sees the clear

--- a/build/eco1/src/rtl/pims_pc.sv
+++ b/build/eco1/src/rtl/pims_pc.sv
@@ -159,7 +159,7 @@
   assign own_next = block_mode | in_flight;
   // A PEAK clear opens the root gate for its own edge, since the peak register
   // sits behind it.
-  assign root_enable = block_mode | frontend_busy | in_flight | settling | tsv_valid | tsv_opnd_valid | tsv_own | peak_clear | ~rst_n;
+  assign root_enable = block_mode | frontend_busy | in_flight | settling | tsv_valid | tsv_opnd_valid | tsv_own | ~rst_n;
   assign kernel_enable = block_mode | kernel_write_next | kernel_write | restart | ~rst_n;
   assign input_enable = cc_cmd_valid | pm_credit | input_active | ~rst_n;
   assign wdata_enable = cc_wdata_valid & wdata_take;
