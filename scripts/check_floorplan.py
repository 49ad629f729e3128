#!/usr/bin/env python3
"""Hold a placed level and its flow settings to the floorplan and scan targets of the specification."""

import argparse
import fnmatch
import re
import subprocess
import sys
import tomllib
from pathlib import Path

# the die's width over its height (specification, Floorplan)
DIE_RATIO = (1.4, 1.6)
# targets from the specification's Floorplan and Power, scan and cells sections
TARGETS = {
    "encoder_lane": {
        "utilization": 0.54,
        "utilization_tolerance": 0.01,
        "pin_sides": [("*", "top")],
        "pin_layers": {"M3", "M5"},
        "chains": {"core_clk": 20},
        "spares": {"min_clusters": 18, "distance": 25.0},
    },
    "entropy_encoder": {
        "max_channel": 10.0,
        "pin_sides": [
            ("npu_*", "left"), ("bus_in*", "left"),
            ("egress_*", "right"), ("bus_out*", "right"),
            ("core_clk", "top"), ("fabric_clk", "top"), ("core_rst_n", "top"),
            ("fabric_rst_n", "top"), ("scan_*", "top"),
        ],
        "lane_rows": {"top": ["u_lane3", "u_lane4", "u_lane5"], "bottom": ["u_lane0", "u_lane1", "u_lane2"]},
        "die_ratio": DIE_RATIO,
        "chains": {"core_clk": 12, "fabric_clk": 4},
        "spares": {"min_clusters": 16, "distance": 40.0},
    },
}
# The compact product (release 3.1) lays the same levels out at 62% of a smaller lane outline, with the
# area goals of its locked limits; every other target is the one above.
PRODUCT_TARGETS = {
    "compact": {
        "encoder_lane": {"utilization": 0.62, "utilization_tolerance": 0.01, "max_die_area": 10530.0},
        "entropy_encoder": {"max_die_area": 75700.0},
    },
}
# a spare cluster (specification, Spare cells): LVT cells by type, at least this share of a level's
# cells in spares
SPARE_CLUSTER = {
    "INVx2": 2, "NAND2xp5": 2, "NOR2xp33": 2, "AND2x2": 1, "OR2x2": 1, "XOR2xp5": 1,
    "AO21x1": 1, "BUFx4": 1, "HB1xp67": 1, "SDFHx1": 1, "TIELOx1": 1,
}
SPARE_THRESHOLD = "_ASAP7_75t_L"
SPARE_MIN_SHARE = 0.01
NOT_LOGIC = ("TAPCELL", "FILLER", "DECAP")
CHAIN_LIMIT = 500
WITHDRAWN = "fakeram_256x64"
MEMORY = "fakeram*"
PARTITION = "encoder_lane"
# a memory's pin edge needs this much free room in front of it for its nets to turn up onto M5
PIN_CLEARANCE = 20.0
LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]
OUTPUTS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L"}

misses = []


def miss(text):
    misses.append(text)


def tcl_list(text):
    """Split a Tcl list of words and braced groups."""
    items, depth, word = [], 0, ""
    for char in text:
        if char == "{":
            if depth:
                word += char
            depth += 1
        elif char == "}":
            depth -= 1
            if depth:
                word += char
            else:
                items.append(word)
                word = ""
        elif char.isspace() and not depth:
            if word:
                items.append(word)
            word = ""
        else:
            word += char
    if depth:
        raise ValueError(f"unbalanced braces in {text!r}")
    if word:
        items.append(word)
    return items


def read_settings(path):
    script = (
        f"source {{{path}}}\n"
        "foreach name [info vars] {\n"
        "    if {![array exists $name] && $name ni {argv argv0 argc env tcl_interactive tcl_version "
        "tcl_patchLevel tcl_library tcl_pkgPath tcl_platform auto_path errorCode errorInfo}} {\n"
        "        puts \"$name\\t[string map {\\n { }} [set $name]]\"\n"
        "    }\n"
        "}\n"
    )
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True)
    if result.returncode:
        sys.exit(f"check_floorplan: cannot read {path}: {result.stderr.strip()}")
    return dict(line.split("\t", 1) for line in result.stdout.splitlines() if "\t" in line)


class Lef:
    def __init__(self):
        self.macros = {}
        self.sites = {}

    def read(self, path):
        name = None
        pin = None
        use = None
        site = None
        for line in Path(path).read_text(errors="replace").splitlines():
            words = line.replace(";", " ").split()
            if not words:
                continue
            if name is None and words[0] == "SITE":
                site = words[1]
            elif site and words[0] == "SIZE":
                self.sites[site] = (float(words[1]), float(words[3]))
            elif site and words[0] == "END":
                site = None
            if words[0] == "MACRO":
                name = words[1]
                self.macros[name] = {"size": None, "class": "", "pins": {}, "uses": {}, "directions": {}}
            elif name is None:
                continue
            elif words[0] == "END" and len(words) > 1 and words[1] == name:
                name = None
            elif words[0] == "SIZE" and pin is None:
                self.macros[name]["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "CLASS" and pin is None:
                self.macros[name]["class"] = " ".join(words[1:])
            elif words[0] == "PIN":
                pin, use = words[1], "SIGNAL"
                self.macros[name]["uses"][pin] = use
            elif words[0] == "USE" and pin:
                use = words[1]
                self.macros[name]["uses"][pin] = use
            elif words[0] == "DIRECTION" and pin:
                self.macros[name]["directions"][pin] = words[1]
            elif words[0] == "RECT" and pin and use == "SIGNAL":
                box = tuple(float(word) for word in words[1:5])
                self.macros[name]["pins"].setdefault(pin, []).append(box)
            elif words[0] == "END" and pin and len(words) > 1 and words[1] == pin:
                pin = None

    def pin_edge(self, cell):
        """The one edge that holds every signal pin of a block, or None."""
        macro = self.macros[cell]
        width, height = macro["size"]
        edges = set()
        for boxes in macro["pins"].values():
            for x0, y0, x1, y1 in boxes:
                if x0 <= 0.001:
                    edges.add("left")
                elif x1 >= width - 0.001:
                    edges.add("right")
                elif y0 <= 0.001:
                    edges.add("bottom")
                elif y1 >= height - 0.001:
                    edges.add("top")
                else:
                    edges.add("inside")
        return edges.pop() if len(edges) == 1 else None


TURN = {
    "N": {}, "FN": {"left": "right", "right": "left"},
    "S": {"left": "right", "right": "left", "top": "bottom", "bottom": "top"},
    "FS": {"top": "bottom", "bottom": "top"},
    "W": {"left": "bottom", "bottom": "right", "right": "top", "top": "left"},
    "E": {"left": "top", "top": "right", "right": "bottom", "bottom": "left"},
}


class Def:
    def __init__(self, path):
        self.components = {}
        self.pins = {}
        self.nets = {}
        self.rows = []
        self.special_layers = {}
        self.signal_layers = set()
        self.path = path
        text = Path(path).read_text(errors="replace")
        units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
        die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
        if not units or not die:
            sys.exit(f"check_floorplan: {path} has no units or die area")
        self.scale = float(units.group(1))
        self.die = tuple(int(value) / self.scale for value in die.groups())
        for row in re.finditer(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) (\S+) DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
            site, x, y, _, count_x, count_y, step_x, step_y = row.groups()
            x, y = int(x) / self.scale, int(y) / self.scale
            self.rows.append((site, x, y, x + int(count_x) * int(step_x) / self.scale))
        self.components = self.section(text, "COMPONENTS", self.component)
        self.pins = self.section(text, "PINS", self.pin)
        self.nets = self.section(text, "NETS", self.net)
        self.section(text, "SPECIALNETS", self.special_net)

    def section(self, text, name, parse):
        match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.M | re.S)
        found = {}
        if not match:
            return found
        for statement in match.group(1).split(";"):
            statement = statement.strip()
            if statement.startswith("- "):
                key, value = parse(statement[2:])
                found[key] = value
        return found

    def component(self, statement):
        words = statement.split()
        place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", statement)
        location = None
        if place:
            location = (int(place.group(2)) / self.scale, int(place.group(3)) / self.scale, place.group(4))
        return words[0].replace("\\", ""), {"cell": words[1], "place": location}

    def pin(self, statement):
        name = statement.split()[0].replace("\\", "")
        layer = re.search(r"\+ LAYER (\w+)", statement)
        place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)", statement)
        use = re.search(r"\+ USE (\w+)", statement)
        direction = re.search(r"\+ DIRECTION (\w+)", statement)
        location = (int(place.group(2)) / self.scale, int(place.group(3)) / self.scale) if place else None
        return name, {
            "layer": layer.group(1) if layer else None,
            "place": location,
            "use": use.group(1) if use else "SIGNAL",
            "direction": direction.group(1) if direction else "",
        }

    def net(self, statement):
        name = statement.split()[0].replace("\\", "")
        terminals = [(inst.replace("\\", ""), pin) for inst, pin in re.findall(r"\( (\S+) (\S+) \)", statement)]
        for layer in re.findall(r"(?:ROUTED|NEW) (\w+)", statement):
            self.signal_layers.add(layer)
        return name, terminals

    def special_net(self, statement):
        name = statement.split()[0]
        for layer in re.findall(r"(?:ROUTED|NEW|FIXED|SHIELD) (\w+)", statement):
            self.special_layers.setdefault(layer, set()).add(name)
        return name, None


def box_of(component, lef):
    x, y, orient = component["place"]
    width, height = lef.macros[component["cell"]]["size"]
    if orient in ("W", "E", "FW", "FE"):
        width, height = height, width
    return (x, y, x + width, y + height)


def overlap(a, b):
    return min(a[2], b[2]) - max(a[0], b[0]) > 1e-3 and min(a[3], b[3]) - max(a[1], b[1]) > 1e-3


def layer_index(name):
    return LAYERS.index(name) if name in LAYERS else -1


def check_utilization(target, floorplan, lef):
    area = 0.0
    for name, component in floorplan.components.items():
        macro = lef.macros.get(component["cell"])
        if macro is None:
            miss(f"utilization: no LEF for {component['cell']} of {name}")
            return
        if "WELLTAP" in macro["class"] or "ENDCAP" in macro["class"]:
            continue
        area += macro["size"][0] * macro["size"][1]
    # the core is the rows' bounding box, one row pitch above the highest row
    heights = sorted({row[2] for row in floorplan.rows})
    if len(heights) < 2:
        miss("utilization: the floorplan has fewer than two rows")
        return
    x0 = min(row[1] for row in floorplan.rows)
    x1 = max(row[3] for row in floorplan.rows)
    y0 = heights[0]
    y1 = heights[-1] + min(b - a for a, b in zip(heights, heights[1:]))
    share = area / ((x1 - x0) * (y1 - y0))
    print(f"utilization at the floorplan: {100 * share:.1f}% of the {x1 - x0:.3f} x {y1 - y0:.3f} um core")
    if abs(share - target["utilization"]) > target["utilization_tolerance"]:
        miss(f"utilization {100 * share:.1f}% at the floorplan, the target is {100 * target['utilization']:.0f}%")


def check_pins(target, placed, limits):
    x0, y0, x1, y1 = placed.die
    top_layer = layer_index(limits["top_layer"])
    supply_layer = limits["top_supply_layer"]
    for name, pin in placed.pins.items():
        if pin["place"] is None or pin["layer"] is None:
            miss(f"pin {name} is not placed")
            continue
        x, y = pin["place"]
        if pin["use"] in ("POWER", "GROUND"):
            if pin["layer"] != supply_layer:
                miss(f"supply pin {name} is on {pin['layer']}, not {supply_layer}")
            continue
        if layer_index(pin["layer"]) > top_layer:
            miss(f"pin {name} is on {pin['layer']}, above {limits['top_layer']}")
        if "pin_layers" in target and pin["layer"] not in target["pin_layers"]:
            miss(f"pin {name} is on {pin['layer']}, not on {' or '.join(sorted(target['pin_layers']))}")
        distances = {"left": x - x0, "right": x1 - x, "bottom": y - y0, "top": y1 - y}
        edge = min(distances, key=distances.get)
        wanted = next((side for pattern, side in target["pin_sides"] if fnmatch.fnmatchcase(name, pattern)), None)
        if wanted is None:
            miss(f"pin {name} has no side in the pin plan")
        elif edge != wanted or distances[edge] > 0.5:
            miss(f"pin {name} is on the {edge} edge, the plan puts it on the {wanted} edge")


def check_macros(target, placed, lef, settings):
    macros = {}
    for name, component in placed.components.items():
        cell = component["cell"]
        if cell == WITHDRAWN:
            miss(f"{name} is a {WITHDRAWN}, which the memory release withdrew")
        macro = lef.macros.get(cell)
        if macro is None:
            miss(f"no LEF for {cell} of {name}")
            continue
        if macro["class"].startswith("BLOCK"):
            if component["place"] is None:
                miss(f"macro {name} is not placed")
                continue
            macros[name] = component
    x0, y0, x1, y1 = placed.die
    boxes = {name: box_of(component, lef) for name, component in macros.items()}
    for name, box in boxes.items():
        if box[0] < x0 - 1e-3 or box[1] < y0 - 1e-3 or box[2] > x1 + 1e-3 or box[3] > y1 + 1e-3:
            miss(f"macro {name} lies outside the die")
        for other, other_box in boxes.items():
            if other > name and overlap(box, other_box):
                miss(f"macros {name} and {other} overlap")

    # no memory's pin edge faces another macro
    for name, component in macros.items():
        if not fnmatch.fnmatchcase(component["cell"], MEMORY):
            continue
        edge = lef.pin_edge(component["cell"])
        orient = component["place"][2]
        if edge is None or orient not in TURN:
            miss(f"macro {name}: cannot tell its pin edge ({component['cell']}, {orient})")
            continue
        edge = TURN[orient].get(edge, edge)
        bx0, by0, bx1, by1 = boxes[name]
        front = {
            "left": (bx0 - PIN_CLEARANCE, by0, bx0, by1), "right": (bx1, by0, bx1 + PIN_CLEARANCE, by1),
            "bottom": (bx0, by0 - PIN_CLEARANCE, bx1, by0), "top": (bx0, by1, bx1, by1 + PIN_CLEARANCE),
        }[edge]
        for other, other_box in boxes.items():
            if other != name and overlap(front, other_box):
                miss(f"macro {name} faces {other} with its pins ({edge} edge) within {PIN_CLEARANCE:g} um")
        print(f"macro {name}: {component['cell']} {orient}, pins on its {edge} side")

    # keep-outs: no row and no cell within the halo of a macro
    halo = float(settings.get("macro_halo", "0"))
    if halo <= 0:
        miss("the settings give the macros no halo")
    for name, box in boxes.items():
        keep_out = (box[0] - halo + 0.01, box[1] - halo + 0.01, box[2] + halo - 0.01, box[3] + halo - 0.01)
        rows = [(x0, y0, x1, y0 + lef.sites[site][1]) for site, x0, y0, x1 in placed.rows if site in lef.sites]
        if len(rows) != len(placed.rows):
            miss("a row's site is in no LEF")
        if any(overlap(keep_out, row) for row in rows):
            miss(f"a row runs within the halo of macro {name}")
        for other, component in placed.components.items():
            if other in macros or component["place"] is None:
                continue
            macro = lef.macros.get(component["cell"])
            if macro is None:
                continue
            cell_box = box_of(component, lef)
            if overlap(keep_out, cell_box):
                miss(f"cell {other} lies within the halo of macro {name}")
                break

    # lanes in two rows of three with their pins toward the spine
    if "lane_rows" in target:
        lanes = {name: component for name, component in macros.items() if component["cell"] == PARTITION}
        wanted = sum(len(row) for row in target["lane_rows"].values())
        if len(lanes) != wanted:
            miss(f"{len(lanes)} lanes placed, the plan has {wanted}")
            return boxes
        for row, names in target["lane_rows"].items():
            for column, name in enumerate(names):
                if name not in lanes:
                    miss(f"no lane {name}")
                    continue
                edge = TURN[lanes[name]["place"][2]].get("top", "top") if lanes[name]["place"][2] in TURN else None
                facing = "bottom" if row == "top" else "top"
                if edge != facing:
                    miss(f"lane {name} in the {row} row has its pins on its {edge} side, not toward the spine")
                if column and boxes[name][0] <= boxes[names[column - 1]][0]:
                    miss(f"lane {name} is not east of {names[column - 1]}")
            row_boxes = [boxes[name] for name in names if name in boxes]
            if row == "top" and any(box[1] <= boxes[target["lane_rows"]["bottom"][0]][1] for box in row_boxes):
                miss("the north row of lanes is not above the south row")
    return boxes


def check_channels(target, placed, boxes):
    lanes = [box for name, box in boxes.items() if re.fullmatch(r"u_lane\d+", name)]
    if not lanes:
        miss("no lanes to measure channels between")
        return
    x0, y0, x1, y1 = placed.die
    columns = sorted({(box[0], box[2]) for box in lanes})
    rows = sorted({(box[1], box[3]) for box in lanes})
    gaps = [("west strip", columns[0][0] - x0), ("east strip", x1 - columns[-1][1])]
    gaps += [(f"channel {n}", columns[n + 1][0] - columns[n][1]) for n in range(len(columns) - 1)]
    gaps += [(f"spine {n}", rows[n + 1][0] - rows[n][1]) for n in range(len(rows) - 1)]
    gaps += [("north strip", y1 - rows[-1][1]), ("south strip", rows[0][0] - y0)]
    for name, width in gaps:
        print(f"{name}: {width:.3f} um")
        if width > target["max_channel"] + 1e-3:
            miss(f"{name} is {width:.3f} um wide, over {target['max_channel']:g} um")


def check_die(target, placed):
    """The die's area goal and its width over height."""
    x0, y0, x1, y1 = placed.die
    width, height = x1 - x0, y1 - y0
    print(f"die: {width:.3f} x {height:.3f} um, {width * height:.1f} um2, ratio {width / height:.3f}")
    if "max_die_area" in target and width * height > target["max_die_area"] + 1e-6:
        miss(f"die area {width * height:.1f} um2, over the goal of {target['max_die_area']:g} um2")
    if "die_ratio" in target:
        low, high = target["die_ratio"]
        if not low <= width / height <= high:
            miss(f"die ratio {width / height:.3f}, outside {low:g} to {high:g}")


def drivers_and_loads(placed):
    driver, loads = {}, {}
    for net, terminals in placed.nets.items():
        for inst, pin in terminals:
            if inst == "PIN":
                port = placed.pins.get(pin, {})
                if port.get("direction") == "INPUT":
                    driver[net] = ("PIN", pin)
                else:
                    loads.setdefault(net, []).append(("PIN", pin))
            elif pin in OUTPUTS or (pin.startswith("rd_out") and inst in placed.components):
                driver[net] = (inst, pin)
            else:
                loads.setdefault(net, []).append((inst, pin))
    return driver, loads


def check_chains(target, placed, settings, used_spares=frozenset()):
    driver, loads = drivers_and_loads(placed)
    net_of = {}
    for net, terminals in placed.nets.items():
        for terminal in terminals:
            net_of[terminal] = net
    cells = {name: component["cell"] for name, component in placed.components.items()}

    def root(inst, pin, depth=0):
        net = net_of.get((inst, pin))
        if net is None or depth > 64:
            return None
        source = driver.get(net)
        if source is None:
            return None
        if source[0] == "PIN":
            return source[1]
        cell = cells[source[0]]
        if cell.startswith("ICG"):
            return root(source[0], "CLK", depth + 1)
        if re.match(r"(BUF|INV|HB|CKINV)", cell):
            return root(source[0], "A", depth + 1)
        return None

    def next_scan(net, depth=0):
        """The scan input or scan output that a chain net reaches, through buffers."""
        found = []
        for inst, pin in loads.get(net, []):
            if inst == "PIN":
                if pin.startswith("scan_out"):
                    found.append(("PIN", pin))
            elif pin == "SI":
                found.append((inst, pin))
            elif re.match(r"(BUF|HB|INV)", cells.get(inst, "")) and depth < 16:
                found += next_scan(net_of.get((inst, "Y")), depth + 1)
        return found

    planned = {}
    for item in tcl_list(settings.get("scan_chains", "")):
        clock, count, first = tcl_list(item)
        planned[clock] = (int(count), int(first))
    if {clock: count for clock, (count, _) in planned.items()} != target["chains"]:
        miss(f"the settings plan chains {planned}, the specification {target['chains']}")
    sync_first = tcl_list(settings.get("sync_first_stage", ""))

    # the spare registers are the one exception, by their prefix: check_spares holds them tied instead
    prefix = settings.get("spare_prefix", "")
    scan_flops = {name for name, cell in cells.items()
                  if cell.startswith("SDFH") and not (prefix and name.startswith(prefix))}
    plain_flops = [name for name, cell in cells.items() if re.match(r"(DFF|ASYNC)", cell)]
    if plain_flops:
        miss(f"{len(plain_flops)} flops are not scan flops, such as {plain_flops[0]}")
    on_chain = set()
    lengths = []
    for clock, (count, first) in planned.items():
        for port in range(first, first + count):
            start = f"scan_in[{port}]"
            net = next((net for net, source in driver.items() if source == ("PIN", start)), None)
            if net is None:
                miss(f"chain {port}: no net from {start}")
                continue
            members, end = [], None
            targets = next_scan(net)
            while targets:
                if len(targets) != 1:
                    miss(f"chain {port}: a link reaches {len(targets)} scan inputs after {members[-1] if members else start}")
                    break
                inst, pin = targets[0]
                if inst == "PIN":
                    end = pin
                    break
                if inst in on_chain or inst in members:
                    miss(f"chain {port}: {inst} is on a chain already")
                    break
                members.append(inst)
                targets = next_scan(net_of.get((inst, "QN")))
            on_chain.update(members)
            lengths.append(len(members))
            spares_on = [inst for inst in members
                         if prefix and inst.startswith(prefix) and inst not in used_spares]
            if spares_on:
                miss(f"chain {port} holds the spare register {spares_on[0]}")
            if end != f"scan_out[{port}]":
                miss(f"chain {port} ends at {end}, not at scan_out[{port}]")
            if len(members) > CHAIN_LIMIT:
                miss(f"chain {port} holds {len(members)} flops, over {CHAIN_LIMIT}")
            domains = {root(inst, "CLK") for inst in members}
            if domains != {clock}:
                miss(f"chain {port} is clocked from {sorted(map(str, domains))}, not {clock} alone")
            if members and any(fnmatch.fnmatchcase(members[-1], pattern) for pattern in sync_first):
                miss(f"chain {port} ends on the synchronizer stage {members[-1]}")
    left_out = scan_flops - on_chain
    if left_out:
        miss(f"{len(left_out)} scan flops are on no chain, such as {sorted(left_out)[0]}")
    if lengths:
        print(f"chains: {len(lengths)}, {min(lengths)} to {max(lengths)} flops, {sum(lengths)} in all")


def spare_plan(settings):
    """The clusters that the settings' grid plans: the sum of columns x rows of its pieces."""
    planned = 0
    for piece in tcl_list(settings.get("spare_pieces", "")):
        words = tcl_list(piece)
        planned += int(words[5]) * int(words[6])
    return planned


def check_spares(target, placed, settings, lef):
    """Spare clusters: whole by type, as many as the grid plans, tied inputs and open outputs, and
    every standard cell within the distance rule of a whole cluster's centre."""
    rule = target["spares"]
    prefix = settings.get("spare_prefix")
    if not prefix:
        miss("the settings give no spare_prefix")
        return
    name_pattern = re.compile(rf"^{re.escape(prefix)}(\d+)_\w+$")
    driver, _ = drivers_and_loads(placed)
    net_of = {}
    for net, terminals in placed.nets.items():
        for terminal in terminals:
            net_of[terminal] = net
    clusters, logic = {}, []
    for name, component in placed.components.items():
        cell = component["cell"]
        if name.startswith(prefix):
            match = name_pattern.match(name)
            if not match:
                miss(f"{name} has the spare prefix but no cluster number")
                continue
            clusters.setdefault(int(match.group(1)), {})[name] = component
        elif cell in lef.macros and lef.macros[cell]["class"].startswith("CORE") and not cell.startswith(NOT_LOGIC):
            logic.append(component)

    wanted = {f"{cell}{SPARE_THRESHOLD}": count for cell, count in SPARE_CLUSTER.items()}
    whole, spare_cells = {}, 0
    for number, members in sorted(clusters.items()):
        spare_cells += len(members)
        types = {}
        for component in members.values():
            types[component["cell"]] = types.get(component["cell"], 0) + 1
        if types != wanted:
            missing = {cell: count - types.get(cell, 0) for cell, count in wanted.items() if types.get(cell, 0) < count}
            extra = {cell: count - wanted.get(cell, 0) for cell, count in types.items() if count > wanted.get(cell, 0)}
            miss(f"spare cluster {number:02d} is not whole: missing {missing or 'none'}, extra {extra or 'none'}")
        else:
            boxes = [box_of(component, lef) for component in members.values()]
            whole[number] = ((min(box[0] for box in boxes) + max(box[2] for box in boxes)) / 2,
                             (min(box[1] for box in boxes) + max(box[3] for box in boxes)) / 2)
        # every input on a net that the cluster's tie cell drives, every other output open
        ties = [name for name, component in members.items() if component["cell"].startswith("TIELO")]
        for name, component in sorted(members.items()):
            cell = component["cell"]
            uses = lef.macros.get(cell, {}).get("uses", {})
            if not uses:
                miss(f"no LEF pins of the spare cell {cell}")
            for pin in sorted(p for p, use in uses.items() if use in ("SIGNAL", "CLOCK")):
                net = net_of.get((name, pin))
                if pin in OUTPUTS:
                    if name in ties:
                        continue
                    if net is not None:
                        miss(f"the spare output {name}/{pin} drives {net}")
                elif net is None:
                    miss(f"the spare input {name}/{pin} is not tied")
                elif driver.get(net, (None,))[0] not in ties:
                    miss(f"the spare input {name}/{pin} is on {net}, which its cluster's tie cell does not drive")

    planned = spare_plan(settings)
    print(f"spares: {len(whole)} whole clusters of {len(clusters)}, {spare_cells} spare cells, "
          f"{spare_cells / max(1, spare_cells + len(logic)):.2%} of the level's {spare_cells + len(logic)} cells; "
          f"the settings' grid plans {planned}")
    if len(whole) != planned:
        miss(f"{len(whole)} whole spare clusters, where the grid plans {planned}")
    if len(whole) < rule["min_clusters"]:
        miss(f"{len(whole)} whole spare clusters, fewer than {rule['min_clusters']}")
    if spare_cells < SPARE_MIN_SHARE * (spare_cells + len(logic)):
        miss(f"{spare_cells} spare cells are less than {SPARE_MIN_SHARE:.0%} of the level's cells")
    if not whole:
        miss("no whole spare cluster, so the distance rule cannot be measured")
        return
    # the pieces of the settings' grid, by the edges that bound them: the core (the rows' extent) or
    # a placed instance
    pieces = []
    if placed.rows:
        height = max(lef.sites.get(site, (0, 0))[1] for site, *_ in placed.rows)
        core = (min(row[1] for row in placed.rows), min(row[2] for row in placed.rows),
                max(row[3] for row in placed.rows), max(row[2] for row in placed.rows) + height)
        for piece in tcl_list(settings.get("spare_pieces", "")):
            words = tcl_list(piece)
            edges = []
            for index, ref in enumerate(words[1:5]):
                name, edge = tcl_list(ref)
                box = core if name == "core" else (box_of(placed.components[name], lef)
                                                  if name in placed.components else None)
                if box is None:
                    miss(f"the spare grid's piece {words[0]} names {name}, which is not placed")
                    break
                edges.append(box[{"xlo": 0, "ylo": 1, "xhi": 2, "yhi": 3}[edge]])
            if len(edges) == 4:
                pieces.append((words[0], edges))
    far, worst, piece_worst = 0, (0.0, None), {}
    for component in logic:
        box = box_of(component, lef)
        x, y = (box[0] + box[2]) / 2, (box[1] + box[3]) / 2
        nearest = min(((x - cx) ** 2 + (y - cy) ** 2) ** 0.5 for cx, cy in whole.values())
        if nearest > worst[0]:
            worst = (nearest, component, (x, y))
        if nearest > rule["distance"]:
            far += 1
        piece = next((name for name, (x0, y0, x1, y1) in pieces if x0 <= x <= x1 and y0 <= y <= y1), "elsewhere")
        if nearest > piece_worst.get(piece, (0.0,))[0]:
            piece_worst[piece] = (nearest, x, y)
    for piece, (nearest, x, y) in piece_worst.items():
        print(f"spares: {piece}: its farthest cell, at ({x:.1f}, {y:.1f}) um, is {nearest:.1f} um from a whole cluster")
    distance, component, (x, y) = worst
    print(f"spares: every standard cell within {distance:.1f} um of a whole cluster; the farthest, a "
          f"{component['cell']}, at ({x:.1f}, {y:.1f}) um")
    if far:
        miss(f"{far} standard cells lie farther than {rule['distance']:g} um from a whole spare cluster, "
             f"up to {distance:.1f} um")


def read_eco_spares(path):
    """The ECO's list of used spares: instance, cell, cluster and PIN=NET pairs, tab-separated."""
    rows = []
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = [field.strip() for field in line.split("\t")]
        if len(fields) != 4:
            miss(f"{path} line {number}: {len(fields)} fields, where a row has instance, cell, cluster "
                 f"and connections")
            continue
        name, cell, cluster, pairs = fields
        name = name.replace("\\", "")
        if not cluster.isdigit():
            miss(f"{path} line {number}: the cluster of {name} is {cluster!r}, not a number")
            continue
        connections = {}
        for pair in pairs.split():
            pin, _, net = pair.partition("=")
            if not pin or not net or pin in connections:
                miss(f"{path} line {number}: {pair!r} is not one PIN=NET pair of {name}")
                continue
            connections[pin] = net.replace("\\", "")
        rows.append((name, cell, int(cluster), connections))
    return rows


def connected(design, terminals):
    """The pins of a net's terminals, without the points of its routed wires."""
    return [(inst, pin) for inst, pin in terminals if inst == "PIN" or inst in design.components]


def place_text(place):
    if place is None:
        return "no place"
    x, y, orient = place
    return f"({x:.3f}, {y:.3f}) um {orient}"


def check_spares_eco(placed, start, settings, lef, rows):
    """Spares of an ECO database against the database that the ECO started from: none added,
    removed, moved or resized, the listed ones connected exactly as listed, every other one still
    tied with its outputs open."""
    prefix = settings.get("spare_prefix")
    if not prefix:
        miss("the settings give no spare_prefix")
        return set()
    print(f"spares: the cluster count and the distance rule are judged by the normal check on the start "
          f"database {start.path}, not on this ECO database")
    name_pattern = re.compile(rf"^{re.escape(prefix)}(\d+)_(\w+)$")
    start_spares = {name: component for name, component in start.components.items() if name.startswith(prefix)}
    if not start_spares:
        miss(f"the start database {start.path} holds no spare cells")
        return set()

    # cells and places as in the start
    for name, component in sorted(start_spares.items()):
        now = placed.components.get(name)
        if now is None:
            miss(f"the spare {name} of the start database is gone")
        elif now["cell"] != component["cell"]:
            miss(f"the spare {name} is a {now['cell']}, in the start database a {component['cell']}")
        elif now["place"] != component["place"]:
            miss(f"the spare {name} moved from {place_text(component['place'])} to {place_text(now['place'])}")
    for name in sorted(name for name in placed.components if name.startswith(prefix) and name not in start_spares):
        miss(f"{name} has the spare prefix but is not in the start database")

    # the rows of the list
    used = {}
    for name, cell, cluster, connections in rows:
        if name in used:
            miss(f"the ECO's list names {name} twice")
            continue
        match = name_pattern.match(name)
        if name not in start_spares or not match:
            miss(f"the ECO's list names {name}, which is not a spare of the start database")
            continue
        if cell != start_spares[name]["cell"]:
            miss(f"the ECO's list gives {name} as a {cell}, but it is a {start_spares[name]['cell']}")
        if cluster != int(match.group(1)):
            miss(f"the ECO's list puts {name} in cluster {cluster}, but it belongs to cluster {int(match.group(1))}")
        used[name] = connections

    start_net, now_net = {}, {}
    for design, table in ((start, start_net), (placed, now_net)):
        for net, terminals in design.nets.items():
            for terminal in terminals:
                table[terminal] = net

    # drivers and loads by the LEF's pin directions, so that a lane's output pin counts as a driver
    drivers, loads = {}, {}
    for net, terminals in placed.nets.items():
        for inst, pin in connected(placed, terminals):
            if inst == "PIN":
                drives = placed.pins.get(pin, {}).get("direction") == "INPUT"
            else:
                cell = placed.components.get(inst, {}).get("cell")
                direction = lef.macros.get(cell, {}).get("directions", {}).get(pin)
                drives = direction == "OUTPUT" if direction else pin in OUTPUTS
            (drivers if drives else loads).setdefault(net, []).append((inst, pin))
    tie_nets = {}
    for name, component in start_spares.items():
        if component["cell"].startswith("TIELO"):
            for pin in OUTPUTS:
                if (name, pin) in start_net:
                    tie_nets[int(name_pattern.match(name).group(1))] = start_net[(name, pin)]

    for name, component in sorted(start_spares.items()):
        if name not in placed.components:
            continue
        cluster = int(name_pattern.match(name).group(1))
        tie_net = tie_nets.get(cluster)
        uses = lef.macros.get(component["cell"], {}).get("uses", {})
        pins = sorted(pin for pin, use in uses.items() if use in ("SIGNAL", "CLOCK"))
        if not pins:
            miss(f"no LEF pins of the spare cell {component['cell']}")
            continue
        is_tie = component["cell"].startswith("TIELO")
        if name in used:
            listed = used[name]
            if set(listed) != set(pins):
                miss(f"the ECO's list connects {name} on {' '.join(sorted(listed))}, the cell's signal pins "
                     f"are {' '.join(pins)}")
            for pin in pins:
                net = now_net.get((name, pin))
                if pin in listed and net != listed[pin]:
                    miss(f"the used spare {name}/{pin} is on {net or 'no net'}, the ECO's list gives {listed[pin]}")
                if net is None:
                    continue
                if pin in OUTPUTS:
                    if not loads.get(net):
                        miss(f"the used spare output {name}/{pin} drives {net}, which has no load")
                    others = [f"{inst}/{other}" for inst, other in drivers.get(net, [])
                              if (inst, other) != (name, pin)]
                    if others:
                        miss(f"the used spare output {name}/{pin} shares {net} with the driver {others[0]}")
                elif net in tie_nets.values():
                    miss(f"the used spare input {name}/{pin} is still on the tie net {net}")
            continue
        for pin in pins:
            net, before = now_net.get((name, pin)), start_net.get((name, pin))
            if net != before:
                miss(f"the unlisted spare {name}: {pin} is on {net or 'no net'}, "
                     f"in the start database on {before or 'no net'}")
            elif pin in OUTPUTS and not is_tie and net is not None:
                miss(f"the unlisted spare {name}: its output {pin} drives {net}")
            elif pin not in OUTPUTS and (net is None or net != tie_net):
                miss(f"the unlisted spare {name}: its input {pin} is on {net or 'no net'}, "
                     f"not on its tie net {tie_net}")
        if is_tie and tie_net in placed.nets:
            added = sorted(set(connected(placed, placed.nets[tie_net])) -
                           set(connected(start, start.nets.get(tie_net, []))))
            if added:
                miss(f"the unlisted spare {name}: its tie net {tie_net} now reaches {added[0][0]}/{added[0][1]}")

    # used and left, by type and by cluster
    print(f"spares: {len(used)} of {len(start_spares)} spare cells used by the ECO, "
          f"{len(start_spares) - len(used)} left")
    types = {}
    for name, component in start_spares.items():
        count = types.setdefault(component["cell"], [0, 0])
        count[0] += 1
        count[1] += name in used
    for cell, (total, taken) in sorted(types.items()):
        print(f"spares: {cell}: {taken} used, {total - taken} of {total} left")
    clusters = {}
    for name in start_spares:
        number, part = name_pattern.match(name).groups()
        clusters.setdefault(int(number), []).append((part, name))
    for number, parts in sorted(clusters.items()):
        taken = sorted(part for part, name in parts if name in used)
        if taken:
            print(f"spares: cluster {number:02d}: {' '.join(taken)} used, "
                  f"{len(parts) - len(taken)} of {len(parts)} left")
    return set(used)


def check_layers(placed, settings, limits):
    top_layer = layer_index(limits["top_layer"])
    wanted = settings.get("signal_layers", "")
    if "-" not in wanted:
        miss(f"the settings give no signal layer range: {wanted!r}")
    elif layer_index(wanted.split("-")[1]) > top_layer:
        miss(f"the settings route signals on {wanted}, above {limits['top_layer']}")
    for layer in placed.signal_layers:
        if layer_index(layer) > top_layer:
            miss(f"a signal net is routed on {layer}, above {limits['top_layer']}")
    supply_top = layer_index(limits["top_supply_layer"])
    for layer, nets in placed.special_layers.items():
        if layer_index(layer) > supply_top:
            miss(f"supply wires on {layer}, above {limits['top_supply_layer']}")
        if layer_index(layer) > top_layer and nets - {"VDD", "VSS"}:
            miss(f"{layer} carries {sorted(nets - {'VDD', 'VSS'})}, but is for power only")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--settings", required=True, help="the level's flow settings (Tcl)")
    parser.add_argument("--floorplan", required=True, help="DEF of the floorplan stage")
    parser.add_argument("--placed", required=True, help="DEF of the placed level")
    parser.add_argument("--lef", nargs="+", required=True, help="technology, cell and macro LEFs")
    parser.add_argument("--limits", help="the level's locked limits (default signoff/DESIGN.limits.toml)")
    parser.add_argument("--eco-spares", help="the ECO's list of used spares, for an ECO database as --placed")
    parser.add_argument("--start", help="DEF of the database that the ECO started from")
    args = parser.parse_args()
    if (args.eco_spares is None) != (args.start is None):
        parser.error("--eco-spares and --start go together")
    eco = args.eco_spares is not None

    inputs = [args.settings, args.floorplan, args.placed, *args.lef]
    if eco:
        inputs += [args.eco_spares, args.start]
    for path in inputs:
        if not Path(path).is_file():
            sys.exit(f"check_floorplan: missing {path}")
    settings = read_settings(args.settings)
    design = settings.get("design")
    if design not in TARGETS:
        sys.exit(f"check_floorplan: no targets for design {design!r}")
    grade = settings.get("grade", "800mhz")
    target = dict(TARGETS[design], **PRODUCT_TARGETS.get(grade, {}).get(design, {}))
    print(f"check_floorplan: {design} of the {grade} product")
    suffix = "" if grade == "800mhz" else f"_{grade}"
    limits_path = Path(args.limits or f"signoff/{design}{suffix}.limits.toml")
    if not limits_path.is_file():
        sys.exit(f"check_floorplan: missing {limits_path}")
    limits = tomllib.loads(limits_path.read_text()).get("routing", {})
    if "top_layer" not in limits or "top_supply_layer" not in limits:
        sys.exit(f"check_floorplan: {limits_path} gives no [routing] layers")
    lef = Lef()
    for path in args.lef:
        lef.read(path)
    floorplan = Def(args.floorplan)
    placed = Def(args.placed)
    if not placed.components or not placed.pins or not placed.nets:
        sys.exit(f"check_floorplan: {args.placed} has no components, pins or nets")

    check_die(target, placed)
    if "utilization" in target:
        check_utilization(target, floorplan, lef)
    boxes = check_macros(target, placed, lef, settings)
    if "max_channel" in target:
        check_channels(target, placed, boxes)
    check_pins(target, placed, limits)
    if eco:
        start = Def(args.start)
        if not start.components or not start.nets:
            sys.exit(f"check_floorplan: {args.start} has no components or nets")
        used = check_spares_eco(placed, start, settings, lef, read_eco_spares(args.eco_spares))
        check_chains(target, placed, settings, used)
    else:
        check_chains(target, placed, settings)
        check_spares(target, placed, settings, lef)
    check_layers(placed, settings, limits)

    for text in misses:
        print(f"MISS {design}: {text}")
    if misses:
        print(f"check_floorplan: {design} misses {len(misses)} target(s)")
        return 1
    if eco:
        print(f"check_floorplan: {design} meets its floorplan and scan targets, and its spares match the ECO's list")
    else:
        print(f"check_floorplan: {design} meets its floorplan and scan targets")
    return 0


if __name__ == "__main__":
    sys.exit(main())
