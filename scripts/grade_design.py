#!/usr/bin/env python3
"""Write a level's design file for a product: the committed design file of the 800 MHz grade with the
core clock's period and target set to the product's core period, and, where the product's reorder
banks are organised otherwise, its RTL defines and its bank memory in place of the 256x32.
Everything else, the RTL, the bench and its runs, is the same in every product."""

import argparse
import json
import sys

BANK_MEMORIES = ("fakeram7_256x32", "fakeram7_128x64")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", required=True, help="the committed design file")
    parser.add_argument("--period-ps", type=float, required=True, help="the product's core period in ps")
    parser.add_argument("--define", action="append", default=[], metavar="NAME=VALUE",
                        help="an RTL define of the product, replacing the committed value")
    parser.add_argument("--bank-memory", choices=BANK_MEMORIES, help="the product's reorder bank memory")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.design) as handle:
        design = json.load(handle)
    clocks = [clock for clock in design.get("clocks", []) if clock.get("port") == "core_clk"]
    if len(clocks) != 1:
        print(f"grade_design: {args.design} has {len(clocks)} core_clk entries, not one")
        return 1
    period_ns = round(args.period_ps / 1000.0, 6)
    clocks[0]["period_ns"] = period_ns
    clocks[0]["target_ns"] = period_ns

    defines = design.get("defines") or {}
    for entry in args.define:
        name, equals, value = entry.partition("=")
        if not equals or name not in defines:
            print(f"grade_design: {entry} is not NAME=VALUE of a define that {args.design} sets")
            return 1
        defines[name] = value
    design["defines"] = defines

    if args.bank_memory:
        macros = [name for name in design.get("macros", []) if name not in BANK_MEMORIES]
        if len(macros) != len(design.get("macros", [])) - 1:
            print(f"grade_design: {args.design} does not name exactly one reorder bank memory")
            return 1
        design["macros"] = [args.bank_memory] + macros

    with open(args.out, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")
    print(f"grade_design: {args.out} with core_clk at {period_ns} ns, defines {defines}, "
          f"memories {', '.join(design.get('macros', []))}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
