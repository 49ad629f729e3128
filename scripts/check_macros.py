#!/usr/bin/env python3
"""Fail on any use of the withdrawn 256x64 memory in netlists, DEF files and instance listings, and,
with --product, on a block whose memories are not exactly those of its product."""

import argparse
import gzip
import re
import sys
from pathlib import Path

WITHDRAWN = "fakeram_256x64"
NAME = re.compile(rf"\b{WITHDRAWN}\b")
MEMORY = re.compile(r"\b(fakeram\w*|fakeregfile\w*)\b")
TEXT_SUFFIXES = {".v", ".sv", ".def", ".lef", ".lib", ".json", ".txt", ".tsv", ".list", ".rpt", ".log"}


def read_text(path):
    if path.suffix == ".gz":
        with gzip.open(path, "rt", errors="replace") as handle:
            return handle.read()
    return path.read_text(errors="replace")


def kind_of(path):
    name = path.name[:-3] if path.name.endswith(".gz") else path.name
    suffix = Path(name).suffix
    if suffix in (".v", ".sv"):
        return "netlist"
    if suffix == ".def":
        return "def"
    if suffix == ".odb":
        return "database"
    return "listing"


def check(path):
    """Return (error, hits, memories) for one file."""
    kind = kind_of(path)
    if kind == "database":
        return "a binary database can't be read here, give its DEF or an instance listing", [], 0
    try:
        text = read_text(path)
    except OSError as error:
        return f"can't be read ({error.strerror})", [], 0
    if not text.strip():
        return "is empty", [], 0
    if kind == "netlist" and not re.search(r"\bmodule\b", text):
        return "holds no module", [], 0
    if kind == "def" and "COMPONENTS" not in text:
        return "has no COMPONENTS section", [], 0

    hits = []
    for number, line in enumerate(text.splitlines(), 1):
        if NAME.search(line):
            hits.append((number, line.strip()[:120]))
    memories = len(MEMORY.findall(text))
    return None, hits, memories


def expand(paths):
    for given in paths:
        path = Path(given)
        if path.is_dir():
            found = sorted(item for item in path.rglob("*") if item.is_file()
                           and (item.suffix in TEXT_SUFFIXES or item.name.endswith(".gz")))
            if not found:
                yield path, "folder holds no netlist, DEF or listing"
            for item in found:
                yield item, None
        elif path.is_file():
            yield path, None
        else:
            yield path, "does not exist"


# memories of the whole block (six lanes) in each product
PRODUCT_MEMORIES = {
    "800mhz": {"fakeram7_256x32": 24, "fakeram_256x128": 6},
    "1ghz": {"fakeram7_256x32": 24, "fakeram_256x128": 6},
    "128x64": {"fakeram7_128x64": 24, "fakeram_256x128": 6},
    "compact": {"fakeram7_256x32": 24, "fakeram_256x128": 6},
}
LANE = "encoder_lane"


def instances(path):
    """Count the instances of each master in a Verilog netlist or a DEF."""
    text = read_text(path)
    counts = {}
    if kind_of(path) == "def":
        section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
        if not section:
            raise ValueError(f"{path}: no COMPONENTS section")
        masters = re.findall(r"^\s*-\s+\S+\s+(\S+)", section.group(1), re.M)
    elif kind_of(path) == "netlist":
        masters = re.findall(r"^\s*([A-Za-z_]\w*)\s+(?:#\s*\(.*?\)\s*)?\\?\S+\s*\(", text, re.M)
    else:
        raise ValueError(f"{path}: give a netlist or a DEF")
    for master in masters:
        counts[master] = counts.get(master, 0) + 1
    return counts


def check_product(product, lane_path, top_path):
    """Return the misses of the block's memory count against its product."""
    lane = instances(Path(lane_path))
    top = instances(Path(top_path))
    lanes = top.get(LANE, 0)
    if lanes == 0:
        return [f"{top_path} instantiates no {LANE}"]
    block = {}
    for counts, times in ((lane, lanes), (top, 1)):
        for master, count in counts.items():
            if MEMORY.fullmatch(master):
                block[master] = block.get(master, 0) + count * times
    expected = PRODUCT_MEMORIES[product]
    misses = []
    for master in sorted(set(block) | set(expected)):
        found, wanted = block.get(master, 0), expected.get(master, 0)
        print(f"{product}: {master} {found} in the block ({lanes} lanes), {wanted} expected")
        if found != wanted:
            misses.append(f"{master}: {found} in the block, where the {product} product holds exactly {wanted}")
    return misses


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("paths", nargs="*", help="netlists, DEF files, listings or folders of them")
    parser.add_argument("--product", choices=sorted(PRODUCT_MEMORIES), help="check the block's memories against it")
    parser.add_argument("--lane", help="the lane's netlist or DEF, with --product")
    parser.add_argument("--top", help="the top's netlist or DEF, with --product")
    args = parser.parse_args()

    if args.product:
        if not (args.lane and args.top):
            sys.exit("check_macros: --product needs --lane and --top")
        try:
            misses = check_product(args.product, args.lane, args.top)
        except (OSError, ValueError) as error:
            print(f"FAIL {error}")
            sys.exit(1)
        for miss in misses:
            print(f"MISS {miss}")
        print(f"check_macros: the {args.product} block {'misses its memory set' if misses else 'holds its memory set'}")
        if misses or not args.paths:
            sys.exit(1 if misses else 0)
    elif not args.paths:
        sys.exit("check_macros: give files to check, or --product")

    failures = 0
    checked = 0
    for path, problem in expand(args.paths):
        if problem:
            print(f"FAIL {path}: {problem}")
            failures += 1
            continue
        error, hits, memories = check(path)
        checked += 1
        if error:
            print(f"FAIL {path}: {error}")
            failures += 1
        elif hits:
            print(f"FAIL {path}: {len(hits)} lines name {WITHDRAWN}")
            for number, line in hits[:10]:
                print(f"    line {number}: {line}")
            failures += 1
        else:
            print(f"ok   {path}: no {WITHDRAWN}, {memories} other memory names")

    print(f"check_macros: {checked} files, {failures} failed")
    sys.exit(1 if failures or not checked else 0)


if __name__ == "__main__":
    main()
