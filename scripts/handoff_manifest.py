#!/usr/bin/env python3
"""Hold the hand-off views to the databases that each level's passing sign-off judged, and list them."""

import argparse
import fnmatch
import hashlib
import json
import re
import subprocess
import sys
import tomllib
from pathlib import Path

WITHDRAWN = "fakeram_256x64"
PARTITION = "encoder_lane"
PROCESS = {"slow": "SS", "typical": "TT", "fast": "FF"}
SUPPLY_USES = {"POWER", "GROUND"}

# pin edges of the specification's outline: ingress and bus in on the west, egress and bus out on
# the east, clocks, resets and scan on the north; every lane pin faces the spine
EDGES = {
    "encoder_lane": [("*", "north")],
    "entropy_encoder": [
        ("npu_*", "west"), ("bus_in*", "west"), ("egress_*", "east"), ("bus_out*", "east"),
        ("*_clk", "north"), ("*_rst_n", "north"), ("scan_*", "north"),
    ],
}

DEF_ORIENT = {
    "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y), "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y), "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x),
}


class Checks:
    def __init__(self):
        self.failures = 0

    def ok(self, text):
        print(f"ok   {text}")

    def fail(self, text):
        print(f"FAIL {text}")
        self.failures += 1

    def expect(self, condition, good, bad):
        if condition:
            self.ok(good)
        else:
            self.fail(bad)
        return condition


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 22), b""):
            digest.update(block)
    return digest.hexdigest()


def plain(name):
    return name.replace("\\", "")


def box(x1, y1, x2, y2):
    return (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))


def read_def(path):
    design = {"die": None, "components": {}, "pins": {}, "nets": set(), "stripes": {}}
    section = None
    pin = None
    shapes = []
    net = None
    previous = None
    with open(path, errors="replace") as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "DIEAREA":
                numbers = [int(word) for word in re.findall(r"-?\d+", line)]
                design["die"] = box(*numbers[:4])
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            if words[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS") and len(words) == 3:
                section = words[0]
                continue
            if section == "COMPONENTS" and words[0] == "-":
                design["components"][plain(words[1])] = words[2]
            elif section == "PINS":
                if words[0] == "-":
                    pin = {"direction": "", "use": "SIGNAL", "shapes": []}
                    design["pins"][plain(words[1])] = pin
                    for key in ("DIRECTION", "USE"):
                        if key in words:
                            pin[key.lower()] = words[words.index(key) + 1]
                    shapes = []
                elif words[:2] == ["+", "LAYER"]:
                    numbers = [int(word) for word in re.findall(r"-?\d+", line.split(words[2], 1)[1])]
                    shapes.append((words[2], numbers[:4]))
                elif words[0] == "+" and words[1] in ("FIXED", "PLACED", "COVER"):
                    x, y = int(words[3]), int(words[4])
                    turn = DEF_ORIENT[words[6]]
                    for layer, (x1, y1, x2, y2) in shapes:
                        a, b = turn(x1, y1)
                        c, d = turn(x2, y2)
                        pin["shapes"].append((layer, box(x + a, y + b, x + c, y + d)))
                    shapes = []
            elif section == "NETS" and words[0] == "-":
                design["nets"].add(plain(words[1]))
            elif section == "SPECIALNETS":
                if words[0] == "-":
                    net = plain(words[1])
                    continue
                match = re.search(r"(?:ROUTED|NEW) (\S+) (\d+) .*?\( (\S+) (\S+)(?: \d+)? \) \( (\S+) (\S+)(?: \d+)? \)", line)
                if match and net:
                    layer, width = match.group(1), int(match.group(2))
                    x1, y1 = int(match.group(3)), int(match.group(4))
                    x2 = x1 if match.group(5) == "*" else int(match.group(5))
                    y2 = y1 if match.group(6) == "*" else int(match.group(6))
                    half = width // 2
                    if y1 == y2:
                        rect = box(x1, y1 - half, x2, y1 + half)
                    else:
                        rect = box(x1 - half, y1, x1 + half, y2)
                    design["stripes"].setdefault(net, set()).add((layer, rect))
    return design


def read_lef(path):
    macro = {"name": None, "size": None, "pins": {}, "obs": []}
    pin = None
    layer = None
    in_obs = False
    for line in Path(path).read_text(errors="replace").splitlines():
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "MACRO":
            macro["name"] = words[1]
        elif words[0] == "SIZE":
            macro["size"] = (round(float(words[1]) * 1000), round(float(words[3]) * 1000))
        elif words[0] == "PIN":
            pin = {"direction": "", "use": "SIGNAL", "shapes": []}
            macro["pins"][words[1]] = pin
        elif words[0] == "OBS":
            in_obs = True
        elif words[0] == "END" and len(words) == 1 and in_obs:
            in_obs = False
        elif words[0] == "END" and pin is not None and len(words) == 2 and words[1] in macro["pins"]:
            pin = None
        elif words[0] == "DIRECTION" and pin is not None:
            pin["direction"] = words[1]
        elif words[0] == "USE" and pin is not None:
            pin["use"] = words[1]
        elif words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT":
            rect = box(*(round(float(word) * 1000) for word in words[1:5]))
            if in_obs:
                macro["obs"].append((layer, rect))
            elif pin is not None:
                pin["shapes"].append((layer, rect))
    return macro


def read_liberty(path):
    text = Path(path).read_text(errors="replace")
    library = re.search(r"^\s*library\s*\(\s*\"?([^\")]+)\"?\s*\)", text, re.M)
    cells = re.findall(r"^\s*cell\s*\(\s*\"?([^\")]+)\"?\s*\)", text, re.M)
    pins = {}
    for match in re.finditer(r"\bpin\s*\(\s*\"?([^\")]+)\"?\s*\)\s*\{\s*direction\s*:\s*(\w+)", text):
        pins[match.group(1)] = match.group(2)
    return {"library": library.group(1) if library else None, "cells": cells, "pins": pins}


VERILOG_WORDS = {"module", "endmodule", "input", "output", "inout", "wire", "assign", "reg"}


def read_netlist(path):
    netlist = {"modules": [], "instances": {}, "ports": set()}
    for line in Path(path).read_text(errors="replace").splitlines():
        match = re.match(r"^\s*module\s+(\S+)\s*\(", line)
        if match:
            netlist["modules"].append(match.group(1))
            continue
        match = re.match(r"^\s*(input|output|inout)\s+(?:\[\d+:\d+\]\s+)?(\S+)\s*;", line)
        if match:
            netlist["ports"].add(plain(match.group(2)))
            continue
        match = re.match(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\(", line)
        if match and match.group(1) not in VERILOG_WORDS:
            netlist["instances"][plain(match.group(2))] = match.group(1)
    return netlist


def read_spef(path):
    names = {}
    design = None
    nets = set()
    in_map = False
    with open(path, errors="replace") as handle:
        for line in handle:
            if line.startswith("*DESIGN "):
                design = line.split('"')[1] if '"' in line else line.split()[1]
            elif line.startswith("*NAME_MAP"):
                in_map = True
            elif in_map and line.startswith("*") and line[1:2].isdigit():
                index, name = line.split(None, 1)
                names[index] = plain(name.strip())
            elif line.startswith("*D_NET"):
                in_map = False
                word = line.split()[1]
                nets.add(names.get(word, plain(word)))
            elif in_map and line.startswith("*") and not line[1:2].isdigit():
                in_map = False
    return {"design": design, "nets": nets}


def edge_of(rect, die):
    x1, y1, x2, y2 = rect
    sides = []
    if x1 <= die[0]:
        sides.append("west")
    if x2 >= die[2]:
        sides.append("east")
    if y1 <= die[1]:
        sides.append("south")
    if y2 >= die[3]:
        sides.append("north")
    return sides


def maximal(rects):
    """Rectangles that no other rectangle of the set contains."""
    rects = set(rects)
    return {r for r in rects
            if not any(o != r and o[0] <= r[0] and o[1] <= r[1] and o[2] >= r[2] and o[3] >= r[3] for o in rects)}


def merge(config, included):
    for key, value in included.items():
        if isinstance(value, dict) and isinstance(config.get(key), dict):
            merge(config[key], value)
        elif isinstance(value, list) and isinstance(config.get(key), list):
            config[key] = value + config[key]
        else:
            config.setdefault(key, value)


def load_config(root, path, files=None):
    """A configuration with its included files added in, and the list of files read."""
    files = [] if files is None else files
    files.append(str(path))
    config = tomllib.loads((root / path).read_text())
    includes = config.pop("include", [])
    for include in [includes] if isinstance(includes, str) else includes:
        included, _ = load_config(root, include, files)
        merge(config, included)
    return config, files


def resolve(path, variables):
    for name, value in variables.items():
        path = path.replace(f"${name}", value)
    return path


def signal_pins(pins):
    return {name: pin for name, pin in pins.items() if pin["use"] not in SUPPLY_USES}


def git(root, *words):
    return subprocess.run(["git", "-C", str(root), *words], capture_output=True, text=True)


class Level:
    def __init__(self, name, config, build, signoff_dir, signoff_name=None):
        self.name = name
        self.config = config
        self.build = Path(build)
        self.signoff = Path(signoff_dir) / (signoff_name or name)
        self.report = None
        self.design = None
        self.netlists = {}


def check_report(checks, level):
    path = level.signoff / "report.json"
    if not path.is_file():
        checks.fail(f"{level.name}: no sign-off report {path}")
        return False
    try:
        level.report = json.loads(path.read_text())
    except json.JSONDecodeError as error:
        checks.fail(f"{level.name}: {path} can't be read ({error})")
        return False
    verdict = level.report.get("verdict")
    not_run = level.report.get("not_run")
    inputs = level.report.get("inputs")
    if level.report.get("top") != level.name or not isinstance(inputs, dict):
        checks.fail(f"{level.name}: {path} is not a sign-off report of {level.name} with its inputs")
        return False
    return checks.expect(verdict == "PASS" and not_run == [],
                         f"{level.name}: sign-off verdict SIGNOFF PASS, {len(inputs)} inputs recorded",
                         f"{level.name}: sign-off verdict is {verdict}, checks not run {not_run}; only SIGNOFF PASS is handed off")


def recorded(checks, level, key):
    value = level.report["inputs"].get(key)
    if not value:
        checks.fail(f"{level.name}: sign-off recorded no {key}")
    return value


def check_database(checks, level, work):
    files = level.config["files"]
    good = True
    for kind in ("def", "gds"):
        key = files[kind]
        expected = recorded(checks, level, key)
        actual = level.build / Path(key).name
        if not expected:
            good = False
            continue
        if not actual.is_file():
            checks.fail(f"{level.name}: {actual} is missing")
            good = False
            continue
        good &= checks.expect(sha256(actual) == expected,
                              f"{level.name}: {actual} is the {kind.upper()} that sign-off judged",
                              f"{level.name}: {actual} differs from the {kind.upper()} that sign-off judged ({key})")
    written = work / level.name / "database.def"
    expected = level.report["inputs"].get(files["def"])
    if not written.is_file():
        checks.fail(f"{level.name}: {written}, the DEF of the database that the views were written from, is missing")
        return False
    good &= checks.expect(sha256(written) == expected,
                          f"{level.name}: the database that the views were written from gives the DEF that sign-off judged",
                          f"{level.name}: the database that the views were written from gives another DEF than sign-off judged")
    return good


def check_abstract(checks, level, path, design):
    lef = read_lef(path)
    die = design["die"]
    size = (die[2] - die[0], die[3] - die[1])
    name = level.name
    checks.expect(lef["name"] == name and lef["size"] == size,
                  f"{name}: abstract SIZE {size[0] / 1000:.3f} x {size[1] / 1000:.3f} um equals the die",
                  f"{name}: abstract of {lef['name']} with SIZE {lef['size']} against the die {size}")

    lef_signals = signal_pins(lef["pins"])
    def_signals = signal_pins(design["pins"])
    missing = sorted(set(def_signals) - set(lef_signals))
    extra = sorted(set(lef_signals) - set(def_signals))
    differ = sorted(pin for pin in set(def_signals) & set(lef_signals)
                    if set(lef_signals[pin]["shapes"]) != set(def_signals[pin]["shapes"])
                    or lef_signals[pin]["direction"] != def_signals[pin]["direction"])
    checks.expect(not missing and not extra and not differ,
                  f"{name}: {len(lef_signals)} signal pins equal the ports by name, direction, layer and shape",
                  f"{name}: abstract pins against the ports: missing {missing[:5]}, extra {extra[:5]}, other shape or direction {differ[:5]}")

    misplaced = []
    layers = set()
    for pin_name, pin in lef_signals.items():
        sides = {side for _, rect in pin["shapes"] for side in edge_of(rect, die)}
        layers |= {layer for layer, _ in pin["shapes"]}
        wanted = next(side for pattern, side in EDGES[name] if fnmatch.fnmatchcase(pin_name, pattern))
        if sides != {wanted}:
            misplaced.append(f"{pin_name} {sorted(sides)}")
    checks.expect(not misplaced,
                  f"{name}: every signal pin stands on its planned edge, on {', '.join(sorted(layers))}",
                  f"{name}: pins off their planned edge: {misplaced[:5]}")

    for net, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        pin = lef["pins"].get(net)
        if not pin or pin["use"] != use:
            checks.fail(f"{name}: abstract has no {net} pin with USE {use}")
            continue
        checks.ok(f"{name}: {net} is a pin with USE {use}, {len(pin['shapes'])} shapes on "
                  f"{', '.join(sorted({layer for layer, _ in pin['shapes']}))}")

    top_layer = level.config["routing"]["top_layer"]
    closed = [f"M{number}" for number in range(1, int(top_layer[1:]) + 1)]
    covered = {layer for layer, rect in lef["obs"] if rect[0] <= die[0] and rect[1] <= die[1]
               and rect[2] >= die[2] and rect[3] >= die[3]}
    open_layers = [layer for layer in closed if layer not in covered]
    checks.expect(not open_layers,
                  f"{name}: obstructions close {closed[0]} to {closed[-1]} over the die (also {', '.join(sorted(covered - set(closed))) or 'no other layer'})",
                  f"{name}: obstructions leave {open_layers} open over the die")
    return lef


def check_supply_pins(checks, level, lef, design):
    supply_layer = level.config["routing"]["top_supply_layer"]
    for net in ("VDD", "VSS"):
        lef_shapes = set(lef["pins"].get(net, {"shapes": []})["shapes"])
        def_shapes = set(design["pins"].get(net, {"shapes": []})["shapes"])
        checks.expect(lef_shapes == def_shapes and lef_shapes,
                      f"{level.name}: {net} pin shapes equal the routed top's {net} pin",
                      f"{level.name}: {net} pin shapes differ from the routed top's ({len(lef_shapes)} against {len(def_shapes)})")
        straps = {rect for layer, rect in design["stripes"].get(net, set()) if layer == supply_layer}
        pins = maximal(rect for layer, rect in lef_shapes if layer == supply_layer)
        checks.expect(straps and pins == straps,
                      f"{level.name}: {net} pins on {supply_layer} are its {len(straps)} straps",
                      f"{level.name}: {net} pins on {supply_layer} ({len(pins)}) are not its straps ({len(straps)})")


def check_liberty(checks, level, path, corner, design):
    liberty = read_liberty(path)
    name = level.name
    wanted = {pin: data["direction"].lower() for pin, data in signal_pins(design["pins"]).items()}
    good = liberty["library"] == f"{name}_{corner}" and liberty["cells"] == [name]
    good &= liberty["pins"] == wanted
    checks.expect(good, f"{name}: {corner} view {liberty['library']} has the {len(wanted)} ports with their directions",
                  f"{name}: {corner} view {liberty['library']} with cells {liberty['cells']} does not match the ports")


def check_netlist(checks, level, path, design, supply):
    netlist = read_netlist(path)
    level.netlists[path.name] = netlist
    name = level.name
    components = design["components"]
    kept = set(netlist["instances"].values())
    other = sorted(inst for inst, cell in netlist["instances"].items() if components.get(inst) != cell)
    dropped = sorted(inst for inst, cell in components.items() if inst not in netlist["instances"] and cell in kept)
    physical = sorted({cell for inst, cell in components.items() if inst not in netlist["instances"]})
    good = netlist["modules"] == [name] and not other and not dropped
    if supply:
        good &= {"VDD", "VSS"} <= netlist["ports"]
    kind = "netlist with supply pins" if supply else "netlist"
    checks.expect(good,
                  f"{name}: {kind} holds the {len(netlist['instances'])} instances of the DEF, without {', '.join(physical) or 'none'}",
                  f"{name}: {kind} {path} against the DEF: modules {netlist['modules']}, other cells {other[:5]}, left out {dropped[:5]}")


def check_spef(checks, level, path, design):
    spef = read_spef(path)
    strange = sorted(spef["nets"] - design["nets"])
    checks.expect(spef["design"] == level.name and spef["nets"] and not strange,
                  f"{level.name}: {path.name} holds {len(spef['nets'])} nets, each a net of the DEF",
                  f"{level.name}: {path.name} of {spef['design']} names nets that the DEF lacks: {strange[:5]}")


def check_sdc(checks, level, path, mode, root):
    text = path.read_text(errors="replace") if path.is_file() else ""
    entry = next((entry for entry in level.config.get("mode", []) if entry["name"] == mode), None)
    if entry is None or entry.get("vars", {}).get("TIMING_MODE") != mode:
        checks.fail(f"{level.name}: the sign-off configuration has no mode {mode} with TIMING_MODE {mode}")
        return
    for source in entry["sdc"]:
        expected = recorded(checks, level, source)
        if expected:
            checks.expect(sha256(root / source) == expected,
                          f"{level.name}: {source} is the file that sign-off read for mode {mode}",
                          f"{level.name}: {source} differs from the file that sign-off read")
    clocks = [clock for clock in level.config["timing"]["clock"] if mode in clock.get("modes", [mode])]
    missing = []
    for clock in clocks:
        pattern = rf"create_clock -name {clock['name']} -period ([\d.]+)"
        match = re.search(pattern, text)
        if not match or abs(float(match.group(1)) - clock["period_ns"] * 1000) > 0.05:
            missing.append(clock["name"])
    good = text.startswith("set_units -time ps -capacitance fF") and f"current_design {level.name}" in text
    checks.expect(good and not missing,
                  f"{level.name}: {path.name} gives {', '.join(clock['name'] for clock in clocks)} at the specification's periods",
                  f"{level.name}: {path.name} lacks units, design or the clocks {missing}")

    # every object that the file names is in the handed-over netlist
    netlist = level.netlists.get(f"{level.name}.v")
    if netlist is None:
        checks.fail(f"{level.name}: no netlist to hold {path.name} to")
        return
    pins = set(re.findall(r"get_pins \{([^}]+)\}", text))
    ports = set(re.findall(r"get_ports \{([^}]+)\}", text))
    strange = sorted(pin for pin in pins if pin.rsplit("/", 1)[0] not in netlist["instances"])
    strange += sorted(port for port in ports if re.sub(r"\[\d+\]$", "", port) not in netlist["ports"])
    checks.expect(pins and ports and not strange,
                  f"{level.name}: the {len(ports)} ports and {len(pins)} pins that {path.name} names are in the netlist",
                  f"{level.name}: {path.name} names objects that the netlist lacks: {strange[:5]}")


def check_macros(checks, handoff, build_macros, designs):
    folder = handoff / "macros"
    listing = folder / "macros.json"
    if not listing.is_file():
        checks.fail(f"macro set: {listing} is missing")
        return []
    macros = json.loads(listing.read_text())["macros"]
    checks.expect(WITHDRAWN not in macros, f"macro set: {len(macros)} memories, {WITHDRAWN} not among them",
                  f"macro set holds {WITHDRAWN}")
    rows = []
    for memory in sorted(macros):
        counts = [sum(1 for cell in design["components"].values() if cell == memory) for design in designs.values()]
        rows.append([memory, Path(macros[memory]["lef"]).name, Path(macros[memory]["lib"]["SS"]).name,
                     Path(macros[memory]["verilog"]).name if macros[memory]["verilog"] else "", *map(str, counts)])
    used = {cell for design in designs.values() for cell in design["components"].values()
            if cell.startswith(("fakeram", "fakeregfile"))}
    checks.expect(used <= set(macros), f"macro set: holds every memory placed ({', '.join(sorted(used))})",
                  f"macro set lacks placed memories {sorted(used - set(macros))}")
    for memory in sorted(used & set(macros)):
        for kind, suffix in (("lef", ".lef"), ("lib", ".lib")):
            ours = folder / kind / f"{memory}{suffix}"
            theirs = Path(build_macros) / kind / f"{memory}{suffix}"
            checks.expect(theirs.is_file() and ours.is_file() and sha256(ours) == sha256(theirs),
                          f"macro set: {memory}{suffix} is the view that the layouts were made with",
                          f"macro set: {memory}{suffix} differs from {theirs}")
    header = ["memory", "lef", "liberty", "model", *[f"{name} instances" for name in designs]]
    (folder / "memories.tsv").write_text("\n".join("\t".join(row) for row in [header, *rows]) + "\n")
    return rows


def check(args):
    root = Path(args.root)
    handoff = Path(args.out)
    work = handoff / "work"
    checks = Checks()

    # levels as NAME=CONFIG,BUILD or NAME=CONFIG,BUILD,SIGNOFF_NAME
    levels = {}
    configs = []
    for entry in args.level:
        name, _, fields = entry.partition("=")
        fields = fields.split(",")
        if len(fields) not in (2, 3) or not all(fields):
            checks.fail(f"--level {entry}: give NAME=CONFIG,BUILD or NAME=CONFIG,BUILD,SIGNOFF_NAME")
            continue
        config, files = load_config(root, fields[0])
        configs += files
        levels[name] = Level(name, config, fields[1], args.signoff, fields[2] if len(fields) == 3 else None)

    # committed sources only, every configuration file read among them
    sources = list(dict.fromkeys(args.sources + configs))
    untracked = [path for path in sources if git(root, "ls-files", "--error-unmatch", path).returncode]
    changed = git(root, "status", "--porcelain", "--", *sources).stdout.split("\n")
    changed = [line for line in changed if line.strip()]
    checks.expect(not untracked and not changed, f"sources: {len(sources)} files read, each committed and unchanged",
                  f"sources: not committed {untracked}, changed {[line[3:] for line in changed]}")
    commit = git(root, "rev-parse", "--short=12", "HEAD").stdout.strip() or "none"

    rows = []

    def row(path, level, view, corner, source):
        rows.append([str(path.relative_to(handoff)), level, view, corner, commit, sha256(path), source])

    designs = {}
    for level in levels.values():
        if not check_report(checks, level):
            continue
        check_database(checks, level, work)
        level.design = read_def(level.build / Path(level.config["files"]["def"]).name)
        designs[level.name] = level.design

    for level in levels.values():
        if level.design is None:
            continue
        name = level.name
        folder = handoff / name
        design = level.design
        expected = []

        gds = folder / f"{name}.gds"
        expected.append(gds)
        if gds.is_file() and gds.stat().st_size:
            checks.expect(sha256(gds) == level.report["inputs"].get(level.config["files"]["gds"]),
                          f"{name}: {gds.name} is the GDS that sign-off judged",
                          f"{name}: {gds.name} is not the GDS that sign-off judged")
            row(gds, name, "GDS", "", level.config["files"]["gds"])

        lef = folder / f"{name}.lef"
        expected.append(lef)
        if lef.is_file() and lef.stat().st_size:
            abstract = check_abstract(checks, level, lef, design)
            if name == PARTITION:
                built = level.build / f"{name}.lef"
                checks.expect(built.is_file() and sha256(built) == sha256(lef),
                              f"{name}: abstract equals {built}, written again from the signed database",
                              f"{name}: abstract written from the signed database differs from {built}")
            else:
                check_supply_pins(checks, level, abstract, design)
            row(lef, name, "LEF abstract", "", "write_abstract_lef on the signed database")

        for corner, process in PROCESS.items():
            view = folder / f"{name}_{corner}.lib"
            expected.append(view)
            if not (view.is_file() and view.stat().st_size):
                continue
            check_liberty(checks, level, view, corner, design)
            if name == PARTITION:
                built = level.build / view.name
                checks.expect(built.is_file() and sha256(built) == sha256(view),
                              f"{name}: {view.name} equals {built}, written again from the signed database",
                              f"{name}: {view.name} written from the signed database differs from {built}")
            row(view, name, "Liberty", process, "write_timing_model on the signed database")

        netlist = folder / f"{name}.v"
        expected.append(netlist)
        if netlist.is_file() and netlist.stat().st_size:
            check_netlist(checks, level, netlist, design, supply=False)
            row(netlist, name, "netlist", "", str(level.signoff / "layout" / "final.v"))

        supply = folder / f"{name}_supply.v"
        expected.append(supply)
        if supply.is_file() and supply.stat().st_size:
            check_netlist(checks, level, supply, design, supply=True)
            row(supply, name, "netlist with supply pins", "", "write_verilog -include_pwr_gnd on the signed database")

        extracted = [item["name"] for item in level.report["checks"].get("parasitics", {}).get("items", [])
                     if item.get("status") == "pass"]
        checks.expect(extracted, f"{name}: sign-off extracted {', '.join(extracted)}",
                      f"{name}: sign-off passed no extracted corner")
        for process in extracted:
            spef = folder / f"{name}_{process}.spef"
            expected.append(spef)
            if spef.is_file() and spef.stat().st_size:
                check_spef(checks, level, spef, design)
                row(spef, name, "SPEF", process, str(level.signoff / "parasitics" / f"{process}.spef"))

        for mode in (entry["name"] for entry in level.config.get("mode", [])):
            sdc = folder / f"{name}_{mode}.sdc"
            expected.append(sdc)
            if sdc.is_file() and sdc.stat().st_size:
                check_sdc(checks, level, sdc, mode, root)
                row(sdc, name, "SDC", mode, "write_sdc on the signed database from " + ", ".join(
                    next(entry["sdc"] for entry in level.config["mode"] if entry["name"] == mode)))

        for path in expected:
            if not path.is_file():
                checks.fail(f"{name}: {path} is missing")
            elif not path.stat().st_size:
                checks.fail(f"{name}: {path} is empty")

    # the top against the lane it was signed with
    top = next((level for level in levels.values() if level.name != PARTITION and level.report), None)
    lane = levels.get(PARTITION)
    if top and lane and lane.report:
        block = next(entry for entry in top.config["macro"] if entry["name"] == PARTITION)
        variables = top.config.get("vars", {})
        key = resolve(block["gds"], variables)
        checks.expect(top.report["inputs"].get(key) == lane.report["inputs"].get(lane.config["files"]["gds"]),
                      f"{top.name}: sign-off read the lane GDS that the lane's sign-off judged",
                      f"{top.name}: sign-off read another lane GDS ({key}) than the lane's sign-off judged")
        for corner, path in block["lib"].items():
            key = resolve(path, variables)
            view = handoff / PARTITION / f"{PARTITION}_{corner}.lib"
            checks.expect(view.is_file() and top.report["inputs"].get(key) == sha256(view),
                          f"{top.name}: sign-off timed the lanes with the handed-over {corner} view",
                          f"{top.name}: sign-off timed the lanes with another {corner} view than {view}")
        abstracts = [path for path in top.report["inputs"] if path.endswith(".lef") and (root / path).is_file()
                     and read_lef(root / path)["name"] == PARTITION]
        handed = handoff / PARTITION / f"{PARTITION}.lef"
        if len(abstracts) != 1 or not handed.is_file():
            checks.fail(f"{top.name}: sign-off inputs name {len(abstracts)} lane abstracts that can still be read")
        else:
            read = abstracts[0]
            theirs = read_lef(root / read)
            ours = read_lef(handed)
            same = theirs["size"] == ours["size"] and theirs["pins"] == ours["pins"]
            if sha256(root / read) != top.report["inputs"][read]:
                checks.fail(f"{top.name}: {read} has changed since sign-off read it")
            elif checks.expect(same, f"{top.name}: sign-off read the lane abstract {read}, whose SIZE and pins equal the handed-over one",
                               f"{top.name}: the lane abstract that sign-off read ({read}) differs from the handed-over one in SIZE or pins"):
                configured = resolve(block["lef"], variables)
                if configured != read:
                    print(f"note {top.name}: its sign-off configuration now names {configured}, which its passing run did not read")

    if designs:
        memories = check_macros(checks, handoff, args.build_macros, designs)
        folder = handoff / "macros"
        for path in sorted(folder.rglob("*")):
            if path.is_file():
                row(path, "macros", "macro set" if path.suffix in (".json", ".list", ".tsv") else f"memory {path.suffix[1:]}",
                    "", "scripts/macro_set.py")
        print(f"     memories in the macro set: {len(memories)}")

    # every file of the hand-off is listed
    listed = {entry[0] for entry in rows}
    for path in sorted(handoff.rglob("*")):
        if path.is_file() and work not in path.parents and path.name != "manifest.tsv":
            if str(path.relative_to(handoff)) not in listed:
                checks.fail(f"{path} is not a view of the hand-off")

    manifest = handoff / "manifest.tsv"
    if checks.failures:
        manifest.unlink(missing_ok=True)
        print(f"handoff: {checks.failures} checks failed, no manifest written")
        return 1
    header = ["file", "level", "view", "corner or mode", "commit", "sha256", "source"]
    manifest.write_text("\n".join("\t".join(entry) for entry in [header, *rows]) + "\n")
    print(f"handoff: {len(rows)} files in {manifest}, each from the database that its level's passing sign-off judged")
    return 0


def verify(args):
    handoff = Path(args.out)
    manifest = handoff / "manifest.tsv"
    if not manifest.is_file():
        print(f"FAIL {manifest} is missing; make handoff writes it")
        return 1
    failures = 0
    lines = manifest.read_text().splitlines()[1:]
    for line in lines:
        fields = line.split("\t")
        path = handoff / fields[0]
        if not path.is_file() or sha256(path) != fields[5]:
            print(f"FAIL {path} has changed since the manifest was written")
            failures += 1
    if not lines:
        print(f"FAIL {manifest} lists no file")
        failures += 1
    print(f"handoff: {len(lines)} files of the manifest checked, {failures} changed")
    return 1 if failures else 0


def test_netlist(args):
    lines = []
    ports = []
    instances = []
    for path in args.lef:
        lef = read_lef(path)
        buses = {}
        for pin_name, pin in signal_pins(lef["pins"]).items():
            match = re.fullmatch(r"(\w+)\[(\d+)\]", pin_name)
            base, index = (match.group(1), int(match.group(2))) if match else (pin_name, None)
            entry = buses.setdefault(base, {"direction": pin["direction"].lower(), "width": 0, "bus": index is not None})
            entry["width"] = max(entry["width"], (index or 0) + 1)
        if not buses:
            print(f"FAIL {path} has no signal pins")
            return 1
        connections = []
        for base, entry in sorted(buses.items()):
            port = f"{lef['name']}_{base}"
            width = f"[{entry['width'] - 1}:0] " if entry["bus"] else ""
            ports.append(port)
            lines.append(f"  {entry['direction']} {width}{port};")
            connections.append(f".{base}({port})")
        instances.append(f"  {lef['name']} u_{lef['name']} ({', '.join(connections)});")
    text = [f"module handoff_test ({', '.join(ports)});", *lines, *instances, "endmodule", ""]
    Path(args.out).write_text("\n".join(text))
    print(f"handoff: test netlist {args.out} with {len(instances)} blocks and {len(ports)} ports")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    checking = commands.add_parser("check", help="check the views and write the manifest")
    checking.add_argument("--root", default=".")
    checking.add_argument("--out", required=True, help="hand-off folder")
    checking.add_argument("--signoff", required=True, help="folder of the sign-off runs")
    checking.add_argument("--level", action="append", required=True,
                          help="NAME=CONFIG,BUILD[,SIGNOFF_NAME], where SIGNOFF_NAME is the report folder when it is not NAME")
    checking.add_argument("--build-macros", required=True, help="macro set that the layouts were made with")
    checking.add_argument("--sources", nargs="+", required=True, help="committed files that the hand-off reads")

    verifying = commands.add_parser("verify", help="compare the hand-off with its manifest")
    verifying.add_argument("--out", required=True)

    testing = commands.add_parser("test-netlist", help="a netlist that holds each abstract's block once")
    testing.add_argument("--lef", nargs="+", required=True)
    testing.add_argument("--out", required=True)

    args = parser.parse_args()
    handlers = {"check": check, "verify": verify, "test-netlist": test_netlist}
    sys.exit(handlers[args.command](args))


if __name__ == "__main__":
    main()
