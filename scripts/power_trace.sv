// Activity dump around the top-level testbench

module power_trace;

  ingot_rtmr_tb bench ();

  string saif_file;
  real stop_ns;

  // Start the dump at time zero
  initial begin
    if ($value$plusargs("saif=%s", saif_file)) begin
      $dumpfile(saif_file);
      $dumpvars(0, bench.dut);
    end
  end

  // Stop the run early; the dump is written at $finish
  initial begin
    if ($value$plusargs("stop_ns=%f", stop_ns)) begin
      #(stop_ns);
      $display("%0.3f ns activity dump stopped", $realtime);
      $finish;
    end
  end

endmodule
