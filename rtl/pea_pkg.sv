// Luoyang-PEA shared definitions

package pea_pkg;

  // row size
  localparam int LANES = 6;
  localparam int PAIRS = LANES / 2;
  localparam int PARTS = 4;
  localparam int ROW_LANES = PARTS * LANES;
  localparam int BEATS_PER_ROW = ROW_LANES / 4;

  // Issue two beats in one free slot at 8 beats a row, where one beat a slot
  // falls short of the 3x3 filter's rate.
  localparam bit DUAL_ISSUE = BEATS_PER_ROW == 8;
  localparam int ISSUE_BEATS = DUAL_ISSUE ? 2 : 1;
  localparam int DRAIN_WORDS = DUAL_ISSUE ? PARTS : 1;

  // The core logic takes the synchronized core reset three clk cycles after
  // the control port does. A core access whose ready rose before the port saw
  // the reset then handshakes before the core logic is reset.
  localparam int CORE_RESET_HOLD = 3;

  // memory geometry
  localparam int UCODE_AW = 9;
  localparam int PAIR_AW = 9;

  // work instruction fields
  localparam int I_FORMAT = 63;
  localparam int I_SYNC = 62;
  localparam int I_WSW = 61;
  localparam int I_CTL_HI = 60;
  localparam int I_CTL_LO = 59;
  localparam int I_LANE_HI = 58;
  localparam int I_LANE_LO = 20;
  localparam int I_RD_EN = 19;
  localparam int I_RD_AGU_HI = 18;
  localparam int I_RD_AGU_LO = 17;
  localparam int I_LD_EN = 16;
  localparam int I_LD_REG_HI = 15;
  localparam int I_LD_REG_LO = 13;
  localparam int I_WR_EN = 12;
  localparam int I_WR_AGU_HI = 11;
  localparam int I_WR_AGU_LO = 10;
  localparam int I_SH_HI = 9;
  localparam int I_SH_LO = 6;

  // lane operation word, bits 58:20 of the work instruction
  localparam int LANE_W = 39;
  localparam int L_MOP_HI = 38;
  localparam int L_MOP_LO = 37;
  localparam int L_MA_HI = 36;
  localparam int L_MA_LO = 33;
  localparam int L_MBS = 32;
  localparam int L_MB_HI = 31;
  localparam int L_MB_LO = 29;
  localparam int L_IMM_HI = 28;
  localparam int L_IMM_LO = 13;
  localparam int L_AOP_HI = 12;
  localparam int L_AOP_LO = 11;
  localparam int L_AA_HI = 10;
  localparam int L_AA_LO = 7;
  localparam int L_AB_HI = 6;
  localparam int L_AB_LO = 4;
  localparam int L_WB = 3;
  localparam int L_RD_HI = 2;
  localparam int L_RD_LO = 0;

  // multiply slot
  localparam logic [1:0] MOP_NONE = 2'd0;
  localparam logic [1:0] MOP_MUL = 2'd1;
  localparam logic [1:0] MOP_MAC = 2'd2;

  // ALU slot
  localparam logic [1:0] AOP_NONE = 2'd0;
  localparam logic [1:0] AOP_MOV = 2'd1;
  localparam logic [1:0] AOP_ADD = 2'd2;
  localparam logic [1:0] AOP_SUB = 2'd3;

  // operand codes
  localparam logic [3:0] SRC_RES = 4'd8;
  localparam logic [3:0] SRC_W1 = 4'd9;
  localparam logic [3:0] SRC_W2 = 4'd10;
  localparam logic [3:0] SRC_E1 = 4'd11;
  localparam logic [3:0] SRC_E2 = 4'd12;
  localparam logic [3:0] SRC_IMM = 4'd13;

  // control field
  localparam logic [1:0] CTL_NONE = 2'd0;
  localparam logic [1:0] CTL_HALT = 2'd1;
  localparam logic [1:0] CTL_HALT_DONE = 2'd2;

  // set-up instruction fields
  localparam int S_KIND_HI = 62;
  localparam int S_KIND_LO = 60;
  localparam int S_INDEX_HI = 59;
  localparam int S_INDEX_LO = 58;
  localparam logic [2:0] KIND_LOOP = 3'd0;
  localparam logic [2:0] KIND_AGU = 3'd1;
  localparam logic [2:0] KIND_JUMP = 3'd2;

  // loop set-up
  localparam int S_LOOP_START_HI = 57;
  localparam int S_LOOP_START_LO = 49;
  localparam int S_LOOP_END_HI = 48;
  localparam int S_LOOP_END_LO = 40;
  localparam int S_LOOP_COUNT_HI = 39;
  localparam int S_LOOP_COUNT_LO = 28;

  // address generator set-up
  localparam int S_AGU_BASE_HI = 57;
  localparam int S_AGU_BASE_LO = 50;
  localparam int S_AGU_SX_HI = 49;
  localparam int S_AGU_SX_LO = 42;
  localparam int S_AGU_CX_HI = 41;
  localparam int S_AGU_CX_LO = 34;
  localparam int S_AGU_SY_HI = 33;
  localparam int S_AGU_SY_LO = 26;

  // jump
  localparam int S_JUMP_HI = 57;
  localparam int S_JUMP_LO = 49;

  // control-port registers
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CTRL = 12'h004;
  localparam logic [11:0] REG_STATUS = 12'h008;
  localparam logic [11:0] REG_EVENTS = 12'h00C;
  localparam logic [11:0] REG_IRQ_EN = 12'h010;
  localparam logic [11:0] REG_START_PC = 12'h014;
  localparam logic [11:0] REG_UCODE_ADDR = 12'h018;
  localparam logic [11:0] REG_UCODE_LO = 12'h01C;
  localparam logic [11:0] REG_UCODE_HI = 12'h020;
  localparam logic [31:0] ID_VALUE = 32'h5045_4100 + ROW_LANES;

endpackage
