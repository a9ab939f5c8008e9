// Clock gate model for netlist runs

`timescale 1ns / 1ps

module sg13g2_slgcp_1 (
  input  GATE,
  input  SCE,
  input  CLK,
  output GCLK
);

  reg enable;
  reg forced;
  real forced_from_ns;

  // Hold the gate open from a given time, to show a failing idle window.
  initial begin
    forced = 1'b0;
    if ($value$plusargs("force_clock_gates_ns=%f", forced_from_ns)) begin
      #(forced_from_ns);
      forced = 1'b1;
    end
  end

  always_latch begin
    if (!CLK) enable = GATE | SCE | forced;
  end

  assign GCLK = CLK & enable;

endmodule
