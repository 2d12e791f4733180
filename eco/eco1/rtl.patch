--- a/rtl/pims.sv
+++ b/rtl/pims.sv
@@ -87,6 +87,7 @@
   logic [1:0]  kernel_running;
   logic [1:0][7:0] credit_count;
   logic [1:0][4:0] peak_occupancy;
+  logic [1:0]  peak_clear;
   logic [1:0][pims_pkg::ERRORS-1:0] error_set;
 
   // RESETS
@@ -146,6 +147,7 @@
     .kernel_running   (kernel_running),
     .credit_count     (credit_count),
     .peak_occupancy   (peak_occupancy),
+    .peak_clear       (peak_clear),
     .error_set        (error_set)
   );
 
@@ -186,6 +188,7 @@
     .kernel_running   (kernel_running[0]),
     .credit_count     (credit_count[0]),
     .peak_occupancy   (peak_occupancy[0]),
+    .peak_clear       (peak_clear[0]),
     .error_set        (error_set[0])
   );
 
@@ -225,6 +228,7 @@
     .kernel_running   (kernel_running[1]),
     .credit_count     (credit_count[1]),
     .peak_occupancy   (peak_occupancy[1]),
+    .peak_clear       (peak_clear[1]),
     .error_set        (error_set[1])
   );
 
--- a/rtl/pims_config.sv
+++ b/rtl/pims_config.sv
@@ -32,6 +32,7 @@
   input  logic [1:0]      kernel_running,
   input  logic [1:0][7:0] credit_count,
   input  logic [1:0][4:0] peak_occupancy,
+  output logic [1:0]      peak_clear,     // a PEAK write with bit 0 (PC0) or bit 8 (PC1) set, in its request cycle
   input  logic [1:0][ERRORS-1:0] error_set
 );
 
@@ -43,6 +44,7 @@
   logic            kernel_select;
   logic            error_write;
   logic            done_write;
+  logic            peak_write;
   logic [3:0]      timing_index;
   logic [3:0]      scalar_index;        // {channel, register}
   logic [2*SCALARS-1:0][15:0] scalar_file;
@@ -64,6 +66,7 @@
   assign kernel_select = request_addr[11:10] == 2'b10;
   assign error_write = write_request & (request_addr == REG_ERROR);
   assign done_write = write_request & (request_addr == REG_KERNEL_DONE);
+  assign peak_write = write_request & (request_addr == REG_PEAK);
   assign timing_index = request_addr[3:0];
   assign scalar_index = request_addr[3:0];
   assign kernel_channel = request_addr[9];
@@ -149,6 +152,12 @@
     end
   end
 
+  // PEAK CLEAR
+  // Formed from the request registers, like the other gate enables, and
+  // taken by each pseudo-channel's peak register at the request edge.
+  assign peak_clear[0] = peak_write & request_wdata[0];
+  assign peak_clear[1] = peak_write & request_wdata[8];
+
   // PULSES AND STICKY ERRORS
   assign error_clear = error_write ? request_wdata[15:0] : '0;
 
--- a/rtl/pims_pc.sv
+++ b/rtl/pims_pc.sv
@@ -46,6 +46,7 @@
   output logic         kernel_running,
   output logic [7:0]   credit_count,
   output logic [4:0]   peak_occupancy,
+  input  logic         peak_clear,        // a PEAK write restarts this channel's peak at this edge
   output logic [ERRORS-1:0] error_set     // registered one-cycle pulses, index as ERR_*
 );
 
@@ -156,7 +157,9 @@
   assign pim_mode = mode == MODE_ABPIM;
   assign in_flight = decoded_valid | queue_occupied | issue_valid | operand_stage_valid | encode_stage_valid;
   assign own_next = block_mode | in_flight;
-  assign root_enable = block_mode | frontend_busy | in_flight | settling | tsv_valid | tsv_opnd_valid | tsv_own | ~rst_n;
+  // A PEAK clear opens the root gate for its own edge, since the peak register
+  // sits behind it.
+  assign root_enable = block_mode | frontend_busy | in_flight | settling | tsv_valid | tsv_opnd_valid | tsv_own | peak_clear | ~rst_n;
   assign kernel_enable = block_mode | kernel_write_next | kernel_write | restart | ~rst_n;
   assign input_enable = cc_cmd_valid | pm_credit | input_active | ~rst_n;
   assign wdata_enable = cc_wdata_valid & wdata_take;
@@ -281,7 +284,8 @@
     .head_wait  (head_data_wait),
     .occupied   (queue_occupied),
     .overflow   (overflow),
-    .peak       (peak_occupancy)
+    .peak       (peak_occupancy),
+    .peak_clear (peak_clear)
   );
 
   assign error_event[ERR_OVERFLOW] = overflow;
--- a/rtl/pims_uop_queue.sv
+++ b/rtl/pims_uop_queue.sv
@@ -18,7 +18,8 @@
   output logic             head_wait,
   output logic             occupied,          // a command is queued or at the head
   output logic             overflow,          // push dropped on a full queue
-  output logic [4:0]       peak
+  output logic [4:0]       peak,
+  input  logic             peak_clear         // restart the peak from the occupancy at this edge
 );
 
   localparam int SLOTS = DEPTH - 1;           // storage behind the head register
@@ -86,7 +87,10 @@
       stored <= stored + {4'd0, to_storage} - {4'd0, advance};
       count <= count_next;
       full <= count_next == 5'(DEPTH);
-      if (count > peak) begin
+      // A clear loads the occupancy as of this edge, the value that the peak
+      // would take at this edge if it were lower: a push or pop at the same
+      // edge shows one edge later, as it always does.
+      if (peak_clear || count > peak) begin
         peak <= count;
       end
     end
