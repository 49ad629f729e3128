#!/usr/bin/env python3
"""Draw a lane's routing trial: its placed DEF with the global router's congested gcells and the
detailed router's violations."""

import argparse
import re
import sys
from pathlib import Path

import klayout.db as db

from floorplan_picture import (ORIENTS, SKIPPED_CLASSES, SUPPLY_USES, Failure, Picture, macro_box,
                               pin_band, placed, png_with_text, read_def, read_lef)

CELL_COLOUR = 0xD9D9D9
BANK_COLOUR = 0x8DB3DB
CDF_COLOUR = 0xB79BD3
PIN_COLOUR = 0x202020
BAND_COLOUR = 0x505050
VIOLATION_COLOUR = 0x0000FF
OVERFLOW_LOW = 0xFFE640
OVERFLOW_HIGH = 0xC81010
OVERFLOW_LEVELS = 8

# sizes in pixels, so that a zoom keeps its marks and text legible
PIN_MARK = 4
CROSS_ARM = 7
CROSS_WIDTH = 2.5
TEXT = 12
MEMORY_TEXT = 13
SWATCH = 11
MARGIN = 8

# the text font is proportional, so text is fitted by this share of its height per character
CHARACTER_WIDTH = 1.0


def read_text(path, what):
    try:
        return Path(path).read_text()
    except OSError as error:
        raise Failure(f"cannot read the {what} {path}: {error.strerror}")


def read_pins(path, text):
    section = re.search(r"^PINS (\d+) ;(.*?)^END PINS", text, re.M | re.S)
    if not section:
        raise Failure(f"{path}: no PINS section")
    rectangle = re.compile(r"\+\s*LAYER\s+\S+\s+(?:MASK\s+\d+\s+)?\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)")
    placement = re.compile(r"\+\s*(?:PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)")
    pins = []
    count = 0
    for item in section.group(2).split(";"):
        item = item.strip()
        if not item:
            continue
        count += 1
        name = item.split()[1].replace("\\", "")
        use = re.search(r"\+\s*USE\s+(\w+)", item)
        if use and use.group(1) in SUPPLY_USES:
            continue
        ports = re.split(r"\+\s*PORT\b", item)
        for port in ports[1:] or ports:
            shape = rectangle.search(port)
            where = placement.search(port)
            if not (shape and where):
                raise Failure(f"{path}: pin {name} has no placed shape")
            if where.group(3) not in ORIENTS:
                raise Failure(f"{path}: pin {name} has orientation {where.group(3)}")
            turn = db.Trans(ORIENTS[where.group(3)], int(where.group(1)), int(where.group(2)))
            pins.append((name, turn * db.Box(*(int(value) for value in shape.groups()))))
    if count != int(section.group(1)):
        raise Failure(f"{path}: {section.group(1)} pins declared, {count} read")
    return pins


def read_markers(path, what, units):
    """Entries of a router report, each a violation type, its lines and its box in database units."""
    text = read_text(path, what)
    blocks = re.split(r"^violation type:", text, flags=re.M)
    if blocks[0].strip():
        raise Failure(f"{path}: text before the first violation: {blocks[0].strip()[:80]}")
    box = re.compile(r"bbox = \(\s*(-?[\d.]+),\s*(-?[\d.]+)\s*\) - \(\s*(-?[\d.]+),\s*(-?[\d.]+)\s*\) on Layer \S+")
    markers = []
    for block in blocks[1:]:
        kind = block.splitlines()[0].strip()
        match = box.search(block)
        if not match:
            raise Failure(f"{path}: violation '{kind}' has no bbox")
        corners = [round(float(value) * units) for value in match.groups()[:4]]
        markers.append({"kind": kind, "text": block, "box": db.Box(*corners)})
    return markers


def read_congestion(path, units):
    # The overflow is the report's congestion figure, which is summed over the layers of a direction
    # and adds up to the router's total. Usage less capacity is summed before the subtraction, so it
    # understates a gcell whose overflow on one layer meets free tracks on another.
    comment = re.compile(r"comment: capacity:(-?\d+) usage:(-?\d+) congestion:(-?\d+)")
    gcells = {}
    for marker in read_markers(path, "congestion report", units):
        match = comment.search(marker["text"])
        if not marker["kind"].endswith("congestion") or not match:
            raise Failure(f"{path}: entry '{marker['kind']}' at {marker['box']} has no capacity, usage and congestion")
        key = marker["box"].to_s()
        gcell = gcells.setdefault(key, {"box": marker["box"], "overflow": 0, "load": 0.0, "tightest": ""})
        gcell["overflow"] += int(match.group(3))
        capacity, usage = int(match.group(1)), int(match.group(2))
        load = usage / capacity if capacity > 0 else float("inf")
        if load > gcell["load"]:
            gcell["load"] = load
            gcell["tightest"] = f"{marker['kind'].split()[0].lower()}, usage {usage} of capacity {capacity}"
    return list(gcells.values())


def tightest(found):
    """The gcell with the highest usage over capacity in one direction, and the congested gcells' share
    of all the die's gcells, which have the size of the reported ones."""
    gcell = max(found["gcells"], key=lambda item: item["load"])
    units = found["units"]
    centre = gcell["box"].center()
    size = gcell["box"].width() * gcell["box"].height()
    share = len(found["gcells"]) * size / (found["die"].width() * found["die"].height())
    return (f"tightest gcell at ({centre.x / units:.1f}, {centre.y / units:.1f}) um, {100 * gcell['load']:.0f}% "
            f"({gcell['tightest']}); congested gcells {100 * share:.1f}% of the die")


def memory_label(name):
    """Lines of a memory's label: its indexed scopes and its own name, or else its whole name."""
    parts = name.split(".")
    indexed = [part for part in parts[:-1] if "[" in part]
    return [" ".join(indexed), parts[-1]] if indexed else [name]


def find_objects(arguments):
    macros = {}
    for path in arguments.lef:
        read_text(path, "LEF")
        read_lef(path, macros)
    def_text = read_text(arguments.def_file, "placed DEF")
    lane = read_def(arguments.def_file)
    units = lane["units"]
    die = lane["die"]

    def master_of(component):
        if component["master"] not in macros:
            raise Failure(f"no LEF macro {component['master']} for {component['name']}")
        return macros[component["master"]]

    # memories by their role, the first scope of the instance name, and standard cells
    memories = []
    cells = []
    for item in lane["components"]:
        macro = master_of(item)
        trans = placed(item, macro, units)
        if macro["class"] == "BLOCK":
            shapes = [trans * db.Box(*(round(value * units) for value in rect))
                      for pin in macro["pins"] if pin["use"] not in SUPPLY_USES for rect in pin["rects"]]
            memories.append({"name": item["name"], "master": item["master"], "role": item["name"].split(".")[0],
                             "box": trans * macro_box(macro, units), "band": trans * pin_band(macro, units),
                             "pins": shapes})
        elif macro["class"].startswith("CORE") and macro["class"] not in SKIPPED_CLASSES:
            cells.append(trans * macro_box(macro, units))
    roles = sorted({memory["role"] for memory in memories})
    if roles != ["u_cdf", "u_reorder"]:
        raise Failure(f"{arguments.def_file}: memories of roles {roles}, not the CDF memory and the reorder banks")

    pins = read_pins(arguments.def_file, def_text)
    gcells = read_congestion(arguments.congestion, units)

    # A placement run again after the trial leaves reports of another layout beside the new DEF.
    if Path(arguments.def_file).stat().st_mtime > Path(arguments.congestion).stat().st_mtime:
        raise Failure(f"{arguments.def_file} is newer than {arguments.congestion}, so the trial was "
                      "routed on an older placement: run the trial again")
    violations = read_markers(arguments.drc, "violation report", units)
    for what, boxes in (("congested gcell", [gcell["box"] for gcell in gcells]),
                        ("violation", [violation["box"] for violation in violations])):
        outside = [box for box in boxes if not die.contains(box.p1) or not die.contains(box.p2)]
        if outside:
            raise Failure(f"{len(outside)} {what}s outside the die {die}, first {outside[0]}: a report of another layout?")

    return {"units": units, "die": die, "design": lane["design"], "memories": memories, "cells": cells,
            "pins": pins, "gcells": gcells, "violations": violations}


def counts(found, window=None):
    def inside(box):
        return window is None or box.overlaps(window)
    gcells = [gcell for gcell in found["gcells"] if inside(gcell["box"])]
    violations = [violation for violation in found["violations"] if inside(violation["box"])]
    return (f"{len(gcells)} congested gcells, {sum(gcell['overflow'] for gcell in gcells)} overflow tracks, "
            f"{len(violations)} router violations")


def blend(fraction):
    channels = [((OVERFLOW_LOW >> shift) & 0xFF) * (1 - fraction) + ((OVERFLOW_HIGH >> shift) & 0xFF) * fraction
                for shift in (16, 8, 0)]
    return (round(channels[0]) << 16) | (round(channels[1]) << 8) | round(channels[2])


def draw(found, view, width, window):
    units = found["units"]
    pixel = view.width() / width

    def size(pixels):
        return max(1, round(pixels * pixel))

    def visible(box, pixels):
        grow_x = max(0, (size(pixels) - box.width() + 1) // 2)
        grow_y = max(0, (size(pixels) - box.height() + 1) // 2)
        return box.enlarged(grow_x, grow_y)

    # styles, the later drawn over the earlier, with the last overflow level taking every larger one
    highest = max([gcell["overflow"] for gcell in found["gcells"]] + [1])
    levels = min(highest, OVERFLOW_LEVELS)
    masters = {memory["role"]: memory["master"] for memory in found["memories"]}
    styles = [
        ("cell", CELL_COLOUR, CELL_COLOUR, "standard cells"),
        ("u_reorder", BANK_COLOUR, PIN_COLOUR, f"{masters['u_reorder']} (reorder bank)"),
        ("u_cdf", CDF_COLOUR, PIN_COLOUR, f"{masters['u_cdf']} (CDF)"),
        ("band", BAND_COLOUR, BAND_COLOUR, "signal pin edge"),
        ("memory pins", PIN_COLOUR, PIN_COLOUR, None),
    ]
    for level in range(1, levels + 1):
        words = f"{level}+" if level == levels and highest > levels else f"{level}"
        styles.append((level, blend((level - 1) / max(levels - 1, 1)), None, words))
    styles += [
        ("violation", VIOLATION_COLOUR, VIOLATION_COLOUR, "router violation"),
        ("pins", PIN_COLOUR, PIN_COLOUR, "lane pins"),
    ]
    picture = Picture(units)
    layer = {name: picture.layer(str(name), fill, frame) for name, fill, frame, _ in styles}
    layer["outline"] = picture.layer("outline", None, 0x000000)

    # cells and memories
    die = found["die"]
    for box in found["cells"]:
        picture.box(layer["cell"], box)
    for memory in found["memories"]:
        picture.box(layer[memory["role"]], memory["box"])
        picture.box(layer["band"], memory["band"])
        for box in memory["pins"]:
            picture.box(layer["memory pins"], box)

    # congestion and violations
    for gcell in found["gcells"]:
        if gcell["overflow"] > 0:
            picture.box(layer[min(gcell["overflow"], levels)], gcell["box"])
    arm = size(CROSS_ARM)
    thickness = size(CROSS_WIDTH)
    for violation in found["violations"]:
        centre = violation["box"].center()
        low = thickness // 2
        high = thickness - low
        picture.box(layer["violation"], db.Box(centre.x - arm, centre.y - low, centre.x + arm, centre.y + high))
        picture.box(layer["violation"], db.Box(centre.x - low, centre.y - arm, centre.x + high, centre.y + arm))

    # lane pins and outline
    for _, box in found["pins"]:
        picture.box(layer["pins"], visible(box, PIN_MARK))
    picture.box(layer["outline"], die)

    # The legend stands under the view on paper that hides the layout beyond it, so its swatches
    # take layers of their own above the paper.
    paper = picture.layer("paper", 0xFFFFFF, 0xFFFFFF)
    entries = []
    for name, fill, frame, words in styles:
        if name == 1:
            entries.append((None, "overflow tracks"))
        if words:
            entries.append((picture.layer(f"legend {name}", fill, frame), words))
    swatch_frame = picture.layer("swatch frame", None, 0x000000)
    text_layer = picture.layer("text", 0x000000, 0x000000)

    # memory names on the part of each memory in view and off its pin edge, along the longer side
    for memory in found["memories"]:
        box = memory["box"]
        band = memory["band"]
        if band.left == box.left and band.right < box.right:
            box = db.Box(band.right, box.bottom, box.right, box.top)
        elif band.right == box.right and band.left > box.left:
            box = db.Box(box.left, box.bottom, band.left, box.top)
        elif band.bottom == box.bottom and band.top < box.top:
            box = db.Box(box.left, band.top, box.right, box.top)
        elif band.top == box.top and band.bottom > box.bottom:
            box = db.Box(box.left, box.bottom, box.right, band.bottom)
        box &= view
        if box.empty() or box.width() == 0 or box.height() == 0:
            continue
        lines = memory_label(memory["name"])
        vertical = box.height() > box.width()
        along, across = (box.height(), box.width()) if vertical else (box.width(), box.height())
        height = min(size(MEMORY_TEXT), 0.9 * along / (CHARACTER_WIDTH * max(map(len, lines))),
                     0.7 * across / len(lines))
        centre = box.center()
        for index, words in enumerate(lines):
            offset = round((index - (len(lines) - 1) / 2) * 1.3 * height)
            point = db.Point(centre.x + offset, centre.y) if vertical else db.Point(centre.x, centre.y - offset)
            picture.text(text_layer, words, point, height / units, vertical=vertical)

    # legend entries in rows as wide as the view, then the counts
    swatch = size(SWATCH)
    space = size(SWATCH / 2)
    text = size(TEXT)
    x = view.left + space
    y = view.bottom - space - swatch
    for entry_layer, words in entries:
        sample = swatch + space if entry_layer is not None else 0
        entry = sample + round(len(words) * CHARACTER_WIDTH * text) + 2 * space
        if x + entry > view.right and x > view.left + space:
            x = view.left + space
            y -= swatch + space
        if entry_layer is not None:
            picture.box(entry_layer, db.Box(x, y, x + swatch, y + swatch))
            picture.box(swatch_frame, db.Box(x, y, x + swatch, y + swatch))
        picture.text(text_layer, words, db.Point(x + sample, y + swatch // 2), text / units, left=True)
        x += entry
    lines = [f"lane: {counts(found)}"]
    if window:
        lines.append(f"window: {counts(found, window)}")
    for words in lines:
        y -= swatch + space
        picture.text(text_layer, words, db.Point(view.left + space, y + swatch // 2), text / units, left=True)
    sheet = db.Box(view.left, y - space, view.right, view.bottom)
    picture.box(paper, sheet)
    return picture, view + sheet


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="placed DEF of the lane")
    parser.add_argument("--lef", nargs="+", required=True, help="kit and memory LEFs")
    parser.add_argument("--congestion", required=True, help="the global router's congestion report")
    parser.add_argument("--drc", required=True, help="the detailed router's violation report, empty when clean")
    parser.add_argument("--window", nargs=4, type=float, metavar=("X0", "Y0", "X1", "Y1"),
                        help="draw only this region, in microns")
    parser.add_argument("--width", type=int, default=700, help="picture width in pixels")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    found = find_objects(arguments)
    units = found["units"]
    die = found["die"]
    region = die
    if arguments.window:
        x0, y0, x1, y1 = (round(value * units) for value in arguments.window)
        region = db.Box(x0, y0, x1, y1) & die
        if x0 >= x1 or y0 >= y1 or region.empty() or region.width() == 0 or region.height() == 0:
            raise Failure(f"window {arguments.window} does not cover part of the die {die}")
    view = region.enlarged(round(MARGIN * region.width() / (arguments.width - 2 * MARGIN)))
    picture, view_box = draw(found, view, arguments.width, region if arguments.window else None)
    data = picture.render(view_box, arguments.width)

    summary = counts(found)
    note = (f"Generated by scripts/route_trial_picture.py from {arguments.def_file}, {arguments.congestion} "
            f"and {arguments.drc}. Lane {found['design']}: {summary}.")
    if arguments.window:
        note += f" Window {' '.join(f'{value:g}' for value in arguments.window)} um: {counts(found, region)}."
    Path(arguments.out).write_bytes(png_with_text(data, [("Software", "scripts/route_trial_picture.py"),
                                                         ("Comment", note)]))

    print(f"memories: {', '.join(memory['name'] for memory in found['memories'])}")
    print(f"lane pins: {len(found['pins'])}, cells: {len(found['cells'])}")
    print(f"lane: {summary}")
    if found["gcells"]:
        print(f"highest gcell overflow: {max(gcell['overflow'] for gcell in found['gcells'])} tracks")
        print(tightest(found))
    if arguments.window:
        print(f"window: {counts(found, region)}")
    print(f"picture: {arguments.out}")


if __name__ == "__main__":
    try:
        main()
    except (Failure, OSError) as error:
        print(f"route_trial_picture: {error}", file=sys.stderr)
        sys.exit(1)
