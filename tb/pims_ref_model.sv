`timescale 1ns/1ps

package pims_ref_model_pkg;
  import pims_pkg::*;

  localparam longint NEVER = -100000;

  // ITEM KINDS
  localparam int KIND_ACT     = 0;
  localparam int KIND_PRE     = 1;
  localparam int KIND_REF     = 2;
  localparam int KIND_COLUMN  = 3;
  localparam int KIND_DISCARD = 4;

  // A beat sampled at edge W is paired at W + 1 and seen by a read at W + 2
  // at the earliest, which reaches the TSV outputs at W + 6.
  localparam int BEAT_TO_TSV = 6;

  // EXPECTED OPERANDS
  localparam int OPND_NONE   = 0;
  localparam int OPND_WRITE  = 1;
  localparam int OPND_STAGED = 2;
  localparam int OPND_SCALAR = 3;

  // FAILURE REPORT
  bit failed = 0;

  function automatic void fail(string message);
    if (!failed) begin
      failed = 1;
      $display("BENCH FAIL %s", message);
      $finish;
    end
  endfunction

  function automatic void note(string message);
    if (!failed) begin
      $display("%s", message);
    end
  endfunction

  // OPERAND CODE
  function automatic logic [7:0] code_column(int bit_index);
    int found;
    found = 0;
    for (int value = 1; value < 256; value++) begin
      if (bit_index < 56 && $countones(value) == 3) begin
        if (found == bit_index) begin
          return 8'(value);
        end
        found++;
      end
      if (bit_index >= 56 && $countones(value) == 5) begin
        if (found == bit_index - 56) begin
          return 8'(value);
        end
        found++;
      end
    end
    return 8'h00;
  endfunction

  logic [7:0] code_columns [64];
  bit code_ready = 0;
  int code_lanes = 4;
  int code_bits = 64;

  function automatic logic [287:0] encode(logic [255:0] data);
    logic [31:0] check;
    if (!code_ready) begin
      for (int i = 0; i < 64; i++) begin
        code_columns[i] = code_column(i);
      end
      code_ready = 1;
    end
    check = '0;
    for (int lane = 0; lane < code_lanes; lane++) begin
      for (int i = 0; i < code_bits; i++) begin
        if (data[64 * lane + i]) begin
          check[8 * lane +: 8] ^= code_columns[i];
        end
      end
    end
    return {check, data};
  endfunction

  function automatic logic [255:0] broadcast(logic [15:0] value);
    return {16{value}};
  endfunction

  function automatic int at_least_one(int value);
    return (value < 1) ? 1 : value;
  endfunction

  function automatic longint later(longint a, longint b);
    return (a > b) ? a : b;
  endfunction

  // A WR and the data it waits for
  class pims_write;
    int index;
    longint sample;
    int half;
    int entry;
    bit ring;                       // AB-mode WR, data to a ring slot
    int slot;
    bit placed;                     // ring slot known, or AB-PIM
    bit dropped;                    // AB WR dropped with OVERFLOW, data discarded
    bit staged;
    bit arrived;
    longint arrival;
    logic [255:0] data;
  endclass

  // Queue occupancy of one kept command
  class pims_slot;
    longint sample;
    longint issue;
  endclass

  // A PEAK write that selects the channel, and the edges it can land on
  class pims_clear;
    longint first;
    longint last;
    bit optional;                   // may not be performed at all
  endclass

  // A command taken in AB or AB-PIM mode, before its drop decision
  class pims_command;
    longint sample;
    int index;
    logic [2:0] op;
    logic [13:0] row;
    logic [4:0] col;
    logic [3:0] tsv_cmd;
    logic [31:0] uop;
    int opnd;
    int half;
    int entry;
    int scalar;
    pims_write write;
  endclass

  // One expected TSV command
  class pims_item;
    int kind;
    int group;
    longint sample;
    int index;
    logic [3:0] cmd;
    logic [31:0] uop;
    logic [15:0] mask;
    logic [13:0] row;
    logic [4:0] col;
    int opnd;
    int half;
    int entry;
    int scalar;
    pims_write write;
    pims_slot slot;
    bit slack;
    bit held;
    bit last;
  endclass

  class pims_channel;
    int p;
    int ring_slots;

    // DECODE-ORDER STATE
    int mode;
    logic [15:0] open_map;
    int fill;
    int ring;
    int taken;
    bit closing;                    // closed marking waiting for the next queued command
    bit kernel_valid;
    bit load_open;
    bit running;
    int pc;
    int loop_addr[$];
    int loop_target[$];
    int loop_count[$];
    int loop_counter[$];
    pims_write waits[$];
    pims_write fills[$];            // AB-PIM WRs that an older staged read may still meet
    longint mode_edge[$];
    int mode_value[$];

    // MEMORIES, KEPT OVER RESET
    logic [63:0] kernel[256];
    bit kernel_known[256];
    pims_write history[int][$];
    pims_write ring_history[int][$];

    // EXPECTED STREAM
    pims_command pending[$];
    pims_item stream[$];
    pims_slot slots[$];
    bit order_open;
    longint own_free_from;
    longint drop_edges[$];          // queue-entry edges of drops at a full count of exactly depth

    // OBSERVED STREAM
    longint last_tsv;
    longint last_act[4];
    longint last_ref;
    longint last_col;
    longint last_rd;
    longint last_wr;
    longint paired_at[$];           // beats by sample edge, with their WR
    int paired_by[$];

    // BUS AND BANK TIMERS, AS EDGES FROM WHICH THE NEXT COMMAND MAY APPEAR
    longint rcd_free[4];
    longint ras_free[4];
    longint rp_free;
    longint faw_free;
    longint rfc_free;
    longint ccd_free;
    longint rtw_free;
    longint wtr_free;
    longint wr_free;
    longint rtp_free;

    // STAGING WRITE BUFFER, STEPPED AT ISSUE EDGES
    bit buffer_valid;
    int buffer_half;
    int land_half[longint];         // half that a kept beat is written to, by pairing edge
    int buffered;
    int buffer_holds;

    // PER-BANK RULE HISTORY
    longint bank_act[16];
    longint bank_pre[16];
    longint bank_wr[16];
    longint bank_rd[16];
    int bank_rcd[16];               // rule values in force at those commands
    int bank_ras[16];
    int bank_rp[16];
    int bank_twr[16];
    int bank_rtp[16];
    bit bank_act_next[16];
    bit bank_pre_next[16];
    bit bank_wr_next[16];
    bit bank_rd_next[16];
    longint act_times[$];
    int act_banks[$];

    // CREDITS, FOUR EDGES BEHIND THE TSV OUTPUTS
    int credit;
    int credit_before;
    bit pulses[longint];

    // FIGURES
    int latency_max;
    int uncontended;
    longint issued_at[int];
    longint allowed_at[int];
    int peak_low;
    int peak_high;
    int occupancy_low[longint];     // after each edge, commands that surely entered
    int occupancy_high[longint];
    int since_reset_low[longint];   // highest of each since the last core reset
    int since_reset_high[longint];
    longint peak_floor;             // edge of the last core reset
    pims_clear clears[$];
    bit credit_probe;               // an activate held by CREDIT_LIMIT, released by a write in flight
    longint probe_edge;
    longint probe_allowed;
    int edge_drops;
    int overtaken;
    int later_reads;

    function new(int index, int slots);
      p = index;
      ring_slots = slots;
      for (int w = 0; w < 256; w++) begin
        kernel_known[w] = 0;
      end
      reset();
    endfunction

    function void reset();
      mode = MODE_SB;
      open_map = '0;
      fill = 0;
      ring = 0;
      kernel_valid = 0;
      load_open = 0;
      running = 0;
      pc = 0;
      loop_addr.delete();
      loop_target.delete();
      loop_count.delete();
      loop_counter.delete();
      waits.delete();
      fills.delete();
      mode_edge.delete();
      mode_value.delete();
      pending.delete();
      stream.delete();
      slots.delete();
      closing = 0;
      order_open = 0;
      own_free_from = NEVER;
      drop_edges.delete();
      last_tsv = NEVER;
      last_ref = NEVER;
      last_col = NEVER;
      last_rd = NEVER;
      last_wr = NEVER;
      for (int g = 0; g < 4; g++) begin
        last_act[g] = NEVER;
        rcd_free[g] = NEVER;
        ras_free[g] = NEVER;
      end
      rp_free = NEVER;
      faw_free = NEVER;
      rfc_free = NEVER;
      ccd_free = NEVER;
      rtw_free = NEVER;
      wtr_free = NEVER;
      wr_free = NEVER;
      rtp_free = NEVER;
      paired_at.delete();
      paired_by.delete();
      buffer_valid = 0;
      buffer_half = 0;
      land_half.delete();
      buffered = 0;
      buffer_holds = 0;
      for (int b = 0; b < 16; b++) begin
        bank_act[b] = NEVER;
        bank_pre[b] = NEVER;
        bank_wr[b] = NEVER;
        bank_rd[b] = NEVER;
        bank_rcd[b] = 1;
        bank_ras[b] = 1;
        bank_rp[b] = 1;
        bank_twr[b] = 1;
        bank_rtp[b] = 1;
        bank_act_next[b] = 0;
        bank_pre_next[b] = 0;
        bank_wr_next[b] = 0;
        bank_rd_next[b] = 0;
      end
      act_times.delete();
      act_banks.delete();
      credit = 0;
      credit_before = 0;
      pulses.delete();
      peak_low = 0;
      peak_high = 0;
      occupancy_low.delete();
      occupancy_high.delete();
      since_reset_low.delete();
      since_reset_high.delete();
      clears.delete();
      credit_probe = 0;
      probe_edge = -1;
      edge_drops = 0;
      overtaken = 0;
      later_reads = 0;
    endfunction

    function int mode_after(longint edge_index);
      int value;
      value = MODE_SB;
      for (int i = 0; i < mode_edge.size(); i++) begin
        if (mode_edge[i] <= edge_index) begin
          value = mode_value[i];
        end
      end
      return value;
    endfunction

    function int loop_find(int address);
      for (int i = 0; i < loop_addr.size(); i++) begin
        if (loop_addr[i] == address) begin
          return i;
        end
      end
      return -1;
    endfunction
  endclass

  class pims_ref_model;
    pims_channel ch[2];
    int timing[TIMING_PARAMS];
    int credit_limit;
    logic [15:0] scalar[2][SCALARS];
    logic [7:0] error[2];
    logic [7:0] error_free[2];      // bits that may read either way
    logic [31:0] hold_low;
    longint now;
    longint accept_from;
    longint land_offset = -1;       // register writes land this many clk edges after their accepting mc_clk edge
    int depth;
    int banks = 16;
    int lanes = 4;
    int lane_bits = 64;

    function new(int queue_depth);
      depth = queue_depth;
      ch[0] = new(0, queue_depth + 1);
      ch[1] = new(1, queue_depth + 1);
      hold_low = '0;
      reset();
    endfunction

    // CORE RESET
    function void reset();
      timing[T_RCD] = 14;
      timing[T_RAS] = 34;
      timing[T_RP]  = 14;
      timing[T_WR]  = 16;
      timing[T_RTP] = 6;
      timing[T_FAW] = 16;
      timing[T_CCD] = 1;
      timing[T_RTW] = 4;
      timing[T_WTR] = 6;
      timing[T_RFC] = 208;
      credit_limit = 64;
      for (int p = 0; p < 2; p++) begin
        for (int i = 0; i < SCALARS; i++) begin
          scalar[p][i] = '0;
        end
        error[p] = '0;
        error_free[p] = '0;
        ch[p].reset();
        ch[p].peak_floor = now;
      end
      hold_low = '0;
    endfunction

    function void set_error(int p, int index);
      error[p][index] = 1'b1;
    endfunction

    function void free_error(int p, int index);
      if (!error[p][index]) error_free[p][index] = 1'b1;
    endfunction

    function int t(int index);
      return at_least_one(timing[index]);
    endfunction

    // REGISTER PORT
    function void kernel_write(int p, int word, logic [63:0] data);
      pims_channel c;
      int entry;
      c = ch[p];
      if (c.mode == MODE_ABPIM) begin
        set_error(p, ERR_KERNEL_WRITE);
        c.load_open = 0;
        return;
      end
      if (word == 0) begin
        c.loop_addr.delete();
        c.loop_target.delete();
        c.loop_count.delete();
        c.loop_counter.delete();
        c.kernel_valid = 0;
        c.load_open = 1;
        c.running = 0;
      end
      c.kernel[word] = data;
      c.kernel_known[word] = 1;
      entry = c.loop_find(word);
      if (data[31:28] == INSTR_JUMP) begin
        if (entry >= 0) begin
          c.loop_target[entry] = int'(data[47:40]);
          c.loop_count[entry] = int'(data[55:48]);
          c.loop_counter[entry] = int'(data[55:48]);
        end else if (c.loop_addr.size() < LOOP_ENTRIES) begin
          c.loop_addr.push_back(word);
          c.loop_target.push_back(int'(data[47:40]));
          c.loop_count.push_back(int'(data[55:48]));
          c.loop_counter.push_back(int'(data[55:48]));
        end else begin
          set_error(p, ERR_LOOP_FULL);
        end
      end else if (entry >= 0) begin
        c.loop_addr.delete(entry);
        c.loop_target.delete(entry);
        c.loop_count.delete(entry);
        c.loop_counter.delete(entry);
      end
    endfunction

    function void reg_write(logic [11:0] address, logic [31:0] data);
      if (address == REG_ERROR) begin
        for (int p = 0; p < 2; p++) begin
          error[p] &= ~data[8 * p +: 8];
          error_free[p] &= ~data[8 * p +: 8];
        end
      end else if (address == REG_KERNEL_DONE) begin
        for (int p = 0; p < 2; p++) begin
          if (data[p] && ch[p].load_open) begin
            ch[p].kernel_valid = 1;
            ch[p].load_open = 0;
          end
        end
      end else if (address == REG_CREDIT_LIMIT) begin
        credit_limit = int'(data[7:0]);
      end else if (address >= REG_TIMING_BASE && address < REG_TIMING_BASE + TIMING_PARAMS) begin
        timing[address - REG_TIMING_BASE] = int'(data[7:0]);
      end else if (address >= REG_SCALAR_BASE && address < REG_SCALAR_BASE + 2 * SCALARS) begin
        scalar[(address - REG_SCALAR_BASE) / 8][(address - REG_SCALAR_BASE) % 8] = data[15:0];
      end else if (address >= 12'h800 && address < 12'hC00) begin
        if (address[0] == 1'b0) begin
          hold_low = data;
        end else begin
          kernel_write(int'(address[9]), int'(address[8:1]), {data, hold_low});
        end
      end
    endfunction

    function logic [31:0] reg_read(logic [11:0] address);
      logic [31:0] value;
      value = '0;
      if (address == REG_ID) begin
        value = ID_VALUE;
      end else if (address == REG_STATUS) begin
        value[1:0] = 2'(ch[0].mode);
        value[3:2] = 2'(ch[1].mode);
        value[4] = ch[0].kernel_valid;
        value[5] = ch[1].kernel_valid;
        value[6] = ch[0].running;
        value[7] = ch[1].running;
        value[15:8] = 8'(credit_now(0));
        value[23:16] = 8'(credit_now(1));
      end else if (address == REG_ERROR) begin
        value[7:0] = error[0];
        value[15:8] = error[1];
      end else if (address == REG_CREDIT_LIMIT) begin
        value[7:0] = 8'(credit_limit);
      end else if (address >= REG_TIMING_BASE && address < REG_TIMING_BASE + TIMING_PARAMS) begin
        value[7:0] = 8'(timing[address - REG_TIMING_BASE]);
      end else if (address >= REG_SCALAR_BASE && address < REG_SCALAR_BASE + 2 * SCALARS) begin
        value[15:0] = scalar[(address - REG_SCALAR_BASE) / 8][(address - REG_SCALAR_BASE) % 8];
      end
      return value;
    endfunction

    // Read bits that the model leaves open.
    function logic [31:0] reg_free(logic [11:0] address);
      return (address == REG_ERROR) ? {16'd0, error_free[1], error_free[0]} : '0;
    endfunction

    // The credit count seen four edges late, brought up to date with the
    // pulses since; activates of the last four edges are not yet visible, so
    // a STATUS read is only compared when no activate is that recent.
    function int credit_now(int p);
      pims_channel c;
      int value;
      c = ch[p];
      value = c.credit;
      for (longint e = now - 4; e < now; e++) begin
        if (e >= accept_from && c.pulses.exists(e) && c.pulses[e]) begin
          value = value + 1;
        end
        if (value > credit_limit) begin
          value = credit_limit;
        end
      end
      return value;
    endfunction

    // MICROKERNEL STEP
    function void step(int p, output logic [31:0] uop, output int source, output int index);
      pims_channel c;
      logic [63:0] word;
      int next;
      int entry;
      c = ch[p];
      uop = '0;
      source = SRC_NONE;
      index = 0;
      if (!c.running) begin
        return;
      end
      if (!c.kernel_known[c.pc]) begin
        fail($sformatf("bench: PC%0d steps over kernel word %0d that was never written", p, c.pc));
        return;
      end
      word = c.kernel[c.pc];
      if (word[31:28] != INSTR_JUMP) begin
        uop = word[31:0];
        source = (word[33:32] == 2'd3) ? int'(SRC_NONE) : int'(word[33:32]);
        index = int'(word[36:34]);
      end
      if (word[31:28] == INSTR_EXIT) begin
        c.running = 0;
        return;
      end
      next = (c.pc + 1) % 256;
      entry = c.loop_find(next);
      if (entry >= 0) begin
        if (c.loop_counter[entry] != 0) begin
          c.loop_counter[entry] = c.loop_counter[entry] - 1;
          next = c.loop_target[entry];
        end else begin
          c.loop_counter[entry] = c.loop_count[entry];
          next = (c.loop_addr[entry] + 1) % 256;
        end
      end
      c.pc = next;
    endfunction

    function void restart(int p);
      pims_channel c;
      c = ch[p];
      c.pc = 0;
      for (int i = 0; i < c.loop_addr.size(); i++) begin
        c.loop_counter[i] = c.loop_count[i];
      end
      c.running = c.kernel_valid;
    endfunction

    // CONFIGURATION WRITE
    function void configure(int p, logic [7:0] data, longint sample);
      pims_channel c;
      int target;
      c = ch[p];
      target = int'(data[1:0]);
      if (target != MODE_KEEP && target != c.mode) begin
        if (c.mode == MODE_SB && c.open_map != 0) begin
          set_error(p, ERR_MODE_ENTRY);
        end else begin
          if (target == MODE_ABPIM && !c.kernel_valid) begin
            set_error(p, ERR_NO_KERNEL);
          end
          if (c.mode == MODE_SB) begin
            // the closed marking goes with the next queued command
            pims_command marker;
            marker = new();
            marker.sample = sample;
            marker.op = OP_MRW;
            c.pending.push_back(marker);
          end
          c.mode = target;
          c.mode_edge.push_back(sample + 1);
          c.mode_value.push_back(target);
        end
      end
      if (data[2]) begin
        restart(p);
      end
      if (data[3]) begin
        c.fill = 1 - c.fill;
      end
    endfunction

    // CHANNEL INPUTS, CALLED IN SAMPLE ORDER
    function void take_data(int p, logic [255:0] data, longint sample);
      pims_channel c;
      pims_write w;
      c = ch[p];
      if (sample < accept_from || c.waits.size() == 0) begin
        return;
      end
      w = c.waits.pop_front();
      w.arrived = 1;
      w.arrival = sample;
      w.data = data;
      if (w.placed) place(p, w);
      c.paired_at.push_back(sample);
      c.paired_by.push_back(w.index);
      while (c.paired_at.size() > 0 && c.paired_at[0] < sample - 16) begin
        void'(c.paired_at.pop_front());
        void'(c.paired_by.pop_front());
      end
    endfunction

    // A kept beat goes into the history of its entry or ring slot in pairing
    // order. A staged beat also goes into the write buffer's view of its
    // pairing edge.
    function void place(int p, pims_write w);
      pims_channel c;
      int key;
      int at;
      c = ch[p];
      if (w.dropped) return;
      if (w.ring) begin
        at = c.ring_history[w.slot].size();
        while (at > 0 && c.ring_history[w.slot][at - 1].arrival > w.arrival) at--;
        c.ring_history[w.slot].insert(at, w);
        return;
      end
      key = w.half * 256 + w.entry;
      at = c.history[key].size();
      while (at > 0 && c.history[key][at - 1].arrival > w.arrival) at--;
      c.history[key].insert(at, w);
      c.land_half[w.arrival + 1] = w.half;
    endfunction

    function void take_command(int p, logic [2:0] op, logic [3:0] bank, logic [13:0] row,
                               logic [4:0] col, longint sample);
      pims_channel c;
      pims_command command;
      pims_write w;
      int source;
      int index;
      c = ch[p];
      if (sample < accept_from) begin
        return;
      end
      if (op == OP_MRW) begin
        if (bank == CONFIG_MR) begin
          configure(p, row[7:0], sample);
        end
        return;
      end
      if (op > OP_MRW) begin
        return;
      end

      // open-bank map
      if (c.mode == MODE_SB) begin
        if (op == OP_ACT) c.open_map[bank] = 1'b1;
        if (op == OP_PRE) c.open_map[bank] = 1'b0;
        if (op == OP_PREA) c.open_map = '0;
        return;
      end
      if (op == OP_ACT) c.open_map = '1;
      if (op == OP_PRE || op == OP_PREA) c.open_map = '0;

      command = new();
      command.sample = sample;
      command.index = c.taken;
      c.taken++;
      command.op = op;
      command.row = row;
      command.col = col;
      command.uop = '0;
      command.opnd = OPND_NONE;
      command.half = 0;
      command.entry = 0;
      command.scalar = 0;
      if (op == OP_RD || op == OP_WR) begin
        if (c.mode == MODE_ABPIM) begin
          command.tsv_cmd = (op == OP_RD) ? TSV_PIM_RD : TSV_PIM_WR;
          step(p, command.uop, source, index);
          if (source == SRC_STAGED) begin
            command.opnd = OPND_STAGED;
            command.half = 1 - c.fill;
            command.entry = int'({bank[2:0], col});
          end else if (source == SRC_SCALAR) begin
            command.opnd = OPND_SCALAR;
            command.scalar = index;
          end
        end else begin
          command.tsv_cmd = (op == OP_RD) ? TSV_RD : TSV_WR;
        end
        if (op == OP_WR) begin
          w = new();
          w.index = command.index;
          w.sample = sample;
          w.arrived = 0;
          w.dropped = 0;
          if (c.mode == MODE_ABPIM) begin
            w.half = c.fill;
            w.entry = int'({bank[2:0], col});
            w.ring = 0;
            w.placed = 1;
          end else begin
            // the ring slot is taken when the WR enters the queue
            w.ring = 1;
            w.placed = 0;
            command.opnd = OPND_WRITE;
            command.write = w;
          end
          if (c.waits.size() >= PAIR_DEPTH) begin
            set_error(p, ERR_PAIRING);
            w.staged = 0;
          end else begin
            w.staged = 1;
            c.waits.push_back(w);
          end
          if (c.mode == MODE_ABPIM) begin
            prune_fills(p);
            c.fills.push_back(w);
          end
        end
      end else if (op == OP_ACT) begin
        command.tsv_cmd = TSV_ACT;
      end else if (op == OP_REF) begin
        command.tsv_cmd = TSV_REF;
      end else begin
        command.tsv_cmd = TSV_PRE;
      end
      c.pending.push_back(command);
    endfunction

    // DROP AND DISCARD DECISIONS, SIX EDGES AFTER SAMPLING
    // Called before the TSV outputs of the edge are observed: a drop depends
    // on the issues up to the edge before the command would enter the queue.
    function void resolve(int p);
      pims_channel c;
      pims_command command;
      pims_item item;
      pims_slot slot;
      int held;
      bit discard;
      c = ch[p];
      while (c.pending.size() > 0 && c.pending[0].sample <= now - 6) begin
        command = c.pending.pop_front();
        if (command.op == OP_MRW) begin
          c.closing = 1;
          continue;
        end

        // the queue as the command is written into it
        held = 0;
        foreach (c.slots[i]) begin
          if (c.slots[i].issue < 0 || c.slots[i].issue >= command.sample + 2) begin
            held++;
          end
        end
        // the head counts until the edge at which it issues
        if (held >= depth) begin
          if (held == depth) begin
            c.drop_edges.push_back(command.sample + 2);
          end
          if (command.write != null) begin
            command.write.dropped = 1;
          end
          set_error(p, ERR_OVERFLOW);
          continue;
        end

        // an AB WR takes its ring slot as it enters the queue
        if (command.write != null && command.write.ring) begin
          command.write.slot = c.ring;
          command.write.placed = 1;
          c.ring = (c.ring + 1) % c.ring_slots;
          if (command.write.arrived) place(p, command.write);
        end

        // bank state when the command reaches the head
        if (c.closing) begin
          c.order_open = 0;
          c.closing = 0;
        end
        discard = 0;
        if (command.op == OP_ACT || command.op == OP_REF) begin
          discard = c.order_open;
        end else if (command.op == OP_RD || command.op == OP_WR) begin
          discard = !c.order_open;
        end
        if (!discard) begin
          if (command.op == OP_ACT) c.order_open = 1;
          if (command.op == OP_PRE || command.op == OP_PREA) c.order_open = 0;
        end

        slot = new();
        slot.sample = command.sample;
        slot.issue = -1;
        c.slots.push_back(slot);

        for (int g = 0; g < ((command.op == OP_ACT && !discard) ? 4 : 1); g++) begin
          item = new();
          item.kind = discard ? KIND_DISCARD :
                      (command.op == OP_ACT) ? KIND_ACT :
                      (command.op == OP_REF) ? KIND_REF :
                      (command.op == OP_RD || command.op == OP_WR) ? KIND_COLUMN : KIND_PRE;
          item.group = g;
          item.sample = command.sample;
          item.index = command.index;
          item.cmd = command.tsv_cmd;
          item.uop = command.uop;
          item.mask = (command.op == OP_ACT) ? (16'h000F << (4 * g)) : 16'hFFFF;
          item.row = (command.op == OP_ACT) ? command.row : '0;
          item.col = (item.kind == KIND_COLUMN) ? command.col : '0;
          item.opnd = command.opnd;
          item.half = command.half;
          item.entry = command.entry;
          item.scalar = command.scalar;
          item.write = command.write;
          item.slot = slot;
          item.slack = 0;
          item.last = (command.op != OP_ACT) || (g == 3);
          c.stream.push_back(item);
        end
        if (discard) begin
          set_error(p, ERR_PROTOCOL);
        end
      end
    endfunction

    // EARLIEST EDGE THE RULES ALLOW
    // Each timer counts from the value in force when its command issued.
    function longint lower(int p, pims_item item);
      pims_channel c;
      longint bound;
      c = ch[p];
      bound = later(item.sample + 7, c.last_tsv + 1);
      bound = later(bound, c.rfc_free);
      case (item.kind)
        KIND_ACT: begin
          bound = later(bound, c.rp_free);
          bound = later(bound, c.faw_free);
        end
        KIND_PRE: begin
          // open or marked closed alike
          for (int g = 0; g < 4; g++) begin
            bound = later(bound, c.ras_free[g]);
          end
          bound = later(bound, c.wr_free);
          bound = later(bound, c.rtp_free);
        end
        KIND_REF: begin
          bound = later(bound, c.rp_free);
        end
        KIND_COLUMN: begin
          for (int g = 0; g < 4; g++) begin
            bound = later(bound, c.rcd_free[g]);
          end
          bound = later(bound, c.ccd_free);
          if (item.cmd == TSV_WR || item.cmd == TSV_PIM_WR) begin
            bound = later(bound, c.rtw_free);
          end else begin
            bound = later(bound, c.wtr_free);
          end
        end
        default: begin
        end
      endcase
      return bound;
    endfunction

    // Staging half that the item reads as it issues, or -1. An AB WR reads
    // its ring slot, which takes no port of a half.
    function int read_half(pims_item item);
      if (item.opnd == OPND_STAGED) return item.half;
      return -1;
    endfunction

    // The one staging hold: at issue edge n - 4 the buffer still holds a beat
    // of the half to be read, and another beat of that half is paired.
    function bit buffer_full(int p, pims_item item, longint n);
      pims_channel c;
      int half;
      c = ch[p];
      half = read_half(item);
      return half >= 0 && c.buffer_valid && c.buffer_half == half &&
             c.land_half.exists(n - 4) && c.land_half[n - 4] == half;
    endfunction

    // Whether every WR taken before the item has had its beat paired before
    // the issue edge n - 4.
    function bit earlier_data_in(int p, pims_item item, longint n);
      pims_channel c;
      c = ch[p];
      foreach (c.waits[i]) begin
        if (c.waits[i].index < item.index) return 0;
      end
      foreach (c.paired_at[i]) begin
        if (c.paired_by[i] < item.index && n - c.paired_at[i] < BEAT_TO_TSV) return 0;
      end
      return 1;
    endfunction

    // Whether the item must have appeared by edge n: the rules allow it and
    // no credit, write-data or staging condition can still hold it.
    function bit due(int p, pims_item item, longint n, bit buffer = 1);
      pims_channel c;
      c = ch[p];
      if (n < lower(p, item) + (item.slack ? 2 : 0)) begin
        return 0;
      end
      if (item.kind == KIND_ACT && (c.credit < 4 || c.credit_probe)) begin
        return 0;
      end
      // an AB WR waits for its own beat only; one refused by PAIRING not at all
      if (item.opnd == OPND_WRITE && item.write.staged) begin
        if (!item.write.arrived) return 0;
        if (n < item.write.arrival + BEAT_TO_TSV) return 0;
      end
      if (item.opnd == OPND_STAGED && !earlier_data_in(p, item, n)) begin
        return 0;
      end
      if (buffer && buffer_full(p, item, n)) begin
        return 0;
      end
      return 1;
    endfunction

    // Write buffer and staging port at issue edge n - 4, after the TSV
    // outputs of edge n are known.
    function void step_buffer(int p, longint n, int half);
      pims_channel c;
      int landing;
      bit drained;
      c = ch[p];
      landing = c.land_half.exists(n - 4) ? c.land_half[n - 4] : -1;
      c.land_half.delete(n - 4);
      if (half >= 0 && c.buffer_valid && c.buffer_half == half && landing == half) begin
        fail($sformatf("PC%0d staging half %0d read at issue edge %0d with a beat in the write buffer and another paired",
                       p, half, n - 4));
      end
      drained = c.buffer_valid && c.buffer_half != half;
      if (drained) c.buffer_valid = 0;
      if (landing >= 0 && (landing == half || drained && landing == c.buffer_half)) begin
        c.buffer_valid = 1;
        c.buffer_half = landing;
        c.buffered++;
      end
    endfunction

    // PER-BANK TIMING RULES ON THE OBSERVED STREAM
    function void check_rules(int p, longint n, logic [3:0] cmd, logic [15:0] mask);
      pims_channel c;
      bit column;
      int activates;
      c = ch[p];
      column = (cmd == TSV_RD || cmd == TSV_WR || cmd == TSV_PIM_RD || cmd == TSV_PIM_WR);
      // each rule with the value in force when its first command issued
      if (n < c.rfc_free) begin
        fail($sformatf("PC%0d tRFC: command at edge %0d, REF at %0d", p, n, c.last_ref));
      end
      if (column) begin
        if (n < c.ccd_free) fail($sformatf("PC%0d tCCD: column at %0d after %0d", p, n, c.last_col));
        if ((cmd == TSV_WR || cmd == TSV_PIM_WR) && n < c.rtw_free) fail($sformatf("PC%0d tRTW: write at %0d after read at %0d", p, n, c.last_rd));
        if ((cmd == TSV_RD || cmd == TSV_PIM_RD) && n < c.wtr_free) fail($sformatf("PC%0d tWTR: read at %0d after write at %0d", p, n, c.last_wr));
      end
      for (int b = 0; b < banks; b++) begin
        if (!mask[b]) continue;
        case (cmd)
          TSV_ACT, TSV_REF: begin
            if (c.bank_pre_next[b] && n - c.bank_pre[b] < c.bank_rp[b]) fail($sformatf("PC%0d tRP: bank %0d at %0d, PRE at %0d", p, b, n, c.bank_pre[b]));
            c.bank_pre_next[b] = 0;
            if (cmd == TSV_ACT) begin
              c.bank_act[b] = n;
              c.bank_rcd[b] = t(T_RCD);
              c.bank_ras[b] = t(T_RAS);
              c.bank_act_next[b] = 1;
            end
          end
          TSV_PRE: begin
            if (c.bank_act_next[b] && n - c.bank_act[b] < c.bank_ras[b]) fail($sformatf("PC%0d tRAS: bank %0d PRE at %0d, ACT at %0d", p, b, n, c.bank_act[b]));
            if (c.bank_wr_next[b] && n - c.bank_wr[b] < c.bank_twr[b]) fail($sformatf("PC%0d tWR: bank %0d PRE at %0d, write at %0d", p, b, n, c.bank_wr[b]));
            if (c.bank_rd_next[b] && n - c.bank_rd[b] < c.bank_rtp[b]) fail($sformatf("PC%0d tRTP: bank %0d PRE at %0d, read at %0d", p, b, n, c.bank_rd[b]));
            c.bank_act_next[b] = 0;
            c.bank_wr_next[b] = 0;
            c.bank_rd_next[b] = 0;
            c.bank_pre[b] = n;
            c.bank_rp[b] = t(T_RP);
            c.bank_pre_next[b] = 1;
          end
          TSV_RD, TSV_WR, TSV_PIM_RD, TSV_PIM_WR: begin
            if (n - c.bank_act[b] < c.bank_rcd[b]) fail($sformatf("PC%0d tRCD: bank %0d column at %0d, ACT at %0d", p, b, n, c.bank_act[b]));
            if (cmd == TSV_WR || cmd == TSV_PIM_WR) begin
              c.bank_wr[b] = n;
              c.bank_twr[b] = t(T_WR);
              c.bank_wr_next[b] = 1;
            end else begin
              c.bank_rd[b] = n;
              c.bank_rtp[b] = t(T_RTP);
              c.bank_rd_next[b] = 1;
            end
          end
          default: begin
          end
        endcase
      end
      if (cmd == TSV_ACT) begin
        while (c.act_times.size() > 0 && c.act_times[0] <= n - t(T_FAW)) begin
          void'(c.act_times.pop_front());
          void'(c.act_banks.pop_front());
        end
        activates = $countones(mask);
        foreach (c.act_banks[i]) begin
          activates += c.act_banks[i];
        end
        if (activates > 4) fail($sformatf("PC%0d tFAW: %0d bank activates within %0d cycles at edge %0d", p, activates, t(T_FAW), n));
        c.act_times.push_back(n);
        c.act_banks.push_back($countones(mask));
      end
    endfunction

    // A WR in AB-PIM mode sampled before a staged read of its half leaves the
    // queue at edge L overwrites what the read may still need. The rule holds
    // for a WR that PAIRING left unstaged too, although it writes nothing.
    function void check_overtaken(int p, pims_item item, longint leave, bit exact);
      pims_channel c;
      c = ch[p];
      foreach (c.fills[i]) begin
        if (c.fills[i].index > item.index && c.fills[i].half == item.half) begin
          if (c.fills[i].sample < leave) begin
            set_error(p, ERR_STAGING);
            c.overtaken++;
          end else if (c.fills[i].sample < leave + (exact ? 0 : 4)) begin
            free_error(p, ERR_STAGING);
          end
        end
      end
    endfunction

    // A WR matters only while a command taken before it is still in flight.
    function void prune_fills(int p);
      pims_channel c;
      int oldest;
      c = ch[p];
      oldest = c.taken;
      foreach (c.pending[i]) begin
        if (c.pending[i].op != OP_MRW && c.pending[i].index < oldest) oldest = c.pending[i].index;
      end
      foreach (c.stream[i]) begin
        if (c.stream[i].index < oldest) oldest = c.stream[i].index;
      end
      while (c.fills.size() > 0 && c.fills[0].index <= oldest) begin
        void'(c.fills.pop_front());
      end
    endfunction

    // The last kept beat of a staging entry that a read seen at edge n returns.
    function pims_write entry_data(int p, int half, int entry, longint n);
      pims_channel c;
      pims_write last;
      int key;
      c = ch[p];
      key = half * 256 + entry;
      last = null;
      if (c.history.exists(key)) begin
        foreach (c.history[key][i]) begin
          if (c.history[key][i].arrival <= n - BEAT_TO_TSV) last = c.history[key][i];
        end
      end
      return last;
    endfunction

    // The last kept beat of a ring slot that an AB WR seen at edge n returns.
    // The slot is read one edge after the WR issues, so a beat paired at the
    // issue edge itself is returned too.
    function pims_write slot_data(int p, int slot, longint n);
      pims_channel c;
      pims_write last;
      c = ch[p];
      last = null;
      if (c.ring_history.exists(slot)) begin
        foreach (c.ring_history[slot][i]) begin
          if (c.ring_history[slot][i].arrival <= n - BEAT_TO_TSV + 1) last = c.ring_history[slot][i];
        end
      end
      return last;
    endfunction

    // OPERAND OF A STAGED READ
    function void check_staged(int p, pims_item item, longint n, logic [287:0] opnd);
      pims_channel c;
      pims_write last;
      c = ch[p];
      // every WR taken before it had its data by the issue edge
      foreach (c.waits[i]) begin
        if (c.waits[i].index < item.index) begin
          fail($sformatf("PC%0d staged read of command %0d at edge %0d left before data of WR %0d",
                         p, item.index, n, c.waits[i].index));
          return;
        end
      end
      foreach (c.paired_at[i]) begin
        if (c.paired_by[i] < item.index && c.paired_at[i] > n - BEAT_TO_TSV) begin
          fail($sformatf("PC%0d staged read of command %0d at edge %0d issued before data of WR %0d (edge %0d) was paired",
                         p, item.index, n, c.paired_by[i], c.paired_at[i]));
          return;
        end
      end

      // the last beat paired for the entry before the read, later WRs included
      last = entry_data(p, item.half, item.entry, n);
      if (last != null && last.index > item.index) c.later_reads++;
      if (last != null && opnd[255:0] !== last.data) begin
        fail($sformatf("PC%0d staged operand of command %0d at edge %0d, half %0d entry %0d: expected %h of WR %0d (beat at edge %0d), seen %h",
                       p, item.index, n, item.half, item.entry, last.data, last.index, last.arrival, opnd[255:0]));
      end
    endfunction

    // ONE EDGE OF ONE PSEUDO-CHANNEL'S TSV OUTPUTS
    function void observe(int p, longint n, bit valid, logic [3:0] cmd, logic [31:0] uop,
                          logic [15:0] mask, logic [13:0] row, logic [4:0] col,
                          bit opnd_valid, logic [287:0] opnd, bit pulse);
      pims_channel c;
      pims_item item;
      longint bound;
      bit operand_expected;
      logic [287:0] expected;
      pims_write last;
      int half;
      c = ch[p];
      resolve(p);
      half = -1;

      // discards leave without a trace
      while (c.stream.size() > 0 && c.stream[0].kind == KIND_DISCARD &&
             n >= later(c.stream[0].sample + 7, c.last_tsv + 1)) begin
        item = c.stream.pop_front();
        item.slot.issue = later(item.sample + 7, c.last_tsv + 1) - 4;
        if (item.opnd == OPND_STAGED) check_overtaken(p, item, item.slot.issue, 0);
        c.own_free_from = n + 3;
        if (c.stream.size() > 0) begin
          c.stream[0].slack = 1;
        end
      end

      if (!valid) begin
        if (c.stream.size() > 0 && c.stream[0].kind != KIND_DISCARD && n >= lower(p, c.stream[0])) begin
          item = c.stream[0];
          item.held = 1;
          if (due(p, item, n, 0)) begin
            if (buffer_full(p, item, n)) begin
              c.buffer_holds++;
            end else begin
              fail($sformatf("PC%0d command %0d (TSV cmd %0d, sampled at edge %0d) missing at edge %0d, allowed from edge %0d",
                             p, item.index, item.cmd, item.sample, n, lower(p, item)));
            end
          end
        end
      end else begin
        if (c.stream.size() == 0 || c.stream[0].kind == KIND_DISCARD) begin
          fail($sformatf("PC%0d unexpected TSV command %0d at edge %0d", p, cmd, n));
          return;
        end
        item = c.stream.pop_front();
        bound = lower(p, item);
        if (n < bound) begin
          fail($sformatf("PC%0d command %0d (TSV cmd %0d, sampled at edge %0d) at edge %0d, before edge %0d that the timing rules allow",
                         p, item.index, item.cmd, item.sample, n, bound));
        end
        if (cmd !== item.cmd || uop !== item.uop || mask !== item.mask || row !== item.row || col !== item.col) begin
          fail($sformatf("PC%0d command %0d at edge %0d: expected cmd %0d uop %h mask %h row %0d col %0d, seen cmd %0d uop %h mask %h row %0d col %0d",
                         p, item.index, n, item.cmd, item.uop, item.mask, item.row, item.col, cmd, uop, mask, row, col));
        end
        check_rules(p, n, cmd, mask);

        // operand
        operand_expected = (item.opnd != OPND_NONE);
        if (opnd_valid !== operand_expected) begin
          fail($sformatf("PC%0d command %0d at edge %0d: operand valid %0d, expected %0d", p, item.index, n, opnd_valid, operand_expected));
        end
        if (opnd_valid && opnd !== encode(opnd[255:0])) begin
          fail($sformatf("PC%0d command %0d at edge %0d: check bits %h, expected %h for the data", p, item.index, n, opnd[287:256], encode(opnd[255:0]) >> 256));
        end
        if (item.opnd == OPND_SCALAR) begin
          expected = encode(broadcast(scalar[p][item.scalar]));
          if (opnd !== expected) fail($sformatf("PC%0d command %0d at edge %0d: scalar operand %h, expected %h", p, item.index, n, opnd, expected));
        end
        half = read_half(item);
        if (item.opnd == OPND_WRITE) begin
          last = slot_data(p, item.write.slot, n);
          if (item.write.staged && (!item.write.arrived || n < item.write.arrival + BEAT_TO_TSV)) begin
            fail($sformatf("PC%0d WR %0d left at edge %0d before its data was paired", p, item.index, n));
          end else if (item.write.staged && last != item.write) begin
            fail($sformatf("bench: PC%0d ring slot %0d of WR %0d holds the beat of WR %0d at edge %0d",
                           p, item.write.slot, item.index, (last == null) ? -1 : last.index, n));
          end else if (item.write.staged && opnd[255:0] !== item.write.data) begin
            fail($sformatf("PC%0d WR %0d at edge %0d: operand %h, expected %h from ring slot %0d",
                           p, item.index, n, opnd[255:0], item.write.data, item.write.slot));
          end else if (!item.write.staged) begin
            // refused by PAIRING: whatever its ring slot holds
            if (last != null && opnd[255:0] !== last.data) begin
              fail($sformatf("PC%0d WR %0d at edge %0d refused by PAIRING: operand %h, expected %h of WR %0d in ring slot %0d",
                             p, item.index, n, opnd[255:0], last.data, last.index, item.write.slot));
            end
          end
        end
        if (item.opnd == OPND_STAGED) begin
          check_staged(p, item, n, opnd);
          check_overtaken(p, item, n - 4, 1);
        end

        // credits
        if (cmd == TSV_ACT && c.credit_probe && c.probe_edge < 0) begin
          c.probe_edge = n;
          c.probe_allowed = bound;
        end else if (cmd == TSV_ACT && c.credit < 4 && !c.credit_probe) begin
          fail($sformatf("PC%0d activate at edge %0d with %0d credits", p, n, c.credit));
        end

        // observed state
        if (item.cmd == TSV_PIM_RD || item.cmd == TSV_PIM_WR) begin
          if (!item.slack && !item.held && bound == item.sample + 7) begin
            c.uncontended++;
            if (n - item.sample > c.latency_max) c.latency_max = int'(n - item.sample);
          end
        end
        c.issued_at[item.index] = n;
        c.allowed_at[item.index] = bound;
        c.last_tsv = n;
        case (item.kind)
          KIND_ACT: begin
            c.last_act[item.group] = n;
            c.rcd_free[item.group] = n + t(T_RCD);
            c.ras_free[item.group] = n + t(T_RAS);
            c.faw_free = n + t(T_FAW);
          end
          KIND_PRE: begin
            c.rp_free = n + t(T_RP);
          end
          KIND_REF: begin
            c.last_ref = n;
            c.rfc_free = n + t(T_RFC);
          end
          KIND_COLUMN: begin
            c.last_col = n;
            c.ccd_free = n + t(T_CCD);
            if (item.cmd == TSV_WR || item.cmd == TSV_PIM_WR) begin
              c.last_wr = n;
              c.wtr_free = n + t(T_WTR);
              c.wr_free = n + t(T_WR);
            end else begin
              c.last_rd = n;
              c.rtw_free = n + t(T_RTW);
              c.rtp_free = n + t(T_RTP);
            end
          end
          default: begin
          end
        endcase
        if (item.last) begin
          item.slot.issue = n - 4;
        end
      end
      step_buffer(p, n, half);

      // a drop at a full count is at the edge of a pop when the head left then
      while (c.drop_edges.size() > 0 && c.drop_edges[0] <= n - 4) begin
        longint edge_index;
        edge_index = c.drop_edges.pop_front();
        foreach (c.slots[i]) begin
          if (c.slots[i].issue == edge_index) begin
            c.edge_drops++;
            break;
          end
        end
      end

      // credit count, four edges behind
      c.credit_before = c.credit;
      c.credit = c.credit - ((valid && cmd == TSV_ACT) ? 4 : 0);
      if (n - 5 >= accept_from && c.pulses.exists(n - 5) && c.pulses[n - 5]) c.credit++;
      if (c.credit > credit_limit) c.credit = credit_limit;
      c.pulses.delete(n - 8);
      if (n >= accept_from) c.pulses[n] = pulse;

      // queue occupancy, five edges behind
      begin
        int low;
        int high;
        longint at;
        at = n - 5;
        low = 0;
        high = 0;
        foreach (c.slots[i]) begin
          if (c.slots[i].sample + 2 <= at && (c.slots[i].issue < 0 || c.slots[i].issue > at)) high++;
          if (c.slots[i].sample + 3 <= at && (c.slots[i].issue < 0 || c.slots[i].issue > at)) low++;
        end
        if (low - 1 > c.peak_low) c.peak_low = low - 1;
        if (high > c.peak_high) c.peak_high = high;
        c.occupancy_low[at] = low;
        c.occupancy_high[at] = high;
        c.since_reset_low[at] = (c.since_reset_low.exists(at - 1) && at - 1 > c.peak_floor) ? c.since_reset_low[at - 1] : 0;
        c.since_reset_high[at] = (c.since_reset_high.exists(at - 1) && at - 1 > c.peak_floor) ? c.since_reset_high[at - 1] : 0;
        if (low - 1 > c.since_reset_low[at]) c.since_reset_low[at] = low - 1;
        if (high > c.since_reset_high[at]) c.since_reset_high[at] = high;
        while (c.slots.size() > 0 && c.slots[0].issue >= 0 && c.slots[0].issue < n - 20) begin
          void'(c.slots.pop_front());
        end
      end
    endfunction

    // PEAK CLEAR
    function void peak_write(logic [31:0] data, longint first, longint last, bit optional);
      pims_clear clear;
      for (int p = 0; p < 2; p++) begin
        if (data[8 * p]) begin
          clear = new();
          clear.first = first;
          clear.last = last;
          clear.optional = optional;
          ch[p].clears.push_back(clear);
        end
      end
    endfunction

    function int occupancy(int p, longint at, bit high);
      if (high) return ch[p].occupancy_high.exists(at) ? ch[p].occupancy_high[at] : 0;
      return ch[p].occupancy_low.exists(at) ? ch[p].occupancy_low[at] : 0;
    endfunction

    // PEAK as read at an edge from first to last: the highest occupancy from
    // the edge before the last clear (or the last core reset) up to two edges
    // before the read. A clear loads the occupancy before its edge, head
    // included, so that bound is taken without the head's allowance.
    function void peak_expected(int p, longint first, longint last, output int low, output int high);
      pims_channel c;
      longint floor_edge;
      longint starts[$];
      c = ch[p];
      low = 1000;
      high = 0;
      if (first <= c.peak_floor) first = c.peak_floor + 1;
      floor_edge = c.peak_floor;
      foreach (c.clears[i]) begin
        if (!c.clears[i].optional && c.clears[i].last <= first - 1 && c.clears[i].first - 1 > floor_edge) begin
          floor_edge = c.clears[i].first - 1;
        end
      end
      starts.push_back(floor_edge);
      foreach (c.clears[i]) begin
        for (longint w = c.clears[i].first; w <= c.clears[i].last && w <= last - 1; w++) begin
          if (w - 1 > floor_edge) starts.push_back(w - 1);
        end
      end
      foreach (starts[j]) begin
        int start_low;
        int start_high;
        start_low = occupancy(p, starts[j], 0);
        start_high = occupancy(p, starts[j], 1);
        if (starts[j] == c.peak_floor && c.since_reset_high.exists(last - 2)) begin
          if (c.since_reset_low.exists(first - 2) && c.since_reset_low[first - 2] > start_low) start_low = c.since_reset_low[first - 2];
          if (c.since_reset_high[last - 2] > start_high) start_high = c.since_reset_high[last - 2];
          if (start_low < low) low = start_low;
          if (start_high > high) high = start_high;
          continue;
        end
        for (longint k = starts[j] + 1; k <= last - 2; k++) begin
          if (k <= first - 2) begin
            if (occupancy(p, k, 0) - 1 > start_low) start_low = occupancy(p, k, 0) - 1;
          end
          if (occupancy(p, k, 1) > start_high) start_high = occupancy(p, k, 1);
        end
        if (start_low < low) low = start_low;
        if (start_high > high) high = start_high;
      end
    endfunction

    // Expected own at edge n: -1 when either value is allowed.
    function int own_expected(int p, longint n);
      pims_channel c;
      bit busy;
      bit uncertain;
      c = ch[p];
      if (c.mode_after(n - 2) != MODE_SB) begin
        return 1;
      end
      busy = 0;
      foreach (c.pending[i]) begin
        if (c.pending[i].sample <= n - 2 && c.pending[i].op != OP_MRW) busy = 1;
      end
      uncertain = 0;
      foreach (c.stream[i]) begin
        if (c.stream[i].kind == KIND_DISCARD) uncertain = 1;
        else busy = 1;
      end
      if (busy) return 1;
      if (uncertain || n < c.own_free_from) return -1;
      return 0;
    endfunction

    // Whether a staged read of the fill half, taken earlier, may still be queued.
    function bit fill_read_waiting(int p);
      pims_channel c;
      c = ch[p];
      foreach (c.pending[i]) begin
        if (c.pending[i].op != OP_MRW && c.pending[i].opnd == OPND_STAGED && c.pending[i].half == c.fill) return 1;
      end
      foreach (c.stream[i]) begin
        if (c.stream[i].opnd == OPND_STAGED && c.stream[i].half == c.fill) return 1;
      end
      return 0;
    endfunction

    function bit quiet(int p);
      return ch[p].pending.size() == 0 && ch[p].stream.size() == 0;
    endfunction
  endclass

endpackage
