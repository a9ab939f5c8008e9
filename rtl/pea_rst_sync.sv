// Reset synchronizer

module pea_rst_sync #(
  parameter int HOLD = 0
) (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst_early_n,
  output logic rst_sync_n
);

  logic stage1;
  logic stage2;
  logic held_n;

  // The stages have no reset pin of their own, so both the assertion and the
  // release of the reset reach the domain on a clock edge.
  always_ff @(posedge clk) begin
    stage1 <= rst_n;
    stage2 <= stage1;
  end

  // delay the synchronized reset by HOLD more cycles
  if (HOLD == 0) begin : g_direct
    assign held_n = stage2;
  end else begin : g_hold
    logic [HOLD-1:0] delay;

    always_ff @(posedge clk) begin
      delay[0] <= stage2;
      for (int index = 1; index < HOLD; index++) begin
        delay[index] <= delay[index - 1];
      end
    end

    assign held_n = delay[HOLD-1];
  end

  // pass the reset port through in test mode to keep scan shift out of reset
  assign rst_early_n = test_mode ? rst_n : stage2;
  assign rst_sync_n = test_mode ? rst_n : held_n;

endmodule
