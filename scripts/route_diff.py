#!/usr/bin/env python3
"""Compare the signal wiring of two DEFs of one design: the nets whose wiring or connections
differ, and for each the layers that its old and new wiring use and the layers on which the shapes
differ. A via counts on its cut layer and both metals. The layers with any difference are the
masks that a metal-only change of the start needs."""

import argparse
import re
import sys
from collections import defaultdict

ELEMENT = re.compile(r"(?:ROUTED|NEW)\s+(\w+)\s+(.*?)(?=\s+NEW\s|\s*$)", re.S)
VIA_NAME = re.compile(r"\)\s*(\w+)\s*$")


class Failure(Exception):
    pass


def lef_vias(paths):
    vias = {}
    for path in paths:
        name = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "VIA":
                name = words[1]
                vias[name] = set()
            elif name and len(words) >= 2 and words[0] == "LAYER":
                vias[name].add(words[1].rstrip(";"))
            elif name and words[:2] == ["END", name]:
                name = None
    return vias


def section(text, name, path):
    match = re.search(rf"^{name} \d+ ;\n(.*?)^END {name}$", text, re.S | re.M)
    if not match:
        raise Failure(f"{path}: no {name} section")
    return match.group(1)


def read_def(path, vias):
    text = open(path).read()
    vias = dict(vias)
    for entry in re.finditer(r"^\s*- (\S+)(.*?);", section(text, "VIAS", path), re.S | re.M):
        layers = re.findall(r"\bLAYERS\s+(\w+)\s+(\w+)\s+(\w+)", entry.group(2))
        rects = re.findall(r"\bRECT\s+(\w+)", entry.group(2))
        vias[entry.group(1)] = set(layers[0]) if layers else set(rects)
    nets = {}
    for entry in re.finditer(r"^\s*- (\S+)(.*?);\s*$", section(text, "NETS", path), re.S | re.M):
        name, body = entry.groups()
        head, _, routing = body.partition("+ ROUTED")
        pins = frozenset(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head.split("+")[0]))
        shapes = defaultdict(set)
        if routing:
            for layer, rest in ELEMENT.findall("ROUTED" + routing.split("+ USE")[0]):
                rest = " ".join(rest.split())
                via = VIA_NAME.search(rest)
                if via and via.group(1) not in ("RECT",):
                    if via.group(1) not in vias:
                        raise Failure(f"{path}: net {name} uses the via {via.group(1)}, which no LEF or DEF defines")
                    for via_layer in vias[via.group(1)]:
                        shapes[via_layer].add(rest)
                else:
                    shapes[layer].add(rest)
        nets[name] = (pins, dict(shapes))
    return nets


def layer_key(name):
    match = re.match(r"([A-Za-z]+)(\d+)", name)
    return (int(match.group(2)), match.group(1)) if match else (99, name)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--start", required=True, help="DEF before the change")
    parser.add_argument("--final", required=True, help="DEF after the change")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF with the fixed vias")
    args = parser.parse_args()

    vias = lef_vias(args.lef)
    start = read_def(args.start, vias)
    final = read_def(args.final, vias)
    changed_masks = set()
    rows = []
    for name in sorted(set(start) | set(final)):
        before = start.get(name, (frozenset(), {}))
        after = final.get(name, (frozenset(), {}))
        if before == after:
            continue
        layers = set(before[1]) | set(after[1])
        differ = {layer for layer in layers if before[1].get(layer, set()) != after[1].get(layer, set())}
        changed_masks |= differ
        kind = "new" if name not in start else "removed" if name not in final else \
            "pins and wiring" if before[0] != after[0] else "wiring"
        rows.append((name, kind, sorted(before[1], key=layer_key), sorted(after[1], key=layer_key),
                     sorted(differ, key=layer_key)))
    print(f"route_diff: {len(start)} nets in the start, {len(final)} in the final DEF, {len(rows)} differ")
    for name, kind, before, after, differ in rows:
        print(f"net {name}: {kind}; before {' '.join(before) or '-'}; after {' '.join(after) or '-'}; "
              f"differ {' '.join(differ) or '-'}")
    print(f"masks: {' '.join(sorted(changed_masks, key=layer_key)) or 'none'}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Failure as failure:
        print(f"route_diff: {failure}")
        sys.exit(1)
