// Port trace around the top-level testbench

module port_trace;

  ingot_rtmr_tb bench ();

  int trace;
  string core_last;
  string pclk_last;
  string ring_last;
  string scan_last;
  longint unsigned core_cycle;
  longint unsigned pclk_cycle;
  longint unsigned ring_cycle;
  longint unsigned scan_cycle;

  // Open the trace file
  initial begin
    string trace_file;
    if (!$value$plusargs("trace=%s", trace_file)) begin
      $fatal(1, "port_trace: no +trace=FILE given");
    end
    trace = $fopen(trace_file, "w");
    if (trace == 0) begin
      $fatal(1, "port_trace: cannot write %s", trace_file);
    end
    $display("%0.3f ns port trace written to %s", $realtime, trace_file);
  end

  // Write each clock's outputs at its rising edge, whenever they differ from the last line
  // The cycle number goes into every line, so a change one cycle early or late shows in the comparison.
  always @(posedge bench.core_clk) begin
    string line;
    core_cycle++;
    line = $sformatf("%h %b", bench.fiber_tx_data, bench.fiber_tx_valid);
    if (line != core_last) begin
      $fwrite(trace, "core %0d %s\n", core_cycle, line);
      core_last = line;
    end
  end

  always @(posedge bench.pclk) begin
    string line;
    pclk_cycle++;
    line = $sformatf("%h %b %b %b %b", bench.pipe_tx_data, bench.pipe_tx_valid, bench.pipe_tx_start_block,
                     bench.pipe_tx_sync_header, bench.pipe_tx_elec_idle);
    if (line != pclk_last) begin
      $fwrite(trace, "pclk %0d %s\n", pclk_cycle, line);
      pclk_last = line;
    end
  end

  always @(posedge bench.ring_clk) begin
    string line;
    ring_cycle++;
    line = $sformatf("%h %b", bench.ring_out_data, bench.ring_out_valid);
    if (line != ring_last) begin
      $fwrite(trace, "ring %0d %s\n", ring_cycle, line);
      ring_last = line;
    end
  end

  always @(posedge bench.scan_clk) begin
    string line;
    scan_cycle++;
    line = $sformatf("%h", bench.scan_out);
    if (line != scan_last) begin
      $fwrite(trace, "scan %0d %s\n", scan_cycle, line);
      scan_last = line;
    end
  end

  // Close the file with the cycle counts, so that a run cut short shows
  final begin
    $fwrite(trace, "end core %0d pclk %0d ring %0d scan %0d\n", core_cycle, pclk_cycle, ring_cycle, scan_cycle);
    $fclose(trace);
  end

endmodule
