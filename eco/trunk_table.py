#!/usr/bin/env python3
"""Trunk rule ECO: figures before and after the rule, side by side, and the judgement"""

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
    parser.add_argument("--baseline", help="figures of the same nets without the rule, timed as the rule's are")
    parser.add_argument("--label", required=True)
    parser.add_argument("--out", required=True, type=Path)
    args = parser.parse_args()

    if args.baseline:
        lines = [f"Trunk rule on {args.label}, ps. The change is the rule's against the same nets without it, both",
                 "timed the same way, and the expected figure is release 1.1's extracted one plus that change.", ""]
        lines.append(f"{'figure':28} {'mode':6} {'corner':6} {'release 1.1':>13} {'no rule':>13} {'rule':>13} "
                     f"{'change':>7} {'expected':>13}")
    else:
        lines = [f"Trunk rule: release 1.1 against the rule on {args.label}, ps", ""]
        lines.append(f"{'figure':28} {'mode':6} {'corner':6} {'release 1.1':>13} {'rule':>13} {'change':>7}")
    failures = []

    def text(values):
        return "none" if values is None else " ".join(f"{value:.1f}" for value in values)

    for mode in MODES:
        for corner in CORNERS:
            paths = {"before": args.dir / f"{args.before}_{mode}_{corner}.txt",
                     "after": args.dir / f"{args.after}_{mode}_{corner}.txt"}
            if args.baseline:
                paths["baseline"] = args.dir / f"{args.baseline}_{mode}_{corner}.txt"
            tables = {key: read_figures(path) for key, path in paths.items()}
            names = [f"gate {gate}" for gate in GATES]
            names += [f"leaves {branch}" for branch in GATES + ["always-on"]]
            names += HOLDS + ["setup all"]
            judged = {}
            for name in names:
                values = {key: number(tables[key], name, paths[key]) for key in tables}
                if any(value is None for value in values.values()):
                    row = f"{name:28} {mode:6} {corner:6} " + " ".join(f"{text(values[key]):>13}" for key in values)
                    lines.append(row)
                    if not (name == "hold fiber inputs" and mode == "shift"):
                        failures.append(f"{name} ({mode}, {corner}) has no figure")
                    continue
                if args.baseline:
                    change = [a - b for a, b in zip(values["after"], values["baseline"])]
                    expected = [a + c for a, c in zip(values["before"], change)]
                    lines.append(f"{name:28} {mode:6} {corner:6} {text(values['before']):>13} "
                                 f"{text(values['baseline']):>13} {text(values['after']):>13} {change[-1]:+7.1f} "
                                 f"{text(expected):>13}")
                else:
                    expected = values["after"]
                    change = [a - b for a, b in zip(values["after"], values["before"])]
                    lines.append(f"{name:28} {mode:6} {corner:6} {text(values['before']):>13} "
                                 f"{text(values['after']):>13} {change[-1]:+7.1f}")
                judged[name] = expected
                if name in HOLDS and expected[0] < 0:
                    failures.append(f"{name} ({mode}, {corner}) {expected[0]:.1f} ps")
                if name == "setup all" and expected[0] < 0:
                    failures.append(f"setup ({mode}, {corner}) {expected[0]:.1f} ps")
            gates = [judged[f"gate {gate}"][0] for gate in GATES if f"gate {gate}" in judged]
            if len(gates) != len(GATES):
                failures.append(f"gates ({mode}, {corner}) incomplete")
                continue
            spread = max(gates) - min(gates)
            lines.append(f"{'gate spread':28} {mode:6} {corner:6} {spread:13.1f}")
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
