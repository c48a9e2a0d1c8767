#!/usr/bin/env python3
"""Functional ECO cell list

Compares the synthesized netlists of the released and the patched RTL, takes every register that only the patched
netlist has, and copies the logic in front of its D input back to registers and ports. Writes a Tcl file that
eco/add_cells.tcl reads: the new cells with their connections, and the new registers with the existing registers
that share their clock net, those of the register's own module first, the ones whose names are most alike, and the
released registers that its cone reads. The layout places it between the last two. Buffers are left out, because the layout
buffers each net for its own load.
"""

import argparse
import os
import re
import sys

OUTPUT_PINS = {"Y", "QN", "Q", "CON", "SN", "GCLK", "H", "L"}
CELL_PATTERN = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
PIN_PATTERN = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")
PORT_PATTERN = re.compile(r"^\s*input\s+(?:\[(\d+):(\d+)\]\s+)?(\\\S+|\w+)\s*;", re.M)


def register_base(name):
    return re.sub(r"\$_\w+_$", "", name.lstrip("\\"))


def is_register(master):
    return master.startswith(("DFF", "SDF"))


def read_netlist(path):
    text = open(path).read()
    module = text[text.index("module "):]
    inputs = set()
    for high, low, name in PORT_PATTERN.findall(module):
        name = name.lstrip("\\")
        if high:
            for bit in range(int(low), int(high) + 1):
                inputs.add(f"{name}[{bit}]")
        else:
            inputs.add(name)
    cells = {}
    driver = {}
    for master, name, body in CELL_PATTERN.findall(module):
        if master in ("module", "input", "output", "wire", "assign"):
            continue
        pins = {pin: net.lstrip("\\").strip() for pin, net in PIN_PATTERN.findall(body)}
        cells[name.lstrip("\\")] = (master, pins)
        for pin, net in pins.items():
            if pin in OUTPUT_PINS and net:
                driver[net] = name.lstrip("\\")
    return inputs, cells, driver


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--released", required=True)
    parser.add_argument("--patched", required=True)
    parser.add_argument("--prefix", default="eco11_")
    parser.add_argument("--scan-keep", nargs="*", default=["u_sync", "reset_sync", "rst_sync"])
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    print(f"cones: reading {args.released} and {args.patched}")
    _, released_cells, _ = read_netlist(args.released)
    inputs, cells, driver = read_netlist(args.patched)
    released_registers = {register_base(name) for name, (master, _) in released_cells.items() if is_register(master)}
    registers = {name: cell for name, cell in cells.items() if is_register(cell[0])}
    new_registers = sorted(name for name in registers if register_base(name) not in released_registers)
    print(f"cones: {len(new_registers)} registers are new")
    if not new_registers:
        sys.exit("cones: FAIL no new registers, so there is nothing to add")

    # Walk back from each new register's D input to registers and ports
    copied = {}
    leaves = set()
    def net_reference(net):
        if net in ("1'b0", "1'b1") or net == "":
            sys.exit(f"cones: FAIL constant {net!r} on a copied pin")
        if net in inputs:
            leaves.add(("port", net))
            return f"port {{{net}}}"
        source = driver.get(net)
        if source is None:
            sys.exit(f"cones: FAIL net {net} has no driver")
        master = cells[source][0]
        if is_register(master):
            if source in new_registers:
                return f"new {{{args.prefix}{net}}}"
            leaves.add(("register", source))
            return f"register {{{register_base(source)}}}"
        if master.startswith("BUF"):
            return net_reference(cells[source][1]["A"])
        if master.startswith(("ICG", "fake")):
            sys.exit(f"cones: FAIL net {net} comes from {master} {source}, which a cone may not reach")
        pending.append(source)
        return f"new {{{args.prefix}{net}}}"

    def released_inputs(net, seen=None):
        seen = set() if seen is None else seen
        if net in seen or net in inputs:
            return set()
        seen.add(net)
        source = driver.get(net)
        if source is None:
            return set()
        master, pins = cells[source]
        if is_register(master):
            return set() if source in new_registers else {register_base(source)}
        found = set()
        for pin, input_net in pins.items():
            if pin not in OUTPUT_PINS:
                found |= released_inputs(input_net, seen)
        return found

    pending = []
    register_lines = []
    for name in new_registers:
        master, pins = registers[name]
        if master != "DFFHQNx1_ASAP7_75t_L" or set(pins) != {"CLK", "D", "QN"}:
            sys.exit(f"cones: FAIL {name} is a {master} with pins {sorted(pins)}, not a plain flop")
        clock_net = pins["CLK"]
        peers = sorted(register_base(other) for other, (_, other_pins) in registers.items()
                       if other_pins.get("CLK") == clock_net and other not in new_registers)
        module = register_base(name).rsplit(".", 1)[0] + "." if "." in register_base(name) else ""
        peers = [peer for peer in peers if not any(pattern in peer for pattern in args.scan_keep)]
        peers = ([peer for peer in peers if peer.startswith(module)] + [peer for peer in peers
                 if not peer.startswith(module)])[:8]
        if not peers:
            sys.exit(f"cones: FAIL no released scan register shares the clock net of {name}")
        base = register_base(name)
        kind = "sync" if any(pattern in base for pattern in args.scan_keep) else "scan"
        candidates = [register_base(other) for other, (_, other_pins) in registers.items()
                      if other_pins.get("CLK") == clock_net and other not in new_registers]
        closest = max(len(os.path.commonprefix([other, base])) for other in candidates)
        siblings = sorted(other for other in candidates if len(os.path.commonprefix([other, base])) == closest)[:4]
        register_inputs = sorted(released_inputs(pins["D"]))[:16]
        register_lines.append((name, kind, net_reference(pins["D"]), f"new {{{args.prefix}{pins['QN']}}}", peers,
                               siblings, register_inputs))
    while pending:
        source = pending.pop()
        if source in copied:
            continue
        master, pins = cells[source]
        copied[source] = None
        connections = []
        for pin in sorted(pins):
            if pin in OUTPUT_PINS:
                connections.append(f"{pin} {{new {{{args.prefix}{pins[pin]}}}}}")
            else:
                connections.append(f"{pin} {{{net_reference(pins[pin])}}}")
        copied[source] = (master, connections)

    with open(args.out, "w") as handle:
        handle.write(f"# Generated by eco/cones.py from {args.patched} against {args.released}; do not edit\n")
        handle.write("set eco_registers {\n")
        for name, kind, d_reference, qn_reference, peers, siblings, register_inputs in register_lines:
            peer_list = " ".join("{" + peer + "}" for peer in peers)
            sibling_list = " ".join("{" + sibling + "}" for sibling in siblings)
            input_list = " ".join("{" + register + "}" for register in register_inputs)
            handle.write(f"  {{{{{name}}} {kind} {{{d_reference}}} {{{qn_reference}}} {{{peer_list}}} {{{sibling_list}}} "
                         f"{{{input_list}}}}}\n")
        handle.write("}\n")
        handle.write("set eco_cells {\n")
        for source in sorted(copied):
            master, connections = copied[source]
            handle.write(f"  {{{args.prefix}{source} {master} {{{' '.join(connections)}}}}}\n")
        handle.write("}\n")
    kinds = {kind: sum(1 for line in register_lines if line[1] == kind) for kind in ("scan", "sync")}
    print(f"cones: {kinds['scan']} scan and {kinds['sync']} synchronizer registers, {len(copied)} cells in front of "
          f"them, {sum(1 for kind, _ in leaves if kind == 'register')} released registers and "
          f"{sum(1 for kind, _ in leaves if kind == 'port')} ports at their inputs")
    print(f"cones: wrote {args.out}")


if __name__ == "__main__":
    main()
