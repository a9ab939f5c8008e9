// Activity dump around the testbench

`timescale 1ns / 1ps

module idle_power_harness;

  pea_tb tb ();

  string dump_file = "activity.saif";
  real dump_to_ns = 0.0;
  int dump_to_result_beat = 0;
  int dump_to_input_beat = 0;
  int input_beats = 0;
  int result_beats = 0;

  // count beats at the block's stream ports
  always @(posedge tb.clk) begin
    if (tb.s_axis_pix_tvalid && tb.s_axis_pix_tready) input_beats <= input_beats + 1;
    if (tb.m_axis_res_tvalid && tb.m_axis_res_tready) result_beats <= result_beats + 1;
  end

  final $display("harness: %0d input beats and %0d result beats", input_beats, result_beats);

  // Dump from time 0, since the activity file counts its duration from there
  // whenever the dump starts. A window is the difference of two dumps, each
  // ending at a time or at a count of beats. Without an end the dump runs to
  // the bench's own end.
  initial begin
    void'($value$plusargs("dump_file=%s", dump_file));
    void'($value$plusargs("dump_to_ns=%f", dump_to_ns));
    void'($value$plusargs("dump_to_result_beat=%d", dump_to_result_beat));
    void'($value$plusargs("dump_to_input_beat=%d", dump_to_input_beat));
    $dumpfile(dump_file);
    $dumpvars(0, tb.dut);
    if (dump_to_ns > 0.0) begin
      #(dump_to_ns);
      $display("harness: dump ends at %.3f ns", $realtime);
      $dumpflush;
      $finish;
    end
    else if (dump_to_result_beat > 0 || dump_to_input_beat > 0) begin
      wait ((dump_to_result_beat > 0 && result_beats >= dump_to_result_beat)
            || (dump_to_input_beat > 0 && input_beats >= dump_to_input_beat));
      @(negedge tb.clk);
      $display("harness: dump ends at %.3f ns", $realtime);
      $dumpflush;
      $finish;
    end
  end

endmodule
