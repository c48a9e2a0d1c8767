// Interleave path unit testbench

`timescale 1ns / 1ps

module interleave_tb;

  import ingot_pkg::*;

  parameter int INTERLEAVE_DEPTH = 48;

  localparam int FLITS = INTERLEAVE_DEPTH / 2;
  localparam int SUBS = INTERLEAVE_DEPTH / 16;
  localparam int BLOCK_WORDS = 17 * FLITS;
  localparam int DECODER_DELAY = 32;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         host_active = 1'b0;
  logic [15:0]  preamble_len = 16'd64;
  logic [127:0] h2f_data = '0;
  logic         h2f_valid = 1'b0;
  logic         h2f_first = 1'b0;
  logic [127:0] enc_data;
  logic         enc_valid;
  logic         enc_first;
  logic         slot_start;
  logic [127:0] fiber_tx_data;
  logic         fiber_tx_valid;
  logic         h2f_busy;
  logic [127:0] channel_data = '0;
  logic         channel_valid = 1'b0;
  logic [127:0] rx_stage_data [2];
  logic         rx_stage_valid [2];
  logic         pair0_result_valid = 1'b0;
  logic         pair0_uncorrectable = 1'b0;
  logic [127:0] dei_data;
  logic         dei_valid;
  logic         dei_first;
  logic         dei_last;
  logic         dei_pair0;
  logic         dei_deliver;
  logic         locked;
  logic         hunting;
  logic         align_lost;
  logic         f2h_busy;

  always #0.4705 clk = !clk;

  ingot_rs_encoder u_encoder (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_data   (h2f_data),
    .in_valid  (h2f_valid),
    .in_first  (h2f_first),
    .out_data  (enc_data),
    .out_valid (enc_valid),
    .out_first (enc_first)
  );

  ingot_interleaver #(
    .INTERLEAVE_DEPTH (INTERLEAVE_DEPTH)
  ) u_interleaver (
    .clk            (clk),
    .rst_n          (rst_n),
    .enc_data       (enc_data),
    .enc_valid      (enc_valid),
    .enc_first      (enc_first),
    .host_active    (host_active),
    .preamble_len   (preamble_len),
    .slot_start     (slot_start),
    .fiber_tx_data  (fiber_tx_data),
    .fiber_tx_valid (fiber_tx_valid),
    .h2f_busy       (h2f_busy)
  );

  ingot_deinterleaver #(
    .INTERLEAVE_DEPTH (INTERLEAVE_DEPTH)
  ) u_deinterleaver (
    .clk                 (clk),
    .rst_n               (rst_n),
    .rx_data             (rx_stage_data[1]),
    .rx_valid            (rx_stage_valid[1]),
    .pair0_result_valid  (pair0_result_valid),
    .pair0_uncorrectable (pair0_uncorrectable),
    .dei_data            (dei_data),
    .dei_valid           (dei_valid),
    .dei_first           (dei_first),
    .dei_last            (dei_last),
    .dei_pair0           (dei_pair0),
    .dei_deliver         (dei_deliver),
    .locked              (locked),
    .hunting             (hunting),
    .align_lost          (align_lost),
    .f2h_busy            (f2h_busy)
  );

  // Reference arithmetic
  function automatic logic [7:0] multiply(input logic [7:0] a, input logic [7:0] b);
    logic [7:0] result;
    logic [7:0] term;
    result = 0;
    term = a;
    for (int i = 0; i < 8; i++) begin
      if (b[i]) begin
        result ^= term;
      end
      term = {term[6:0], 1'b0} ^ (term[7] ? 8'h1d : 8'h00);
    end
    return result;
  endfunction

  logic [7:0] generator [9];
  logic [7:0] alpha_power [256];

  task automatic build_tables();
    logic [7:0] next [9];
    alpha_power[0] = 8'h01;
    for (int i = 1; i < 256; i++) begin
      alpha_power[i] = multiply(alpha_power[i-1], 8'h02);
    end
    for (int t = 0; t < 9; t++) begin
      generator[t] = (t == 0) ? 8'h01 : 8'h00;
    end
    for (int i = 0; i < 8; i++) begin
      for (int t = 0; t < 9; t++) begin
        next[t] = multiply(generator[t], alpha_power[i]) ^ ((t > 0) ? generator[t-1] : 8'h00);
      end
      generator = next;
    end
  endtask

  // Symbol p of codeword half (0 = A, 1 = B) of a 17-word flit
  function automatic logic [7:0] symbol_of(input logic [127:0] words [17], input int half, input int p);
    int k;
    int i;
    k = p / 8;
    i = p % 8;
    return words[k][8*(2*i + half) +: 8];
  endfunction

  // Encode one flit by long division, one symbol at a time
  function automatic void encode(input logic [127:0] data [16], output logic [127:0] words [17]);
    logic [7:0] remainder [8];
    logic [7:0] feedback;
    for (int k = 0; k < 16; k++) begin
      words[k] = data[k];
    end
    words[16] = '0;
    for (int half = 0; half < 2; half++) begin
      for (int t = 0; t < 8; t++) begin
        remainder[t] = 8'h00;
      end
      for (int p = 0; p < 128; p++) begin
        feedback = symbol_of(words, half, p) ^ remainder[7];
        for (int t = 7; t > 0; t--) begin
          remainder[t] = remainder[t-1] ^ multiply(feedback, generator[t]);
        end
        remainder[0] = multiply(feedback, generator[0]);
      end
      for (int i = 0; i < 8; i++) begin
        words[16][8*(2*i + half) +: 8] = remainder[7-i];
      end
    end
  endfunction

  function automatic logic syndromes_zero(input logic [127:0] words [17]);
    logic [7:0] sum;
    for (int half = 0; half < 2; half++) begin
      for (int i = 0; i < 8; i++) begin
        sum = 8'h00;
        for (int p = 0; p < 136; p++) begin
          sum = multiply(sum, alpha_power[i]) ^ symbol_of(words, half, p);
        end
        if (sum != 8'h00) begin
          return 1'b0;
        end
      end
    end
    return 1'b1;
  endfunction

  // Sent flits, encoded, without the marker; channel errors by word
  logic [127:0] sent [$];
  logic [127:0] error_mask [int];
  int           errors = 0;
  string        test_name;

  task automatic fail(input string message);
    $display("FAIL %s: %s at %0t", test_name, message, $time);
    errors++;
    if (errors > 10) begin
      $fatal(1, "too many failures");
    end
  endtask

  function automatic void flit_of(input int flit, output logic [127:0] words [17]);
    for (int k = 0; k < 17; k++) begin
      words[k] = sent[17*flit + k];
    end
  endfunction

  // Host side: sixteen words after each slot_start
  int  host_word = 16;
  int  data_flits = 0;
  logic [127:0] host_flit [16];
  logic         idle_fill = 1'b0;

  always @(posedge clk) begin
    logic [127:0] encoded [17];
    if (slot_start) begin
      for (int k = 0; k < 16; k++) begin
        host_flit[k] = {$urandom, $urandom, $urandom, $urandom};
        if (idle_fill) begin
          host_flit[k] = '0;
        end
      end
      if (!idle_fill && host_flit[0][15:0] == 16'h0) begin
        host_flit[0][0] = 1'b1;
      end
      encode(host_flit, encoded);
      for (int k = 0; k < 17; k++) begin
        sent.push_back(encoded[k]);
      end
      data_flits++;
      h2f_data <= host_flit[0];
      h2f_valid <= 1'b1;
      h2f_first <= 1'b1;
      host_word = 1;
    end else if (host_word < 16) begin
      h2f_data <= host_flit[host_word];
      h2f_valid <= 1'b1;
      h2f_first <= 1'b0;
      host_word++;
    end else begin
      h2f_valid <= 1'b0;
      h2f_first <= 1'b0;
    end
  end

  // Encoder check
  int encoded_words = 0;

  always @(posedge clk) begin
    if (rst_n && enc_valid) begin
      if (enc_data !== sent[encoded_words]) begin
        fail($sformatf("encoder word %0d of flit %0d", encoded_words % 17, encoded_words / 17));
      end
      if (enc_first !== (encoded_words % 17 == 0)) begin
        fail("encoder first flag");
      end
      encoded_words++;
    end
  end

  // Fiber transmit check against the reference interleave
  int  tx_block = 0;
  int  tx_index = 0;
  int  tx_preamble = 0;
  int  tx_expect_count = -1;
  int  tx_blocks_sent = 0;
  int  tx_starts = 0;
  logic tx_last_valid = 1'b0;

  // Channel: errors, slips, late starts and a preamble burst
  logic [127:0] channel_queue [$];
  logic         channel_running = 1'b0;
  int           channel_skip = 0;
  int           burst_start = -1;
  int           burst_left = 0;
  int           error_rate = 0;
  int           data_burst_at = -1;
  int           drop_at = -1;
  int           insert_at = -1;
  int           valid_gap_at = -1;
  int           gap_left = 0;
  int           block_words_seen = 0;
  int           injected = 0;

  // Record an error on the flit word that carries this fiber byte
  task automatic record_error(input int block, input int index, input int lane, input logic [7:0] value);
    int p;
    int codeword;
    int flit;
    int k;
    int i;
    p = index / SUBS;
    codeword = 16*(index % SUBS) + lane;
    flit = block*FLITS + codeword/2;
    k = p / 8;
    i = p % 8;
    if (!error_mask.exists(17*flit + k)) begin
      error_mask[17*flit + k] = '0;
    end
    error_mask[17*flit + k][8*(2*i + codeword % 2) +: 8] ^= value;
    injected++;
  endtask

  task automatic channel_push(input logic preamble, input int block, input int index);
    logic [127:0] word;
    logic [7:0]   value;
    int           lane;
    word = fiber_tx_data;
    if (preamble) begin
      if (burst_start >= 0 && tx_preamble >= burst_start && burst_left > 0) begin
        word ^= {$urandom, $urandom, $urandom, $urandom} | 128'h1;
        burst_left--;
      end
    end else begin
      if (error_rate > 0 && ($urandom % error_rate) == 0) begin
        lane = $urandom % 16;
        value = 8'($urandom % 255 + 1);
        word[8*lane +: 8] ^= value;
        record_error(block, index, lane, value);
      end
      if (data_burst_at >= 0 && block_words_seen >= data_burst_at && block_words_seen < data_burst_at + 12) begin
        for (int j = 0; j < 16; j++) begin
          value = 8'($urandom % 255 + 1);
          word[8*j +: 8] ^= value;
          record_error(block, index, j, value);
        end
      end
      block_words_seen++;
    end
    if (channel_skip > 0) begin
      channel_skip--;
    end else if (block_words_seen == drop_at) begin
      drop_at = -1;
      $display("channel: dropped a word at %0t", $time);
    end else begin
      channel_queue.push_back(word);
      if (block_words_seen == insert_at) begin
        insert_at = -1;
        channel_queue.push_back({$urandom, $urandom, $urandom, $urandom});
        $display("channel: inserted a word at %0t", $time);
      end
    end
    if (block_words_seen == valid_gap_at) begin
      valid_gap_at = -1;
      gap_left = 5;
      $display("channel: receive valid low for 5 cycles at %0t", $time);
    end
  endtask

  always @(posedge clk) begin
    if (gap_left > 0) begin
      gap_left--;
      channel_valid <= 1'b0;
      channel_data <= '0;
      if (channel_queue.size() > 0) begin
        void'(channel_queue.pop_front());
      end
    end else if (!channel_running && channel_queue.size() >= 4) begin
      channel_running = 1'b1;
    end
    if (gap_left == 0 && channel_running && channel_queue.size() > 0) begin
      channel_data <= channel_queue.pop_front();
      channel_valid <= 1'b1;
    end else if (gap_left == 0) begin
      channel_running = 1'b0;
      channel_valid <= 1'b0;
      channel_data <= '0;
    end
  end

  function automatic logic [127:0] expected_tx(input int block, input int index);
    logic [127:0] word;
    int p;
    int w;
    int codeword;
    int flit;
    logic [127:0] flit_words [17];
    p = index / SUBS;
    w = index % SUBS;
    for (int j = 0; j < 16; j++) begin
      codeword = 16*w + j;
      flit = block*FLITS + codeword/2;
      flit_of(flit, flit_words);
      if (codeword / 2 == 0) begin
        flit_words[16] ^= MARKER;
      end
      word[8*j +: 8] = symbol_of(flit_words, codeword % 2, p);
    end
    return word;
  endfunction

  always @(posedge clk) begin
    if (rst_n) begin
      if (!h2f_busy && (fiber_tx_valid || fiber_tx_data != '0)) begin
        fail("fiber output not idle while the interleave gate may close");
      end
      if (fiber_tx_valid) begin
        if (!tx_last_valid) begin
          tx_starts++;
          tx_expect_count = -1;
          if (tx_index != 0) begin
            fail("link started inside a block");
          end
        end
        if (fiber_tx_data[63:0] == PREAMBLE_SYNC && tx_index == 0 && tx_expect_count != 0) begin
          if (tx_expect_count >= 0 && int'(fiber_tx_data[79:64]) != tx_expect_count - 1) begin
            fail("preamble count");
          end
          if (fiber_tx_data[127:64] != {4{fiber_tx_data[79:64]}}) begin
            fail("preamble copies");
          end
          channel_push(1'b1, tx_block, tx_index);
          tx_expect_count = int'(fiber_tx_data[79:64]);
          tx_preamble++;
        end else begin
          if (tx_expect_count != 0 && tx_index == 0) begin
            fail("block without preamble");
          end
          channel_push(1'b0, tx_block, tx_index);
          if (fiber_tx_data !== expected_tx(tx_block, tx_index)) begin
            fail($sformatf("fiber word %0d of block %0d", tx_index, tx_block));
          end
          tx_index++;
          if (tx_index == BLOCK_WORDS) begin
            tx_index = 0;
            tx_block++;
            tx_blocks_sent++;
          end
        end
      end else if (tx_last_valid && tx_index != 0) begin
        fail("link stopped inside a block");
      end
      tx_last_valid = fiber_tx_valid;
    end
  end

  // Always-on receive stage, two registers
  always @(posedge clk) begin
    rx_stage_data[0] <= channel_data;
    rx_stage_valid[0] <= rst_n && channel_valid;
    rx_stage_data[1] <= rx_stage_data[0];
    rx_stage_valid[1] <= rx_stage_valid[0];
  end

  // Decoder stand-in: pair 0 is correctable within four symbols of a sent flit 0
  logic [127:0] received [17];
  int           received_words = 0;
  longint       result_due [$];
  logic         result_bad [$];
  longint       cycle = 0;

  function automatic logic pair0_correctable(input logic [127:0] words [17]);
    logic [127:0] reference [17];
    int distance [2];
    if (syndromes_zero(words)) begin
      return 1'b1;
    end
    for (int block = 0; block * FLITS * 17 < sent.size(); block++) begin
      flit_of(block * FLITS, reference);
      distance[0] = 0;
      distance[1] = 0;
      for (int half = 0; half < 2; half++) begin
        for (int p = 0; p < 136; p++) begin
          if (symbol_of(words, half, p) != symbol_of(reference, half, p)) begin
            distance[half]++;
          end
        end
      end
      if (distance[0] <= 4 && distance[1] <= 4) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // Delivered flit check
  int   next_flit = 0;
  int   delivered = 0;
  int   garbage = 0;
  int   resyncs = 0;
  int   pair0_checked = 0;
  int   pair0_failed = 0;
  int   lost_events = 0;
  int   held_flits = 0;
  int   held_events = 0;
  int   pair0_bad_answers = 0;
  int   false_finds_left = 0;
  int   false_finds = 0;
  logic false_pending = 1'b0;
  int   false_lock_cycles = 0;
  logic disturbed = 1'b0;
  logic seen_unlock = 1'b0;
  logic resync_armed = 1'b0;

  function automatic logic flit_matches(input logic [127:0] words [17], input int flit);
    for (int k = 0; k < 17; k++) begin
      logic [127:0] expected;
      expected = sent[17*flit + k];
      if (error_mask.exists(17*flit + k)) begin
        expected ^= error_mask[17*flit + k];
      end
      if (words[k] !== expected) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  always @(posedge clk) begin
    logic found;
    cycle++;
    pair0_result_valid <= 1'b0;
    pair0_uncorrectable <= 1'b0;
    if (result_due.size() > 0 && result_due[0] == cycle) begin
      void'(result_due.pop_front());
      pair0_result_valid <= 1'b1;
      pair0_uncorrectable <= result_bad[0];

      // Answer one hunt attempt at a wrong phase as correctable, as random data can decode
      if (false_finds_left > 0 && hunting && !locked && result_bad[0]) begin
        pair0_uncorrectable <= 1'b0;
        false_finds_left--;
        false_finds++;
        false_pending = 1'b1;
        $display("checker: hunt attempt answered correctable at a wrong phase, %0t", $time);
      end
      if (result_bad.pop_front() && !disturbed) begin
        pair0_bad_answers++;
      end
    end
    if (align_lost) begin
      false_pending = 1'b0;
    end
    if (false_pending && locked && !hunting) begin
      false_lock_cycles++;
    end
    if (!disturbed) begin
      seen_unlock = 1'b0;
      resync_armed = 1'b0;
    end else if (!locked || hunting) begin
      seen_unlock = 1'b1;
    end else if (seen_unlock) begin
      resync_armed = 1'b1;
    end
    if (align_lost) begin
      lost_events++;
      $display("deinterleaver: alignment lost at %0t", $time);
    end
    if (rst_n && !f2h_busy && dei_valid) begin
      fail("deinterleaver output while not busy");
    end
    if (rst_n && dei_valid) begin
      if (dei_first != (received_words == 0)) begin
        fail("dei_first out of place");
      end
      received[received_words] = dei_data;
      received_words++;
      if (dei_last != (received_words == 17)) begin
        fail("dei_last out of place");
      end
      if (received_words == 17) begin
        received_words = 0;
        if (dei_pair0) begin
          result_due.push_back(cycle + DECODER_DELAY);
          result_bad.push_back(!pair0_correctable(received));
          pair0_checked++;
          if (result_bad[$]) begin
            pair0_failed++;
          end
        end
        if (dei_deliver) begin
          delivered++;
          if (next_flit * 17 < sent.size() && flit_matches(received, next_flit)) begin
            next_flit++;
          end else if (disturbed && !resync_armed) begin
            garbage++;
          end else if (disturbed) begin
            found = 1'b0;
            for (int f = next_flit; f * 17 < sent.size() && !found; f++) begin
              if (flit_matches(received, f)) begin
                found = 1'b1;
                $display("checker: in step again at flit %0d, %0d flits skipped, %0t", f, f - next_flit, $time);
                next_flit = f + 1;
                resyncs++;
                disturbed = 1'b0;
              end
            end
            if (!found) begin
              fail("flit delivered after the relock matches no sent flit");
            end
          end else begin
            // Accept a gap of one block for each uncorrectable pair 0, which holds delivery
            found = 1'b0;
            for (int f = next_flit + 1; f <= next_flit + FLITS * pair0_bad_answers && f * 17 < sent.size() && !found; f++) begin
              if (flit_matches(received, f)) begin
                found = 1'b1;
                $display("checker: %0d flits held after %0d uncorrectable pair 0 answers, %0t", f - next_flit, pair0_bad_answers, $time);
                held_flits += f - next_flit;
                held_events += pair0_bad_answers;
                pair0_bad_answers = 0;
                next_flit = f + 1;
              end
            end
            if (!found) begin
              fail($sformatf("delivered flit differs from flit %0d", next_flit));
              next_flit++;
            end
          end
        end
      end
    end
  end

  // Stimulus
  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_drained(input int limit);
    int waited;
    waited = 0;
    while ((h2f_busy || f2h_busy || channel_valid || channel_queue.size() > 0) && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (waited >= limit) begin
      fail("path did not drain");
    end
  endtask

  task automatic wait_locked(input int limit);
    int waited;
    waited = 0;
    while (!(locked && !hunting) && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (waited >= limit) begin
      fail("no lock");
    end
  endtask

  task automatic stop_link();
    host_active = 1'b0;
    idle_fill = 1'b1;
    wait_drained(4 * BLOCK_WORDS + 200);
    idle_fill = 1'b0;
  endtask

  task automatic check_all_delivered();
    if (next_flit != data_flits) begin
      fail($sformatf("%0d of %0d flits delivered in order", next_flit, data_flits));
    end
    if (held_flits != FLITS * held_events) begin
      fail($sformatf("%0d flits held for %0d uncorrectable pair 0 answers", held_flits, held_events));
    end
  endtask

  int seed;
  int blocks;
  int lock_cycles;

  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "basic";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    build_tables();
    $display("test %s, depth %0d, seed %0d", test_name, INTERLEAVE_DEPTH, seed);
    wait_cycles(5);
    rst_n = 1'b1;
    wait_cycles(3);

    case (test_name)
      "basic": begin
        host_active = 1'b1;
        wait_cycles(12 * BLOCK_WORDS);
        stop_link();
        check_all_delivered();
        if (lost_events != 0 || pair0_failed != 0 || garbage != 0) begin
          fail("unexpected alignment events");
        end
      end
      "errors": begin
        error_rate = 300;
        data_burst_at = BLOCK_WORDS + ($urandom % (4 * BLOCK_WORDS));
        host_active = 1'b1;
        wait_cycles(2 * BLOCK_WORDS);
        wait_cycles(10 * BLOCK_WORDS);
        stop_link();
        check_all_delivered();
        $display("injected %0d byte errors", injected);
        if (lost_events != 0 || injected == 0) begin
          fail("errors cost alignment or none were injected");
        end
      end
      "preamble_burst": begin
        preamble_len = 16'd32;
        burst_start = $urandom % 21;
        burst_left = 12;
        $display("preamble burst from word %0d", burst_start);
        host_active = 1'b1;
        wait_cycles(6 * BLOCK_WORDS);
        stop_link();
        check_all_delivered();
        if (lost_events != 0 || garbage != 0) begin
          fail("burst in the preamble cost alignment");
        end
      end
      "offset": begin
        channel_skip = 64 + ($urandom % (4 * BLOCK_WORDS));
        disturbed = 1'b1;
        $display("receiver starts %0d words into the link", channel_skip);
        host_active = 1'b1;
        wait_locked(BLOCK_WORDS * (BLOCK_WORDS + 10));
        lock_cycles = int'(cycle);
        wait_cycles(5 * BLOCK_WORDS);
        stop_link();
        if (disturbed || resyncs != 1 || garbage != 0) begin
          fail("hunt did not give an aligned stream");
        end
        check_all_delivered();
        $display("locked by hunt at cycle %0d", lock_cycles);
      end
      "false_find": begin
        channel_skip = 64 + ($urandom % (4 * BLOCK_WORDS));
        disturbed = 1'b1;
        false_finds_left = 1;
        $display("receiver starts %0d words into the link, one wrong phase answered correctable", channel_skip);
        host_active = 1'b1;
        wait_locked(BLOCK_WORDS * (BLOCK_WORDS + 20));
        lock_cycles = int'(cycle);
        wait_cycles(5 * BLOCK_WORDS);
        stop_link();
        if (false_finds != 1 || lost_events != 1) begin
          fail($sformatf("%0d false finds and %0d losses, one of each expected", false_finds, lost_events));
        end
        if (false_lock_cycles != 0) begin
          fail($sformatf("lock shown for %0d cycles after the false find", false_lock_cycles));
        end
        if (disturbed || resyncs != 1 || garbage != 0) begin
          fail("flits delivered from the false find, or no clean relock");
        end
        check_all_delivered();
        $display("locked by hunt at cycle %0d after the false find", lock_cycles);
      end
      "slip_drop", "slip_insert": begin
        host_active = 1'b1;
        wait_cycles(5 * BLOCK_WORDS);
        disturbed = 1'b1;
        if (test_name == "slip_drop") begin
          drop_at = block_words_seen + 100 + ($urandom % BLOCK_WORDS);
        end else begin
          insert_at = block_words_seen + 100 + ($urandom % BLOCK_WORDS);
        end
        for (int waited = 0; waited < 8 * BLOCK_WORDS && lost_events == 0; waited++) begin
          @(posedge clk);
        end
        wait_cycles(2);
        wait_locked(BLOCK_WORDS * (BLOCK_WORDS + 10));
        wait_cycles(5 * BLOCK_WORDS);
        stop_link();
        if (lost_events != 1 || disturbed) begin
          fail("slip not followed by one loss and a relock");
        end
        $display("%0d flits delivered out of step while the marker was missing", garbage);
        if (garbage > DECODER_DELAY / 17 + 2) begin
          fail("delivery not held after the first missing marker");
        end
        check_all_delivered();
      end
      "stop": begin
        host_active = 1'b1;
        wait_cycles(3 * BLOCK_WORDS + ($urandom % BLOCK_WORDS));
        stop_link();
        if (locked) begin
          fail("still locked with the link down");
        end
        wait_cycles(100);
        preamble_len = 16'd40;
        host_active = 1'b1;
        wait_cycles(4 * BLOCK_WORDS + ($urandom % BLOCK_WORDS));
        stop_link();
        check_all_delivered();
        if (tx_starts != 2 || lost_events != 0) begin
          fail("restart after the stop");
        end
      end
      "rx_gap": begin
        host_active = 1'b1;
        wait_cycles(4 * BLOCK_WORDS);
        disturbed = 1'b1;
        valid_gap_at = block_words_seen + 50 + ($urandom % BLOCK_WORDS);
        wait_cycles(2 * BLOCK_WORDS);
        wait_locked(BLOCK_WORDS * (BLOCK_WORDS + 10));
        wait_cycles(5 * BLOCK_WORDS);
        stop_link();
        if (disturbed || garbage != 0) begin
          fail("no clean relock after the receive gap");
        end
        check_all_delivered();
      end
      default: begin
        fail("unknown test");
      end
    endcase

    $display("blocks sent %0d, flits %0d, delivered %0d, in order %0d, pair 0 checks %0d (%0d uncorrectable)",
             tx_blocks_sent, data_flits, delivered, next_flit, pair0_checked, pair0_failed);
    if (errors == 0) begin
      $display("PASS %s", test_name);
    end else begin
      $display("FAIL %s with %0d errors", test_name, errors);
    end
    $finish;
  end

endmodule
