// Scan shift testbench

`timescale 1ns / 10ps

module scan_sim_tb;

  logic scan_clock = 1'b0;

  // Ports of the level, its instance and the chain count
  `include "scan_sim_ports.svh"

  localparam real HALF_PERIOD = 25.0;

  logic [CHAINS-1:0] stimulus [CYCLES];
  integer response;

  initial begin
    $readmemb("stimulus.txt", stimulus);
    response = $fopen("response.txt", "w");
    if (response == 0) $fatal(1, "scan_sim_tb: cannot write response.txt");
    $display("scan_sim_tb: %0d chains, %0d shift cycles", CHAINS, CYCLES);

    // Sample each output, then drive the next input bit, while the clock is low
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      #(HALF_PERIOD / 2);
      $fdisplay(response, "%b", scan_out);
      scan_in = stimulus[cycle];
      #(HALF_PERIOD / 2);
      scan_clock = 1'b1;
      #HALF_PERIOD;
      scan_clock = 1'b0;
      if (cycle % 256 == 255) $display("scan_sim_tb: %0d cycles shifted", cycle + 1);
    end

    $fclose(response);
    $display("scan_sim_tb: done");
    $finish;
  end

endmodule
