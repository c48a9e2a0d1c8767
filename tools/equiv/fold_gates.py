#!/usr/bin/env python3
"""Fold clock gate copies back into their original gate, in a copy of a netlist"""

import re
import sys

INSTANCE = re.compile(r"^[ \t]*(\w+)[ \t]+(\\\S+|\w+)[ \t]*\((.*?)\);[ \t]*\n", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(\s*(.*?)\s*\)", re.S)
COPY = re.compile(r"^(.*)_band\d+$")


def main(source, target, pairs_out=None):
    text = open(source).read()
    instances = {}
    buffer_input = {}
    for match in INSTANCE.finditer(text):
        cell, name, body = match.groups()
        pins = dict(PIN.findall(body))
        instances[name] = (cell, pins, match.span())
        if cell.startswith(("BUF", "INV")) and "A" in pins and "Y" in pins:
            buffer_input[pins["Y"]] = (pins["A"], cell.startswith("INV"))

    # Trace a net back through buffers and inverters to the net that feeds them, with the polarity
    def root(net):
        seen = set()
        inverted = False
        while net in buffer_input and net not in seen:
            seen.add(net)
            net, inverts = buffer_input[net]
            inverted ^= inverts
        return net + (" inverted" if inverted else "")

    # Check each copy against its original: same cell, and the same clock, enable and test enable. With a pairs file,
    # an enable or test enable from another net (the layout's repair may rebuild the logic that drives some of a
    # net's loads) is written to that file as a pair of nets to prove equal, and the copy is folded only if the
    # caller proves every pair.
    faults = []
    merges = {}
    removed = []
    pairs = []
    for name, (cell, pins, span) in instances.items():
        found = COPY.match(name)
        if not found or not cell.startswith("ICG"):
            continue
        original = found.group(1)
        original_entry = instances.get(original)
        if original_entry is None:
            faults.append(f"{name}: no original gate {original}")
            continue
        original_cell, original_pins, _ = original_entry
        if cell != original_cell:
            faults.append(f"{name}: cell {cell}, original {original_cell}")
        for pin in ("CLK", "ENA", "SE"):
            if root(pins.get(pin, "")) != root(original_pins.get(pin, "")):
                if pairs_out is not None and pin != "CLK" and pins.get(pin) and original_pins.get(pin):
                    pairs.append(f"{name} {pin} {pins[pin]} {original_pins[pin]}")
                    continue
                faults.append(f"{name}: {pin} from {root(pins.get(pin, ''))}, "
                              f"original from {root(original_pins.get(pin, ''))}")
        merges[pins["GCLK"]] = original_pins["GCLK"]
        removed.append(span)

    if faults:
        for fault in faults:
            print(f"fold_gates: FAIL {fault}")
        sys.exit(f"fold_gates: {len(faults)} clock gate copies differ from their originals")

    if pairs_out is not None:
        with open(pairs_out, "w") as out:
            out.writelines(pair + "\n" for pair in pairs)
        print(f"fold_gates: {len(pairs)} pins of copies driven from another net than their original's, to prove equal")

    # Drop the copies, and hang their loads on the original's output
    for start, end in sorted(removed, reverse=True):
        text = text[:start] + text[end:]

    def connect(match):
        net = merges.get(match.group(1), match.group(1))
        return "(" + net + (" )" if net.startswith("\\") else ")")

    def declare(match):
        return "" if match.group(1) in merges else match.group(0)

    text = re.sub(r"\(\s*([^()\s]+)\s*\)", connect, text)
    text = re.sub(r"^[ \t]*wire[ \t]+(\S+)[ \t]*;[ \t]*\n", declare, text, flags=re.M)
    open(target, "w").write(text)
    print(f"fold_gates: folded {len(removed)} clock gate copies into their originals")


if __name__ == "__main__":
    if len(sys.argv) not in (3, 4):
        sys.exit("usage: fold_gates.py NETLIST OUT [PAIRS_OUT]")
    main(*sys.argv[1:])
