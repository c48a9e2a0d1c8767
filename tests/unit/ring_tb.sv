// Ring node unit testbench

`timescale 1ns/1ps

module ring_tb;

  localparam logic [2:0] NODE = 3'd5;

  logic        ring_clk = 1'b0;
  logic        clk_on = 1'b0;
  logic        ring_rst_n = 1'b0;
  logic        core_rst_n = 1'b0;
  logic [31:0] ring_in_data = 32'd0;
  logic        ring_in_valid = 1'b0;
  logic [31:0] ring_out_data;
  logic        ring_out_valid;
  logic        bypass;
  logic [15:0] preamble_len;
  logic [4:0]  status = 5'd0;
  logic        align_lost = 1'b0;
  logic        rx_overflow = 1'b0;
  logic        tx_overflow = 1'b0;
  logic [3:0]  count_corrected = 4'd0;
  logic [1:0]  count_uncorrectable = 2'd0;
  logic        count_valid = 1'b0;
  logic [5:0]  latency_sample = 6'd0;
  logic        latency_valid = 1'b0;

  int errors = 0;
  int checks = 0;
  int out_words = 0;
  int ring_cycle = 0;
  int data_cycle = 0;
  logic core_clock_run = 1'b1;
  logic [31:0] response_header;
  logic [31:0] response_data;
  logic [31:0] value;
  longint expected_corrected;
  longint expected_uncorrectable;
  int min_offset;
  int max_offset;

  ingot_ring_node dut (
    .ring_clk              (ring_clk),
    .ring_rst_n            (ring_rst_n),
    .ring_node_id          (NODE),
    .ring_in_data          (ring_in_data),
    .ring_in_valid         (ring_in_valid),
    .ring_out_data         (ring_out_data),
    .ring_out_valid        (ring_out_valid),
    .clk_on                (clk_on),
    .core_rst_n            (core_rst_n),
    .bypass                (bypass),
    .preamble_len          (preamble_len),
    .status_locked         (status[0]),
    .status_hunting        (status[1]),
    .status_fiber_tx_valid (status[2]),
    .status_fiber_rx_valid (status[3]),
    .status_host_idle      (status[4]),
    .align_lost            (align_lost),
    .rx_overflow           (rx_overflow),
    .tx_overflow           (tx_overflow),
    .count_corrected       (count_corrected),
    .count_uncorrectable   (count_uncorrectable),
    .count_valid           (count_valid),
    .latency_sample        (latency_sample),
    .latency_valid         (latency_valid)
  );

  // Clocks
  always #5 ring_clk = !ring_clk;
  always #0.4705 clk_on = core_clock_run ? !clk_on : 1'b0;

  // Watchdog
  initial begin
    #2ms;
    $display("BENCH FAIL watchdog");
    $fatal(1, "watchdog");
  end

  // Count output words
  always @(posedge ring_clk) begin
    ring_cycle <= ring_cycle + 1;
    if (ring_out_valid) begin
      out_words <= out_words + 1;
    end
  end

  task automatic check(input string name, input logic [31:0] got, input logic [31:0] want);
    checks++;
    if (got !== want) begin
      errors++;
      $display("FAIL %s: got %08x want %08x at %0t", name, got, want, $time);
    end
  endtask

  function automatic logic [31:0] header(input logic response, input logic write, input logic [2:0] node, input logic [7:0] address);
    return {response, write, 1'b0, 2'b00, node, 16'd0, address};
  endfunction

  // Drive one frame and collect the two forwarded words
  task automatic frame(input logic [31:0] word0, input logic [31:0] word1, output logic [31:0] out0, output logic [31:0] out1);
    @(posedge ring_clk);
    #1;
    ring_in_data = word0;
    ring_in_valid = 1'b1;
    @(posedge ring_clk);
    #1;
    check("forward valid 0", {31'd0, ring_out_valid}, 32'd1);
    out0 = ring_out_data;
    ring_in_data = word1;
    data_cycle = ring_cycle;
    @(posedge ring_clk);
    #1;
    check("forward valid 1", {31'd0, ring_out_valid}, 32'd1);
    out1 = ring_out_data;
    ring_in_valid = 1'b0;
    ring_in_data = 32'hDEAD_BEEF;
  endtask

  task automatic ring_read(input logic [7:0] address, output logic [31:0] data);
    logic [31:0] out0;
    frame(header(1'b0, 1'b0, NODE, address), 32'h5A5A_5A5A, out0, data);
    check("read response header", out0, header(1'b1, 1'b0, NODE, address) | ((address > 8'h08) ? 32'h2000_0000 : 32'd0));
  endtask

  task automatic ring_write(input logic [7:0] address, input logic [31:0] data);
    logic [31:0] out0;
    logic [31:0] out1;
    frame(header(1'b0, 1'b1, NODE, address), data, out0, out1);
    check("write response header", out0, header(1'b1, 1'b1, NODE, address) | ((address > 8'h08) ? 32'h2000_0000 : 32'd0));
    check("write data forwarded", out1, data);
  endtask

  // Add counts on the core clock
  task automatic add_counts(input int pairs, input logic [3:0] corrected, input logic [1:0] uncorrectable);
    for (int index = 0; index < pairs; index++) begin
      @(posedge clk_on);
      #0.1;
      count_corrected = corrected;
      count_uncorrectable = uncorrectable;
      count_valid = 1'b1;
      @(posedge clk_on);
      #0.1;
      count_valid = 1'b0;
      expected_corrected += corrected;
      expected_uncorrectable += uncorrectable;
    end
  endtask

  task automatic pulse(input int which);
    @(posedge clk_on);
    #0.1;
    case (which)
      0: align_lost = 1'b1;
      1: rx_overflow = 1'b1;
      default: tx_overflow = 1'b1;
    endcase
    @(posedge clk_on);
    #0.1;
    align_lost = 1'b0;
    rx_overflow = 1'b0;
    tx_overflow = 1'b0;
  endtask

  task automatic wait_ring(input int cycles);
    repeat (cycles) @(posedge ring_clk);
  endtask

  // Snapshot, then read CORRECTED with its data word a given number of ring cycles later
  task automatic snapshot_read_at(input int offset, output logic changed);
    logic [31:0] value_before;
    logic [31:0] value_now;
    ring_read(8'h05, value_before);
    add_counts(1, 4'd1, 2'd0);
    wait_ring(2);
    @(posedge ring_clk);
    #1;
    ring_in_valid = 1'b1;
    ring_in_data = header(1'b0, 1'b1, NODE, 8'h08);
    @(posedge ring_clk);
    #1;
    ring_in_data = 32'd1;
    @(posedge ring_clk);
    #1;
    ring_in_valid = 1'b0;
    repeat (offset - 2) begin
      @(posedge ring_clk);
      #1;
    end
    ring_in_valid = 1'b1;
    ring_in_data = header(1'b0, 1'b0, NODE, 8'h05);
    @(posedge ring_clk);
    #1;
    ring_in_data = 32'd0;
    @(posedge ring_clk);
    #1;
    ring_in_valid = 1'b0;
    value_now = ring_out_data;
    changed = value_now != value_before;
    if (changed) begin
      check("snapshot value", value_now, value_before + 1);
    end
    wait_ring(8);
  endtask

  initial begin
    expected_corrected = 0;
    expected_uncorrectable = 0;

    $display("ring_tb: reset");
    repeat (4) @(posedge ring_clk);
    #1;
    ring_in_valid = 1'b1;
    ring_in_data = header(1'b0, 1'b0, NODE, 8'h00);
    repeat (2) @(posedge ring_clk);
    #1;
    check("no output in ring reset", {31'd0, ring_out_valid}, 32'd0);
    ring_in_valid = 1'b0;
    core_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    wait_ring(6);

    $display("ring_tb: reset values");
    ring_read(8'h00, value);
    check("ID", value, 32'h494E_4731);
    ring_read(8'h01, value);
    check("CONTROL reset", value, 32'd0);
    ring_read(8'h02, value);
    check("PREAMBLE_LEN reset", value, 32'd64);
    ring_read(8'h04, value);
    check("EVENTS reset", value, 32'd0);
    ring_read(8'h05, value);
    check("CORRECTED reset", value, 32'd0);
    ring_read(8'h08, value);
    check("COUNTER_CONTROL reads 0", value, 32'd0);
    check("bypass reset", {31'd0, bypass}, 32'd0);
    check("preamble_len reset", {16'd0, preamble_len}, 32'd64);

    $display("ring_tb: unknown address");
    ring_read(8'h09, value);
    ring_read(8'hFF, value);
    ring_write(8'h40, 32'h1234_5678);

    $display("ring_tb: writes cross to core");
    ring_write(8'h01, 32'hFFFF_FFFF);
    ring_write(8'h02, 32'h0001_0025);
    ring_read(8'h01, value);
    check("CONTROL", value, 32'd1);
    ring_read(8'h02, value);
    check("PREAMBLE_LEN", value, 32'h25);
    wait_ring(1);
    check("bypass on core", {31'd0, bypass}, 32'd1);
    check("preamble_len on core", {16'd0, preamble_len}, 32'h25);
    ring_write(8'h00, 32'hFFFF_FFFF);
    ring_write(8'h03, 32'hFFFF_FFFF);
    ring_read(8'h00, value);
    check("ID after write", value, 32'h494E_4731);
    ring_write(8'h01, 32'd0);
    ring_read(8'h01, value);
    check("CONTROL cleared", value, 32'd0);

    $display("ring_tb: status");
    for (int bit_index = 0; bit_index < 5; bit_index++) begin
      status = 5'(1 << bit_index);
      wait_ring(3);
      ring_read(8'h03, value);
      check("STATUS bit", value, 32'(1 << bit_index));
    end
    status = 5'd0;

    $display("ring_tb: other frames pass");
    begin
      logic [31:0] out0;
      logic [31:0] out1;
      frame(header(1'b0, 1'b0, 3'd2, 8'h00), 32'hCAFE_0001, out0, out1);
      check("other node header", out0, header(1'b0, 1'b0, 3'd2, 8'h00));
      check("other node data", out1, 32'hCAFE_0001);
      frame(header(1'b1, 1'b0, NODE, 8'h00), 32'hCAFE_0002, out0, out1);
      check("response header", out0, header(1'b1, 1'b0, NODE, 8'h00));
      check("response data", out1, 32'hCAFE_0002);
      frame(header(1'b0, 1'b1, 3'd4, 8'h01), 32'd1, out0, out1);
      check("other node write", out1, 32'd1);
      ring_read(8'h01, value);
      check("other node write ignored", value, 32'd0);
      // Header then a gap: the frame is dropped
      @(posedge ring_clk);
      #1;
      ring_in_valid = 1'b1;
      ring_in_data = header(1'b0, 1'b1, NODE, 8'h01);
      @(posedge ring_clk);
      #1;
      ring_in_valid = 1'b0;
      @(posedge ring_clk);
      #1;
      ring_in_valid = 1'b1;
      ring_in_data = 32'd1;
      @(posedge ring_clk);
      #1;
      ring_in_valid = 1'b0;
      check("lone word forwarded as is", ring_out_data, 32'd1);
      wait_ring(2);
      ring_read(8'h01, value);
      check("broken frame not written", value, 32'd0);
      // Back-to-back frames with no gap
      @(posedge ring_clk);
      #1;
      ring_in_valid = 1'b1;
      ring_in_data = header(1'b0, 1'b0, NODE, 8'h00);
      @(posedge ring_clk);
      #1;
      check("back-to-back header", ring_out_data, header(1'b1, 1'b0, NODE, 8'h00));
      ring_in_data = 32'd0;
      @(posedge ring_clk);
      #1;
      check("back-to-back data", ring_out_data, 32'h494E_4731);
      ring_in_data = header(1'b0, 1'b0, NODE, 8'h02);
      @(posedge ring_clk);
      #1;
      check("back-to-back header 2", ring_out_data, header(1'b1, 1'b0, NODE, 8'h02));
      ring_in_data = 32'd0;
      @(posedge ring_clk);
      #1;
      check("back-to-back data 2", ring_out_data, 32'h25);
      ring_in_valid = 1'b0;
    end

    $display("ring_tb: events");
    pulse(0);
    wait_ring(4);
    ring_read(8'h04, value);
    check("alignment lost", value, 32'd1);
    pulse(1);
    pulse(2);
    wait_ring(4);
    ring_read(8'h04, value);
    check("all events", value, 32'd7);
    ring_write(8'h04, 32'd2);
    ring_read(8'h04, value);
    check("RW1C one bit", value, 32'd5);
    ring_write(8'h04, 32'd5);
    ring_read(8'h04, value);
    check("RW1C rest", value, 32'd0);
    // Held pulse counts once
    @(posedge clk_on);
    #0.1;
    align_lost = 1'b1;
    repeat (20) @(posedge clk_on);
    #0.1;
    align_lost = 1'b0;
    wait_ring(4);
    ring_read(8'h04, value);
    check("held pulse", value, 32'd1);
    ring_write(8'h04, 32'd1);
    ring_read(8'h04, value);
    check("held pulse cleared once", value, 32'd0);

    $display("ring_tb: event set against clear");
    pulse(1);
    wait_ring(4);
    @(posedge ring_clk);
    #1;
    ring_in_valid = 1'b1;
    ring_in_data = header(1'b0, 1'b1, NODE, 8'h04);
    @(posedge ring_clk);
    #1;
    ring_in_data = 32'd7;
    force dut.event_set = 3'b010;
    @(posedge ring_clk);
    #1;
    release dut.event_set;
    ring_in_valid = 1'b0;
    wait_ring(2);
    ring_read(8'h04, value);
    check("set wins over clear", value, 32'd2);
    ring_write(8'h04, 32'd2);
    ring_read(8'h04, value);
    check("cleared after", value, 32'd0);
    pulse(0);
    wait_ring(4);
    ring_rst_n = 1'b0;
    wait_ring(2);
    ring_rst_n = 1'b1;
    wait_ring(2);
    ring_read(8'h04, value);
    check("EVENTS after ring reset", value, 32'd0);
    ring_read(8'h02, value);
    check("PREAMBLE_LEN back to 64", value, 32'd64);
    ring_write(8'h02, 32'h25);
    ring_write(8'h08, 32'd1);
    wait_ring(4);

    $display("ring_tb: counters and snapshot");
    add_counts(3, 4'd4, 2'd1);
    add_counts(2, 4'd8, 2'd2);
    @(posedge clk_on);
    #0.1;
    latency_sample = 6'd15;
    latency_valid = 1'b1;
    @(posedge clk_on);
    #0.1;
    latency_sample = 6'd9;
    @(posedge clk_on);
    #0.1;
    latency_valid = 1'b0;
    latency_sample = 6'd40;
    ring_read(8'h05, value);
    check("no snapshot yet", value, 32'd0);
    ring_write(8'h08, 32'd1);
    wait_ring(4);
    ring_read(8'h05, value);
    check("CORRECTED", value, 32'(expected_corrected));
    ring_read(8'h06, value);
    check("UNCORRECTABLE", value, 32'(expected_uncorrectable));
    ring_read(8'h07, value);
    check("LATENCY_MAX", value, 32'd15);

    $display("ring_tb: read right after the snapshot write");
    min_offset = 100;
    max_offset = 0;
    for (int trial = 0; trial < 8; trial++) begin
      for (int offset = 2; offset < 8; offset++) begin
        logic changed;
        #(0.37 * trial);
        snapshot_read_at(offset, changed);
        if (changed && offset < min_offset) min_offset = offset;
        if (!changed && offset > max_offset) max_offset = offset;
      end
    end
    // max_offset is the last offset that still returned the old snapshot
    check("old snapshot up to offset 3", max_offset, 32'd3);
    check("new snapshot from offset 4", min_offset, 32'd4);
    $display("ring_tb: new snapshot from offset %0d, old one up to offset %0d", min_offset, max_offset);

    $display("ring_tb: counter increments around a ring write");
    ring_write(8'h08, 32'd2);
    wait_ring(4);
    expected_corrected = 0;
    expected_uncorrectable = 0;
    fork
      add_counts(40, 4'd3, 2'd1);
      begin
        wait_ring(1);
        ring_write(8'h08, 32'd1);
      end
    join
    wait_ring(4);
    ring_read(8'h05, value);
    checks++;
    if (value > 32'(expected_corrected) || (value % 3) != 0 || value == 0) begin
      errors++;
      $display("FAIL snapshot mid-count %0d of %0d", value, expected_corrected);
    end
    ring_write(8'h08, 32'd1);
    wait_ring(4);
    ring_read(8'h05, value);
    check("snapshot after counting", value, 32'(expected_corrected));
    ring_read(8'h06, value);
    check("uncorrectable after counting", value, 32'(expected_uncorrectable));

    $display("ring_tb: clear against increment");
    // Hold count_valid and find a clear that lands on an increment
    begin
      logic [31:0] value_before;
      logic [31:0] value_after;
      ring_write(8'h08, 32'd2);
      wait_ring(4);
      fork
        begin
          @(posedge clk_on);
          #0.1;
          count_corrected = 4'd1;
          count_uncorrectable = 2'd0;
          count_valid = 1'b1;
          wait_ring(30);
          @(posedge clk_on);
          #0.1;
          count_valid = 1'b0;
        end
        begin
          wait_ring(8);
          ring_write(8'h08, 32'd2);
          wait_ring(4);
          ring_write(8'h08, 32'd1);
          wait_ring(4);
          ring_read(8'h05, value_before);
        end
      join
      @(posedge clk_on);
      ring_write(8'h08, 32'd1);
      wait_ring(4);
      ring_read(8'h05, value_after);
      // Counting from the clear: the counter equals core cycles since the clear
      checks++;
      if (value_before == 0 || value_after <= value_before) begin
        errors++;
        $display("FAIL clear during counting: %0d then %0d", value_before, value_after);
      end
      $display("ring_tb: counted %0d then %0d after clear", value_before, value_after);
    end
    $display("ring_tb: clear wins in the same core cycle");
    begin
      logic [31:0] value_after;
      ring_write(8'h08, 32'd2);
      wait_ring(4);
      @(posedge clk_on);
      #0.1;
      count_corrected = 4'd7;
      count_valid = 1'b1;
      ring_write(8'h08, 32'd2);
      @(posedge clk_on iff dut.request_take);
      #0.1;
      check("counts_in_valid at clear", {31'd0, dut.counts_in_valid}, 32'd1);
      count_valid = 1'b0;
      @(posedge clk_on);
      #0.1;
      // The increment registered in the clear cycle is lost, the next one lands
      check("count after clear", dut.corrected_count, 32'd7);
      ring_write(8'h08, 32'd1);
      wait_ring(4);
      ring_read(8'h05, value_after);
      check("snapshot after clear", value_after, 32'd7);
    end

    $display("ring_tb: saturation");
    ring_write(8'h08, 32'd2);
    wait_ring(4);
    force dut.corrected_count = 32'hFFFF_FFFA;
    force dut.uncorrectable_count = 32'hFFFF_FFFE;
    @(posedge clk_on);
    release dut.corrected_count;
    release dut.uncorrectable_count;
    add_counts(2, 4'd4, 2'd3);
    ring_write(8'h08, 32'd1);
    wait_ring(4);
    ring_read(8'h05, value);
    check("CORRECTED saturates", value, 32'hFFFF_FFFF);
    ring_read(8'h06, value);
    check("UNCORRECTABLE saturates", value, 32'hFFFF_FFFF);

    $display("ring_tb: merged requests");
    ring_write(8'h08, 32'd2);
    wait_ring(4);
    expected_corrected = 0;
    add_counts(1, 4'd5, 2'd0);
    wait_ring(1);
    begin
      logic [31:0] out0;
      logic [31:0] out1;
      // Stop the core clock so the first request stays out
      core_clock_run = 1'b0;
      frame(header(1'b0, 1'b1, NODE, 8'h08), 32'd1, out0, out1);
      check("request pending", {31'd0, dut.request_pending}, 32'd1);
      frame(header(1'b0, 1'b1, NODE, 8'h08), 32'd1, out0, out1);
      check("second request deferred", {31'd0, dut.request_deferred}, 32'd1);
      check("deferred without clear", {31'd0, dut.request_deferred_clear}, 32'd0);
      frame(header(1'b0, 1'b1, NODE, 8'h08), 32'd2, out0, out1);
      check("third request merged", {31'd0, dut.request_deferred}, 32'd1);
      check("merged request carries clear", {31'd0, dut.request_deferred_clear}, 32'd1);
      ring_read(8'h05, value);
      check("old snapshot while pending", value, 32'd0);
      core_clock_run = 1'b1;
      wait_ring(4);
      check("deferred request issued", {31'd0, dut.request_clear && dut.request_pending}, 32'd1);
      wait_ring(12);
      check("requests drained", {31'd0, dut.request_pending || dut.request_deferred}, 32'd0);
      ring_read(8'h05, value);
      check("merged clear snapshots zero", value, 32'd0);
    end

    $display("ring_tb: core reset mid-handshake");
    add_counts(2, 4'd2, 2'd1);
    begin
      logic [31:0] out0;
      logic [31:0] out1;
      frame(header(1'b0, 1'b1, NODE, 8'h08), 32'd1, out0, out1);
      core_rst_n = 1'b0;
      repeat (3) @(posedge clk_on);
      #0.1;
      core_rst_n = 1'b1;
      wait_ring(8);
      check("request done after core reset", {31'd0, dut.request_pending}, 32'd0);
      ring_read(8'h05, value);
      check("snapshot after core reset", value, 32'd0);
      check("preamble_len after core reset", {16'd0, preamble_len}, 32'h25);
      ring_read(8'h04, value);
      check("no event from core reset", value, 32'd0);
      add_counts(1, 4'd3, 2'd0);
      ring_write(8'h08, 32'd1);
      wait_ring(4);
      ring_read(8'h05, value);
      check("counting after core reset", value, 32'd3);
    end

    $display("ring_tb: core reset with event toggles set");
    pulse(0);
    pulse(2);
    wait_ring(4);
    ring_write(8'h04, 32'd7);
    core_rst_n = 1'b0;
    wait_ring(3);
    core_rst_n = 1'b1;
    wait_ring(6);
    ring_read(8'h04, value);
    check("core reset sets no event", value, 32'd0);

    $display("ring_tb: ring reset mid-handshake");
    add_counts(1, 4'd6, 2'd0);
    begin
      logic [31:0] out0;
      logic [31:0] out1;
      frame(header(1'b0, 1'b1, NODE, 8'h08), 32'd1, out0, out1);
      @(negedge ring_clk);
      ring_rst_n = 1'b0;
      @(negedge ring_clk);
      ring_rst_n = 1'b1;
      wait_ring(10);
      check("no hang after ring reset", {31'd0, dut.request_pending || dut.request_deferred}, 32'd0);
      ring_read(8'h01, value);
      check("CONTROL after ring reset", value, 32'd0);
      ring_read(8'h02, value);
      check("PREAMBLE_LEN after ring reset", value, 32'd64);
      wait_ring(2);
      check("preamble_len follows ring reset", {16'd0, preamble_len}, 32'd64);
      ring_write(8'h08, 32'd1);
      wait_ring(4);
      ring_read(8'h05, value);
      check("counts kept over ring reset", value, 32'd6);
    end

    $display("ring_tb: both resets");
    ring_rst_n = 1'b0;
    core_rst_n = 1'b0;
    wait_ring(3);
    ring_rst_n = 1'b1;
    core_rst_n = 1'b1;
    wait_ring(6);
    ring_write(8'h08, 32'd1);
    wait_ring(4);
    ring_read(8'h05, value);
    check("zero after both resets", value, 32'd0);
    check("words forwarded", (out_words > 100) ? 32'd1 : 32'd0, 32'd1);

    $display("ring_tb: %0d checks, %0d errors", checks, errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
