module peak_clear_pc
  import pims_pkg::*;
(
  input logic         clk,
  input logic         rst_n,
  input logic         scan_en,
  input logic         cc_cmd_valid,
  input logic [2:0]   cc_cmd_op,
  input logic [3:0]   cc_cmd_bank,
  input logic [13:0]  cc_cmd_row,
  input logic [4:0]   cc_cmd_col,
  input logic         cc_wdata_valid,
  input logic [255:0] cc_wdata,
  input logic         pm_credit,
  input logic [TIMING_PARAMS-1:0][7:0] timing,
  input logic [7:0]   credit_limit,
  input logic [SCALARS-1:0][15:0] scalar,
  input logic         kernel_write_next,
  input logic         kernel_write,
  input logic [7:0]   kernel_addr,
  input logic [63:0]  kernel_data,
  input logic         kernel_done,
  input logic         peak_clear
);

  logic         tsv_valid;
  logic         tsv_own;
  logic [3:0]   tsv_cmd;
  logic [31:0]  tsv_uop;
  logic [15:0]  tsv_bank_mask;
  logic [13:0]  tsv_row;
  logic [4:0]   tsv_col;
  logic         tsv_opnd_valid;
  logic [287:0] tsv_opnd;
  logic [1:0]   mode;
  logic         kernel_valid;
  logic         kernel_running;
  logic [7:0]   credit_count;
  logic [4:0]   peak_occupancy;
  logic [ERRORS-1:0] error_set;

  pims_pc u_pc (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .cc_cmd_valid     (cc_cmd_valid),
    .cc_cmd_op        (cc_cmd_op),
    .cc_cmd_bank      (cc_cmd_bank),
    .cc_cmd_row       (cc_cmd_row),
    .cc_cmd_col       (cc_cmd_col),
    .cc_wdata_valid   (cc_wdata_valid),
    .cc_wdata         (cc_wdata),
    .tsv_valid        (tsv_valid),
    .tsv_own          (tsv_own),
    .tsv_cmd          (tsv_cmd),
    .tsv_uop          (tsv_uop),
    .tsv_bank_mask    (tsv_bank_mask),
    .tsv_row          (tsv_row),
    .tsv_col          (tsv_col),
    .tsv_opnd_valid   (tsv_opnd_valid),
    .tsv_opnd         (tsv_opnd),
    .pm_credit        (pm_credit),
    .timing           (timing),
    .credit_limit     (credit_limit),
    .scalar           (scalar),
    .kernel_write_next(kernel_write_next),
    .kernel_write     (kernel_write),
    .kernel_addr      (kernel_addr),
    .kernel_data      (kernel_data),
    .kernel_done      (kernel_done),
    .mode             (mode),
    .kernel_valid     (kernel_valid),
    .kernel_running   (kernel_running),
    .credit_count     (credit_count),
    .peak_occupancy   (peak_occupancy),
    .peak_clear       (peak_clear),
    .error_set        (error_set)
  );

  // ROOT ENABLE WITHOUT THE CLEAR
  logic frozen_root_enable;

  assign frozen_root_enable = u_pc.block_mode | u_pc.frontend_busy | u_pc.staging_busy | u_pc.in_flight
                            | u_pc.settling | tsv_valid | tsv_opnd_valid | tsv_own | ~rst_n;

  always_comb begin
    root_enable_adds_clear: assert (u_pc.root_enable == (frozen_root_enable | peak_clear));
  end

  // CONTROL STATE
  // Every register of the root clock that is reset or qualifies others, and
  // the write enables of the memories behind it.
  localparam int BANK_BITS = 5 * 8 + 4;

  logic [BANK_BITS-1:0] bank_state [BANKS];
  logic [4:0]           memory_writes;

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    assign bank_state[b] = {u_pc.u_bank[b].u_scoreboard.open,
                            u_pc.u_bank[b].u_scoreboard.column_ready,
                            u_pc.u_bank[b].u_scoreboard.precharge_ready,
                            u_pc.u_bank[b].u_scoreboard.activate_ready,
                            u_pc.u_bank[b].u_scoreboard.rcd_count,
                            u_pc.u_bank[b].u_scoreboard.ras_count,
                            u_pc.u_bank[b].u_scoreboard.rp_count,
                            u_pc.u_bank[b].u_scoreboard.wr_count,
                            u_pc.u_bank[b].u_scoreboard.rtp_count};
  end

  assign memory_writes = {u_pc.write_ring, u_pc.u_frontend.pair_push, u_pc.u_queue.to_storage,
                          u_pc.u_staging.u_half[1].write_enable, u_pc.u_staging.u_half[0].write_enable};

  logic [44:0]  frontend_state;
  logic [34:0]  queue_state;
  logic [55:0]  issue_state;
  logic [13:0]  pipeline_state;
  logic [265:0] staging_state;
  logic [361:0] tsv_state;

  assign frontend_state = {u_pc.u_frontend.wdata_valid_q, u_pc.close_pending, u_pc.decoded_valid, u_pc.decoded_step,
                           u_pc.decoded_data_wait, u_pc.decoded_data_tag, u_pc.u_frontend.decoded_ring,
                           u_pc.u_frontend.decoded_first, u_pc.u_frontend.pair_head, u_pc.u_frontend.pair_tail,
                           u_pc.u_frontend.pair_count, u_pc.u_frontend.pair_dropped, u_pc.u_frontend.ring_slot};
  assign queue_state = {u_pc.head_valid, u_pc.u_queue.read_pointer,
                        u_pc.u_queue.write_pointer, u_pc.u_queue.count, u_pc.u_queue.stored, u_pc.u_queue.full,
                        u_pc.u_queue.storage_wait};
  assign issue_state = {u_pc.u_issue.group, u_pc.u_issue.ccd_count, u_pc.u_issue.rtw_count, u_pc.u_issue.wtr_count,
                        u_pc.u_issue.rfc_count, u_pc.u_issue.faw_count, u_pc.u_issue.ccd_ready,
                        u_pc.u_issue.rtw_ready, u_pc.u_issue.wtr_ready, u_pc.u_issue.rfc_ready,
                        u_pc.u_issue.faw_ready, u_pc.u_issue.settle_count, u_pc.issue_valid};
  assign pipeline_state = {u_pc.staged_count, u_pc.operand_stage_valid, u_pc.operand_stage_operand,
                           u_pc.encode_stage_valid, u_pc.encode_stage_operand};
  assign staging_state = {u_pc.u_staging.buffer_valid, u_pc.u_staging.buffer_half, u_pc.u_staging.buffer_addr,
                          u_pc.u_staging.buffer_data};
  assign tsv_state = {tsv_valid, tsv_own, tsv_cmd, tsv_uop, tsv_bank_mask, tsv_row, tsv_col, tsv_opnd_valid, tsv_opnd};

  // DATA REGISTERS
  // Copied at every root edge and read only while their valid is set. The
  // forward select only picks the operand register's source.
  logic [33:0]  decoded_data;
  logic [60:0]  head_data;
  logic [48:0]  issue_data;
  logic [85:0]  stage_data;
  logic [1061:0] operand_data;

  assign decoded_data = {u_pc.decoded_cmd, u_pc.decoded_row, u_pc.decoded_col, u_pc.decoded_source,
                         u_pc.decoded_half, u_pc.decoded_addr};
  assign head_data = {u_pc.head_entry, u_pc.head_data_wait, u_pc.u_queue.head_tag};
  assign issue_data = {u_pc.issue_cmd, u_pc.issue_group, u_pc.issue_payload, u_pc.issue_col,
                       u_pc.issue_operand, u_pc.issue_half, u_pc.issue_scalar};
  assign stage_data = {u_pc.operand_stage_cmd, u_pc.operand_stage_group, u_pc.operand_stage_payload,
                       u_pc.operand_stage_col, u_pc.encode_stage_cmd, u_pc.encode_stage_group,
                       u_pc.encode_stage_payload, u_pc.encode_stage_col};
  assign operand_data = {u_pc.u_staging.forward, u_pc.u_staging.ring_read_slot, u_pc.operand, u_pc.encoded,
                         u_pc.u_staging.read_data};

  // EDGE HISTORY
  // The reset synchronizer holds the core reset for at least two edges, so a
  // state is taken as clean only after a reset of two edges or more. Every
  // register without a reset has been loaded by then.
  logic clean = 1'b0;
  logic previous_reset_n = 1'b1;
  logic extra_edge = 1'b0;                // the edge passed only because of the clear
  logic closed_edge = 1'b0;               // the edge met a closed root gate and no clear
  logic root_toggle = 1'b0;
  logic root_toggle_before = 1'b0;

  logic [44:0]  frontend_before;
  logic [34:0]  queue_before;
  logic [55:0]  issue_before;
  logic [13:0]  pipeline_before;
  logic [265:0] staging_before;
  logic [361:0] tsv_before;
  logic [4:0]   memory_writes_before;
  logic [BANK_BITS-1:0] bank_before [BANKS];
  logic [33:0]  decoded_before;
  logic [60:0]  head_before;
  logic [48:0]  issue_data_before;
  logic [85:0]  stage_before;
  logic [1061:0] operand_before;
  logic [4:0]   count_before;

  always_ff @(posedge u_pc.root_clk) begin
    root_toggle <= ~root_toggle;
  end

  always_ff @(posedge clk) begin
    clean <= rst_n ? clean : ~previous_reset_n;
    previous_reset_n <= rst_n;
    extra_edge <= ~frozen_root_enable & ~scan_en & peak_clear;
    closed_edge <= ~frozen_root_enable & ~scan_en & ~peak_clear;
    root_toggle_before <= root_toggle;
    frontend_before <= frontend_state;
    queue_before <= queue_state;
    issue_before <= issue_state;
    pipeline_before <= pipeline_state;
    staging_before <= staging_state;
    tsv_before <= tsv_state;
    memory_writes_before <= memory_writes;
    bank_before <= bank_state;
    decoded_before <= decoded_data;
    head_before <= head_data;
    issue_data_before <= issue_data;
    stage_before <= stage_data;
    operand_before <= operand_data;
    count_before <= u_pc.u_queue.count;
  end

  // EXTRA EDGE
  // The clear passes one root edge through a closed gate. At that edge only
  // the peak and the data registers may change, and the peak takes the
  // occupancy, which is zero on an idle channel.
  always_comb begin
    if (clean && extra_edge) begin
      clear_opens_root_gate: assert (root_toggle != root_toggle_before);
      frontend_holds: assert (frontend_state == frontend_before);
      queue_holds: assert (queue_state == queue_before);
      issue_holds: assert (issue_state == issue_before);
      pipeline_holds: assert (pipeline_state == pipeline_before);
      staging_holds: assert (staging_state == staging_before);
      tsv_outputs_hold: assert (tsv_state == tsv_before);
      memories_hold: assert (memory_writes_before == 5'd0);
      peak_cleared: assert (peak_occupancy == 5'd0 && count_before == 5'd0);
    end
    if (clean && closed_edge) begin
      gate_closed_without_clear: assert (root_toggle == root_toggle_before);
    end
  end

  for (genvar b = 0; b < BANKS; b++) begin : g_bank_check
    always_comb begin
      if (clean && extra_edge) begin
        bank_holds: assert (bank_state[b] == bank_before[b]);
      end
    end
  end

  // QUEUE AND FRONT END
  always_comb begin
    if (clean) begin
      assert (u_pc.u_queue.count == {4'd0, u_pc.head_valid} + u_pc.u_queue.stored);
      assert (u_pc.u_queue.full == (u_pc.u_queue.count == 5'd16));
      assert (u_pc.u_queue.stored <= 5'd15);
      assert (u_pc.head_valid || u_pc.u_queue.stored == 5'd0);
      assert (u_pc.u_queue.read_pointer < 4'd15);
      assert (u_pc.u_queue.write_pointer == 4'((u_pc.u_queue.read_pointer + u_pc.u_queue.stored) % 15));
      assert (!u_pc.decoded_step || u_pc.decoded_valid);
      // The ring flags come only with a decoded AB-mode WR, so a closed gate
      // finds them clear and the extra edge reloads them with 0.
      assert (!u_pc.u_frontend.decoded_ring || u_pc.decoded_valid);
      assert (!u_pc.u_frontend.decoded_first || u_pc.u_frontend.decoded_ring);
      assert (u_pc.u_frontend.pair_count <= 5'(PAIR_DEPTH));
      assert (u_pc.u_frontend.pair_tail == u_pc.u_frontend.pair_head + 4'(u_pc.u_frontend.pair_count));
      assert (!u_pc.decoded_data_wait || u_pc.u_frontend.pair_count != 5'd0);
      assert (!u_pc.operand_stage_operand || u_pc.operand_stage_valid);
      assert (!u_pc.encode_stage_operand || u_pc.encode_stage_valid);
    end
    if (clean && !u_pc.decoded_valid) begin
      assert (u_pc.decoded_data_tag == u_pc.u_frontend.pair_tail - 4'd1);
    end
    // A reset edge also clears the command register and the mode, so the
    // next edge decodes no AB-mode WR that would set the wait.
    if (!previous_reset_n) begin
      assert (u_pc.u_frontend.pair_head == 4'd0 && u_pc.u_frontend.pair_tail == 4'd0);
      assert (u_pc.u_frontend.pair_count == 5'd0 && !u_pc.decoded_valid);
      assert (!u_pc.u_frontend.cmd_valid_q && mode == MODE_SB);
    end
    if (clean && !previous_reset_n) begin
      assert (!u_pc.decoded_data_wait);
    end
  end

  // TIMERS
  // Every timer starts at an issue, which loads the settling count with 255,
  // so no timer outlasts it. A ready flag is a timer at zero.
  always_comb begin
    if (clean) begin
      assert (u_pc.u_issue.settle_count >= u_pc.u_issue.ccd_count);
      assert (u_pc.u_issue.settle_count >= u_pc.u_issue.rtw_count);
      assert (u_pc.u_issue.settle_count >= u_pc.u_issue.wtr_count);
      assert (u_pc.u_issue.settle_count >= u_pc.u_issue.rfc_count);
      assert (u_pc.u_issue.settle_count >= u_pc.u_issue.faw_count);
      assert (u_pc.u_issue.ccd_ready == (u_pc.u_issue.ccd_count == 8'd0));
      assert (u_pc.u_issue.rtw_ready == (u_pc.u_issue.rtw_count == 8'd0));
      assert (u_pc.u_issue.wtr_ready == (u_pc.u_issue.wtr_count == 8'd0));
      assert (u_pc.u_issue.rfc_ready == (u_pc.u_issue.rfc_count == 8'd0));
      assert (u_pc.u_issue.faw_ready == (u_pc.u_issue.faw_count == 8'd0));
    end
  end

  for (genvar b = 0; b < BANKS; b++) begin : g_bank_timers
    logic       open;
    logic [7:0] rcd_count;
    logic [7:0] ras_count;
    logic [7:0] rp_count;
    logic [7:0] wr_count;
    logic [7:0] rtp_count;

    assign open = u_pc.u_bank[b].u_scoreboard.open;
    assign rcd_count = u_pc.u_bank[b].u_scoreboard.rcd_count;
    assign ras_count = u_pc.u_bank[b].u_scoreboard.ras_count;
    assign rp_count = u_pc.u_bank[b].u_scoreboard.rp_count;
    assign wr_count = u_pc.u_bank[b].u_scoreboard.wr_count;
    assign rtp_count = u_pc.u_bank[b].u_scoreboard.rtp_count;

    always_comb begin
      if (clean) begin
        assert (u_pc.u_issue.settle_count >= rcd_count);
        assert (u_pc.u_issue.settle_count >= ras_count);
        assert (u_pc.u_issue.settle_count >= rp_count);
        assert (u_pc.u_issue.settle_count >= wr_count);
        assert (u_pc.u_issue.settle_count >= rtp_count);
        assert (u_pc.column_ready[b] == (open && rcd_count == 8'd0));
        assert (u_pc.precharge_ready[b] == (ras_count == 8'd0 && wr_count == 8'd0 && rtp_count == 8'd0));
        assert (u_pc.activate_ready[b] == (!open && rp_count == 8'd0));
      end
    end
  end

  // The data registers do reload at the extra edge, as at every open edge
  // of an idle channel.
  always_comb begin
    if (clean && extra_edge) begin
      extra_edge_reached: cover (1'b1);
      decoded_reloaded: cover (decoded_data != decoded_before);
      head_entry_reloaded: cover (head_data != head_before);
      issue_data_reloaded: cover (issue_data != issue_data_before);
      stage_data_reloaded: cover (stage_data != stage_before);
      operand_reloaded: cover (operand_data != operand_before);
    end
  end

endmodule
