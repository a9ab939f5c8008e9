// Clock gate model for the four-state run

`timescale 1ns / 1ps

module sg13g2_slgcp_1 (
  input  GATE,
  input  SCE,
  input  CLK,
  output GCLK
);

  reg enable;

  // Latch the enable while the clock is low
  always @(CLK or GATE or SCE) begin
    if (!CLK) enable <= GATE | SCE;
  end

  assign GCLK = CLK & enable;

endmodule
