#!/usr/bin/env python3
"""Stream a routed DEF to GDS with the layouts of its cells, which stay instances."""

import argparse
import re
import sys
from pathlib import Path

import klayout.db as db


def read_def(def_path, lyt_path, lef_paths):
    technology = db.Technology()
    technology.load(str(lyt_path))
    options = technology.load_layout_options
    lefdef = options.lefdef_config
    # the technology file names its LEF relative to its own folder, so every LEF is given here in full
    lefdef.lef_files = [str(Path(lef).resolve()) for lef in lef_paths]
    lefdef.read_lef_with_def = False
    layout = db.Layout()
    layout.read(str(def_path), options)
    return layout


def lef_macros(lef_paths):
    names = set()
    for lef in lef_paths:
        for line in Path(lef).read_text(errors="replace").splitlines():
            words = line.split()
            if len(words) == 2 and words[0] == "MACRO":
                names.add(words[1])
    return names


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True, help="routed DEF")
    parser.add_argument("--lyt", required=True, help="the platform's KLayout technology, with its layer map")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then the cells' and macros' LEF")
    parser.add_argument("--gds", nargs="+", required=True, help="GDS libraries of the cells")
    parser.add_argument("--allow-empty", default="", help="regular expression of cells that keep their LEF view")
    parser.add_argument("--out", required=True, help="GDS to write")
    args = parser.parse_args()

    layout = read_def(args.def_path, args.lyt, args.lef)
    top = layout.top_cell()

    # each cell placed in the DEF takes its drawn layout in place of its LEF view
    drawn = {}
    libraries = []
    for gds in args.gds:
        library = db.Layout()
        library.read(gds)
        libraries.append(library)
        for cell in library.each_cell():
            drawn.setdefault(cell.name, cell)

    # vias that the reader made from the LEF and DEF are not cells of a library
    macros = lef_macros(args.lef)
    missing = []
    replaced = 0
    for cell_index in top.called_cells():
        cell = layout.cell(cell_index)
        if cell.name not in macros:
            continue
        source = drawn.get(cell.name)
        if source is None:
            if not args.allow_empty or not re.fullmatch(args.allow_empty, cell.name):
                missing.append(cell.name)
            continue
        cell.clear()
        cell.copy_tree(source)
        replaced += 1
    if missing:
        sys.exit(f"gds_merge: no layout for {', '.join(sorted(missing))}")

    for cell in list(layout.top_cells()):
        if cell.cell_index() != top.cell_index():
            cell.prune_cell()

    # the chip's GDS holds nothing of the level outside its die
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", Path(args.def_path).read_text())
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", Path(args.def_path).read_text())
    if not die or not units:
        sys.exit(f"gds_merge: {args.def_path} has no die area or units")
    x0, y0, x1, y1 = (int(value) / int(units.group(1)) for value in die.groups())
    outline = db.DBox(x0, y0, x1, y1)
    extent = top.dbbox()
    print(f"gds_merge: die {outline}, layout extent {extent}")
    overhang = outline_overhang(outline, extent)
    if overhang:
        sys.exit(f"gds_merge: the layout reaches outside the die by {overhang}")

    layout.write(args.out)
    print(f"gds_merge: {args.out}, top {top.name}, {replaced} cells from {len(args.gds)} libraries")


def outline_overhang(outline, extent):
    sides = {
        "west": outline.left - extent.left,
        "south": outline.bottom - extent.bottom,
        "east": extent.right - outline.right,
        "north": extent.top - outline.top,
    }
    return ", ".join(f"{1000 * value:.0f} nm {side}" for side, value in sides.items() if value > 0.5e-3)


if __name__ == "__main__":
    main()
