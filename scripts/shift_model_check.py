#!/usr/bin/env python3
"""Shift-model port slacks against the flow's own."""

import argparse
import sys

TOLERANCE_PS = 0.5
CHECKS = ("setup", "hold")
EDGES = ("rise", "fall")
SHOWN_PER_GROUP = 5


def read_table(path):
    """Return the arrival and {(port, direction, check, edge): slack or None}."""
    slacks = {}
    arrival = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            if number == 1 and words[:2] == ["arrival", "scan_clk"] and len(words) == 3:
                arrival = float(words[2])
                continue
            if len(words) != 5 or words[1] not in ("input", "output") or words[2] not in CHECKS \
                    or words[3] not in EDGES:
                raise ValueError(f"{path}:{number}: cannot read '{line.strip()}'")
            slacks[tuple(words[:4])] = None if words[4] == "none" else float(words[4])
    if arrival is None:
        raise ValueError(f"{path}: no arrival line")
    return arrival, slacks


def group_of(port, direction):
    if port.startswith("scan_in["):
        return "scan_in"
    if port.startswith("scan_out["):
        return "scan_out"
    return "functional outputs" if direction == "output" else "other inputs"


def compare(corner, flow_path, model_path):
    failures = []
    flow_arrival, flow = read_table(flow_path)
    model_arrival, model = read_table(model_path)
    print(f"shift-model-check: {corner}: flow {flow_path} (mean scan_clk arrival {flow_arrival:.2f} ps), "
          f"model {model_path} (budgets counted from {model_arrival:.2f} ps)")

    # Pair every figure, and fail on any that is missing on either side
    for key in sorted(set(flow) | set(model)):
        name = " ".join(key)
        if key not in flow or key not in model:
            failures.append((corner, group_of(key[0], key[1]),
                             f"{name}: only in the {'model' if key not in flow else 'flow'} table"))
        elif flow[key] is None or model[key] is None:
            side = "flow" if flow[key] is None else "model"
            failures.append((corner, group_of(key[0], key[1]), f"{name}: no {side} slack"))
    for group in ("scan_in", "scan_out", "functional outputs"):
        if not any(group_of(key[0], key[1]) == group for key in flow):
            failures.append((corner, group, "no port in the flow table"))

    # Sum up each port group and list each figure where the model reads better
    groups = {}
    for key, flow_slack in flow.items():
        model_slack = model.get(key)
        if flow_slack is None or model_slack is None:
            continue
        group = groups.setdefault(group_of(key[0], key[1]), {"ports": set(), "gains": []})
        group["ports"].add(key[0])
        group["gains"].append((model_slack - flow_slack, key, flow_slack, model_slack))
    for name, group in sorted(groups.items()):
        for check in CHECKS:
            entries = [entry for entry in group["gains"] if entry[1][2] == check]
            worst_flow = min(entry[2] for entry in entries)
            worst_model = min(entry[3] for entry in entries)
            gain, key, _, _ = max(entries)
            print(f"shift-model-check: {corner} {name} ({len(group['ports'])}) {check}: worst flow {worst_flow:.2f}, "
                  f"worst model {worst_model:.2f}, largest gain {gain:+.2f} ps ({key[0]} {key[3]})")
            over = sorted((entry for entry in entries if entry[0] > TOLERANCE_PS), reverse=True)
            for gain, key, flow_slack, model_slack in over:
                failures.append((corner, f"{name} {check}", f"{' '.join(key)}: model {model_slack:.2f}, flow {flow_slack:.2f}, "
                                               f"better by {gain:.2f} ps"))
            if over:
                print(f"shift-model-check: {corner} {name} {check}: {len(over)} of {len(entries)} figures better "
                      f"than the flow by more than {TOLERANCE_PS} ps")
    return failures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--corner", nargs=3, action="append", required=True, metavar=("CORNER", "FLOW", "MODEL"),
                        help="corner name, flow table and model table")
    args = parser.parse_args()
    failures = []
    for corner, flow_path, model_path in args.corner:
        try:
            failures += compare(corner, flow_path, model_path)
        except (OSError, ValueError) as error:
            failures.append((corner, "tables", str(error)))
    shown = {}
    for corner, group, text in failures:
        shown[corner, group] = shown.get((corner, group), 0) + 1
        if shown[corner, group] <= SHOWN_PER_GROUP:
            print(f"FAIL {corner} {group}: {text}")
    if len(failures) > sum(min(count, SHOWN_PER_GROUP) for count in shown.values()):
        print(f"shift-model-check: the first {SHOWN_PER_GROUP} failures of each corner, port group and check shown")
    corners = ", ".join(corner for corner, _, _ in args.corner)
    if failures:
        print(f"shift-model-check: FAIL, {len(failures)} figures at {corners}")
        return 1
    print(f"shift-model-check: PASS, no model slack better than the flow's by more than {TOLERANCE_PS} ps at {corners}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
