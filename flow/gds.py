"""GDS merge"""

import argparse
import fnmatch
import re
import sys
from xml.etree import ElementTree

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--gds", action="append", required=True)
    parser.add_argument("--technology", required=True)
    parser.add_argument("--allow-empty", default="", help="glob of masters that may have no GDS")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # Read the routed design with the platform's layer map
    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.lef_files = args.lef
    config.read_lef_with_def = False
    config.produce_obstructions = False
    config.produce_blockages = False
    technology = ElementTree.parse(args.technology).getroot()
    config.dbu = float(technology.findtext("reader-options/lefdef/dbu"))
    text = technology.findtext("reader-options/lefdef/layer-map")
    entries = re.findall(r"'([^']+)'", text or "")
    if not entries:
        sys.exit(f"gds: FAIL no LEF/DEF layer map in {args.technology}")
    mapping = db.LayerMap()
    for index, entry in enumerate(entries):
        mapping.map(entry, index)
    config.layer_map = mapping
    config.create_other_layers = False
    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.top_cell()
    print(f"gds: read {args.def_file}, top cell {top.name}, dbu {layout.dbu}")

    # Replace each master's LEF view by its GDS
    macros = set()
    for path in args.lef:
        with open(path) as handle:
            macros.update(re.findall(r"^MACRO\s+(\S+)", handle.read(), flags=re.M))
    masters = {cell.name: cell for cell in map(layout.cell, top.called_cells()) if cell.name in macros}
    filled = set()
    for path in args.gds:
        library = db.Layout()
        library.read(path)
        if abs(library.dbu - layout.dbu) > 1e-12:
            sys.exit(f"gds: FAIL {path} has a unit of {library.dbu} um, the design {layout.dbu} um")
        for name, cell in masters.items():
            source = library.cell(name)
            if source is None or name in filled:
                continue
            cell.clear()
            cell.copy_tree(source)
            filled.add(name)
        print(f"gds: merged {path}")

    # Stop on a master without layout, unless it may stay empty
    missing = sorted(name for name in masters if name not in filled)
    allowed = [name for name in missing if args.allow_empty and fnmatch.fnmatch(name, args.allow_empty)]
    for name in allowed:
        print(f"gds: {name} has no GDS and stays a black box with its LEF pins")
    faults = [name for name in missing if name not in allowed]
    for name in faults:
        print(f"gds: FAIL {name} has no GDS")
    if faults:
        sys.exit(1)

    layout.write(args.out)
    print(f"gds: wrote {args.out} with {len(filled)} masters from GDS and {len(allowed)} black boxes")


if __name__ == "__main__":
    main()
