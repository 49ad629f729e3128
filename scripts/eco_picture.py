#!/usr/bin/env python3
"""Draw the region of a metal-only ECO from the ECO's DEF: the cells as grey boxes, the spares that
the ECO uses, the other cells on its nets, and the wiring of its nets, each net in its own colour.
Other nets' wiring is not drawn."""

import argparse
import re
import sys
from pathlib import Path

import klayout.db as db

from floorplan_picture import Failure, Picture, placed, macro_box, png_with_text, read_def, read_lef

NET_COLOURS = [0xD62728, 0x1F77B4, 0x2CA02C, 0x9467BD, 0xFF7F0E, 0x8C564B, 0xE377C2, 0x17BECF]
CELL = (0xD9D9D9, 0xBEBEBE)
SPARE = (0xFFFFFF, 0x404040)
USED = (0xFFD23F, 0x202020)
JOINED = (0xA6A6A6, 0x202020)
MARGIN = 4.0
WIRE_WIDTH = 0.12


def read_nets(path, names):
    """Pins and wire segments of the named nets, each segment as two points in DEF units."""
    text = Path(path).read_text()
    section = re.search(r"^NETS \d+ ;\n(.*?)^END NETS$", text, re.S | re.M)
    if not section:
        raise Failure(f"{path}: no NETS section")
    nets = {}
    for entry in re.finditer(r"^\s*- (\S+)(.*?);\s*$", section.group(1), re.S | re.M):
        name = entry.group(1).replace("\\", "")
        if name not in names:
            continue
        head, _, routing = entry.group(2).partition("+ ROUTED")
        pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head.split("+")[0])
        segments = []
        for element in re.split(r"\bNEW\b", routing):
            points = re.findall(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)", element)
            last = None
            for x, y in points:
                point = (int(x) if x != "*" else last[0], int(y) if y != "*" else last[1])
                if last is not None and "RECT" not in element:
                    segments.append((last, point))
                last = point
        nets[name] = {"pins": [(instance.replace("\\", ""), pin) for instance, pin in pins], "segments": segments}
    missing = sorted(set(names) - set(nets))
    if missing:
        raise Failure(f"{path}: no net {', '.join(missing)}")
    return nets


def read_spares(path):
    spares = {}
    for line in Path(path).read_text().splitlines():
        if line.startswith("#") or not line.strip():
            continue
        name, master, cluster, connections = line.split("\t")
        spares[name] = {"master": master, "cluster": int(cluster),
                        "nets": [pair.split("=", 1)[1] for pair in connections.split()]}
    if not spares:
        raise Failure(f"{path}: no spare listed")
    return spares


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True, help="routed DEF after the ECO")
    parser.add_argument("--eco-spares", required=True, help="the ECO's list of the spares that it uses")
    parser.add_argument("--lef", nargs="+", required=True, help="kit and macro LEFs")
    parser.add_argument("--prefix", required=True, help="instance prefix of the spare cells")
    parser.add_argument("--width", type=int, default=900, help="picture width in pixels")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    macros = {}
    for path in arguments.lef:
        read_lef(path, macros)
    design = read_def(arguments.def_path)
    units = design["units"]
    spares = read_spares(arguments.eco_spares)
    net_names = sorted({net for spare in spares.values() for net in spare["nets"]})
    nets = read_nets(arguments.def_path, set(net_names))

    # the region: every pin of the ECO's nets and every segment of their wiring
    components = {component["name"]: component for component in design["components"]}
    joined = {instance for net in nets.values() for instance, _ in net["pins"] if instance != "PIN"}
    region = db.Box()
    boxes = {}
    for name in joined:
        component = components.get(name)
        if component is None or component["master"] not in macros:
            raise Failure(f"{arguments.def_path}: no placed cell {name} with a LEF")
        macro = macros[component["master"]]
        boxes[name] = placed(component, macro, units) * macro_box(macro, units)
        region += boxes[name]
    for net in nets.values():
        for start, end in net["segments"]:
            region += db.Point(*start)
            region += db.Point(*end)
    region = region.enlarged(round(MARGIN * units))

    picture = Picture(units)
    cell_layer = picture.layer("cells", *CELL)
    spare_layer = picture.layer("spares", *SPARE)
    joined_layer = picture.layer("joined", *JOINED)
    used_layer = picture.layer("used", *USED)
    net_layers = [picture.layer(name, colour, colour)
                  for name, colour in zip(net_names, NET_COLOURS * (len(net_names) // len(NET_COLOURS) + 1))]
    text_layer = picture.layer("text", 0x000000, 0x000000)

    for component in design["components"]:
        macro = macros.get(component["master"])
        if macro is None or macro["class"].startswith(("BLOCK", "CORE SPACER", "CORE WELLTAP")):
            continue
        box = placed(component, macro, units) * macro_box(macro, units)
        if not box.overlaps(region):
            continue
        if component["name"] in spares:
            continue
        if component["name"] in joined:
            picture.box(joined_layer, box)
        elif component["name"].startswith(arguments.prefix):
            picture.box(spare_layer, box)
        else:
            picture.box(cell_layer, box)

    half_width = round(WIRE_WIDTH * units / 2)
    for name, layer in zip(net_names, net_layers):
        for start, end in nets[name]["segments"]:
            segment = db.Box(db.Point(*start), db.Point(*end))
            picture.box(layer, segment.enlarged(half_width))
    # the spares used, enlarged to stay visible
    for name in spares:
        picture.box(used_layer, boxes[name].enlarged(round(0.3 * units)))

    # legend under the region, in lines as wide as the region, its text scaled to the region
    label = region.width() / units / 70
    swatch = round(label * units)
    space = swatch // 2
    x = region.left
    y = region.bottom - swatch - space
    entries = [(used_layer, "spares used"), (joined_layer, "other cells on the ECO's nets"),
               (spare_layer, "unused spares"), (cell_layer, "cells")] + list(zip(net_layers, net_names))
    for layer, words in entries:
        width = swatch + 3 * space + round(len(words) * 0.9 * label * units)
        if x + width > region.right and x > region.left:
            x = region.left
            y -= swatch + space
        picture.box(layer, db.Box(x, y, x + swatch, y + swatch))
        picture.text(text_layer, words, db.Point(x + swatch + space, y + swatch // 2), label, left=True)
        x += width
    view = db.Box(region.left, y - space, region.right, region.top)

    data = picture.render(view, arguments.width)
    note = f"Generated by scripts/eco_picture.py from {arguments.def_path} and {arguments.eco_spares}."
    Path(arguments.out).write_bytes(png_with_text(data, [("Software", "scripts/eco_picture.py"), ("Comment", note)]))
    print(f"eco picture: {len(spares)} spares, {len(net_names)} nets, {len(joined)} cells on them, "
          f"region {region.width() / units:.1f} x {region.height() / units:.1f} um: {arguments.out}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Failure as failure:
        print(f"eco_picture: {failure}")
        sys.exit(1)
