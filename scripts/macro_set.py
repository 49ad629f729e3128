#!/usr/bin/env python3
"""Write the memory macro set for synthesis and layout, without the withdrawn 256x64."""

import argparse
import json
import os
import re
import shutil
import sys
from pathlib import Path

WITHDRAWN = "fakeram_256x64"
CORNERS = ("SS", "TT", "FF")
MEMORY = re.compile(r"^(fakeram\w*|fakeregfile\w*)\.lef$")


def platform_dir():
    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        sys.exit("macro_set: FLOW_HOME is not set")
    platform = Path(flow_home) / "platforms" / "asap7"
    if not platform.is_dir():
        sys.exit(f"macro_set: no ASAP7 platform in {platform}")
    return platform


def lef_pins(lef):
    pins = set()
    for line in lef.read_text(errors="replace").splitlines():
        words = line.split()
        if len(words) == 2 and words[0] == "PIN":
            pins.add(words[1].split("[")[0])
    return pins - {"VDD", "VSS"}


def model_ports(text, name):
    header = re.search(rf"\bmodule\s+{name}\s*\((.*?)\)\s*;", text, re.S)
    if not header:
        return set()
    return {word for word in re.findall(r"\w+", header.group(1))}


def find_model(platform, name, pins):
    # some memories ship an empty stub or a model whose ports differ from the LEF, so those get none
    for suffix in (".v", ".sv"):
        path = platform / "verilog" / f"{name}{suffix}"
        if path.is_file():
            text = path.read_text(errors="replace")
            if "always" in text and model_ports(text, name) == pins:
                return path
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", default="build/macros", help="output folder")
    args = parser.parse_args()

    platform = platform_dir()
    out = Path(args.out)
    if out.exists():
        shutil.rmtree(out)
    for folder in ("lef", "lib", "verilog"):
        (out / folder).mkdir(parents=True)

    macros = {}
    for lef in sorted((platform / "lef").iterdir()):
        match = MEMORY.match(lef.name)
        if not match:
            continue
        name = lef.stem
        if name == WITHDRAWN:
            continue
        liberty = platform / "lib" / "NLDM" / f"{name}.lib"
        if not liberty.is_file():
            sys.exit(f"macro_set: {name} has a LEF but no Liberty in {liberty.parent}")

        shutil.copyfile(lef, out / "lef" / lef.name)
        shutil.copyfile(liberty, out / "lib" / liberty.name)
        entry = {
            "lef": str(out / "lef" / lef.name),
            "lib": {corner: str(out / "lib" / liberty.name) for corner in CORNERS},
            "typical_only": True,
            "verilog": None,
        }
        model = find_model(platform, name, lef_pins(lef))
        if model:
            shutil.copyfile(model, out / "verilog" / model.name)
            entry["verilog"] = str(out / "verilog" / model.name)
        macros[name] = entry

    if not macros:
        sys.exit(f"macro_set: no memory macros found in {platform / 'lef'}")

    # every file written must be free of the withdrawn macro
    for path in out.rglob("*"):
        if path.is_file() and re.search(rf"\b{WITHDRAWN}\b", path.read_text(errors="replace")):
            sys.exit(f"macro_set: {path} still names {WITHDRAWN}")

    # the kit ships one typical view per memory, so every corner lists that view
    for corner in CORNERS:
        lines = [entry["lib"][corner] for entry in macros.values()]
        (out / f"lib_{corner}.list").write_text("\n".join(lines) + "\n")
    (out / "lef.list").write_text("\n".join(entry["lef"] for entry in macros.values()) + "\n")
    models = [entry["verilog"] for entry in macros.values() if entry["verilog"]]
    (out / "verilog.list").write_text("\n".join(models) + "\n")

    manifest = {"platform": str(platform), "removed": [WITHDRAWN], "macros": macros}
    (out / "macros.json").write_text(json.dumps(manifest, indent=2) + "\n")
    print(f"macro_set: {len(macros)} macros in {out}, {WITHDRAWN} removed")


if __name__ == "__main__":
    main()
