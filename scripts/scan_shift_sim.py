#!/usr/bin/env python3
# Scan shift simulation

import argparse
import collections
import pathlib
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
from netlist_sim import (fail, instance_names, map_to_rvt, model_files, pin_net, port_connections, run_simulator,
                         say, set_pin, top_ports, verilog_name)

TAG = "scan_shift_sim"
EXTRA_CYCLES = 200

# Shift mode on scan_clk, every functional input held
INPUTS = {
    "core_clk": "1'b0", "pclk": "1'b0", "ring_clk": "1'b0", "scan_clk": "scan_clk",
    "core_rst_n": "1'b0", "pclk_rst_n": "1'b0", "ring_rst_n": "1'b0",
    "scan_mode": "1'b1", "scan_en": "1'b1", "scan_in": "scan_in",
    "pipe_rx_data": "'0", "pipe_rx_valid": "1'b0", "pipe_rx_start_block": "1'b0", "pipe_rx_sync_header": "'0",
    "pipe_rx_elec_idle": "1'b1", "fiber_rx_data": "'0", "fiber_rx_valid": "1'b0",
    "ring_in_data": "'0", "ring_in_valid": "1'b0", "ring_node_id": "'0",
}


def chain_count(ports):
    # Take the number of chains from the scan ports
    widths = {name: width for _, name, width in ports if name in ("scan_in", "scan_out")}
    if len(widths) != 2 or widths["scan_in"] != widths["scan_out"]:
        fail(TAG, f"scan_in and scan_out differ or are missing: {widths}")
    return widths["scan_in"]


def read_chains(path, count):
    chains = {}
    for line in pathlib.Path(path).read_text().splitlines():
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if len(words) < 4 or not all(word.isdigit() for word in (words[0], words[2], words[3])):
            fail(TAG, f"unparsed chain line: {line}")
        index, length, parity = int(words[0]), int(words[2]), int(words[3])
        if index in chains or length < 1 or parity > 1:
            fail(TAG, f"chain line repeats its chain or gives no length or parity: {line}")
        chains[index] = (words[1], length, parity, words[5:7])
    if sorted(chains) != list(range(count)):
        fail(TAG, f"chain list {path} gives chains {sorted(chains)}, the ports have {count}")
    return chains


def read_positions(path):
    positions = {}
    for line in pathlib.Path(path).read_text().splitlines():
        words = line.split(maxsplit=2)
        if not words or words[0].startswith("#"):
            continue
        if len(words) != 3 or not words[0].isdigit() or not words[1].isdigit():
            fail(TAG, f"unparsed flop line: {line}")
        positions[(int(words[0]), int(words[1]))] = words[2].strip()
    return positions


def check_flops(chains, positions, netlist_names, flops_path):
    # Match the flop list to the chain list and to the netlist
    listed = collections.Counter(chain for chain, _ in positions)
    for index in sorted(set(listed) | set(chains)):
        length = chains[index][1] if index in chains else 0
        names = [positions.get((index, position)) for position in range(length)]
        if None in names or listed[index] != length:
            fail(TAG, f"{flops_path} lists {listed[index]} flops on chain {index}, the chain list gives {length}")
        ends = chains[index][3]
        if ends and ends != [names[0], names[-1]][:len(ends)]:
            fail(TAG, f"chain {index} ends on {names[0]} and {names[-1]} in {flops_path}, not as the chain list says")
    missing = [name for name in positions.values() if verilog_name(name).strip().lstrip("\\") not in netlist_names]
    if missing:
        fail(TAG, f"{len(missing)} listed flops are not in the netlist, the first {missing[0]}")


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


def testbench(chains, cycles, connections, top):
    count = len(chains)
    lengths = ", ".join(str(chains[index][1]) for index in range(count))
    parities = "".join(str(chains[index][2]) for index in reversed(range(count)))
    return f"""`timescale 1ns/1ps
module scan_shift_tb;
  localparam int CHAINS = {count};
  localparam int CYCLES = {cycles};
  localparam int LENGTH [CHAINS] = '{{{lengths}}};
  localparam logic [CHAINS-1:0] PARITY = {count}'b{parities};

  logic scan_clk = 0;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;
  logic [CHAINS-1:0] sent [CYCLES];
  int checked [CHAINS];
  int mismatches [CHAINS];
  int unknown [CHAINS];
  logic [31:0] lfsr [CHAINS];

  {top} dut (
    {connections}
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
    parser.add_argument("--top", default="ingot_rtmr")
    arguments = parser.parse_args()

    out = pathlib.Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    say(TAG, f"netlist {arguments.netlist}, chains {arguments.chains}")
    text = pathlib.Path(arguments.netlist).read_text()
    ports = top_ports(text, arguments.top, TAG)
    outputs = {name: "scan_out" if name == "scan_out" else "" for direction, name, _ in ports if direction == "output"}
    connections = port_connections(ports, INPUTS, outputs, TAG)

    # Read the chains and check them against the flop list
    count = chain_count(ports)
    chains = read_chains(arguments.chains, count)
    check_flops(chains, read_positions(arguments.flops), instance_names(text), arguments.flops)
    cycles = max(length for _, length, _, _ in chains.values()) + EXTRA_CYCLES
    for index in range(count):
        domain, length, parity, _ = chains[index]
        say(TAG, f"chain {index} on {domain}: {length} flops, {'inverting' if parity else 'not inverting'}")

    # Copy the netlist with RVT cells, broken if a case is given
    text = map_to_rvt(text, arguments.cells, TAG)
    if arguments.case:
        text = break_chain(text, arguments.case, arguments.flops)
    netlist = out / "netlist.v"
    netlist.write_text("`timescale 1ns/1ps\n" + text)
    bench = out / "scan_shift_tb.sv"
    bench.write_text(testbench(chains, cycles, connections, arguments.top))

    # Shift and check every chain
    files = model_files(arguments.cells, arguments.macros) + [str(netlist), str(bench)]
    status, lines = run_simulator(arguments.simulator, files, "scan_shift_tb", out / "sim.log", TAG)
    results = [line for line in lines if line.startswith(f"{TAG}: chain ") and (" PASS " in line or " FAIL " in line)]
    passed = sum(" PASS " in line for line in results)
    if status != 0:
        fail(TAG, f"simulator exited with {status}")
    if f"{TAG}: done" not in lines or len(results) != count:
        fail(TAG, f"{len(results)} of {count} chains reported")
    if passed != count:
        fail(TAG, f"{count - passed} of {count} chains wrong")
    say(TAG, f"PASS all {count} chains shift, {cycles} cycles")


if __name__ == "__main__":
    main()
