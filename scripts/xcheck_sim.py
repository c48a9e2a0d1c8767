#!/usr/bin/env python3
# Reset X check on the netlist

import argparse
import pathlib
import re
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
from netlist_sim import fail, map_to_rvt, model_files, port_connections, run_simulator, say, top_ports

TAG = "xcheck_sim"

# Functional mode from reset, every data input held
INPUTS = {
    "core_clk": "core_clk", "pclk": "pclk", "ring_clk": "ring_clk", "scan_clk": "1'b0",
    "core_rst_n": "core_rst_n", "pclk_rst_n": "pclk_rst_n", "ring_rst_n": "ring_rst_n",
    "scan_mode": "1'b0", "scan_en": "1'b0", "scan_in": "'0",
    "pipe_rx_data": "'0", "pipe_rx_valid": "1'b0", "pipe_rx_start_block": "1'b0", "pipe_rx_sync_header": "'0",
    "pipe_rx_elec_idle": "1'b1", "fiber_rx_data": "'0", "fiber_rx_valid": "1'b0",
    "ring_in_data": "'0", "ring_in_valid": "1'b0", "ring_node_id": "'0",
}

# Every output of the netlist must be listed here, as a control output with the clock that samples it or as a data
# output, so that an output added by a later release stops the check until it is classified.
CONTROL_OUTPUTS = {
    "fiber_tx_valid": "core_clk",
    "pipe_tx_valid": "pclk",
    "pipe_tx_start_block": "pclk",
    "pipe_tx_sync_header": "pclk",
    "pipe_tx_elec_idle": "pclk",
    "ring_out_valid": "ring_clk",
    "scan_out": "ring_clk",
}
DATA_OUTPUTS = ("fiber_tx_data", "pipe_tx_data", "ring_out_data")
RING_CYCLES = 300
CHECK_FROM_NS = 200


def open_reset(text, case_path):
    # A case line "tie PORT VALUE" ties every pin on that input port to a constant
    for line in pathlib.Path(case_path).read_text().splitlines():
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] != "tie" or len(words) != 3 or words[2] not in ("0", "1"):
            fail(TAG, f"unparsed case line: {line}")
        port, value = words[1], words[2]
        text, count = re.subn(r"\(\s*" + re.escape(port) + r"\s*\)", f"(1'b{value})", text)
        if count == 0:
            fail(TAG, f"no pin on port {port}")
        say(TAG, f"broken: {count} pins on {port} tied to {value}")
    return text


def testbench(ports, connections, top):
    checks = []
    for index, (port, clock) in enumerate(CONTROL_OUTPUTS.items()):
        # scan_out must also read zero, since the scan_mode gates hold it low in functional mode
        extra = f" || {port} !== '0" if port == "scan_out" else ""
        checks.append(f"""
  always @(negedge {clock}) begin
    if ($realtime >= {CHECK_FROM_NS} && ($isunknown({port}){extra})) begin
      if (unknown[{index}] == 0)
        $display("{TAG}: {port} wrong at %0t ps: %b", $time, {port});
      unknown[{index}]++;
    end
    if ($realtime >= {CHECK_FROM_NS}) samples[{index}]++;
  end""")
    results = "\n".join(
        f'    report("{port}", samples[{index}], unknown[{index}]);'
        for index, port in enumerate(CONTROL_OUTPUTS))
    data = "\n".join(
        f'    $display("{TAG}: data output {port} %0s", $isunknown({port}) ? "unknown" : "known");'
        for port in DATA_OUTPUTS)
    wires = "\n".join(f"  wire {f'[{width - 1}:0] ' if width > 1 else ''}{name};"
                      for direction, name, width in ports if direction == "output")
    count = len(CONTROL_OUTPUTS)
    return f"""`timescale 1ns/1ps
module xcheck_tb;
  logic core_clk = 0, pclk = 0, ring_clk = 0;
  logic core_rst_n = 0, pclk_rst_n = 0, ring_rst_n = 0;
{wires}
  int samples [{count}];
  int unknown [{count}];
  int failures = 0;

  {top} dut (
    {connections}
  );

  // Clocks
  always #0.4706 core_clk = ~core_clk;
  always #0.5 pclk = ~pclk;
  always #5 ring_clk = ~ring_clk;

  // Release each reset after its minimum low time
  initial begin
    for (int index = 0; index < {count}; index++) begin
      samples[index] = 0;
      unknown[index] = 0;
    end
    #6 core_rst_n = 1;
    pclk_rst_n = 1;
    $display("{TAG}: core and pclk resets released at 6 ns");
    #24 ring_rst_n = 1;
    $display("{TAG}: ring reset released at 30 ns");
  end
{''.join(checks)}

  task automatic report(string port, int seen, int bad);
    if (seen == 0 || bad != 0) begin
      $display("{TAG}: %s FAIL %0d of %0d samples unknown or wrong", port, bad, seen);
      failures++;
    end else begin
      $display("{TAG}: %s PASS %0d samples known", port, seen);
    end
  endtask

  initial begin
    for (int cycle = 1; cycle <= {RING_CYCLES}; cycle++) begin
      @(posedge ring_clk);
      if (cycle % 50 == 0)
        $display("{TAG}: ring_clk cycle %0d of {RING_CYCLES}", cycle);
    end
    @(negedge ring_clk);
{results}
{data}
    $display("{TAG}: done, %0d control outputs failed", failures);
    $finish;
  end
endmodule
"""


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--cells", required=True)
    parser.add_argument("--macros", required=True)
    parser.add_argument("--simulator", required=True)
    parser.add_argument("--case")
    parser.add_argument("--top", default="ingot_rtmr")
    arguments = parser.parse_args()

    out = pathlib.Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    say(TAG, f"netlist {arguments.netlist}, all flops start unknown")

    # Connect every port, each output as a control or a data output
    text = pathlib.Path(arguments.netlist).read_text()
    ports = top_ports(text, arguments.top, TAG)
    outputs = {name: name for name in list(CONTROL_OUTPUTS) + list(DATA_OUTPUTS)}
    connections = port_connections(ports, INPUTS, outputs, TAG)
    absent = sorted(set(outputs) - {name for direction, name, _ in ports if direction == "output"})
    if absent:
        fail(TAG, f"netlist has no output {', '.join(absent)}")
    say(TAG, f"{len(CONTROL_OUTPUTS)} control and {len(DATA_OUTPUTS)} data outputs, no other output in the netlist")

    # Copy the netlist with RVT cells, broken if a case is given
    text = map_to_rvt(text, arguments.cells, TAG)
    if arguments.case:
        text = open_reset(text, arguments.case)
    netlist = out / "netlist.v"
    netlist.write_text("`timescale 1ns/1ps\n" + text)
    bench = out / "xcheck_tb.sv"
    bench.write_text(testbench(ports, connections, arguments.top))

    # Reset, idle and watch the control outputs
    files = model_files(arguments.cells, arguments.macros) + [str(netlist), str(bench)]
    status, lines = run_simulator(arguments.simulator, files, "xcheck_tb", out / "sim.log", TAG)
    results = [line for line in lines if re.match(rf"{TAG}: \w+ (PASS|FAIL) ", line)]
    if status != 0:
        fail(TAG, f"simulator exited with {status}")
    if f"{TAG}: done, 0 control outputs failed" not in lines or len(results) != len(CONTROL_OUTPUTS):
        fail(TAG, f"{sum(' FAIL ' in line for line in results)} of {len(CONTROL_OUTPUTS)} control outputs "
                  "unknown after reset, or the run did not finish")
    say(TAG, f"PASS no control output unknown from {CHECK_FROM_NS} ns to the end of {RING_CYCLES} ring_clk cycles")


if __name__ == "__main__":
    main()
