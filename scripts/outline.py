#!/usr/bin/env python3
"""Die outline and starting utilization of the floorplan."""

import argparse
import os
import re
import subprocess
import sys

SCRIPTS = os.path.dirname(os.path.abspath(__file__))


def die_box(path):
    units = box = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = float(words[3])
            elif words[:1] == ["DIEAREA"]:
                numbers = [float(value) for value in re.findall(r"-?\d+(?:\.\d+)?", line)]
                if len(numbers) != 4:
                    raise ValueError(f"DIEAREA is not a rectangle in {path}")
                box = numbers
            elif words[:1] in (["COMPONENTS"], ["ROW"]):
                break
    if units is None or box is None:
        raise ValueError(f"no UNITS or DIEAREA in {path}")
    return [value / units for value in box]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", default="build/flow/1_floorplan.def")
    parser.add_argument("--netlist", default="build/synth/ingot_rtmr.v")
    parser.add_argument("--settings", action="append", help="layout settings, later files overriding earlier ones")
    parser.add_argument("--top", default="ingot_rtmr")
    args = parser.parse_args()
    settings = args.settings or ["flow/settings.tcl"]

    print(f"outline: reading {args.def_file} and {args.netlist}", flush=True)
    try:
        x_low, y_low, x_high, y_high = die_box(args.def_file)
    except (OSError, ValueError) as error:
        print(f"FAIL outline: {error}")
        return 1
    width, height = x_high - x_low, y_high - y_low

    # Warn when synthesis has run again since the floorplan
    if os.path.isfile(args.netlist) and os.path.getmtime(args.netlist) > os.path.getmtime(args.def_file):
        print(f"note: {args.netlist} is newer than {args.def_file}, so the utilization is of a netlist "
              f"that the floorplan was not made from")

    # Take the ratio and utilization verdicts from the floorplan check
    result = subprocess.run([sys.executable, os.path.join(SCRIPTS, "check_floorplan.py"), "--def", args.def_file,
                             "--netlist", args.netlist, "--top", args.top,
                             *[word for path in settings for word in ("--settings", path)]],
                            capture_output=True, text=True)
    verdicts = {}
    for line in result.stdout.splitlines():
        match = re.match(r"^(PASS|FAIL) (utilization|outline|inputs|def): (.*)$", line)
        if match:
            verdicts[match.group(2)] = (match.group(1), match.group(3))
    for name in ("inputs", "def"):
        if name in verdicts:
            print(f"FAIL outline: floorplan check could not read its inputs: {verdicts[name][1]}")
            return 1
    missing = [name for name in ("outline", "utilization") if name not in verdicts]
    if missing:
        sys.stdout.write(result.stdout + result.stderr)
        print(f"FAIL outline: the floorplan check printed no {' or '.join(missing)} line")
        return 1

    # Orientation and die area
    wide = width > height
    print(f"die {width:.3f} x {height:.3f} um, ratio {width / height:.4f}, "
          f"{'wider east to west' if wide else 'taller than wide'}")
    print(f"FIGURE die_area_um2 {width * height:.1f}")
    for name in ("outline", "utilization"):
        verdict, detail = verdicts[name]
        print(f"{verdict} {name}: {detail}")
    if not wide:
        print("FAIL orientation: the die is not wider east to west")
    ok = wide and all(verdicts[name][0] == "PASS" for name in ("outline", "utilization"))
    fixed = " on a fixed outline" if " outline of " in verdicts["utilization"][1] else ", 52% within 1 point"
    print(f"{'PASS' if ok else 'FAIL'} outline and utilization: 3:2 within 1%, wider east to west{fixed}")
    return 0 if ok else 1


if __name__ == "__main__":
    sys.exit(main())
