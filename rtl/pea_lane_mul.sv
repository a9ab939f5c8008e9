// Lane multiplier

// Kept apart through logic mapping, so that the mapper sizes it for its own
// depth and not for that of the lane around it.
module pea_lane_mul (
  input  logic [15:0] a,
  input  logic [15:0] b,
  output logic [31:0] product
);

  assign product = $signed(a) * $signed(b);

endmodule
