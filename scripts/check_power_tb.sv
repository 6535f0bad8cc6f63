// Power activity window

module check_power_tb;

  mxu_top_tb bench ();

  real from_ns;
  real to_ns;
  string path;

  // Record the activity of the design between two bench times, then stop
  initial begin
    if (!$value$plusargs("activity_from_ns=%f", from_ns) || !$value$plusargs("activity_to_ns=%f", to_ns)
        || !$value$plusargs("activity_file=%s", path) || to_ns <= from_ns) begin
      $display("power check: FAIL: the window needs +activity_from_ns, +activity_to_ns and +activity_file");
      $finish;
    end
    #(from_ns);
    $display("power check: recording activity from %0.1f ns into %s", from_ns, path);
    $dumpfile(path);
    $dumpvars(0, bench.dut);
    #(to_ns - from_ns);
    $display("power check: window ends at %0.1f ns", $realtime);
    $dumpflush;
    $finish;
  end

endmodule
