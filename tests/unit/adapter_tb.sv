// Adapter unit testbench

`timescale 1ps / 1fs

`ifndef TX_START_WORDS
`define TX_START_WORDS 8
`endif

module adapter_tb;

  // Clocks
  real pclk_half;
  real core_half;
  logic pclk = 1'b0;
  logic core_clk = 1'b0;

  initial begin
    int ppm;
    ppm = 0;
    void'($value$plusargs("ppm=%d", ppm));
    pclk_half = 500.0 * (1.0 + ppm * 1.0e-6);
    core_half = 470.588;
    $display("adapter_tb: pclk half period %0.4f ps, core half period %0.4f ps", pclk_half, core_half);
  end

  always #(pclk_half) pclk = !pclk;
  always #(core_half) core_clk = !core_clk;

  // Resets, synchronized as at the top
  logic core_rst_raw_n = 1'b0;
  logic pclk_rst_raw_n = 1'b0;
  logic core_rst_n;
  logic pclk_rst_n;

  ingot_reset_sync u_core_reset (.clk(core_clk), .rst_n_in(core_rst_raw_n), .rst_n_out(core_rst_n));
  ingot_reset_sync u_pclk_reset (.clk(pclk), .rst_n_in(pclk_rst_raw_n), .rst_n_out(pclk_rst_n));

  // Host gate model
  logic host_clk;
  logic gate_enable;
  logic gate_force;
  logic slots_running;
  logic [4:0] slot_phase;
  logic slot_start;
  logic f2h_locked;

  logic [127:0] h2f_data;
  logic h2f_valid;
  logic h2f_first;
  logic h2f_idle_flit;
  logic host_active;
  logic host_pending;
  logic rx_overflow;
  logic tx_pending;
  logic tx_overflow;

  always_ff @(posedge core_clk) begin
    gate_enable <= gate_force || !core_rst_n || !pclk_rst_n || host_pending || host_active || tx_pending || slots_running;
  end

  ingot_clock_gate u_gate_host (
    .clk_in      (core_clk),
    .enable      (gate_enable),
    .test_enable (1'b0),
    .clk_out     (host_clk)
  );

  // Slot starts every 17 cycles while the host is active, each slot finished
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      slots_running <= 1'b0;
      slot_phase <= '0;
      slot_start <= 1'b0;
    end else begin
      slot_start <= 1'b0;
      if (slot_phase != 5'd0) begin
        slot_phase <= (slot_phase == 5'd16) ? 5'd0 : slot_phase + 1'b1;
      end else if (host_active) begin
        slots_running <= 1'b1;
        slot_start <= 1'b1;
        slot_phase <= 5'd1;
      end else begin
        slots_running <= 1'b0;
      end
    end
  end

  // PIPE receive stimulus
  logic [127:0] pipe_rx_data;
  logic pipe_rx_valid;
  logic pipe_rx_start_block;
  logic [1:0] pipe_rx_sync_header;
  logic pipe_rx_elec_idle;

  logic [127:0] pipe_tx_data;
  logic pipe_tx_valid;
  logic pipe_tx_start_block;
  logic [1:0] pipe_tx_sync_header;
  logic pipe_tx_elec_idle;

  ingot_rx_adapter u_rx (
    .pclk                (pclk),
    .pclk_rst_n          (pclk_rst_n),
    .clk                 (host_clk),
    .clk_on              (core_clk),
    .rst_n               (core_rst_n),
    .test_enable         (1'b0),
    .pipe_rx_data        (pipe_rx_data),
    .pipe_rx_valid       (pipe_rx_valid),
    .pipe_rx_start_block (pipe_rx_start_block),
    .pipe_rx_sync_header (pipe_rx_sync_header),
    .pipe_rx_elec_idle   (pipe_rx_elec_idle),
    .slot_start          (slot_start),
    .h2f_data            (h2f_data),
    .h2f_valid           (h2f_valid),
    .h2f_first           (h2f_first),
    .h2f_idle_flit       (h2f_idle_flit),
    .host_active         (host_active),
    .host_pending        (host_pending),
    .rx_overflow         (rx_overflow)
  );

  // Loop the slots back into the transmit side
  ingot_tx_adapter #(
    .START_WORDS (`TX_START_WORDS)
  ) u_tx (
    .clk                 (host_clk),
    .clk_on              (core_clk),
    .rst_n               (core_rst_n),
    .pclk                (pclk),
    .pclk_rst_n          (pclk_rst_n),
    .test_enable         (1'b0),
    .dec_data            (h2f_data),
    .dec_valid           (h2f_valid),
    .dec_first           (h2f_first),
    .dec_deliver         (1'b1),
    .f2h_locked          (f2h_locked),
    .pipe_tx_data        (pipe_tx_data),
    .pipe_tx_valid       (pipe_tx_valid),
    .pipe_tx_start_block (pipe_tx_start_block),
    .pipe_tx_sync_header (pipe_tx_sync_header),
    .pipe_tx_elec_idle   (pipe_tx_elec_idle),
    .tx_pending          (tx_pending),
    .tx_overflow         (tx_overflow)
  );

  // Flit content, word 0 header never zero for data
  function automatic logic [127:0] flit_word(input int number, input int index);
    logic [127:0] word;
    word[127:96] = 32'(number) * 32'h9E37_79B1;
    word[95:64] = 32'(index) ^ 32'hC0DE_0000;
    word[63:32] = 32'(number);
    word[31:16] = 16'(index * 257 + number);
    word[15:0] = (index == 0) ? (16'(number) | 16'h8000) : 16'(number + index);
    return word;
  endfunction

  int errors = 0;
  int tolerated = 0;
  int sent_data = 0;
  int sent_idle = 0;
  int stop_traffic = 0;
  int skp_short = 0;
  int host_idle_share = 8;
  bit reset_window = 1'b0;

  // Source state
  int source_flit = 0;
  int source_word = 16;
  bit source_flit_idle;
  int gap_count = 0;
  int block_left = 0;
  int blocks_since_skp = 0;
  int skp_count = 0;
  bit in_os = 1'b0;

  initial begin
    pipe_rx_valid = 1'b0;
    pipe_rx_start_block = 1'b0;
    pipe_rx_sync_header = 2'b00;
    pipe_rx_data = '0;
    pipe_rx_elec_idle = 1'b1;
  end

  // Drive one PIPE cycle
  task automatic drive_cycle();
    pipe_rx_start_block = 1'b0;
    pipe_rx_sync_header = 2'b00;
    if (pipe_rx_elec_idle || !pclk_rst_n) begin
      pipe_rx_valid = 1'b0;
      gap_count = 0;
      block_left = 0;
      source_word = 16;
      return;
    end
    if (gap_count == 64) begin
      gap_count = 0;
      pipe_rx_valid = 1'b0;
      pipe_rx_data = {4{$urandom}};
      return;
    end
    gap_count++;
    pipe_rx_valid = 1'b1;
    if (block_left == 0) begin
      if (source_word == 16 && blocks_since_skp >= 370) begin
        block_left = ((skp_count % 8) == 7) ? 2 + ($urandom % 5) : 3 + ($urandom % 3);
        skp_count++;
        in_os = 1'b1;
        blocks_since_skp = 0;
        pipe_rx_start_block = 1'b1;
        pipe_rx_sync_header = 2'b01;
        pipe_rx_data = {16{8'hAA}};
        block_left--;
        return;
      end
      in_os = 1'b0;
      block_left = 4;
      blocks_since_skp++;
      pipe_rx_start_block = 1'b1;
      pipe_rx_sync_header = 2'b10;
    end
    if (in_os) begin
      pipe_rx_data = (block_left == 1) ? {4{32'h0000_00E1}} : {16{8'hAA}};
      block_left--;
      return;
    end
    if (source_word == 16) begin
      source_word = 0;
      source_flit_idle = (stop_traffic != 0) || (($urandom % host_idle_share) == 0);
      if (!source_flit_idle) begin
        sent_data++;
        source_flit++;
      end else begin
        sent_idle++;
      end
    end
    pipe_rx_data = source_flit_idle ? '0 : flit_word(source_flit, source_word);
    source_word++;
    block_left--;
  endtask

  always @(posedge pclk) begin
    #(100);
    drive_cycle();
  end

  // Check the slots on the host gate clock
  int rx_expected = 1;
  int rx_word = 0;
  int rx_number = 0;
  int rx_data_flits = 0;
  int rx_idle_slots = 0;
  int rx_bad_words = 0;
  bit rx_in_data = 1'b0;

  always @(posedge host_clk) begin
    if (h2f_valid) begin
      if (h2f_first) begin
        rx_word = 0;
        rx_in_data = !h2f_idle_flit && (h2f_data[15:0] != 16'h0000);
        if (h2f_idle_flit) begin
          rx_idle_slots++;
        end
        if (rx_in_data) begin
          rx_number = int'(h2f_data[63:32]);
          rx_data_flits++;
          if (rx_number < rx_expected) begin
            $display("%0t ERROR rx: flit %0d repeated or out of order, expected %0d", $time, rx_number, rx_expected);
            errors++;
          end else if (rx_number > rx_expected) begin
            if (reset_window) begin
              tolerated++;
            end else begin
              $display("%0t ERROR rx: flits %0d to %0d lost", $time, rx_expected, rx_number - 1);
              errors++;
            end
          end
          rx_expected = rx_number + 1;
        end
      end
      if (h2f_idle_flit && h2f_data != '0) begin
        $display("%0t ERROR rx: idle slot carries data", $time);
        errors++;
      end
      if (rx_in_data && h2f_data != flit_word(rx_number, rx_word)) begin
        if (reset_window) begin
          tolerated++;
        end else begin
          $display("%0t ERROR rx: flit %0d word %0d wrong", $time, rx_number, rx_word);
          errors++;
        end
      end
      rx_word++;
    end
  end

  // Parse the PIPE transmit side
  int tx_expected = 1;
  int tx_data_flits = 0;
  int tx_idle_flits = 0;
  int tx_skp_sets = 0;
  int tx_skp_length [6];
  int tx_valid_run = 0;
  int tx_block_kind = 0;
  int tx_block_word = 0;
  int tx_skp_words = 0;
  int tx_blocks_since_skp = 0;
  int tx_flit_words = 0;
  logic [127:0] tx_flit [16];
  bit tx_started = 1'b0;

  task automatic check_tx_flit();
    int number;
    if (tx_flit[0][15:0] == 16'h0000) begin
      tx_idle_flits++;
      for (int index = 0; index < 16; index++) begin
        if (tx_flit[index] != '0) begin
          $display("%0t ERROR tx: idle flit word %0d not zero", $time, index);
          errors++;
        end
      end
      return;
    end
    number = int'(tx_flit[0][63:32]);
    tx_data_flits++;
    if (number < tx_expected) begin
      $display("%0t ERROR tx: flit %0d repeated or out of order, expected %0d", $time, number, tx_expected);
      errors++;
    end else if (number > tx_expected) begin
      if (reset_window) begin
        tolerated++;
      end else begin
        $display("%0t ERROR tx: flits %0d to %0d lost", $time, tx_expected, number - 1);
        errors++;
      end
    end
    tx_expected = number + 1;
    for (int index = 0; index < 16; index++) begin
      if (tx_flit[index] != flit_word(number, index)) begin
        if (reset_window) begin
          tolerated++;
        end else begin
          $display("%0t ERROR tx: flit %0d word %0d wrong", $time, number, index);
          errors++;
        end
      end
    end
  endtask

  task automatic end_tx_skp();
    if (tx_block_kind == 2) begin
      tx_skp_sets++;
      if (tx_skp_words < 3 || tx_skp_words > 5) begin
        $display("%0t ERROR tx: SKP set of %0d cycles", $time, tx_skp_words);
        errors++;
      end else begin
        tx_skp_length[tx_skp_words]++;
      end
      if (tx_blocks_since_skp < 370 || tx_blocks_since_skp > 373) begin
        if (tx_skp_sets > 1 && !reset_window) begin
          $display("%0t ERROR tx: SKP after %0d data blocks", $time, tx_blocks_since_skp);
          errors++;
        end
      end
      tx_blocks_since_skp = 0;
    end
  endtask

  always @(posedge pclk) begin
    if (!pclk_rst_n || pipe_tx_elec_idle) begin
      tx_started = 1'b0;
      tx_valid_run = 0;
      tx_block_kind = 0;
      tx_flit_words = 0;
      if (pclk_rst_n && pipe_tx_valid) begin
        $display("%0t ERROR tx: valid in electrical idle", $time);
        errors++;
      end
    end else if (!pipe_tx_valid) begin
      if (tx_started && tx_valid_run != 64 && !reset_window) begin
        $display("%0t ERROR tx: %0d valid cycles between gaps", $time, tx_valid_run);
        errors++;
      end
      tx_started = 1'b1;
      tx_valid_run = 0;
    end else begin
      tx_valid_run++;
      if (pipe_tx_start_block) begin
        end_tx_skp();
        if (pipe_tx_sync_header == 2'b10) begin
          tx_block_kind = 1;
          tx_block_word = 0;
          tx_blocks_since_skp++;
        end else if (pipe_tx_sync_header == 2'b01) begin
          tx_block_kind = 2;
          tx_skp_words = 0;
          if (tx_flit_words != 0) begin
            $display("%0t ERROR tx: SKP inside a flit", $time);
            errors++;
          end
        end else begin
          $display("%0t ERROR tx: bad sync header", $time);
          errors++;
        end
      end
      if (tx_block_kind == 1) begin
        if (tx_block_word == 4) begin
          $display("%0t ERROR tx: data block longer than 4 words", $time);
          errors++;
        end
        tx_block_word++;
        tx_flit[tx_flit_words] = pipe_tx_data;
        tx_flit_words++;
        if (tx_flit_words == 16) begin
          check_tx_flit();
          tx_flit_words = 0;
        end
      end else if (tx_block_kind == 2) begin
        tx_skp_words++;
        if (pipe_tx_data != {16{8'h99}} && pipe_tx_data != {4{32'h0000_00E1}}) begin
          $display("%0t ERROR tx: SKP content %h", $time, pipe_tx_data);
          errors++;
        end
      end
    end
  end

  // Pointer code and level checks
  int rx_level_max = 0;
  int tx_level_max = 0;
  int rx_wraps = 0;
  int tx_wraps = 0;
  int rx_overflows = 0;
  int tx_overflows = 0;

  function automatic int fifo_used(input int write_code, input int read_code, input int depth);
    int used;
    used = write_code - read_code;
    if (used < 0) begin
      used = used + 2 * depth;
    end
    return used;
  endfunction

  logic [5:0] rx_wgray_last;
  logic [5:0] rx_rgray_last;
  logic [6:0] tx_wgray_last;
  logic [6:0] tx_rgray_last;

  always @(posedge core_clk) begin
    int used;
    used = fifo_used(int'(u_rx.u_fifo.write_code), int'(u_rx.u_fifo.read_code), 32);
    if (!u_rx.u_fifo.write_clear && !u_rx.u_fifo.read_clear && used > rx_level_max) rx_level_max = used;
    used = fifo_used(int'(u_tx.u_fifo.write_code), int'(u_tx.u_fifo.read_code), 48);
    if (!u_tx.u_fifo.write_clear && !u_tx.u_fifo.read_clear && used > tx_level_max) tx_level_max = used;
    if (rx_overflow) rx_overflows++;
    if (tx_overflow) tx_overflows++;
  end

  // Every code change moves exactly one bit, outside flushes
  always @(posedge core_clk) begin
    if (u_rx.u_fifo.read_gray != rx_rgray_last && !u_rx.u_fifo.read_clear && $countones(u_rx.u_fifo.read_gray ^ rx_rgray_last) != 1) begin
      $display("%0t ERROR rx read code %b to %b", $time, rx_rgray_last, u_rx.u_fifo.read_gray);
      errors++;
    end
    if (u_tx.u_fifo.write_gray != tx_wgray_last && !u_tx.u_fifo.write_clear && $countones(u_tx.u_fifo.write_gray ^ tx_wgray_last) != 1) begin
      $display("%0t ERROR tx write code %b to %b", $time, tx_wgray_last, u_tx.u_fifo.write_gray);
      errors++;
    end
    if (u_tx.u_fifo.write_gray != tx_wgray_last && u_tx.u_fifo.write_code == 7'd16) tx_wraps++;
    rx_rgray_last <= u_rx.u_fifo.read_gray;
    tx_wgray_last <= u_tx.u_fifo.write_gray;
  end

  always @(posedge pclk) begin
    if (u_rx.u_fifo.write_gray != rx_wgray_last && !u_rx.u_fifo.write_clear && $countones(u_rx.u_fifo.write_gray ^ rx_wgray_last) != 1) begin
      $display("%0t ERROR rx write code %b to %b", $time, rx_wgray_last, u_rx.u_fifo.write_gray);
      errors++;
    end
    if (u_tx.u_fifo.read_gray != tx_rgray_last && !u_tx.u_fifo.read_clear && $countones(u_tx.u_fifo.read_gray ^ tx_rgray_last) != 1) begin
      $display("%0t ERROR tx read code %b to %b", $time, tx_rgray_last, u_tx.u_fifo.read_gray);
      errors++;
    end
    if (u_rx.u_fifo.write_gray != rx_wgray_last && u_rx.u_fifo.write_code == 6'd0) rx_wraps++;
    rx_wgray_last <= u_rx.u_fifo.write_gray;
    tx_rgray_last <= u_tx.u_fifo.read_gray;
  end

  // Count gate closures
  int gate_closures = 0;
  logic gate_enable_last = 1'b0;
  always @(posedge core_clk) begin
    if (gate_enable_last && !gate_enable) gate_closures++;
    gate_enable_last <= gate_enable;
  end

  task automatic wait_pclk(input int cycles);
    repeat (cycles) @(posedge pclk);
  endtask

  task automatic report(input string phase);
    $display("%0t adapter_tb: %s: sent %0d data %0d idle, rx %0d data %0d idle slots, tx %0d data %0d idle flits, %0d SKP, levels rx %0d tx %0d, errors %0d",
             $time, phase, sent_data, sent_idle, rx_data_flits, rx_idle_slots, tx_data_flits, tx_idle_flits, tx_skp_sets,
             rx_level_max, tx_level_max, errors);
  endtask

  // Test sequence
  initial begin
    int flits;
    flits = 3000;
    void'($value$plusargs("flits=%d", flits));
    gate_force = 1'b0;
    f2h_locked = 1'b0;

    // Release both resets, host in electrical idle
    #(20000);
    core_rst_raw_n = 1'b1;
    pclk_rst_raw_n = 1'b1;
    wait_pclk(50);
    if (pipe_tx_elec_idle !== 1'b1) begin
      $display("ERROR tx: not in electrical idle after reset");
      errors++;
    end

    // Run traffic
    pipe_rx_elec_idle = 1'b0;
    f2h_locked = 1'b1;
    wait (sent_data >= flits);
    report("traffic");

    // Reset the pclk side alone
    reset_window = 1'b1;
    pclk_rst_raw_n = 1'b0;
    wait_pclk(8);
    pclk_rst_raw_n = 1'b1;
    wait (sent_data >= flits + 200);
    reset_window = 1'b0;
    wait (sent_data >= flits + 600);
    report("pclk reset");

    // Reset the core side alone
    reset_window = 1'b1;
    @(posedge core_clk);
    core_rst_raw_n = 1'b0;
    repeat (8) @(posedge core_clk);
    core_rst_raw_n = 1'b1;
    wait (sent_data >= flits + 800);
    reset_window = 1'b0;
    wait (sent_data >= flits + 1200);
    report("core reset");

    // Enter electrical idle, let the gate close
    stop_traffic = 1;
    wait_pclk(2000);
    f2h_locked = 1'b0;
    pipe_rx_elec_idle = 1'b1;
    wait_pclk(2000);
    if (gate_enable !== 1'b0) begin
      $display("ERROR gate still enabled in electrical idle");
      errors++;
    end
    if (pipe_tx_elec_idle !== 1'b1) begin
      $display("ERROR tx: not in electrical idle with link down");
      errors++;
    end
    report("idle");

    // Leave electrical idle with new flits
    stop_traffic = 0;
    gap_count = 0;
    block_left = 0;
    source_word = 16;
    pipe_rx_elec_idle = 1'b0;
    wait_pclk(30);
    f2h_locked = 1'b1;
    wait (sent_data >= flits + 2400);

    // Drain
    stop_traffic = 1;
    wait_pclk(3000);
    report("drain");

    if (rx_expected != sent_data + 1) begin
      $display("ERROR rx: last flit %0d, sent %0d", rx_expected - 1, sent_data);
      errors++;
    end
    if (tx_expected != sent_data + 1) begin
      $display("ERROR tx: last flit %0d, sent %0d", tx_expected - 1, sent_data);
      errors++;
    end
    if (rx_level_max > 32 || rx_overflows != 0 || tx_overflows != 0) begin
      $display("ERROR levels rx %0d, overflows rx %0d tx %0d", rx_level_max, rx_overflows, tx_overflows);
      errors++;
    end
    if (tx_skp_sets == 0 || rx_wraps == 0 || tx_wraps == 0 || gate_closures == 0) begin
      $display("ERROR coverage: SKP %0d, wraps rx %0d tx %0d, gate closures %0d", tx_skp_sets, rx_wraps, tx_wraps, gate_closures);
      errors++;
    end
    $display("adapter_tb: SKP lengths 3:%0d 4:%0d 5:%0d, pointer wraps rx %0d tx %0d, gate closures %0d, tolerated in reset windows %0d",
             tx_skp_length[3], tx_skp_length[4], tx_skp_length[5], rx_wraps, tx_wraps, gate_closures, tolerated);
    $display("FIGURE rx_fifo_level_max %0d", rx_level_max);
    $display("FIGURE tx_fifo_level_max %0d", tx_level_max);
    if (errors == 0) begin
      $display("adapter_tb: PASS");
    end else begin
      $display("adapter_tb: FAIL with %0d errors", errors);
    end
    $finish;
  end

  // Stop a hung run
  initial begin
    #(400000000);
    $display("adapter_tb: FAIL, timeout");
    $finish;
  end

endmodule
