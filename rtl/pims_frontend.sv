// Channel input registers, command decode, mode control and write-data pairing of one pseudo-channel.
module pims_frontend
  import pims_pkg::*;
#(
  parameter int RING_SLOTS = 17           // AB-mode write-data slots, one more than the queue's depth
) (
  input  logic         clk,               // running clock
  input  logic         gclk,              // root gate
  input  logic         input_clk,         // input gate
  input  logic         wdata_clk,         // write-data gate
  input  logic         rst_n,

  // CHANNEL CONTROLLER
  input  logic         cc_cmd_valid,
  input  logic [2:0]   cc_cmd_op,
  input  logic [3:0]   cc_cmd_bank,
  input  logic [13:0]  cc_cmd_row,
  input  logic [4:0]   cc_cmd_col,
  input  logic         cc_wdata_valid,
  input  logic [255:0] cc_wdata,
  input  logic         pm_credit,

  input  logic         kernel_valid_next, // kernel-valid as of this edge
  input  logic [1:0]   staged_pending,    // a queued micro-op still reads a staged operand from the half
  input  logic         overflow,          // the decoded command is dropped at this edge

  // GATE TERMS
  output logic         input_active,      // a command or credit input register is set
  output logic         wdata_take,        // write data is taken when valid
  output logic         busy,
  output logic         credit_pulse,

  // MODE AND CONFIGURATION
  output logic [1:0]   mode,
  output logic         pim_mode_next,     // AB-PIM after the next edge
  output logic         restart,           // one cycle, after the configuration write's decode
  output logic         close_pending,     // an accepted entry from SB waits for the next queued command

  // DECODED COMMAND
  output logic         decoded_valid,
  output logic         decoded_step,      // AB-PIM column command, takes a kernel step
  output logic [3:0]   decoded_cmd,
  output logic [13:0]  decoded_row,
  output logic [4:0]   decoded_col,
  output logic [1:0]   decoded_source,    // operand of a command that is not a micro-op
  output logic         decoded_half,      // staging half and entry read at issue
  output logic [7:0]   decoded_addr,
  output logic         decoded_data_wait, // write data that the command waits for is still to come
  output logic [3:0]   decoded_data_tag,  // pairing place of that data

  // STAGING
  output logic         write_landing,     // a beat pairs at this edge
  output logic [3:0]   write_landing_tag, // pairing place of its WR
  output logic         write_staged,      // the beat goes to staging
  output logic         write_ring,        // the beat goes to the ring slot in write_addr
  output logic         write_half,
  output logic [7:0]   write_addr,
  output logic [255:0] write_data,

  // ERRORS
  output logic         error_mode_entry,
  output logic         error_no_kernel,
  output logic         error_pairing,
  output logic         error_staging
);

  localparam logic [1:0] SOURCE_RING = 2'd3;
  localparam int SLOT_BITS = $clog2(RING_SLOTS);

  // input registers
  logic         cmd_valid_q;
  logic [2:0]   cmd_op_q;
  logic [3:0]   cmd_bank_q;
  logic [13:0]  cmd_row_q;
  logic [4:0]   cmd_col_q;
  logic         credit_q;
  logic         wdata_valid_q;
  logic [255:0] wdata_q;

  // decode
  logic         in_sb;
  logic         config_write;
  logic [1:0]   config_mode;
  logic         entry_request;
  logic         entry_refused;
  logic [1:0]   mode_next;
  logic         block_command;
  logic         is_activate;
  logic         is_column;
  logic         is_write;
  logic         ring_write;
  logic [3:0]   tsv_cmd;
  logic         entry_taken;
  logic         ring_take;
  logic [SLOT_BITS-1:0] ring_slot_next;
  logic [15:0]  open_map;
  logic [15:0]  bank_bit;
  logic         fill_half;

  // pairing
  logic [9:0]   pair_list [PAIR_DEPTH];   // {ring, half, entry or ring slot}
  logic [PAIR_DEPTH-1:0] pair_dropped;    // the place's AB-mode WR was dropped from the queue
  logic [3:0]   pair_head;
  logic [3:0]   pair_tail;
  logic [4:0]   pair_count;
  logic         pair_push;
  logic         pair_pop;
  logic         pair_waiting;             // a WR still waits for data after this edge
  logic         pair_drop;
  logic         decoded_ring;             // the decoded WR has a place and a ring slot to come
  logic         decoded_first;            // and that place is the first in the list
  logic [9:0]   pair_new;
  logic [9:0]   pair_first;
  logic         pop_half;
  logic [SLOT_BITS-1:0] ring_slot;

  // INPUT REGISTERS
  always_ff @(posedge input_clk) begin
    if (!rst_n) begin
      cmd_valid_q <= 1'b0;
      credit_q <= 1'b0;
    end else begin
      cmd_valid_q <= cc_cmd_valid;
      credit_q <= pm_credit;
    end
  end

  always_ff @(posedge input_clk) begin
    cmd_op_q <= cc_cmd_op;
    cmd_bank_q <= cc_cmd_bank;
    cmd_row_q <= cc_cmd_row;
    cmd_col_q <= cc_cmd_col;
  end

  always_ff @(posedge wdata_clk) begin
    wdata_q <= cc_wdata;
  end

  // Write data is also taken in SB mode while WRs of AB or AB-PIM mode still
  // wait for it, so that a mode change never strands a WR at the head.
  assign wdata_take = ~in_sb | (pair_count != 5'd0);

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      wdata_valid_q <= 1'b0;
    end else begin
      wdata_valid_q <= cc_wdata_valid & wdata_take;
    end
  end

  assign input_active = cmd_valid_q | credit_q;
  assign credit_pulse = credit_q;

  // DECODE
  assign in_sb = mode == MODE_SB;
  assign config_write = cmd_valid_q & (cmd_op_q == OP_MRW) & (cmd_bank_q == CONFIG_MR);
  assign config_mode = cmd_row_q[1:0];
  assign entry_request = config_write & in_sb & ((config_mode == MODE_AB) | (config_mode == MODE_ABPIM));
  assign entry_refused = entry_request & (open_map != 16'd0);

  always_comb begin
    mode_next = mode;
    if (config_write && config_mode != MODE_KEEP && !entry_refused) begin
      mode_next = config_mode;
    end
  end

  assign pim_mode_next = mode_next == MODE_ABPIM;
  assign error_mode_entry = entry_refused;
  assign error_no_kernel = (mode_next == MODE_ABPIM) & (mode != MODE_ABPIM) & ~kernel_valid_next;

  assign block_command = cmd_valid_q
                       & ~in_sb
                       & ((cmd_op_q == OP_ACT) | (cmd_op_q == OP_PRE) | (cmd_op_q == OP_PREA)
                        | (cmd_op_q == OP_RD) | (cmd_op_q == OP_WR) | (cmd_op_q == OP_REF));
  assign is_activate = cmd_op_q == OP_ACT;
  assign is_column = (cmd_op_q == OP_RD) | (cmd_op_q == OP_WR);
  assign is_write = block_command & (cmd_op_q == OP_WR);
  assign ring_write = is_write & (mode == MODE_AB);

  always_comb begin
    case (cmd_op_q)
      OP_ACT:  tsv_cmd = TSV_ACT;
      OP_RD:   tsv_cmd = (mode == MODE_ABPIM) ? TSV_PIM_RD : TSV_RD;
      OP_WR:   tsv_cmd = (mode == MODE_ABPIM) ? TSV_PIM_WR : TSV_WR;
      OP_REF:  tsv_cmd = TSV_REF;
      default: tsv_cmd = TSV_PRE;
    endcase
  end

  // MODE, OPEN BANKS AND STAGING HALVES
  assign bank_bit = 16'd1 << cmd_bank_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mode <= MODE_SB;
      open_map <= '0;
      fill_half <= 1'b0;
      restart <= 1'b0;
    end else begin
      mode <= mode_next;
      restart <= config_write & cmd_row_q[2];
      if (config_write && cmd_row_q[3]) begin
        fill_half <= ~fill_half;
      end
      if (cmd_valid_q) begin
        case (cmd_op_q)
          OP_ACT:  open_map <= in_sb ? (open_map | bank_bit) : '1;
          OP_PRE:  open_map <= in_sb ? (open_map & ~bank_bit) : '0;
          OP_PREA: open_map <= '0;
          default: open_map <= open_map;
        endcase
      end
    end
  end

  // CLOSED BANKS
  // An accepted entry from SB marks every bank closed, but only when the next
  // command that enters the queue reaches its head, so that commands queued
  // before the entry still see the banks as they were.
  assign entry_taken = entry_request & ~entry_refused;

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      close_pending <= 1'b0;
    end else if (entry_taken) begin
      close_pending <= 1'b1;
    end else if (decoded_valid && !overflow) begin
      close_pending <= 1'b0;
    end
  end

  // DECODED COMMAND
  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      decoded_valid <= 1'b0;
      decoded_step <= 1'b0;
    end else begin
      decoded_valid <= block_command;
      decoded_step <= block_command & is_column & (mode == MODE_ABPIM);
    end
  end

  // An AB-mode WR reads its ring slot back, and a micro-op reads the drain half.
  always_ff @(posedge gclk) begin
    decoded_cmd <= tsv_cmd;
    decoded_row <= is_activate ? cmd_row_q : 14'd0;
    decoded_col <= is_column ? cmd_col_q : 5'd0;
    decoded_source <= ring_write ? SOURCE_RING : SRC_NONE;
    decoded_half <= ring_write ? 1'b0 : ~fill_half;
    decoded_addr <= ring_write ? 8'(ring_slot_next) : {cmd_bank_q[2:0], cmd_col_q};
  end

  // AWAITED WRITE DATA
  // An AB-mode WR waits for its own data. Any other command records whether a
  // WR taken before it still waits for data after this edge, and the pairing
  // place of the last such WR. The queue clears the wait when that place is
  // popped, so later WRs never extend it.
  assign pair_waiting = pair_count != {4'd0, pair_pop};

  always_ff @(posedge gclk) begin
    if (ring_write) begin
      decoded_data_wait <= pair_push;
    end else begin
      decoded_data_wait <= pair_waiting;
    end
    if (ring_write && pair_push) begin
      decoded_data_tag <= pair_tail;
    end else begin
      decoded_data_tag <= pair_tail - 4'd1;
    end
  end

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      decoded_ring <= 1'b0;
      decoded_first <= 1'b0;
    end else begin
      decoded_ring <= ring_write & pair_push;
      decoded_first <= ring_write & pair_push & ~pair_waiting;
    end
  end

  // WRITE-DATA PAIRING
  // A beat pairs with the oldest waiting WR. A beat and a WR taken at the same
  // edge pair first, so the WR finds the place that the beat frees.
  assign pair_pop = wdata_valid_q & (pair_count != 5'd0);
  assign pair_push = is_write & ((pair_count != 5'(PAIR_DEPTH)) | pair_pop);
  assign error_pairing = is_write & ~pair_push;
  assign pair_new = ring_write ? {2'b10, 8'(ring_slot_next)}
                               : {1'b0, fill_half, cmd_bank_q[2:0], cmd_col_q};
  assign pair_first = pair_list[pair_head];
  assign pop_half = pair_first[8];

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      pair_head <= '0;
      pair_tail <= '0;
      pair_count <= '0;
    end else begin
      if (pair_push) begin
        pair_tail <= pair_tail + 4'd1;
      end
      if (pair_pop) begin
        pair_head <= pair_head + 4'd1;
      end
      pair_count <= pair_count + {4'd0, pair_push} - {4'd0, pair_pop};
    end
  end

  always_ff @(posedge gclk) begin
    if (pair_push) begin
      pair_list[pair_tail] <= pair_new;
    end
  end

  // RING SLOTS
  // An AB-mode WR takes its slot only when the queue accepts it. A WR in
  // decode already gets the slot that follows the one taken at this edge.
  // With one slot more than the queue's depth, the WR in decode never shares
  // a slot with a queued WR, and no beat lands in the slot of a WR that
  // issues at the same edge, whose operand is read one edge later.
  assign ring_take = decoded_valid & (decoded_source == SOURCE_RING) & ~overflow;
  assign ring_slot_next = !ring_take ? ring_slot
                        : (ring_slot == SLOT_BITS'(RING_SLOTS - 1)) ? '0
                        : ring_slot + SLOT_BITS'(1);

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      ring_slot <= '0;
    end else begin
      ring_slot <= ring_slot_next;
    end
  end

  // DROPPED AB-MODE WRS
  // The drop is known one edge after the WR's place is pushed. A beat that
  // pairs with that place at the same edge takes the drop directly.
  always_ff @(posedge gclk) begin
    for (int i = 0; i < PAIR_DEPTH; i++) begin
      if (pair_push && pair_tail == 4'(i)) begin
        pair_dropped[i] <= 1'b0;
      end else if (decoded_ring && overflow && decoded_data_tag == 4'(i)) begin
        pair_dropped[i] <= 1'b1;
      end
    end
  end

  assign pair_drop = pair_dropped[pair_head] | (decoded_first & overflow);

  // OVERWRITTEN OPERANDS
  // After a swap the fill half is the one that older micro-ops still read,
  // so an AB-PIM WR into it can land before such a read. Write data can't
  // wait, so the block only reports it.
  assign error_staging = is_write & (mode == MODE_ABPIM) & staged_pending[fill_half];

  // STAGING AND RING WRITE
  // The input register offers the beat at the pairing edge, so that an
  // AB-mode WR whose data follows it by one cycle still leaves without a
  // wait. An AB-mode WR's beat goes to its ring slot, every other beat to
  // staging. The beat of a dropped AB-mode WR lands in the slot that the next
  // accepted one will take, ahead of that one's own beat, so the ring write
  // leaves out the drop and its path from the issue decision.
  assign write_landing = pair_pop;
  assign write_landing_tag = pair_head;
  assign write_staged = pair_pop & ~pair_drop & ~pair_first[9];
  assign write_ring = pair_pop & pair_first[9];
  assign write_half = pop_half;
  assign write_addr = pair_first[7:0];
  assign write_data = wdata_q;

  // BUSY
  // A configuration write counts from its decode, so that the root gate
  // passes the edges of its restart and closed marking.
  assign busy = decoded_valid
              | (pair_count != 5'd0)
              | wdata_valid_q
              | config_write
              | restart;

endmodule
