// Reset synchronizer

module pea_rst_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst_sync_n
);

  logic stage1;
  logic stage2;

  // The stages have no reset pin of their own, so both the assertion and the
  // release of the reset reach the domain on a clock edge.
  always_ff @(posedge clk) begin
    stage1 <= rst_n;
    stage2 <= stage1;
  end

  // pass the reset port through in test mode to keep scan shift out of reset
  assign rst_sync_n = test_mode ? rst_n : stage2;

endmodule
