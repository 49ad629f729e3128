#!/usr/bin/env python3
"""Write a level's design file for a speed grade: the committed design file of the 800 MHz grade with
the core clock's period and target set to the grade's core period. Everything else, the RTL, the
bench and its runs, is the same in both grades."""

import argparse
import json
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", required=True, help="the committed design file")
    parser.add_argument("--period-ps", type=float, required=True, help="the grade's core period in ps")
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
    with open(args.out, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")
    print(f"grade_design: {args.out} with core_clk at {period_ns} ns")
    return 0


if __name__ == "__main__":
    sys.exit(main())
