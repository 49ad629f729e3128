#!/usr/bin/env python3
"""Draw the floorplan of the routed top from its DEF, the routed lane's DEF and the LEFs."""

import argparse
import re
import subprocess
import sys
import zlib
from pathlib import Path

import klayout.db as db
import klayout.lay as lay

ORIENTS = {
    "N": db.Trans.R0, "S": db.Trans.R180, "W": db.Trans.R90, "E": db.Trans.R270,
    "FN": db.Trans.M90, "FS": db.Trans.M0, "FW": db.Trans.M45, "FE": db.Trans.M135,
}
SKIPPED_CLASSES = {"CORE SPACER", "CORE WELLTAP"}
SUPPLY_USES = {"POWER", "GROUND"}

# fill and frame colours, drawn in this order
STYLES = {
    "die": (0xFFFFFF, 0x303030),
    "strip": (0xF2E6C9, 0xF2E6C9),
    "channel": (0xDCEBD5, 0xDCEBD5),
    "spine": (0xD6E4F2, 0xD6E4F2),
    "cell": (0xBEBEBE, 0xBEBEBE),
    "lane": (0xF8F8F8, 0x202020),
    "added": (0xE0218A, 0xE0218A),
    "spare_top": (0x1F1FD1, 0x202020),
    "spare_lane": (0x2CA02C, 0x202020),
}
MEMORY_COLOURS = [0x5B8FC9, 0xE39B4A, 0x7DB46C, 0xB07CC6]
STAGE_COLOURS = [0xC0392B, 0x7D3C98, 0x1E8449, 0xB9770E]
DARK = 0x202020

# sizes in microns
PIN_BAND = 1.2
LANE_LABEL = 6.0
LABEL = 4.0
MARGIN = 3.0

# the text font is proportional, so legend entries are spaced by this share of the text height per
# character
CHARACTER_WIDTH = 0.9


class Failure(Exception):
    pass


def plain(name):
    return name.replace("\\", "")


def read_lef(path, macros):
    macro = pin = None
    definitions = False
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        words = line.replace(";", " ; ").split()
        if not words or words[0].startswith("#"):
            continue
        key = words[0]
        if definitions or key == "PROPERTYDEFINITIONS":
            definitions = words[:2] != ["END", "PROPERTYDEFINITIONS"]
            continue
        if macro is None:
            if key == "MACRO":
                macro = {"name": words[1], "class": "", "size": None, "pins": []}
            continue

        if pin is not None:
            if key == "USE":
                pin["use"] = words[1]
            elif key == "RECT":
                values = [word for word in words[1:] if word != ";"]
                if values[0] == "MASK":
                    values = values[2:]
                try:
                    pin["rects"].append(tuple(float(value) for value in values[:4]))
                except ValueError:
                    raise Failure(f"{path}:{number}: unparsed RECT: {line.strip()}")
            elif key == "END" and words[1:2] == [pin["name"]]:
                macro["pins"].append(pin)
                pin = None
            continue

        if key == "CLASS":
            macro["class"] = " ".join(word for word in words[1:] if word != ";")
        elif key == "SIZE":
            if len(words) < 4 or words[2] != "BY":
                raise Failure(f"{path}:{number}: unparsed SIZE: {line.strip()}")
            macro["size"] = (float(words[1]), float(words[3]))
        elif key == "ORIGIN" and (float(words[1]), float(words[2])) != (0.0, 0.0):
            raise Failure(f"{path}:{number}: macro {macro['name']} has an origin away from 0 0")
        elif key == "PIN":
            pin = {"name": words[1], "use": "SIGNAL", "rects": []}
        elif key == "END" and words[1:2] == [macro["name"]]:
            if macro["size"] is None:
                raise Failure(f"{path}: macro {macro['name']} has no SIZE")
            macros[macro["name"]] = macro
            macro = None
    if macro is not None:
        raise Failure(f"{path}: macro {macro['name']} has no END")


def read_def(path):
    text = Path(path).read_text()
    design = re.search(r"^DESIGN (\S+) ;", text, re.M)
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    if not (design and units and die):
        raise Failure(f"{path}: no DESIGN, UNITS or rectangular DIEAREA")
    section = re.search(r"^COMPONENTS (\d+) ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section:
        raise Failure(f"{path}: no COMPONENTS section")

    record = re.compile(r"-\s+(\S+)\s+(\S+)(.*)", re.S)
    placement = re.compile(r"\+\s*(?:PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)")
    components = []
    unplaced = []
    for item in section.group(2).split(";"):
        item = item.strip()
        if not item:
            continue
        match = record.fullmatch(item)
        if not match:
            raise Failure(f"{path}: unparsed component: {item[:80]}")
        name, master = plain(match.group(1)), match.group(2)
        where = placement.search(match.group(3))
        if not where:
            unplaced.append(name)
            continue
        if where.group(3) not in ORIENTS:
            raise Failure(f"{path}: component {name} has orientation {where.group(3)}")
        components.append({"name": name, "master": master, "x": int(where.group(1)),
                           "y": int(where.group(2)), "orient": where.group(3)})
    read = len(components) + len(unplaced)
    if read != int(section.group(1)):
        raise Failure(f"{path}: {section.group(1)} components declared, {read} read")

    return {
        "design": design.group(1),
        "units": int(units.group(1)),
        "die": db.Box(*(int(value) for value in die.groups())),
        "components": components,
    }


def read_bus_stages(settings):
    script = f"source {{{settings}}}\nforeach stage $bus_stages {{puts [lindex $stage 0]}}\n"
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True)
    if result.returncode or not result.stdout.split():
        raise Failure(f"{settings}: no bus_stages: {result.stderr.strip()}")
    return result.stdout.split()


def macro_box(macro, units):
    width, height = macro["size"]
    return db.Box(0, 0, round(width * units), round(height * units))


def placed(component, macro, units):
    """Transformation of a DEF component, whose location is the lower left corner of its turned box."""
    turn = db.Trans(ORIENTS[component["orient"]], 0, 0)
    corner = turn * macro_box(macro, units)
    return db.Trans(component["x"] - corner.left, component["y"] - corner.bottom) * turn


def pin_band(macro, units):
    """Band along the macro edge nearest its signal pins, over the span that they take."""
    shapes = [rect for pin in macro["pins"] if pin["use"] not in SUPPLY_USES for rect in pin["rects"]]
    if not shapes:
        raise Failure(f"macro {macro['name']} has no signal pin shape")
    left = min(rect[0] for rect in shapes)
    bottom = min(rect[1] for rect in shapes)
    right = max(rect[2] for rect in shapes)
    top = max(rect[3] for rect in shapes)
    width, height = macro["size"]
    distances = {"west": left, "east": width - right, "south": bottom, "north": height - top}
    band = {
        "west": (0, bottom, PIN_BAND, top),
        "east": (width - PIN_BAND, bottom, width, top),
        "south": (left, 0, right, PIN_BAND),
        "north": (left, height - PIN_BAND, right, height),
    }[min(distances, key=distances.get)]
    return db.Box(*(round(value * units) for value in band))


def gaps(spans):
    spans = sorted(spans)
    return [(first[1], second[0]) for first, second in zip(spans, spans[1:]) if second[0] > first[1]]


def find_objects(arguments):
    macros = {}
    for path in arguments.lef:
        read_lef(path, macros)
    top = read_def(arguments.top)
    lane = read_def(arguments.lane)
    units = top["units"]
    if lane["units"] != units:
        raise Failure("the top and the lane DEFs use different units")

    def master_of(component):
        if component["master"] not in macros:
            raise Failure(f"no LEF macro {component['master']} for {component['name']}")
        return macros[component["master"]]

    def shape(component):
        return placed(component, master_of(component), units) * macro_box(master_of(component), units)

    # lanes: instances of the lane DEF's design, on its abstract
    lane_macro = macros.get(lane["design"])
    if lane_macro is None or lane_macro["class"] != "BLOCK":
        raise Failure(f"no block abstract {lane['design']} among the LEFs")
    if macro_box(lane_macro, units) != lane["die"]:
        raise Failure(f"abstract {lane['design']} is {lane_macro['size']}, its DEF die is {lane['die']}")
    lanes = sorted((item for item in top["components"] if item["master"] == lane["design"]),
                   key=lambda item: item["name"])
    if not lanes:
        raise Failure(f"{arguments.top}: no instance of {lane['design']}")
    for item in lanes:
        item["trans"] = placed(item, lane_macro, units)
        item["box"] = item["trans"] * macro_box(lane_macro, units)

    # memories: blocks of the lane, each with its place in every lane, and blocks of the top
    lane_memories = [item for item in lane["components"] if master_of(item)["class"] == "BLOCK"]
    if not lane_memories:
        raise Failure(f"{arguments.lane}: no memory")
    memories = []
    for item in lanes:
        for memory in lane_memories:
            trans = item["trans"] * placed(memory, master_of(memory), units)
            memories.append((memory, trans * macro_box(master_of(memory), units),
                             trans * pin_band(master_of(memory), units)))
    for memory in top["components"]:
        if memory["master"] != lane["design"] and master_of(memory)["class"] == "BLOCK":
            trans = placed(memory, master_of(memory), units)
            memories.append((memory, trans * macro_box(master_of(memory), units),
                             trans * pin_band(master_of(memory), units)))

    # bus stage flops by the register names in the top's settings
    stages = []
    for prefix in read_bus_stages(arguments.settings):
        flops = [shape(item) for item in top["components"] if item["name"].startswith(prefix + "[")]
        if not flops:
            raise Failure(f"{arguments.top}: no flop of bus stage {prefix}")
        stages.append((prefix, flops))
    stage_names = {item["name"] for item in top["components"]
                   if any(item["name"].startswith(prefix + "[") for prefix, _ in stages)}

    # the top's own cells, without fillers, taps and the bus stages, and apart those that a start
    # layout lacks, such as an ECO's
    start_names = None
    if arguments.start:
        start_names = {item["name"] for item in read_def(arguments.start)["components"]}
    cells = []
    added = []
    for item in top["components"]:
        if item["name"] in stage_names or not master_of(item)["class"].startswith("CORE") \
                or master_of(item)["class"] in SKIPPED_CLASSES:
            continue
        if start_names is not None and item["name"] not in start_names:
            added.append(shape(item))
        else:
            cells.append(shape(item))

    # spare clusters by the instance prefix: the box around each cluster's cells, the top's own and
    # those of every lane
    def clusters(components, trans):
        boxes = {}
        pattern = re.compile(rf"^{re.escape(arguments.spares)}(\d+)_")
        for item in components:
            match = pattern.match(item["name"])
            if match:
                box = trans * shape(item)
                number = int(match.group(1))
                boxes[number] = boxes[number] + box if number in boxes else box
        return boxes

    top_spares, lane_spares = {}, []
    if arguments.spares:
        top_spares = clusters(top["components"], db.Trans())
        lane_own = clusters(lane["components"], db.Trans())
        if not top_spares or not lane_own:
            raise Failure(f"no spare cluster named {arguments.spares}* in the top or the lane")
        for item in lanes:
            lane_spares += [item["trans"] * box for box in lane_own.values()]

    # strips, spine and channels: the die less the lane rows and columns
    die = top["die"]
    columns = sorted({(item["box"].left, item["box"].right) for item in lanes})
    rows = sorted({(item["box"].bottom, item["box"].top) for item in lanes})
    if len(columns) * len(rows) != len(lanes):
        raise Failure("the lanes do not stand in rows and columns")
    lane_area = db.Box(columns[0][0], rows[0][0], columns[-1][1], rows[-1][1])
    strips = {
        "west": db.Box(die.left, die.bottom, lane_area.left, die.top),
        "east": db.Box(lane_area.right, die.bottom, die.right, die.top),
        "north": db.Box(lane_area.left, lane_area.top, lane_area.right, die.top),
    }
    if any(box.empty() or box.width() <= 0 or box.height() <= 0 for box in strips.values()):
        raise Failure("the die has no west, east or north strip beside the lanes")
    channels = [db.Box(low, lane_area.bottom, high, lane_area.top) for low, high in gaps(columns)]
    spines = [db.Box(lane_area.left, low, lane_area.right, high) for low, high in gaps(rows)]
    if not spines:
        raise Failure("the lane rows have no spine between them")

    # lane names go on the lane's middle line, in the longest stretch of it without a memory
    frame = lane["die"]
    middle = frame.center().x
    spans = [(box.bottom, box.top) for box in map(shape, lane_memories) if box.left <= middle <= box.right]
    low, high = max(gaps([(frame.bottom, frame.bottom)] + spans + [(frame.top, frame.top)]),
                    key=lambda span: span[1] - span[0])
    label_point = db.Point(middle, (low + high) // 2)

    roles = {}
    for memory in lane_memories:
        roles.setdefault(memory["master"], memory["name"].split(".")[0])

    return {
        "units": units, "die": die, "lanes": lanes, "lane_band": pin_band(lane_macro, units),
        "label_point": label_point, "memories": memories, "roles": roles, "stages": stages,
        "cells": cells, "added": added, "top_spares": top_spares, "lane_spares": lane_spares, "start": arguments.start, "strips": strips, "channels": channels, "spines": spines,
        "memory_count": len(lane_memories),
    }


class Picture:
    def __init__(self, units):
        self.units = units
        self.layout = db.Layout()
        self.layout.dbu = 1.0 / units
        self.cell = self.layout.create_cell("floorplan")
        self.layers = []

    def layer(self, name, fill, frame):
        index = self.layout.layer(len(self.layers) + 1, 0, name)
        self.layers.append((index, fill, frame))
        return index

    def box(self, layer, box):
        self.cell.shapes(layer).insert(box)

    def text(self, layer, words, point, height, vertical=False, left=False):
        label = db.Text(words, db.Trans(db.Trans.R90 if vertical else db.Trans.R0, point.x, point.y))
        label.size = round(height * self.units)
        label.halign = db.HAlign.HAlignLeft if left else db.HAlign.HAlignCenter
        label.valign = db.VAlign.VAlignCenter
        self.cell.shapes(layer).insert(label)

    def render(self, view_box, width):
        view = lay.LayoutView()
        view.set_config("background-color", "#ffffff")
        view.set_config("grid-visible", "false")
        view.set_config("grid-show-ruler", "false")
        view.set_config("text-font", "2")
        view.set_config("apply-text-trans", "true")
        view.set_config("drawing-workers", "1")
        view.show_layout(self.layout, False)
        view.clear_layers()

        # later layers are drawn over earlier ones
        for index, fill, frame in self.layers:
            properties = lay.LayerPropertiesNode()
            properties.source = f"{self.layout.get_info(index).layer}/0@1"
            properties.frame_color = frame
            if fill is None:
                properties.dither_pattern = 1
            else:
                properties.fill_color = fill
                properties.dither_pattern = 0
            properties.width = 1
            view.insert_layer(view.end_layers(), properties)
        view.max_hier()

        target = view_box.to_dtype(self.layout.dbu)
        height = round(width * target.height() / target.width())
        return view.get_pixels_with_options(width, height, 1, 2, 0.0, target).to_png_data()


def png_with_text(data, entries):
    """Add tEXt chunks after the header chunk, which is always the first."""
    if data[:8] != b"\x89PNG\r\n\x1a\n" or data[12:16] != b"IHDR":
        raise Failure("the renderer gave no PNG")
    header_end = 8 + 12 + int.from_bytes(data[8:12], "big")
    chunks = b""
    for key, value in entries:
        body = key.encode("latin-1") + b"\0" + value.encode("latin-1")
        chunks += len(body).to_bytes(4, "big") + b"tEXt" + body + zlib.crc32(b"tEXt" + body).to_bytes(4, "big")
    return data[:header_end] + chunks + data[header_end:]


def draw(found):
    units = found["units"]
    die = found["die"]
    picture = Picture(units)
    layer = {name: picture.layer(name, *colours) for name, colours in STYLES.items()}
    masters = sorted({memory["master"] for memory, _, _ in found["memories"]})
    if len(masters) > len(MEMORY_COLOURS) or len(found["stages"]) > len(STAGE_COLOURS):
        raise Failure("more memory types or bus stages than colours")
    memory_layer = {master: picture.layer(master, colour, DARK) for master, colour in zip(masters, MEMORY_COLOURS)}
    layer["pins"] = picture.layer("pins", DARK, DARK)
    stage_layers = [picture.layer(prefix, colour, colour)
                    for (prefix, _), colour in zip(found["stages"], STAGE_COLOURS)]
    layer["outline"] = picture.layer("outline", None, 0x000000)
    layer["text"] = picture.layer("text", 0x000000, 0x000000)

    # areas of the top and its own cells
    picture.box(layer["die"], die)
    for box in found["strips"].values():
        picture.box(layer["strip"], box)
    for box in found["channels"]:
        picture.box(layer["channel"], box)
    for box in found["spines"]:
        picture.box(layer["spine"], box)
    for box in found["cells"]:
        picture.box(layer["cell"], box)

    # lanes and memories, each with its pin edge
    for item in found["lanes"]:
        picture.box(layer["lane"], item["box"])
        picture.box(layer["pins"], item["trans"] * found["lane_band"])
    for memory, box, band in found["memories"]:
        picture.box(memory_layer[memory["master"]], box)
        picture.box(layer["pins"], band)

    # bus stages, each flop and a box around its group
    for (_, flops), stage_layer in zip(found["stages"], stage_layers):
        group = db.Box()
        for box in flops:
            picture.box(stage_layer, box)
            group += box
        picture.box(layer["outline"], group.enlarged(round(0.5 * units)))

    # cells that the start lacks, over everything, each enlarged to stay visible
    for box in found["added"]:
        picture.box(layer["added"], box.enlarged(round(0.4 * units)))

    # spare clusters, each enlarged to stay visible, the top's numbered
    for box in found["lane_spares"]:
        picture.box(layer["spare_lane"], box.enlarged(round(0.8 * units)))
    for number, box in sorted(found["top_spares"].items()):
        picture.box(layer["spare_top"], box.enlarged(round(0.8 * units)))

    # labels
    for item in found["lanes"]:
        picture.text(layer["text"], item["name"], item["trans"] * found["label_point"], LANE_LABEL)
    for name, words in (("west", "ingress"), ("east", "egress")):
        picture.text(layer["text"], words, found["strips"][name].center(), LABEL, vertical=True)
    for box in found["spines"]:
        picture.text(layer["text"], "spine", box.center(), LABEL)

    # legend under the die, in lines as wide as the die
    entries = [(layer["lane"], "lane"), (layer["pins"], "pin edge")]
    for master in masters:
        entries.append((memory_layer[master], f"{master} ({found['roles'].get(master, 'top')})"))
    for index, ((_, flops), stage_layer) in enumerate(zip(found["stages"], stage_layers), 1):
        entries.append((stage_layer, f"bus stage {index} ({len(flops)} flops)"))
    if found["start"]:
        entries.append((layer["added"], f"added cells ({len(found['added'])})"))
    if found["top_spares"]:
        entries.append((layer["spare_top"], f"spare clusters of the top ({len(found['top_spares'])})"))
        entries.append((layer["spare_lane"], f"spare clusters of the lanes ({len(found['lane_spares'])})"))
    entries += [(layer["cell"], "top cells"), (layer["spine"], "spine"),
                (layer["channel"], "channel"), (layer["strip"], "strip")]
    swatch = round(LABEL * units)
    space = round(LABEL * units / 2)
    x = die.left
    y = die.bottom - round(MARGIN * units) - swatch
    for entry_layer, words in entries:
        width = swatch + space + round(len(words) * CHARACTER_WIDTH * LABEL * units) + 2 * space
        if x + width > die.right and x > die.left:
            x = die.left
            y -= swatch + space
        sample = db.Box(x, y, x + swatch, y + swatch)
        picture.box(entry_layer, sample)
        picture.box(layer["outline"], sample)
        picture.text(layer["text"], words, db.Point(x + swatch + space, y + swatch // 2), LABEL, left=True)
        x += width

    margin = round(MARGIN * units)
    return picture, db.Box(die.left - margin, y - margin, die.right + margin, die.top + margin)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True, help="routed DEF of the top")
    parser.add_argument("--lane", required=True, help="routed DEF of the lane")
    parser.add_argument("--lef", nargs="+", required=True, help="kit, memory and lane abstract LEFs")
    parser.add_argument("--settings", required=True, help="top flow settings that name the bus stages")
    parser.add_argument("--start", help="DEF of the top before an ECO; the cells it lacks are marked")
    parser.add_argument("--spares", metavar="PREFIX", help="mark the spare clusters, named by this prefix")
    parser.add_argument("--width", type=int, default=900, help="picture width in pixels")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    found = find_objects(arguments)
    picture, view_box = draw(found)
    data = picture.render(view_box, arguments.width)
    note = (f"Generated by scripts/floorplan_picture.py from {arguments.top} and {arguments.lane}. "
            "The top's routing is not drawn.")
    Path(arguments.out).write_bytes(png_with_text(data, [("Software", "scripts/floorplan_picture.py"),
                                                         ("Comment", note)]))

    lanes = ", ".join(f"{item['name']} {item['orient']}" for item in found["lanes"])
    print(f"lanes: {lanes}")
    print(f"memories: {found['memory_count']} in each lane, {len(found['memories'])} drawn")
    for prefix, flops in found["stages"]:
        print(f"bus stage {prefix}: {len(flops)} flops")
    print(f"top cells: {len(found['cells'])}, channels: {len(found['channels'])}, spines: {len(found['spines'])}")
    if found["start"]:
        print(f"cells added to {found['start']}: {len(found['added'])}")
    if arguments.spares:
        print(f"spare clusters: {len(found['top_spares'])} in the top, {len(found['lane_spares'])} in the lanes")
    print(f"picture: {arguments.out}")


if __name__ == "__main__":
    try:
        main()
    except (Failure, OSError) as error:
        print(f"floorplan_picture: {error}", file=sys.stderr)
        sys.exit(1)
