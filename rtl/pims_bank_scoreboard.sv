// Row state and timers of one bank, kept from the TSV commands that address it.
module pims_bank_scoreboard (
  input  logic       clk,
  input  logic       rst_n,
  input  logic [7:0] t_rcd,
  input  logic [7:0] t_ras,
  input  logic [7:0] t_rp,
  input  logic [7:0] t_wr,
  input  logic [7:0] t_rtp,

  // TSV COMMANDS
  input  logic       activate,
  input  logic       precharge,
  input  logic       read,
  input  logic       write,
  input  logic       close,            // mark the bank closed, over an activate at the same edge

  // READINESS
  output logic       open,
  output logic       column_ready,
  output logic       precharge_ready,
  output logic       activate_ready
);

  logic [7:0] rcd_count;
  logic [7:0] ras_count;
  logic [7:0] rp_count;
  logic [7:0] wr_count;
  logic [7:0] rtp_count;
  logic       open_next;

  // A timer holds the cycles still to wait. Starting it with N-1 lets the
  // next command go N cycles later, and N = 0 behaves as N = 1.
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

  assign open_next = ~close & (activate | (open & ~precharge));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      open <= 1'b0;
      rcd_count <= '0;
      ras_count <= '0;
      rp_count <= '0;
      wr_count <= '0;
      rtp_count <= '0;
      column_ready <= 1'b0;
      precharge_ready <= 1'b1;
      activate_ready <= 1'b1;
    end else begin
      open <= open_next;
      rcd_count <= count_next(activate, t_rcd, rcd_count);
      ras_count <= count_next(activate, t_ras, ras_count);
      rp_count <= count_next(precharge, t_rp, rp_count);
      wr_count <= count_next(write, t_wr, wr_count);
      rtp_count <= count_next(read, t_rtp, rtp_count);
      column_ready <= open_next & done_next(activate, t_rcd, rcd_count);
      precharge_ready <= done_next(activate, t_ras, ras_count)
                       & done_next(write, t_wr, wr_count)
                       & done_next(read, t_rtp, rtp_count);
      activate_ready <= ~open_next & done_next(precharge, t_rp, rp_count);
    end
  end

endmodule
