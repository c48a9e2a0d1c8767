#!/usr/bin/env python3
"""Trunk rule ECO: figures before and after the rule, side by side, and the judgement."""

import argparse
import sys
from pathlib import Path

MODES = ["func", "shift"]
CORNERS = ["ss", "tt", "ff"]
GATES = ["host", "interleave", "deinterleave", "decoder"]
HOLDS = ["hold region to always-on", "hold always-on to region", "hold fiber inputs", "hold all"]


def read_figures(path):
    if not path.exists():
        raise SystemExit(f"trunk_table: FAIL {path} is missing")
    figures = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        parts = line.split("\t")
        if len(parts) != 2:
            raise SystemExit(f"trunk_table: FAIL {path}:{number} cannot be read: {line!r}")
        figures[parts[0]] = parts[1]
    return figures


def number(figures, name, path):
    if name not in figures:
        raise SystemExit(f"trunk_table: FAIL {path} has no figure '{name}'")
    value = figures[name]
    if value == "none":
        return None
    try:
        return [float(part) for part in value.split()]
    except ValueError:
        raise SystemExit(f"trunk_table: FAIL {path}: '{name}' is not a number: {value!r}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--dir", required=True, type=Path)
    parser.add_argument("--before", required=True)
    parser.add_argument("--after", required=True)
    parser.add_argument("--label", required=True)
    parser.add_argument("--out", required=True, type=Path)
    args = parser.parse_args()

    lines = [f"Trunk rule: release 1.1 against the rule on {args.label}, ps", ""]
    lines.append(f"{'figure':34} {'mode':6} {'corner':6} {'release 1.1':>14} {'rule':>14} {'change':>8}")
    failures = []
    for mode in MODES:
        for corner in CORNERS:
            before_path = args.dir / f"{args.before}_{mode}_{corner}.txt"
            after_path = args.dir / f"{args.after}_{mode}_{corner}.txt"
            before = read_figures(before_path)
            after = read_figures(after_path)
            names = [f"gate {gate}" for gate in GATES]
            names += [f"leaves {branch}" for branch in GATES + ["always-on"]]
            names += HOLDS + ["setup all"]
            for name in names:
                old = number(before, name, before_path)
                new = number(after, name, after_path)
                if old is None or new is None:
                    old_text = "none" if old is None else " ".join(f"{v:.1f}" for v in old)
                    new_text = "none" if new is None else " ".join(f"{v:.1f}" for v in new)
                    lines.append(f"{name:34} {mode:6} {corner:6} {old_text:>14} {new_text:>14} {'':>8}")
                    if name != "hold fiber inputs":
                        failures.append(f"{name} ({mode}, {corner}) has no figure")
                    continue
                change = new[-1] - old[-1]
                old_text = " ".join(f"{v:.1f}" for v in old)
                new_text = " ".join(f"{v:.1f}" for v in new)
                lines.append(f"{name:34} {mode:6} {corner:6} {old_text:>14} {new_text:>14} {change:+8.1f}")
                if name in HOLDS and new[0] < 0:
                    failures.append(f"{name} ({mode}, {corner}) {new[0]:.1f} ps")
                if name == "setup all" and new[0] < 0:
                    failures.append(f"setup ({mode}, {corner}) {new[0]:.1f} ps")
            gates = [number(after, f"gate {gate}", after_path)[0] for gate in GATES]
            spread = max(gates) - min(gates)
            lines.append(f"{'gate spread':34} {mode:6} {corner:6} {'':>14} {spread:14.1f}")
            if mode == "func" and corner == "ss":
                if max(gates) > 120.0:
                    failures.append(f"a gate at {max(gates):.1f} ps over 120 ps at SS")
                if spread > 15.0:
                    failures.append(f"gate spread {spread:.1f} ps over 15 ps at SS")
    lines.append("")
    if failures:
        lines += [f"FAIL {failure}" for failure in failures]
    else:
        lines.append("PASS every hold figure at or above 0 ps, the gates within 120 ps and 15 ps at SS")
    text = "\n".join(lines) + "\n"
    args.out.write_text(text)
    print(text, end="")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
