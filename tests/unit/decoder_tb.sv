// Decoder unit testbench

`timescale 1ns / 1ps

module decoder_tb;

  typedef logic [7:0] codeword_t [136];

  typedef struct {
    logic [127:0] words [17];
    logic [127:0] expected [16];
    logic [127:0] free_mask [16];
    logic         pair0;
    logic         deliver;
    logic         bypass;
    int           corrected;
    int           uncorrectable;
    int           gap;
    int           length;
  } flit_t;

  // Clocks and the decoder gate
  logic         clk_dein = 1'b0;
  logic         clk_dec = 1'b0;
  logic         rst_n = 1'b0;
  logic         gate_enable = 1'b1;
  logic         bypass = 1'b0;
  logic [127:0] dei_data = '0;
  logic         dei_valid = 1'b0;
  logic         dei_first = 1'b0;
  logic         dei_last = 1'b0;
  logic         dei_pair0 = 1'b0;
  logic         dei_deliver = 1'b0;

  logic [127:0] dec_data;
  logic         dec_valid;
  logic         dec_first;
  logic         dec_deliver;
  logic         pair0_result_valid;
  logic         pair0_uncorrectable;
  logic [3:0]   count_corrected;
  logic         count_valid;
  logic [1:0]   count_uncorrectable;
  logic [5:0]   latency_sample;
  logic         latency_valid;
  logic [3:0]   dec_wake;
  logic         dec_busy;
  logic         dec_pipe_busy;

  ingot_rs_decoder dut (
    .clk_dein            (clk_dein),
    .clk_dec             (clk_dec),
    .rst_n               (rst_n),
    .bypass              (bypass),
    .dei_data            (dei_data),
    .dei_valid           (dei_valid),
    .dei_first           (dei_first),
    .dei_last            (dei_last),
    .dei_pair0           (dei_pair0),
    .dei_deliver         (dei_deliver),
    .dec_data            (dec_data),
    .dec_valid           (dec_valid),
    .dec_first           (dec_first),
    .dec_deliver         (dec_deliver),
    .pair0_result_valid  (pair0_result_valid),
    .pair0_uncorrectable (pair0_uncorrectable),
    .count_corrected     (count_corrected),
    .count_valid         (count_valid),
    .count_uncorrectable (count_uncorrectable),
    .latency_sample      (latency_sample),
    .latency_valid       (latency_valid),
    .dec_wake            (dec_wake),
    .dec_busy            (dec_busy),
    .dec_pipe_busy       (dec_pipe_busy)
  );

  // Drive both clocks from one process so the gated edge is never late.
  // The gate passes a rising edge when the enable flop was set before it, as an ICG does.
  longint unsigned cycle = 0;
  longint unsigned gated_edges = 0;

  always begin
    #0.5;
    clk_dein = 1'b0;
    clk_dec = 1'b0;
    #0.5;
    clk_dein = 1'b1;
    clk_dec = gate_enable;
  end

  always @(posedge clk_dein) begin
    gate_enable <= (|dec_wake) | dec_busy | ~rst_n;
    cycle <= cycle + 1;
  end

  always @(posedge clk_dec) begin
    gated_edges <= gated_edges + 1;
  end

  // Field tables
  logic [7:0] exp_table [512];
  int         log_table [256];
  logic [7:0] generator [9];

  function automatic logic [7:0] mul(input logic [7:0] a, input logic [7:0] b);
    if (a == 8'h00 || b == 8'h00) begin
      return 8'h00;
    end
    return exp_table[log_table[a] + log_table[b]];
  endfunction

  function automatic logic [7:0] power(input int exponent);
    int e;
    e = exponent % 255;
    if (e < 0) begin
      e = e + 255;
    end
    return exp_table[e];
  endfunction

  function automatic logic [7:0] inverse(input logic [7:0] a);
    return exp_table[(255 - log_table[a]) % 255];
  endfunction

  task automatic build_field();
    logic [8:0] x;
    x = 9'h001;
    for (int i = 0; i < 255; i++) begin
      exp_table[i] = x[7:0];
      exp_table[i + 255] = x[7:0];
      log_table[x[7:0]] = i;
      x = {x[7:0], 1'b0};
      if (x[8]) begin
        x = x ^ 9'h11D;
      end
    end
    exp_table[510] = exp_table[0];
    exp_table[511] = exp_table[1];
    log_table[0] = 0;
    // Generator, highest degree first
    generator[0] = 8'h01;
    for (int k = 1; k < 9; k++) begin
      generator[k] = 8'h00;
    end
    for (int i = 0; i < 8; i++) begin
      for (int k = i + 1; k >= 1; k--) begin
        generator[k] = generator[k] ^ mul(generator[k - 1], power(i));
      end
    end
  endtask

  // Systematic encoder by long division
  function automatic codeword_t encode(input codeword_t message);
    codeword_t remainder;
    remainder = message;
    for (int p = 128; p < 136; p++) begin
      remainder[p] = 8'h00;
    end
    for (int i = 0; i < 128; i++) begin
      logic [7:0] lead;
      lead = remainder[i];
      if (lead != 8'h00) begin
        for (int k = 1; k < 9; k++) begin
          remainder[i + k] = remainder[i + k] ^ mul(generator[k], lead);
        end
      end
    end
    for (int i = 0; i < 128; i++) begin
      remainder[i] = message[i];
    end
    return remainder;
  endfunction

  // Reference decoder: Berlekamp-Massey with inversion, Chien, Forney
  task automatic reference_decode(input codeword_t received, output codeword_t decoded, output logic [135:0] free, output int corrected, output int uncorrectable);
    logic [7:0] syndrome [8];
    logic [7:0] locator [9];
    logic [7:0] previous [9];
    logic [7:0] saved [9];
    logic [7:0] evaluator [8];
    logic [7:0] scale;
    logic [135:0] roots;
    int length;
    int shift;
    int root_count;
    decoded = received;
    free = '0;
    corrected = 0;
    uncorrectable = 0;
    for (int i = 0; i < 8; i++) begin
      syndrome[i] = 8'h00;
      for (int p = 0; p < 136; p++) begin
        syndrome[i] = mul(syndrome[i], power(i)) ^ received[p];
      end
    end
    for (int i = 0; i < 9; i++) begin
      locator[i] = (i == 0) ? 8'h01 : 8'h00;
      previous[i] = locator[i];
    end
    length = 0;
    shift = 1;
    scale = 8'h01;
    for (int n = 0; n < 8; n++) begin
      logic [7:0] discrepancy;
      logic [7:0] factor;
      discrepancy = syndrome[n];
      for (int i = 1; i <= length; i++) begin
        discrepancy = discrepancy ^ mul(locator[i], syndrome[n - i]);
      end
      if (discrepancy == 8'h00) begin
        shift++;
      end else begin
        factor = mul(discrepancy, inverse(scale));
        saved = locator;
        for (int i = 0; i + shift < 9; i++) begin
          locator[i + shift] = locator[i + shift] ^ mul(factor, previous[i]);
        end
        if (2 * length <= n) begin
          length = n + 1 - length;
          previous = saved;
          scale = discrepancy;
          shift = 1;
        end else begin
          shift++;
        end
      end
    end
    if (length == 0) begin
      return;
    end
    if (length > 4) begin
      uncorrectable = 1;
      return;
    end
    roots = '0;
    root_count = 0;
    for (int p = 0; p < 136; p++) begin
      logic [7:0] value;
      value = 8'h00;
      for (int j = 0; j < 9; j++) begin
        value = value ^ mul(locator[j], power((p - 135) * j));
      end
      if (value == 8'h00) begin
        roots[p] = 1'b1;
        root_count++;
      end
    end
    if (root_count != length) begin
      uncorrectable = 1;
      free = roots;
      return;
    end
    for (int i = 0; i < 8; i++) begin
      evaluator[i] = 8'h00;
      for (int j = 0; j <= i; j++) begin
        evaluator[i] = evaluator[i] ^ mul(syndrome[j], locator[i - j]);
      end
    end
    for (int p = 0; p < 136; p++) begin
      if (roots[p]) begin
        logic [7:0] numerator;
        logic [7:0] denominator;
        numerator = 8'h00;
        denominator = 8'h00;
        for (int i = 0; i < 8; i++) begin
          numerator = numerator ^ mul(evaluator[i], power((p - 135) * i));
        end
        for (int j = 1; j < 9; j += 2) begin
          denominator = denominator ^ mul(locator[j], power((p - 135) * (j - 1)));
        end
        decoded[p] = decoded[p] ^ mul(power(135 - p), mul(numerator, inverse(denominator)));
      end
    end
    corrected = length;
  endtask

  // Error patterns
  task automatic add_random_errors(inout codeword_t word, input int count);
    logic [135:0] used;
    used = '0;
    for (int e = 0; e < count; e++) begin
      int p;
      do begin
        p = $urandom_range(135, 0);
      end while (used[p]);
      used[p] = 1'b1;
      word[p] = word[p] ^ 8'($urandom_range(255, 1));
    end
  endtask

  task automatic add_burst(inout codeword_t word, input int start, input int count);
    for (int p = start; p < start + count && p < 136; p++) begin
      word[p] = word[p] ^ 8'($urandom_range(255, 1));
    end
  endtask

  // Build one flit from two received codewords
  flit_t pending [$];
  flit_t expected_flits [$];
  flit_t expected_counts [$];
  int    errors = 0;
  int    checked_words = 0;
  int    checked_pairs = 0;
  int    latency_max = 0;
  int    latency_samples = 0;
  int    uncorrectable_seen = 0;
  int    corrected_seen = 0;

  task automatic queue_flit(input codeword_t sent_a, input codeword_t sent_b, input codeword_t received_a, input codeword_t received_b, input logic flit_bypass, input int gap);
    flit_t flit;
    codeword_t decoded_a;
    codeword_t decoded_b;
    logic [135:0] free_a;
    logic [135:0] free_b;
    int corrected_a;
    int corrected_b;
    int unc_a;
    int unc_b;
    reference_decode(received_a, decoded_a, free_a, corrected_a, unc_a);
    reference_decode(received_b, decoded_b, free_b, corrected_b, unc_b);
    if (unc_a == 0 && corrected_a <= 4 && decoded_a != sent_a && received_a != sent_a) begin
      $display("INFO miscorrection of codeword A accepted from the reference");
    end
    flit.pair0 = 1'($urandom_range(1, 0));
    flit.deliver = 1'($urandom_range(3, 0) != 0);
    flit.bypass = flit_bypass;
    flit.corrected = corrected_a + corrected_b;
    flit.uncorrectable = unc_a + unc_b;
    flit.gap = gap;
    flit.length = 17;
    for (int k = 0; k < 17; k++) begin
      for (int i = 0; i < 8; i++) begin
        flit.words[k][16*i +: 8] = received_a[8*k + i];
        flit.words[k][16*i+8 +: 8] = received_b[8*k + i];
        if (k < 16) begin
          flit.expected[k][16*i +: 8] = flit_bypass ? received_a[8*k + i] : decoded_a[8*k + i];
          flit.expected[k][16*i+8 +: 8] = flit_bypass ? received_b[8*k + i] : decoded_b[8*k + i];
          flit.free_mask[k][16*i +: 8] = (free_a[8*k + i] && !flit_bypass) ? 8'hFF : 8'h00;
          flit.free_mask[k][16*i+8 +: 8] = (free_b[8*k + i] && !flit_bypass) ? 8'hFF : 8'h00;
        end
      end
    end
    pending.push_back(flit);
  endtask

  task automatic random_message(output codeword_t message);
    for (int p = 0; p < 136; p++) begin
      message[p] = (p < 128) ? 8'($urandom_range(255, 0)) : 8'h00;
    end
  endtask

  // Queue a pair with the given error counts per codeword
  task automatic queue_random(input int errors_a, input int errors_b, input logic flit_bypass, input int gap);
    codeword_t message;
    codeword_t sent_a;
    codeword_t sent_b;
    codeword_t received_a;
    codeword_t received_b;
    random_message(message);
    sent_a = encode(message);
    random_message(message);
    sent_b = encode(message);
    received_a = sent_a;
    received_b = sent_b;
    add_random_errors(received_a, errors_a);
    add_random_errors(received_b, errors_b);
    queue_flit(sent_a, sent_b, received_a, received_b, flit_bypass, gap);
  endtask

  // Queue a flit cut after its first words, which passes uncorrected with no pair result
  task automatic queue_cut(input int length);
    codeword_t message;
    codeword_t received_a;
    codeword_t received_b;
    random_message(message);
    received_a = encode(message);
    random_message(message);
    received_b = encode(message);
    add_random_errors(received_a, 2);
    add_random_errors(received_b, 1);
    queue_flit(received_a, received_b, received_a, received_b, 1'b1, 0);
    pending[pending.size() - 1].length = length;
    pending[pending.size() - 1].bypass = 1'b0;
    pending[pending.size() - 1].corrected = 0;
    pending[pending.size() - 1].uncorrectable = 0;
  endtask

  // Driver, stopped early by a reset in mid-traffic
  logic abort = 1'b0;

  task automatic drive_all();
    while (pending.size() > 0 && !abort) begin
      flit_t flit;
      flit = pending.pop_front();
      expected_flits.push_back(flit);
      if (flit.length == 17) expected_counts.push_back(flit);
      for (int k = 0; k < flit.length && !abort; k++) begin
        @(negedge clk_dein);
        dei_valid = 1'b1;
        dei_first = (k == 0);
        dei_last = (k == 16);
        dei_data = flit.words[k];
        dei_pair0 = flit.pair0;
        dei_deliver = flit.deliver;
        // Change bypass after word 0 to check that it is sampled there
        bypass = (k == 0) ? flit.bypass : 1'($urandom_range(1, 0));
      end
      for (int g = 0; g < flit.gap; g++) begin
        @(negedge clk_dein);
        dei_valid = 1'b0;
        dei_first = 1'b0;
        dei_last = 1'b0;
        dei_data = {4{$urandom()}};
      end
    end
    @(negedge clk_dein);
    dei_valid = 1'b0;
    dei_first = 1'b0;
    dei_last = 1'b0;
  endtask

  task automatic drain();
    int idle;
    idle = 0;
    while (idle < 60) begin
      @(negedge clk_dein);
      idle = (expected_flits.size() == 0 && expected_counts.size() == 0) ? idle + 1 : 0;
      if (cycle > 64'd10000000) begin
        $error("drain timed out");
        $finish;
      end
    end
  endtask

  // Output monitor
  flit_t current;
  int    word_index = 16;

  always @(negedge clk_dein) begin
    if (rst_n && dec_valid) begin
      if (dec_first) begin
        if (word_index != 16 && word_index != current.length) begin
          $error("word 0 after only %0d words", word_index);
          errors++;
        end
        if (expected_flits.size() == 0) begin
          $error("unexpected flit at cycle %0d", cycle);
          errors++;
        end else begin
          current = expected_flits.pop_front();
        end
        word_index = 0;
      end
      if (word_index < 16) begin
        logic [127:0] difference;
        difference = (dec_data ^ current.expected[word_index]) & ~current.free_mask[word_index];
        if (difference != '0) begin
          $error("flit word %0d mismatch at cycle %0d: got %h expected %h", word_index, cycle, dec_data, current.expected[word_index]);
          errors++;
        end
        if (dec_deliver != current.deliver) begin
          $error("deliver flag mismatch at word %0d", word_index);
          errors++;
        end
        checked_words++;
        word_index++;
      end else begin
        $error("more than 16 words in a flit at cycle %0d", cycle);
        errors++;
      end
    end
    if (rst_n && count_valid) begin
      flit_t pair;
      if (expected_counts.size() == 0) begin
        $error("unexpected pair counts at cycle %0d", cycle);
        errors++;
      end else begin
        pair = expected_counts.pop_front();
        if (int'(count_corrected) != pair.corrected || int'(count_uncorrectable) != pair.uncorrectable) begin
          $error("pair counts %0d/%0d, expected %0d/%0d at cycle %0d", count_corrected, count_uncorrectable, pair.corrected, pair.uncorrectable, cycle);
          errors++;
        end
        if (pair0_result_valid != pair.pair0) begin
          $error("pair 0 result valid %0d, expected %0d", pair0_result_valid, pair.pair0);
          errors++;
        end
        if (pair0_result_valid && (pair0_uncorrectable != (pair.uncorrectable != 0))) begin
          $error("pair 0 uncorrectable %0d, expected %0d", pair0_uncorrectable, pair.uncorrectable != 0);
          errors++;
        end
        corrected_seen += int'(count_corrected);
        uncorrectable_seen += int'(count_uncorrectable);
        checked_pairs++;
      end
    end
    if (rst_n && pair0_result_valid && !count_valid) begin
      $error("pair 0 result without pair counts");
      errors++;
    end
    if (rst_n && latency_valid) begin
      if (latency_sample != 6'd15) begin
        $error("latency %0d cycles, expected 15", latency_sample);
        errors++;
      end
      if (!(dec_valid && dec_first)) begin
        $error("latency sample not with word 0");
        errors++;
      end
      latency_max = (int'(latency_sample) > latency_max) ? int'(latency_sample) : latency_max;
      latency_samples++;
    end
  end

  // Scenarios
  initial begin
    codeword_t message;
    codeword_t sent_a;
    codeword_t sent_b;
    codeword_t received_a;
    codeword_t received_b;
    longint unsigned edges_before;
    int seed;

    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    build_field();
    $display("decoder_tb: seed %0d", seed);

    repeat (8) @(negedge clk_dein);
    rst_n = 1'b1;
    repeat (8) @(negedge clk_dein);

    // Clean run keeps the decoder gate closed
    $display("decoder_tb: clean run");
    edges_before = gated_edges;
    for (int n = 0; n < 20; n++) begin
      queue_random(0, 0, 1'b0, 0);
    end
    drive_all();
    drain();
    if (gated_edges - edges_before > 64'd2) begin
      $error("decoder gate ran %0d edges during a clean run", gated_edges - edges_before);
      errors++;
    end

    // Errored pair, then clean pairs back to back
    $display("decoder_tb: errored pair followed by clean pairs");
    queue_random(4, 3, 1'b0, 0);
    for (int n = 0; n < 6; n++) begin
      queue_random(0, 0, 1'b0, 0);
    end
    queue_random(1, 0, 1'b0, 0);
    queue_random(0, 0, 1'b0, 3);
    queue_random(0, 2, 1'b0, 0);
    drive_all();
    drain();

    // Long clean run, then an errored pair
    $display("decoder_tb: clean run, then an errored pair");
    for (int n = 0; n < 40; n++) begin
      queue_random(0, 0, 1'b0, 0);
    end
    queue_random(2, 2, 1'b0, 0);
    queue_random(0, 0, 1'b0, 0);
    drive_all();
    drain();

    // First and last positions
    $display("decoder_tb: errors in positions 0 and 135");
    for (int n = 0; n < 8; n++) begin
      random_message(message);
      sent_a = encode(message);
      random_message(message);
      sent_b = encode(message);
      received_a = sent_a;
      received_b = sent_b;
      if (n[0] == 1'b0) begin
        received_a[0] = received_a[0] ^ 8'($urandom_range(255, 1));
        received_b[135] = received_b[135] ^ 8'($urandom_range(255, 1));
      end else begin
        received_a[135] = received_a[135] ^ 8'($urandom_range(255, 1));
        received_b[0] = received_b[0] ^ 8'($urandom_range(255, 1));
      end
      if (n >= 4) begin
        received_a[135 - n] = received_a[135 - n] ^ 8'($urandom_range(255, 1));
        received_b[n] = received_b[n] ^ 8'($urandom_range(255, 1));
        received_a[67] = received_a[67] ^ 8'h01;
        received_b[128] = received_b[128] ^ 8'h80;
      end
      queue_flit(sent_a, sent_b, received_a, received_b, 1'b0, n % 2);
    end
    drive_all();
    drain();

    // Bursts within a word and across word boundaries
    $display("decoder_tb: bursts");
    for (int n = 0; n < 40; n++) begin
      int start_a;
      int start_b;
      random_message(message);
      sent_a = encode(message);
      random_message(message);
      sent_b = encode(message);
      received_a = sent_a;
      received_b = sent_b;
      start_a = (n < 17) ? 8 * n + 4 * (n % 2) : $urandom_range(132, 0);
      start_b = (n < 17) ? 8 * n + 4 * (n % 2) : $urandom_range(132, 0);
      add_burst(received_a, start_a, 1 + (n % 4));
      add_burst(received_b, start_b, 4 - (n % 4));
      queue_flit(sent_a, sent_b, received_a, received_b, 1'b0, 0);
    end
    drive_all();
    drain();

    // Uncorrectable codewords, mixed with correctable and clean ones
    $display("decoder_tb: uncorrectable codewords");
    for (int n = 0; n < 120; n++) begin
      int kind;
      kind = $urandom_range(3, 0);
      case (kind)
        0: queue_random($urandom_range(8, 5), $urandom_range(4, 0), 1'b0, $urandom_range(2, 0));
        1: queue_random($urandom_range(4, 0), $urandom_range(8, 5), 1'b0, 0);
        2: queue_random($urandom_range(8, 5), $urandom_range(8, 5), 1'b0, 0);
        default: queue_random(0, 0, 1'b0, 0);
      endcase
    end
    drive_all();
    drain();

    // All eight parity symbols hit, as a marker left on would do
    $display("decoder_tb: parity word errors");
    for (int n = 0; n < 6; n++) begin
      random_message(message);
      sent_a = encode(message);
      random_message(message);
      sent_b = encode(message);
      received_a = sent_a;
      received_b = sent_b;
      for (int p = 128; p < 136; p++) begin
        received_a[p] = received_a[p] ^ 8'($urandom_range(255, 1));
        received_b[p] = received_b[p] ^ 8'($urandom_range(255, 1));
      end
      queue_flit(sent_a, sent_b, received_a, received_b, 1'b0, 0);
    end
    drive_all();
    drain();

    // Bypass per pair
    $display("decoder_tb: bypass");
    for (int n = 0; n < 30; n++) begin
      queue_random($urandom_range(6, 0), $urandom_range(6, 0), 1'($urandom_range(1, 0)), $urandom_range(1, 0));
    end
    drive_all();
    drain();

    // Reset in mid-traffic, then an errored pair and clean pairs
    $display("decoder_tb: reset in mid-traffic");
    for (int n = 0; n < 12; n++) begin
      queue_random($urandom_range(4, 1), $urandom_range(4, 0), 1'b0, 0);
    end
    fork
      drive_all();
    join_none
    repeat (100 + $urandom_range(16, 0)) @(negedge clk_dein);
    abort = 1'b1;
    rst_n = 1'b0;
    @(negedge clk_dein);
    dei_valid = 1'b0;
    dei_first = 1'b0;
    dei_last = 1'b0;
    repeat (4) @(negedge clk_dein);
    pending.delete();
    expected_flits.delete();
    expected_counts.delete();
    word_index = 16;
    abort = 1'b0;
    rst_n = 1'b1;
    queue_random(3, 4, 1'b0, 0);
    for (int n = 0; n < 4; n++) begin
      queue_random(0, 0, 1'b0, 0);
    end
    drive_all();
    drain();

    // A flit cut short and a pair right behind it. The pair's own tag keeps the
    // cut flit's word 0 from stopping the pair's latency count.
    $display("decoder_tb: cut flits");
    for (int n = 1; n <= 13; n++) begin
      queue_cut(n);
      queue_random($urandom_range(4, 1), $urandom_range(4, 0), 1'b0, 0);
    end
    queue_random(0, 0, 1'b0, 0);
    drive_all();
    drain();

    // Random traffic with gaps
    $display("decoder_tb: random traffic");
    for (int n = 0; n < 400; n++) begin
      queue_random($urandom_range(4, 0) * $urandom_range(1, 0), $urandom_range(4, 0) * $urandom_range(1, 0), 1'b0, ($urandom_range(7, 0) == 0) ? $urandom_range(20, 1) : 0);
    end
    drive_all();
    drain();

    $display("decoder_tb: %0d words and %0d pairs checked, %0d symbols corrected, %0d codewords uncorrectable", checked_words, checked_pairs, corrected_seen, uncorrectable_seen);
    $display("decoder_tb: decoder gate ran %0d of %0d cycles", gated_edges, cycle);
    if (latency_samples == 0) begin
      $error("no latency sample seen");
      errors++;
    end
    $display("FIGURE decoder_latency_cycles %0d", latency_max);
    if (errors == 0) begin
      $display("decoder_tb: PASS");
    end else begin
      $error("decoder_tb: FAIL with %0d errors", errors);
    end
    $finish;
  end

endmodule
