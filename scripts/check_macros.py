#!/usr/bin/env python3
"""Fail on any use of the withdrawn 256x64 memory in netlists, DEF files and instance listings."""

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


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("paths", nargs="+", help="netlists, DEF files, listings or folders of them")
    args = parser.parse_args()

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
