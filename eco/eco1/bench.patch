--- a/tb/pims_tb.sv
+++ b/tb/pims_tb.sv
@@ -413,6 +413,22 @@
   int posted = 0;
   int served = 0;
   logic [31:0] read_value [int];
+  longint last_accept = 0;          // clk edges counted at the mc_clk edge that took the last access
+  longint last_land_first = 0;      // edges at which it can have been performed
+  longint last_land_last = 0;
+
+  // Every access lands a fixed number of clk edges after the mc_clk edge that
+  // takes it, since both clocks keep their phase within a run. Without that
+  // number, or across a core reset, any edge up to the acknowledge is taken.
+  task automatic landing(longint accept, output longint first, output longint last);
+    if (model.land_offset >= 0 && reset_edge < accept && release_edge < accept && !in_reset) begin
+      first = accept + model.land_offset;
+      last = first;
+    end else begin
+      first = accept + 1;
+      last = cyc;
+    end
+  endtask
 
   task automatic reg_post(bit we, logic [11:0] address, logic [31:0] data, bit check, output logic [31:0] value);
   int ticket;
@@ -451,6 +467,8 @@
     logic [31:0] expected;
     bit good;
     int guard;
+    longint land_first;
+    longint land_last;
     forever begin
       wait (post_we.size() > 0 && !port_busy);
       we = post_we.pop_front();
@@ -466,13 +484,18 @@
       guard = 0;
       do begin
         @(posedge mc_clk);
+        if (guard == 0) last_accept = cyc;
         guard++;
         if (guard > 200) fail($sformatf("register access to %h not acknowledged", address));
       end while (mc_ack !== 1'b1);
       value = mc_rdata;
+      landing(last_accept, land_first, land_last);
+      last_land_first = land_first;
+      last_land_last = land_last;
       if (we) begin
         if (value !== '0) fail($sformatf("write to %h returned mc_rdata %h", address, value));
         model.reg_write(address, data);
+        if (address == REG_PEAK) model.peak_write(data, land_first, land_last, 0);
       end
       if (check) begin
         expected = model.reg_read(address);
@@ -490,12 +513,15 @@
           if (!good) fail($sformatf("STATUS read %h, expected %h (credit counts recently %0d and %0d)", value, expected,
                                     model.credit_now(0), model.credit_now(1)));
         end else if (address == REG_PEAK) begin
+          int low [2];
+          int high [2];
           good = (value[31:13] === '0) && (value[7:5] === '0);
           for (int p = 0; p < 2; p++) begin
-            good &= (int'(value[8 * p +: 5]) >= model.ch[p].peak_low) && (int'(value[8 * p +: 5]) <= model.ch[p].peak_high);
+            model.peak_expected(p, land_first, land_last, low[p], high[p]);
+            good &= (int'(value[8 * p +: 5]) >= low[p]) && (int'(value[8 * p +: 5]) <= high[p]);
           end
-          if (!good) fail($sformatf("PEAK read %h, expected PC0 %0d to %0d and PC1 %0d to %0d", value,
-                                    model.ch[0].peak_low, model.ch[0].peak_high, model.ch[1].peak_low, model.ch[1].peak_high));
+          if (!good) fail($sformatf("PEAK read %h at edge %0d to %0d, expected PC0 %0d to %0d and PC1 %0d to %0d", value,
+                                    land_first, land_last, low[0], high[0], low[1], high[1]));
         end else if ((value & ~model.reg_free(address)) !== (expected & ~model.reg_free(address))) begin
           fail($sformatf("register %h read %h, expected %h (bits %h free)", address, value, expected, model.reg_free(address)));
         end
@@ -1562,6 +1588,9 @@
       end
     join
     check_clean();
+
+    // a PEAK clear against rst_n
+    run_peak_core_reset();
   endtask
 
   task automatic short_flow(int p);
@@ -1649,6 +1678,10 @@
       end
     join
     check_clean();
+
+    // a PEAK clear against mc_rst_n
+    stop_traffic = 0;
+    run_peak_mc_reset();
   endtask
 
   // 10. REGISTER PORT
@@ -1674,7 +1707,7 @@
     for (int i = 0; i < 2 * SCALARS; i++) reg_write(REG_SCALAR_BASE + 12'(i), $urandom());
     for (int i = 0; i < 2 * SCALARS; i++) reg_check(REG_SCALAR_BASE + 12'(i));
 
-    // read-only and unmapped addresses
+    // read-only and unmapped addresses; a PEAK write clears both peaks
     reg_write(REG_ID, 32'h0);
     reg_write(REG_STATUS, 32'hffff_ffff);
     reg_write(REG_PEAK, 32'hffff_ffff);
@@ -1735,6 +1768,9 @@
     reg_check(REG_ERROR);
     reg_write(REG_ERROR, 32'h0000_0010);
     check_clean();
+
+    // PEAK writes
+    run_peak_clear();
   endtask
 
   // 11. ERROR BITS
@@ -2553,6 +2589,358 @@
     check_clean();
   endtask
 
+  // 14. PEAK CLEAR
+  // An activate held by CREDIT_LIMIT 3 leaves once a write of 64 lands at
+  // edge W: the count reaches 4 at W + 1, the activate issues at W + 2 and
+  // appears at W + 6. That fixes the landing offset of every later access
+  // of the run, since both clocks keep their phase.
+  task automatic calibrate_landing(int p);
+    int keep_every;
+    longint released;
+    longint accept;
+    longint landed;
+    int guard;
+    keep_every = credit_every[p];
+    credit_every[p] = 1;
+    reg_write(REG_CREDIT_LIMIT, 3);
+    idle(10);
+    mrw(p, MODE_AB);
+    idle(2);
+    cmd(p, OP_ACT, 0, 500 + p);
+    idle(60);
+    model.ch[p].credit_probe = 1;
+    model.ch[p].probe_edge = -1;
+    reg_write(REG_CREDIT_LIMIT, 64);
+    accept = last_accept;
+    guard = 0;
+    while (model.ch[p].probe_edge < 0) begin
+      @(negedge clk);
+      guard++;
+      if (guard > 200) fail($sformatf("PC%0d activate not released by CREDIT_LIMIT", p));
+    end
+    released = model.ch[p].probe_edge;
+    landed = released - 6;
+    if (model.ch[p].probe_allowed >= released) begin
+      fail($sformatf("bench: PC%0d calibration activate at edge %0d was held by the timing rules", p, released));
+    end
+    if (landed <= accept || landed > accept + 16) begin
+      fail($sformatf("PC%0d CREDIT_LIMIT write taken at edge %0d landed at edge %0d", p, accept, landed));
+    end
+    model.land_offset = landed - accept;
+    note($sformatf("register writes land %0d clk edges after the mc_clk edge that takes them (activate released at edge %0d)",
+                   model.land_offset, released));
+
+    // the other groups, then credits saturated as the model has them
+    idle(4 * model.timing[T_FAW] + 80);
+    model.ch[p].credit_probe = 0;
+    close_and_leave(p);
+    credit_every[p] = keep_every;
+  endtask
+
+  task automatic peak_check(output logic [31:0] value);
+    reg_post(1'b0, REG_PEAK, '0, 1'b1, value);
+  endtask
+
+  // AB WRs whose data comes 14 cycles late keep the queue near full.
+  task automatic raise_peak(int p);
+    mrw(p, MODE_AB);
+    idle(2);
+    open_row(p, 200 + p);
+    for (int i = 0; i < QUEUE_DEPTH; i++) wr(p, i, i, LATE_MAX);
+    idle(40);
+    close_and_leave(p);
+  endtask
+
+  // Reads a few cycles apart, each in the queue for one edge.
+  task automatic light_flow(int p, int count);
+    mrw(p, MODE_AB);
+    idle(2);
+    open_row(p, 210 + p);
+    for (int i = 0; i < count; i++) begin
+      rd(p, i % 16, i);
+      if (i % 4 == 3) rd(p, (i + 1) % 16, i + 1);
+      idle(3);
+    end
+    close_and_leave(p);
+  endtask
+
+  task automatic expect_peak(logic [31:0] value, int low0, int high0, int low1, int high1, string what);
+    if (int'(value[4:0]) < low0 || int'(value[4:0]) > high0 || int'(value[12:8]) < low1 || int'(value[12:8]) > high1) begin
+      fail($sformatf("bench: %s: PEAK %h, intended PC0 %0d to %0d and PC1 %0d to %0d", what, value, low0, high0, low1, high1));
+    end
+  endtask
+
+  // A REF holds fifteen PREs, which then leave one per edge. A clear that
+  // lands at a pop must load the occupancy before that edge, which is one
+  // more than the occupancy after it.
+  task automatic drain_clear(int p);
+    logic [31:0] value;
+    int first_index;
+    longint drain_start;
+    longint landed;
+    bit popped;
+    mrw(p, MODE_AB);
+    idle(model.timing[T_RP] + 4);
+    first_index = model.ch[p].taken;
+    cmd(p, OP_REF);
+    for (int i = 0; i < QUEUE_DEPTH - 1; i++) cmd(p, OP_PRE, i);
+    while (!model.ch[p].issued_at.exists(first_index)) @(negedge clk);
+    drain_start = model.ch[p].issued_at[first_index] - 4 + model.timing[T_RFC];
+    until_edge(drain_start + 7 - model.land_offset - 4);
+    reg_write(REG_PEAK, 32'(1 << (8 * p)));
+    landed = last_land_first;
+    idle(20);
+    popped = 0;
+    for (int i = 1; i < QUEUE_DEPTH; i++) begin
+      if (model.ch[p].issued_at.exists(first_index + i) && model.ch[p].issued_at[first_index + i] - 4 == landed) popped = 1;
+    end
+    if (!popped || last_land_first != last_land_last) begin
+      fail($sformatf("bench: PC%0d clear at edge %0d to %0d met no pop of the drain from edge %0d", p, last_land_first, last_land_last, drain_start));
+    end
+    peak_check(value);
+    note($sformatf("PC%0d clear at edge %0d, a pop of a drain from edge %0d: PEAK %0d, occupancy %0d before the edge",
+                   p, landed, drain_start, value[8 * p +: 5], model.occupancy(p, landed - 1, 1)));
+    mrw(p, MODE_SB);
+    drain(p);
+  endtask
+
+  task automatic run_peak_clear();
+    logic [31:0] value;
+    logic [31:0] high;
+    reset_timings();
+    credit_every = '{1, 1};
+    idle(20);
+    calibrate_landing(0);
+
+    // both peaks raised; reads leave them
+    fork
+      raise_peak(0);
+      raise_peak(1);
+    join
+    peak_check(high);
+    peak_check(value);
+    expect_peak(high, 8, 16, 8, 16, "both raised");
+    note($sformatf("PEAK raised: PC0 %0d PC1 %0d", high[4:0], high[12:8]));
+
+    // other bits only
+    reg_write(REG_PEAK, 32'hffff_fefe);
+    peak_check(value);
+    expect_peak(value, high[4:0], high[4:0], high[12:8], high[12:8], "write without bit 0 or 8");
+
+    // one pseudo-channel at a time, with the other bits set
+    reg_write(REG_PEAK, 32'hffff_fffe);
+    peak_check(value);
+    expect_peak(value, high[4:0], high[4:0], 0, 0, "PC1 cleared alone");
+    note($sformatf("PEAK after clearing PC1 alone: PC0 %0d PC1 %0d", value[4:0], value[12:8]));
+    raise_peak(1);
+    peak_check(high);
+    reg_write(REG_PEAK, 32'hffff_feff);
+    peak_check(value);
+    expect_peak(value, 0, 0, high[12:8], high[12:8], "PC0 cleared alone");
+    note($sformatf("PEAK after clearing PC0 alone: PC0 %0d PC1 %0d", value[4:0], value[12:8]));
+    raise_peak(0);
+    reg_write(REG_PEAK, 32'h0000_0101);
+    peak_check(value);
+    expect_peak(value, 0, 0, 0, 0, "both cleared");
+
+    // under light traffic, then a later run with a lower peak
+    fork
+      raise_peak(0);
+      raise_peak(1);
+    join
+    fork
+      light_flow(0, 24);
+      light_flow(1, 24);
+      begin
+        idle(80);
+        reg_write(REG_PEAK, 32'h0000_0101);
+      end
+    join
+    peak_check(value);
+    expect_peak(value, 0, 3, 0, 3, "cleared under light traffic");
+    note($sformatf("PEAK after a clear under light traffic: PC0 %0d PC1 %0d", value[4:0], value[12:8]));
+    fork
+      light_flow(0, 8);
+      light_flow(1, 8);
+    join
+    peak_check(value);
+
+    // at a pop of a drain, one pseudo-channel at a time
+    drain_clear(0);
+    drain_clear(1);
+
+    // idle in SB with the root gates stopped
+    fork
+      raise_peak(0);
+      raise_peak(1);
+    join
+    idle(400);
+    peak_check(high);
+    reg_write(REG_PEAK, 32'h0000_0100);
+    idle(300);
+    peak_check(value);
+    expect_peak(value, high[4:0], high[4:0], 0, 0, "PC1 cleared while its root gate was stopped");
+    reg_write(REG_PEAK, 32'h0000_0001);
+    peak_check(value);
+    expect_peak(value, 0, 0, 0, 0, "PC0 cleared while its root gate was stopped");
+    note($sformatf("PEAK of %0d and %0d cleared in SB after 400 idle cycles", high[4:0], high[12:8]));
+    check_clean();
+  endtask
+
+  // Column bursts with write data up to 14 cycles late, until stopped; a
+  // core reset ends the flow.
+  task automatic burst_flow(int p);
+    mrw(p, MODE_AB);
+    idle(2);
+    open_row(p, 220 + p);
+    while (!stop_traffic) begin
+      column_burst(p, 6, 60);
+      idle(4);
+    end
+  endtask
+
+  task automatic run_peak_core_reset();
+    logic [31:0] value;
+    longint accept;
+    reset_timings();
+    credit_every = '{1, 1};
+    idle(20);
+    calibrate_landing(0);
+    fork
+      raise_peak(0);
+      raise_peak(1);
+    join
+
+    // rst_n in mid-traffic, close to the edge at which a clear lands
+    stop_traffic = 0;
+    fork
+      burst_flow(0);
+      burst_flow(1);
+      begin
+        idle(120);
+        fork
+          reg_write(REG_PEAK, 32'h0000_0101);
+        join_none
+        wait (mc_req === 1'b1);
+        @(posedge mc_clk);
+        accept = cyc;
+        while (cyc < accept + model.land_offset - 1) @(negedge clk);
+        rst_n = 1'b0;
+        stop_traffic = 1;
+        idle(6);
+        rst_n = 1'b1;
+        idle(4);
+      end
+    join
+    wait (served == posted);
+    stop_traffic = 0;
+    idle(4);
+    peak_check(value);
+    expect_peak(value, 0, 0, 0, 0, "core reset with a clear in flight");
+    note($sformatf("PEAK after rst_n with a clear in flight (taken at edge %0d): PC0 %0d PC1 %0d", accept, value[4:0], value[12:8]));
+
+    // a clear waiting through rst_n lands in the first cycle after it; the
+    // traffic that follows raises the peaks again
+    reset_timings();
+    @(negedge clk);
+    rst_n = 1'b0;
+    idle(3);
+    fork
+      reg_write(REG_PEAK, 32'h0000_0101);
+    join_none
+    idle(8);
+    rst_n = 1'b1;
+    idle(2);
+    fork
+      light_flow(0, 12);
+      light_flow(1, 12);
+    join
+    wait (served == posted);
+    peak_check(value);
+    note($sformatf("PEAK after a clear held through rst_n and light traffic: PC0 %0d PC1 %0d", value[4:0], value[12:8]));
+    check_clean();
+  endtask
+
+  // mc_rst_n alone with the port idle; the next request meets the third
+  // mc_clk edge after the release.
+  task automatic port_reset();
+    wait (served == posted && !port_busy);
+    port_busy = 1;
+    @(negedge mc_clk);
+    mc_rst_n = 1'b0;
+    repeat (4) @(negedge mc_clk);
+    mc_rst_n = 1'b1;
+    @(negedge mc_clk);
+    port_busy = 0;
+  endtask
+
+  task automatic run_peak_mc_reset();
+    logic [31:0] value;
+    logic [31:0] high;
+    longint accept;
+    reset_timings();
+    credit_every = '{1, 1};
+    idle(20);
+    calibrate_landing(0);
+
+    // the peaks survive mc_rst_n, and the first write after it clears
+    fork
+      raise_peak(0);
+      raise_peak(1);
+    join
+    peak_check(high);
+    port_reset();
+    reg_write(REG_PEAK, 32'h0000_0100);
+    peak_check(value);
+    expect_peak(value, high[4:0], high[4:0], 0, 0, "PC1 cleared by the first write after mc_rst_n");
+    raise_peak(1);
+    peak_check(high);
+    port_reset();
+    reg_write(REG_PEAK, 32'h0000_0001);
+    peak_check(value);
+    expect_peak(value, 0, 0, high[12:8], high[12:8], "PC0 cleared by the first write after mc_rst_n");
+    note($sformatf("PEAK kept over mc_rst_n and cleared by the next write: PC0 %0d PC1 %0d", value[4:0], value[12:8]));
+
+    // mc_rst_n in mid-traffic, half an mc_clk cycle after a clear is taken:
+    // it is performed at its landing edge or not at all
+    raise_peak(0);
+    stop_traffic = 0;
+    fork
+      burst_flow(0);
+      burst_flow(1);
+      begin
+        idle(120);
+        wait (served == posted && !port_busy);
+        port_busy = 1;
+        @(negedge mc_clk);
+        mc_we = 1'b1;
+        mc_addr = REG_PEAK;
+        mc_wdata = 32'h0000_0101;
+        mc_req = 1'b1;
+        @(posedge mc_clk);
+        accept = cyc;
+        @(negedge mc_clk);
+        mc_rst_n = 1'b0;
+        mc_req = 1'b0;
+        repeat (5) @(negedge mc_clk);
+        mc_rst_n = 1'b1;
+        @(negedge mc_clk);
+        port_busy = 0;
+        model.peak_write(32'h0000_0101, accept + model.land_offset, accept + model.land_offset, 1);
+        idle(100);
+        stop_traffic = 1;
+      end
+    join
+    fork
+      close_and_leave(0);
+      close_and_leave(1);
+    join
+    stop_traffic = 0;
+    peak_check(value);
+    note($sformatf("PEAK after mc_rst_n with a clear in flight: PC0 %0d PC1 %0d", value[4:0], value[12:8]));
+    check_clean();
+  endtask
+
   task automatic run_test();
     case (test)
       "workload": run_workload();
@@ -2573,6 +2961,9 @@
       "kernel_valid": run_kernel_valid();
       "ring_stale": run_ring_stale();
       "refused_write": run_refused_write_cases();
+      "peak_clear": run_peak_clear();
+      "peak_core_reset": run_peak_core_reset();
+      "peak_mc_reset": run_peak_mc_reset();
       default: fail($sformatf("unknown test %s", test));
     endcase
   endtask
--- a/tb/pims_ref_model.sv
+++ b/tb/pims_ref_model.sv
@@ -117,6 +117,13 @@
     longint issue;
   endclass
 
+  // A PEAK write that selects the channel, and the edges it can land on
+  class pims_clear;
+    longint first;
+    longint last;
+    bit optional;                   // may not be performed at all
+  endclass
+
   // A command taken in AB or AB-PIM mode, before its drop decision
   class pims_command;
     longint sample;
@@ -229,6 +236,15 @@
     longint allowed_at[int];
     int peak_low;
     int peak_high;
+    int occupancy_low[longint];     // after each edge, commands that surely entered
+    int occupancy_high[longint];
+    int since_reset_low[longint];   // highest of each since the last core reset
+    int since_reset_high[longint];
+    longint peak_floor;             // edge of the last core reset
+    pims_clear clears[$];
+    bit credit_probe;               // an activate held by CREDIT_LIMIT, released by a write in flight
+    longint probe_edge;
+    longint probe_allowed;
     int edge_drops;
     int stale_reads;
     int overtaken;
@@ -298,6 +314,13 @@
       pulses.delete();
       peak_low = 0;
       peak_high = 0;
+      occupancy_low.delete();
+      occupancy_high.delete();
+      since_reset_low.delete();
+      since_reset_high.delete();
+      clears.delete();
+      credit_probe = 0;
+      probe_edge = -1;
       edge_drops = 0;
       stale_reads = 0;
       overtaken = 0;
@@ -335,6 +358,7 @@
     logic [31:0] hold_low;
     longint now;
     longint accept_from;
+    longint land_offset = -1;       // register writes land this many clk edges after their accepting mc_clk edge
     int depth;
     int banks = 16;
     int lanes = 4;
@@ -369,6 +393,7 @@
         error_free[p] = '0;
         ch[p].reset();
         ch[p].epoch = now;
+        ch[p].peak_floor = now;
       end
       hold_low = '0;
     endfunction
@@ -863,7 +888,7 @@
       if (n < lower(p, item) + (item.slack ? 2 : 0)) begin
         return 0;
       end
-      if (item.kind == KIND_ACT && c.credit < 4) begin
+      if (item.kind == KIND_ACT && (c.credit < 4 || c.credit_probe)) begin
         return 0;
       end
       if (item.opnd == OPND_WRITE && item.write.staged) begin
@@ -1116,7 +1141,10 @@
         end
 
         // credits
-        if (cmd == TSV_ACT && c.credit < 4) begin
+        if (cmd == TSV_ACT && c.credit_probe && c.probe_edge < 0) begin
+          c.probe_edge = n;
+          c.probe_allowed = bound;
+        end else if (cmd == TSV_ACT && c.credit < 4 && !c.credit_probe) begin
           fail($sformatf("PC%0d activate at edge %0d with %0d credits", p, n, c.credit));
         end
 
@@ -1185,12 +1213,84 @@
         end
         if (low - 1 > c.peak_low) c.peak_low = low - 1;
         if (high > c.peak_high) c.peak_high = high;
+        c.occupancy_low[at] = low;
+        c.occupancy_high[at] = high;
+        c.since_reset_low[at] = (c.since_reset_low.exists(at - 1) && at - 1 > c.peak_floor) ? c.since_reset_low[at - 1] : 0;
+        c.since_reset_high[at] = (c.since_reset_high.exists(at - 1) && at - 1 > c.peak_floor) ? c.since_reset_high[at - 1] : 0;
+        if (low - 1 > c.since_reset_low[at]) c.since_reset_low[at] = low - 1;
+        if (high > c.since_reset_high[at]) c.since_reset_high[at] = high;
         while (c.slots.size() > 0 && c.slots[0].issue >= 0 && c.slots[0].issue < n - 20) begin
           void'(c.slots.pop_front());
         end
       end
     endfunction
 
+    // PEAK CLEAR
+    function void peak_write(logic [31:0] data, longint first, longint last, bit optional);
+      pims_clear clear;
+      for (int p = 0; p < 2; p++) begin
+        if (data[8 * p]) begin
+          clear = new();
+          clear.first = first;
+          clear.last = last;
+          clear.optional = optional;
+          ch[p].clears.push_back(clear);
+        end
+      end
+    endfunction
+
+    function int occupancy(int p, longint at, bit high);
+      if (high) return ch[p].occupancy_high.exists(at) ? ch[p].occupancy_high[at] : 0;
+      return ch[p].occupancy_low.exists(at) ? ch[p].occupancy_low[at] : 0;
+    endfunction
+
+    // PEAK as read at an edge from first to last: the highest occupancy from
+    // the edge before the last clear (or the last core reset) up to two edges
+    // before the read. A clear loads the occupancy before its edge, head
+    // included, so that bound is taken without the head's allowance.
+    function void peak_expected(int p, longint first, longint last, output int low, output int high);
+      pims_channel c;
+      longint floor_edge;
+      longint starts[$];
+      c = ch[p];
+      low = 1000;
+      high = 0;
+      if (first <= c.peak_floor) first = c.peak_floor + 1;
+      floor_edge = c.peak_floor;
+      foreach (c.clears[i]) begin
+        if (!c.clears[i].optional && c.clears[i].last <= first - 1 && c.clears[i].first - 1 > floor_edge) begin
+          floor_edge = c.clears[i].first - 1;
+        end
+      end
+      starts.push_back(floor_edge);
+      foreach (c.clears[i]) begin
+        for (longint w = c.clears[i].first; w <= c.clears[i].last && w <= last - 1; w++) begin
+          if (w - 1 > floor_edge) starts.push_back(w - 1);
+        end
+      end
+      foreach (starts[j]) begin
+        int start_low;
+        int start_high;
+        start_low = occupancy(p, starts[j], 0);
+        start_high = occupancy(p, starts[j], 1);
+        if (starts[j] == c.peak_floor && c.since_reset_high.exists(last - 2)) begin
+          if (c.since_reset_low.exists(first - 2) && c.since_reset_low[first - 2] > start_low) start_low = c.since_reset_low[first - 2];
+          if (c.since_reset_high[last - 2] > start_high) start_high = c.since_reset_high[last - 2];
+          if (start_low < low) low = start_low;
+          if (start_high > high) high = start_high;
+          continue;
+        end
+        for (longint k = starts[j] + 1; k <= last - 2; k++) begin
+          if (k <= first - 2) begin
+            if (occupancy(p, k, 0) - 1 > start_low) start_low = occupancy(p, k, 0) - 1;
+          end
+          if (occupancy(p, k, 1) > start_high) start_high = occupancy(p, k, 1);
+        end
+        if (start_low < low) low = start_low;
+        if (start_high > high) high = start_high;
+      end
+    endfunction
+
     // Expected own at edge n: -1 when either value is allowed.
     function int own_expected(int p, longint n);
       pims_channel c;
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -53,7 +53,20 @@
 have not issued by the edge at which it would enter the queue. A head that
 issues at that same edge still counts, so it makes no room. PEAK is accepted
 between the count of commands that waited past their earliest issue (less the
-head) and the count that had entered the queue.
+head) and the count that had entered the queue, taken from the edge before the
+last clear of the pseudo-channel (or its last core reset) up to two edges
+before the read. At the edge of the clear itself the lower count keeps the
+head, because a clear loads the occupancy before its edge.
+
+Register accesses land a fixed number of ``clk`` edges after the ``mc_clk``
+edge that takes them, since both clocks keep their phase within a run. The
+PEAK cases measure that number first. An activate is held by CREDIT_LIMIT 3
+with a credit pulse in every cycle, and a write of 64 releases it: the count
+reaches 4 one edge after the write lands and the activate issues one edge
+later, so it appears on the TSV outputs 6 edges after the write. Every later
+PEAK write and read of the run is then placed at one edge. Before that, and
+for an access that meets a core reset, any edge from the taking edge to the
+acknowledge is accepted.
 
 The counterexamples of the protocol models each have a check:
 
@@ -96,8 +109,8 @@
      - 24 back-to-back AB WRs with data 14 cycles late. PEAK is at most 16
        and OVERFLOW stays clear.
 
-The rules on overwritten operands and on the kernel-valid bit each have
-directed checks. Every case runs on both pseudo-channels at the end (or, for
+The rules on overwritten operands, on the kernel-valid bit and on PEAK
+clears each have directed checks. Every case runs on both pseudo-channels at the end (or, for
 the row cycle, the start) of the run named below, and alone with its own
 plusarg, which ``make sim`` does not list separately.
 
@@ -158,6 +171,28 @@
        their data, a swap and a 17th WR into the read's half, with the data
        of the sixteen sent after it: PAIRING and STAGING are both set. The
        same without the read sets PAIRING only.
+   * - ``peak_clear``
+     - ``regport``
+     - Both peaks raised to about 14 by 16 AB WRs with data 14 cycles late,
+       and read twice. A write of ``ffff_fefe`` changes nothing, then PC1
+       and PC0 are cleared alone (``ffff_fffe``, ``ffff_feff``) with the
+       other peak high, and both together. A clear under light traffic, and
+       a later run with a lower peak. On each pseudo-channel a REF holding
+       15 PREs that then leave one per edge, with a clear placed on one of
+       those pops: PEAK must read the occupancy before that edge. Last, both
+       peaks raised, 400 cycles in SB, and each cleared alone.
+   * - ``peak_core_reset``
+     - ``core_reset``
+     - Both peaks raised, traffic on both pseudo-channels, and a clear of
+       both taken so that ``rst_n`` acts at the edge it would land. Then a
+       clear posted during ``rst_n``, which lands in the first cycle after
+       it, and light traffic.
+   * - ``peak_mc_reset``
+     - ``mc_reset``
+     - Both peaks raised, ``mc_rst_n`` alone with the port idle, and the
+       first request after it a clear of PC1 alone: PC0 keeps its peak. The
+       same the other way round. Then ``mc_rst_n`` half an ``mc_clk`` cycle
+       after a clear of both is taken, in mid-traffic.
 
 Runs
 ----
@@ -224,16 +259,18 @@
        reset value, short timings (half of them 0) as the first traffic
        after reset,
        KERNEL_DONE alone ignored, kernel memory kept once word 0 is written
-       again, and staging half 0 filling.
+       again, and staging half 0 filling. Then the ``peak_core_reset`` case.
    * - ``+test=mc_reset``
      - ``mc_rst_n`` alone during a read, with channel traffic going on, and
-       a request raised for the third ``mc_clk`` edge after release.
+       a request raised for the third ``mc_clk`` edge after release. Then the
+       ``peak_mc_reset`` case.
    * - ``+test=regport``
      - Every register: read-only, read-write with bits beyond the field,
        RW1C, KERNEL_DONE and the kernel window reading zero, unmapped
        addresses, back-to-back accesses, a high half that reuses the held low
        half, every scalar on both pseudo-channels, and errors raised while
-       the error register is cleared.
+       the error register is cleared. A PEAK write of ``ffff_ffff`` clears
+       both peaks. Then the ``peak_clear`` case.
    * - ``+test=errors``
      - On each pseudo-channel in turn: PROTOCOL for a column command with
        banks closed, an ACT and a REF with banks open; an entry refused while
@@ -267,8 +304,12 @@
 - A kernel running in AB or SB mode while words are written: the bench always
   restarts after a load before any step.
 - A register write in the cycle a configuration write enters AB-PIM: avoided.
-- A request in progress at ``mc_rst_n``: only a read is used, whose outcome
-  does not matter.
+- A request in progress at ``mc_rst_n``: a read, whose outcome does not
+  matter, and a PEAK clear, which is accepted as performed at its landing
+  edge or not at all.
+- A PEAK clear that meets ``rst_n``: it may act before the reset, which
+  then clears the peak anyway, or again after it on the reset state. Every
+  edge up to the acknowledge is accepted.
 - Write data sampled at the edge of a WR pairs with an earlier WR, and data
   after a leaving write is still taken while a WR of AB or AB-PIM mode waits;
   the model follows both rules, so neither case is avoided.
