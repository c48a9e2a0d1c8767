#!/usr/bin/env python3
"""Netlist copy with one gate changed"""

import re
import sys

if len(sys.argv) != 3:
    sys.exit("usage: break_gate.py NETLIST OUTPUT")
source, target = sys.argv[1:]
text = open(source).read()

# Index the cells, the nets they drive and the output ports
cell_pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
pin_pattern = re.compile(r"\.(\w+)\(([^()]*)\)")
outputs = set()
for match in re.finditer(r"^\s*output\s+(?:\[[^\]]*\]\s*)?([^;]+);", text, re.M):
    outputs.update(name.strip() for name in match.group(1).split(","))
cells = []
driver = {}
for match in cell_pattern.finditer(text):
    master, name, body = match.groups()
    pins = dict((pin, net.strip()) for pin, net in pin_pattern.findall(body))
    cells.append((match, master, name, pins))
    for pin in ("Y", "QN", "Q"):
        if pin in pins:
            driver[pins[pin]] = (match, master, name, pins)

# Pick the inverter at the D pin of a register that drives an output port through one inverter.
# A change one register from a port shows within a clock of the reset, so the checker finds it at once.
chosen = None
for match, master, name, pins in cells:
    port = re.sub(r"\[.*", "", pins.get("Y", ""))
    if not master.startswith("INV") or port not in outputs or port == "scan_out":
        continue
    flop = driver.get(pins["A"])
    if flop is None or not flop[1].startswith("SDF"):
        continue
    gate = driver.get(flop[3].get("D"))
    if gate is not None and re.match(r"INVx\d+_ASAP7_75t_\w+$", gate[1]):
        chosen = (gate, flop[2], pins["Y"])
        break
if chosen is None:
    sys.exit(f"break_gate: no output register with an inverter at D in {source}")

# Swap that inverter for a buffer of the same Vt
(match, master, name, pins), flop, port = chosen
swapped = "BUFx2_ASAP7_75t_" + master.rsplit("_", 1)[1]
text = text[:match.start(1)] + swapped + text[match.end(1):]
open(target, "w").write(text)
print(f"break_gate: {name} {master} -> {swapped}, at the D pin of {flop} ({port})")
