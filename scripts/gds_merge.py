"""GDS of the routed layout: the DEF with the kit's cell layouts merged in.

Usage: gds_merge.py DEF GDS --lyt LYT --lef LEF... --cells GDS... --empty PATTERN...

The LEF files are given with full paths, because a technology file finds
its LEF files relative to the DEF, and a DEF from another folder then loses
its vias with only a warning. Cells that match an --empty pattern have no
layout in the kit and stay as their LEF abstracts.
"""

import argparse
import fnmatch
import re
import sys

import klayout.db as db


def via_usage(def_path, via_names):
    """Number of via placements in the routing of the DEF."""
    count = 0
    token = re.compile(r"\)\s+([A-Za-z_][\w]*)")
    in_routing = False
    with open(def_path) as stream:
        for line in stream:
            if line.startswith(("NETS", "SPECIALNETS")):
                in_routing = True
            elif line.startswith(("END NETS", "END SPECIALNETS")):
                in_routing = False
            elif in_routing:
                for name in token.findall(line):
                    if name in via_names:
                        repeat = re.search(name + r"\s+DO\s+(\d+)\s+BY\s+(\d+)", line)
                        count += int(repeat.group(1)) * int(repeat.group(2)) if repeat else 1
    return count


def def_via_names(def_path, lef_paths):
    names = set()
    pattern = re.compile(r"^\s*(?:VIA|-)\s+(\S+)")
    for path in lef_paths:
        with open(path) as stream:
            for line in stream:
                if line.startswith("VIA "):
                    names.add(line.split()[1])
    with open(def_path) as stream:
        inside = False
        for line in stream:
            if line.startswith("VIAS"):
                inside = True
            elif line.startswith("END VIAS"):
                break
            elif inside:
                found = pattern.match(line)
                if found:
                    names.add(found.group(1))
    return names


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_path")
    parser.add_argument("gds_path")
    parser.add_argument("--lyt", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--cells", nargs="+", required=True)
    parser.add_argument("--empty", nargs="*", default=[])
    args = parser.parse_args()

    technology = db.Technology()
    technology.load(args.lyt)
    options = technology.load_layout_options
    options.lefdef_config.lef_files = args.lef
    options.lefdef_config.read_lef_with_def = False

    layout = db.Layout()
    layout.read(args.def_path, options)
    top = layout.top_cell()
    abstract = {layout.cell(index).name for index in top.called_cells()}

    # kit cells over their abstracts
    merge = db.LoadLayoutOptions()
    merge.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.OverwriteCell
    drawn = set()
    for path in args.cells:
        library = db.Layout()
        library.read(path)
        drawn |= {cell.name for cell in library.each_cell()}
        layout.read(path, merge)

    # The reader makes a cell VIA_NAME for each via of the DEF.
    via_names = def_via_names(args.def_path, args.lef)
    via_cells = {"VIA_" + name for name in via_names}
    missing = sorted(
        name for name in abstract
        if name not in drawn and name not in via_cells
        and not any(fnmatch.fnmatch(name, pattern) for pattern in args.empty)
    )
    if missing:
        sys.exit("gds_merge: no layout for " + ", ".join(missing))
    kept = sorted(name for name in abstract if any(fnmatch.fnmatch(name, p) for p in args.empty))
    print("gds_merge: kept as abstracts: " + (", ".join(kept) or "none"))

    # Unused cells of the libraries are dropped, so the GDS holds one top.
    for index in list(layout.each_top_cell()):
        if index != top.cell_index():
            layout.prune_cell(index, -1)

    # vias of the routing
    expected = via_usage(args.def_path, via_names)
    placed = 0
    for instance in top.each_inst():
        if instance.cell.name in via_cells:
            placed += instance.size()
    print(f"gds_merge: {placed} vias in the GDS, {expected} in the DEF")
    if placed < expected:
        sys.exit("gds_merge: the GDS lost vias of the DEF")

    layout.write(args.gds_path)
    print(f"gds_merge: wrote {args.gds_path} with top cell {top.name}")


if __name__ == "__main__":
    main()
