// Ingot-RTMR testbench probes

// Results shared between the probes and the testbench
package ingot_probe_pkg;
  real core_period_ns = 0.941176;

  // RX start margin, by the header sequence of each data flit
  bit rx_bound = 1'b0;
  int rx_level_peak = 0;
  int rx_flits = 0;
  int rx_underruns = 0;
  int rx_disagreements = 0;
  real rx_flit_margin_ns [int];

  // TX FIFO level, by the step tag of the fiber idle flit that opened the step
  localparam logic [7:0] STEP_ORIGIN = 8'h5E;
  bit tx_bound = 1'b0;
  int tx_step = -1;
  int tx_step_view_peak [int];
  int tx_step_true_peak [int];
  int tx_full_writes = 0;
endpackage

// RX crossing FIFO: how late each word of a started data flit could have been
// written and still been taken in its slot cycle. A word written at a pclk
// edge is taken at the fourth core edge after it at the earliest (two
// synchronizer edges, the visible pointer, the read), so the word needed at
// core edge T must be written before T - 3 core periods.
module ingot_rx_margin_probe #(
  parameter int DEPTH = 32,
  parameter int LEVEL_BITS = 6
) (
  input logic         pclk,
  input logic         clk,
  input logic [LEVEL_BITS-1:0] write_level,
  input logic         write_enable,
  input logic         write_full,
  input logic         write_flush,
  input logic         read_enable,
  input logic         read_flush,
  input logic         head_valid,
  input logic [128:0] head_word,
  input logic         start_data,
  input logic         slot_busy,
  input logic         slot_data,
  input logic [3:0]   slot_word
);
  import ingot_probe_pkg::*;

  // Words are numbered in write order from the last flush on each side
  realtime write_time [DEPTH];
  int write_number [DEPTH];
  int written = 0;
  int read = 0;

  bit flit_open = 1'b0;
  bit flit_short = 1'b0;
  int flit_first = 0;
  int flit_sequence = 0;
  real flit_worst = 1.0e9;
  int late_number = -1;
  realtime late_deadline = 0.0;
  int late_sequence = 0;

  initial begin
    rx_bound = 1'b1;
    for (int entry = 0; entry < DEPTH; entry++) write_number[entry] = -1;
  end

  function automatic void close_flit(input int number, input real worst);
    rx_flits++;
    if (!rx_flit_margin_ns.exists(number) || worst < rx_flit_margin_ns[number]) rx_flit_margin_ns[number] = worst;
  endfunction

  // Write side
  always @(posedge pclk) begin
    if (int'(write_level) > rx_level_peak) rx_level_peak = int'(write_level);
    if (write_flush) begin
      written = 0;
      late_number = -1;
      for (int entry = 0; entry < DEPTH; entry++) write_number[entry] = -1;
    end else if (write_enable && !write_full) begin
      write_time[written % DEPTH] = $realtime;
      write_number[written % DEPTH] = written;
      // A late word closes its flit with a negative margin
      if (written == late_number) begin
        close_flit(late_sequence, late_deadline - $realtime);
        late_number = -1;
      end
      written++;
    end
  end

  // Read side, on the gated core clock of the adapter
  always @(posedge clk) begin
    int number;
    real margin;
    realtime deadline;
    deadline = $realtime - 3.0 * core_period_ns;
    if (read_flush) begin
      read = 0;
      flit_open = 1'b0;
    end else begin
      if (start_data) begin
        flit_open = 1'b1;
        flit_short = 1'b0;
        flit_first = read;
        flit_sequence = int'(head_word[47:16]);
        flit_worst = 1.0e9;
      end

      if (flit_open && !flit_short && (start_data || (slot_busy && slot_data))) begin
        number = flit_first + (start_data ? 0 : int'(slot_word));
        if (write_number[number % DEPTH] == number) begin
          margin = deadline - write_time[number % DEPTH];
          if (margin < flit_worst) flit_worst = margin;
        end else begin
          margin = -1.0;
        end
        if (head_valid && (start_data || !head_word[128])) begin
          if (margin <= 0.0) rx_disagreements++;
        end else begin
          // Under-run: the word is not visible, written or not
          flit_short = 1'b1;
          rx_underruns++;
          if (margin > 0.0) rx_disagreements++;
          if (write_number[number % DEPTH] == number) begin
            close_flit(flit_sequence, margin);
          end else begin
            late_number = number;
            late_deadline = deadline;
            late_sequence = flit_sequence;
          end
        end
      end
      if (flit_open && !start_data && slot_busy && slot_data && slot_word == 4'd15) begin
        if (!flit_short) close_flit(flit_sequence, flit_worst);
        flit_open = 1'b0;
      end

      if (read_enable && head_valid) read++;
    end
  end
endmodule

// TX crossing FIFO: the writer's view of the level and the true level, each
// kept as a peak per step. A step opens when a tagged idle flit from the
// fiber reaches the adapter.
module ingot_tx_level_probe (
  input logic         clk,
  input logic         clk_on,
  input logic         pclk,
  input logic         input_valid,
  input logic         input_first,
  input logic [127:0] input_data,
  input logic         write_enable,
  input logic         write_full,
  input logic         write_flush,
  input logic [6:0]   write_level,
  input logic         read_enable,
  input logic         read_flush,
  input logic         head_valid
);
  import ingot_probe_pkg::*;

  int written = 0;
  int read = 0;

  initial tx_bound = 1'b1;

  function automatic void note_true_level();
    if (tx_step >= 0 && (!tx_step_true_peak.exists(tx_step) || written - read > tx_step_true_peak[tx_step])) begin
      tx_step_true_peak[tx_step] = written - read;
    end
  endfunction

  // Tagged idle flits open steps; count writes
  always @(posedge clk) begin
    if (input_valid && input_first && input_data[15:0] == 16'h0000 && input_data[55:48] == STEP_ORIGIN) begin
      tx_step = int'(input_data[47:16]);
    end
    if (write_flush) begin
      written = 0;
      read = 0;
    end else if (write_enable) begin
      if (write_full) tx_full_writes++;
      else written++;
      note_true_level();
    end
  end

  always @(posedge pclk) begin
    if (read_flush) begin
      written = 0;
      read = 0;
    end else if (read_enable && head_valid) begin
      read++;
    end
  end

  // The writer's view, registered on the always-on clock
  always @(posedge clk_on) begin
    if (tx_step >= 0 && (!tx_step_view_peak.exists(tx_step) || int'(write_level) > tx_step_view_peak[tx_step])) begin
      tx_step_view_peak[tx_step] = int'(write_level);
    end
  end
endmodule

// Flat netlists have no adapter modules, so these binds fall away there
bind ingot_rx_adapter ingot_rx_margin_probe #(.DEPTH(DEPTH), .LEVEL_BITS(POINTER_BITS)) u_margin_probe (
  .pclk         (pclk),
  .clk          (clk),
  .write_level  (write_level),
  .write_enable (write_enable),
  .write_full   (write_full),
  .write_flush  (write_flush),
  .read_enable  (read_enable),
  .read_flush   (read_flush),
  .head_valid   (head_valid),
  .head_word    (head_word),
  .start_data   (start_data),
  .slot_busy    (slot_busy),
  .slot_data    (slot_data),
  .slot_word    (slot_word)
);

bind ingot_tx_adapter ingot_tx_level_probe u_level_probe (
  .clk          (clk),
  .clk_on       (clk_on),
  .pclk         (pclk),
  .input_valid  (input_valid),
  .input_first  (input_first),
  .input_data   (input_data),
  .write_enable (write_enable),
  .write_full   (write_full),
  .write_flush  (write_flush),
  .write_level  (write_level),
  .read_enable  (read_enable),
  .read_flush   (read_flush),
  .head_valid   (head_valid)
);
