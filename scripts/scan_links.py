#!/usr/bin/env python3

import argparse
import sys
from pathlib import Path

LEVELS = ["lane", "top"]
STAGES = {"global_route": "global route", "routed": "routed"}
HEADER = ["levels", "links", "hold_cells", "other_cells", "cells_per_link", "price", "committed_price"]


class ScanLinkError(Exception):
    pass


def read_links(path):
    if not path.is_file():
        raise ScanLinkError(f"no {path}")
    lines = path.read_text().splitlines()
    if not lines or lines[0].split("\t") != HEADER:
        raise ScanLinkError(f"{path} does not start with the header {' '.join(HEADER)}")
    rows = []
    for number, line in enumerate(lines[1:], 2):
        words = line.split("\t")
        if len(words) != len(HEADER):
            raise ScanLinkError(f"{path}:{number}: cannot read '{line}'")
        try:
            row = {
                "levels": int(words[0]),
                "links": int(words[1]),
                "hold": int(words[2]),
                "other": int(words[3]),
                "price": None if words[5] == "-" else float(words[5]),
                "committed": float(words[6]),
            }
        except ValueError:
            raise ScanLinkError(f"{path}:{number}: cannot read '{line}'")
        if row["levels"] != len(rows):
            raise ScanLinkError(f"{path}:{number}: levels {row['levels']} out of order")
        if (words[4] == "-") != (row["links"] == 0):
            raise ScanLinkError(f"{path}:{number}: a rate of '{words[4]}' for {row['links']} links")
        rows.append(row)
    if len(rows) < 8:
        raise ScanLinkError(f"{path} stops before seven levels")
    return rows


def number(value):
    return f"{value:,}"


def price(value):
    return "" if value is None else f"{value:g}"


def rate(row):
    return f"{row['hold'] / row['links']:.2f}" if row["links"] else ""


def list_table(title, header, rows):
    lines = [f".. list-table:: {title}", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" for cell in row[1:])
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--dir", required=True, type=Path)
    parser.add_argument("--out", required=True, type=Path)
    args = parser.parse_args()

    tables = {(level, stage): read_links(args.dir / f"{level}_scan_links_{stage}.tsv")
              for level in LEVELS for stage in STAGES}

    sections = []
    for level in LEVELS:
        deepest = max(len(tables[(level, stage)]) for stage in STAGES)
        header = ["unshared levels"]
        for label in STAGES.values():
            header += [f"links, {label}", f"hold cells, {label}", f"cells a link, {label}"]
        rows = []
        for levels in range(deepest):
            cells = [str(levels)]
            for stage in STAGES:
                found = tables[(level, stage)]
                row = found[levels] if levels < len(found) else None
                cells += [number(row["links"]), number(row["hold"]), rate(row)] if row else ["0", "0", ""]
            rows.append(cells)
        sections.append(list_table(f"Scan links of the {level} by unshared clock tree levels", header, rows))

    header = ["unshared levels"]
    for level in LEVELS:
        header += [f"{level} committed (um)"] + [f"{level} {label} (um)" for label in STAGES.values()]

    # every price from seven levels on is 20 um by rule
    rows = []
    for levels in range(8):
        cells = [str(levels) if levels < 7 else "7 and more"]
        for level in LEVELS:
            found = {stage: tables[(level, stage)] for stage in STAGES}
            committed = {table[levels]["committed"] for table in found.values()}
            if len(committed) != 1:
                raise ScanLinkError(f"{level}: the two stages give committed prices {sorted(committed)} at {levels}")
            cells.append(price(committed.pop()))
            cells += [price(found[stage][levels]["price"]) for stage in STAGES]
        rows.append(cells)
    sections.append(list_table("Price of a link by its rate of hold cells, against the committed price", header,
                               rows))
    args.out.write_text("\n".join(sections))

    # the level whose price change moves the most scan wire: the change times its links
    for (level, stage), found in tables.items():
        priced = [row for row in found if row["price"] is not None]
        heaviest = max(priced, key=lambda row: abs(row["price"] - row["committed"]) * row["links"])
        apart = sum(row["price"] != row["committed"] for row in priced)
        print(f"scan links: {level} {STAGES[stage]}, {sum(row['links'] for row in found):,} links, "
              f"{sum(row['hold'] for row in found):,} hold cells, price by rate off the committed one at "
              f"{apart} levels, most at {heaviest['levels']} levels "
              f"({heaviest['price'] - heaviest['committed']:+g} um on {heaviest['links']:,} links)")
    print(f"scan links: tables in {args.out}")


if __name__ == "__main__":
    try:
        main()
    except ScanLinkError as error:
        print(f"scan links: {error}", file=sys.stderr)
        sys.exit(1)
