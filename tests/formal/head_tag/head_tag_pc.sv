module head_tag_pc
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
  input logic         kernel_done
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
    .error_set        (error_set)
  );

  // The rules are checked at the queue's own ports and clock.
  head_tag_env u_env (
    .clk       (u_pc.u_queue.clk),
    .rst_n     (u_pc.u_queue.rst_n),
    .push      (u_pc.u_queue.push),
    .push_wait (u_pc.u_queue.push_wait),
    .push_tag  (u_pc.u_queue.push_tag),
    .pop       (u_pc.u_queue.pop),
    .head_valid(u_pc.u_queue.head_valid)
  );

  // PAIRING LIST
  // Without a push at the last edge the tag names the tail's last place, and
  // a WR still in the list was pushed to the queue.
  always_comb begin
    if (u_env.previous_reset_n && !u_pc.u_queue.push) begin
      assert (u_pc.u_queue.push_tag == u_pc.u_frontend.pair_tail - 4'd1);
    end
    if (u_env.reset_seen && u_pc.u_frontend.pair_count != 5'd0) begin
      assert (u_env.pushed || u_pc.u_queue.push);
    end
  end

endmodule
