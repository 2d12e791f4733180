`timescale 1ps/1ps

module pims_reset_xcheck;

  import pims_pkg::*;

  localparam int CLK_PERIOD = 1250;
  localparam int MC_CLK_PERIOD = 5000;
  localparam int MC_CLK_OFFSET = 1700;    // mc_clk edges fall between clk edges
  localparam int RESET_MC_CYCLES = 8;
  localparam int IDLE_CLK_CYCLES = 64;
  localparam int SETTLE_EDGES = 3;        // reset acts at the second edge
  localparam int OWN_RISE = 2;            // edges from a sampled entering write
  localparam int DRAIN = 8;               // edges from a sampled leaving write
  localparam int COLUMN_WAIT = 64;        // tRCD + 3 x tFAW at the reset values, and 2
  localparam int COLUMN_GAP = 8;          // above tRTW and tWTR
  localparam int PRE_WAIT = 112;          // above tRAS + 3 x tFAW and the last WR's tWR
  localparam int ACK_GUARD = 64;          // mc_clk edges
  localparam int TIME_LIMIT_CYCLES = 20000;
  localparam int MISMATCH_REPORTS = 20;

  logic clk = 1'b0;
  logic mc_clk = 1'b0;
  logic rst_n = 1'b0;
  logic mc_rst_n = 1'b0;

  // channel inputs, the same command on both pseudo-channels
  logic         cmd_valid = 1'b0;
  logic [2:0]   cmd_op = '0;
  logic [3:0]   cmd_bank = '0;
  logic [13:0]  cmd_row = '0;
  logic [4:0]   cmd_col = '0;
  logic         wdata_valid = 1'b0;
  logic [255:0] wdata [2] = '{'0, '0};
  logic [1:0]   credit = 2'b00;

  // register port
  logic         mc_req = 1'b0;
  logic         mc_we = 1'b0;
  logic [11:0]  mc_addr = '0;
  logic [31:0]  mc_wdata = '0;

  logic         tsv_valid [2];
  logic         tsv_own [2];
  logic [3:0]   tsv_cmd [2];
  logic [31:0]  tsv_uop [2];
  logic [15:0]  tsv_bank_mask [2];
  logic [13:0]  tsv_row [2];
  logic [4:0]   tsv_col [2];
  logic         tsv_opnd_valid [2];
  logic [287:0] tsv_opnd [2];
  logic         mc_ack;
  logic [31:0]  mc_rdata;
  logic [15:0]  scan_out;

  pims dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .cc_pc0_cmd_valid  (cmd_valid),
    .cc_pc0_cmd_op     (cmd_op),
    .cc_pc0_cmd_bank   (cmd_bank),
    .cc_pc0_cmd_row    (cmd_row),
    .cc_pc0_cmd_col    (cmd_col),
    .cc_pc0_wdata_valid(wdata_valid),
    .cc_pc0_wdata      (wdata[0]),
    .cc_pc1_cmd_valid  (cmd_valid),
    .cc_pc1_cmd_op     (cmd_op),
    .cc_pc1_cmd_bank   (cmd_bank),
    .cc_pc1_cmd_row    (cmd_row),
    .cc_pc1_cmd_col    (cmd_col),
    .cc_pc1_wdata_valid(wdata_valid),
    .cc_pc1_wdata      (wdata[1]),
    .tsv_pc0_valid     (tsv_valid[0]),
    .tsv_pc0_own       (tsv_own[0]),
    .tsv_pc0_cmd       (tsv_cmd[0]),
    .tsv_pc0_uop       (tsv_uop[0]),
    .tsv_pc0_bank_mask (tsv_bank_mask[0]),
    .tsv_pc0_row       (tsv_row[0]),
    .tsv_pc0_col       (tsv_col[0]),
    .tsv_pc0_opnd_valid(tsv_opnd_valid[0]),
    .tsv_pc0_opnd      (tsv_opnd[0]),
    .tsv_pc1_valid     (tsv_valid[1]),
    .tsv_pc1_own       (tsv_own[1]),
    .tsv_pc1_cmd       (tsv_cmd[1]),
    .tsv_pc1_uop       (tsv_uop[1]),
    .tsv_pc1_bank_mask (tsv_bank_mask[1]),
    .tsv_pc1_row       (tsv_row[1]),
    .tsv_pc1_col       (tsv_col[1]),
    .tsv_pc1_opnd_valid(tsv_opnd_valid[1]),
    .tsv_pc1_opnd      (tsv_opnd[1]),
    .pm_credit         (credit),
    .mc_clk            (mc_clk),
    .mc_rst_n          (mc_rst_n),
    .mc_req            (mc_req),
    .mc_we             (mc_we),
    .mc_addr           (mc_addr),
    .mc_wdata          (mc_wdata),
    .mc_ack            (mc_ack),
    .mc_rdata          (mc_rdata),
    .scan_en           (1'b0),
    .scan_in           (16'd0),
    .scan_out          (scan_out)
  );

  // CLOCKS
  always #(CLK_PERIOD / 2) clk = ~clk;

  initial begin
    #(MC_CLK_OFFSET);
    forever #(MC_CLK_PERIOD / 2) mc_clk = ~mc_clk;
  end

  int clk_edges = 0;
  int mc_clk_edges = 0;
  int release_edge = -1;
  string phase = "reset";

  always @(posedge clk) clk_edges++;
  always @(posedge mc_clk) mc_clk_edges++;

  // REPORTS
  int unknown_count = 0;
  int mismatch_count = 0;
  int checked_cycles = 0;

  function automatic string when();
    if (release_edge < 0) begin
      return $sformatf("clk edge %0d (in reset, %0t ps)", clk_edges, $time);
    end
    return $sformatf("clk edge %0d (%0d after release, %s, %0t ps)", clk_edges, clk_edges - release_edge, phase, $time);
  endfunction

  // The first unknown sample of each output is reported at once, the span at the end.
  string unknown_name [$];
  string unknown_first [$];
  int unknown_last [$];
  int unknown_samples [$];

  task automatic check_known(input string name, input logic [287:0] value);
    int index;
    if ((^value) === 1'bx) begin
      index = -1;
      foreach (unknown_name[i]) begin
        if (unknown_name[i] == name) index = i;
      end
      if (index < 0) begin
        $display("unknown: %s is %0h at %s", name, value, when());
        unknown_name.push_back(name);
        unknown_first.push_back(when());
        unknown_last.push_back(0);
        unknown_samples.push_back(0);
        index = unknown_name.size() - 1;
      end
      unknown_last[index] = clk_edges;
      unknown_samples[index]++;
      unknown_count++;
    end
  endtask

  task automatic mismatch(input string text);
    if (mismatch_count < MISMATCH_REPORTS) begin
      $display("mismatch: %s at %s", text, when());
    end
    mismatch_count++;
  endtask

  // EXPECTED TSV STREAM
  // One ring of 64 entries per pseudo-channel, at index 64 p + slot.
  localparam int FIELD_BITS = 4 + 32 + 16 + 14 + 5 + 1;  // {cmd, uop, bank_mask, row, col, opnd_valid}

  logic [FIELD_BITS-1:0] expected_fields [0:127];
  logic                  expected_known [0:127];  // the operand's data bits are predicted
  logic [255:0]          expected_data [0:127];
  int expected_tail [2] = '{0, 0};
  int expected_head [2] = '{0, 0};
  int tsv_commands [2] = '{0, 0};

  task automatic expect_tsv(input int p, input logic [3:0] cmd, input logic [31:0] uop, input logic [15:0] bank_mask,
                            input logic [13:0] row, input logic [4:0] col, input logic opnd_valid,
                            input logic opnd_known = 1'b0, input logic [255:0] data = '0);
    int slot;
    slot = 64 * p + expected_tail[p] % 64;
    expected_fields[slot] = {cmd, uop, bank_mask, row, col, opnd_valid};
    expected_known[slot] = opnd_known;
    expected_data[slot] = data;
    expected_tail[p]++;
  endtask

  task automatic check_tsv(input int p);
    logic [FIELD_BITS-1:0] seen;
    int slot;
    string pc;
    pc = $sformatf("tsv_pc%0d", p);
    if (expected_head[p] == expected_tail[p]) begin
      mismatch($sformatf("%s_valid high with no command expected (cmd %h)", pc, tsv_cmd[p]));
      return;
    end
    slot = 64 * p + expected_head[p] % 64;
    expected_head[p]++;
    seen = {tsv_cmd[p], tsv_uop[p], tsv_bank_mask[p], tsv_row[p], tsv_col[p], tsv_opnd_valid[p]};
    if (seen !== expected_fields[slot]) begin
      mismatch($sformatf("%s command %0d has {cmd, uop, mask, row, col, opnd_valid} %h, expected %h",
                         pc, tsv_commands[p], seen, expected_fields[slot]));
    end else if (expected_known[slot] && tsv_opnd[p][255:0] !== expected_data[slot]) begin
      mismatch($sformatf("%s command %0d operand data %h, expected %h", pc, tsv_commands[p], tsv_opnd[p][255:0],
                         expected_data[slot]));
    end
  endtask

  // OWNERSHIP RULE
  // Edge numbers of the latest sampled entering and leaving configuration writes.
  int enter_edge [2] = '{-100, -100};
  int leave_edge [2] = '{-50, -50};

  // 0 low, 1 high, 2 either
  function automatic int own_rule(input int p, input int edge_now);
    if (enter_edge[p] > leave_edge[p]) begin
      return (edge_now >= enter_edge[p] + OWN_RISE) ? 1 : 0;
    end
    if (edge_now <= leave_edge[p] + 1) begin
      return 1;
    end
    if (edge_now <= leave_edge[p] + DRAIN) begin
      return 2;
    end
    return 0;
  endfunction

  // CHECKS
  // Sampled mid-cycle. $isunknown is avoided because Icarus 13 reports a
  // concatenation of nets as unknown, so each output is tested by reduction.
  always @(negedge clk) begin
    if (clk_edges >= SETTLE_EDGES) begin
      checked_cycles++;
      for (int p = 0; p < 2; p++) begin
        string pc;
        int rule;
        pc = $sformatf("tsv_pc%0d", p);
        check_known({pc, "_valid"}, tsv_valid[p]);
        check_known({pc, "_own"}, tsv_own[p]);
        check_known({pc, "_cmd"}, tsv_cmd[p]);
        check_known({pc, "_uop"}, tsv_uop[p]);
        check_known({pc, "_bank_mask"}, tsv_bank_mask[p]);
        check_known({pc, "_row"}, tsv_row[p]);
        check_known({pc, "_col"}, tsv_col[p]);
        check_known({pc, "_opnd_valid"}, tsv_opnd_valid[p]);
        check_known({pc, "_opnd"}, tsv_opnd[p]);

        // an unknown own is counted above
        rule = own_rule(p, clk_edges);
        if (rule != 2 && tsv_own[p] === 1'(!rule)) begin
          mismatch($sformatf("%s_own is %b, expected %0d", pc, tsv_own[p], rule));
        end
        if (tsv_valid[p] === 1'b1 && tsv_own[p] !== 1'b1) begin
          mismatch($sformatf("%s_valid high while %s_own is %b", pc, pc, tsv_own[p]));
        end
        if (tsv_opnd_valid[p] === 1'b1 && tsv_valid[p] !== 1'b1) begin
          mismatch($sformatf("%s_opnd_valid high without %s_valid", pc, pc));
        end
        if (tsv_valid[p] === 1'b1) begin
          check_tsv(p);
          tsv_commands[p]++;
        end
      end
    end
  end

  always @(negedge mc_clk) begin
    if (mc_clk_edges >= SETTLE_EDGES) begin
      check_known("mc_ack", mc_ack);
      check_known("mc_rdata", mc_rdata);
    end
  end

  // CHANNEL STIMULUS
  // Every task starts and ends just after a falling clk edge.
  task automatic idle(input int cycles);
    repeat (cycles) @(negedge clk);
  endtask

  task automatic command(input logic [2:0] op, input int bank = 0, input int row = 0, input int col = 0);
    cmd_valid = 1'b1;
    cmd_op = op;
    cmd_bank = 4'(bank);
    cmd_row = 14'(row);
    cmd_col = 5'(col);
    @(negedge clk);
    cmd_valid = 1'b0;
  endtask

  task automatic configure(input logic [1:0] mode, input bit restart = 1'b0, input bit swap = 1'b0);
    for (int p = 0; p < 2; p++) begin
      if (mode == MODE_AB || mode == MODE_ABPIM) begin
        if (enter_edge[p] < leave_edge[p]) enter_edge[p] = clk_edges + 1;
      end else if (mode == MODE_SB) begin
        leave_edge[p] = clk_edges + 1;
      end
    end
    command(OP_MRW, CONFIG_MR, {10'd0, swap, restart, mode});
  endtask

  task automatic activate(input int row);
    for (int p = 0; p < 2; p++) begin
      for (int g = 0; g < 4; g++) begin
        expect_tsv(p, TSV_ACT, '0, 16'h000f << (4 * g), 14'(row), '0, 1'b0);
      end
    end
    command(OP_ACT, 5, row);
  endtask

  task automatic precharge();
    for (int p = 0; p < 2; p++) begin
      expect_tsv(p, TSV_PRE, '0, 16'hffff, '0, '0, 1'b0);
    end
    command(OP_PRE, 5);
  endtask

  // The beat two cycles after its WR.
  task automatic beat(input int first_data);
    idle(1);
    for (int p = 0; p < 2; p++) wdata[p] = pattern(p, first_data);
    wdata_valid = 1'b1;
    @(negedge clk);
    wdata_valid = 1'b0;
  endtask

  function automatic logic [255:0] pattern(input int p, input int n);
    return {8{32'(32'hc0de_0000 + 32'h100 * p + n)}};
  endfunction

  // REGISTER PORT
  int register_accesses = 0;

  task automatic register_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                                 output logic [31:0] value);
    int guard;
    @(negedge mc_clk);
    mc_we = write;
    mc_addr = address;
    mc_wdata = data;
    mc_req = 1'b1;
    guard = 0;
    do begin
      @(posedge mc_clk);
      guard++;
    end while (mc_ack !== 1'b1 && guard < ACK_GUARD);
    if (mc_ack !== 1'b1) mismatch($sformatf("no mc_ack for register %h", address));
    value = mc_rdata;
    @(negedge mc_clk);
    mc_req = 1'b0;
    guard = 0;
    do begin
      @(posedge mc_clk);
      guard++;
    end while (mc_ack !== 1'b0 && guard < ACK_GUARD);
    if (mc_ack !== 1'b0) mismatch($sformatf("mc_ack stays high after register %h", address));
    register_accesses++;
    @(negedge clk);
  endtask

  task automatic register_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] value;
    register_access(1'b1, address, data, value);
  endtask

  // Every bit must be known, and the bits under mask must match.
  task automatic register_check(input string name, input logic [11:0] address, input logic [31:0] mask,
                                input logic [31:0] want);
    logic [31:0] value;
    register_access(1'b0, address, '0, value);
    check_known(name, value);
    if ((value & mask) !== (want & mask)) begin
      mismatch($sformatf("%s read %h, expected %h under mask %h", name, value, want, mask));
    end
    $display("read: %s %h at %s", name, value, when());
  endtask

  // Status bits other than the credit counts.
  localparam logic [31:0] STATUS_MASK = 32'hff00_00ff;

  // MICROKERNEL
  function automatic logic [63:0] kernel_word(input logic [31:0] instr, input logic [1:0] source, input int index = 0);
    return {24'd0, 3'd0, 3'(index), source, instr};
  endfunction

  function automatic logic [15:0] scalar_value(input int p);
    return (p == 0) ? 16'h3c00 : 16'hc000;
  endfunction

  logic [63:0] kernel [4];

  initial begin
    kernel[0] = kernel_word({INSTR_MOV, 28'h0000_011}, SRC_SCALAR, 1);
    kernel[1] = kernel_word({INSTR_ADD, 28'h0000_022}, SRC_NONE);
    kernel[2] = kernel_word({INSTR_MUL, 28'h0000_033}, SRC_SCALAR, 1);
    kernel[3] = kernel_word({INSTR_EXIT, 28'h0000_044}, SRC_NONE);
  end

  task automatic load_kernels();
    for (int p = 0; p < 2; p++) begin
      for (int w = 0; w < 4; w++) begin
        register_write(12'h800 + 12'(12'h200 * p) + 12'(2 * w), kernel[w][31:0]);
        register_write(12'h800 + 12'(12'h200 * p) + 12'(2 * w + 1), kernel[w][63:32]);
      end
      register_write(REG_SCALAR_BASE + 12'(8 * p + 1), {16'd0, scalar_value(p)});
    end
    register_write(REG_KERNEL_DONE, 32'h3);
  endtask

  // TRAFFIC
  // One round in a block mode: entry, an all-bank activate, RD, WR, RD, WR
  // with their data, a precharge, a swap and the return to SB.
  task automatic round(input logic [1:0] mode, input bit restart, input int row, input int first_data);
    logic [3:0]   tsv_op;
    logic [31:0]  uop;
    logic         opnd_valid;
    logic [255:0] data;
    int           step;

    configure(mode, restart);
    credit = 2'b11;
    idle(24);
    activate(row);
    idle(COLUMN_WAIT - 1);

    step = 0;
    for (int i = 0; i < 4; i++) begin
      logic write;
      write = (i % 2) == 1;
      for (int p = 0; p < 2; p++) begin
        if (mode == MODE_AB) begin
          tsv_op = write ? TSV_WR : TSV_RD;
          uop = '0;
          opnd_valid = write;
          data = pattern(p, first_data + i);
        end else begin
          tsv_op = write ? TSV_PIM_WR : TSV_PIM_RD;
          // without a kernel the sequencer is stopped and every step is the NOP micro-op
          uop = restart ? kernel[step][31:0] : 32'd0;
          opnd_valid = restart && kernel[step][33:32] == SRC_SCALAR;
          data = {16{scalar_value(p)}};
        end
        expect_tsv(p, tsv_op, uop, 16'hffff, '0, 5'(4 * i + 3), opnd_valid, opnd_valid, data);
      end
      step++;
      command(write ? OP_WR : OP_RD, 2, 0, 4 * i + 3);
      if (write) begin
        beat(first_data + i);
        idle(COLUMN_GAP - 3);
      end else begin
        idle(COLUMN_GAP - 1);
      end
    end

    idle(PRE_WAIT - COLUMN_WAIT - 4 * COLUMN_GAP);
    precharge();
    idle(4);
    configure(MODE_KEEP, 1'b0, 1'b1);
    idle(8);
    configure(MODE_SB);
    credit = 2'b00;
    idle(2 * DRAIN);
  endtask

  // RESET, IDLE, TRAFFIC, VERDICT
  initial begin
    repeat (RESET_MC_CYCLES) @(posedge mc_clk);
    #(CLK_PERIOD / 3);
    rst_n = 1'b1;
    mc_rst_n = 1'b1;
    release_edge = clk_edges;
    phase = "idle";
    idle(IDLE_CLK_CYCLES);

    // The first entering write must find every gated flop reset.
    phase = "AB-PIM without kernel";
    round(MODE_ABPIM, 1'b0, 14'h1234, 0);
    register_check("ERROR", REG_ERROR, 32'hffff_ffff, 32'h0808);
    register_write(REG_ERROR, 32'h0808);
    register_check("STATUS", REG_STATUS, STATUS_MASK, 32'h0);

    phase = "AB";
    round(MODE_AB, 1'b0, 14'h2345, 4);
    register_check("ERROR", REG_ERROR, 32'hffff_ffff, 32'h0);

    phase = "kernel load";
    load_kernels();
    register_check("STATUS", REG_STATUS, STATUS_MASK, 32'h30);

    phase = "AB-PIM with kernel";
    round(MODE_ABPIM, 1'b1, 14'h3456, 8);
    register_check("ERROR", REG_ERROR, 32'hffff_ffff, 32'h0);
    register_check("STATUS", REG_STATUS, STATUS_MASK, 32'h30);
    phase = "end";
    idle(8);

    for (int p = 0; p < 2; p++) begin
      if (expected_head[p] != expected_tail[p]) begin
        mismatch($sformatf("tsv_pc%0d gave %0d of %0d expected commands", p, expected_head[p], expected_tail[p]));
      end
    end

    foreach (unknown_name[i]) begin
      $display("unknown: %s in %0d samples, first at %s, last at clk edge %0d", unknown_name[i], unknown_samples[i],
               unknown_first[i], unknown_last[i]);
    end
    $display("FIGURE xcheck_cycles %0d", checked_cycles);
    $display("FIGURE xcheck_unknown_samples %0d", unknown_count);
    $display("FIGURE xcheck_mismatches %0d", mismatch_count);
    if (checked_cycles == 0) begin
      $fatal(1, "XCHECK FAIL: no cycle was checked");
    end
    if (unknown_count != 0 || mismatch_count != 0) begin
      $fatal(1, "XCHECK FAIL: %0d unknown output samples and %0d mismatches", unknown_count, mismatch_count);
    end
    $display("XCHECK PASS: outputs known in %0d clk cycles, %0d and %0d TSV commands as expected, %0d register accesses",
             checked_cycles, tsv_commands[0], tsv_commands[1], register_accesses);
    $finish;
  end

  initial begin
    #(TIME_LIMIT_CYCLES * CLK_PERIOD);
    $fatal(1, "XCHECK FAIL: time limit of %0d clk cycles reached in %s", TIME_LIMIT_CYCLES, phase);
  end

endmodule
