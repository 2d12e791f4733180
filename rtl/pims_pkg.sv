// Shared encodings and sizes of the PIM command sequencer.
package pims_pkg;

  // CHANNEL COMMANDS
  localparam logic [2:0] OP_ACT  = 3'd0;
  localparam logic [2:0] OP_PRE  = 3'd1;
  localparam logic [2:0] OP_PREA = 3'd2;
  localparam logic [2:0] OP_RD   = 3'd3;
  localparam logic [2:0] OP_WR   = 3'd4;
  localparam logic [2:0] OP_REF  = 3'd5;
  localparam logic [2:0] OP_MRW  = 3'd6;

  localparam logic [3:0] CONFIG_MR = 4'd15;  // MRW bank field that selects the PIM configuration

  // PSEUDO-CHANNEL MODES
  localparam logic [1:0] MODE_SB    = 2'd0;
  localparam logic [1:0] MODE_AB    = 2'd1;
  localparam logic [1:0] MODE_ABPIM = 2'd2;
  localparam logic [1:0] MODE_KEEP  = 2'd3;  // MRW data only: leave the mode as it is

  // TSV COMMANDS
  localparam logic [3:0] TSV_ACT    = 4'd1;
  localparam logic [3:0] TSV_PRE    = 4'd2;
  localparam logic [3:0] TSV_RD     = 4'd3;
  localparam logic [3:0] TSV_WR     = 4'd4;
  localparam logic [3:0] TSV_REF    = 4'd5;
  localparam logic [3:0] TSV_PIM_RD = 4'd8;
  localparam logic [3:0] TSV_PIM_WR = 4'd9;

  // MICROKERNEL INSTRUCTIONS
  localparam logic [3:0] INSTR_NOP  = 4'd0;
  localparam logic [3:0] INSTR_JUMP = 4'd1;
  localparam logic [3:0] INSTR_EXIT = 4'd2;
  localparam logic [3:0] INSTR_MOV  = 4'd3;
  localparam logic [3:0] INSTR_FILL = 4'd4;
  localparam logic [3:0] INSTR_ADD  = 4'd5;
  localparam logic [3:0] INSTR_MUL  = 4'd6;
  localparam logic [3:0] INSTR_MAC  = 4'd7;
  localparam logic [3:0] INSTR_MAD  = 4'd8;

  // OPERAND SOURCES
  localparam logic [1:0] SRC_NONE   = 2'd0;
  localparam logic [1:0] SRC_STAGED = 2'd1;
  localparam logic [1:0] SRC_SCALAR = 2'd2;

  // SIZES
  localparam int BANKS        = 16;
  localparam int KERNEL_WORDS = 256;
  localparam int LOOP_ENTRIES = 8;
  localparam int SCALARS      = 8;
  localparam int WDATA_BITS   = 256;
  localparam int OPND_BITS    = 288;
  localparam int PAIR_DEPTH   = 16;   // WRs that may await their write data

  // REGISTER MAP (32-bit word addresses)
  localparam logic [11:0] REG_ID           = 12'h000;
  localparam logic [11:0] REG_STATUS       = 12'h001;
  localparam logic [11:0] REG_ERROR        = 12'h002;
  localparam logic [11:0] REG_KERNEL_DONE  = 12'h003;
  localparam logic [11:0] REG_CREDIT_LIMIT = 12'h004;
  localparam logic [11:0] REG_PEAK         = 12'h005;
  localparam logic [11:0] REG_TIMING_BASE  = 12'h010;
  localparam logic [11:0] REG_SCALAR_BASE  = 12'h020;

  localparam logic [31:0] ID_VALUE = 32'h5049_4d53;

  // timing parameter index, REG_TIMING_BASE + index
  localparam int T_RCD = 0;
  localparam int T_RAS = 1;
  localparam int T_RP  = 2;
  localparam int T_WR  = 3;
  localparam int T_RTP = 4;
  localparam int T_FAW = 5;
  localparam int T_CCD = 6;
  localparam int T_RTW = 7;
  localparam int T_WTR = 8;
  localparam int T_RFC = 9;
  localparam int TIMING_PARAMS = 10;

  // error bits, per pseudo-channel p at bit 8*p + index
  localparam int ERR_OVERFLOW     = 0;
  localparam int ERR_KERNEL_WRITE = 1;
  localparam int ERR_LOOP_FULL    = 2;
  localparam int ERR_NO_KERNEL    = 3;
  localparam int ERR_MODE_ENTRY   = 4;
  localparam int ERR_PROTOCOL     = 5;
  localparam int ERR_PAIRING      = 6;
  localparam int ERR_STAGING      = 7;
  localparam int ERRORS           = 8;

endpackage
