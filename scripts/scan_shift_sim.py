#!/usr/bin/env python3
# Scan shift simulation

import argparse
import pathlib
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
from netlist_sim import fail, map_to_rvt, model_files, pin_net, run_simulator, say, set_pin, verilog_name

TAG = "scan_shift_sim"
CHAINS = 16
EXTRA_CYCLES = 200


def read_chains(path):
    chains = {}
    for line in pathlib.Path(path).read_text().splitlines():
        if not line.strip() or line.startswith("#"):
            continue
        index, domain, length, parity = line.split()[:4]
        chains[int(index)] = (domain, int(length), int(parity))
    missing = [index for index in range(CHAINS) if index not in chains]
    if missing:
        fail(TAG, f"chain list {path} has no chain {missing}")
    return chains


def read_positions(path):
    positions = {}
    for line in pathlib.Path(path).read_text().splitlines():
        if line.startswith("#"):
            continue
        chain, position, name = line.split(maxsplit=2)
        positions[(int(chain), int(position))] = name
    return positions


def break_chain(text, case_path, flops_path):
    # A case line names a chain and a flop that takes its scan input from two positions back
    positions = read_positions(flops_path)
    for line in pathlib.Path(case_path).read_text().splitlines():
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] != "skip" or len(words) != 3:
            fail(TAG, f"unparsed case line: {line}")
        chain, position = int(words[1]), int(words[2])
        if position < 2 or (chain, position) not in positions:
            fail(TAG, f"case names no flop at chain {chain} position {position}")
        target = verilog_name(positions[(chain, position)])
        source = verilog_name(positions[(chain, position - 2)])
        source_net = pin_net(text, source, "QN")
        if source_net is None:
            fail(TAG, f"no QN net on {source.strip()}")
        text = set_pin(text, target, "SI", source_net)
        if text is None:
            fail(TAG, f"cannot rewire SI of {target.strip()}")
        say(TAG, f"broken: chain {chain} position {position} now shifts from position {position - 2}")
    return text


def testbench(chains, cycles):
    lengths = ", ".join(str(chains[index][1]) for index in range(CHAINS))
    parities = "".join(str(chains[index][2]) for index in reversed(range(CHAINS)))
    return f"""`timescale 1ns/1ps
module scan_shift_tb;
  localparam int CHAINS = {CHAINS};
  localparam int CYCLES = {cycles};
  localparam int LENGTH [CHAINS] = '{{{lengths}}};
  localparam logic [CHAINS-1:0] PARITY = {CHAINS}'b{parities};

  logic scan_clk = 0;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;
  logic [CHAINS-1:0] sent [CYCLES];
  int checked [CHAINS];
  int mismatches [CHAINS];
  int unknown [CHAINS];
  logic [31:0] lfsr [CHAINS];

  ingot_rtmr dut (
    .core_clk(1'b0), .pclk(1'b0), .ring_clk(1'b0), .scan_clk(scan_clk),
    .core_rst_n(1'b0), .pclk_rst_n(1'b0), .ring_rst_n(1'b0),
    .scan_mode(1'b1), .scan_en(1'b1), .scan_in(scan_in), .scan_out(scan_out),
    .pipe_rx_data('0), .pipe_rx_valid(1'b0), .pipe_rx_start_block(1'b0), .pipe_rx_sync_header('0),
    .pipe_rx_elec_idle(1'b1), .pipe_tx_data(), .pipe_tx_valid(), .pipe_tx_start_block(),
    .pipe_tx_sync_header(), .pipe_tx_elec_idle(),
    .fiber_rx_data('0), .fiber_rx_valid(1'b0), .fiber_tx_data(), .fiber_tx_valid(),
    .ring_in_data('0), .ring_in_valid(1'b0), .ring_out_data(), .ring_out_valid(), .ring_node_id('0)
  );

  always #5 scan_clk = ~scan_clk;

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      lfsr[chain] = 32'h1234_5678 ^ (chain * 32'h9e37_79b9);
      checked[chain] = 0;
      mismatches[chain] = 0;
      unknown[chain] = 0;
    end

    // Compare, then drive the next bit, at each falling edge
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge scan_clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= LENGTH[chain]) begin
          checked[chain]++;
          if ($isunknown(scan_out[chain])) begin
            unknown[chain]++;
          end else if (scan_out[chain] !== (sent[cycle - LENGTH[chain]][chain] ^ PARITY[chain])) begin
            if (mismatches[chain] < 3)
              $display("{TAG}: chain %0d mismatch at cycle %0d: got %b", chain, cycle, scan_out[chain]);
            mismatches[chain]++;
          end
        end
        lfsr[chain] = {{lfsr[chain][30:0], lfsr[chain][31] ^ lfsr[chain][21] ^ lfsr[chain][1] ^ lfsr[chain][0]}};
        sent[cycle][chain] = lfsr[chain][0];
      end
      scan_in = sent[cycle];
      if (cycle % 250 == 0)
        $display("{TAG}: cycle %0d of %0d", cycle, CYCLES);
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      if (checked[chain] == 0 || mismatches[chain] != 0 || unknown[chain] != 0)
        $display("{TAG}: chain %0d FAIL length %0d parity %0d, %0d bits checked, %0d wrong, %0d unknown",
                 chain, LENGTH[chain], PARITY[chain], checked[chain], mismatches[chain], unknown[chain]);
      else
        $display("{TAG}: chain %0d PASS length %0d parity %0d, %0d bits checked",
                 chain, LENGTH[chain], PARITY[chain], checked[chain]);
    end
    $display("{TAG}: done");
    $finish;
  end
endmodule
"""


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--flops", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--cells", required=True)
    parser.add_argument("--macros", required=True)
    parser.add_argument("--simulator", required=True)
    parser.add_argument("--case")
    arguments = parser.parse_args()

    out = pathlib.Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    chains = read_chains(arguments.chains)
    cycles = max(length for _, length, _ in chains.values()) + EXTRA_CYCLES
    for index in range(CHAINS):
        domain, length, parity = chains[index]
        say(TAG, f"chain {index} on {domain}: {length} flops, {'inverting' if parity else 'not inverting'}")

    # Copy the netlist with RVT cells, broken if a case is given
    text = pathlib.Path(arguments.netlist).read_text()
    text = map_to_rvt(text, arguments.cells, TAG)
    if arguments.case:
        text = break_chain(text, arguments.case, arguments.flops)
    netlist = out / "netlist.v"
    netlist.write_text("`timescale 1ns/1ps\n" + text)
    bench = out / "scan_shift_tb.sv"
    bench.write_text(testbench(chains, cycles))

    # Shift and check every chain
    files = model_files(arguments.cells, arguments.macros) + [str(netlist), str(bench)]
    status, lines = run_simulator(arguments.simulator, files, "scan_shift_tb", out / "sim.log", TAG)
    results = [line for line in lines if line.startswith(f"{TAG}: chain ") and (" PASS " in line or " FAIL " in line)]
    passed = sum(" PASS " in line for line in results)
    if status != 0:
        fail(TAG, f"simulator exited with {status}")
    if f"{TAG}: done" not in lines or len(results) != CHAINS:
        fail(TAG, f"{len(results)} of {CHAINS} chains reported")
    if passed != CHAINS:
        fail(TAG, f"{CHAINS - passed} of {CHAINS} chains wrong")
    say(TAG, f"PASS all {CHAINS} chains shift, {cycles} cycles")


if __name__ == "__main__":
    main()
