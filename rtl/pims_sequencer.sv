// Microkernel memory, loop table and the sequencer that turns each AB-PIM column command into a micro-op.
module pims_sequencer
  import pims_pkg::*;
(
  input  logic         clk,               // running clock
  input  logic         kernel_clk,        // kernel gate
  input  logic         rst_n,

  input  logic         pim_mode,          // mode is AB-PIM
  input  logic         pim_mode_next,
  input  logic         restart,
  input  logic         step,

  // KERNEL LOAD
  input  logic         kernel_write,
  input  logic [7:0]   kernel_addr,
  input  logic [63:0]  kernel_data,
  input  logic         kernel_done,

  // MICRO-OP
  output logic [31:0]  uop_instr,
  output logic [1:0]   uop_source,
  output logic [2:0]   uop_scalar,

  output logic         kernel_valid,
  output logic         kernel_valid_next, // the value kernel_valid takes at this edge
  output logic         running,
  output logic         error_kernel_write,
  output logic         error_loop_full
);

  // loop table
  logic [LOOP_ENTRIES-1:0]      loop_valid;
  logic [LOOP_ENTRIES-1:0][7:0] loop_addr;
  logic [LOOP_ENTRIES-1:0][7:0] loop_target;
  logic [LOOP_ENTRIES-1:0][7:0] loop_count;
  logic [LOOP_ENTRIES-1:0][7:0] loop_counter;

  // fetch
  logic [7:0]   pc;
  logic [7:0]   pc_plus1;
  logic [7:0]   pc_plus2;
  logic [LOOP_ENTRIES-1:0] loop_hit;
  logic         hit;
  logic         taken;
  logic [7:0]   hit_target;
  logic [7:0]   hit_counter;
  logic [7:0]   step_addr;
  logic         advance;
  logic         fetch;
  logic [7:0]   fetch_addr;
  logic         fetched;                  // read data of the last edge is live
  logic         word_ready;               // the word at pc is fetched or held
  logic [36:0]  held_word;
  logic [36:0]  word;
  logic [31:0]  word_instr;
  logic [3:0]   word_opcode;
  logic [1:0]   word_source;
  logic [2:0]   word_scalar;
  logic         issue_word;
  // verilator lint_off UNUSEDSIGNAL
  logic [63:0]  ram_rdata;                // fetch uses bits 36:0
  // verilator lint_on UNUSEDSIGNAL

  // loader
  logic         load;
  logic         load_jump;
  logic         load_first;
  logic         load_open;                // word 0 written, KERNEL_DONE not yet
  logic [LOOP_ENTRIES-1:0] load_hit;
  logic [LOOP_ENTRIES-1:0] load_free;
  logic [LOOP_ENTRIES-1:0] load_slot;

  // MEMORY
  assign load = kernel_write & ~pim_mode;
  assign error_kernel_write = kernel_write & pim_mode;

  pims_sram_256x64 u_kernel_ram (
    .clk   (kernel_clk),
    .enable(load | fetch),
    .write (load),
    .addr  (load ? kernel_addr : fetch_addr),
    .wdata (kernel_data),
    .rdata (ram_rdata)
  );

  // NEXT ADDRESS
  assign pc_plus1 = pc + 8'd1;
  assign pc_plus2 = pc + 8'd2;

  always_comb begin
    hit_target = '0;
    hit_counter = '0;
    for (int i = 0; i < LOOP_ENTRIES; i++) begin
      loop_hit[i] = loop_valid[i] & (loop_addr[i] == pc_plus1);
      hit_target = hit_target | (loop_hit[i] ? loop_target[i] : 8'd0);
      hit_counter = hit_counter | (loop_hit[i] ? loop_counter[i] : 8'd0);
    end
  end

  assign hit = |loop_hit;
  assign taken = hit & (hit_counter != 8'd0);
  assign step_addr = taken ? hit_target : (hit ? pc_plus2 : pc_plus1);
  assign advance = step & running;

  // A fetch follows every step, a restart and the first cycle in AB-PIM
  // mode, so the word at pc is ready for the next column command.
  assign fetch = pim_mode & (restart | advance | ~word_ready);
  assign fetch_addr = restart ? 8'd0 : (advance ? step_addr : pc);

  // MICRO-OP
  // The read data is valid only in the cycle after the read, so it is held.
  assign word = fetched ? ram_rdata[36:0] : held_word;

  assign word_instr = word[31:0];
  assign word_opcode = word[31:28];
  assign word_source = word[33:32];
  assign word_scalar = word[36:34];
  assign issue_word = running & (word_opcode != INSTR_JUMP);

  // A JUMP word and every step while stopped issue the NOP micro-op.
  assign uop_instr = issue_word ? word_instr : 32'd0;
  assign uop_source = (issue_word && word_source != 2'd3) ? word_source : SRC_NONE;
  assign uop_scalar = issue_word ? word_scalar : 3'd0;

  // SEQUENCER
  always_ff @(posedge kernel_clk) begin
    if (!rst_n) begin
      pc <= '0;
      running <= 1'b0;
      fetched <= 1'b0;
      word_ready <= 1'b0;
    end else begin
      fetched <= fetch;
      word_ready <= pim_mode & pim_mode_next;
      if (restart) begin
        pc <= '0;
        running <= kernel_valid & ~(load & load_first);
      end else if (load && load_first) begin
        running <= 1'b0;
      end else if (advance) begin
        pc <= step_addr;
        if (word_opcode == INSTR_EXIT) begin
          running <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge kernel_clk) begin
    if (fetched) begin
      held_word <= ram_rdata[36:0];
    end
  end

  // LOADER
  assign load_jump = kernel_data[31:28] == INSTR_JUMP;
  assign load_first = kernel_addr == 8'd0;

  always_comb begin
    for (int i = 0; i < LOOP_ENTRIES; i++) begin
      load_hit[i] = loop_valid[i] & (loop_addr[i] == kernel_addr) & ~load_first;
      load_free[i] = ~loop_valid[i] | load_first;
    end
    load_slot = '0;
    for (int i = LOOP_ENTRIES - 1; i >= 0; i--) begin
      if (load_free[i]) begin
        load_slot = LOOP_ENTRIES'(1) << i;
      end
    end
    if (load_hit != '0) begin
      load_slot = load_hit;
    end
  end

  assign error_loop_full = load & load_jump & (load_slot == '0);

  always_ff @(posedge kernel_clk) begin
    if (!rst_n) begin
      loop_valid <= '0;
    end else if (load) begin
      for (int i = 0; i < LOOP_ENTRIES; i++) begin
        if (load_jump) begin
          loop_valid[i] <= (loop_valid[i] & ~load_first) | load_slot[i];
        end else begin
          loop_valid[i] <= loop_valid[i] & ~load_first & ~load_hit[i];
        end
      end
    end
  end

  // Counters reload on a restart and when their jump falls through.
  always_ff @(posedge kernel_clk) begin
    for (int i = 0; i < LOOP_ENTRIES; i++) begin
      if (load && load_jump && load_slot[i]) begin
        loop_addr[i] <= kernel_addr;
        loop_target[i] <= kernel_data[47:40];
        loop_count[i] <= kernel_data[55:48];
        loop_counter[i] <= kernel_data[55:48];
      end else if (restart) begin
        loop_counter[i] <= loop_count[i];
      end else if (advance && loop_hit[i]) begin
        loop_counter[i] <= taken ? loop_counter[i] - 8'd1 : loop_count[i];
      end
    end
  end

  // KERNEL VALID
  // KERNEL_DONE counts only for a load that began at word 0 since the last
  // reset, so a done that the register port repeats after a core reset, or
  // one that follows a dropped write, leaves the kernel invalid.
  always_comb begin
    kernel_valid_next = kernel_valid;
    if (load && load_first) begin
      kernel_valid_next = 1'b0;
    end else if (kernel_done && load_open && !error_kernel_write) begin
      kernel_valid_next = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      kernel_valid <= 1'b0;
    end else begin
      kernel_valid <= kernel_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      load_open <= 1'b0;
    end else if (load && load_first) begin
      load_open <= 1'b1;
    end else if (error_kernel_write) begin
      load_open <= 1'b0;
    end else if (kernel_done && load_open) begin
      load_open <= 1'b0;
    end
  end

endmodule
