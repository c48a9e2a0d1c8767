#!/usr/bin/env python3
"""Threshold voltage mix of the standard cells in a netlist or DEF."""

import argparse
import re
import sys
from collections import Counter

FLAVOURS = {"SL": "SLVT", "L": "LVT", "R": "RVT"}
MACROS = ("fakeram_256x128", "fakeregfile_64x64")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def masters_from_def(path):
    masters = []
    in_components = False
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "COMPONENTS":
                in_components = True
            elif words[0] == "END" and len(words) > 1 and words[1] == "COMPONENTS":
                return masters
            elif in_components and words[0] == "-" and len(words) > 2:
                masters.append(words[2])
    raise ValueError(f"no complete COMPONENTS section in {path}")


def masters_from_verilog(path):
    masters = []
    top_seen = False
    pattern = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w\[\]]*)\s*\(")
    with open(path) as handle:
        for line in handle:
            if re.match(r"^\s*module\b", line):
                top_seen = True
                continue
            match = pattern.match(line)
            if match and match.group(1) not in ("input", "output", "inout", "wire", "assign"):
                masters.append(match.group(1))
    if not top_seen:
        raise ValueError(f"no module in {path}")
    return masters


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("design", nargs="?", default="build/flow/3_place.v", help="netlist (.v) or DEF")
    parser.add_argument("--max-slvt-pct", type=float, default=25.0)
    args = parser.parse_args()

    print(f"vt-mix: reading {args.design}", flush=True)
    try:
        if args.design.endswith(".def"):
            masters = masters_from_def(args.design)
        else:
            masters = masters_from_verilog(args.design)
    except (OSError, ValueError) as error:
        print(f"FAIL vt-mix: {error}")
        return 1

    # Sort cells into flavours, physical cells and macros
    flavours = Counter()
    physical = Counter()
    macros = 0
    unknown = Counter()
    for master in masters:
        if master in MACROS:
            macros += 1
            continue
        match = re.search(r"_ASAP7_75t_(SL|L|R)$", master)
        if not match:
            unknown[master] += 1
        elif PHYSICAL.match(master):
            physical[FLAVOURS[match.group(1)]] += 1
        else:
            flavours[FLAVOURS[match.group(1)]] += 1

    if unknown:
        print(f"FAIL vt-mix: {sum(unknown.values())} cells of no known flavour, first {sorted(unknown)[:5]}")
        return 1
    total = sum(flavours.values())
    if total == 0:
        print("FAIL vt-mix: no standard cells found")
        return 1

    print(f"{'flavour':8} {'cells':>8} {'share':>8}")
    for flavour in ("SLVT", "LVT", "RVT"):
        print(f"{flavour:8} {flavours[flavour]:8d} {100.0 * flavours[flavour] / total:7.2f}%")
    print(f"{'total':8} {total:8d}")
    print(f"not counted: {macros} macros, {sum(physical.values())} tap, fill and decap cells "
          f"({', '.join(f'{count} {name}' for name, count in sorted(physical.items())) or 'none'})")

    share = 100.0 * flavours["SLVT"] / total
    ok = share <= args.max_slvt_pct
    print(f"{'PASS' if ok else 'FAIL'} vt-mix: SLVT {share:.2f}% of {total} cells, limit {args.max_slvt_pct:.0f}%")
    return 0 if ok else 1


if __name__ == "__main__":
    sys.exit(main())
