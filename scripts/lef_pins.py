#!/usr/bin/env python3
"""Compare the pins and size of an abstract with a released one"""

import argparse
import re
import sys


def read_lef(path):
    """Macro name, size and each pin's direction, use and shapes."""
    macro = size = None
    pins = {}
    pin = None
    layer = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif words[0] == "SIZE" and macro and pin is None:
                size = " ".join(words[1:4])
            elif words[0] == "PIN":
                pin = words[1]
                pins[pin] = {"direction": "", "use": "", "shapes": []}
            elif pin and words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
            elif pin and words[0] == "DIRECTION":
                pins[pin]["direction"] = words[1]
            elif pin and words[0] == "USE":
                pins[pin]["use"] = words[1]
            elif pin and words[0] == "LAYER":
                layer = words[1]
            elif pin and words[0] == "RECT":
                numbers = re.findall(r"-?\d+(?:\.\d+)?", line)
                pins[pin]["shapes"].append((layer, tuple(round(float(value), 4) for value in numbers[:4])))
    for entry in pins.values():
        entry["shapes"].sort()
    return macro, size, pins


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--reference", required=True, help="released abstract")
    parser.add_argument("--lef", required=True, help="abstract to compare")
    args = parser.parse_args()

    try:
        print(f"lef-pins: {args.lef} against {args.reference}")
        reference = read_lef(args.reference)
        built = read_lef(args.lef)
    except OSError as error:
        print(f"FAIL lef-pins: {error}")
        return 1
    failures = 0
    for label, value, expected in (("macro", built[0], reference[0]), ("size", built[1], reference[1])):
        if value is None or value != expected:
            print(f"FAIL {label}: {value} where the reference has {expected}")
            failures += 1
    if not reference[2]:
        print(f"FAIL lef-pins: {args.reference} has no pins")
        failures += 1
    for name in sorted(set(reference[2]) | set(built[2])):
        if name not in built[2]:
            print(f"FAIL pin {name}: missing")
            failures += 1
        elif name not in reference[2]:
            print(f"FAIL pin {name}: not in the reference")
            failures += 1
        elif built[2][name] != reference[2][name]:
            print(f"FAIL pin {name}: {built[2][name]} where the reference has {reference[2][name]}")
            failures += 1
    if failures:
        print(f"FAIL lef-pins: {failures} differences")
        return 1
    print(f"PASS lef-pins: macro {built[0]}, size {built[1]}, {len(built[2])} pins in the same places")
    return 0


if __name__ == "__main__":
    sys.exit(main())
