`timescale 1ps/1ps

module pims_clock_gates;

  import pims_pkg::*;

  localparam int CLK_PERIOD = 1250;
  localparam int MC_CLK_PERIOD = 5000;
  localparam int MC_CLK_OFFSET = 1700;    // mc_clk edges fall between clk edges
  localparam int RESET_MC_CYCLES = 8;
  localparam int QUIET_WAIT = 260;        // busy holds the root gate for 255 cycles after the last issue
  localparam int QUIET_EDGES = 200;
  localparam int ENTRY_EDGES = 16;
  localparam int WRITE_TAIL = 16;         // clk cycles watched after mc_ack falls
  localparam int ACK_GUARD = 64;          // mc_clk edges
  localparam int HISTORY = 8192;          // clk edges recorded
  localparam int TIME_LIMIT_CYCLES = 12000;
  localparam int REFRESH_CYCLES = 16;     // tRFC while the queue is filled
  localparam int FILL_REFRESHES = 4;
  localparam int FILL_DRAIN = 120;        // cycles for the refreshes to leave the queue

  localparam logic [63:0] KERNEL_WORD = {32'h0000_00c3, INSTR_EXIT, 28'h5a5_c3e1};

  logic clk = 1'b0;
  logic mc_clk = 1'b0;
  logic rst_n = 1'b0;
  logic mc_rst_n = 1'b0;

  // channel inputs, one pseudo-channel at a time
  logic         cmd_valid [2] = '{1'b0, 1'b0};
  logic [2:0]   cmd_op [2] = '{'0, '0};
  logic [3:0]   cmd_bank [2] = '{'0, '0};
  logic [13:0]  cmd_row [2] = '{'0, '0};
  logic [4:0]   cmd_col [2] = '{'0, '0};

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
    .cc_pc0_cmd_valid  (cmd_valid[0]),
    .cc_pc0_cmd_op     (cmd_op[0]),
    .cc_pc0_cmd_bank   (cmd_bank[0]),
    .cc_pc0_cmd_row    (cmd_row[0]),
    .cc_pc0_cmd_col    (cmd_col[0]),
    .cc_pc0_wdata_valid(1'b0),
    .cc_pc0_wdata      (256'd0),
    .cc_pc1_cmd_valid  (cmd_valid[1]),
    .cc_pc1_cmd_op     (cmd_op[1]),
    .cc_pc1_cmd_bank   (cmd_bank[1]),
    .cc_pc1_cmd_row    (cmd_row[1]),
    .cc_pc1_cmd_col    (cmd_col[1]),
    .cc_pc1_wdata_valid(1'b0),
    .cc_pc1_wdata      (256'd0),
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
    .pm_credit         (2'b00),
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

  always @(posedge clk) clk_edges++;

  // GATED CLOCKS
  int root_edges [2] = '{0, 0};
  int kernel_edges [2] = '{0, 0};

  always @(posedge dut.u_pc0.root_clk) root_edges[0]++;
  always @(posedge dut.u_pc1.root_clk) root_edges[1]++;
  always @(posedge dut.u_pc0.kernel_clk) kernel_edges[0]++;
  always @(posedge dut.u_pc1.kernel_clk) kernel_edges[1]++;

  int input_edges [2] = '{0, 0};
  int wdata_edges [2] = '{0, 0};

  always @(posedge dut.u_pc0.input_clk) input_edges[0]++;
  always @(posedge dut.u_pc1.input_clk) input_edges[1]++;
  always @(posedge dut.u_pc0.wdata_clk) wdata_edges[0]++;
  always @(posedge dut.u_pc1.wdata_clk) wdata_edges[1]++;

  // Icarus counts a step to x as a rising edge, so an unknown gated clock
  // after reset fails the run.
  bit released = 1'b0;
  int unknown_clocks = 0;

  task automatic check_clock(input string name, input logic value);
    if (released && value !== 1'b0 && value !== 1'b1) begin
      if (unknown_clocks == 0) $display("unknown: %s at clk edge %0d", name, clk_edges);
      unknown_clocks++;
    end
  endtask

  always @(dut.u_pc0.root_clk) check_clock("u_pc0.root_clk", dut.u_pc0.root_clk);
  always @(dut.u_pc1.root_clk) check_clock("u_pc1.root_clk", dut.u_pc1.root_clk);
  always @(dut.u_pc0.kernel_clk) check_clock("u_pc0.kernel_clk", dut.u_pc0.kernel_clk);
  always @(dut.u_pc1.kernel_clk) check_clock("u_pc1.kernel_clk", dut.u_pc1.kernel_clk);

  // EDGE HISTORY
  // Bit n is set when the gated clock passed clk edge n (edge 0 is the first).
  // It is written at the falling edge that follows, once the gated edge and
  // the kernel RAM write of that edge have settled.
  logic [HISTORY-1:0] root_passed [2];
  logic [HISTORY-1:0] kernel_passed [2];
  logic [HISTORY-1:0] word_landed;        // the watched kernel word holds its new value
  int root_mark [2] = '{0, 0};
  int kernel_mark [2] = '{0, 0};
  int recorded = 0;
  int watch_pc = 0;
  logic [7:0] watch_addr = '0;
  logic [63:0] watch_word = '0;

  function automatic logic [63:0] kernel_ram_word(input int p, input logic [7:0] address);
    if (p == 0) return dut.u_pc0.u_sequencer.u_kernel_ram.u_ram.mem[address];
    return dut.u_pc1.u_sequencer.u_kernel_ram.u_ram.mem[address];
  endfunction

  always @(negedge clk) begin
    if (clk_edges > 0 && clk_edges <= HISTORY) begin
      for (int p = 0; p < 2; p++) begin
        root_passed[p][clk_edges - 1] = root_edges[p] != root_mark[p];
        kernel_passed[p][clk_edges - 1] = kernel_edges[p] != kernel_mark[p];
        root_mark[p] = root_edges[p];
        kernel_mark[p] = kernel_edges[p];
      end
      word_landed[clk_edges - 1] = kernel_ram_word(watch_pc, watch_addr) === watch_word;
      recorded = clk_edges;
    end
  end

  // REPORTS
  int items = 0;
  int errors = 0;
  string failed [$];

  task automatic wait_recorded(input int last);
    wait (recorded > last);
  endtask

  function automatic int passed_count(input logic [HISTORY-1:0] passed, input int first, input int count);
    int total;
    total = 0;
    for (int e = first; e < first + count; e++) total += int'(passed[e]);
    return total;
  endfunction

  // edge 0 on the left
  function automatic string pattern(input logic [HISTORY-1:0] passed, input int first, input int count);
    string text;
    text = "";
    for (int e = first; e < first + count; e++) text = {text, passed[e] ? "1" : "0"};
    return text;
  endfunction

  task automatic verdict(input string name, input bit good, input string text);
    items++;
    if (good && errors == 0) begin
      $display("pass PC%s: %s", name, text);
    end else begin
      $display("FAIL PC%s: %s", name, text);
      failed.push_back({"PC", name});
    end
    errors = 0;
  endtask

  // CHANNEL STIMULUS
  // Every task starts and ends just after a falling clk edge.
  task automatic idle(input int cycles);
    repeat (cycles) @(negedge clk);
  endtask

  task automatic command(input int p, input logic [2:0] op, input int bank = 0, input int row = 0);
    cmd_valid[p] = 1'b1;
    cmd_op[p] = op;
    cmd_bank[p] = 4'(bank);
    cmd_row[p] = 14'(row);
    @(negedge clk);
    cmd_valid[p] = 1'b0;
  endtask

  task automatic configure(input int p, input logic [1:0] mode, input bit restart = 1'b0);
    command(p, OP_MRW, CONFIG_MR, {12'd0, restart, mode});
  endtask

  // REGISTER PORT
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
    if (mc_ack !== 1'b1) begin
      $display("error: no mc_ack for register %h", address);
      errors++;
    end
    value = mc_rdata;
    @(negedge mc_clk);
    mc_req = 1'b0;
    guard = 0;
    do begin
      @(posedge mc_clk);
      guard++;
    end while (mc_ack !== 1'b0 && guard < ACK_GUARD);
    if (mc_ack !== 1'b0) begin
      $display("error: mc_ack stays high after register %h", address);
      errors++;
    end
    @(negedge clk);
  endtask

  task automatic register_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    register_access(1'b1, address, data, ignored);
  endtask

  function automatic logic [11:0] kernel_address(input int p, input int w, input bit high);
    return 12'h800 + 12'(12'h200 * p) + 12'(2 * w) + 12'(high);
  endfunction

  // ITEMS
  task automatic quiet(input int first_pc, input int last_pc, input string name);
    int first;
    int root_count;
    int kernel_count;
    idle(QUIET_WAIT);
    first = clk_edges;
    idle(QUIET_EDGES);
    wait_recorded(first + QUIET_EDGES - 1);
    for (int p = first_pc; p <= last_pc; p++) begin
      root_count = passed_count(root_passed[p], first, QUIET_EDGES);
      kernel_count = passed_count(kernel_passed[p], first, QUIET_EDGES);
      verdict($sformatf("%0d %s", p, name), root_count == 0 && kernel_count == 0,
              $sformatf("root %0d, kernel %0d of %0d edges, expected none", root_count, kernel_count, QUIET_EDGES));
    end
  endtask

  task automatic entry(input int p, input logic [1:0] mode, input bit restart, input string name);
    int first;
    string root_text;
    string kernel_text;
    string root_want;
    string kernel_want;
    first = clk_edges;
    configure(p, mode, restart);
    idle(ENTRY_EDGES - 1);
    wait_recorded(first + ENTRY_EDGES - 1);
    root_text = pattern(root_passed[p], first, ENTRY_EDGES);
    kernel_text = pattern(kernel_passed[p], first, ENTRY_EDGES);
    root_want = "0";
    kernel_want = "00";
    while (root_want.len() < ENTRY_EDGES) root_want = {root_want, "1"};
    while (kernel_want.len() < ENTRY_EDGES) kernel_want = {kernel_want, "1"};
    verdict($sformatf("%0d %s", p, name), root_text == root_want && kernel_text == kernel_want,
            $sformatf("root %s, kernel %s from edge 0, expected %s, %s", root_text, kernel_text, root_want, kernel_want));
  endtask

  // The low half only loads a register in pims_config. The high half is
  // written to the RAM two edges after pims_config takes it.
  task automatic kernel_half(input int p, input bit high, input string name);
    int first;
    int last;
    int root_count;
    int kernel_count;
    int kernel_first;
    int landing;
    bit good;
    string kernel_text;
    string landing_text;
    watch_pc = p;
    watch_addr = 8'd0;
    watch_word = KERNEL_WORD;
    first = clk_edges;
    register_write(kernel_address(p, 0, high), high ? KERNEL_WORD[63:32] : KERNEL_WORD[31:0]);
    idle(WRITE_TAIL);
    last = clk_edges - 1;
    wait_recorded(last);
    root_count = passed_count(root_passed[p], first, last - first + 1);
    kernel_count = passed_count(kernel_passed[p], first, last - first + 1);
    kernel_first = -1;
    landing = -1;
    for (int e = last; e >= first; e--) begin
      if (kernel_passed[p][e]) kernel_first = e;
      if (word_landed[e]) landing = e;
    end
    if (!high) begin
      verdict($sformatf("%0d %s", p, name), root_count == 0 && kernel_count == 0 && landing < 0,
              $sformatf("root %0d, kernel %0d of %0d edges, word %0s, expected none", root_count, kernel_count,
                        last - first + 1, landing < 0 ? "unchanged" : "written"));
      return;
    end
    good = root_count == 0 && kernel_count == 2 && kernel_first >= 0;
    if (good) good = kernel_passed[p][kernel_first + 1] && landing == kernel_first + 1;
    kernel_text = "none";
    landing_text = "not written";
    if (kernel_first >= 0) kernel_text = $sformatf("%s from edge %0d", pattern(kernel_passed[p], kernel_first, 4), kernel_first - first);
    if (landing >= 0) landing_text = $sformatf("written at edge %0d", landing - first);
    verdict($sformatf("%0d %s", p, name), good,
            $sformatf("root %0d, kernel %0d of %0d edges, kernel %s, word %s, expected 2 consecutive kernel edges with the write on the second",
                      root_count, kernel_count, last - first + 1, kernel_text, landing_text));
  endtask

  // PEAK CLEAR
  // Refreshes in AB mode fill the queue, since the bench gives no credits for
  // an ACT. A smaller tRFC lets them drain within the quiet wait.
  task automatic fill(input int p);
    configure(p, MODE_AB);
    repeat (FILL_REFRESHES) command(p, OP_REF);
    idle(FILL_DRAIN);
    configure(p, MODE_SB);
  endtask

  function automatic logic [4:0] peak_field(input logic [31:0] word, input int p);
    return word[8*p +: 5];
  endfunction

  function automatic logic [361:0] tsv_word(input int p);
    return {tsv_valid[p], tsv_own[p], tsv_cmd[p], tsv_uop[p], tsv_bank_mask[p], tsv_row[p], tsv_col[p],
            tsv_opnd_valid[p], tsv_opnd[p]};
  endfunction

  // Each channel whose bit is set takes exactly one root edge, and no
  // channel takes a kernel, input or write-data edge.
  task automatic peak_write(input logic [31:0] data, input string name);
    int first;
    int last;
    int root_base [2];
    int kernel_base [2];
    int input_base [2];
    int wdata_base [2];
    int root_count;
    int kernel_count;
    int input_count;
    int wdata_count;
    int root_want;
    logic [361:0] tsv_before [2];
    for (int p = 0; p < 2; p++) begin
      root_base[p] = root_edges[p];
      kernel_base[p] = kernel_edges[p];
      input_base[p] = input_edges[p];
      wdata_base[p] = wdata_edges[p];
      tsv_before[p] = tsv_word(p);
    end
    first = clk_edges;
    register_write(REG_PEAK, data);
    idle(WRITE_TAIL);
    last = clk_edges - 1;
    wait_recorded(last);
    for (int p = 0; p < 2; p++) begin
      root_count = root_edges[p] - root_base[p];
      kernel_count = kernel_edges[p] - kernel_base[p];
      input_count = input_edges[p] - input_base[p];
      wdata_count = wdata_edges[p] - wdata_base[p];
      root_want = int'(data[8*p]);
      verdict($sformatf("%0d %s", p, name),
              root_count == root_want && kernel_count == 0 && input_count == 0 && wdata_count == 0
              && tsv_word(p) === tsv_before[p],
              $sformatf("root %0d, kernel %0d, input %0d, wdata %0d of %0d edges, TSV outputs %0s, expected root %0d and no other",
                        root_count, kernel_count, input_count, wdata_count, last - first + 1,
                        tsv_word(p) === tsv_before[p] ? "held" : "changed", root_want));
    end
  endtask

  task automatic peak_clear_case(input int p);
    int other;
    logic [31:0] word;
    logic [4:0] filled;
    other = 1 - p;
    fill(p);
    quiet(p, p, "quiet after the queue fill");
    register_access(1'b0, REG_PEAK, '0, word);
    filled = peak_field(word, p);
    verdict($sformatf("%0d peak after the fill", p), filled != 5'd0 && filled !== 5'bx,
            $sformatf("PEAK %h, expected a peak above 0", word));
    peak_write(32'hffff_fefe, $sformatf("PEAK write with neither bit, PC%0d filled", p));
    peak_write(32'(1 << (8 * other)), $sformatf("PEAK write with PC%0d's bit only, PC%0d filled", other, p));
    register_access(1'b0, REG_PEAK, '0, word);
    verdict($sformatf("%0d peak kept", p), peak_field(word, p) === filled,
            $sformatf("PEAK %h after the other writes, expected %0d", word, filled));
    peak_write(32'(1 << (8 * p)), $sformatf("PEAK write with PC%0d's bit only, PC%0d filled", p, p));
    register_access(1'b0, REG_PEAK, '0, word);
    verdict($sformatf("%0d peak cleared", p), peak_field(word, p) === 5'd0,
            $sformatf("PEAK %h after the clear, expected 0", word));
  endtask

  // SEQUENCE
  initial begin
    repeat (RESET_MC_CYCLES) @(posedge mc_clk);
    #(CLK_PERIOD / 3);
    rst_n = 1'b1;
    mc_rst_n = 1'b1;
    idle(4);
    released = 1'b1;

    quiet(0, 1, "quiet after reset");
    for (int p = 0; p < 2; p++) begin
      kernel_half(p, 1'b0, "low half of kernel word 0");
      kernel_half(p, 1'b1, "high half of kernel word 0");
      register_write(REG_KERNEL_DONE, 32'(1 << p));
      quiet(p, p, "quiet after the kernel load");
      entry(p, MODE_AB, 1'b0, "entry to AB");
      configure(p, MODE_SB);
      quiet(p, p, "quiet after AB");
      entry(p, MODE_ABPIM, 1'b1, "entry to AB-PIM with restart");
      configure(p, MODE_SB);
      quiet(p, p, "quiet after AB-PIM");
    end

    register_write(REG_TIMING_BASE + 12'(T_RFC), REFRESH_CYCLES);
    for (int p = 0; p < 2; p++) peak_clear_case(p);

    if (unknown_clocks != 0) begin
      $display("FAIL gated clocks: %0d unknown values after reset", unknown_clocks);
      failed.push_back("unknown gated clocks");
    end
    if (items == 0) failed.push_back("no item checked");
    if (failed.size() != 0) begin
      string list;
      list = failed[0];
      for (int i = 1; i < failed.size(); i++) list = {list, ", ", failed[i]};
      $fatal(1, "CLOCK GATES FAIL: %0d of %0d items (%s)", failed.size(), items, list);
    end
    $display("CLOCK GATES PASS: %0d items on both pseudo-channels", items);
    $finish;
  end

  initial begin
    #(TIME_LIMIT_CYCLES * CLK_PERIOD);
    $fatal(1, "CLOCK GATES FAIL: time limit of %0d clk cycles reached", TIME_LIMIT_CYCLES);
  end

endmodule
