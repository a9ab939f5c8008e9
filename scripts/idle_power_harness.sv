// Activity dump around the testbench

`timescale 1ns / 1ps

module idle_power_harness;

  pea_tb tb ();

  string dump_file = "activity.saif";
  real dump_from_ns = 0.0;
  real dump_to_ns = 0.0;

  // Dump the block from the window start; a window end of 0 runs to the bench's own end.
  initial begin
    void'($value$plusargs("dump_file=%s", dump_file));
    void'($value$plusargs("dump_from_ns=%f", dump_from_ns));
    void'($value$plusargs("dump_to_ns=%f", dump_to_ns));
    $dumpfile(dump_file);
    if (dump_from_ns > 0.0) #(dump_from_ns);
    $dumpvars(0, tb.dut);
    $display("harness: dump of tb.dut from %.3f ns", $realtime);
    if (dump_to_ns > dump_from_ns) begin
      #(dump_to_ns - dump_from_ns);
      $display("harness: dump ends at %.3f ns", $realtime);
      $dumpflush;
      $finish;
    end
  end

endmodule
