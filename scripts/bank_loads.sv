// Bank load counts around the top-level testbench

module bank_loads;

  ingot_rtmr_tb bench ();

  real from_ns = 0.0;
  real to_ns = 1.0e12;
  longint unsigned cycles;
  longint unsigned decoder_gate;
  longint unsigned deinterleave_gate;
  longint unsigned solver;
  longint unsigned syndrome;
  longint unsigned search;
  longint unsigned counts;
  longint unsigned snapshot;
  longint unsigned interleave_sub;
  longint unsigned deinterleave_sub;

  // Take the window from the command line
  initial begin
    void'($value$plusargs("from_ns=%f", from_ns));
    void'($value$plusargs("to_ns=%f", to_ns));
    $display("%0.3f ns counting bank loads from %0.3f to %0.3f ns", $realtime, from_ns, to_ns);
  end

  // Count the cycles in which each bank loads
  always @(posedge bench.core_clk) begin
    if ($realtime >= from_ns && $realtime < to_ns) begin
      cycles++;
      decoder_gate += bench.dut.enable_decoder;
      deinterleave_gate += bench.dut.enable_deinterleave;
      solver += bench.dut.u_decoder.u_solver_a.load | bench.dut.u_decoder.u_solver_a.running;
      syndrome += bench.dut.u_decoder.u_syndrome.finish;
      search += bench.dut.u_decoder.u_chien_forney.active;
      counts += bench.dut.u_ring_node.counts_in_valid;
      snapshot += bench.dut.u_ring_node.request_take;
      interleave_sub += bench.dut.u_interleaver.shift_row_2[0] | bench.dut.u_interleaver.shift_column_2[0];
      deinterleave_sub += bench.dut.u_deinterleaver.shift_row_c[0] | bench.dut.u_deinterleaver.shift_column_c[0];
    end
  end

  // Print the counts at the end of the run
  final begin
    $display("LOADS cycles %0d", cycles);
    $display("LOADS decoder_gate %0d", decoder_gate);
    $display("LOADS deinterleave_gate %0d", deinterleave_gate);
    $display("LOADS solver %0d", solver);
    $display("LOADS syndrome_result %0d", syndrome);
    $display("LOADS chien_forney_active %0d", search);
    $display("LOADS ring_counters %0d", counts);
    $display("LOADS ring_snapshot %0d", snapshot);
    $display("LOADS interleave_sub_block_0 %0d", interleave_sub);
    $display("LOADS deinterleave_sub_block_0 %0d", deinterleave_sub);
  end

endmodule
