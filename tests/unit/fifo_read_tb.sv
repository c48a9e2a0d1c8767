// Crossing FIFO read register unit testbench
//
// Two 64-word crossing FIFOs take the same writes and reads: one reads through a register per group of eight
// entries and a group select (WORD_REGISTER = 0), the other through one register for the next read's word
// (WORD_REGISTER = 1, release 2.2's TX FIFO). After the first read clock edge out of reset, the head word, the
// valid flag and the levels of the two must be equal on every read clock edge, whatever is read or written.
// Writes and reads are random, in bursts and pauses, so the FIFO runs empty, full and everything between; the read
// clock is gated like the TX FIFO's read side by the test enable only.

`timescale 1ps / 1fs

module fifo_read_tb;

  localparam int DEPTH = 64;
  localparam int WIDTH = 129;
  localparam int POINTER_BITS = 7;

  logic wclk = 1'b0;
  logic rclk = 1'b0;
  always #470.588 wclk = !wclk;
  always #500.15 rclk = !rclk;

  logic wrst_n = 1'b0;
  logic rrst_n = 1'b0;
  logic we = 1'b0;
  logic re = 1'b0;
  logic [WIDTH-1:0] wdata = '0;

  logic [WIDTH-1:0] rdata_groups, rdata_word;
  logic rvalid_groups, rvalid_word;
  logic wfull_groups, wfull_word;
  logic [POINTER_BITS-1:0] wlevel_groups, wlevel_word;
  logic [POINTER_BITS-1:0] rcount_groups, rcount_word;
  logic [POINTER_BITS-1:0] rlevel_groups, rlevel_word;
  logic wflush_groups, wflush_word, rflush_groups, rflush_word;

  ingot_async_fifo #(
    .DEPTH         (DEPTH),
    .WIDTH         (WIDTH),
    .WORD_REGISTER (1'b0)
  ) u_groups (
    .test_enable (1'b0),
    .wclk        (wclk),
    .wclk_on     (wclk),
    .wrst_n      (wrst_n),
    .we          (we),
    .wdata       (wdata),
    .wfull       (wfull_groups),
    .wlevel      (wlevel_groups),
    .wflush      (wflush_groups),
    .rclk        (rclk),
    .rclk_on     (rclk),
    .rrst_n      (rrst_n),
    .re          (re),
    .rdata       (rdata_groups),
    .rvalid      (rvalid_groups),
    .rcount      (rcount_groups),
    .rlevel      (rlevel_groups),
    .rflush      (rflush_groups)
  );

  ingot_async_fifo #(
    .DEPTH         (DEPTH),
    .WIDTH         (WIDTH),
    .WORD_REGISTER (1'b1)
  ) u_word (
    .test_enable (1'b0),
    .wclk        (wclk),
    .wclk_on     (wclk),
    .wrst_n      (wrst_n),
    .we          (we),
    .wdata       (wdata),
    .wfull       (wfull_word),
    .wlevel      (wlevel_word),
    .wflush      (wflush_word),
    .rclk        (rclk),
    .rclk_on     (rclk),
    .rrst_n      (rrst_n),
    .re          (re),
    .rdata       (rdata_word),
    .rvalid      (rvalid_word),
    .rcount      (rcount_word),
    .rlevel      (rlevel_word),
    .rflush      (rflush_word)
  );

  // Random writes and reads, each side in bursts whose rate changes from time to time
  int write_percent = 50;
  int read_percent = 50;
  int seed = 1;

  always @(posedge wclk) begin
    we <= wrst_n && ($urandom_range(99) < write_percent);
    wdata <= {$urandom, $urandom, $urandom, $urandom, 1'($urandom)};
  end

  always @(posedge rclk) begin
    re <= rrst_n && ($urandom_range(99) < read_percent);
  end

  // Compare on every read clock edge from the first one after reset
  int compared = 0;
  int valid_reads = 0;
  int full_edges = 0;
  int mismatches = 0;
  logic checking = 1'b0;

  always @(negedge rclk) begin
    if (checking) begin
      compared++;
      if (rvalid_groups && re) valid_reads++;
      if (rdata_groups !== rdata_word || rvalid_groups !== rvalid_word || rcount_groups !== rcount_word
          || rlevel_groups !== rlevel_word || rflush_groups !== rflush_word) begin
        mismatches++;
        if (mismatches <= 5) begin
          $display("fifo_read_tb: MISMATCH at %0t ps: rdata %h / %h, rvalid %b / %b, rcount %0d / %0d", $time,
                   rdata_groups, rdata_word, rvalid_groups, rvalid_word, rcount_groups, rcount_word);
        end
      end
    end
  end

  always @(negedge wclk) begin
    if (wfull_groups) full_edges++;
    if (checking && (wfull_groups !== wfull_word || wlevel_groups !== wlevel_word
                     || wflush_groups !== wflush_word)) begin
      mismatches++;
      if (mismatches <= 5) begin
        $display("fifo_read_tb: MISMATCH at %0t ps: wfull %b / %b, wlevel %0d / %0d", $time, wfull_groups,
                 wfull_word, wlevel_groups, wlevel_word);
      end
    end
  end

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    repeat (4) @(posedge rclk);
    wrst_n = 1'b1;
    rrst_n = 1'b1;
    repeat (6) @(posedge rclk);
    checking = 1'b1;
    // Phases: fill, drain, balanced, and random rates, with a reset of each side in the middle
    for (int phase = 0; phase < 60; phase++) begin
      case (phase % 6)
        0: begin write_percent = 95; read_percent = 5; end
        1: begin write_percent = 5; read_percent = 95; end
        2: begin write_percent = 50; read_percent = 50; end
        default: begin write_percent = $urandom_range(100); read_percent = $urandom_range(100); end
      endcase
      repeat ($urandom_range(50, 400)) @(posedge rclk);
      if (phase == 20) begin
        @(posedge wclk) wrst_n = 1'b0;
        repeat (3) @(posedge wclk);
        wrst_n = 1'b1;
      end
      if (phase == 40) begin
        @(posedge rclk) rrst_n = 1'b0;
        repeat (3) @(posedge rclk);
        rrst_n = 1'b1;
      end
    end
    $display("fifo_read_tb: %0d read edges compared, %0d words read, %0d write edges full, %0d mismatches",
             compared, valid_reads, full_edges, mismatches);
    if (mismatches != 0 || valid_reads < 1000 || full_edges == 0) begin
      $display("FAIL fifo_read");
      $error("the two read structures differ, or the run did not read and fill enough");
    end else begin
      $display("PASS fifo_read");
    end
    $finish;
  end

endmodule
