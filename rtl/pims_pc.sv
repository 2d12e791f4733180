// One pseudo-channel: command front end through the TSV output registers.
module pims_pc
  import pims_pkg::*;
#(
  parameter int UOP_QUEUE_DEPTH = 16
) (
  input  logic         clk,
  input  logic         rst_n,             // synchronized core reset
  input  logic         scan_en,           // clock-gate test enable

  // CHANNEL CONTROLLER
  input  logic         cc_cmd_valid,
  input  logic [2:0]   cc_cmd_op,
  input  logic [3:0]   cc_cmd_bank,
  input  logic [13:0]  cc_cmd_row,
  input  logic [4:0]   cc_cmd_col,
  input  logic         cc_wdata_valid,
  input  logic [255:0] cc_wdata,

  // TSV
  output logic         tsv_valid,
  output logic         tsv_own,
  output logic [3:0]   tsv_cmd,
  output logic [31:0]  tsv_uop,
  output logic [15:0]  tsv_bank_mask,
  output logic [13:0]  tsv_row,
  output logic [4:0]   tsv_col,
  output logic         tsv_opnd_valid,
  output logic [287:0] tsv_opnd,

  input  logic         pm_credit,

  // CONFIGURATION
  input  logic [TIMING_PARAMS-1:0][7:0] timing,
  input  logic [7:0]   credit_limit,
  input  logic [SCALARS-1:0][15:0] scalar,
  input  logic         kernel_write_next, // a kernel write comes in the next cycle
  input  logic         kernel_write,
  input  logic [7:0]   kernel_addr,
  input  logic [63:0]  kernel_data,
  input  logic         kernel_done,

  // STATUS
  output logic [1:0]   mode,
  output logic         kernel_valid,
  output logic         kernel_running,
  output logic [7:0]   credit_count,
  output logic [4:0]   peak_occupancy,
  input  logic         peak_clear,        // a PEAK write restarts this channel's peak at this edge
  output logic [ERRORS-1:0] error_set     // registered one-cycle pulses, index as ERR_*
);

  localparam int ENTRY_BITS = 56;         // {close, cmd, payload, col, source, scalar, half, addr}
  localparam int RING_SLOTS = UOP_QUEUE_DEPTH + 1;

  logic         root_clk;
  logic         kernel_clk;
  logic         input_clk;
  logic         wdata_clk;

  // front end
  logic         input_active;
  logic         wdata_take;
  logic         frontend_busy;
  logic         credit_pulse;
  logic         pim_mode_next;
  logic         restart;
  logic         close_pending;
  logic         decoded_valid;
  logic         decoded_step;
  logic [3:0]   decoded_cmd;
  logic [13:0]  decoded_row;
  logic [4:0]   decoded_col;
  logic [1:0]   decoded_source;
  logic         decoded_half;
  logic [7:0]   decoded_addr;
  logic         decoded_data_wait;
  logic [3:0]   decoded_data_tag;
  logic         write_landing;
  logic [3:0]   write_landing_tag;
  logic         write_staged;
  logic         write_ring;
  logic         write_half;
  logic [7:0]   write_addr;
  logic [255:0] write_data;
  logic [1:0]   half_blocked;
  logic         staging_busy;

  // sequencer and queue
  logic         kernel_valid_next;
  logic [31:0]  uop_instr;
  logic [1:0]   uop_source;
  logic [2:0]   uop_scalar;
  logic [ENTRY_BITS-1:0] push_entry;
  // verilator lint_off UNUSEDSIGNAL
  logic [ENTRY_BITS-1:0] head_entry;      // the close bit acts as the head is loaded
  // verilator lint_on UNUSEDSIGNAL
  logic         head_valid;
  logic         head_data_wait;
  logic         bank_close;
  logic         queue_occupied;
  logic         overflow;

  // issue and banks
  logic         pop;
  logic         discard;
  logic [15:0]  bank_activate;
  logic         bank_precharge;
  logic         bank_read;
  logic         bank_write;
  logic         staging_read;
  logic         settling;
  logic [15:0]  bank_open;
  logic [15:0]  column_ready;
  logic [15:0]  precharge_ready;
  logic [15:0]  activate_ready;
  logic         issue_valid;
  logic [3:0]   issue_cmd;
  logic [1:0]   issue_group;
  logic [31:0]  issue_payload;
  logic [4:0]   issue_col;
  logic [1:0]   issue_operand;
  logic         issue_half;
  logic [2:0]   issue_scalar;

  // operand and encode stages
  logic [255:0] operand;
  logic         operand_stage_valid;
  logic         operand_stage_operand;
  logic [3:0]   operand_stage_cmd;
  logic [1:0]   operand_stage_group;
  logic [31:0]  operand_stage_payload;
  logic [4:0]   operand_stage_col;
  logic [31:0]  check;
  logic         encode_stage_valid;
  logic         encode_stage_operand;
  logic [3:0]   encode_stage_cmd;
  logic [1:0]   encode_stage_group;
  logic [31:0]  encode_stage_payload;
  logic [4:0]   encode_stage_col;
  logic [287:0] encoded;

  logic         block_mode;               // mode is AB or AB-PIM
  logic         pim_mode;
  logic         in_flight;
  logic         own_next;
  logic         root_enable;
  logic         kernel_enable;
  logic         input_enable;
  logic         wdata_enable;
  logic [ERRORS-1:0] error_event;
  logic         push_staged;
  logic         pop_staged;
  logic [1:0][4:0] staged_count;          // queued micro-ops that read a staged operand, per half
  logic [1:0]   staged_pending;

  // CLOCK GATES
  // Every enable is formed from registers, except the two input gates, which
  // follow their port valids like the registers that they clock.
  assign block_mode = mode != MODE_SB;
  assign pim_mode = mode == MODE_ABPIM;
  assign in_flight = decoded_valid | queue_occupied | issue_valid | operand_stage_valid | encode_stage_valid;
  assign own_next = block_mode | in_flight;
  // A PEAK clear opens the root gate for its own edge, since the peak register
  // sits behind it.
  assign root_enable = block_mode | frontend_busy | staging_busy | in_flight | settling | tsv_valid | tsv_opnd_valid | tsv_own | peak_clear | ~rst_n;
  assign kernel_enable = block_mode | kernel_write_next | kernel_write | restart | ~rst_n;
  assign input_enable = cc_cmd_valid | pm_credit | input_active | ~rst_n;
  assign wdata_enable = cc_wdata_valid & wdata_take;

  pims_clock_gate u_root_gate (
    .clk        (clk),
    .enable     (root_enable),
    .test_enable(scan_en),
    .gclk       (root_clk)
  );

  pims_clock_gate u_kernel_gate (
    .clk        (clk),
    .enable     (kernel_enable),
    .test_enable(scan_en),
    .gclk       (kernel_clk)
  );

  pims_clock_gate u_input_gate (
    .clk        (clk),
    .enable     (input_enable),
    .test_enable(scan_en),
    .gclk       (input_clk)
  );

  pims_clock_gate u_wdata_gate (
    .clk        (clk),
    .enable     (wdata_enable),
    .test_enable(scan_en),
    .gclk       (wdata_clk)
  );

  // FRONT END
  pims_frontend #(
    .RING_SLOTS(RING_SLOTS)
  ) u_frontend (
    .clk              (clk),
    .gclk             (root_clk),
    .input_clk        (input_clk),
    .wdata_clk        (wdata_clk),
    .rst_n            (rst_n),
    .cc_cmd_valid     (cc_cmd_valid),
    .cc_cmd_op        (cc_cmd_op),
    .cc_cmd_bank      (cc_cmd_bank),
    .cc_cmd_row       (cc_cmd_row),
    .cc_cmd_col       (cc_cmd_col),
    .cc_wdata_valid   (cc_wdata_valid),
    .cc_wdata         (cc_wdata),
    .pm_credit        (pm_credit),
    .kernel_valid_next(kernel_valid_next),
    .staged_pending   (staged_pending),
    .overflow         (overflow),
    .input_active     (input_active),
    .wdata_take       (wdata_take),
    .busy             (frontend_busy),
    .credit_pulse     (credit_pulse),
    .mode             (mode),
    .pim_mode_next    (pim_mode_next),
    .restart          (restart),
    .close_pending    (close_pending),
    .decoded_valid    (decoded_valid),
    .decoded_step     (decoded_step),
    .decoded_cmd      (decoded_cmd),
    .decoded_row      (decoded_row),
    .decoded_col      (decoded_col),
    .decoded_source   (decoded_source),
    .decoded_half     (decoded_half),
    .decoded_addr     (decoded_addr),
    .decoded_data_wait(decoded_data_wait),
    .decoded_data_tag (decoded_data_tag),
    .write_landing    (write_landing),
    .write_landing_tag(write_landing_tag),
    .write_staged     (write_staged),
    .write_ring       (write_ring),
    .write_half       (write_half),
    .write_addr       (write_addr),
    .write_data       (write_data),
    .error_mode_entry (error_event[ERR_MODE_ENTRY]),
    .error_no_kernel  (error_event[ERR_NO_KERNEL]),
    .error_pairing    (error_event[ERR_PAIRING]),
    .error_staging    (error_event[ERR_STAGING])
  );

  // SEQUENCER
  pims_sequencer u_sequencer (
    .clk               (clk),
    .kernel_clk        (kernel_clk),
    .rst_n             (rst_n),
    .pim_mode          (pim_mode),
    .pim_mode_next     (pim_mode_next),
    .restart           (restart),
    .step              (decoded_step),
    .kernel_write      (kernel_write),
    .kernel_addr       (kernel_addr),
    .kernel_data       (kernel_data),
    .kernel_done       (kernel_done),
    .uop_instr         (uop_instr),
    .uop_source        (uop_source),
    .uop_scalar        (uop_scalar),
    .kernel_valid      (kernel_valid),
    .kernel_valid_next (kernel_valid_next),
    .running           (kernel_running),
    .error_kernel_write(error_event[ERR_KERNEL_WRITE]),
    .error_loop_full   (error_event[ERR_LOOP_FULL])
  );

  // QUEUE
  // The first command queued after an entry from SB closes every bank as it
  // reaches the head.
  assign push_entry = decoded_step ? {close_pending, decoded_cmd, uop_instr, decoded_col, uop_source, uop_scalar, decoded_half, decoded_addr}
                                   : {close_pending, decoded_cmd, 18'd0, decoded_row, decoded_col, decoded_source, 3'd0, decoded_half, decoded_addr};

  pims_uop_queue #(
    .DEPTH(UOP_QUEUE_DEPTH),
    .WIDTH(ENTRY_BITS)
  ) u_queue (
    .clk        (root_clk),
    .rst_n      (rst_n),
    .push       (decoded_valid),
    .push_entry (push_entry),
    .push_wait  (decoded_data_wait),
    .push_tag   (decoded_data_tag),
    .landing    (write_landing),
    .landing_tag(write_landing_tag),
    .pop        (pop),
    .head_valid (head_valid),
    .head_entry (head_entry),
    .head_wait  (head_data_wait),
    .head_mark  (bank_close),
    .occupied   (queue_occupied),
    .overflow   (overflow),
    .peak       (peak_occupancy),
    .peak_clear (peak_clear)
  );

  assign error_event[ERR_OVERFLOW] = overflow;

  // ISSUE
  pims_issue u_issue (
    .clk            (root_clk),
    .free_clk       (clk),
    .rst_n          (rst_n),
    .timing         (timing),
    .credit_limit   (credit_limit),
    .credit_pulse   (credit_pulse),
    .head_valid     (head_valid),
    .head_cmd       (head_entry[54:51]),
    .head_payload   (head_entry[50:19]),
    .head_col       (head_entry[18:14]),
    .head_source    (head_entry[13:12]),
    .head_scalar    (head_entry[11:9]),
    .head_half      (head_entry[8]),
    .head_data_wait (head_data_wait),
    .bank_open      (bank_open),
    .column_ready   (column_ready),
    .precharge_ready(precharge_ready),
    .activate_ready (activate_ready),
    .half_blocked   (half_blocked),
    .pop            (pop),
    .discard        (discard),
    .bank_activate  (bank_activate),
    .bank_precharge (bank_precharge),
    .bank_read      (bank_read),
    .bank_write     (bank_write),
    .staging_read   (staging_read),
    .out_valid      (issue_valid),
    .out_cmd        (issue_cmd),
    .out_group      (issue_group),
    .out_payload    (issue_payload),
    .out_col        (issue_col),
    .out_operand    (issue_operand),
    .out_half       (issue_half),
    .out_scalar     (issue_scalar),
    .credit_count   (credit_count),
    .settling       (settling)
  );

  assign error_event[ERR_PROTOCOL] = discard;

  // STAGED READS IN THE QUEUE
  assign push_staged = decoded_valid & ~overflow & (push_entry[13:12] == SRC_STAGED);
  assign pop_staged = pop & (head_entry[13:12] == SRC_STAGED);

  for (genvar h = 0; h < 2; h++) begin : u_staged
    always_ff @(posedge root_clk) begin
      if (!rst_n) begin
        staged_count[h] <= '0;
      end else begin
        staged_count[h] <= staged_count[h]
                         + {4'd0, push_staged & (decoded_half == 1'(h))}
                         - {4'd0, pop_staged & (head_entry[8] == 1'(h))};
      end
    end

    assign staged_pending[h] = staged_count[h] != 5'd0;
  end

  // ERROR REGISTER
  // The pulses cross the die to the configuration block, so they leave from a
  // flop on the running clock. The extra cycle is invisible at the register port.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      error_set <= '0;
    end else begin
      error_set <= error_event;
    end
  end

  for (genvar b = 0; b < BANKS; b++) begin : u_bank
    pims_bank_scoreboard u_scoreboard (
      .clk            (root_clk),
      .rst_n          (rst_n),
      .t_rcd          (timing[T_RCD]),
      .t_ras          (timing[T_RAS]),
      .t_rp           (timing[T_RP]),
      .t_wr           (timing[T_WR]),
      .t_rtp          (timing[T_RTP]),
      .activate       (bank_activate[b]),
      .precharge      (bank_precharge),
      .read           (bank_read),
      .write          (bank_write),
      .close          (bank_close),
      .open           (bank_open[b]),
      .column_ready   (column_ready[b]),
      .precharge_ready(precharge_ready[b]),
      .activate_ready (activate_ready[b])
    );
  end

  // STAGING AND OPERAND
  pims_staging #(
    .RING_SLOTS(RING_SLOTS)
  ) u_staging (
    .clk           (root_clk),
    .free_clk      (clk),
    .scan_en       (scan_en),
    .rst_n         (rst_n),
    .write         (write_staged),
    .write_half    (write_half),
    .write_addr    (write_addr),
    .write_data    (write_data),
    .write_ring    (write_ring),
    .read          (staging_read),
    .read_half     (head_entry[8]),
    .read_addr     (head_entry[7:0]),
    .operand_select(issue_operand),
    .operand_half  (issue_half),
    .operand_scalar(issue_scalar),
    .scalar        (scalar),
    .half_blocked  (half_blocked),
    .busy          (staging_busy),
    .operand       (operand)
  );

  always_ff @(posedge root_clk) begin
    if (!rst_n) begin
      operand_stage_valid <= 1'b0;
      operand_stage_operand <= 1'b0;
      encode_stage_valid <= 1'b0;
      encode_stage_operand <= 1'b0;
    end else begin
      operand_stage_valid <= issue_valid;
      operand_stage_operand <= issue_valid & (issue_operand != 2'd0);
      encode_stage_valid <= operand_stage_valid;
      encode_stage_operand <= operand_stage_operand;
    end
  end

  always_ff @(posedge root_clk) begin
    operand_stage_cmd <= issue_cmd;
    operand_stage_group <= issue_group;
    operand_stage_payload <= issue_payload;
    operand_stage_col <= issue_col;
    encode_stage_cmd <= operand_stage_cmd;
    encode_stage_group <= operand_stage_group;
    encode_stage_payload <= operand_stage_payload;
    encode_stage_col <= operand_stage_col;
  end

  // ENCODE
  for (genvar l = 0; l < 4; l++) begin : u_ecc
    pims_ecc_encode u_encode (
      .data (operand[64*l+63:64*l]),
      .check(check[8*l+7:8*l])
    );
  end

  always_ff @(posedge root_clk) begin
    encoded <= {check, operand};
  end

  // TSV OUTPUTS
  pims_tsv_out u_tsv_out (
    .clk           (root_clk),
    .rst_n         (rst_n),
    .valid         (encode_stage_valid),
    .cmd           (encode_stage_cmd),
    .group         (encode_stage_group),
    .payload       (encode_stage_payload),
    .col           (encode_stage_col),
    .operand_valid (encode_stage_operand),
    .operand       (encoded),
    .own_next      (own_next),
    .tsv_valid     (tsv_valid),
    .tsv_own       (tsv_own),
    .tsv_cmd       (tsv_cmd),
    .tsv_uop       (tsv_uop),
    .tsv_bank_mask (tsv_bank_mask),
    .tsv_row       (tsv_row),
    .tsv_col       (tsv_col),
    .tsv_opnd_valid(tsv_opnd_valid),
    .tsv_opnd      (tsv_opnd)
  );

endmodule
