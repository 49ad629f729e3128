#!/usr/bin/env python3
"""Write the integration notes' list of spare clusters from the spare stage's lists of both levels,
in every grade given; the grades must place their spares alike, since the notes give one list.
The derivative's and the compact product's lanes get tables of their own, and so do their tops where they
differ from the grades'."""

import argparse
import sys
from pathlib import Path

UNITS = 1000  # dbu per micron of the layout databases


class ListError(Exception):
    pass


def read_list(path):
    path = Path(path)
    if not path.is_file():
        raise ListError(f"no {path}")
    rows = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line or line.startswith("#"):
            continue
        words = line.split("\t")
        if len(words) != 7:
            raise ListError(f"{path}:{number}: cannot read '{line}'")
        name, cell, cluster, piece, orient, x, y = words
        rows.append({"name": name, "cell": cell, "cluster": int(cluster), "piece": piece, "orient": orient,
                     "x": int(x), "y": int(y)})
    if not rows:
        raise ListError(f"{path} lists no spare")
    return rows


def table(title, header, rows):
    lines = [f".. list-table:: {title}", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" for cell in row[1:])
    return "\n".join(lines) + "\n"


def um(value):
    return f"{value / UNITS:.3f}"


def clusters_of(level, rows, widths):
    clusters = {}
    for row in rows:
        clusters.setdefault(row["cluster"], []).append(row)
    cluster_rows = []
    offsets = None
    for number, members in sorted(clusters.items()):
        left = min(row["x"] for row in members)
        bottom = min(row["y"] for row in members)
        right = max(row["x"] + widths[row["cell"]] for row in members)
        top = max(row["y"] for row in members) + 270
        cluster_rows.append([f"{number:02d}", members[0]["piece"], f"{um(left)}, {um(bottom)}",
                             f"{um((left + right) // 2)}, {um((bottom + top) // 2)}"])
        # every cluster has its cells at the same offsets from its corner
        own = sorted((row["name"].split("_", 2)[2], row["cell"], row["x"] - left, row["y"] - bottom) for row in members)
        if offsets is None:
            offsets = own
        elif [entry[:3] for entry in own] != [entry[:3] for entry in offsets] or \
                {entry[3] for entry in own} != {entry[3] for entry in offsets}:
            raise ListError(f"{level}: cluster {number:02d} is laid out unlike cluster 00")
    return cluster_rows, offsets


def cluster_table(title, cluster_rows):
    return table(title, ["cluster", "piece of the grid", "south-west corner (um)", "centre (um)"], cluster_rows)


def cell_table(level, offsets):
    cell_rows = [[f"``{part}``", f"``{cell}``", um(dx), "south" if dy == 0 else "north"]
                 for part, cell, dx, dy in sorted(offsets, key=lambda entry: (entry[3], entry[2]))]
    return table(f"Cells of every {level} cluster, from its south-west corner",
                 ["part", "cell", "x offset (um)", "row"], cell_rows)


def same_cells(offsets, other):
    return [entry[:3] for entry in offsets] == [entry[:3] for entry in other] and \
        {entry[3] for entry in offsets} == {entry[3] for entry in other}


def read_level(level, paths, prefix, widths):
    lists = [read_list(path) for path in paths]
    for path, other in zip(paths[1:], lists[1:]):
        if other != lists[0]:
            raise ListError(f"{path} places the {level}'s spares unlike {paths[0]}")
    for row in lists[0]:
        if not row["name"].startswith(prefix):
            raise ListError(f"{row['name']} does not begin with {prefix}")
        if row["cell"] not in widths:
            raise ListError(f"no width of {row['cell']}")
    return lists[0]


def product_sections(name, owner, lane_path, top_path, rows, offsets, prefix, widths):
    sections = []
    for level, path in (("lane", lane_path), ("top", top_path)):
        if not path:
            continue
        own = read_level(level, [path], prefix, widths)
        if level == "top" and own == rows["top"]:
            sections.append(f"The {owner} top places every spare as the top of the grades does, "
                            "so the top's tables above hold for it too.\n")
            continue
        cluster_rows, own_offsets = clusters_of(f"{name} {level}", own, widths)
        sections.append(cluster_table(f"Spare clusters of the {owner} {level}, places in the {level}'s own frame",
                                      cluster_rows))
        if not same_cells(own_offsets, offsets[level]):
            sections.append(cell_table(f"{name} {level}", own_offsets))
    return sections


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lane", nargs="+", required=True, help="the lane's spare lists, one a grade")
    parser.add_argument("--top", nargs="+", required=True, help="the top's spare lists, one a grade")
    parser.add_argument("--widths", required=True, help="LEF of the LVT cells, for the cells' widths")
    parser.add_argument("--derivative-lane", help="the derivative lane's spare list")
    parser.add_argument("--derivative-top", help="the derivative top's spare list")
    parser.add_argument("--compact-lane", help="the compact lane's spare list")
    parser.add_argument("--compact-top", help="the compact top's spare list")
    parser.add_argument("--prefix", required=True)
    parser.add_argument("--out", required=True, type=Path)
    args = parser.parse_args()

    widths, name = {}, None
    for line in Path(args.widths).read_text().splitlines():
        words = line.split()
        if words[:1] == ["MACRO"]:
            name = words[1]
        elif words[:1] == ["SIZE"] and name:
            widths[name] = round(float(words[1]) * UNITS)
            name = None

    products = [path for path in (args.derivative_lane, args.derivative_top, args.compact_lane, args.compact_top)
                if path]
    sections = [f".. Generated by scripts/spare_list.py from the spare stage's lists of both levels "
                f"({', '.join(args.lane + args.top + products)}); do not edit.\n"]

    # grades
    offsets = {}
    rows = {}
    for level, paths in (("lane", args.lane), ("top", args.top)):
        rows[level] = read_level(level, paths, args.prefix, widths)
        cluster_rows, offsets[level] = clusters_of(level, rows[level], widths)
        sections.append(cluster_table(f"Spare clusters of the {level}, places in the {level}'s own frame",
                                      cluster_rows))
        sections.append(cell_table(level, offsets[level]))

    # derivative
    sections.extend(product_sections("derivative", "derivative's", args.derivative_lane, args.derivative_top,
                                     rows, offsets, args.prefix, widths))

    # compact
    if args.compact_lane or args.compact_top:
        sections.append("The compact product is the 800 MHz block laid out on a smaller lane outline "
                        "(98.928 x 106.380 um rather than 106.704 x 113.400 um) and a smaller die "
                        "(333.072 x 226.800 um rather than 356.400 x 240.840 um). The tables below give "
                        "the places of its clusters.\n")
    sections.extend(product_sections("compact", "compact product's", args.compact_lane, args.compact_top,
                                     rows, offsets, args.prefix, widths))

    args.out.write_text("\n".join(sections))
    print(f"spare list: {args.out}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except ListError as error:
        print(f"spare_list: {error}", file=sys.stderr)
        sys.exit(1)
