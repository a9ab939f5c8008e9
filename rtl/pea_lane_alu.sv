// Lane adder

// Kept apart through logic mapping like the multiplier. Its neighbor inputs
// arrive late from the next lane or partition.
module pea_lane_alu (
  input  logic [15:0] local_a,
  input  logic [15:0] west1,
  input  logic [15:0] west2,
  input  logic [15:0] east1,
  input  logic [15:0] east2,
  input  logic [3:0]  near_select,
  input  logic [15:0] operand_b,
  input  logic        invert,
  output logic [15:0] result
);

  logic [15:0] a;
  logic [15:0] b;
  logic [15:0] low_sum;
  logic [15:0] low;
  logic        carry15;
  logic        overflow;

  // join the neighbor values in the last select level
  always_comb begin
    a = local_a;
    a = a | (near_select[0] ? west1 : '0);
    a = a | (near_select[1] ? west2 : '0);
    a = a | (near_select[2] ? east1 : '0);
    a = a | (near_select[3] ? east2 : '0);
  end

  // invert operand B for sub
  assign b = operand_b ^ {16{invert}};

  // Add and saturate. The low 15 bits give the carry into the sign bit, and
  // the overflow follows from it and the operand signs alone, so the clamp
  // select does not wait for the full sum.
  assign low_sum = {1'b0, a[14:0]} + {1'b0, b[14:0]} + {15'd0, invert};
  assign carry15 = low_sum[15];
  assign low = {a[15] ^ b[15] ^ carry15, low_sum[14:0]};
  assign overflow = a[15] == b[15] && carry15 != a[15];

  always_comb begin
    result = low;
    if (overflow) begin
      result = a[15] ? 16'h8000 : 16'h7fff;
    end
  end

endmodule
