#!/usr/bin/env python3
"""Write the top's copy of a partition abstract, with its obstructions held to the outline."""

import argparse
import re
import sys
from pathlib import Path

RAIL_LAYERS = ("M1", "M2")
VIA_PAD_LAYERS = ("M4",)


def read_abstract(text):
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", text, re.M)
    if not size:
        sys.exit("clip_abstract: the abstract has no SIZE")
    width, height = float(size.group(1)), float(size.group(2))

    # supply straps that reach the south or north edge, by their x span
    straps = {"south": [], "north": []}
    for pin in re.finditer(r"^\s*PIN (VDD|VSS)\n(.*?)^\s*END \1", text, re.M | re.S):
        layer = None
        for line in pin.group(2).splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"] and layer == "M5":
                x0, y0, x1, y1 = map(float, words[1:5])
                if y0 <= 0:
                    straps["south"].append((x0, x1))
                if y1 >= height:
                    straps["north"].append((x0, x1))
    return width, height, {edge: sorted(set(spans)) for edge, spans in straps.items()}


def clip_obstructions(text, width, height, straps):
    start = text.find("\n  OBS\n")
    end = text.find("\n  END\n", start)
    if start < 0 or end < 0:
        sys.exit("clip_abstract: the abstract has no obstructions")
    lines = text[start:end].split("\n")

    reach = 0.0
    for line in lines:
        words = line.split()
        if words[:1] == ["RECT"]:
            x0, y0, x1, y1 = map(float, words[1:5])
            reach = max(reach, -y0, y1 - height, -x0, x1 - width)

    clipped = []
    layer = None
    for line in lines:
        words = line.split()
        if words[:1] == ["LAYER"]:
            layer = words[1]
        if words[:1] != ["RECT"]:
            clipped.append(line)
            continue
        x0, y0, x1, y1 = map(float, words[1:5])
        x0, y0, x1, y1 = max(x0, 0.0), max(y0, 0.0), min(x1, width), min(y1, height)
        clipped.append(f"     RECT  {x0:g} {y0:g} {x1:g} {y1:g} ;")

        # the rails on the south and north edges and the vias on them reach past the outline, so
        # those layers keep that much, the vias' pads only where a strap meets the edge. M3 keeps
        # none: with its pads the router found no way into the M3 pins beside a strap on the
        # mirrored lanes, and the pads stand at most 23 nm past the edge.
        if layer in RAIL_LAYERS:
            clipped.append(f"     RECT  0 {-reach:g} {width:g} 0 ;")
            clipped.append(f"     RECT  0 {height:g} {width:g} {height + reach:g} ;")
        elif layer in VIA_PAD_LAYERS:
            for left, right in straps["south"]:
                clipped.append(f"     RECT  {left:g} {-reach:g} {right:g} 0 ;")
            for left, right in straps["north"]:
                clipped.append(f"     RECT  {left:g} {height:g} {right:g} {height + reach:g} ;")
    return text[:start] + "\n".join(clipped) + text[end:], reach


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("abstract", help="the partition's LEF")
    parser.add_argument("out", help="LEF to write")
    args = parser.parse_args()

    text = Path(args.abstract).read_text()
    width, height, straps = read_abstract(text)
    clipped, reach = clip_obstructions(text, width, height, straps)
    Path(args.out).write_text(clipped)
    print(f"clip_abstract: {args.out}, obstructions held to {width:g} x {height:g} um, "
          f"{reach * 1000:.0f} nm past it on the rails and at {len(straps['south'])} + "
          f"{len(straps['north'])} straps")


if __name__ == "__main__":
    main()
