#!/usr/bin/env python3
"""Floorplan and scan check of a placed ingot_rtmr DEF."""

import argparse
import fnmatch
import glob
import os
import re
import sys

RAM = "fakeram_256x128"
REGFILE = "fakeregfile_64x64"
UPRIGHT = {"N": "R0", "FN": "MY"}
SIGNAL_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]


class Checker:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def result(self, name, ok, detail):
        print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}", flush=True)
        if ok:
            self.passed += 1
        else:
            self.failed += 1


def read_settings(path):
    settings = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"^set\s+(\w+)\s+(.+?)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2).strip("{}")
    return settings


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif macro and len(words) >= 2 and words[0] == "END" and words[1] == macro:
                    macro = None
    return sizes


def netlist_area(path, sizes, top):
    modules = {}
    current = None
    statement = ""
    with open(path) as handle:
        for line in handle:
            line = line.split("//")[0]
            match = re.match(r"^\s*module\s+(\\\S+|\w+)", line)
            if match:
                current = match.group(1)
                modules[current] = []
                statement = ""
                continue
            if re.match(r"^\s*endmodule", line):
                current = None
                continue
            if current is None:
                continue
            statement += line
            if ";" not in line:
                continue
            match = re.match(r"^\s*(\\\S+|[A-Za-z_]\w*)\s+(?:#\s*\(.*?\)\s*)?(\\\S+|[A-Za-z_][\w\[\]]*)\s*\(",
                             statement, re.S)
            if match and match.group(1) not in ("input", "output", "inout", "wire", "reg", "assign", "logic"):
                modules[current].append(match.group(1))
            statement = ""
    if top not in modules:
        raise ValueError(f"module {top} not found in {path}")

    def area(module, depth=0):
        cells = macros = 0.0
        for kind in modules[module]:
            if kind in sizes:
                width, height = sizes[kind]
                if kind in (RAM, REGFILE):
                    macros += width * height
                else:
                    cells += width * height
            elif kind in modules and depth < 50:
                sub_cells, sub_macros = area(kind, depth + 1)
                cells += sub_cells
                macros += sub_macros
            else:
                raise ValueError(f"cell {kind} has no LEF size")
        return cells, macros

    return area(top)


def read_def(path):
    design = {"components": {}, "pins": {}, "rows": [], "die": None, "units": None, "wire_layers": set(),
              "supply_pins": set()}
    section = None
    buffer = ""
    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            words = stripped.split()
            if not words:
                continue
            if section is None:
                if words[0] == "UNITS":
                    design["units"] = float(words[3])
                elif words[0] == "DIEAREA":
                    numbers = [float(value) for value in re.findall(r"-?\d+(?:\.\d+)?", stripped)]
                    design["die"] = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
                elif words[0] == "ROW":
                    count_x, count_y, step_x, step_y = (float(words[i]) for i in (7, 9, 11, 12))
                    design["rows"].append((float(words[3]), float(words[4]), count_x, count_y, step_x, step_y))
                elif words[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS"):
                    section = words[0]
                    buffer = ""
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            buffer += " " + stripped
            if not stripped.endswith(";"):
                continue
            item = buffer.split()
            buffer = ""
            if section == "COMPONENTS" and item[0] == "-":
                placed = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", " ".join(item))
                design["components"][item[1].replace("\\", "")] = {
                    "master": item[2],
                    "status": placed.group(1) if placed else "UNPLACED",
                    "x": float(placed.group(2)) if placed else None,
                    "y": float(placed.group(3)) if placed else None,
                    "orient": placed.group(4) if placed else None,
                }
            elif section == "PINS" and item[0] == "-":
                text = " ".join(item)
                placed = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
                layer = re.search(r"\+\s+LAYER\s+(\w+)", text)
                if re.search(r"\+\s+USE\s+(POWER|GROUND)", text):
                    design["supply_pins"].add(item[1])
                    continue
                design["pins"][item[1].replace("\\", "")] = {
                    "x": float(placed.group(2)) if placed else None,
                    "y": float(placed.group(3)) if placed else None,
                    "layer": layer.group(1) if layer else None,
                }
            elif section == "NETS":
                for layer in re.findall(r"(?:ROUTED|NEW|FIXED)\s+(\w+)", " ".join(item)):
                    design["wire_layers"].add(layer)
    return design


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--settings", required=True, action="append",
                        help="layout settings; a later file overrides an earlier one")
    parser.add_argument("--top", default="ingot_rtmr")
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                           "platforms", "asap7"))
    args = parser.parse_args()
    check = Checker()

    for path in (args.def_file, args.netlist, *args.settings):
        if not os.path.isfile(path):
            print(f"FAIL inputs: {path} is missing")
            print("0 passed, 1 failed")
            return 1

    settings = {}
    for path in args.settings:
        settings.update(read_settings(path))
    lefs = glob.glob(os.path.join(args.platform, "lef", "asap7sc7p5t_28_*_1x_220121a.lef"))
    lefs += [os.path.join(args.platform, "lef", f"{name}.lef") for name in (RAM, REGFILE)]
    sizes = read_lef_sizes([path for path in lefs if os.path.isfile(path)])
    design = read_def(args.def_file)
    if design["units"] is None or design["die"] is None or not design["rows"]:
        check.result("def", False, "no UNITS, DIEAREA or ROW in the DEF")
        print(f"{check.passed} passed, {check.failed} failed")
        return 1
    units = design["units"]
    die = [value / units for value in design["die"]]
    die_width, die_height = die[2] - die[0], die[3] - die[1]

    # Core from the rows
    core = [min(row[0] for row in design["rows"]) / units, min(row[1] for row in design["rows"]) / units,
            max(row[0] + row[2] * row[4] for row in design["rows"]) / units,
            max(row[1] + 0.27 * units for row in design["rows"]) / units]
    core_area = (core[2] - core[0]) * (core[3] - core[1])

    # Utilization
    # A drop-in release keeps the outline of the release that it replaces, so its own netlist is not held to 52%.
    # The die must then equal that outline exactly.
    target = float(settings.get("start_utilization", "nan"))
    fixed_from = settings.get("outline_fixed_from", "")
    try:
        cell_area, macro_area = netlist_area(args.netlist, sizes, args.top)
        utilization = (cell_area + macro_area) / core_area
        figures = (f"{100 * utilization:.2f}% ({cell_area:.0f} um2 cells + {macro_area:.0f} um2 macros over "
                   f"{core_area:.0f} um2 core)")
        if fixed_from:
            width = float(settings.get("die_outline_width", "nan"))
            height = float(settings.get("die_outline_height", "nan"))
            same = abs(die_width - width) < 0.0005 and abs(die_height - height) < 0.0005
            check.result("utilization", same,
                         f"{figures} on release {fixed_from}'s outline of {width:.3f} x {height:.3f} um, "
                         f"die {die_width:.3f} x {die_height:.3f} um")
        else:
            check.result("utilization", abs(utilization - 0.52) <= 0.01 and abs(target - 0.52) < 1e-9,
                         f"{figures}, setting {target}, target 52% within 1 point")
    except (ValueError, OSError) as error:
        check.result("utilization", False, str(error))

    # Outline
    ratio = die_width / die_height
    check.result("outline", abs(ratio - 1.5) <= 0.015,
                 f"die {die_width:.3f} x {die_height:.3f} um, ratio {ratio:.4f} (3:2, wider east to west)")

    # Macros
    macros = {name: item for name, item in design["components"].items() if item["master"] in (RAM, REGFILE)}
    rams = {name: item for name, item in macros.items() if item["master"] == RAM}
    regfiles = {name: item for name, item in macros.items() if item["master"] == REGFILE}
    check.result("macro count", len(rams) == 8 and len(regfiles) == 2,
                 f"{len(rams)} {RAM}, {len(regfiles)} {REGFILE}")
    bad_orient = [f"{name} {item['orient']}" for name, item in macros.items() if item["orient"] not in UPRIGHT]
    check.result("macro orientation", not bad_orient, "all R0 or MY" if not bad_orient else ", ".join(bad_orient))
    loose = [name for name, item in macros.items() if item["status"] != "FIXED"]
    check.result("macro fixed", not loose, "all FIXED" if not loose else ", ".join(loose))
    grid = units * 0.001
    off_grid = [name for name, item in macros.items()
                if item["x"] is None or item["x"] % grid or item["y"] % grid]
    check.result("macro grid", not off_grid, "on the 1 nm grid" if not off_grid else ", ".join(off_grid))

    boxes = {}
    for name, item in macros.items():
        if item["x"] is None:
            continue
        width, height = sizes[item["master"]]
        if item["orient"] in ("E", "W", "FE", "FW"):
            width, height = height, width
        boxes[name] = (item["x"] / units, item["y"] / units, item["x"] / units + width, item["y"] / units + height)
    outside = [name for name, box in boxes.items()
               if box[0] < core[0] - 1e-6 or box[1] < core[1] - 1e-6 or box[2] > core[2] + 1e-6 or box[3] > core[3] + 1e-6]
    check.result("macro inside core", not outside, "all inside" if not outside else ", ".join(outside))

    deinterleave = sorted((boxes[name] for name in rams if "u_deinterleaver" in name and name in boxes))
    interleave = sorted((boxes[name] for name in rams if "u_interleaver" in name and name in boxes))
    band_ok = (len(deinterleave) == 4 and len(interleave) == 4
               and all(core[3] - box[3] <= 1.0 for box in deinterleave + interleave)
               and max(box[2] for box in deinterleave) <= min(box[0] for box in interleave)
               and core[2] - max(box[2] for box in interleave) >= 10.0)
    check.result("macro banks", band_ok,
                 "deinterleave bank west of interleave bank on the north edge, at least 10 um clear of the east edge")
    channels = []
    pairs_ok = len(deinterleave + interleave) == 8
    for bank in (deinterleave, interleave):
        names = sorted((boxes[name], name) for name in rams if name in boxes and boxes[name] in bank)
        for (west_box, west), (east_box, east) in zip(names[0::2], names[1::2]):
            channel = east_box[0] - west_box[2]
            channels.append(round(channel, 3))
            if macros[west]["orient"] != "FN" or macros[east]["orient"] != "N" or abs(channel - 10.0) > 1.0:
                pairs_ok = False
    check.result("macro pairs", pairs_ok, f"facing MY|R0 pairs, channels {channels} um (10 um within 1)")
    regfile_boxes = [boxes[name] for name in regfiles if name in boxes]
    south_ok = len(regfile_boxes) == 2 and all(box[1] - core[1] <= 0.1 for box in regfile_boxes) \
        and all("u_decoder" in name for name in regfiles)
    check.result("register files", south_ok, "under u_decoder, flush with the south edge (within 0.1 um)")

    # Halos
    halo_x = float(settings.get("macro_halo_x", "0"))
    halo_y = float(settings.get("macro_halo_y", "0"))
    intruders = []
    for name, item in design["components"].items():
        if item["master"] in (RAM, REGFILE) or item["x"] is None or item["master"] not in sizes:
            continue
        width, height = sizes[item["master"]]
        x, y = item["x"] / units, item["y"] / units
        for macro, box in boxes.items():
            if x < box[2] + halo_x and x + width > box[0] - halo_x and y < box[3] + halo_y and y + height > box[1] - halo_y:
                intruders.append(f"{name} near {macro}")
                break
    check.result("halos", halo_x >= 1.0 and halo_y >= 1.0 and not intruders,
                 f"{halo_x} x {halo_y} um kept clear" if not intruders else
                 f"{len(intruders)} cells inside a halo, first {intruders[:3]}")

    # Pins
    band_bottom = min((box[1] for box in deinterleave + interleave), default=die[3])
    west_strip_end = min((box[0] for box in deinterleave), default=die[2])
    wrong = []
    unplaced = []
    for name, pin in design["pins"].items():
        if pin["x"] is None:
            unplaced.append(name)
            continue
        x, y = pin["x"] / units, pin["y"] / units
        side = ("west" if abs(x - die[0]) < 1.0 else "east" if abs(x - die[2]) < 1.0
                else "south" if abs(y - die[1]) < 1.0 else "north" if abs(y - die[3]) < 1.0 else "inside")
        if name.startswith("pipe_rx_"):
            ok = side == "west" and y > die[1] + die_height / 2
        elif name.startswith("pipe_tx_"):
            ok = side == "west" and y < die[1] + die_height / 2
        elif name == "pclk":
            ok = side == "west" and abs(y - (die[1] + die_height / 2)) <= 0.1 * die_height
        elif name.startswith("fiber_") or name == "core_clk":
            ok = side == "east" and y < band_bottom
        elif name.startswith(("ring_", "scan_")) or name.endswith("_rst_n"):
            ok = side == "north" and x < west_strip_end
        else:
            ok = False
        if not ok:
            wrong.append(f"{name} on {side} at ({x:.1f}, {y:.1f})")
    check.result("pin sides", not wrong and not unplaced and design["pins"],
                 f"{len(design['pins'])} pins on their edges" if not wrong and not unplaced
                 else f"{len(wrong)} misplaced, {len(unplaced)} unplaced, first {(wrong + unplaced)[:4]}")

    missing_supply = {"VDD", "VSS"} - design["supply_pins"]
    check.result("supply pins", not missing_supply,
                 "VDD and VSS have pins" if not missing_supply else f"no pin for {sorted(missing_supply)}")

    # Layers
    pin_layers = {pin["layer"] for pin in design["pins"].values()}
    signal_top = settings.get("signal_layers", "").split("-")[-1]
    layers_ok = (pin_layers <= set(SIGNAL_LAYERS) and design["wire_layers"] <= set(SIGNAL_LAYERS)
                 and signal_top in SIGNAL_LAYERS and settings.get("top_signal_layer") == "M7")
    check.result("routing layers", layers_ok,
                 f"pins on {sorted(pin_layers)}, wires on {sorted(design['wire_layers']) or 'none yet'}, "
                 f"signal layers {settings.get('signal_layers')} (M1 to M7)")

    # Scan
    keep = settings.get("scan_keep_patterns", "").split()
    plain = [name for name, item in design["components"].items() if re.match(r"DFF[HL]Q", item["master"])
             and not any(fnmatch.fnmatchcase(name, pattern) for pattern in keep)]
    kept_scanned = [name for name, item in design["components"].items() if item["master"].startswith("SDF")
                    and any(fnmatch.fnmatchcase(name, pattern) for pattern in keep)]
    scan_count = sum(1 for item in design["components"].values() if item["master"].startswith("SDF"))
    check.result("scan flops", scan_count > 0 and not plain and not kept_scanned,
                 f"{scan_count} scan flops, {len(plain)} plain flops left outside the synchronizers, "
                 f"{len(kept_scanned)} synchronizer flops swapped")

    print(f"{check.passed} passed, {check.failed} failed")
    return 1 if check.failed else 0


if __name__ == "__main__":
    sys.exit(main())
