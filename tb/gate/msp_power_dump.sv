// ============================================================================
// msp_power_dump.sv    Activity dump beside the top-level testbench
// ============================================================================

`timescale 1ns/1ps

module msp_power_dump;

  string path;
  string stop;

  // The simulator dumps from time zero whatever $dumpoff says, so the
  // measured window is taken as the difference of a run cut at its start and
  // a run cut at its end. The window is the idle stretch or the full-rate
  // stretch of the testbench.
  wire window = msp_tb.quiet_check | msp_tb.rate_window;

  initial begin
    if (!$value$plusargs("saif=%s", path))
      path = "activity.saif";
    $dumpfile(path);
    $dumpvars(0, msp_tb.dut);

    if ($value$plusargs("stop=%s", stop)) begin
      @(posedge window);
      $display("WINDOW start_ns %0.3f", $realtime);
      if (stop == "start")
        $finish;
      @(negedge window);
      $display("WINDOW end_ns %0.3f", $realtime);
      $finish;
    end
  end

endmodule

bind msp_tb msp_power_dump power_dump ();
