`timescale 1ns/1ps

module pims_tb #(
  parameter int QUEUE_DEPTH = 16      // the design's default, others from make sim-depths
);
  import pims_pkg::*;
  import pims_ref_model_pkg::*;

  // CLOCKS AND RESETS
  real period_ns = 1.25;
  real mc_phase_ns;
  logic clk = 1'b0;
  logic mc_clk = 1'b0;
  logic rst_n = 1'b1;
  logic mc_rst_n = 1'b1;
  string test = "workload";
  int seed = 0;

  // CHANNEL INPUTS
  logic         cmd_valid [2];
  logic [2:0]   cmd_op [2];
  logic [3:0]   cmd_bank [2];
  logic [13:0]  cmd_row [2];
  logic [4:0]   cmd_col [2];
  logic         wdata_valid [2];
  logic [255:0] wdata [2];
  logic         pulse [2];

  // REGISTER PORT
  logic         mc_req = 1'b0;
  logic         mc_we = 1'b0;
  logic [11:0]  mc_addr = '0;
  logic [31:0]  mc_wdata = '0;
  logic         mc_ack;
  logic [31:0]  mc_rdata;
  logic [15:0]  scan_out;

  // TSV OUTPUTS
  logic         tsv_valid [2];
  logic         tsv_own [2];
  logic [3:0]   tsv_cmd [2];
  logic [31:0]  tsv_uop [2];
  logic [15:0]  tsv_mask [2];
  logic [13:0]  tsv_row [2];
  logic [4:0]   tsv_col [2];
  logic         tsv_opnd_valid [2];
  logic [287:0] tsv_opnd [2];

  logic         out0_valid, out0_own, out0_opnd_valid, out1_valid, out1_own, out1_opnd_valid;
  logic [3:0]   out0_cmd, out1_cmd;
  logic [31:0]  out0_uop, out1_uop;
  logic [15:0]  out0_mask, out1_mask;
  logic [13:0]  out0_row, out1_row;
  logic [4:0]   out0_col, out1_col;
  logic [287:0] out0_opnd, out1_opnd;

  // Only make sim-depths defines PIMS_TB_DEPTH, so every other build keeps
  // the design's own parameters.
`ifdef PIMS_TB_DEPTH
  pims #(.UOP_QUEUE_DEPTH(QUEUE_DEPTH)) dut (
`else
  pims dut (
`endif
    .clk                (clk),
    .rst_n              (rst_n),
    .cc_pc0_cmd_valid   (cmd_valid[0]),
    .cc_pc0_cmd_op      (cmd_op[0]),
    .cc_pc0_cmd_bank    (cmd_bank[0]),
    .cc_pc0_cmd_row     (cmd_row[0]),
    .cc_pc0_cmd_col     (cmd_col[0]),
    .cc_pc0_wdata_valid (wdata_valid[0]),
    .cc_pc0_wdata       (wdata[0]),
    .cc_pc1_cmd_valid   (cmd_valid[1]),
    .cc_pc1_cmd_op      (cmd_op[1]),
    .cc_pc1_cmd_bank    (cmd_bank[1]),
    .cc_pc1_cmd_row     (cmd_row[1]),
    .cc_pc1_cmd_col     (cmd_col[1]),
    .cc_pc1_wdata_valid (wdata_valid[1]),
    .cc_pc1_wdata       (wdata[1]),
    .tsv_pc0_valid      (out0_valid),
    .tsv_pc0_own        (out0_own),
    .tsv_pc0_cmd        (out0_cmd),
    .tsv_pc0_uop        (out0_uop),
    .tsv_pc0_bank_mask  (out0_mask),
    .tsv_pc0_row        (out0_row),
    .tsv_pc0_col        (out0_col),
    .tsv_pc0_opnd_valid (out0_opnd_valid),
    .tsv_pc0_opnd       (out0_opnd),
    .tsv_pc1_valid      (out1_valid),
    .tsv_pc1_own        (out1_own),
    .tsv_pc1_cmd        (out1_cmd),
    .tsv_pc1_uop        (out1_uop),
    .tsv_pc1_bank_mask  (out1_mask),
    .tsv_pc1_row        (out1_row),
    .tsv_pc1_col        (out1_col),
    .tsv_pc1_opnd_valid (out1_opnd_valid),
    .tsv_pc1_opnd       (out1_opnd),
    .pm_credit          ({pulse[1], pulse[0]}),
    .mc_clk             (mc_clk),
    .mc_rst_n           (mc_rst_n),
    .mc_req             (mc_req),
    .mc_we              (mc_we),
    .mc_addr            (mc_addr),
    .mc_wdata           (mc_wdata),
    .mc_ack             (mc_ack),
    .mc_rdata           (mc_rdata),
    .scan_en            (1'b0),
    .scan_in            (16'h0000),
    .scan_out           (scan_out)
  );

  always_comb begin
    tsv_valid[0] = out0_valid;
    tsv_own[0] = out0_own;
    tsv_cmd[0] = out0_cmd;
    tsv_uop[0] = out0_uop;
    tsv_mask[0] = out0_mask;
    tsv_row[0] = out0_row;
    tsv_col[0] = out0_col;
    tsv_opnd_valid[0] = out0_opnd_valid;
    tsv_opnd[0] = out0_opnd;
    tsv_valid[1] = out1_valid;
    tsv_own[1] = out1_own;
    tsv_cmd[1] = out1_cmd;
    tsv_uop[1] = out1_uop;
    tsv_mask[1] = out1_mask;
    tsv_row[1] = out1_row;
    tsv_col[1] = out1_col;
    tsv_opnd_valid[1] = out1_opnd_valid;
    tsv_opnd[1] = out1_opnd;
  end

  localparam int LATE_MAX = QUEUE_DEPTH - 2;   // latest write data the host contract allows
  localparam int RING_SLOTS = QUEUE_DEPTH + 1; // AB-mode write-data slots of the design

  pims_ref_model model;

  // CLOCK GENERATION
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0) clk = ~clk;
    end
  end

  initial begin
    #(mc_phase_ns);
    forever begin
      #(2.5) mc_clk = ~mc_clk;
    end
  end

  // CORE-SIDE MONITOR
  longint cyc = 0;
  bit in_reset = 0;
  bit reset_seen = 0;
  int high_edges = 0;
  longint reset_edge = 0;
  longint release_edge = 0;
  bit junk = 1;
  bit trace = 0;
  int credit_hist [2][64];

  logic [3:0]   last_cmd [2];
  logic [31:0]  last_uop [2];
  logic [15:0]  last_mask [2];
  logic [13:0]  last_row [2];
  logic [4:0]   last_col [2];
  logic [287:0] last_opnd [2];
  int alias_index [2] = '{-1, -1};   // AB WR whose operand the ring_alias case checks

  always @(posedge clk) begin
    cyc++;
    model.now = cyc;

    // reset tracking
    if (!rst_n) begin
      if (!in_reset) begin
        in_reset = 1;
        reset_edge = cyc;
        model.reset();
        model.accept_from = 64'sh3fff_ffff_ffff;
      end
      reset_seen = 1;
      high_edges = 0;
    end else if (in_reset) begin
      high_edges++;
      if (high_edges == 3) begin
        in_reset = 0;
        release_edge = cyc;
        model.accept_from = cyc;
      end
    end

    for (int p = 0; p < 2; p++) begin
      // one edge of grace at power-up, where the synchronizers may start in any state
      if (reset_seen && cyc > reset_edge + (reset_edge == 1 ? 1 : 0)) begin
        if (in_reset || cyc == release_edge) begin
          // every TSV output is zero after reset
          if (tsv_valid[p] !== 1'b0 || tsv_own[p] !== 1'b0 || tsv_cmd[p] !== '0 || tsv_uop[p] !== '0 ||
              tsv_mask[p] !== '0 || tsv_row[p] !== '0 || tsv_col[p] !== '0 || tsv_opnd_valid[p] !== 1'b0 ||
              tsv_opnd[p] !== '0) begin
            fail($sformatf("PC%0d TSV outputs not zero at edge %0d in reset", p, cyc));
          end
        end else begin
          int own;
          if (tsv_valid[p] === 1'b0 && (tsv_cmd[p] !== last_cmd[p] || tsv_uop[p] !== last_uop[p] ||
              tsv_mask[p] !== last_mask[p] || tsv_row[p] !== last_row[p] || tsv_col[p] !== last_col[p])) begin
            fail($sformatf("PC%0d TSV fields changed at edge %0d with valid low", p, cyc));
          end
          if (tsv_opnd_valid[p] === 1'b0 && tsv_opnd[p] !== last_opnd[p]) begin
            fail($sformatf("PC%0d operand changed at edge %0d with opnd_valid low", p, cyc));
          end
          if (tsv_opnd_valid[p] === 1'b1 && tsv_valid[p] !== 1'b1) begin
            fail($sformatf("PC%0d opnd_valid without valid at edge %0d", p, cyc));
          end
          if (tsv_valid[p] === 1'b1 && tsv_own[p] !== 1'b1) begin
            fail($sformatf("PC%0d valid without own at edge %0d", p, cyc));
          end
          if (tsv_valid[p] !== 1'b0 && tsv_valid[p] !== 1'b1) begin
            fail($sformatf("PC%0d valid unknown at edge %0d", p, cyc));
          end
          own = model.own_expected(p, cyc);
          // ahead of the model, which would report the same WR without the cause
          if (tsv_valid[p] === 1'b1 && alias_index[p] >= 0 && model.ch[p].stream.size() > 0 &&
              model.ch[p].stream[0].index == alias_index[p]) begin
            alias_check(p, tsv_opnd[p][255:0]);
          end
          if (own >= 0 && tsv_own[p] !== own[0]) begin
            fail($sformatf("PC%0d own %b at edge %0d, expected %0d", p, tsv_own[p], cyc, own));
          end
          model.observe(p, cyc, tsv_valid[p], tsv_cmd[p], tsv_uop[p], tsv_mask[p], tsv_row[p], tsv_col[p],
                        tsv_opnd_valid[p], tsv_opnd[p], pulse[p]);
        end
        last_cmd[p] = tsv_cmd[p];
        last_uop[p] = tsv_uop[p];
        last_mask[p] = tsv_mask[p];
        last_row[p] = tsv_row[p];
        last_col[p] = tsv_col[p];
        last_opnd[p] = tsv_opnd[p];
      end

      if (trace) begin
        if (cmd_valid[p]) note($sformatf("%0d PC%0d in  op %0d bank %0d row %0d col %0d", cyc, p, cmd_op[p], cmd_bank[p], cmd_row[p], cmd_col[p]));
        if (wdata_valid[p]) note($sformatf("%0d PC%0d data", cyc, p));
        if (tsv_valid[p] === 1'b1) note($sformatf("%0d PC%0d out cmd %0d uop %h mask %h row %0d col %0d opnd %0d", cyc, p,
                                                  tsv_cmd[p], tsv_uop[p], tsv_mask[p], tsv_row[p], tsv_col[p], tsv_opnd_valid[p]));
        note($sformatf("%0d PC%0d own %b", cyc, p, tsv_own[p]));
      end

      // inputs of this edge, in the order the block pairs them
      if (reset_seen && !in_reset) begin
        if (wdata_valid[p]) model.take_data(p, wdata[p], cyc);
        if (cmd_valid[p]) model.take_command(p, cmd_op[p], cmd_bank[p], cmd_row[p], cmd_col[p], cyc);
      end
      credit_hist[p][cyc % 64] = model.credit_now(p);
    end
  end

  // REGISTER-PORT MONITOR
  longint mc_cyc = 0;
  bit mc_in_reset = 0;
  bit mc_seen = 0;
  int mc_high = 0;
  longint mc_reset_edge = 0;
  logic last_ack = 1'b0;
  logic [31:0] last_rdata = '0;

  always @(posedge mc_clk) begin
    mc_cyc++;
    if (!mc_rst_n) begin
      if (!mc_in_reset) begin
        mc_in_reset = 1;
        mc_reset_edge = mc_cyc;
      end
      mc_seen = 1;
      mc_high = 0;
    end else if (mc_in_reset) begin
      mc_high++;
      if (mc_high == 3) mc_in_reset = 0;
    end
    if (mc_seen && mc_cyc > mc_reset_edge + (mc_reset_edge == 1 ? 1 : 0)) begin
      if (mc_in_reset) begin
        if (mc_ack !== 1'b0 || mc_rdata !== '0) fail($sformatf("mc_ack or mc_rdata not zero in register-port reset at mc edge %0d", mc_cyc));
      end else begin
        if (mc_ack === 1'b1 && last_ack === 1'b0 && mc_req !== 1'b1) fail("mc_ack rose without a request");
        if (mc_ack === 1'b0 && last_ack === 1'b1 && mc_req !== 1'b0) fail("mc_ack fell while mc_req was high");
        if (mc_ack !== 1'b0 && mc_ack !== 1'b1) fail("mc_ack unknown");
        if (mc_rdata !== last_rdata && !(mc_ack === 1'b1 && last_ack === 1'b0)) fail($sformatf("mc_rdata changed between acknowledges at mc edge %0d", mc_cyc));
        if (mc_ack === 1'b1 && last_ack === 1'b0 && (in_reset || cyc < release_edge)) fail("mc_ack rose while the core was in reset");
      end
      last_ack = mc_ack;
      last_rdata = mc_rdata;
    end
  end

  // WRITE DATA AND CREDIT DRIVERS
  logic [255:0] beat_at [2][longint];
  longint last_beat [2] = '{0, 0};
  int credit_every [2] = '{0, 0};
  int credit_extra [2] = '{0, 0};

  function automatic logic [255:0] random_data();
    logic [255:0] value;
    for (int i = 0; i < 8; i++) begin
      value[32 * i +: 32] = $urandom();
    end
    return value;
  endfunction

  always @(negedge clk) begin
    for (int p = 0; p < 2; p++) begin
      if (beat_at[p].exists(cyc)) begin
        wdata_valid[p] = 1'b1;
        wdata[p] = beat_at[p][cyc];
        beat_at[p].delete(cyc);
      end else begin
        wdata_valid[p] = 1'b0;
        if (junk) wdata[p] = random_data();
      end
      if (credit_extra[p] > 0) begin
        pulse[p] = 1'b1;
        credit_extra[p]--;
      end else begin
        pulse[p] = (credit_every[p] > 0 && (cyc % credit_every[p]) == 0);
      end
    end
  end

  // CHANNEL STIMULUS; every task starts and ends just after a falling clk edge
  task automatic idle(int cycles);
    repeat (cycles) @(negedge clk);
  endtask

  // The host spaces its column commands by the rules in force, so none waits for them.
  bit pace_host = 1;
  bit keep_reads = 1;
  longint sent_col [2] = '{-1000, -1000};
  longint sent_rd [2] = '{-1000, -1000};
  longint sent_wr [2] = '{-1000, -1000};
  int write_latency [2] = '{0, 0};
  logic [255:0] write_data [2];

  task automatic cmd(int p, logic [2:0] op, int bank = 0, int row = 0, int col = 0);
    // after a swap the first AB-PIM WR waits until older staged reads have left
    if (pace_host && keep_reads && op == OP_WR && model.ch[p].mode == MODE_ABPIM) begin
      while (model.fill_read_waiting(p)) @(negedge clk);
    end
    if (pace_host && (op == OP_RD || op == OP_WR)) begin
      while (cyc < sent_col[p] + model.timing[T_CCD] ||
             op == OP_WR && cyc < sent_rd[p] + model.timing[T_RTW] ||
             op == OP_RD && cyc < sent_wr[p] + model.timing[T_WTR]) begin
        @(negedge clk);
      end
      sent_col[p] = cyc;
      if (op == OP_RD) sent_rd[p] = cyc;
      else sent_wr[p] = cyc;
    end
    if (op == OP_WR && write_latency[p] > 0) begin
      longint at;
      at = cyc + write_latency[p];
      if (at <= last_beat[p]) at = last_beat[p] + 1;
      beat_at[p][at] = write_data[p];
      last_beat[p] = at;
      write_latency[p] = 0;
    end
    cmd_valid[p] = 1'b1;
    cmd_op[p] = op;
    cmd_bank[p] = 4'(bank);
    cmd_row[p] = 14'(row);
    cmd_col[p] = 5'(col);
    @(negedge clk);
    cmd_valid[p] = 1'b0;
    if (junk) begin
      cmd_op[p] = 3'($urandom());
      cmd_bank[p] = 4'($urandom());
      cmd_row[p] = 14'($urandom());
      cmd_col[p] = 5'($urandom());
    end
  endtask

  // A WR and its data, wl cycles later and after every earlier beat.
  task automatic wr(int p, int bank, int col, int wl, logic [255:0] data = random_data());
    write_latency[p] = wl;
    write_data[p] = data;
    cmd(p, OP_WR, bank, 0, col);
  endtask

  task automatic rd(int p, int bank, int col);
    cmd(p, OP_RD, bank, 0, col);
  endtask

  task automatic mrw(int p, int mode, bit restart = 0, bit swap = 0);
    cmd(p, OP_MRW, 15, int'({6'($urandom()), 4'($urandom()), swap, restart, 2'(mode)}));
  endtask

  // Waits until nothing of the pseudo-channel is left in flight.
  task automatic drain(int p, int extra = 4);
    int guard;
    guard = 0;
    while (!model.quiet(p) || tsv_own[p] === 1'b1 && model.ch[p].mode == MODE_SB) begin
      @(negedge clk);
      guard++;
      if (guard > 5000) fail($sformatf("PC%0d does not drain", p));
    end
    idle(extra);
  endtask

  // All-bank activate and the host's wait before the first column command.
  task automatic open_row(int p, int row, int wait_cycles = -1);
    cmd(p, OP_ACT, $urandom_range(0, 15), row);
    if (wait_cycles < 0) begin
      wait_cycles = model.timing[T_RCD] + 3 * model.timing[T_FAW] + 2;
    end
    idle(wait_cycles);
  endtask

  // REGISTER PORT
  // One process performs every access, so the access code exists once.
  bit port_busy = 0;
  bit post_we [$];
  logic [11:0] post_address [$];
  logic [31:0] post_data [$];
  bit post_check [$];
  int posted = 0;
  int served = 0;
  event port_done;
  logic [31:0] read_value [int];
  bit model_later = 0;              // the next write reaches the model from its caller
  longint last_accept = 0;          // clk edges counted at the mc_clk edge that took the last access
  longint last_land_first = 0;      // edges at which it can have been performed
  longint last_land_last = 0;

  // Every access lands a fixed number of clk edges after the mc_clk edge that
  // takes it, since both clocks keep their phase within a run. Without that
  // number, or across a core reset, any edge up to the acknowledge is taken.
  task automatic landing(longint accept, output longint first, output longint last);
    if (model.land_offset >= 0 && reset_edge < accept && release_edge < accept && !in_reset) begin
      first = accept + model.land_offset;
      last = first;
    end else begin
      first = accept + 1;
      last = cyc;
    end
  endtask

  task automatic reg_post(bit we, logic [11:0] address, logic [31:0] data, bit check, output logic [31:0] value);
  int ticket;
    ticket = posted;
    posted++;
    post_we.push_back(we);
    post_address.push_back(address);
    post_data.push_back(data);
    post_check.push_back(check);
    // A wait on the ticket itself would give every call site its own trigger,
    // which the simulator evaluates at every step; the event is shared.
    while (served <= ticket) @(port_done);
    value = read_value[ticket];
    read_value.delete(ticket);
    @(negedge clk);
  endtask

  task automatic reg_write(logic [11:0] address, logic [31:0] data);
  logic [31:0] value;
    reg_post(1'b1, address, data, 1'b0, value);
  endtask

  task automatic reg_check(logic [11:0] address);
  logic [31:0] value;
    reg_post(1'b0, address, '0, 1'b1, value);
  endtask

  task automatic reg_read(logic [11:0] address, output logic [31:0] value);
  reg_post(1'b0, address, '0, 1'b0, value);
  endtask

  initial begin
    bit we;
    bit check;
    logic [11:0] address;
    logic [31:0] data;
    logic [31:0] value;
    logic [31:0] expected;
    bit good;
    bit later;
    int guard;
    longint land_first;
    longint land_last;
    forever begin
      wait (post_we.size() > 0 && !port_busy);
      we = post_we.pop_front();
      address = post_address.pop_front();
      data = post_data.pop_front();
      check = post_check.pop_front();
      later = model_later;
      model_later = 0;
      port_busy = 1;
      @(negedge mc_clk);
      mc_we = we;
      mc_addr = address;
      mc_wdata = data;
      mc_req = 1'b1;
      guard = 0;
      do begin
        @(posedge mc_clk);
        if (guard == 0) last_accept = cyc;
        guard++;
        if (guard > 200) fail($sformatf("register access to %h not acknowledged", address));
      end while (mc_ack !== 1'b1);
      value = mc_rdata;
      landing(last_accept, land_first, land_last);
      last_land_first = land_first;
      last_land_last = land_last;
      if (we) begin
        if (value !== '0) fail($sformatf("write to %h returned mc_rdata %h", address, value));
        if (!later) model.reg_write(address, data);
        if (address == REG_PEAK) model.peak_write(data, land_first, land_last, 0);
      end
      if (check) begin
        expected = model.reg_read(address);
        if (address == REG_STATUS) begin
          good = (value[7:0] === expected[7:0]) && (value[31:24] === 8'h00);
          for (int p = 0; p < 2; p++) begin
            bit found;
            found = 0;
            // the read is performed within the last 32 edges before the acknowledge is seen
            for (int i = 0; i < 32; i++) begin
              if (value[8 + 8 * p +: 8] === 8'(credit_hist[p][(cyc - i) % 64])) found = 1;
            end
            good &= found;
          end
          if (!good) fail($sformatf("STATUS read %h, expected %h (credit counts recently %0d and %0d)", value, expected,
                                    model.credit_now(0), model.credit_now(1)));
        end else if (address == REG_PEAK) begin
          int low [2];
          int high [2];
          good = (value[31:13] === '0) && (value[7:5] === '0);
          for (int p = 0; p < 2; p++) begin
            model.peak_expected(p, land_first, land_last, low[p], high[p]);
            good &= (int'(value[8 * p +: 5]) >= low[p]) && (int'(value[8 * p +: 5]) <= high[p]);
          end
          if (!good) fail($sformatf("PEAK read %h at edge %0d to %0d, expected PC0 %0d to %0d and PC1 %0d to %0d", value,
                                    land_first, land_last, low[0], high[0], low[1], high[1]));
        end else if ((value & ~model.reg_free(address)) !== (expected & ~model.reg_free(address))) begin
          fail($sformatf("register %h read %h, expected %h (bits %h free)", address, value, expected, model.reg_free(address)));
        end
      end
      read_value[served] = value;
      @(negedge mc_clk);
      // the controller may keep mc_req high for a while after it sees mc_ack
      if (junk && $urandom_range(0, 3) == 0) begin
        repeat ($urandom_range(1, 6)) @(negedge mc_clk);
      end
      mc_req = 1'b0;
      if (junk) begin
        mc_we = 1'($urandom());
        mc_addr = 12'($urandom());
        mc_wdata = $urandom();
      end
      guard = 0;
      do begin
        @(posedge mc_clk);
        guard++;
        if (guard > 200) fail($sformatf("mc_ack stays high after access to %h", address));
      end while (mc_ack !== 1'b0);
      port_busy = 0;
      served++;
      -> port_done;
    end
  end

  // MICROKERNEL
  function automatic logic [63:0] word(logic [3:0] op, int source = 0, int index = 0, int target = 0, int count = 0);
    return {8'h00, 8'(count), 8'(target), 3'b000, 3'(index), 2'(source), op, 28'($urandom())};
  endfunction

  task automatic kernel_word(int p, int w, logic [63:0] value);
    reg_write(12'h800 + 12'(p * 12'h200) + 12'(2 * w), value[31:0]);
    reg_write(12'h800 + 12'(p * 12'h200) + 12'(2 * w + 1), value[63:32]);
  endtask

  task automatic load_kernel(int p, logic [63:0] words [$], bit done = 1);
    foreach (words[w]) begin
      kernel_word(p, w, words[w]);
    end
    if (done) reg_write(REG_KERNEL_DONE, 32'(1 << p));
  endtask

  // A general kernel: staged and scalar operands, a nested loop and a long loop back to 0.
  function automatic void main_kernel(ref logic [63:0] words [$], input int inner, input int scalar_index);
    words.delete();
    words.push_back(word(INSTR_MOV, SRC_STAGED));
    words.push_back(word(INSTR_MAC, SRC_STAGED));
    words.push_back(word(INSTR_MUL, SRC_SCALAR, scalar_index));
    words.push_back(word(INSTR_ADD, SRC_NONE));
    words.push_back(word(INSTR_JUMP, 0, 0, 1, inner));
    words.push_back(word(INSTR_MAD, SRC_SCALAR, (scalar_index + 3) % 8));
    words.push_back(word(INSTR_FILL, 3));
    words.push_back(word(INSTR_JUMP, 0, 0, 0, 255));
    // reached only without the loop table, after a core reset
    for (int w = 8; w < 20; w++) words.push_back(word(4'(3 + w % 6), w % 3, w % 8));
    words.push_back(word(INSTR_EXIT, SRC_NONE));
  endfunction

  // RESET
  task automatic core_reset(int cycles = 6);
    @(negedge clk);
    rst_n = 1'b0;
    idle(cycles);
    rst_n = 1'b1;
    idle(4);
  endtask

  task automatic start();
    for (int p = 0; p < 2; p++) begin
      cmd_valid[p] = 1'b0;
      cmd_op[p] = '0;
      cmd_bank[p] = '0;
      cmd_row[p] = '0;
      cmd_col[p] = '0;
      pulse[p] = 1'b0;
    end
    // both resets fall just after time 0, so their synchronizers see an edge
    #(0.1);
    rst_n = 1'b0;
    mc_rst_n = 1'b0;
    #(30.0);
    @(negedge mc_clk);
    mc_rst_n = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    repeat (4) @(negedge mc_clk);
    idle(4);
  endtask

  task automatic check_clean();
    reg_check(REG_ERROR);
    reg_check(REG_STATUS);
    reg_check(REG_PEAK);
  endtask

  // TESTS
  bit stop_traffic = 0;
  int reset_timing [TIMING_PARAMS] = '{14, 34, 14, 16, 6, 16, 1, 4, 6, 208};
  longint window_first [2];
  longint window_last [2];

  // Random column commands of the contract: at most six in a row, paced by the timing in force.
  task automatic column_burst(int p, int count, int write_share, int gap_max = 0);
    for (int i = 0; i < count && !stop_traffic; i++) begin
      if ($urandom_range(0, 99) < write_share) begin
        wr(p, $urandom_range(0, 15), $urandom_range(0, 31), $urandom_range(1, LATE_MAX));
      end else begin
        rd(p, $urandom_range(0, 15), $urandom_range(0, 31));
      end
      if (gap_max > 0) idle($urandom_range(0, gap_max));
    end
  endtask

  function automatic int pace();
    int worst;
    worst = model.timing[T_CCD];
    if (model.timing[T_RTW] > worst) worst = model.timing[T_RTW];
    if (model.timing[T_WTR] > worst) worst = model.timing[T_WTR];
    return (worst < 1) ? 1 : worst;
  endfunction

  // Entry from SB with nothing in flight: own is low until edge 2 after the
  // write and high from then on (C3).
  task automatic enter(int p, int mode, bit restart = 0, bit swap = 0);
    mrw(p, mode, restart, swap);
    for (int e = 0; e < 3; e++) begin
      if (e > 0) @(negedge clk);
      if (tsv_own[p] !== (e == 2)) fail($sformatf("PC%0d own %b after edge %0d of an entering write", p, tsv_own[p], e));
    end
  endtask

  task automatic close_and_leave(int p);
    cmd(p, OP_PREA);
    mrw(p, MODE_SB);
    drain(p);
  endtask

  // Staging entries in pairs that differ in one address bit.
  function automatic void entry_pairs(ref int entries [$], input int count, input int start);
    int base;
    entries.delete();
    for (int j = 0; j < count / 2; j++) begin
      base = (start * 53 + j * 29) % 256;
      entries.push_back(base);
      entries.push_back(base ^ (1 << ((start + j) % 8)));
    end
  endfunction

  function automatic int entry_bank(int entry);
    return (entry >> 5) + 8 * (entry % 2);
  endfunction

  // 1. SUSTAINED AB-PIM WORK
  task automatic run_workload();
    logic [63:0] words [$];
    real rate [2];
    real lowest;
    int latency;
    logic [31:0] peak;
    junk = 0;
    credit_every = '{2, 2};
    for (int p = 0; p < 2; p++) begin
      main_kernel(words, 5 + p, 1 + p);
      load_kernel(p, words);
      for (int i = 0; i < SCALARS; i++) begin
        reg_write(REG_SCALAR_BASE + 12'(8 * p + i), 32'($urandom()));
      end
    end
    fork
      workload_flow(0);
      workload_flow(1);
    join
    check_clean();
    reg_read(REG_PEAK, peak);
    lowest = 1000.0;
    latency = 0;
    for (int p = 0; p < 2; p++) begin
      longint span;
      if (!model.ch[p].issued_at.exists(int'(window_first[p])) || !model.ch[p].issued_at.exists(int'(window_last[p]))) begin
        fail($sformatf("PC%0d window commands not seen on the TSV outputs", p));
      end
      span = model.ch[p].issued_at[int'(window_last[p])] - model.ch[p].issued_at[int'(window_first[p])] + 1;
      rate[p] = real'(window_last[p] - window_first[p] + 1) / real'(span);
      if (rate[p] < lowest) lowest = rate[p];
      if (model.ch[p].latency_max > latency) latency = model.ch[p].latency_max;
      if (model.ch[p].uncontended == 0) fail($sformatf("PC%0d had no uncontended micro-op", p));
      note($sformatf("PC%0d window of %0d micro-ops over %0d cycles, %0d uncontended micro-ops, peak occupancy %0d",
                     p, window_last[p] - window_first[p] + 1, span, model.ch[p].uncontended, peak[8 * p +: 5]));
    end
    note($sformatf("FIGURE uops_per_cycle %0.3f", lowest));
    note($sformatf("FIGURE uop_latency_cycles %0d", latency));
    note($sformatf("FIGURE peak_queue_occupancy %0d", (peak[4:0] > peak[12:8]) ? peak[4:0] : peak[12:8]));
    note($sformatf("ERROR register %h, OVERFLOW %0d %0d", model.reg_read(REG_ERROR), model.error[0][ERR_OVERFLOW], model.error[1][ERR_OVERFLOW]));
    if (model.reg_read(REG_ERROR) != 0) fail("error bits set under the host contract");
    if (lowest < 1.0) fail($sformatf("sustained rate %0.3f micro-ops per cycle", lowest));
    if (latency > 7) fail($sformatf("uncontended latency %0d cycles", latency));
  endtask

  task automatic workload_flow(int p);
    int entries [$];
    mrw(p, MODE_ABPIM, 1);
    idle(3);
    for (int row = 0; row < 4; row++) begin
      open_row(p, 100 + row + 50 * p);
      entry_pairs(entries, 32, row + 4 * p);
      for (int i = 0; i < 32; i++) begin
        wr(p, entry_bank(entries[i]), entries[i] % 32, 2 + i % 3);
      end
      idle(10);
      mrw(p, MODE_KEEP, 0, 1);
      if (row == 1) window_first[p] = model.ch[p].taken;
      for (int i = 0; i < 48; i++) begin
        rd(p, entry_bank(entries[(i * 5) % 32]), entries[(i * 5) % 32] % 32);
      end
      if (row == 1) window_last[p] = model.ch[p].taken - 1;
      cmd(p, OP_PREA);
      idle(24);
      if (row % 2 == 1) begin
        cmd(p, OP_REF);
        idle(model.timing[T_RFC] + 4);
      end
    end
    mrw(p, MODE_SB);
    drain(p);
  endtask

  // 2. SB TRAFFIC AT PEAK RATE
  task automatic sb_flow(int p, int cycles);
    bit open [16];
    int bank;
    int choice;
    for (int b = 0; b < 16; b++) open[b] = 0;
    for (int i = 0; i < cycles; i++) begin
      choice = $urandom_range(0, 99);
      bank = $urandom_range(0, 15);
      if (choice < 40) begin
        wr(p, bank, $urandom_range(0, 31), 3);
      end else if (choice < 80) begin
        rd(p, bank, $urandom_range(0, 31));
      end else if (choice < 88) begin
        cmd(p, open[bank] ? OP_PRE : OP_ACT, bank, $urandom_range(0, 16383));
        open[bank] = !open[bank];
      end else if (choice < 92) begin
        cmd(p, OP_PREA);
        for (int b = 0; b < 16; b++) open[b] = 0;
      end else if (choice < 95) begin
        cmd(p, OP_REF);
      end else if (choice < 98) begin
        cmd(p, OP_MRW, $urandom_range(0, 14), $urandom_range(0, 255));
      end else begin
        cmd(p, 3'd7, bank, $urandom_range(0, 16383), $urandom_range(0, 31));
      end
    end
    cmd(p, OP_PREA);
    idle(8);
  endtask

  task automatic run_sb_peak();
    junk = 0;
    fork
      sb_flow(0, 3000);
      sb_flow(1, 3000);
    join
    check_clean();
  endtask

  // 3. KERNEL LOADS
  task automatic run_kernel_load();
    logic [63:0] a [$];
    logic [63:0] b [$];
    logic [63:0] words [$];
    credit_every = '{2, 2};
    reg_write(REG_SCALAR_BASE + 0, 32'h0000_3c00);
    reg_write(REG_SCALAR_BASE + 1, 32'h0000_c123);
    reg_write(REG_SCALAR_BASE + 8 + 2, 32'h0000_7bff);

    // kernel A on PC0: loop, fall-through, a JUMP after a fall-through, EXIT
    a.push_back(word(INSTR_MOV, SRC_SCALAR, 0));
    a.push_back(word(INSTR_MAC, SRC_NONE));
    a.push_back(word(INSTR_ADD, SRC_SCALAR, 1));
    a.push_back(word(INSTR_MUL, SRC_NONE));
    a.push_back(word(INSTR_JUMP, 0, 0, 1, 2));
    a.push_back(word(INSTR_FILL, SRC_NONE));
    a.push_back(word(INSTR_MAD, SRC_SCALAR, 1));
    a.push_back(word(INSTR_JUMP, 0, 0, 5, 1));
    a.push_back(word(INSTR_JUMP, 0, 0, 0, 0));
    a.push_back(word(INSTR_EXIT, SRC_NONE));
    load_kernel(0, a);
    main_kernel(words, 3, 2);
    load_kernel(1, words);
    reg_check(REG_STATUS);

    // R1: loaded in SB mode, then AB-PIM entry
    fork
      kernel_flow(0, 30);
      kernel_flow(1, 30);
    join
    reg_check(REG_STATUS);

    // R7: kernel B over kernel A, with words where A had its JUMPs
    b.push_back(word(INSTR_MOV, SRC_SCALAR, 0));
    b.push_back(word(INSTR_ADD, SRC_NONE));
    b.push_back(word(INSTR_MAC, SRC_SCALAR, 1));
    b.push_back(word(INSTR_JUMP, 0, 0, 1, 2));
    b.push_back(word(INSTR_MAC, SRC_NONE));
    b.push_back(word(INSTR_MUL, SRC_SCALAR, 0));
    b.push_back(word(INSTR_FILL, SRC_NONE));
    b.push_back(word(INSTR_MAD, SRC_NONE));
    b.push_back(word(INSTR_ADD, SRC_NONE));
    b.push_back(word(INSTR_JUMP, 0, 0, 5, 1));
    b.push_back(word(INSTR_JUMP, 0, 0, 0, 3));
    b.push_back(word(INSTR_JUMP, 0, 0, 0, 255));
    b.push_back(word(INSTR_EXIT, SRC_NONE));
    kernel_word(0, 0, b[0]);
    reg_check(REG_STATUS);
    for (int w = 1; w < b.size(); w++) kernel_word(0, w, b[w]);
    kernel_word(0, 9, word(INSTR_JUMP, 0, 0, 4, 2));
    kernel_word(0, 10, word(INSTR_ADD, SRC_SCALAR, 1));
    reg_write(REG_KERNEL_DONE, 32'h1);
    reg_check(REG_STATUS);
    fork
      kernel_flow(0, 40);
      kernel_flow(1, 12);
    join

    // R7: core reset alone after a load, then AB-PIM entry without a kernel
    core_reset();
    check_clean();
    for (int i = 0; i < TIMING_PARAMS; i++) reg_write(REG_TIMING_BASE + 12'(i), (i == T_RFC) ? 3 : 1);
    fork
      short_flow(0);
      short_flow(1);
    join
    for (int i = 0; i < TIMING_PARAMS; i++) reg_write(REG_TIMING_BASE + 12'(i), 32'(reset_timing[i]));
    fork
      kernel_flow(0, 10);
      kernel_flow(1, 10);
    join
    reg_check(REG_ERROR);
    reg_write(REG_ERROR, 32'h0000_0808);
    reg_check(REG_ERROR);

    // KERNEL_DONE alone finds no open load and is ignored
    reg_write(REG_KERNEL_DONE, 32'h3);
    reg_check(REG_STATUS);
    fork
      kernel_flow(0, 6);
      kernel_flow(1, 6);
    join
    reg_check(REG_ERROR);
    reg_write(REG_ERROR, 32'h0000_0808);

    // word 0 opens a load over the kept memory, with the loop table empty
    for (int p = 0; p < 2; p++) kernel_word(p, 0, model.ch[p].kernel[0]);
    reg_write(REG_KERNEL_DONE, 32'h3);
    reg_check(REG_STATUS);
    fork
      kernel_flow(0, 16);
      kernel_flow(1, 16);
    join
    check_clean();

    // half-written kernels and KERNEL_DONE without an open load
    run_kernel_valid();

    // KERNEL_DONE next to the decode edge of an entry
    run_kernel_done_edge();
  endtask

  task automatic kernel_flow(int p, int count);
    mrw(p, MODE_ABPIM, 1);
    cmd(p, OP_PRE, p);
    idle(2);
    open_row(p, 20 + p);
    for (int i = 0; i < count; i++) begin
      if (i % 5 == 4) wr(p, i % 8, i % 32, 2);
      else rd(p, i % 8, (3 * i) % 32);
    end
    close_and_leave(p);
  endtask

  // 4. MODE SWITCHES
  task automatic run_mode_switch();
    logic [63:0] words [$];
    credit_every = '{2, 2};
    words.push_back(word(INSTR_MOV, SRC_SCALAR, 1));
    words.push_back(word(INSTR_ADD, SRC_NONE));
    words.push_back(word(INSTR_MAC, SRC_STAGED));
    words.push_back(word(INSTR_EXIT, SRC_NONE));
    words.push_back(word(INSTR_MUL, SRC_SCALAR, 1));
    load_kernel(0, words);
    load_kernel(1, words);
    reg_write(REG_SCALAR_BASE + 1, 32'h0000_4400);
    reg_write(REG_SCALAR_BASE + 9, 32'h0000_b800);
    fork
      switch_flow(0);
      switch_flow(1);
    join
    check_clean();
    reg_write(REG_ERROR, 32'hffff);
    fork
      model_cases_flow(0);
      model_cases_flow(1);
    join
    check_clean();

    // R3: credits arrive in SB mode
    credit_every = '{0, 0};
    idle(20);
    reg_check(REG_STATUS);
    reg_write(REG_CREDIT_LIMIT, 32'd80);
    credit_extra = '{10, 5};
    idle(30);
    reg_check(REG_STATUS);
    reg_write(REG_CREDIT_LIMIT, 32'd20);
    credit_extra = '{30, 30};
    idle(60);
    reg_check(REG_STATUS);
    reg_check(REG_CREDIT_LIMIT);

    // counts above 127, used by activates
    reg_write(REG_CREDIT_LIMIT, 32'd255);
    credit_every = '{1, 1};
    idle(300);
    credit_every = '{0, 0};
    idle(10);
    reg_check(REG_STATUS);
    fork
      credit_flow(0);
      credit_flow(1);
    join
    reg_check(REG_STATUS);
    reg_write(REG_CREDIT_LIMIT, 32'd64);
    reg_check(REG_STATUS);

    // WR, leaving write and late data back to back
    run_exit_cases();

    // commands queued ahead of an entry
    run_closed_marking();

    // changes between AB and AB-PIM with commands queued
    run_mode_change();
  endtask

  task automatic credit_flow(int p);
    mrw(p, MODE_AB);
    idle(2);
    cmd(p, OP_ACT, 0, 5);
    idle(model.timing[T_RCD] + 3 * model.timing[T_FAW] + 2);
    close_and_leave(p);
  endtask

  task automatic switch_flow(int p);
    // AB and AB-PIM in both orders with commands in flight
    mrw(p, p ? MODE_ABPIM : MODE_AB, p);
    idle(2);
    open_row(p, 7);
    for (int i = 0; i < 3; i++) rd(p, i, i);
    for (int i = 0; i < 3; i++) wr(p, i, 8 + i, i + 1);
    mrw(p, p ? MODE_AB : MODE_ABPIM, 1);
    for (int i = 0; i < 4; i++) rd(p, i + 4, i + 4);
    wr(p, 5, 5, 2);
    wr(p, 6, 6, 3);
    mrw(p, p ? MODE_ABPIM : MODE_AB, 0, 1);
    rd(p, 1, 1);
    rd(p, 2, 2);
    wr(p, 3, 3, 1);
    idle(30);

    // ignored commands, and a restart with the mode kept
    cmd(p, OP_MRW, 3, 8'h02);
    cmd(p, 3'd7, 1, 1, 1);
    mrw(p, MODE_KEEP, 1);
    rd(p, 4, 9);
    idle(20);

    // R3: leave with the queue part full and write data still to come
    wr(p, 1, 17, 5);
    wr(p, 2, 18, 6);
    rd(p, 3, 19);
    cmd(p, OP_PREA);
    mrw(p, MODE_SB);
    drain(p);

    // every bank of the open-bank map set and cleared on its own
    for (int b = 0; b < 16; b++) begin
      cmd(p, OP_ACT, b, b);
      cmd(p, OP_PRE, (b + 1 + p) % 16);
      mrw(p, MODE_AB);
      cmd(p, OP_PRE, b);
    end
    for (int b = 0; b < 16; b++) cmd(p, OP_ACT, b, b);
    for (int b = 0; b < 15; b++) cmd(p, OP_PRE, b);
    mrw(p, MODE_ABPIM);
    cmd(p, OP_PRE, 15);
    mrw(p, MODE_AB);
    idle(2);
    close_and_leave(p);

    // SB traffic, its write data ignored, then AB entry
    cmd(p, OP_ACT, 3, 77);
    idle(3);
    wr(p, 3, 4, 2);
    rd(p, 3, 5);
    idle(6);
    cmd(p, OP_PRE, 3);
    idle(4);
    mrw(p, MODE_AB);
    idle(2);
    open_row(p, 8);
    wr(p, 2, 2, 1);
    wr(p, 2, 3, 4);
    idle(12);
    close_and_leave(p);

    // R2: EXIT, leave to SB, enter again with restart
    mrw(p, MODE_ABPIM, 1);
    idle(2);
    open_row(p, 9);
    for (int i = 0; i < 6; i++) rd(p, i, i);
    close_and_leave(p);
    mrw(p, MODE_ABPIM, 1);
    idle(2);
    open_row(p, 10);
    for (int i = 0; i < 5; i++) rd(p, i, 2 * i);
    cmd(p, OP_PREA);
    mrw(p, MODE_AB);
    rd(p, 0, 0);
    idle(20);
    mrw(p, MODE_SB);
    drain(p);
  endtask

  // Cases from the counterexamples of the protocol models
  task automatic model_cases_flow(int p);
    logic [255:0] data;
    int first_index;

    // C1: WR data after the leaving write in AB, where the WR waits for it;
    // the banks stay open
    enter(p, MODE_AB);
    open_row(p, 90);
    wr(p, 4, 21, LATE_MAX);
    mrw(p, MODE_SB);
    drain(p);
    if (model.ch[p].waits.size() != 0) fail($sformatf("PC%0d AB WR data still expected after own fell", p));

    // C2: banks opened by the block, closed by PREA in SB, entry, ACT; twice,
    // the second time with the ACT still queued at the leaving write
    for (int round = 0; round < 2; round++) begin
      idle(model.timing[T_RAS] + 3 * model.timing[T_FAW]);
      cmd(p, OP_PREA);
      idle(model.timing[T_RP] + 2);
      enter(p, round ? MODE_ABPIM : MODE_AB, round);
      if (round == 0) begin
        cmd(p, OP_ACT, 2, 91);
        mrw(p, MODE_SB);
        drain(p);
      end
    end
    open_row(p, 92);
    if (model.error[p][ERR_PROTOCOL]) fail($sformatf("PC%0d PROTOCOL after re-entry", p));

    // C1 in AB-PIM: own falls before the data, which is still staged
    data = random_data();
    wr(p, 5, 21, 9, data);
    mrw(p, MODE_SB);
    while (tsv_own[p] !== 1'b0) @(negedge clk);
    if (model.ch[p].waits.size() != 1) fail($sformatf("PC%0d own fell with %0d WRs waiting for data, expected 1", p, model.ch[p].waits.size()));
    drain(p, 12);
    idle(model.timing[T_RAS] + 3 * model.timing[T_FAW]);
    cmd(p, OP_PREA);
    idle(model.timing[T_RP] + 2);
    enter(p, MODE_ABPIM, 1, 1);
    open_row(p, 93);

    // C1 read-back: the third step reads entry {5, 21} of the drained half
    rd(p, 0, 0);
    rd(p, 1, 1);
    rd(p, 5, 21);
    idle(20);
    if (model.ch[p].history[(1 - model.ch[p].fill) * 256 + 5 * 32 + 21][$].data !== data) begin
      fail($sformatf("PC%0d bench: the read-back entry does not hold the late data", p));
    end

    // C4: other MRWs in AB-PIM and AB take no queue slot, with 15 entries queued
    for (int round = 0; round < 2; round++) begin
      cmd(p, OP_PREA);
      idle(model.timing[T_RP] + 2);
      if (round == 1) mrw(p, MODE_AB);
      first_index = model.ch[p].taken;
      cmd(p, OP_ACT, 0, 94 + round);
      for (int i = 0; i < QUEUE_DEPTH - 2; i++) rd(p, i % 16, i);
      for (int r = 0; r < 15; r++) cmd(p, OP_MRW, r, $urandom_range(0, 255));
      rd(p, 6, 30);
      idle(100);
      if (model.error[p][ERR_OVERFLOW] || model.ch[p].taken != first_index + QUEUE_DEPTH) begin
        fail($sformatf("PC%0d bench: C4 fill did not reach %0d entries", p, QUEUE_DEPTH));
      end
    end
    close_and_leave(p);
  endtask

  // 5. STAGING SWAPS
  task automatic run_staging_swap();
    logic [63:0] words [$];
    credit_every = '{2, 2};
    words.push_back(word(INSTR_MAC, SRC_STAGED));
    words.push_back(word(INSTR_MUL, SRC_SCALAR, 2));
    words.push_back(word(INSTR_FILL, SRC_STAGED));
    words.push_back(word(INSTR_MOV, SRC_STAGED));
    words.push_back(word(INSTR_JUMP, 0, 0, 0, 250));
    load_kernel(0, words);
    load_kernel(1, words);
    for (int p = 0; p < 2; p++) begin
      reg_write(REG_SCALAR_BASE + 12'(8 * p + 2), 32'($urandom()));
    end
    fork
      swap_flow(0);
      swap_flow(1);
    join
    check_clean();

    // I1: a staged read, then WRs that each step a word without an operand
    begin
      logic [63:0] held [$];
      held.push_back(word(INSTR_MAC, SRC_STAGED));
      held.push_back(word(INSTR_ADD, SRC_NONE));
      held.push_back(word(INSTR_JUMP, 0, 0, 1, 200));
      load_kernel(0, held);
      load_kernel(1, held);
    end
    keep_reads = 0;
    fork
      held_read_flow(0);
      held_read_flow(1);
    join
    keep_reads = 1;
    check_clean();
    load_kernel(0, words);
    load_kernel(1, words);

    for (int i = 0; i < TIMING_PARAMS; i++) reg_write(REG_TIMING_BASE + 12'(i), (i == T_RFC) ? 3 : 1);
    pace_host = 0;
    fork
      interleave_flow(0);
      interleave_flow(1);
    join
    pace_host = 1;
    check_clean();

    // WRs that overtake a queued staged read
    run_overwrite_cases();

    // beats through the write buffer, read back
    run_buffer_readback();

    // contract streams that no staging write may hold
    run_write_buffer();
  endtask

  // A staged read held behind the activates while swaps and WRs into its
  // half follow, with data late; it leaves when tRCD allows.
  task automatic held_read_flow(int p);
    int read_index;
    mrw(p, MODE_ABPIM, 1);
    idle(2);
    open_row(p, 70 + p);
    for (int i = 0; i < 4; i++) wr(p, 3, 9 + i, 2);
    idle(20);
    cmd(p, OP_PREA);
    idle(model.timing[T_RP] + 4);
    mrw(p, MODE_KEEP, 1, 1);
    cmd(p, OP_ACT, 0, 72 + p);
    read_index = model.ch[p].taken;
    rd(p, 3, 9);
    idle(8);
    for (int i = 0; i < 24; i++) begin
      if (i % 6 == 0 || i % 6 == 4) mrw(p, MODE_KEEP, 0, 1);
      if (i == 1) wr(p, 3, 9, LATE_MAX);
      else wr(p, 8 + i % 8, i, LATE_MAX - i % 5);
      idle(4);
    end
    idle(40);
    if (!model.ch[p].issued_at.exists(read_index)) begin
      fail($sformatf("PC%0d held staged read not seen", p));
    end else if (model.ch[p].issued_at[read_index] != model.ch[p].allowed_at[read_index] || model.error[p][ERR_OVERFLOW]) begin
      fail($sformatf("PC%0d held staged read at edge %0d, allowed from %0d, OVERFLOW %0d", p,
                     model.ch[p].issued_at[read_index], model.ch[p].allowed_at[read_index], model.error[p][ERR_OVERFLOW]));
    end
    note($sformatf("PC%0d held staged read %0d cycles after the ACT, %0d after it was allowed", p,
                   model.ch[p].issued_at[read_index] - model.ch[p].last_act[0],
                   model.ch[p].issued_at[read_index] - model.ch[p].allowed_at[read_index]));
    close_and_leave(p);
  endtask

  // WRs with late data and staged reads back to back, the host not pacing
  task automatic interleave_flow(int p);
    int entries [$];
    mrw(p, MODE_ABPIM, 1);
    idle(2);
    open_row(p, 60 + p);
    entry_pairs(entries, 8, 5 + p);
    foreach (entries[i]) wr(p, entry_bank(entries[i]), entries[i] % 32, 1);
    idle(10);
    for (int burst = 0; burst < 24; burst++) begin
      for (int i = 0; i < 5; i++) begin
        if ($urandom_range(0, 1)) wr(p, entry_bank(entries[(burst + i) % 8]), entries[(burst + i) % 8] % 32, $urandom_range(1, LATE_MAX));
        else rd(p, entry_bank(entries[(burst + 2 * i) % 8]), entries[(burst + 2 * i) % 8] % 32);
      end
      if (burst % 6 == 5) mrw(p, MODE_KEEP, 0, 1);
      idle(14);
    end
    close_and_leave(p);
  endtask

  task automatic swap_flow(int p);
    int wl;
    int entries [$];
    mrw(p, MODE_ABPIM, 1);
    idle(2);
    open_row(p, 30 + p);
    for (int round = 0; round < 6; round++) begin
      wl = 1 + (5 * round + 7 * p) % LATE_MAX;
      entry_pairs(entries, 6, 3 * round + p);
      for (int i = 0; i < 6; i++) wr(p, entry_bank(entries[i]), entries[i] % 32, wl);
      mrw(p, MODE_KEEP, 0, 1);
      for (int i = 0; i < 6; i++) begin
        rd(p, entry_bank(entries[5 - i]), entries[5 - i] % 32);
        if (i == 2) wr(p, entry_bank(entries[0]), entries[0] % 32, 1);
      end
      if (round == 3) begin
        // a staged read, a swap and a write to its entry after the gap
        rd(p, entry_bank(entries[1]), entries[1] % 32);
        mrw(p, MODE_KEEP, 0, 1);
        idle(8);
        wr(p, entry_bank(entries[1]), entries[1] % 32, 1);
      end
      idle(20 + 2 * round);
      if (round == 2) begin
        drain(p);
        reg_write(REG_SCALAR_BASE + 12'(8 * p + 2), 32'($urandom()));
      end
    end
    close_and_leave(p);
  endtask

  // 6. AB WRITES, ACTIVATE STAGGERING AND CREDITS
  task automatic run_ab_write();
    logic [63:0] words [$];
    words.push_back(word(INSTR_MAC, SRC_STAGED));
    words.push_back(word(INSTR_JUMP, 0, 0, 0, 255));
    load_kernel(0, words);
    load_kernel(1, words);
    credit_every = '{0, 1};
    fork
      ab_write_flow(0);
      ab_stagger_flow(1);
    join
    check_clean();

    // every rule at other values, with commands held behind them
    reg_write(REG_TIMING_BASE + T_RCD, 5);
    reg_write(REG_TIMING_BASE + T_RAS, 20);
    reg_write(REG_TIMING_BASE + T_RP, 6);
    reg_write(REG_TIMING_BASE + T_WR, 9);
    reg_write(REG_TIMING_BASE + T_RTP, 4);
    reg_write(REG_TIMING_BASE + T_FAW, 8);
    reg_write(REG_TIMING_BASE + T_CCD, 3);
    reg_write(REG_TIMING_BASE + T_RTW, 7);
    reg_write(REG_TIMING_BASE + T_WTR, 9);
    reg_write(REG_TIMING_BASE + T_RFC, 30);
    for (int i = 0; i < TIMING_PARAMS; i++) reg_check(REG_TIMING_BASE + 12'(i));
    credit_every = '{1, 1};
    fork
      rules_flow(0);
      rules_flow(1);
    join
    check_clean();

    // long timers, kept across SB mode
    reg_write(REG_TIMING_BASE + T_RCD, 70);
    reg_write(REG_TIMING_BASE + T_RAS, 200);
    reg_write(REG_TIMING_BASE + T_RP, 90);
    reg_write(REG_TIMING_BASE + T_WR, 100);
    reg_write(REG_TIMING_BASE + T_RTP, 80);
    reg_write(REG_TIMING_BASE + T_FAW, 66);
    reg_write(REG_TIMING_BASE + T_CCD, 65);
    reg_write(REG_TIMING_BASE + T_RTW, 100);
    reg_write(REG_TIMING_BASE + T_WTR, 130);
    reg_write(REG_TIMING_BASE + T_RFC, 255);
    fork
      long_flow(0);
      long_flow(1);
    join
    check_clean();

    // AB-PIM data in entries 240 to 255 across AB mode
    run_ring_stale();

    // dropped AB WRs take no ring slot
    run_ring_drop();

    // AB-PIM WRs right after a dropped AB WR
    run_write_after_drop();
  endtask

  task automatic long_flow(int p);
    mrw(p, MODE_AB);
    idle(2);
    open_row(p, 77);
    rd(p, 0, 1);
    wr(p, 0, 2, 3);
    rd(p, 0, 3);
    wr(p, 0, 4, 6);
    cmd(p, OP_PREA);
    idle(150);
    cmd(p, OP_REF);
    idle(20);
    mrw(p, MODE_SB);
    drain(p);
    idle(140 + 20 * p);
    mrw(p, MODE_AB);
    idle(2);
    open_row(p, 78);
    rd(p, 1, 1);
    cmd(p, OP_PREA);
    idle(20);
    cmd(p, OP_REF);
    idle(20);
    mrw(p, MODE_SB);
    drain(p);
    idle(300);
    mrw(p, MODE_AB);
    idle(2);
    open_row(p, 79);
    cmd(p, OP_PREA);
    idle(20);
    mrw(p, MODE_SB);
    drain(p);
  endtask

  task automatic ab_write_flow(int p);
    logic [31:0] peak;
    mrw(p, MODE_AB);
    idle(4);

    // R4 and R6: the activate waits for credits, WRs wait behind it
    cmd(p, OP_ACT, 0, 333);
    for (int i = 0; i < 5; i++) wr(p, i, i, i + 1);
    idle(10);
    credit_extra[p] = 4;
    idle(10);
    credit_every[p] = 3;
    idle(100);

    // R5: commands held behind the activates leave with their spacing
    cmd(p, OP_PREA);
    idle(40);
    cmd(p, OP_ACT, 0, 444);
    idle(11);
    rd(p, 0, 1);
    idle(4);
    wr(p, 0, 2, 2);
    idle(12);
    rd(p, 0, 3);
    idle(60);

    // the ring wraps
    for (int burst = 0; burst < 8; burst++) begin
      for (int i = 0; i < 5; i++) wr(p, i, burst * 4 + i, $urandom_range(1, LATE_MAX));
      rd(p, 1, burst);
      idle(12);
    end

    // I2: back-to-back WRs with data at the largest latency the contract allows
    for (int i = 0; i < 24; i++) wr(p, i % 16, i, LATE_MAX);
    idle(40);
    reg_read(REG_PEAK, peak);
    if (peak[8 * p +: 5] > QUEUE_DEPTH || model.error[p][ERR_OVERFLOW]) begin
      fail($sformatf("PC%0d AB WRs with data %0d cycles late: PEAK %0d, OVERFLOW %0d", p, LATE_MAX, peak[8 * p +: 5], model.error[p][ERR_OVERFLOW]));
    end
    note($sformatf("PC%0d AB WRs with data %0d cycles late: PEAK %0d", p, LATE_MAX, peak[8 * p +: 5]));

    // entries 240 to 255 of both halves as staged operands after the AB WRs
    mrw(p, MODE_ABPIM, 1);
    for (int half = 0; half < 2; half++) begin
      for (int col = 16; col < 32; col++) rd(p, 7 + 8 * (col % 2), col);
      mrw(p, MODE_KEEP, 0, 1);
      idle(10);
    end
    mrw(p, MODE_AB);
    cmd(p, OP_PREA);
    idle(30);
    cmd(p, OP_REF);
    idle(model.timing[T_RFC] + 4);
    mrw(p, MODE_SB);
    drain(p);
  endtask

  task automatic ab_stagger_flow(int p);
    mrw(p, MODE_AB);
    idle(100);
    for (int row = 0; row < 3; row++) begin
      cmd(p, OP_ACT, 0, 1000 + row);
      idle(20 + 10 * row);
      for (int i = 0; i < 4; i++) wr(p, i, i, 6 - i);
      idle(70);
      rd(p, 2, 2);
      cmd(p, OP_PRE, 4);
      cmd(p, OP_REF);
      idle(model.timing[T_RFC] + 20);
    end
    mrw(p, MODE_SB);
    drain(p);
  endtask

  task automatic rules_flow(int p);
    mrw(p, p ? MODE_ABPIM : MODE_AB, 0);
    idle(2);
    for (int row = 0; row < 3; row++) begin
      cmd(p, OP_ACT, 0, 2000 + row);
      idle(3 + row);
      rd(p, 1, 1);
      wr(p, 1, 2, 1);
      rd(p, 1, 3);
      idle(40);
      for (int burst = 0; burst < 4; burst++) begin
        column_burst(p, 4, 50);
        idle(4 * pace() + 8);
      end
      cmd(p, OP_PRE, 1);
      cmd(p, OP_REF);
      cmd(p, OP_PRE, 2);
      idle(model.timing[T_RFC] + 20);
    end
    mrw(p, MODE_SB);
    drain(p);
  endtask

  // 7. OVERFLOW
  task automatic run_overflow();
    logic [63:0] words [$];

    // first, while PEAK holds only this case
    run_row_cycle();
    credit_every = '{1, 1};
    main_kernel(words, 2, 3);
    load_kernel(0, words);
    reg_write(REG_SCALAR_BASE + 3, 32'h0000_1234);
    reg_write(REG_SCALAR_BASE + 6, 32'h0000_4321);
    idle(80);
    fork
      begin
        // R4: column commands right behind an AB activate
        mrw(0, MODE_ABPIM, 1);
        idle(4);
        cmd(0, OP_ACT, 0, 55);
        for (int i = 0; i < 24; i++) begin
          if (i % 3 == 1 && (i < 6 || i > 15)) wr(0, i % 8, i, 2);
          else rd(0, i % 8, i);
        end
        idle(120);
        mrw(0, MODE_KEEP, 0, 1);
        for (int i = 0; i < 12; i++) rd(0, i % 8, i);

        // dropped staged reads never wait in the queue, so a WR into their
        // half after the swap sets no STAGING
        wr(0, 3, 3, 2);
        close_and_leave(0);
      end
      begin
        // precharges held behind a refresh, then one command at the edge at
        // which the head leaves (dropped) and one an edge later (taken)
        longint refresh;
        mrw(1, MODE_AB);
        idle(4);
        refresh = cyc + 1;
        cmd(1, OP_REF);
        for (int i = 0; i < QUEUE_DEPTH + 3; i++) cmd(1, OP_PRE, i);
        while (cyc < refresh + model.timing[T_RFC]) @(negedge clk);
        cmd(1, OP_PRE, 0);
        cmd(1, OP_REF);
        idle(model.timing[T_RFC] + 20);
        mrw(1, MODE_SB);
        drain(1);
        if (model.ch[1].edge_drops != 1) fail($sformatf("PC1 %0d drops at the edge of a pop, expected 1", model.ch[1].edge_drops));
      end
    join
    check_clean();
    reg_write(REG_ERROR, 32'h0000_0101);
    check_clean();

    // precharges to banks marked closed
    run_closed_precharge();
  endtask

  // 8. CORE RESET ALONE
  task automatic run_core_reset();
    logic [63:0] words [$];
    credit_every = '{3, 3};
    for (int p = 0; p < 2; p++) begin
      main_kernel(words, 4, 5);
      load_kernel(p, words);
    end
    reg_write(REG_SCALAR_BASE + 5, 32'h0000_5555);
    reg_write(REG_TIMING_BASE + T_RTP, 7);
    reg_write(REG_CREDIT_LIMIT, 50);

    // a refused entry sets MODE_ENTRY
    cmd(1, OP_ACT, 2, 9);
    idle(2);
    mrw(1, MODE_AB);
    idle(2);
    cmd(1, OP_PRE, 2);
    idle(4);

    fork
      traffic_flow(0);
      traffic_flow(1);
      begin
        idle(260);
        @(negedge clk);
        rst_n = 1'b0;
        stop_traffic = 1;
        idle(3);
        fork
          reg_write(REG_SCALAR_BASE + 6, 32'h0000_beef);
        join_none
        idle(8);
        rst_n = 1'b1;
        @(negedge clk);
        // sampled at the second edge with rst_n high: ignored
        cmd(0, OP_MRW, 15, 8'h01);
        // sampled at the third: taken
        cmd(1, OP_MRW, 15, 8'h01);
        cmd(1, OP_PRE, 0);
        cmd(1, OP_ACT, 0, 4);
        idle(model.timing[T_RCD] + 3 * model.timing[T_FAW] + 2);
        rd(1, 0, 0);
        cmd(1, OP_PREA);
        idle(40);
      end
    join
    wait (served == posted);
    idle(4);
    stop_traffic = 0;
    reg_check(REG_STATUS);
    reg_check(REG_ERROR);
    reg_check(REG_PEAK);
    reg_check(REG_CREDIT_LIMIT);
    for (int i = 0; i < TIMING_PARAMS; i++) reg_check(REG_TIMING_BASE + 12'(i));
    for (int i = 0; i < 2 * SCALARS; i++) reg_check(REG_SCALAR_BASE + 12'(i));

    // short timings right after reset, half of them 0: nothing may still count from it
    for (int i = 0; i < TIMING_PARAMS; i++) reg_write(REG_TIMING_BASE + 12'(i), (i == T_RFC) ? 3 : i % 2);
    fork
      short_flow(0);
      short_flow(1);
    join
    for (int i = 0; i < TIMING_PARAMS; i++) reg_write(REG_TIMING_BASE + 12'(i), 32'(reset_timing[i]));

    // kernel memory kept, loop table and staging halves back to reset; the
    // reset closed the load, so KERNEL_DONE needs word 0 again
    reg_write(REG_KERNEL_DONE, 32'h3);
    reg_check(REG_STATUS);
    for (int p = 0; p < 2; p++) kernel_word(p, 0, model.ch[p].kernel[0]);
    reg_write(REG_KERNEL_DONE, 32'h3);
    reg_check(REG_STATUS);
    fork
      begin
        mrw(0, MODE_ABPIM, 1);
        idle(2);
        open_row(0, 3);
        for (int i = 0; i < 8; i++) wr(0, i, i, 2);
        idle(8);
        mrw(0, MODE_KEEP, 0, 1);
        for (int i = 0; i < 12; i++) rd(0, i % 8, i % 8);
        close_and_leave(0);
      end
      begin
        mrw(1, MODE_SB);
        drain(1);
      end
    join
    check_clean();

    // a PEAK clear against rst_n
    run_peak_core_reset();
  endtask

  task automatic short_flow(int p);
    if (model.ch[p].mode != MODE_SB) begin
      cmd(p, OP_PREA);
      mrw(p, MODE_SB);
      drain(p);
    end
    mrw(p, MODE_AB);
    cmd(p, OP_ACT, 0, 1);
    cmd(p, OP_PRE, 0);
    cmd(p, OP_ACT, 0, 1);
    rd(p, 0, 0);
    wr(p, 0, 1, 1);
    cmd(p, OP_PRE, 0);
    cmd(p, OP_ACT, 0, 2);
    cmd(p, OP_PRE, 0);
    cmd(p, OP_REF);
    cmd(p, OP_ACT, 0, 3);
    cmd(p, OP_PRE, 0);
    idle(12);
    mrw(p, MODE_SB);
    drain(p);
  endtask

  task automatic traffic_flow(int p);
    mrw(p, MODE_ABPIM, 1, 1);
    idle(2);
    open_row(p, 40 + p);
    while (!stop_traffic) begin
      column_burst(p, 6, 40);
      idle(6);
    end
  endtask

  // 9. REGISTER-PORT RESET ALONE
  task automatic run_mc_reset();
    logic [63:0] words [$];
    logic [31:0] value;
    int guard;
    credit_every = '{1, 1};
    for (int p = 0; p < 2; p++) begin
      main_kernel(words, 6, 7);
      load_kernel(p, words);
    end
    fork
      begin
        traffic_flow(0);
        close_and_leave(0);
      end
      begin
        traffic_flow(1);
        close_and_leave(1);
      end
      begin
        idle(150);
        // a read in progress when the reset comes
        wait (served == posted && !port_busy);
        port_busy = 1;
        @(negedge mc_clk);
        mc_we = 1'b0;
        mc_addr = REG_ID;
        mc_req = 1'b1;
        repeat (2) @(negedge mc_clk);
        mc_rst_n = 1'b0;
        mc_req = 1'b0;
        repeat (5) @(negedge mc_clk);
        mc_rst_n = 1'b1;
        @(negedge mc_clk);
        port_busy = 0;
        // raised before the third edge with mc_rst_n high
        reg_check(REG_ID);
        reg_check(REG_CREDIT_LIMIT);
        reg_write(REG_SCALAR_BASE + 4, 32'h0000_abcd);
        reg_check(REG_SCALAR_BASE + 4);
        idle(100);
        // a reset with the port idle
        @(negedge mc_clk);
        mc_rst_n = 1'b0;
        repeat (4) @(negedge mc_clk);
        mc_rst_n = 1'b1;
        repeat (3) @(negedge mc_clk);
        reg_check(REG_ID);
        stop_traffic = 1;
      end
    join
    check_clean();

    // a PEAK clear against mc_rst_n
    stop_traffic = 0;
    run_peak_mc_reset();
  endtask

  // 10. REGISTER PORT
  task automatic run_regport();
    logic [63:0] words [$];
    logic [11:0] unmapped [$];
    logic [31:0] value;
    reg_check(REG_ID);
    reg_check(REG_STATUS);
    reg_check(REG_ERROR);
    reg_check(REG_KERNEL_DONE);
    reg_check(REG_CREDIT_LIMIT);
    reg_check(REG_PEAK);
    for (int i = 0; i < TIMING_PARAMS; i++) reg_check(REG_TIMING_BASE + 12'(i));
    for (int i = 0; i < 2 * SCALARS; i++) reg_check(REG_SCALAR_BASE + 12'(i));

    // read-write fields, with bits beyond them
    reg_write(REG_CREDIT_LIMIT, 32'habcd_ef37);
    reg_check(REG_CREDIT_LIMIT);
    reg_write(REG_CREDIT_LIMIT, 32'd64);
    for (int i = 0; i < TIMING_PARAMS; i++) reg_write(REG_TIMING_BASE + 12'(i), $urandom());
    for (int i = 0; i < TIMING_PARAMS; i++) reg_check(REG_TIMING_BASE + 12'(i));
    for (int i = 0; i < 2 * SCALARS; i++) reg_write(REG_SCALAR_BASE + 12'(i), $urandom());
    for (int i = 0; i < 2 * SCALARS; i++) reg_check(REG_SCALAR_BASE + 12'(i));

    // read-only and unmapped addresses; a PEAK write clears both peaks
    reg_write(REG_ID, 32'h0);
    reg_write(REG_STATUS, 32'hffff_ffff);
    reg_write(REG_PEAK, 32'hffff_ffff);
    reg_write(REG_ERROR, 32'hffff_ffff);
    unmapped = '{12'h006, 12'h007, 12'h00f, 12'h01a, 12'h01f, 12'h030, 12'h0ff, 12'h400, 12'h7ff, 12'hc00, 12'hfff};
    foreach (unmapped[i]) begin
      reg_write(unmapped[i], $urandom());
      reg_check(unmapped[i]);
    end
    reg_check(REG_ID);
    reg_check(REG_STATUS);
    reg_check(REG_PEAK);
    reg_check(REG_CREDIT_LIMIT);
    for (int i = 0; i < TIMING_PARAMS; i++) reg_check(REG_TIMING_BASE + 12'(i));
    for (int i = 0; i < 2 * SCALARS; i++) reg_check(REG_SCALAR_BASE + 12'(i));
    reg_write(REG_TIMING_BASE + T_RCD, 14);
    reg_write(REG_TIMING_BASE + T_RAS, 34);
    reg_write(REG_TIMING_BASE + T_RP, 14);
    reg_write(REG_TIMING_BASE + T_WR, 16);
    reg_write(REG_TIMING_BASE + T_RTP, 6);
    reg_write(REG_TIMING_BASE + T_FAW, 16);
    reg_write(REG_TIMING_BASE + T_CCD, 1);
    reg_write(REG_TIMING_BASE + T_RTW, 4);
    reg_write(REG_TIMING_BASE + T_WTR, 6);
    reg_write(REG_TIMING_BASE + T_RFC, 40);

    // kernels reading every scalar, and a high half that reuses the held low half
    for (int p = 0; p < 2; p++) begin
      words.delete();
      for (int i = 0; i < SCALARS; i++) words.push_back(word(4'(3 + i % 6), SRC_SCALAR, i));
      words.push_back(word(INSTR_JUMP, 0, 0, 0, 200));
      load_kernel(p, words, 0);
      reg_check(12'h800 + 12'(p * 12'h200) + 12'd3);
    end
    kernel_word(0, 5, word(INSTR_MAC, SRC_SCALAR, 6));
    reg_write(12'h800 + 12'd13, 32'h0000_0012);
    reg_write(REG_KERNEL_DONE, 32'h3);
    reg_check(REG_KERNEL_DONE);
    reg_check(REG_STATUS);
    credit_every = '{1, 1};
    idle(80);
    fork
      kernel_flow(0, 24);
      kernel_flow(1, 24);
    join

    // errors raised while the clear is written: setting wins
    cmd(0, OP_ACT, 1, 5);
    fork
      for (int i = 0; i < 400; i++) mrw(0, MODE_AB);
      begin
        idle(60);
        reg_write(REG_ERROR, 32'h0000_0010);
      end
    join
    cmd(0, OP_PRE, 1);
    idle(8);
    reg_check(REG_ERROR);
    reg_write(REG_ERROR, 32'h0000_0010);
    check_clean();

    // PEAK writes
    run_peak_clear();
  endtask

  // 11. ERROR BITS
  task automatic run_errors();
    credit_every = '{1, 1};
    error_flow(0);
    error_flow(1);

    // every bit clears alone
    for (int bit_index = 0; bit_index < 16; bit_index++) begin
      reg_write(REG_ERROR, 32'(1 << bit_index));
      reg_check(REG_ERROR);
    end
    check_clean();

    // a WR refused with PAIRING over a held staged read of its half
    run_refused_write_cases();
  endtask

  int loop_words [8] = '{6, 17, 40, 59, 72, 101, 130, 148};

  task automatic loop_run(int p, int count);
    mrw(p, MODE_ABPIM, 1);
    idle(2);
    open_row(p, 13);
    for (int i = 0; i < count; i++) rd(p, i % 16, i % 32);
    close_and_leave(p);
  endtask

  task automatic error_flow(int p);
    logic [63:0] words [$];
    int other;
    other = 1 - p;
    main_kernel(words, 3, 0);
    load_kernel(p, words);

    // PROTOCOL: discards at the head of the queue
    mrw(p, MODE_AB);
    idle(2);
    rd(p, 0, 0);
    idle(20);
    reg_check(REG_ERROR);
    reg_write(REG_ERROR, 32'h20 << (8 * p));
    open_row(p, 11);
    cmd(p, OP_ACT, 0, 12);
    idle(2);
    wr(p, 0, 1, 1);
    idle(20);
    cmd(p, OP_REF);
    idle(20);
    rd(p, 1, 1);
    idle(20);
    reg_check(REG_ERROR);
    reg_write(REG_ERROR, 32'h20 << (8 * p));
    close_and_leave(p);

    // a refused entry while older commands drain leaves the banks open for
    // them; the next accepted entry takes every bank as closed
    mrw(p, MODE_AB);
    idle(2);
    cmd(p, OP_ACT, 0, 21);
    idle(4);
    rd(p, 0, 1);
    rd(p, 0, 2);
    mrw(p, MODE_SB);
    cmd(p, OP_ACT, 3, 1);
    mrw(p, MODE_AB);
    drain(p);
    reg_check(REG_ERROR);
    reg_write(REG_ERROR, 32'h10 << (8 * p));
    cmd(p, OP_PREA);
    idle(2);
    mrw(p, MODE_AB);
    idle(2);
    open_row(p, 22);
    rd(p, 0, 3);
    close_and_leave(p);

    // MODE_ENTRY: configuration writes that do not enter are never refused,
    // and refused entries still restart and swap
    cmd(p, OP_ACT, 5, 1);
    idle(2);
    mrw(p, MODE_KEEP, 1);
    mrw(p, MODE_SB, 0, 1);
    mrw(p, MODE_SB, 0, 1);
    idle(4);
    reg_check(REG_ERROR);
    mrw(p, MODE_ABPIM, 1, 1);
    idle(4);
    reg_check(REG_STATUS);
    reg_check(REG_ERROR);
    reg_write(REG_ERROR, 32'h10 << (8 * p));
    mrw(p, MODE_AB);
    idle(4);
    reg_check(REG_STATUS);
    reg_check(REG_ERROR);
    reg_write(REG_ERROR, 32'h10 << (8 * p));
    cmd(p, OP_ACT, 9, 1);
    cmd(p, OP_PRE, 5);
    mrw(p, MODE_AB);
    idle(4);
    reg_check(REG_STATUS);
    reg_check(REG_ERROR);
    cmd(p, OP_PREA);
    idle(2);
    mrw(p, MODE_ABPIM);
    idle(2);

    // PAIRING: seventeen WRs before any data
    open_row(p, 12);
    for (int i = 0; i < 17; i++) begin
      cmd(p, OP_WR, i % 8, 0, 8 + i);
      if (i % 6 == 5) idle(2);
    end
    for (int i = 0; i < 17; i++) begin
      beat_at[p][cyc + 1 + i] = random_data();
    end
    idle(30);
    reg_check(REG_ERROR);
    mrw(p, MODE_KEEP, 0, 1);
    for (int i = 0; i < 17; i++) begin
      rd(p, i % 8, 8 + i);
      if (i % 6 == 5) idle(2);
    end
    idle(20);

    // KERNEL_WRITE: the word is dropped
    kernel_word(p, 1, word(INSTR_ADD, SRC_NONE));
    reg_check(REG_ERROR);
    mrw(p, MODE_KEEP, 1);
    for (int i = 0; i < 6; i++) rd(p, i, i);
    close_and_leave(p);

    // STAGING: a swap and a WR into the half of a staged read held behind
    // an activate; the bit stays set for the clears at the end
    mrw(p, MODE_ABPIM, 1);
    idle(2);
    cmd(p, OP_ACT, 0, 15);
    rd(p, 2, 2);
    mrw(p, MODE_KEEP, 0, 1);
    keep_reads = 0;
    wr(p, 2, 3, 1);
    keep_reads = 1;
    idle(model.timing[T_RCD] + 3 * model.timing[T_FAW] + 8);
    if (!model.error[p][ERR_STAGING]) fail($sformatf("bench: PC%0d WR over a held read did not set STAGING in the model", p));
    reg_check(REG_ERROR);
    close_and_leave(p);

    // a full loop table: every entry recorded, used, updated and removed,
    // then LOOP_FULL at the ninth JUMP
    words.delete();
    for (int w = 0; w < 160; w++) words.push_back(word(4'(3 + w % 6), w % 3, w % 8));
    foreach (loop_words[i]) words[loop_words[i]] = word(INSTR_JUMP, 0, 0, loop_words[i] - 2, 3 + i);
    words[159] = word(INSTR_EXIT, SRC_NONE);
    load_kernel(p, words);
    reg_check(REG_ERROR);
    loop_run(p, 330);
    foreach (loop_words[i]) kernel_word(p, loop_words[i], word(INSTR_JUMP, 0, 0, loop_words[i] - 3, 9 - i));
    reg_check(REG_ERROR);
    loop_run(p, 400);
    kernel_word(p, 150, word(INSTR_JUMP, 0, 0, 149, 1));
    reg_check(REG_ERROR);
    foreach (loop_words[i]) begin
      if (i % 2 == p) kernel_word(p, loop_words[i], word(INSTR_MUL, SRC_SCALAR, i));
    end
    kernel_word(p, 150, word(INSTR_JUMP, 0, 0, 148, 2));
    loop_run(p, 200);

    // NO_KERNEL after a word-0 write
    kernel_word(p, 0, word(INSTR_MOV, SRC_NONE));
    reg_check(REG_STATUS);
    mrw(p, MODE_ABPIM, 1);
    idle(2);
    open_row(p, 14);
    for (int i = 0; i < 4; i++) rd(p, i, i);
    close_and_leave(p);
    reg_check(REG_ERROR);
  endtask

  // 12. CONSTRAINED-RANDOM TRAFFIC
  task automatic run_random();
    logic [63:0] words [$];
    credit_every = '{1, 2};
    for (int p = 0; p < 2; p++) begin
      words.delete();
      for (int w = 0; w < 24; w++) begin
        int pick;
        pick = $urandom_range(0, 9);
        if (w > 2 && pick == 0) words.push_back(word(INSTR_JUMP, 0, 0, $urandom_range(0, w - 1), $urandom_range(0, 4)));
        else words.push_back(word(4'($urandom_range(3, 8)), $urandom_range(0, 3), $urandom_range(0, 7)));
      end
      words.push_back(word(INSTR_JUMP, 0, 0, 0, 255));
      load_kernel(p, words);
      for (int i = 0; i < SCALARS; i++) reg_write(REG_SCALAR_BASE + 12'(8 * p + i), $urandom());
    end
    for (int phase = 0; phase < 4; phase++) begin
      if (phase > 0) begin
        reg_write(REG_TIMING_BASE + T_RCD, $urandom_range(1, 20));
        reg_write(REG_TIMING_BASE + T_RAS, $urandom_range(0, 40));
        reg_write(REG_TIMING_BASE + T_RP, $urandom_range(0, 20));
        reg_write(REG_TIMING_BASE + T_WR, $urandom_range(0, 20));
        reg_write(REG_TIMING_BASE + T_RTP, $urandom_range(0, 10));
        reg_write(REG_TIMING_BASE + T_FAW, $urandom_range(1, 20));
        reg_write(REG_TIMING_BASE + T_CCD, $urandom_range(0, 4));
        reg_write(REG_TIMING_BASE + T_RTW, $urandom_range(0, 8));
        reg_write(REG_TIMING_BASE + T_WTR, $urandom_range(0, 10));
        reg_write(REG_TIMING_BASE + T_RFC, $urandom_range(1, 60));
        reg_write(REG_SCALAR_BASE + 12'($urandom_range(0, 15)), $urandom());
      end
      fork
        random_flow(0);
        random_flow(1);
      join
      reg_check(REG_ERROR);
      reg_check(REG_PEAK);
    end
    check_clean();
  endtask

  task automatic random_flow(int p);
    int mode;
    mode = $urandom_range(1, 2);
    mrw(p, mode, $urandom_range(0, 1), $urandom_range(0, 1));
    idle(2);
    for (int row = 0; row < 3; row++) begin
      open_row(p, $urandom_range(0, 16383));
      for (int burst = 0; burst < 5; burst++) begin
        column_burst(p, $urandom_range(1, 5), $urandom_range(0, 100), $urandom_range(0, 2));
        case ($urandom_range(0, 5))
          0: mrw(p, MODE_KEEP, 0, 1);
          1: begin
            mode = 3 - mode;
            mrw(p, mode, $urandom_range(0, 1), $urandom_range(0, 1));
          end
          2: mrw(p, MODE_KEEP, 1);
          default: begin
          end
        endcase
        idle(6 * pace() + 6);
      end
      cmd(p, $urandom_range(0, 1) ? OP_PREA : OP_PRE, $urandom_range(0, 15));
      if ($urandom_range(0, 1)) begin
        idle($urandom_range(0, 30));
        cmd(p, OP_REF);
        idle(model.timing[T_RFC] + 8);
      end else begin
        idle(10);
      end
    end
    mrw(p, MODE_SB);
    drain(p);
    for (int i = 0; i < 20; i++) begin
      cmd(p, $urandom_range(0, 1) ? OP_RD : OP_WR, $urandom_range(0, 15), 0, $urandom_range(0, 31));
    end
    idle(8);
  endtask

  // 13. DIRECTED CASES OF THE CHANGED RULES
  // The next command task samples at the given edge.
  task automatic until_edge(longint target);
    if (cyc >= target) fail($sformatf("bench: edge %0d already passed at %0d", target, cyc));
    while (cyc < target - 1) @(negedge clk);
  endtask

  // Reset timings and a clear error register, whatever ran before.
  task automatic reset_timings();
    for (int i = 0; i < TIMING_PARAMS; i++) reg_write(REG_TIMING_BASE + 12'(i), 32'(reset_timing[i]));
    reg_write(REG_ERROR, 32'hffff);
  endtask

  // Every step MAC with the staged operand, or FILL without one.
  task automatic loop_kernel(int p, int source);
    kernel_word(p, 0, word(source == SRC_STAGED ? INSTR_MAC : INSTR_FILL, source));
    kernel_word(p, 1, word(INSTR_JUMP, 0, 0, 0, 255));
    reg_write(REG_KERNEL_DONE, 32'(1 << p));
  endtask

  task automatic expect_error(int p, int index, bit value, string what);
    if (model.error[p][index] !== value) begin
      fail($sformatf("bench: PC%0d %s, model error bit %0d is %0d, intended %0d", p, what, index, model.error[p][index], value));
    end
  endtask

  // AB or AB-PIM with the banks open: a WR at edge 0, the leaving write at
  // edge 1 and the WR's data at edge 4
  task automatic exit_case(int p, int mode);
    logic [255:0] data;
    int index;
    int held;
    longint leave_edge;
    longint fall_edge;
    enter(p, mode, mode == MODE_ABPIM);
    open_row(p, 60 + p);
    data = random_data();
    index = model.ch[p].taken;
    wr(p, 6, 12 + p, 4, data);
    leave_edge = cyc + 1;
    mrw(p, MODE_SB);
    while (tsv_own[p] !== 1'b0) begin
      @(negedge clk);
      if (cyc > leave_edge + 100) fail($sformatf("PC%0d own still high %0d cycles after the leaving write", p, cyc - leave_edge));
    end
    fall_edge = cyc;

    // the WR has left with its data, and own fell within the drain time
    if (!model.ch[p].issued_at.exists(index)) begin
      fail($sformatf("PC%0d WR %0d not seen before own fell", p, index));
    end
    held = int'(model.ch[p].issued_at[index] - model.ch[p].allowed_at[index]);
    if (fall_edge > leave_edge + 8 + held) begin
      fail($sformatf("PC%0d own fell at edge %0d, leaving write at %0d, WR held %0d cycles", p, fall_edge, leave_edge, held));
    end
    note($sformatf("PC%0d exit from mode %0d: WR held %0d cycles, own fell %0d cycles after the leaving write", p,
                   mode, held, fall_edge - leave_edge));
    idle(4);
    if (model.ch[p].waits.size() != 0) fail($sformatf("PC%0d write data still expected after the exit", p));

    // the pairing is idle again: a beat in SB mode is ignored
    beat_at[p][cyc + 2] = random_data();
    idle(model.timing[T_RAS] + 4);
    cmd(p, OP_PREA);
    idle(model.timing[T_RP] + 2);

    // AB-PIM: the beat went to the fill half; AB: the next WR gets its own data
    if (mode == MODE_ABPIM) begin
      enter(p, MODE_ABPIM, 1, 1);
      open_row(p, 62 + p);
      index = model.ch[p].taken;
      rd(p, 6, 12 + p);
      idle(12);
      if (model.ch[p].history[(1 - model.ch[p].fill) * 256 + 6 * 32 + 12 + p][$].data !== data) begin
        fail($sformatf("PC%0d bench: the staged entry does not hold the WR's data", p));
      end
      if (!model.ch[p].issued_at.exists(index)) fail($sformatf("PC%0d read-back not seen", p));
    end else begin
      enter(p, MODE_AB);
      open_row(p, 62 + p);
      wr(p, 3, 3, 5);
      idle(16);
    end
    close_and_leave(p);
  endtask

  task automatic run_exit_cases();
    reset_timings();
    for (int p = 0; p < 2; p++) loop_kernel(p, SRC_STAGED);
    credit_every = '{2, 2};
    idle(40);
    fork
      exit_case(0, MODE_AB);
      exit_case(1, MODE_ABPIM);
    join
    fork
      exit_case(0, MODE_ABPIM);
      exit_case(1, MODE_AB);
    join
    check_clean();
  endtask

  // A staged read M held behind the data of an earlier WR, a swap, and a WR
  // B into M's entry. B's beat follows the one M waits for, so it is paired
  // at the edge at which M issues and M reads the old data.
  task automatic overwrite_late_flow(int p, bit keep);
    logic [255:0] old_data;
    logic [255:0] new_data;
    int read_index;
    int later;
    old_data = random_data();
    new_data = random_data();
    wr(p, 1, 3 + p, 2, old_data);
    idle(8);
    mrw(p, MODE_KEEP, 0, 1);
    wr(p, 2, 9, LATE_MAX - 2);
    read_index = model.ch[p].taken;
    rd(p, 1, 3 + p);
    mrw(p, MODE_KEEP, 0, 1);
    later = model.ch[p].later_reads;
    keep_reads = keep;
    wr(p, 1, 3 + p, 1, new_data);
    keep_reads = 1;
    idle(30);
    if (!model.ch[p].issued_at.exists(read_index)) fail($sformatf("PC%0d held read %0d not seen", p, read_index));
    if (model.ch[p].later_reads != later) begin
      fail($sformatf("bench: PC%0d held read saw the later WR's data", p));
    end
    expect_error(p, ERR_STAGING, !keep, keep ? "WR after the read left" : "WR over a held read");
  endtask

  // An AB WR after the swap writes a ring slot, not M's half: no STAGING.
  task automatic overwrite_ab_flow(int p);
    int read_index;
    wr(p, 2, 9, LATE_MAX - 2);
    read_index = model.ch[p].taken;
    rd(p, 1, 3 + p);
    mrw(p, MODE_AB, 0, 1);
    wr(p, 5, 5, 1);
    idle(30);
    if (!model.ch[p].issued_at.exists(read_index)) fail($sformatf("PC%0d held read %0d not seen", p, read_index));
    expect_error(p, ERR_STAGING, 0, "AB WR after the swap");
    mrw(p, MODE_ABPIM);
  endtask

  // M held behind the activates leaves at edge I = last activate + tRCD; a
  // WR into M's half sampled at I - 1 sets STAGING, one at I does not.
  task automatic overwrite_edge_flow(int p, int offset);
    int read_index;
    longint activate;
    longint leave;
    cmd(p, OP_PREA);
    idle(model.timing[T_RP] + 4);
    activate = cyc + 1;
    cmd(p, OP_ACT, 0, 80 + offset);
    read_index = model.ch[p].taken;
    rd(p, 4, 5 + p);
    mrw(p, MODE_KEEP, 0, 1);
    while (model.ch[p].last_act[3] <= activate) @(negedge clk);
    leave = model.ch[p].last_act[3] - 4 + model.timing[T_RCD];
    until_edge(leave - 1 + offset);
    keep_reads = 0;
    wr(p, 4, 6 + p, 1);
    keep_reads = 1;
    idle(20);
    if (!model.ch[p].issued_at.exists(read_index) || model.ch[p].issued_at[read_index] - 4 != leave) begin
      fail($sformatf("bench: PC%0d read %0d did not leave at edge %0d", p, read_index, leave));
    end
    expect_error(p, ERR_STAGING, offset == 0, $sformatf("WR %0d edge(s) before the read leaves", 1 - offset));
  endtask

  task automatic run_overwrite_cases();
    reset_timings();
    for (int p = 0; p < 2; p++) loop_kernel(p, SRC_STAGED);
    credit_every = '{2, 2};
    idle(40);
    fork
      begin
        mrw(0, MODE_ABPIM, 1);
        idle(2);
        open_row(0, 81);
      end
      begin
        mrw(1, MODE_ABPIM, 1);
        idle(2);
        open_row(1, 82);
      end
    join
    fork
      overwrite_late_flow(0, 0);
      overwrite_late_flow(1, 0);
    join
    reg_check(REG_ERROR);
    reg_write(REG_ERROR, 32'h8080);
    reg_check(REG_ERROR);
    fork
      overwrite_late_flow(0, 1);
      overwrite_late_flow(1, 1);
    join
    reg_check(REG_ERROR);
    fork
      overwrite_ab_flow(0);
      overwrite_ab_flow(1);
    join
    reg_check(REG_ERROR);
    for (int offset = 0; offset < 2; offset++) begin
      fork
        overwrite_edge_flow(0, offset);
        overwrite_edge_flow(1, offset);
      join
      reg_check(REG_ERROR);
      reg_write(REG_ERROR, 32'h8080);
    end
    fork
      close_and_leave(0);
      close_and_leave(1);
    join
    check_clean();
  endtask

  // The shortest row cycle of the host contract on PC0, and on PC1 a PRE
  // that comes early, so that the column burst collects in the queue.
  task automatic row_cycle_flow(int p, bit legal);
    longint start;
    longint burst;
    int first;
    int late;
    int faw;
    faw = model.timing[T_FAW];
    mrw(p, MODE_ABPIM, 1);
    idle(4);
    start = cyc + 1;
    cmd(p, OP_ACT, 0, 300 + p);
    if (legal) begin
      until_edge(start + model.timing[T_RAS] + 3 * faw);
      cmd(p, OP_PRE);
      until_edge(start + model.timing[T_RAS] + 3 * faw + model.timing[T_RP]);
      cmd(p, OP_ACT, 0, 302);
      burst = start + model.timing[T_RAS] + 3 * faw + model.timing[T_RP] + model.timing[T_RCD] + 3 * faw;
    end else begin
      until_edge(start + 51);
      rd(p, 2, 2);
      until_edge(start + 55);
      cmd(p, OP_PRE);
      until_edge(start + 67);
      cmd(p, OP_ACT, 0, 303);
      burst = start + 118;
    end
    until_edge(burst);
    first = model.ch[p].taken;
    for (int i = 0; i < 32; i++) rd(p, i % 16, i);
    idle(40);
    late = 0;
    for (int i = 0; i < 32; i++) begin
      if (!model.ch[p].issued_at.exists(first + i)) fail($sformatf("PC%0d burst read %0d not seen", p, i));
      if (model.ch[p].issued_at[first + i] - (burst + i + 7) > late) late = int'(model.ch[p].issued_at[first + i] - (burst + i + 7));
    end
    if (legal && late != 0) fail($sformatf("PC%0d a read of the contract's row cycle waited %0d cycles", p, late));
    note($sformatf("PC%0d row cycle (early PRE %0d): longest read wait %0d cycles, OVERFLOW %0d", p,
                   !legal, late, model.error[p][ERR_OVERFLOW]));
    close_and_leave(p);
  endtask

  task automatic run_row_cycle();
    logic [31:0] peak;
    reg_write(REG_ERROR, 32'hffff);
    for (int p = 0; p < 2; p++) begin
      kernel_word(p, 0, word(INSTR_MAC, SRC_NONE));
      kernel_word(p, 1, word(INSTR_JUMP, 0, 0, 0, 255));
      reg_write(REG_KERNEL_DONE, 32'(1 << p));
    end
    reg_write(REG_TIMING_BASE + T_RCD, 12);
    reg_write(REG_TIMING_BASE + T_RAS, 27);
    reg_write(REG_TIMING_BASE + T_RP, 12);
    reg_write(REG_TIMING_BASE + T_FAW, 13);
    reg_write(REG_TIMING_BASE + T_RTP, 4);
    credit_every = '{1, 1};
    idle(60);
    fork
      row_cycle_flow(0, 1);
      row_cycle_flow(1, 0);
    join
    reg_check(REG_PEAK);
    reg_check(REG_ERROR);
    reg_read(REG_PEAK, peak);
    if (model.error[0][ERR_OVERFLOW]) fail("PC0 OVERFLOW in the contract's row cycle");
    note($sformatf("row cycle PEAK: PC0 %0d (contract), PC1 %0d (early PRE, model %0d to %0d), OVERFLOW %0d %0d",
                   peak[4:0], peak[12:8], model.ch[1].peak_low, model.ch[1].peak_high,
                   model.error[0][ERR_OVERFLOW], model.error[1][ERR_OVERFLOW]));
    reset_timings();
    reg_write(REG_ERROR, 32'hffff);
  endtask

  // A half-written kernel, a KERNEL_DONE repeated after a core reset, and
  // KERNEL_DONE without an open load
  task automatic kernel_check(int count, bit valid);
    reg_check(REG_STATUS);
    fork
      kernel_flow(0, count);
      kernel_flow(1, count);
    join
    for (int p = 0; p < 2; p++) begin
      if (model.ch[p].kernel_valid != valid) fail($sformatf("bench: PC%0d kernel valid %0d, intended %0d", p, model.ch[p].kernel_valid, valid));
      expect_error(p, ERR_NO_KERNEL, !valid, "AB-PIM entry");
    end
    reg_check(REG_ERROR);
    reg_write(REG_ERROR, 32'hffff);
  endtask

  task automatic run_kernel_valid();
    logic [63:0] first [$];
    logic [63:0] second [$];
    reg_write(REG_ERROR, 32'hffff);
    credit_every = '{2, 2};
    for (int w = 0; w < 20; w++) begin
      first.push_back(word(4'(3 + w % 6), (w % 3 == 1) ? SRC_SCALAR : SRC_NONE, w % 8));
      second.push_back(word(4'(3 + (w + 2) % 6), (w % 4 == 2) ? SRC_SCALAR : SRC_NONE, (w + 3) % 8));
    end
    first[19] = word(INSTR_JUMP, 0, 0, 0, 255);
    second[19] = word(INSTR_JUMP, 0, 0, 2, 255);
    reg_write(REG_SCALAR_BASE + 1, 32'h0000_3c00);
    reg_write(REG_SCALAR_BASE + 13, 32'h0000_c400);
    load_kernel(0, first);
    load_kernel(1, first);
    kernel_check(8, 1);

    // the second kernel opened at word 0 with ten of its twenty words
    for (int p = 0; p < 2; p++) begin
      for (int w = 0; w < 10; w++) kernel_word(p, w, second[w]);
    end
    kernel_check(8, 0);

    // the rest, then KERNEL_DONE held at the port over a core reset
    for (int p = 0; p < 2; p++) begin
      for (int w = 10; w < 20; w++) kernel_word(p, w, second[w]);
    end
    fork
      reg_write(REG_KERNEL_DONE, 32'h3);
    join_none
    wait (mc_req === 1'b1);
    core_reset();
    wait (served == posted);
    idle(4);
    kernel_check(8, 0);

    // no load open
    reg_write(REG_KERNEL_DONE, 32'h3);
    kernel_check(4, 0);

    // a write dropped in AB-PIM mode closes the load
    for (int p = 0; p < 2; p++) kernel_word(p, 0, second[0]);
    fork
      mrw(0, MODE_ABPIM, 1);
      mrw(1, MODE_ABPIM, 1);
    join
    idle(4);
    for (int p = 0; p < 2; p++) kernel_word(p, 5, second[5]);
    for (int p = 0; p < 2; p++) begin
      expect_error(p, ERR_KERNEL_WRITE, 1, "kernel write in AB-PIM");
      expect_error(p, ERR_NO_KERNEL, 1, "AB-PIM entry during a load");
    end
    fork
      mrw(0, MODE_SB);
      mrw(1, MODE_SB);
    join
    drain(0);
    drain(1);
    reg_check(REG_ERROR);
    reg_write(REG_ERROR, 32'hffff);
    for (int p = 0; p < 2; p++) begin
      for (int w = 1; w < 20; w++) kernel_word(p, w, second[w]);
    end
    reg_write(REG_KERNEL_DONE, 32'h3);
    kernel_check(4, 0);

    // a whole load from word 0, then a later word keeps it valid
    load_kernel(0, second);
    load_kernel(1, second);
    kernel_word(0, 7, second[7]);
    kernel_word(1, 12, second[12]);
    kernel_check(24, 1);
    check_clean();
  endtask

  // AB-PIM data in entries 240 to 255 and 100 to 103 of both halves, AB WRs
  // that wrap the ring four times, and entries 240 to 247 and 104 to 107 of
  // the last filled half written again in AB-PIM mode
  task automatic ring_fill_flow(int p, output int half);
    mrw(p, MODE_ABPIM, 1);
    idle(2);
    open_row(p, 120 + p);
    for (int round = 0; round < 2; round++) begin
      if (round > 0) mrw(p, MODE_KEEP, 0, 1);
      for (int e = 240; e < 256; e++) wr(p, 7 + 8 * (e % 2), e - 224, 2);
      for (int e = 100; e < 104; e++) wr(p, e / 32, e % 32, 2);
    end
    half = model.ch[p].fill;
    mrw(p, MODE_AB);
    for (int i = 0; i < 4 * RING_SLOTS + 3; i++) wr(p, i % 16, i % 32, 1 + i % 5);
    idle(20);
    mrw(p, MODE_ABPIM, 1);
    for (int e = 240; e < 248; e++) wr(p, 7 + 8 * (e % 2), e - 224, 2);
    for (int e = 104; e < 108; e++) wr(p, e / 32, e % 32, 2);
    idle(20);
    mrw(p, MODE_AB);
    drain(p);
  endtask

  // Staged reads of entries from to to - 1 of the drain half, each of which
  // must hold data that the model knows, so that every operand is compared.
  task automatic ring_read_flow(int p, int from, int to, bit swap);
    if (swap) mrw(p, MODE_KEEP, 0, 1);
    for (int e = from; e < to; e++) begin
      if (!model.ch[p].history.exists((1 - model.ch[p].fill) * 256 + e)) begin
        fail($sformatf("bench: PC%0d entry %0d of half %0d read before any write", p, e, 1 - model.ch[p].fill));
      end
      rd(p, e / 32, e % 32);
    end
    idle(20);
  endtask

  // The WR takes the first step, which has no operand, and the read the
  // second, which reads the WR's entry after the swap.
  task automatic ring_rewrite_flow(int p);
    mrw(p, MODE_AB);
    idle(2);
    kernel_word(p, 0, word(INSTR_FILL, SRC_NONE));
    kernel_word(p, 1, word(INSTR_MAC, SRC_STAGED));
    kernel_word(p, 2, word(INSTR_JUMP, 0, 0, 1, 255));
    reg_write(REG_KERNEL_DONE, 32'(1 << p));
    mrw(p, MODE_ABPIM, 1);
    wr(p, 7, 28, LATE_MAX - 2);
    mrw(p, MODE_KEEP, 0, 1);
    rd(p, 7, 28);
    idle(30);
  endtask

  task automatic run_ring_stale();
    int half [2];
    reset_timings();
    for (int p = 0; p < 2; p++) loop_kernel(p, SRC_NONE);
    credit_every = '{1, 1};
    idle(40);
    fork
      ring_fill_flow(0, half[0]);
      ring_fill_flow(1, half[1]);
    join

    // the staged kernel, written in AB mode; entry swaps to the last filled half
    for (int p = 0; p < 2; p++) loop_kernel(p, SRC_STAGED);
    fork
      begin
        mrw(0, MODE_ABPIM, 1, 1);
        ring_read_flow(0, 240, 256, 0);
        ring_read_flow(0, 100, 108, 0);
      end
      begin
        mrw(1, MODE_ABPIM, 1, 1);
        ring_read_flow(1, 240, 256, 0);
        ring_read_flow(1, 100, 108, 0);
      end
    join
    for (int p = 0; p < 2; p++) begin
      if (1 - model.ch[p].fill != half[p]) fail($sformatf("bench: PC%0d reads do not drain the last filled half", p));
    end

    // the first filled half
    fork
      begin
        ring_read_flow(0, 240, 256, 1);
        ring_read_flow(0, 100, 104, 0);
      end
      begin
        ring_read_flow(1, 240, 256, 1);
        ring_read_flow(1, 100, 104, 0);
      end
    join
    for (int p = 0; p < 2; p++) expect_error(p, ERR_STAGING, 0, "reads of entries 240 to 255 after AB WRs");
    reg_check(REG_ERROR);

    // a read held until late AB-PIM data rewrites its entry
    fork
      ring_rewrite_flow(0);
      ring_rewrite_flow(1);
    join
    for (int p = 0; p < 2; p++) expect_error(p, ERR_STAGING, 0, "a read of an entry rewritten while it waited");
    reg_check(REG_ERROR);
    fork
      close_and_leave(0);
      close_and_leave(1);
    join

    // the entries keep their data over a core reset
    core_reset();
    for (int p = 0; p < 2; p++) loop_kernel(p, SRC_STAGED);
    fork
      begin
        mrw(0, MODE_ABPIM, 1);
        idle(2);
        open_row(0, 124);
        ring_read_flow(0, 240, 256, 0);
        close_and_leave(0);
      end
      begin
        mrw(1, MODE_ABPIM, 1);
        idle(2);
        open_row(1, 125);
        ring_read_flow(1, 240, 256, 0);
        close_and_leave(1);
      end
    join
    for (int p = 0; p < 2; p++) expect_error(p, ERR_STAGING, 0, "reads of entries 240 to 255 after a core reset");
    check_clean();
  endtask

  // Sixteen WRs waiting for data, an optional staged read M of the drain
  // half held behind them, a swap and a seventeenth WR into M's half, which
  // PAIRING refuses. Only word 16 of the kernel reads a staged operand.
  task automatic refused_write_flow(int p, bit older);
    int read_index;
    int refused_index;
    mrw(p, MODE_ABPIM, 1);
    idle(2);
    open_row(p, 90 + p);
    for (int i = 0; i < 16; i++) cmd(p, OP_WR, i, 0, (3 * i + p) % 32);
    read_index = model.ch[p].taken;
    if (older) rd(p, 5, 7 + p);
    mrw(p, MODE_KEEP, 0, 1);
    refused_index = model.ch[p].taken;
    keep_reads = 0;
    cmd(p, OP_WR, 5, 0, 7 + p);
    keep_reads = 1;
    if (model.ch[p].waits.size() != 16 || model.ch[p].fills[$].index != refused_index || model.ch[p].fills[$].staged) begin
      fail($sformatf("bench: PC%0d WR %0d was not refused with sixteen WRs waiting", p, refused_index));
    end
    for (int i = 0; i < 16; i++) beat_at[p][cyc + 1 + i] = random_data();
    last_beat[p] = cyc + 16;
    idle(40);
    if (older && !model.ch[p].issued_at.exists(read_index)) fail($sformatf("PC%0d held read %0d not seen", p, read_index));
    if (!model.ch[p].issued_at.exists(refused_index)) fail($sformatf("PC%0d refused WR %0d not seen", p, refused_index));
    expect_error(p, ERR_PAIRING, 1, "seventeenth WR");
    expect_error(p, ERR_STAGING, older, older ? "refused WR over a held read" : "refused WR with no older read");
    close_and_leave(p);
  endtask

  task automatic run_refused_write_cases();
    logic [63:0] words [$];
    reset_timings();
    for (int w = 0; w < 16; w++) words.push_back(word(INSTR_FILL, SRC_NONE));
    words.push_back(word(INSTR_MAC, SRC_STAGED));
    words.push_back(word(INSTR_EXIT, SRC_NONE));
    load_kernel(0, words);
    load_kernel(1, words);
    credit_every = '{1, 1};
    idle(40);
    for (int older = 1; older >= 0; older--) begin
      fork
        refused_write_flow(0, 1'(older));
        refused_write_flow(1, 1'(older));
      join
      reg_check(REG_ERROR);
      reg_write(REG_ERROR, 32'hffff);
    end
    check_clean();
  endtask

  // 14. PEAK CLEAR
  // An activate held by CREDIT_LIMIT 3 leaves once a write of 64 lands at
  // edge W: the count reaches 4 at W + 1, the activate issues at W + 2 and
  // appears at W + 6. That fixes the landing offset of every later access
  // of the run, since both clocks keep their phase.
  task automatic calibrate_landing(int p);
    int keep_every;
    longint released;
    longint accept;
    longint landed;
    int guard;
    keep_every = credit_every[p];
    credit_every[p] = 1;
    reg_write(REG_CREDIT_LIMIT, 3);
    idle(10);
    mrw(p, MODE_AB);
    idle(2);
    cmd(p, OP_ACT, 0, 500 + p);
    idle(60);
    model.ch[p].credit_probe = 1;
    model.ch[p].probe_edge = -1;
    reg_write(REG_CREDIT_LIMIT, 64);
    accept = last_accept;
    guard = 0;
    while (model.ch[p].probe_edge < 0) begin
      @(negedge clk);
      guard++;
      if (guard > 200) fail($sformatf("PC%0d activate not released by CREDIT_LIMIT", p));
    end
    released = model.ch[p].probe_edge;
    landed = released - 6;
    if (model.ch[p].probe_allowed >= released) begin
      fail($sformatf("bench: PC%0d calibration activate at edge %0d was held by the timing rules", p, released));
    end
    if (landed <= accept || landed > accept + 16) begin
      fail($sformatf("PC%0d CREDIT_LIMIT write taken at edge %0d landed at edge %0d", p, accept, landed));
    end
    model.land_offset = landed - accept;
    note($sformatf("register writes land %0d clk edges after the mc_clk edge that takes them (activate released at edge %0d)",
                   model.land_offset, released));

    // the other groups, then credits saturated as the model has them
    idle(4 * model.timing[T_FAW] + 80);
    model.ch[p].credit_probe = 0;
    close_and_leave(p);
    credit_every[p] = keep_every;
  endtask

  task automatic peak_check(output logic [31:0] value);
    reg_post(1'b0, REG_PEAK, '0, 1'b1, value);
  endtask

  // AB WRs whose data comes 14 cycles late keep the queue near full.
  task automatic raise_peak(int p);
    mrw(p, MODE_AB);
    idle(2);
    open_row(p, 200 + p);
    for (int i = 0; i < QUEUE_DEPTH; i++) wr(p, i, i, LATE_MAX);
    idle(40);
    close_and_leave(p);
  endtask

  // Reads a few cycles apart, each in the queue for one edge.
  task automatic light_flow(int p, int count);
    mrw(p, MODE_AB);
    idle(2);
    open_row(p, 210 + p);
    for (int i = 0; i < count; i++) begin
      rd(p, i % 16, i);
      if (i % 4 == 3) rd(p, (i + 1) % 16, i + 1);
      idle(3);
    end
    close_and_leave(p);
  endtask

  task automatic expect_peak(logic [31:0] value, int low0, int high0, int low1, int high1, string what);
    if (int'(value[4:0]) < low0 || int'(value[4:0]) > high0 || int'(value[12:8]) < low1 || int'(value[12:8]) > high1) begin
      fail($sformatf("bench: %s: PEAK %h, intended PC0 %0d to %0d and PC1 %0d to %0d", what, value, low0, high0, low1, high1));
    end
  endtask

  // A REF holds fifteen PREs, which then leave one per edge. A clear that
  // lands at a pop must load the occupancy before that edge, which is one
  // more than the occupancy after it.
  task automatic drain_clear(int p);
    logic [31:0] value;
    int first_index;
    longint drain_start;
    longint landed;
    bit popped;
    mrw(p, MODE_AB);
    idle(model.timing[T_RP] + 4);
    first_index = model.ch[p].taken;
    cmd(p, OP_REF);
    for (int i = 0; i < QUEUE_DEPTH - 1; i++) cmd(p, OP_PRE, i);
    while (!model.ch[p].issued_at.exists(first_index)) @(negedge clk);
    drain_start = model.ch[p].issued_at[first_index] - 4 + model.timing[T_RFC];
    until_edge(drain_start + 7 - model.land_offset - 4);
    reg_write(REG_PEAK, 32'(1 << (8 * p)));
    landed = last_land_first;
    idle(20);
    popped = 0;
    for (int i = 1; i < QUEUE_DEPTH; i++) begin
      if (model.ch[p].issued_at.exists(first_index + i) && model.ch[p].issued_at[first_index + i] - 4 == landed) popped = 1;
    end
    if (!popped || last_land_first != last_land_last) begin
      fail($sformatf("bench: PC%0d clear at edge %0d to %0d met no pop of the drain from edge %0d", p, last_land_first, last_land_last, drain_start));
    end
    peak_check(value);
    note($sformatf("PC%0d clear at edge %0d, a pop of a drain from edge %0d: PEAK %0d, occupancy %0d before the edge",
                   p, landed, drain_start, value[8 * p +: 5], model.occupancy(p, landed - 1, 1)));
    mrw(p, MODE_SB);
    drain(p);
  endtask

  task automatic run_peak_clear();
    logic [31:0] value;
    logic [31:0] high;
    reset_timings();
    credit_every = '{1, 1};
    idle(20);
    calibrate_landing(0);

    // both peaks raised; reads leave them
    fork
      raise_peak(0);
      raise_peak(1);
    join
    peak_check(high);
    peak_check(value);
    expect_peak(high, 8, 16, 8, 16, "both raised");
    note($sformatf("PEAK raised: PC0 %0d PC1 %0d", high[4:0], high[12:8]));

    // other bits only
    reg_write(REG_PEAK, 32'hffff_fefe);
    peak_check(value);
    expect_peak(value, high[4:0], high[4:0], high[12:8], high[12:8], "write without bit 0 or 8");

    // one pseudo-channel at a time, with the other bits set
    reg_write(REG_PEAK, 32'hffff_fffe);
    peak_check(value);
    expect_peak(value, high[4:0], high[4:0], 0, 0, "PC1 cleared alone");
    note($sformatf("PEAK after clearing PC1 alone: PC0 %0d PC1 %0d", value[4:0], value[12:8]));
    raise_peak(1);
    peak_check(high);
    reg_write(REG_PEAK, 32'hffff_feff);
    peak_check(value);
    expect_peak(value, 0, 0, high[12:8], high[12:8], "PC0 cleared alone");
    note($sformatf("PEAK after clearing PC0 alone: PC0 %0d PC1 %0d", value[4:0], value[12:8]));
    raise_peak(0);
    reg_write(REG_PEAK, 32'h0000_0101);
    peak_check(value);
    expect_peak(value, 0, 0, 0, 0, "both cleared");

    // under light traffic, then a later run with a lower peak
    fork
      raise_peak(0);
      raise_peak(1);
    join
    fork
      light_flow(0, 24);
      light_flow(1, 24);
      begin
        idle(80);
        reg_write(REG_PEAK, 32'h0000_0101);
      end
    join
    peak_check(value);
    expect_peak(value, 0, 3, 0, 3, "cleared under light traffic");
    note($sformatf("PEAK after a clear under light traffic: PC0 %0d PC1 %0d", value[4:0], value[12:8]));
    fork
      light_flow(0, 8);
      light_flow(1, 8);
    join
    peak_check(value);

    // at a pop of a drain, one pseudo-channel at a time
    drain_clear(0);
    drain_clear(1);

    // idle in SB with the root gates stopped
    fork
      raise_peak(0);
      raise_peak(1);
    join
    idle(400);
    peak_check(high);
    reg_write(REG_PEAK, 32'h0000_0100);
    idle(300);
    peak_check(value);
    expect_peak(value, high[4:0], high[4:0], 0, 0, "PC1 cleared while its root gate was stopped");
    reg_write(REG_PEAK, 32'h0000_0001);
    peak_check(value);
    expect_peak(value, 0, 0, 0, 0, "PC0 cleared while its root gate was stopped");
    note($sformatf("PEAK of %0d and %0d cleared in SB after 400 idle cycles", high[4:0], high[12:8]));
    check_clean();
  endtask

  // Column bursts with write data up to 14 cycles late, until stopped; a
  // core reset ends the flow.
  task automatic burst_flow(int p);
    mrw(p, MODE_AB);
    idle(2);
    open_row(p, 220 + p);
    while (!stop_traffic) begin
      column_burst(p, 6, 60);
      idle(4);
    end
  endtask

  task automatic run_peak_core_reset();
    logic [31:0] value;
    longint accept;
    reset_timings();
    credit_every = '{1, 1};
    idle(20);
    calibrate_landing(0);
    fork
      raise_peak(0);
      raise_peak(1);
    join

    // rst_n in mid-traffic, close to the edge at which a clear lands
    stop_traffic = 0;
    fork
      burst_flow(0);
      burst_flow(1);
      begin
        idle(120);
        fork
          reg_write(REG_PEAK, 32'h0000_0101);
        join_none
        wait (mc_req === 1'b1);
        @(posedge mc_clk);
        accept = cyc;
        while (cyc < accept + model.land_offset - 1) @(negedge clk);
        rst_n = 1'b0;
        stop_traffic = 1;
        idle(6);
        rst_n = 1'b1;
        idle(4);
      end
    join
    wait (served == posted);
    stop_traffic = 0;
    idle(4);
    peak_check(value);
    expect_peak(value, 0, 0, 0, 0, "core reset with a clear in flight");
    note($sformatf("PEAK after rst_n with a clear in flight (taken at edge %0d): PC0 %0d PC1 %0d", accept, value[4:0], value[12:8]));

    // a clear waiting through rst_n lands in the first cycle after it; the
    // traffic that follows raises the peaks again
    reset_timings();
    @(negedge clk);
    rst_n = 1'b0;
    idle(3);
    fork
      reg_write(REG_PEAK, 32'h0000_0101);
    join_none
    idle(8);
    rst_n = 1'b1;
    idle(2);
    fork
      light_flow(0, 12);
      light_flow(1, 12);
    join
    wait (served == posted);
    peak_check(value);
    note($sformatf("PEAK after a clear held through rst_n and light traffic: PC0 %0d PC1 %0d", value[4:0], value[12:8]));
    check_clean();
  endtask

  // mc_rst_n alone with the port idle; the next request meets the third
  // mc_clk edge after the release.
  task automatic port_reset();
    wait (served == posted && !port_busy);
    port_busy = 1;
    @(negedge mc_clk);
    mc_rst_n = 1'b0;
    repeat (4) @(negedge mc_clk);
    mc_rst_n = 1'b1;
    @(negedge mc_clk);
    port_busy = 0;
  endtask

  task automatic run_peak_mc_reset();
    logic [31:0] value;
    logic [31:0] high;
    longint accept;
    reset_timings();
    credit_every = '{1, 1};
    idle(20);
    calibrate_landing(0);

    // the peaks survive mc_rst_n, and the first write after it clears
    fork
      raise_peak(0);
      raise_peak(1);
    join
    peak_check(high);
    port_reset();
    reg_write(REG_PEAK, 32'h0000_0100);
    peak_check(value);
    expect_peak(value, high[4:0], high[4:0], 0, 0, "PC1 cleared by the first write after mc_rst_n");
    raise_peak(1);
    peak_check(high);
    port_reset();
    reg_write(REG_PEAK, 32'h0000_0001);
    peak_check(value);
    expect_peak(value, 0, 0, high[12:8], high[12:8], "PC0 cleared by the first write after mc_rst_n");
    note($sformatf("PEAK kept over mc_rst_n and cleared by the next write: PC0 %0d PC1 %0d", value[4:0], value[12:8]));

    // mc_rst_n in mid-traffic, half an mc_clk cycle after a clear is taken:
    // it is performed at its landing edge or not at all
    raise_peak(0);
    stop_traffic = 0;
    fork
      burst_flow(0);
      burst_flow(1);
      begin
        idle(120);
        wait (served == posted && !port_busy);
        port_busy = 1;
        @(negedge mc_clk);
        mc_we = 1'b1;
        mc_addr = REG_PEAK;
        mc_wdata = 32'h0000_0101;
        mc_req = 1'b1;
        @(posedge mc_clk);
        accept = cyc;
        @(negedge mc_clk);
        mc_rst_n = 1'b0;
        mc_req = 1'b0;
        repeat (5) @(negedge mc_clk);
        mc_rst_n = 1'b1;
        @(negedge mc_clk);
        port_busy = 0;
        model.peak_write(32'h0000_0101, accept + model.land_offset, accept + model.land_offset, 1);
        idle(100);
        stop_traffic = 1;
      end
    join
    fork
      close_and_leave(0);
      close_and_leave(1);
    join
    stop_traffic = 0;
    peak_check(value);
    note($sformatf("PEAK after mc_rst_n with a clear in flight: PC0 %0d PC1 %0d", value[4:0], value[12:8]));
    check_clean();
  endtask

  // 15. CLOSED MARKING IN COMMAND ORDER
  // A WR waits for data 14 cycles late while a PREA, a leaving and an
  // entering write follow. The WR leaves with its data and the PREA keeps tWR.
  task automatic marking_late_write(int p);
    longint start;
    int write_index;
    int pre_index;
    enter(p, MODE_AB);
    start = cyc + 1;
    cmd(p, OP_ACT, 0, 400 + p);
    until_edge(start + 65);
    write_index = model.ch[p].taken;
    wr(p, 3, 7 + p, 14);
    until_edge(start + 82);
    pre_index = model.ch[p].taken;
    cmd(p, OP_PREA);
    mrw(p, MODE_SB);
    mrw(p, MODE_AB);
    idle(60);
    if (!model.ch[p].issued_at.exists(write_index) || !model.ch[p].issued_at.exists(pre_index)) begin
      fail($sformatf("PC%0d WR %0d or PREA %0d ahead of an entry not seen", p, write_index, pre_index));
    end else if (model.ch[p].issued_at[pre_index] - model.ch[p].issued_at[write_index] < 16) begin
      fail($sformatf("PC%0d PRE at edge %0d, %0d cycles after the WR", p, model.ch[p].issued_at[pre_index],
                     model.ch[p].issued_at[pre_index] - model.ch[p].issued_at[write_index]));
    end

    // the marking goes with the next command, an ACT that finds the banks closed
    open_row(p, 402 + p);
    rd(p, 0, 1);
    close_and_leave(p);
  endtask

  // The same at tWR, tRTP, tWTR and tRTW of 1, with WR, RD and PRE all
  // queued ahead of the writes and the WR's data 14 cycles late.
  task automatic marking_short_timers(int p);
    int first;
    enter(p, MODE_AB);
    open_row(p, 404 + p);
    first = model.ch[p].taken;
    wr(p, 1, 2, 14);
    rd(p, 1, 3);
    cmd(p, OP_PRE, 1);
    mrw(p, MODE_SB);
    mrw(p, MODE_AB);
    idle(40);
    for (int i = 0; i < 3; i++) begin
      if (!model.ch[p].issued_at.exists(first + i)) fail($sformatf("PC%0d command %0d ahead of an entry not seen", p, first + i));
    end
    expect_error(p, ERR_PROTOCOL, 0, "commands taken before an entry");
    close_and_leave(p);
  endtask

  // An ACT held by tRFC while the pseudo-channel leaves, its banks are
  // closed in SB and it enters twice. The next ACT carries the marking and
  // reaches the head as the held ACT's last activate issues.
  task automatic marking_held_activate(int p);
    int second;
    enter(p, MODE_AB);
    cmd(p, OP_REF);
    cmd(p, OP_ACT, 0, 406 + p);
    mrw(p, MODE_SB);
    cmd(p, OP_PREA);
    mrw(p, MODE_AB);
    mrw(p, MODE_SB);
    mrw(p, MODE_AB);
    idle(4);
    second = model.ch[p].taken;
    cmd(p, OP_ACT, 0, 408 + p);
    idle(model.timing[T_RFC] + 8 * model.timing[T_FAW] + 20);
    if (!model.ch[p].issued_at.exists(second)) fail($sformatf("PC%0d ACT %0d after the entries not seen", p, second));
    expect_error(p, ERR_PROTOCOL, 0, "ACT after a held ACT and two entries");
    rd(p, 2, 2);
    close_and_leave(p);
  endtask

  // The same with the queue full behind the held ACT: the first command
  // after the entries is dropped, and the ACT taken later carries the marking.
  task automatic marking_after_drop(int p);
    int second;
    enter(p, MODE_AB);
    cmd(p, OP_REF);
    cmd(p, OP_ACT, 0, 410 + p);
    for (int i = 0; i < QUEUE_DEPTH - 1; i++) rd(p, i % 16, i);
    mrw(p, MODE_SB);
    cmd(p, OP_PREA);
    mrw(p, MODE_AB);
    rd(p, 5, 5);
    idle(model.timing[T_RFC] + 3 * model.timing[T_FAW] + model.timing[T_RCD] + QUEUE_DEPTH + 20);
    second = model.ch[p].taken;
    cmd(p, OP_ACT, 0, 412 + p);
    idle(4 * model.timing[T_FAW] + 20);
    if (!model.ch[p].issued_at.exists(second)) fail($sformatf("PC%0d ACT %0d after a dropped command not seen", p, second));
    expect_error(p, ERR_OVERFLOW, 1, "RD after the entries");
    expect_error(p, ERR_PROTOCOL, 0, "ACT after a dropped command");
    rd(p, 2, 2);
    close_and_leave(p);
  endtask

  task automatic run_closed_marking();
    reset_timings();
    credit_every = '{2, 2};
    idle(40);
    fork
      marking_late_write(0);
      marking_late_write(1);
    join
    reg_check(REG_ERROR);
    fork
      marking_held_activate(0);
      marking_held_activate(1);
    join
    reg_check(REG_ERROR);
    fork
      marking_after_drop(0);
      marking_after_drop(1);
    join
    reg_check(REG_ERROR);
    reg_write(REG_ERROR, 32'hffff);
    reg_write(REG_TIMING_BASE + T_WR, 1);
    reg_write(REG_TIMING_BASE + T_RTP, 1);
    reg_write(REG_TIMING_BASE + T_WTR, 1);
    reg_write(REG_TIMING_BASE + T_RTW, 1);
    fork
      marking_short_timers(0);
      marking_short_timers(1);
    join
    reg_check(REG_ERROR);
    reset_timings();
    check_clean();
  endtask

  // 16. PRECHARGE TIMERS OF CLOSED BANKS
  // A PREA dropped with OVERFLOW still empties the open-bank map, so the
  // entry is taken and the PREA after it finds the banks marked closed.
  task automatic precharge_after_drop(int p);
    int pre_index;
    int guard;
    enter(p, MODE_AB);
    cmd(p, OP_ACT, 0, 420 + p);
    for (int i = 0; i < 16; i++) rd(p, i, i);
    cmd(p, OP_PREA);
    mrw(p, MODE_SB);
    guard = 0;
    while (tsv_own[p] !== 1'b0) begin
      @(negedge clk);
      guard++;
      if (guard > 1000) fail($sformatf("PC%0d own stays high", p));
    end
    mrw(p, MODE_AB);
    idle(2);
    pre_index = model.ch[p].taken;
    cmd(p, OP_PREA);
    while (!model.ch[p].issued_at.exists(pre_index)) begin
      @(negedge clk);
      guard++;
      if (guard > 2000) fail($sformatf("PC%0d PREA %0d not seen", p, pre_index));
    end
    if (model.ch[p].issued_at[pre_index] - model.ch[p].last_act[3] < model.timing[T_RAS]) begin
      fail($sformatf("PC%0d PRE at edge %0d, last activate at %0d", p, model.ch[p].issued_at[pre_index], model.ch[p].last_act[3]));
    end
    note($sformatf("PC%0d PREA to marked-closed banks %0d cycles after the last activate", p,
                   model.ch[p].issued_at[pre_index] - model.ch[p].last_act[3]));
    mrw(p, MODE_SB);
    drain(p);
  endtask

  // After a WR or RD, a leaving write, PREA on the standard path and an
  // entry, the next PREA keeps tWR or tRTP of the column command.
  task automatic precharge_after_entry(int p, bit write);
    int column;
    int pre_index;
    int guard;
    enter(p, MODE_AB);
    open_row(p, 422 + p);
    column = model.ch[p].taken;
    if (write) wr(p, 2, 2, 1);
    else rd(p, 2, 2);
    mrw(p, MODE_SB);
    guard = 0;
    while (tsv_own[p] !== 1'b0) begin
      @(negedge clk);
      guard++;
      if (guard > 1000) fail($sformatf("PC%0d own stays high", p));
    end
    cmd(p, OP_PREA);
    mrw(p, MODE_AB);
    pre_index = model.ch[p].taken;
    cmd(p, OP_PREA);
    idle(model.timing[write ? T_WR : T_RTP] + 10);
    if (!model.ch[p].issued_at.exists(pre_index) ||
        model.ch[p].issued_at[pre_index] - model.ch[p].issued_at[column] < model.timing[write ? T_WR : T_RTP]) begin
      fail($sformatf("PC%0d PREA %0d after an entry too early or missing", p, pre_index));
    end
    mrw(p, MODE_SB);
    drain(p);
  endtask

  task automatic run_closed_precharge();
    reset_timings();
    credit_every = '{1, 1};
    idle(40);
    reg_write(REG_TIMING_BASE + T_RAS, 120);
    fork
      precharge_after_drop(0);
      precharge_after_drop(1);
    join
    for (int p = 0; p < 2; p++) expect_error(p, ERR_OVERFLOW, 1, "PREA behind 16 RDs");
    reg_check(REG_ERROR);
    reg_write(REG_ERROR, 32'hffff);
    reg_write(REG_TIMING_BASE + T_RAS, 34);
    reg_write(REG_TIMING_BASE + T_WR, 90);
    fork
      precharge_after_entry(0, 1);
      precharge_after_entry(1, 1);
    join
    reg_write(REG_TIMING_BASE + T_WR, 16);
    reg_write(REG_TIMING_BASE + T_RTP, 90);
    fork
      precharge_after_entry(0, 0);
      precharge_after_entry(1, 0);
    join
    reset_timings();
    check_clean();
  endtask

  // 17. RING SLOTS OF DROPPED AB WRS
  int ring_first [2];

  // Entries 240 to 255 of both halves written in AB-PIM mode.
  task automatic ring_drop_fill(int p);
    mrw(p, MODE_ABPIM, 1);
    idle(2);
    open_row(p, 430 + p);
    for (int half = 0; half < 2; half++) begin
      for (int col = 16; col < 32; col++) wr(p, 7, col, 2);
      mrw(p, MODE_KEEP, 0, 1);
    end
    idle(20);
    mrw(p, MODE_AB);
    idle(20);
  endtask

  // A RD under tCCD 200, then WR A and 31 more with data one cycle late,
  // and WR Z with no data. Only A and the 15 behind it enter the queue.
  task automatic ring_drop_burst(int p);
    rd(p, 0, 0);
    ring_first[p] = model.ch[p].taken;
    for (int i = 0; i < 32; i++) wr(p, i % 16, i, 1);
    cmd(p, OP_WR, 5, 0, 5);
  endtask

  task automatic ring_drop_settle(int p);
    int guard;
    guard = 0;
    while (!model.ch[p].issued_at.exists(ring_first[p])) begin
      @(negedge clk);
      guard++;
      if (guard > 400) fail($sformatf("PC%0d WR A (%0d) not seen", p, ring_first[p]));
    end
    if (model.ch[p].issued_at[ring_first[p]] != model.ch[p].allowed_at[ring_first[p]]) begin
      fail($sformatf("PC%0d WR A at edge %0d, allowed from %0d", p, model.ch[p].issued_at[ring_first[p]], model.ch[p].allowed_at[ring_first[p]]));
    end
    idle(40);
    if (model.ch[p].waits.size() != 1) fail($sformatf("bench: PC%0d %0d WRs wait for data, intended Z alone", p, model.ch[p].waits.size()));
    beat_at[p][cyc + 2] = random_data();
    last_beat[p] = cyc + 2;
    idle(6);
  endtask

  // WRs at one a cycle against tCCD 3, data one cycle late. Once the queue is
  // full, one WR in three enters it, so the WRs that enter hold pairing places
  // of both parities, each next to a dropped WR's place. Every one of them
  // must leave with its own data, and no dropped WR's beat may reach a slot.
  task automatic ring_alternate_flow(int p);
    for (int i = 0; i < 48; i++) wr(p, i % 16, i % 32, 1);
    idle(200);
  endtask

  // Sixteen AB-PIM WRs without data, then an AB WR that PAIRING refuses. It
  // takes a slot and leaves at once with what the slot holds, which must be
  // a beat that the model knows.
  task automatic ring_refused_flow(int p);
    int refused;
    int guard;
    mrw(p, MODE_ABPIM);
    for (int i = 0; i < 16; i++) cmd(p, OP_WR, 3, 0, i);
    mrw(p, MODE_AB);
    refused = model.ch[p].taken;
    if (!model.ch[p].ring_history.exists(model.ch[p].ring)) begin
      fail($sformatf("bench: PC%0d ring slot %0d of the refused WR never written", p, model.ch[p].ring));
    end
    cmd(p, OP_WR, 4, 0, 20);
    guard = 0;
    while (!model.ch[p].issued_at.exists(refused)) begin
      @(negedge clk);
      guard++;
      if (guard > 100) fail($sformatf("PC%0d refused WR %0d not seen", p, refused));
    end
    if (model.ch[p].issued_at[refused] != model.ch[p].allowed_at[refused]) begin
      fail($sformatf("PC%0d refused WR at edge %0d, allowed from %0d", p, model.ch[p].issued_at[refused], model.ch[p].allowed_at[refused]));
    end
    for (int i = 0; i < 16; i++) beat_at[p][cyc + 1 + i] = random_data();
    last_beat[p] = cyc + 16;
    idle(30);
  endtask

  // Entries 240 to 255 of both halves read as staged operands.
  task automatic ring_drop_read(int p);
    mrw(p, MODE_ABPIM, 1);
    ring_read_flow(p, 240, 256, 0);
    ring_read_flow(p, 240, 256, 1);
    close_and_leave(p);
  endtask

  task automatic run_ring_drop();
    reset_timings();
    for (int p = 0; p < 2; p++) loop_kernel(p, SRC_NONE);
    credit_every = '{1, 1};
    idle(40);
    fork
      ring_drop_fill(0);
      ring_drop_fill(1);
    join
    reg_write(REG_TIMING_BASE + T_WTR, 1);
    reg_write(REG_TIMING_BASE + T_RTW, 1);
    reg_write(REG_TIMING_BASE + T_WR, 1);
    reg_write(REG_TIMING_BASE + T_CCD, 200);
    pace_host = 0;
    fork
      ring_drop_burst(0);
      ring_drop_burst(1);
    join
    pace_host = 1;
    reg_write(REG_TIMING_BASE + T_CCD, 1);
    fork
      ring_drop_settle(0);
      ring_drop_settle(1);
    join
    for (int p = 0; p < 2; p++) begin
      expect_error(p, ERR_OVERFLOW, 1, "32 WRs behind a held one");
      note($sformatf("PC%0d WR A left %0d cycles after the RD, ring pointer at %0d", p,
                     model.ch[p].issued_at[ring_first[p]] - model.ch[p].issued_at[ring_first[p] - 1], model.ch[p].ring));
    end
    reg_check(REG_ERROR);
    reg_write(REG_ERROR, 32'hffff);
    reg_write(REG_TIMING_BASE + T_CCD, 3);
    pace_host = 0;
    fork
      ring_alternate_flow(0);
      ring_alternate_flow(1);
    join
    pace_host = 1;
    reg_write(REG_TIMING_BASE + T_CCD, 1);
    for (int p = 0; p < 2; p++) expect_error(p, ERR_OVERFLOW, 1, "WRs at one a cycle against tCCD 3");
    reg_check(REG_ERROR);
    reg_write(REG_ERROR, 32'hffff);
    fork
      ring_refused_flow(0);
      ring_refused_flow(1);
    join
    for (int p = 0; p < 2; p++) expect_error(p, ERR_PAIRING, 1, "AB WR with sixteen waiting");
    reg_check(REG_ERROR);
    reg_write(REG_ERROR, 32'hffff);
    for (int p = 0; p < 2; p++) loop_kernel(p, SRC_STAGED);
    fork
      ring_drop_read(0);
      ring_drop_read(1);
    join
    for (int p = 0; p < 2; p++) expect_error(p, ERR_STAGING, 0, "reads of entries 240 to 255 after AB WRs");
    reg_check(REG_ERROR);
    reset_timings();
    check_clean();
  endtask

  // 18. STAGING READS AHEAD OF WRITES
  // Column commands at minimum spacing under the host contract, write data
  // 1 to LATE_MAX cycles late and in order. With mixed set, swaps and mode
  // changes too.
  task automatic buffer_flow(int p, int mode, int count, int read_share, bit mixed);
    mrw(p, mode, 1);
    idle(2);
    open_row(p, 440 + p);
    for (int i = 0; i < count; i++) begin
      if (mixed && $urandom_range(0, 29) == 0) mrw(p, MODE_KEEP, 0, 1);
      if (mixed && $urandom_range(0, 39) == 0) begin
        mode = 3 - mode;
        mrw(p, mode, $urandom_range(0, 1));
      end
      if ($urandom_range(0, 99) < read_share) rd(p, $urandom_range(0, 15), $urandom_range(0, 31));
      else wr(p, $urandom_range(0, 15), $urandom_range(0, 31), $urandom_range(1, LATE_MAX));
    end
    idle(LATE_MAX + 10);
    close_and_leave(p);
  endtask

  task automatic buffer_phase(string name, int ccd, int rtw, int wtr, int count, int read_share, bit mixed);
    logic [31:0] peak;
    int buffered [2];
    buffered = '{model.ch[0].buffered, model.ch[1].buffered};
    reg_write(REG_TIMING_BASE + T_CCD, ccd);
    reg_write(REG_TIMING_BASE + T_RTW, rtw);
    reg_write(REG_TIMING_BASE + T_WTR, wtr);
    reg_write(REG_PEAK, 32'h0000_0101);
    fork
      buffer_flow(0, MODE_AB, count, read_share, mixed);
      buffer_flow(1, mixed ? MODE_ABPIM : MODE_AB, count, read_share, mixed);
    join
    reg_read(REG_PEAK, peak);
    for (int p = 0; p < 2; p++) begin
      if (model.error[p] != 0 || model.ch[p].buffer_holds != 0) begin
        fail($sformatf("PC%0d %s: error bits %h, %0d heads held by the write buffer", p, name, model.error[p], model.ch[p].buffer_holds));
      end
      note($sformatf("PC%0d %s at depth %0d, data up to %0d cycles late: PEAK %0d, %0d beats through the write buffer",
                     p, name, QUEUE_DEPTH, LATE_MAX, peak[8 * p +: 5], model.ch[p].buffered - buffered[p]));
    end
    reg_check(REG_ERROR);
  endtask

  task automatic run_write_buffer();
    logic [63:0] words [$];
    reset_timings();
    credit_every = '{1, 1};
    words.push_back(word(INSTR_MAC, SRC_STAGED));
    words.push_back(word(INSTR_MUL, SRC_SCALAR, 2));
    words.push_back(word(INSTR_FILL, SRC_STAGED));
    words.push_back(word(INSTR_MOV, SRC_STAGED));
    words.push_back(word(INSTR_ADD, SRC_NONE));
    words.push_back(word(INSTR_JUMP, 0, 0, 0, 250));
    load_kernel(0, words);
    load_kernel(1, words);
    idle(40);
    buffer_phase("AB WRs every second cycle", 2, 2, 1, 300, 10, 0);
    buffer_phase("AB at tWTR 3", 1, 1, 3, 300, 44, 0);
    for (int phase = 0; phase < 3; phase++) begin
      buffer_phase($sformatf("mixed stream %0d", phase), $urandom_range(0, 2), $urandom_range(0, 3), $urandom_range(0, 4),
                   300, $urandom_range(20, 60), 1);
    end
    reset_timings();
    check_clean();
  endtask

  // 19. KERNEL_DONE AT THE DECODE EDGE
  // KERNEL_DONE acts one edge after the port performs it, and is placed
  // offset edges after the edge that decodes an AB-PIM entry with restart on
  // both pseudo-channels. The model judges the entry at its sampling edge,
  // so it takes the write before the command sampled one edge ahead of it.
  task automatic kernel_done_at(int offset);
    longint accept;
    longint act;
    longint sample;
    wait (served == posted && !port_busy);
    model_later = 1;
    fork
      reg_write(REG_KERNEL_DONE, 32'h3);
    join_none
    wait (mc_req === 1'b1);
    @(posedge mc_clk);
    accept = cyc;
    act = accept + model.land_offset + 1;
    sample = act - 1 - offset;
    fork
      begin
        while (cyc < act - 2) @(negedge clk);
        model.reg_write(REG_KERNEL_DONE, 32'h3);
      end
      begin
        until_edge(sample);
        fork
          mrw(0, MODE_ABPIM, 1);
          mrw(1, MODE_ABPIM, 1);
        join
      end
    join
    wait (served == posted);
    idle(4);
    reg_check(REG_STATUS);
    for (int p = 0; p < 2; p++) begin
      expect_error(p, ERR_NO_KERNEL, offset > 0, $sformatf("KERNEL_DONE %0d edge(s) after the decode edge", offset));
      if (model.ch[p].running != (offset <= 0)) fail($sformatf("bench: PC%0d running %0d with KERNEL_DONE at offset %0d", p, model.ch[p].running, offset));
    end
    note($sformatf("KERNEL_DONE taken at edge %0d acts at %0d, entry sampled at %0d: NO_KERNEL %0d", accept, act, sample, offset > 0));
    fork
      begin
        open_row(0, 450);
        for (int i = 0; i < 6; i++) rd(0, i, i);
        close_and_leave(0);
      end
      begin
        open_row(1, 451);
        for (int i = 0; i < 6; i++) rd(1, i, i);
        close_and_leave(1);
      end
    join
    reg_check(REG_ERROR);
    reg_write(REG_ERROR, 32'hffff);
  endtask

  task automatic run_kernel_done_edge();
    logic [63:0] words [$];
    reset_timings();
    credit_every = '{2, 2};
    idle(20);
    calibrate_landing(0);
    words.push_back(word(INSTR_MOV, SRC_NONE));
    words.push_back(word(INSTR_MUL, SRC_SCALAR, 3));
    words.push_back(word(INSTR_JUMP, 0, 0, 0, 255));
    for (int offset = -1; offset <= 1; offset++) begin
      for (int p = 0; p < 2; p++) load_kernel(p, words, 0);
      reg_check(REG_STATUS);
      kernel_done_at(offset);
    end
    check_clean();
  endtask

  // 20. MODE CHANGES WITH COLUMN COMMANDS QUEUED
  localparam int CHANGE_WRITES = (QUEUE_DEPTH < 16) ? 4 : 10;
  localparam int CHANGE_READS = QUEUE_DEPTH / 2 + 1;
  localparam int CHANGE_STREAM = 60;

  longint change_start [2];
  bit watching [2];
  longint held_at [2][$];
  string held_heads [2];
  longint dropped_at [2];
  logic [255:0] alias_own [2];
  logic [255:0] alias_other [2];

  function automatic bit change_fits(string name, int late);
    if (LATE_MAX >= late) return 1;
    note($sformatf("%s not run at depth %0d: it needs write data %0d cycles late, and the host contract allows %0d",
                   name, QUEUE_DEPTH, late, LATE_MAX));
    return 0;
  endfunction

  // Issue edges of buffer holds and the sample edge of the first drop. The
  // model counts a hold at the TSV edge (issue + 4) and decides a drop six
  // edges after sampling.
  task automatic watch_change(int p);
    int holds;
    longint head;
    holds = model.ch[p].buffer_holds;
    held_at[p].delete();
    held_heads[p] = "";
    head = -1;
    dropped_at[p] = -1;
    while (watching[p]) begin
      @(negedge clk);
      if (model.ch[p].buffer_holds != holds) begin
        held_at[p].push_back(cyc - 4);
        if (model.ch[p].stream[0].sample != head) begin
          head = model.ch[p].stream[0].sample;
          held_heads[p] = {held_heads[p], held_heads[p] == "" ? "" : " ", $sformatf("n+%0d", head - change_start[p])};
        end
      end
      holds = model.ch[p].buffer_holds;
      if (dropped_at[p] < 0 && model.error[p][ERR_OVERFLOW]) dropped_at[p] = cyc - 6;
    end
  endtask

  // AB with every bank open, half 0 filling and the ring pointer at slot 0,
  // then AB-PIM with restart if asked. The case starts at edge n.
  task automatic change_setup(int p, bit pim);
    enter(p, MODE_AB, 0, model.ch[p].fill != 0);
    open_row(p, 470 + p);
    repeat ((RING_SLOTS - model.ch[p].ring) % RING_SLOTS) wr(p, 7, 31, 1);
    drain(p);
    if (model.ch[p].ring != 0 || model.ch[p].fill != 0) begin
      fail($sformatf("bench: PC%0d ring pointer %0d, fill half %0d before the case", p, model.ch[p].ring, model.ch[p].fill));
    end
    if (pim) begin
      mrw(p, MODE_ABPIM, 1);
      idle(4);
    end
    change_start[p] = cyc + 2;
    watching[p] = 1;
    fork
      watch_change(p);
    join_none
  endtask

  task automatic change_end(int p);
    drain(p);
    watching[p] = 0;
    close_and_leave(p);
  endtask

  // AB WR W0 with late data, a RD and AB WRs W1 to Wk behind it, a change to
  // AB-PIM and a stream of AB-PIM WRs into fill half 0
  task automatic ab_to_abpim_flow(int p);
    longint n;
    int read_at;
    change_setup(p, 0);
    n = change_start[p];
    read_at = int'(later(LATE_MAX - model.timing[T_RTW], model.timing[T_WTR]));
    until_edge(n);
    wr(p, 0, 3, LATE_MAX);
    until_edge(n + read_at);
    rd(p, 1, 4);

    // W1 is sampled no earlier than W0's beat, so every later beat is one cycle late
    until_edge(n + read_at + model.timing[T_RTW]);
    for (int i = 1; i <= CHANGE_WRITES; i++) wr(p, 2, i, 1);
    mrw(p, MODE_ABPIM, 1);
    for (int i = 0; i < CHANGE_STREAM; i++) wr(p, i % 7, (5 * i) % 32, 2);
    change_end(p);
  endtask

  // AB-PIM WR W0 with late data, staged reads of drain half 1 held behind
  // it, a change to AB and AB WRs at one a cycle
  task automatic abpim_to_ab_flow(int p);
    longint n;
    change_setup(p, 1);
    n = change_start[p];
    until_edge(n);
    wr(p, 0, 9, LATE_MAX);
    for (int i = 0; i < CHANGE_READS; i++) rd(p, 1 + i % 6, 3 * i);
    mrw(p, MODE_AB);
    for (int i = 0; i < CHANGE_STREAM; i++) wr(p, 7, i, 1);
    change_end(p);
  endtask

  // At tCCD 2, AB WR W2 takes ring slot 2, and AB-PIM WR X writes entry 241
  // of fill half 0 while W2 waits. W2 must leave with its own beat.
  task automatic ring_alias_flow(int p);
    longint n;
    change_setup(p, 0);
    n = change_start[p];
    alias_own[p] = random_data();
    alias_other[p] = random_data();
    until_edge(n);
    wr(p, 0, 0, 4);
    until_edge(n + 2);
    wr(p, 0, 1, 3);
    until_edge(n + 4);
    alias_index[p] = model.ch[p].taken;
    wr(p, 0, 2, 2, alias_own[p]);
    mrw(p, MODE_ABPIM, 1);
    wr(p, 7, 17, 1, alias_other[p]);
    change_end(p);
    if (alias_index[p] >= 0) fail($sformatf("PC%0d AB WR W2 not seen on the TSV outputs", p));
  endtask

  function automatic void alias_check(int p, logic [255:0] seen);
    alias_index[p] = -1;
    if (seen !== alias_own[p]) begin
      fail($sformatf("PC%0d AB WR W2 (ring slot 2) issued at n+%0d with %s, not with its own beat (sampled at n+6)",
                     p, cyc - 4 - change_start[p], seen === alias_other[p] ? "the beat of AB-PIM WR X (sampled at n+7)" : "other data"));
    end
  endfunction

  // Both pseudo-channels at once, then what each saw, relative to its edge n
  task automatic change_verdict(string name);
    string found [2];
    reg_check(REG_ERROR);
    for (int p = 0; p < 2; p++) begin
      found[p] = "";
      if (held_at[p].size() > 0) begin
        found[p] = $sformatf("head held by the write buffer at %0d issue edges from n+%0d to n+%0d (heads sampled at %s)",
                             held_at[p].size(), held_at[p][0] - change_start[p], held_at[p][$] - change_start[p], held_heads[p]);
      end
      if (dropped_at[p] >= 0) begin
        found[p] = {found[p], found[p] == "" ? "" : ", ",
                    $sformatf("OVERFLOW from the command sampled at n+%0d", dropped_at[p] - change_start[p])};
      end
      if ((model.error[p] & ~8'(1 << ERR_OVERFLOW)) != 0) begin
        found[p] = {found[p], found[p] == "" ? "" : ", ", $sformatf("error bits %h", model.error[p])};
      end
      note($sformatf("PC%0d %s at depth %0d, n = edge %0d: %s", p, name, QUEUE_DEPTH, change_start[p],
                     found[p] == "" ? "no hold, no drop, no error" : found[p]));
    end
    for (int p = 0; p < 2; p++) begin
      if (found[p] != "") fail($sformatf("PC%0d %s: %s", p, name, found[p]));
    end
  endtask

  task automatic run_ab_to_abpim();
    if (!change_fits("ab_to_abpim", 6)) return;
    reset_timings();
    credit_every = '{1, 1};
    for (int p = 0; p < 2; p++) loop_kernel(p, SRC_NONE);
    idle(40);
    fork
      ab_to_abpim_flow(0);
      ab_to_abpim_flow(1);
    join
    change_verdict("AB to AB-PIM");
    check_clean();
  endtask

  task automatic run_abpim_to_ab();
    if (!change_fits("abpim_to_ab", 6)) return;
    reset_timings();
    reg_write(REG_TIMING_BASE + T_WTR, 1);
    reg_write(REG_TIMING_BASE + T_RTW, 1);
    credit_every = '{1, 1};
    for (int p = 0; p < 2; p++) loop_kernel(p, SRC_STAGED);
    idle(40);
    fork
      abpim_to_ab_flow(0);
      abpim_to_ab_flow(1);
    join
    change_verdict("AB-PIM to AB");
    reset_timings();
    check_clean();
  endtask

  task automatic run_ring_alias();
    if (!change_fits("ring_alias", 4)) return;
    reset_timings();
    reg_write(REG_TIMING_BASE + T_CCD, 2);
    credit_every = '{1, 1};
    for (int p = 0; p < 2; p++) loop_kernel(p, SRC_NONE);
    idle(40);
    fork
      ring_alias_flow(0);
      ring_alias_flow(1);
    join
    change_verdict("AB-PIM beat into a queued ring slot");
    reset_timings();
    check_clean();
  endtask

  task automatic run_mode_change();
    run_ab_to_abpim();
    run_abpim_to_ab();
    run_ring_alias();
  endtask

  // 21. AB-PIM WRS RIGHT AFTER A DROPPED AB WR
  pims_write last_dropped [2];

  // A RD under tCCD 200, then QUEUE_DEPTH AB WRs that enter the queue and
  // one more that is dropped, all with data one cycle late.
  task automatic after_drop_burst(int p);
    rd(p, 0, 0);
    for (int i = 0; i < QUEUE_DEPTH; i++) wr(p, i % 16, i, 1);
    wr(p, 5, 5, 1);
    last_dropped[p] = model.ch[p].waits[$];
  endtask

  // The next WR taken is an AB-PIM WR into entry 224 + col of the fill half,
  // which a staged read after a swap must find.
  task automatic after_drop_write(int p, int col);
    logic [255:0] data;
    drain(p);
    if (!last_dropped[p].dropped) fail($sformatf("bench: PC%0d last AB WR %0d of the burst was not dropped", p, last_dropped[p].index));
    mrw(p, MODE_ABPIM, 1);
    data = random_data();
    wr(p, 7, col, 1, data);
    mrw(p, MODE_KEEP, 0, 1);
    rd(p, 7, col);
    idle(20);
    if (model.ch[p].history[(1 - model.ch[p].fill) * 256 + 224 + col][$].data !== data) begin
      fail($sformatf("bench: PC%0d entry %0d does not hold the AB-PIM WR's data", p, 224 + col));
    end
    mrw(p, MODE_AB);
    idle(10);
  endtask

  // The second round has one more AB WR ahead of it, so that the dropped WRs
  // take pairing places of both parities, whatever the count before.
  task automatic run_write_after_drop();
    reset_timings();
    for (int p = 0; p < 2; p++) loop_kernel(p, SRC_NONE);
    credit_every = '{1, 1};
    idle(40);
    fork
      ring_drop_fill(0);
      ring_drop_fill(1);
    join
    for (int p = 0; p < 2; p++) loop_kernel(p, SRC_STAGED);
    reg_write(REG_TIMING_BASE + T_WTR, 1);
    reg_write(REG_TIMING_BASE + T_RTW, 1);
    for (int round = 0; round < 2; round++) begin
      if (round > 0) begin
        fork
          wr(0, 2, 2, 1);
          wr(1, 2, 2, 1);
        join
        idle(10);
      end
      reg_write(REG_TIMING_BASE + T_CCD, 200);
      pace_host = 0;
      fork
        after_drop_burst(0);
        after_drop_burst(1);
      join
      pace_host = 1;
      reg_write(REG_TIMING_BASE + T_CCD, 1);
      fork
        after_drop_write(0, 17 + round);
        after_drop_write(1, 20 + round);
      join
      for (int p = 0; p < 2; p++) expect_error(p, ERR_OVERFLOW, 1, "AB WRs behind a RD held by tCCD");
      reg_check(REG_ERROR);
      reg_write(REG_ERROR, 32'hffff);
    end
    fork
      close_and_leave(0);
      close_and_leave(1);
    join
    reset_timings();
    check_clean();
  endtask

  // 22. BUFFERED BEATS READ BACK
  // The entries of the two buffered beats, entry 0, the held reads' entry
  // and the entry of the WR they wait for
  function automatic int buffer_entry(int p, int i);
    int entries [5];
    entries = '{45 + p, 178 + p, 0, 105, 73};
    return entries[i];
  endfunction

  // Known data in the five entries of both halves
  task automatic buffer_setup(int p);
    int entry;
    mrw(p, MODE_ABPIM, 1);
    idle(2);
    open_row(p, 450 + p);
    for (int half = 0; half < 2; half++) begin
      if (half > 0) mrw(p, MODE_KEEP, 0, 1);
      for (int i = 0; i < 5; i++) begin
        entry = buffer_entry(p, i);
        wr(p, entry / 32, entry % 32, 2);
      end
    end
    idle(20);
  endtask

  // A staged read M held behind the data of an earlier WR, a swap and a WR B
  // whose beat is paired at the edge at which M issues, as in
  // overwrite_late_flow. M takes the port of the half, so the beat waits in
  // the write buffer.
  task automatic buffer_pass(int p, int entry);
    int read_index;
    int buffered;
    mrw(p, MODE_KEEP, 0, 1);
    wr(p, 2, 9, LATE_MAX - 2);
    read_index = model.ch[p].taken;
    rd(p, 3, 9);
    mrw(p, MODE_KEEP, 0, 1);
    buffered = model.ch[p].buffered;
    keep_reads = 0;
    wr(p, entry / 32, entry % 32, 1);
    keep_reads = 1;
    idle(30);
    if (!model.ch[p].issued_at.exists(read_index)) fail($sformatf("PC%0d held read %0d not seen", p, read_index));
    if (model.ch[p].buffered != buffered + 1) begin
      fail($sformatf("bench: PC%0d beat for entry %0d did not go through the write buffer", p, entry));
    end
  endtask

  // After a further swap, the entries of the buffered beats and entry 0
  task automatic buffer_readback(int p);
    int entry;
    mrw(p, MODE_KEEP, 0, 1);
    for (int i = 0; i < 3; i++) begin
      entry = buffer_entry(p, i);
      rd(p, entry / 32, entry % 32);
    end
    idle(20);
  endtask

  task automatic run_buffer_readback();
    reset_timings();
    for (int p = 0; p < 2; p++) loop_kernel(p, SRC_STAGED);
    credit_every = '{2, 2};
    idle(40);
    fork
      buffer_setup(0);
      buffer_setup(1);
    join
    for (int pass = 0; pass < 2; pass++) begin
      fork
        buffer_pass(0, buffer_entry(0, pass));
        buffer_pass(1, buffer_entry(1, pass));
      join
      for (int p = 0; p < 2; p++) expect_error(p, ERR_STAGING, 1, "WR paired as a read of its half issues");
      reg_check(REG_ERROR);
      reg_write(REG_ERROR, 32'h8080);
    end
    fork
      buffer_readback(0);
      buffer_readback(1);
    join
    fork
      close_and_leave(0);
      close_and_leave(1);
    join
    check_clean();
  endtask

  task automatic run_test();
    case (test)
      "workload": run_workload();
      "sb_peak": run_sb_peak();
      "kernel_load": run_kernel_load();
      "mode_switch": run_mode_switch();
      "staging_swap": run_staging_swap();
      "ab_write": run_ab_write();
      "overflow": run_overflow();
      "core_reset": run_core_reset();
      "mc_reset": run_mc_reset();
      "regport": run_regport();
      "errors": run_errors();
      "random": run_random();
      "ab_exit": run_exit_cases();
      "staging_overwrite": run_overwrite_cases();
      "row_cycle": run_row_cycle();
      "kernel_valid": run_kernel_valid();
      "ring_stale": run_ring_stale();
      "refused_write": run_refused_write_cases();
      "peak_clear": run_peak_clear();
      "peak_core_reset": run_peak_core_reset();
      "peak_mc_reset": run_peak_mc_reset();
      "closed_marking": run_closed_marking();
      "closed_precharge": run_closed_precharge();
      "ring_drop": run_ring_drop();
      "write_buffer": run_write_buffer();
      "kernel_done_edge": run_kernel_done_edge();
      "mode_change": run_mode_change();
      "ab_to_abpim": run_ab_to_abpim();
      "abpim_to_ab": run_abpim_to_ab();
      "ring_alias": run_ring_alias();
      "write_after_drop": run_write_after_drop();
      "buffer_readback": run_buffer_readback();
      default: fail($sformatf("unknown test %s", test));
    endcase
  endtask


  // WATCHDOG
  initial begin
    #(400000.0);
    fail($sformatf("watchdog: test %s still running at edge %0d", test, cyc));
  end

  initial begin
    int code;
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("seed=%d", seed));
    trace = $test$plusargs("trace");
    code = 0;
    for (int i = 0; i < test.len(); i++) code = code * 31 + int'(test[i]);
    void'($urandom(32'(code) ^ 32'(seed * 7919)));
    mc_phase_ns = 0.317 + 0.001 * real'((code + seed * 389) % 4000) + ((code % 2) ? 0.0 : 0.0007);
`ifndef PIMS_TB_DEPTH
    if (QUEUE_DEPTH != 16) fail("bench: QUEUE_DEPTH set without PIMS_TB_DEPTH, so the design keeps 16");
`endif
    model = new(QUEUE_DEPTH);
    start();
    run_test();
    idle(40);
    for (int p = 0; p < 2; p++) begin
      note($sformatf("PC%0d staged reads of later WR data %0d, WRs over a waiting read %0d",
                     p, model.ch[p].later_reads, model.ch[p].overtaken));
      note($sformatf("PC%0d beats kept in the write buffer %0d, heads held by a full buffer %0d",
                     p, model.ch[p].buffered, model.ch[p].buffer_holds));
    end
    if (!failed) $display("BENCH PASS");
    $finish;
  end

endmodule
