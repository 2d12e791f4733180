// Issue decision at the head of the queue, activate staggering, bus timers and credits.
module pims_issue
  import pims_pkg::*;
(
  input  logic         clk,               // root gate
  input  logic         free_clk,          // running clock, for the credits
  input  logic         rst_n,
  input  logic [TIMING_PARAMS-1:0][7:0] timing,
  input  logic [7:0]   credit_limit,
  input  logic         credit_pulse,

  // HEAD OF QUEUE
  input  logic         head_valid,
  input  logic [3:0]   head_cmd,
  input  logic [31:0]  head_payload,
  input  logic [4:0]   head_col,
  input  logic [1:0]   head_source,
  input  logic [2:0]   head_scalar,
  input  logic         head_half,
  input  logic         head_data_wait,    // write data that the head waits for is still to come

  // BANKS
  input  logic [15:0]  bank_open,
  input  logic [15:0]  column_ready,
  input  logic [15:0]  precharge_ready,
  input  logic [15:0]  activate_ready,

  input  logic [1:0]   half_blocked,      // the half can't be read at this edge

  // DECISION
  output logic         pop,
  output logic         discard,
  output logic [15:0]  bank_activate,
  output logic         bank_precharge,
  output logic         bank_read,
  output logic         bank_write,
  output logic         staging_read,

  // ISSUED COMMAND
  output logic         out_valid,
  output logic [3:0]   out_cmd,
  output logic [1:0]   out_group,
  output logic [31:0]  out_payload,
  output logic [4:0]   out_col,
  output logic [1:0]   out_operand,       // 0 none, 1 staging, 2 scalar, 3 ring
  output logic         out_half,
  output logic [2:0]   out_scalar,

  output logic [7:0]   credit_count,
  output logic         settling           // a bank or bus timer may still run
);

  localparam logic [1:0] SOURCE_RING = 2'd3;  // AB-mode WR, operand from its ring slot

  logic       is_activate;
  logic       is_precharge;
  logic       is_refresh;
  logic       is_read;
  logic       is_write;
  logic       is_column;
  logic       any_open;
  logic       all_open;
  logic [1:0] group;                      // next four-bank group of the head ACT
  logic [3:0] group_closed;
  logic       group_ready;
  logic       staging_ready;
  logic       activate_ok;
  logic       precharge_ok;
  logic       column_ok;
  logic       refresh_ok;
  logic       issue;
  logic       issue_activate;
  logic       credit_ready;
  logic [7:0] ccd_count;
  logic [7:0] rtw_count;
  logic [7:0] wtr_count;
  logic [7:0] rfc_count;
  logic [7:0] faw_count;
  logic [7:0] settle_count;
  logic       ccd_ready;
  logic       rtw_ready;
  logic       wtr_ready;
  logic       rfc_ready;
  logic       faw_ready;
  logic [8:0] credit_kept;
  logic [8:0] credit_used;
  logic [7:0] credit_kept_limited;
  logic [7:0] credit_used_limited;

  function automatic logic [7:0] count_next(input logic start, input logic [7:0] cycles, input logic [7:0] count);
    logic [7:0] result;
    if (start) begin
      result = (cycles == 8'd0) ? 8'd0 : cycles - 8'd1;
    end else if (count != 8'd0) begin
      result = count - 8'd1;
    end else begin
      result = count;
    end
    return result;
  endfunction

  function automatic logic done_next(input logic start, input logic [7:0] cycles, input logic [7:0] count);
    return start ? (cycles <= 8'd1) : (count <= 8'd1);
  endfunction

  // HEAD DECODE
  assign is_activate = head_cmd == TSV_ACT;
  assign is_precharge = head_cmd == TSV_PRE;
  assign is_refresh = head_cmd == TSV_REF;
  assign is_read = (head_cmd == TSV_RD) | (head_cmd == TSV_PIM_RD);
  assign is_write = (head_cmd == TSV_WR) | (head_cmd == TSV_PIM_WR);
  assign is_column = is_read | is_write;

  // READINESS
  assign any_open = |bank_open;
  assign all_open = &bank_open;
  assign credit_ready = |credit_count[7:2];

  for (genvar g = 0; g < 4; g++) begin : g_closed
    assign group_closed[g] = &activate_ready[4*g+3:4*g];
  end

  assign group_ready = group_closed[group];

  always_comb begin
    case (head_source)
      SRC_STAGED:  staging_ready = ~head_data_wait & ~half_blocked[head_half];
      SOURCE_RING: staging_ready = ~head_data_wait;
      default:     staging_ready = 1'b1;
    endcase
  end

  assign activate_ok = group_ready & faw_ready & rfc_ready & credit_ready;
  assign precharge_ok = &precharge_ready & rfc_ready;
  assign refresh_ok = &activate_ready & rfc_ready;
  assign column_ok = &column_ready & ccd_ready & (is_read ? wtr_ready : rtw_ready) & rfc_ready & staging_ready;

  // DECISION
  // An ACT is checked for open banks only when it reaches the head, because
  // its own earlier groups are open while it is being staggered.
  assign discard = head_valid
                 & ((is_activate & (group == 2'd0) & any_open)
                  | (is_refresh & any_open)
                  | (is_column & ~all_open));

  assign issue = head_valid
               & ~discard
               & ((is_activate & activate_ok)
                | (is_precharge & precharge_ok)
                | (is_refresh & refresh_ok)
                | (is_column & column_ok));

  assign issue_activate = issue & is_activate;
  assign pop = discard | (issue & (~is_activate | (group == 2'd3)));

  for (genvar g = 0; g < 4; g++) begin : g_group
    assign bank_activate[4*g+3:4*g] = {4{issue_activate & (group == 2'(g))}};
  end

  assign bank_precharge = issue & is_precharge;
  assign bank_read = issue & is_read;
  assign bank_write = issue & is_write;
  assign staging_read = issue & (head_source == SRC_STAGED);

  // GROUP AND BUS TIMERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      group <= '0;
      ccd_count <= '0;
      rtw_count <= '0;
      wtr_count <= '0;
      rfc_count <= '0;
      faw_count <= '0;
      ccd_ready <= 1'b1;
      rtw_ready <= 1'b1;
      wtr_ready <= 1'b1;
      rfc_ready <= 1'b1;
      faw_ready <= 1'b1;
    end else begin
      if (issue_activate) begin
        group <= group + 2'd1;
      end
      ccd_count <= count_next(bank_read | bank_write, timing[T_CCD], ccd_count);
      rtw_count <= count_next(bank_read, timing[T_RTW], rtw_count);
      wtr_count <= count_next(bank_write, timing[T_WTR], wtr_count);
      rfc_count <= count_next(issue & is_refresh, timing[T_RFC], rfc_count);
      faw_count <= count_next(issue_activate, timing[T_FAW], faw_count);
      ccd_ready <= done_next(bank_read | bank_write, timing[T_CCD], ccd_count);
      rtw_ready <= done_next(bank_read, timing[T_RTW], rtw_count);
      wtr_ready <= done_next(bank_write, timing[T_WTR], wtr_count);
      rfc_ready <= done_next(issue & is_refresh, timing[T_RFC], rfc_count);
      faw_ready <= done_next(issue_activate, timing[T_FAW], faw_count);
    end
  end

  // SETTLING
  // Every timer starts at an issue and runs at most 255 cycles. The root gate
  // stays on that long after the last issue, so that timers keep real time
  // across a stay in SB mode instead of freezing with the clock.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      settle_count <= '0;
    end else if (issue) begin
      settle_count <= 8'hff;
    end else if (settle_count != 8'd0) begin
      settle_count <= settle_count - 8'd1;
    end
  end

  assign settling = settle_count != 8'd0;

  // ISSUE REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= issue;
    end
  end

  // Copied every cycle and used only with out_valid.
  always_ff @(posedge clk) begin
    out_cmd <= head_cmd;
    out_group <= group;
    out_payload <= head_payload;
    out_col <= head_col;
    out_half <= head_half;
    out_scalar <= head_scalar;
    case (head_source)
      SRC_STAGED:  out_operand <= 2'd1;
      SOURCE_RING: out_operand <= 2'd3;
      SRC_SCALAR:  out_operand <= 2'd2;
      default:     out_operand <= 2'd0;
    endcase
  end

  // CREDITS
  // Both sums are formed ahead of the decision, which only picks one.
  assign credit_kept = {1'b0, credit_count} + {8'd0, credit_pulse};
  assign credit_used = credit_kept - 9'd4;
  assign credit_kept_limited = (credit_kept > {1'b0, credit_limit}) ? credit_limit : credit_kept[7:0];
  assign credit_used_limited = (credit_used > {1'b0, credit_limit}) ? credit_limit : credit_used[7:0];

  always_ff @(posedge free_clk) begin
    if (!rst_n) begin
      credit_count <= '0;
    end else begin
      credit_count <= issue_activate ? credit_used_limited : credit_kept_limited;
    end
  end

endmodule
