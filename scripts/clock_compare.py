#!/usr/bin/env python3
"""Clock figures of two layouts side by side"""

import argparse
import re
import sys
from pathlib import Path

CORNERS = ["SS", "TT", "FF"]
BRANCHES = ["host", "interleave", "deinterleave", "decoder", "always_on", "pclk"]


def read_report(path):
    if not path.exists():
        raise SystemExit(f"clock_compare: FAIL {path} is missing")
    text = path.read_text()
    if "clock_report: PASS" not in text:
        raise SystemExit(f"clock_compare: FAIL {path} has no passing clock report")
    figures = {}
    for line in text.splitlines():
        found = re.match(r"clock_report: (?:pass |FAIL )?\s*(trunk to u_gate_\w+|gate arrival spread|core_clk insertion|"
                         r"core_clk skew|pclk insertion|pclk skew) \(ps\)\s+([-0-9.]+)", line)
        if found:
            figures[found.group(1)] = float(found.group(2))
            continue
        found = re.match(r"clock_report: branch (\w+)\s+min\s+([-0-9.]+) max\s+([-0-9.]+) mean\s+([-0-9.]+)", line)
        if found:
            figures[f"{found.group(1)} leaves min"] = float(found.group(2))
            figures[f"{found.group(1)} leaves max"] = float(found.group(3))
            continue
        found = re.match(r"clock_report: branch always-on root \S+\s+([-0-9.]+)", line)
        if found:
            figures["always-on root"] = float(found.group(1))
            continue
        found = re.match(r"clock_report: trunk \S+ wire ([0-9.]+) fF, of it coupling ([0-9.]+) fF", line)
        if found:
            figures["trunk wire (fF)"] = float(found.group(1))
            figures["trunk coupling (fF)"] = float(found.group(2))
    return figures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--before", required=True, type=Path, help="folder of the first layout's clock_CORNER.txt")
    parser.add_argument("--after", required=True, type=Path, help="folder of the second layout's clock_CORNER.txt")
    parser.add_argument("--names", default="1.1,1.2")
    parser.add_argument("--out", required=True, type=Path)
    args = parser.parse_args()
    first, second = args.names.split(",")

    names = [f"trunk to u_gate_{gate}" for gate in ["host", "interleave", "deinterleave", "decoder"]]
    names += ["always-on root", "gate arrival spread"]
    for branch in BRANCHES:
        names += [f"{branch} leaves min", f"{branch} leaves max"]
    names += ["core_clk insertion", "core_clk skew", "pclk insertion", "pclk skew", "trunk wire (fF)",
              "trunk coupling (fF)"]

    reports = {}
    for corner in CORNERS:
        reports[corner] = (read_report(args.before / f"clock_{corner}.txt"),
                           read_report(args.after / f"clock_{corner}.txt"))
    header = f"{'figure (ps unless given)':30}" + "".join(f" {corner + ' ' + first:>9} {corner + ' ' + second:>9}"
                                                         for corner in CORNERS)
    lines = [header]
    missing = []
    for name in names:
        row = f"{name:30}"
        for corner in CORNERS:
            for figures in reports[corner]:
                if name not in figures:
                    missing.append(f"{name} at {corner}")
                    row += f" {'-':>9}"
                else:
                    row += f" {figures[name]:9.1f}" if "fF" not in name else f" {figures[name]:9.2f}"
        lines.append(row)
    text = "\n".join(lines) + "\n"
    if missing:
        text += "".join(f"FAIL no figure {item}\n" for item in missing)
    args.out.write_text(text)
    print(text, end="")
    return 1 if missing else 0


if __name__ == "__main__":
    sys.exit(main())
