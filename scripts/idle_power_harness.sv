// Activity dump around the testbench

`timescale 1ns / 1ps

module idle_power_harness;

  pea_tb tb ();

  string dump_file = "activity.saif";
  real dump_to_ns = 0.0;

  // Dump from time 0, since the activity file counts its duration from there
  // whenever the dump starts. A window is the difference of two dumps. An end
  // of 0 runs to the bench's own end.
  initial begin
    void'($value$plusargs("dump_file=%s", dump_file));
    void'($value$plusargs("dump_to_ns=%f", dump_to_ns));
    $dumpfile(dump_file);
    $dumpvars(0, tb.dut);
    if (dump_to_ns > 0.0) begin
      #(dump_to_ns);
      $display("harness: dump ends at %.3f ns", $realtime);
      $dumpflush;
      $finish;
    end
  end

endmodule
