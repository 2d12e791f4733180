// PIM command sequencer for the two pseudo-channels of one HBM channel.
// verilator lint_off UNUSEDSIGNAL
module pims #(
  parameter int UOP_QUEUE_DEPTH = 16
) (
  input  logic         clk,
  input  logic         rst_n,

  // CHANNEL CONTROLLER, PC0
  input  logic         cc_pc0_cmd_valid,
  input  logic [2:0]   cc_pc0_cmd_op,
  input  logic [3:0]   cc_pc0_cmd_bank,
  input  logic [13:0]  cc_pc0_cmd_row,
  input  logic [4:0]   cc_pc0_cmd_col,
  input  logic         cc_pc0_wdata_valid,
  input  logic [255:0] cc_pc0_wdata,

  // CHANNEL CONTROLLER, PC1
  input  logic         cc_pc1_cmd_valid,
  input  logic [2:0]   cc_pc1_cmd_op,
  input  logic [3:0]   cc_pc1_cmd_bank,
  input  logic [13:0]  cc_pc1_cmd_row,
  input  logic [4:0]   cc_pc1_cmd_col,
  input  logic         cc_pc1_wdata_valid,
  input  logic [255:0] cc_pc1_wdata,

  // TSV, PC0
  output logic         tsv_pc0_valid,
  output logic         tsv_pc0_own,
  output logic [3:0]   tsv_pc0_cmd,
  output logic [31:0]  tsv_pc0_uop,
  output logic [15:0]  tsv_pc0_bank_mask,
  output logic [13:0]  tsv_pc0_row,
  output logic [4:0]   tsv_pc0_col,
  output logic         tsv_pc0_opnd_valid,
  output logic [287:0] tsv_pc0_opnd,

  // TSV, PC1
  output logic         tsv_pc1_valid,
  output logic         tsv_pc1_own,
  output logic [3:0]   tsv_pc1_cmd,
  output logic [31:0]  tsv_pc1_uop,
  output logic [15:0]  tsv_pc1_bank_mask,
  output logic [13:0]  tsv_pc1_row,
  output logic [4:0]   tsv_pc1_col,
  output logic         tsv_pc1_opnd_valid,
  output logic [287:0] tsv_pc1_opnd,

  // POWER MANAGER
  input  logic [1:0]   pm_credit,

  // REGISTER PORT
  input  logic         mc_clk,
  input  logic         mc_rst_n,
  input  logic         mc_req,
  input  logic         mc_we,
  input  logic [11:0]  mc_addr,
  input  logic [31:0]  mc_wdata,
  output logic         mc_ack,
  output logic [31:0]  mc_rdata,

  // SCAN
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);
  // verilator lint_on UNUSEDSIGNAL

  logic        core_rst_n;              // synchronized rst_n
  logic        mc_core_rst_n;           // synchronized mc_rst_n
  logic        request;
  logic        request_write;
  logic [11:0] request_addr;
  logic [31:0] request_wdata;
  logic        response;
  logic [31:0] response_rdata;
  logic [pims_pkg::TIMING_PARAMS-1:0][7:0] timing;
  logic [7:0]  credit_limit;
  logic [1:0][pims_pkg::SCALARS-1:0][15:0] scalar;
  logic [1:0]  kernel_write_next;
  logic [1:0]  kernel_write;
  logic [7:0]  kernel_addr;
  logic [63:0] kernel_data;
  logic [1:0]  kernel_done;
  logic [1:0][1:0] mode;
  logic [1:0]  kernel_valid;
  logic [1:0]  kernel_running;
  logic [1:0][7:0] credit_count;
  logic [1:0][4:0] peak_occupancy;
  logic [1:0]  peak_clear;
  logic [1:0][pims_pkg::ERRORS-1:0] error_set;

  // RESETS
  pims_reset_sync u_rst_sync (
    .clk       (clk),
    .rst_n     (rst_n),
    .rst_sync_n(core_rst_n)
  );

  pims_reset_sync u_mc_rst_sync (
    .clk       (mc_clk),
    .rst_n     (mc_rst_n),
    .rst_sync_n(mc_core_rst_n)
  );

  // REGISTER PORT AND CONFIGURATION
  pims_regport u_regport (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .mc_clk        (mc_clk),
    .mc_rst_n      (mc_core_rst_n),
    .mc_req        (mc_req),
    .mc_we         (mc_we),
    .mc_addr       (mc_addr),
    .mc_wdata      (mc_wdata),
    .mc_ack        (mc_ack),
    .mc_rdata      (mc_rdata),
    .request       (request),
    .request_write (request_write),
    .request_addr  (request_addr),
    .request_wdata (request_wdata),
    .response      (response),
    .response_rdata(response_rdata)
  );

  pims_config u_config (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .request          (request),
    .request_write    (request_write),
    .request_addr     (request_addr),
    .request_wdata    (request_wdata),
    .response         (response),
    .response_rdata   (response_rdata),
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

  // PSEUDO-CHANNELS
  pims_pc #(
    .UOP_QUEUE_DEPTH(UOP_QUEUE_DEPTH)
  ) u_pc0 (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .cc_cmd_valid     (cc_pc0_cmd_valid),
    .cc_cmd_op        (cc_pc0_cmd_op),
    .cc_cmd_bank      (cc_pc0_cmd_bank),
    .cc_cmd_row       (cc_pc0_cmd_row),
    .cc_cmd_col       (cc_pc0_cmd_col),
    .cc_wdata_valid   (cc_pc0_wdata_valid),
    .cc_wdata         (cc_pc0_wdata),
    .tsv_valid        (tsv_pc0_valid),
    .tsv_own          (tsv_pc0_own),
    .tsv_cmd          (tsv_pc0_cmd),
    .tsv_uop          (tsv_pc0_uop),
    .tsv_bank_mask    (tsv_pc0_bank_mask),
    .tsv_row          (tsv_pc0_row),
    .tsv_col          (tsv_pc0_col),
    .tsv_opnd_valid   (tsv_pc0_opnd_valid),
    .tsv_opnd         (tsv_pc0_opnd),
    .pm_credit        (pm_credit[0]),
    .timing           (timing),
    .credit_limit     (credit_limit),
    .scalar           (scalar[0]),
    .kernel_write_next(kernel_write_next[0]),
    .kernel_write     (kernel_write[0]),
    .kernel_addr      (kernel_addr),
    .kernel_data      (kernel_data),
    .kernel_done      (kernel_done[0]),
    .mode             (mode[0]),
    .kernel_valid     (kernel_valid[0]),
    .kernel_running   (kernel_running[0]),
    .credit_count     (credit_count[0]),
    .peak_occupancy   (peak_occupancy[0]),
    .peak_clear       (peak_clear[0]),
    .error_set        (error_set[0])
  );

  pims_pc #(
    .UOP_QUEUE_DEPTH(UOP_QUEUE_DEPTH)
  ) u_pc1 (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .cc_cmd_valid     (cc_pc1_cmd_valid),
    .cc_cmd_op        (cc_pc1_cmd_op),
    .cc_cmd_bank      (cc_pc1_cmd_bank),
    .cc_cmd_row       (cc_pc1_cmd_row),
    .cc_cmd_col       (cc_pc1_cmd_col),
    .cc_wdata_valid   (cc_pc1_wdata_valid),
    .cc_wdata         (cc_pc1_wdata),
    .tsv_valid        (tsv_pc1_valid),
    .tsv_own          (tsv_pc1_own),
    .tsv_cmd          (tsv_pc1_cmd),
    .tsv_uop          (tsv_pc1_uop),
    .tsv_bank_mask    (tsv_pc1_bank_mask),
    .tsv_row          (tsv_pc1_row),
    .tsv_col          (tsv_pc1_col),
    .tsv_opnd_valid   (tsv_pc1_opnd_valid),
    .tsv_opnd         (tsv_pc1_opnd),
    .pm_credit        (pm_credit[1]),
    .timing           (timing),
    .credit_limit     (credit_limit),
    .scalar           (scalar[1]),
    .kernel_write_next(kernel_write_next[1]),
    .kernel_write     (kernel_write[1]),
    .kernel_addr      (kernel_addr),
    .kernel_data      (kernel_data),
    .kernel_done      (kernel_done[1]),
    .mode             (mode[1]),
    .kernel_valid     (kernel_valid[1]),
    .kernel_running   (kernel_running[1]),
    .credit_count     (credit_count[1]),
    .peak_occupancy   (peak_occupancy[1]),
    .peak_clear       (peak_clear[1]),
    .error_set        (error_set[1])
  );

  // SCAN
  // The chains are stitched after placement. The ports are kept here so that
  // the RTL and the abstract agree, and scan_in is read only by the chains.
  assign scan_out = '0;

endmodule
