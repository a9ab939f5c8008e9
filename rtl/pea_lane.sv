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
  logic [3:0]       ma;
  logic             mbs;
  logic [2:0]       mb;
  logic [15:0]      imm;
  logic [1:0]       aop;
  logic [3:0]       aa;
  logic [2:0]       ab;
  logic             wb;
  logic [2:0]       rd;
  logic [15:0]      mul_a;
  logic [15:0]      mul_b;
  logic [31:0]      product;
  logic [1:0]       mop_next;
  logic [31:0]      acc;
  logic [15:0]      alu_local;
  logic [15:0]      alu_a;
  logic [15:0]      alu_b;
  logic             alu_carry;
  logic [16:0]      alu_sum;
  logic [15:0]      alu_result;
  logic             alu_write;
  logic [31:0]      acc_shifted;

  // Load the op register (cycle E). Keep attribute: every lane holds its own
  // copy to split the broadcast fanout, so synthesis must not merge them.
  (* keep *)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      op <= '0;
      shift <= '0;
    end else begin
      op <= op_in;
      shift <= shift_in;
    end
  end

  // split the operation word
  assign mop = op[L_MOP_HI:L_MOP_LO];
  assign ma = op[L_MA_HI:L_MA_LO];
  assign mbs = op[L_MBS];
  assign mb = op[L_MB_HI:L_MB_LO];
  assign imm = op[L_IMM_HI:L_IMM_LO];
  assign aop = op[L_AOP_HI:L_AOP_LO];
  assign aa = op[L_AA_HI:L_AA_LO];
  assign ab = op[L_AB_HI:L_AB_LO];
  assign wb = op[L_WB];
  assign rd = op[L_RD_HI:L_RD_LO];

  // select multiplier operands
  always_comb begin
    mul_a = '0;
    if (!ma[3]) begin
      mul_a = regs[ma[2:0]];
    end else if (ma == SRC_RES) begin
      mul_a = res;
    end
  end

  assign mul_b = mbs ? regs[mb] : imm;

  // multiply
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product <= '0;
      mop_next <= MOP_NONE;
    end else begin
      product <= $signed(mul_a) * $signed(mul_b);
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
    alu_local = '0;
    if (!aa[3]) begin
      alu_local = regs[aa[2:0]];
    end else if (aa == SRC_RES) begin
      alu_local = res;
    end else if (aa == SRC_IMM) begin
      alu_local = imm;
    end
  end

  // Neighbor values arrive late from the next lane or partition, so they join
  // in the last select level ahead of the adder.
  always_comb begin
    case (aa)
      SRC_W1: alu_a = west1;
      SRC_W2: alu_a = west2;
      SRC_E1: alu_a = east1;
      SRC_E2: alu_a = east2;
      default: alu_a = alu_local;
    endcase
  end

  // prepare operand B and carry, zero for mov
  always_comb begin
    alu_b = '0;
    alu_carry = 1'b0;
    if (aop == AOP_ADD) begin
      alu_b = regs[ab];
    end else if (aop == AOP_SUB) begin
      alu_b = ~regs[ab];
      alu_carry = 1'b1;
    end
  end

  // add and saturate
  assign alu_sum = {alu_a[15], alu_a} + {alu_b[15], alu_b} + {16'd0, alu_carry};

  always_comb begin
    alu_result = alu_sum[15:0];
    if (alu_sum[16] != alu_sum[15]) begin
      alu_result = alu_sum[16] ? 16'h8000 : 16'h7fff;
    end
  end

  assign alu_write = aop != AOP_NONE;

  // update the result register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      res <= '0;
    end else if (alu_write) begin
      res <= alu_result;
    end
  end

  // Write the register file. A load and an ALU write-back to the same
  // register in one cycle leave the loaded word.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      regs <= '0;
    end else begin
      for (int i = 0; i < 8; i++) begin
        if (load_en && load_reg == i[2:0]) begin
          regs[i] <= load_data;
        end else if (alu_write && wb && rd == i[2:0]) begin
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
