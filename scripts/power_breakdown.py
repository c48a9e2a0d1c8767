#!/usr/bin/env python3
"""Power breakdown by unit, cell class and Vt"""

import argparse
import collections
import re
import sys

CLOCK_PORTS = ("core_clk", "pclk", "ring_clk", "scan_clk")
CLOCK_PINS = {"CLK", "clk"}
UNITS = ("u_rx_adapter", "u_tx_adapter", "u_encoder", "u_interleaver.u_corner_turn", "u_interleaver",
         "u_deinterleaver.u_corner_turn", "u_deinterleaver", "u_syndrome", "u_decoder", "u_ring_node",
         "u_clock_control")


class BreakdownError(Exception):
    pass


def step(message):
    print(f"[power-breakdown] {message}", flush=True)


def read_netlist(path):
    """Cells of a flat netlist: name -> (master, {pin: net})."""
    cells = {}
    text = open(path).read()
    body = text.split("endmodule")[0]
    for statement in body.split(";"):
        match = re.match(r"\s*(\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*$", statement, re.S)
        if not match or match.group(1) in ("input", "output", "wire", "inout", "module", "assign"):
            continue
        pins = dict(re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", match.group(3)))
        cells[match.group(2).lstrip("\\")] = (match.group(1), {pin: net.lstrip("\\").strip() for pin, net in pins.items()})
    if not cells:
        raise BreakdownError(f"{path} holds no cell instances")
    return cells


def cell_class(master, on_clock):
    if master.startswith(("SDF", "DFF", "DHL", "DLL", "ASYNC")):
        return "flops"
    if master.startswith("ICG"):
        return "clock gates"
    if master.startswith(("fakeram", "fakeregfile")):
        return "macros"
    if master.startswith(("FILLER", "TAPCELL", "DECAP")):
        return "fill and taps"
    return "clock buffers" if on_clock else "logic"


def vt_of(master):
    for suffix, name in (("_75t_SL", "SLVT"), ("_75t_L", "LVT"), ("_75t_R", "RVT")):
        if master.endswith(suffix):
            return name
    return "macro" if master.startswith("fake") else "other"


def unit_of_name(name):
    for unit in UNITS:
        if name.startswith(unit + "."):
            return unit
    return ""


def clock_network(cells):
    """Names of the cells that pass a clock on: buffers, inverters, gates and the clock muxes."""
    loads = collections.defaultdict(list)
    for name, (master, pins) in cells.items():
        for pin, net in pins.items():
            loads[net].append((name, pin))
    network = set()
    pending = list(CLOCK_PORTS)
    seen = set(pending)
    while pending:
        net = pending.pop()
        for name, pin in loads.get(net, ()):
            master, pins = cells[name]
            passes = (master.startswith(("BUF", "INV", "HB")) or (master.startswith("ICG") and pin in CLOCK_PINS)
                      or (".u_mux" in name and master.startswith("AO22")))
            if not passes:
                continue
            network.add(name)
            for out_pin in ("Y", "GCLK"):
                out = pins.get(out_pin)
                if out and out not in seen:
                    seen.add(out)
                    pending.append(out)
    return network, loads


def attribute(cells, network, loads):
    """Unit of each cell: its own name, else the unit of the registers or cells that it feeds."""
    unit = {name: unit_of_name(name) for name in cells}
    outputs = {}
    for name, (master, pins) in cells.items():
        for pin in ("Y", "GCLK", "QN", "Q", "CON", "SN", "QN"):
            if pin in pins:
                outputs.setdefault(name, []).append(pins[pin])
    for _ in range(12):
        changed = 0
        for name in cells:
            if unit[name]:
                continue
            votes = collections.Counter()
            for net in outputs.get(name, ()):
                for load, _pin in loads.get(net, ()):
                    if unit[load]:
                        votes[unit[load]] += 1
            if votes:
                unit[name] = votes.most_common(1)[0][0]
                changed += 1
        if not changed:
            break
    return unit


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--instances", required=True, help="per-instance power table of the sign-off power check")
    parser.add_argument("--netlist", required=True, help="final netlist of the same layout")
    args = parser.parse_args()

    try:
        step(f"reading {args.netlist}")
        cells = read_netlist(args.netlist)
        network, loads = clock_network(cells)
        step(f"{len(cells)} cells, {len(network)} on the clock networks")
        unit = attribute(cells, network, loads)

        rows = []
        with open(args.instances) as handle:
            header = handle.readline().rstrip("\n").split("\t")
            if header[:6] != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
                raise BreakdownError(f"{args.instances} has an unknown header {header}")
            for number, line in enumerate(handle, 2):
                words = line.rstrip("\n").split("\t")
                if len(words) != 6:
                    raise BreakdownError(f"{args.instances} line {number} has {len(words)} fields")
                rows.append((words[0], words[1], *map(float, words[2:])))
        missing = [row[0] for row in rows if row[0] not in cells and not row[1].startswith(("FILLER", "TAPCELL"))]
        if missing:
            raise BreakdownError(f"{len(missing)} instances not in the netlist, first {missing[0]}")
    except (BreakdownError, OSError, ValueError) as error:
        print(f"FAIL power-breakdown: {error}")
        return 1

    groups = {"unit": collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0]),
              "class": collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0]),
              "vt": collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0]),
              "unit and class": collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])}
    for name, master, internal, switching, leakage, total in rows:
        kind = cell_class(master, name in network)
        if kind in ("macros", "fill and taps"):
            continue
        owner = unit.get(name) or "top level"
        for group, key in (("unit", owner), ("class", kind), ("vt", f"{vt_of(master)} {kind}"),
                           ("unit and class", f"{owner} {kind}")):
            entry = groups[group][key]
            entry[0] += 1
            entry[1] += internal * 1e3
            entry[2] += switching * 1e3
            entry[3] += leakage * 1e3
            entry[4] += total * 1e3

    total = sum(entry[4] for entry in groups["class"].values())
    for group, table in groups.items():
        print(f"\nby {group}")
        print(f"{'':44} {'cells':>7} {'internal':>9} {'switching':>9} {'leakage':>8} {'total mW':>9} {'share':>6}")
        for key, entry in sorted(table.items(), key=lambda item: -item[1][4]):
            print(f"{key:44} {entry[0]:7d} {entry[1]:9.3f} {entry[2]:9.3f} {entry[3]:8.4f} {entry[4]:9.3f} "
                  f"{100 * entry[4] / total:5.1f}%")
    print(f"\nFIGURE standard_cell_power_mw {total:.3f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
