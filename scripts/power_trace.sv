// Activity dump around the top-level testbench

module power_trace;

  ingot_rtmr_tb bench ();

  string vcd_file;
  real from_ns = 0.0;
  real stop_ns;

  // Dump the design from the window start
  initial begin
    if ($value$plusargs("vcd=%s", vcd_file)) begin
      void'($value$plusargs("dump_from_ns=%f", from_ns));
      #(from_ns);
      $display("%0.3f ns activity window starts", $realtime);
      $dumpfile(vcd_file);
      $dumpvars(0, bench.dut);
    end
  end

  // End the run at the window end
  initial begin
    if ($value$plusargs("stop_ns=%f", stop_ns)) begin
      #(stop_ns);
      $display("%0.3f ns activity window ends", $realtime);
      $dumpflush;
      $finish;
    end
  end

endmodule
