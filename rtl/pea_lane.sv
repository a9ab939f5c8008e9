// Pixel lane

module pea_lane
  import pea_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic [LANE_W-1:0] op_in,
  input  logic [3:0]        shift_in,
  input  logic [15:0]       west1,
  input  logic [15:0]       west2,
  input  logic [15:0]       east1,
  input  logic [15:0]       east2,
  input  logic              load_en,
  input  logic [2:0]        load_reg,
  input  logic [15:0]       load_data,
  output logic [LANE_W-1:0] op,
  output logic [15:0]       res,
  output logic [15:0]       wr_data
);

  logic [3:0]       shift;
  logic [7:0][15:0] regs;
  logic [1:0]       mop;
  logic [15:0]      imm;
  logic [8:0]       mul_a_select;
  logic [8:0]       mul_b_select;
  logic [9:0]       alu_local_select;
  logic [3:0]       alu_near_select;
  logic [7:0]       alu_b_select;
  logic             alu_invert;
  logic             res_write;
  logic [7:0]       reg_write;
  logic [8:0]       mul_a_select_next;
  logic [8:0]       mul_b_select_next;
  logic [9:0]       alu_local_select_next;
  logic [3:0]       alu_near_select_next;
  logic [7:0]       alu_b_select_next;
  logic [7:0]       reg_write_next;
  logic [15:0]      mul_a;
  logic [15:0]      mul_b;
  logic [31:0]      mul_product;
  logic [31:0]      product;
  logic [1:0]       mop_next;
  logic [31:0]      acc;
  logic [15:0]      alu_local;
  logic [15:0]      alu_b;
  logic [15:0]      alu_result;
  logic [7:0]       load_hit;
  logic [31:0]      acc_shifted;

  // decode the operand selects one cycle early
  always_comb begin
    mul_a_select_next = '0;
    mul_b_select_next = '0;
    alu_local_select_next = '0;
    alu_b_select_next = '0;
    reg_write_next = '0;
    for (int i = 0; i < 8; i++) begin
      mul_a_select_next[i] = op_in[L_MA_HI:L_MA_LO] == i[3:0];
      mul_b_select_next[i] = op_in[L_MBS] && op_in[L_MB_HI:L_MB_LO] == i[2:0];
      alu_local_select_next[i] = op_in[L_AA_HI:L_AA_LO] == i[3:0];
      alu_b_select_next[i] = op_in[L_AOP_HI] && op_in[L_AB_HI:L_AB_LO] == i[2:0];
      reg_write_next[i] = op_in[L_AOP_HI:L_AOP_LO] != AOP_NONE && op_in[L_WB] && op_in[L_RD_HI:L_RD_LO] == i[2:0];
    end
    mul_a_select_next[8] = op_in[L_MA_HI:L_MA_LO] == SRC_RES;
    mul_b_select_next[8] = !op_in[L_MBS];
    alu_local_select_next[8] = op_in[L_AA_HI:L_AA_LO] == SRC_RES;
    alu_local_select_next[9] = op_in[L_AA_HI:L_AA_LO] == SRC_IMM;
    alu_near_select_next[0] = op_in[L_AA_HI:L_AA_LO] == SRC_W1;
    alu_near_select_next[1] = op_in[L_AA_HI:L_AA_LO] == SRC_W2;
    alu_near_select_next[2] = op_in[L_AA_HI:L_AA_LO] == SRC_E1;
    alu_near_select_next[3] = op_in[L_AA_HI:L_AA_LO] == SRC_E2;
  end

  // Load the op register (cycle E). Keep attribute: every lane holds its own
  // copy to split the broadcast fanout, so synthesis must not merge them.
  // The one-hot selects beside it spare the datapaths a decode and the op
  // fields their fanout. Their reset values decode an all-zero op word.
  (* keep *)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      op <= '0;
      shift <= '0;
      mul_a_select <= 9'h001;
      mul_b_select <= 9'h100;
      alu_local_select <= 10'h001;
      alu_near_select <= '0;
      alu_b_select <= '0;
      alu_invert <= 1'b0;
      res_write <= 1'b0;
      reg_write <= '0;
    end else begin
      op <= op_in;
      shift <= shift_in;
      mul_a_select <= mul_a_select_next;
      mul_b_select <= mul_b_select_next;
      alu_local_select <= alu_local_select_next;
      alu_near_select <= alu_near_select_next;
      alu_b_select <= alu_b_select_next;
      alu_invert <= op_in[L_AOP_HI:L_AOP_LO] == AOP_SUB;
      res_write <= op_in[L_AOP_HI:L_AOP_LO] != AOP_NONE;
      reg_write <= reg_write_next;
    end
  end

  // split the operation word
  assign mop = op[L_MOP_HI:L_MOP_LO];
  assign imm = op[L_IMM_HI:L_IMM_LO];

  // select multiplier operands
  always_comb begin
    mul_a = mul_a_select[8] ? res : '0;
    mul_b = mul_b_select[8] ? imm : '0;
    for (int i = 0; i < 8; i++) begin
      mul_a = mul_a | (mul_a_select[i] ? regs[i] : '0);
      mul_b = mul_b | (mul_b_select[i] ? regs[i] : '0);
    end
  end

  // multiply
  pea_lane_mul u_mul (
    .a       (mul_a),
    .b       (mul_b),
    .product (mul_product)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product <= '0;
      mop_next <= MOP_NONE;
    end else begin
      product <= mul_product;
      mop_next <= mop;
    end
  end

  // accumulate (cycle E+1)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      acc <= '0;
    end else if (mop_next == MOP_MUL) begin
      acc <= product;
    end else if (mop_next == MOP_MAC) begin
      acc <= acc + product;
    end
  end

  // select local ALU operand A
  always_comb begin
    alu_local = alu_local_select[8] ? res : '0;
    alu_local = alu_local | (alu_local_select[9] ? imm : '0);
    for (int i = 0; i < 8; i++) begin
      alu_local = alu_local | (alu_local_select[i] ? regs[i] : '0);
    end
  end

  // select ALU operand B, zero for mov
  always_comb begin
    alu_b = '0;
    for (int i = 0; i < 8; i++) begin
      alu_b = alu_b | (alu_b_select[i] ? regs[i] : '0);
    end
  end

  // add and saturate
  pea_lane_alu u_alu (
    .local_a     (alu_local),
    .west1       (west1),
    .west2       (west2),
    .east1       (east1),
    .east2       (east2),
    .near_select (alu_near_select),
    .operand_b   (alu_b),
    .invert      (alu_invert),
    .result      (alu_result)
  );

  // update the result register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      res <= '0;
    end else if (res_write) begin
      res <= alu_result;
    end
  end

  // decode the load target
  always_comb begin
    for (int i = 0; i < 8; i++) begin
      load_hit[i] = load_en && load_reg == i[2:0];
    end
  end

  // Write the register file. A load and an ALU write-back to the same
  // register in one cycle leave the loaded word.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      regs <= '0;
    end else begin
      for (int i = 0; i < 8; i++) begin
        if (load_hit[i]) begin
          regs[i] <= load_data;
        end else if (reg_write[i]) begin
          regs[i] <= alu_result;
        end
      end
    end
  end

  // narrow the accumulator for the pair memory
  assign acc_shifted = $signed(acc) >>> shift;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wr_data <= '0;
    end else if (acc_shifted[31:15] == {17{acc_shifted[31]}}) begin
      wr_data <= acc_shifted[15:0];
    end else begin
      wr_data <= acc_shifted[31] ? 16'h8000 : 16'h7fff;
    end
  end

endmodule
