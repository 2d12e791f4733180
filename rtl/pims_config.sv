// Configuration and status registers, and the microkernel load path.
module pims_config
  import pims_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,            // synchronized core reset
  input  logic        scan_en,          // clock-gate test enable

  // REGISTER ACCESS
  input  logic        request,          // one-cycle pulse
  input  logic        request_write,
  input  logic [11:0] request_addr,
  input  logic [31:0] request_wdata,
  output logic        response,         // one cycle after the request
  output logic [31:0] response_rdata,   // zero for a write

  // CONFIGURATION, both pseudo-channels
  output logic [TIMING_PARAMS-1:0][7:0] timing,
  output logic [7:0]  credit_limit,
  output logic [1:0][SCALARS-1:0][15:0] scalar,

  // MICROKERNEL LOAD, per pseudo-channel
  output logic [1:0]  kernel_write_next,
  output logic [1:0]  kernel_write,
  output logic [7:0]  kernel_addr,
  output logic [63:0] kernel_data,
  output logic [1:0]  kernel_done,

  // STATUS, per pseudo-channel
  input  logic [1:0][1:0] mode,
  input  logic [1:0]      kernel_valid,
  input  logic [1:0]      kernel_running,
  input  logic [1:0][7:0] credit_count,
  input  logic [1:0][4:0] peak_occupancy,
  output logic [1:0]      peak_clear,     // a PEAK write with bit 0 (PC0) or bit 8 (PC1) set, in its request cycle
  input  logic [1:0][ERRORS-1:0] error_set
);

  localparam logic [7:0] CREDIT_LIMIT_RESET = 8'd64;

  logic            write_request;
  logic            timing_select;
  logic            scalar_select;
  logic            kernel_select;
  logic            error_write;
  logic            done_write;
  logic            peak_write;
  logic [3:0]      timing_index;
  logic [3:0]      scalar_index;        // {channel, register}
  logic [2*SCALARS-1:0][15:0] scalar_file;
  logic            kernel_channel;
  logic            kernel_high;
  logic [31:0]     kernel_low;          // low half of the next kernel word
  logic [1:0][ERRORS-1:0] errors;
  logic [1:0][ERRORS-1:0] error_clear;
  logic [31:0]     status_word;
  logic [31:0]     error_word;
  logic [31:0]     peak_word;
  logic [31:0]     read_data;
  logic            register_clk;

  // DECODE
  assign write_request = request & request_write;
  assign timing_select = (request_addr[11:4] == REG_TIMING_BASE[11:4]) & (request_addr[3:0] < 4'(TIMING_PARAMS));
  assign scalar_select = request_addr[11:4] == REG_SCALAR_BASE[11:4];
  assign kernel_select = request_addr[11:10] == 2'b10;
  assign error_write = write_request & (request_addr == REG_ERROR);
  assign done_write = write_request & (request_addr == REG_KERNEL_DONE);
  assign peak_write = write_request & (request_addr == REG_PEAK);
  assign timing_index = request_addr[3:0];
  assign scalar_index = request_addr[3:0];
  assign kernel_channel = request_addr[9];
  assign kernel_high = request_addr[0];

  // READ
  assign status_word = {8'd0, credit_count[1], credit_count[0], kernel_running, kernel_valid, mode[1], mode[0]};
  assign error_word = {16'd0, errors[1], errors[0]};
  assign peak_word = {19'd0, peak_occupancy[1], 3'd0, peak_occupancy[0]};

  always_comb begin
    case (request_addr)
      REG_ID:           read_data = ID_VALUE;
      REG_STATUS:       read_data = status_word;
      REG_ERROR:        read_data = error_word;
      REG_CREDIT_LIMIT: read_data = {24'd0, credit_limit};
      REG_PEAK:         read_data = peak_word;
      default:          read_data = '0;
    endcase
    if (timing_select) begin
      read_data = {24'd0, timing[timing_index]};
    end
    if (scalar_select) begin
      read_data = {16'd0, scalar_file[scalar_index]};
    end
  end

  // WRITTEN REGISTERS
  // Clocked only by a request, and throughout reset so that the synchronous
  // reset takes effect.
  pims_clock_gate u_register_gate (
    .clk        (clk),
    .enable     (request | ~rst_n),
    .test_enable(scan_en),
    .gclk       (register_clk)
  );

  always_ff @(posedge register_clk) begin
    if (!rst_n) begin
      timing[T_RCD] <= 8'd14;
      timing[T_RAS] <= 8'd34;
      timing[T_RP] <= 8'd14;
      timing[T_WR] <= 8'd16;
      timing[T_RTP] <= 8'd6;
      timing[T_FAW] <= 8'd16;
      timing[T_CCD] <= 8'd1;
      timing[T_RTW] <= 8'd4;
      timing[T_WTR] <= 8'd6;
      timing[T_RFC] <= 8'd208;
      credit_limit <= CREDIT_LIMIT_RESET;
      scalar_file <= '0;
      kernel_low <= '0;
    end else if (write_request) begin
      for (int i = 0; i < TIMING_PARAMS; i++) begin
        if (timing_select && timing_index == 4'(i)) begin
          timing[i] <= request_wdata[7:0];
        end
      end
      if (request_addr == REG_CREDIT_LIMIT) begin
        credit_limit <= request_wdata[7:0];
      end
      if (scalar_select) begin
        scalar_file[scalar_index] <= request_wdata[15:0];
      end
      if (kernel_select && !kernel_high) begin
        kernel_low <= request_wdata;
      end
    end
  end

  assign scalar = scalar_file;

  // The read word has no reset because mc_clk may still sample it when a core
  // reset cuts the done level short. The kernel word is read only with
  // kernel_write.
  always_ff @(posedge register_clk) begin
    if (request) begin
      response_rdata <= request_write ? '0 : read_data;
    end
    if (write_request && kernel_select && kernel_high) begin
      kernel_addr <= request_addr[8:1];
      kernel_data <= {request_wdata, kernel_low};
    end
  end

  // PEAK CLEAR
  // Formed from the request registers, like the other gate enables, and
  // taken by each pseudo-channel's peak register at the request edge.
  assign peak_clear[0] = peak_write & request_wdata[0];
  assign peak_clear[1] = peak_write & request_wdata[8];

  // PULSES AND STICKY ERRORS
  assign error_clear = error_write ? request_wdata[15:0] : '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      response <= 1'b0;
      kernel_write_next <= '0;
      kernel_write <= '0;
      kernel_done <= '0;
      errors <= '0;
    end else begin
      response <= request;
      for (int p = 0; p < 2; p++) begin
        kernel_write_next[p] <= write_request & kernel_select & kernel_high & (kernel_channel == 1'(p));
        kernel_done[p] <= done_write & request_wdata[p];
      end
      kernel_write <= kernel_write_next;
      errors <= (errors & ~error_clear) | error_set;
    end
  end

endmodule
