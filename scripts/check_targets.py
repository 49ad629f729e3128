#!/usr/bin/env python3
"""Hold each level to the cell and clock targets that neither sign-off nor the floorplan check measures."""

import argparse
import re
import sys
from pathlib import Path

SLVT_LIMIT = 0.25
# skew between the top's registers and a lane's registers, as the lane port budgets of the
# constraints document assume it
SKEW_LIMIT_PS = 30.0
INSTANCE = re.compile(r"^\s*([A-Za-z][A-Za-z0-9_]*_ASAP7_75t_(SL|L|R))\s+(\\\S+|\S+)\s*\(", re.M)
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")

misses = []


def miss(text):
    misses.append(text)


def check_thresholds(level, path):
    if not Path(path).is_file():
        miss(f"{level}: missing netlist {path}")
        return
    text = Path(path).read_text(errors="replace")
    counts = {"SL": 0, "L": 0, "R": 0}
    for cell, threshold, _ in INSTANCE.findall(text):
        if not PHYSICAL.match(cell):
            counts[threshold] += 1
    total = sum(counts.values())
    if total == 0:
        miss(f"{level}: no kit cells found in {path}")
        return
    share = counts["SL"] / total
    print(f"{level}: {total} cells in {path}, SLVT {counts['SL']} ({100 * share:.1f}%), "
          f"LVT {counts['L']}, RVT {counts['R']}")
    if share > SLVT_LIMIT:
        miss(f"{level}: SLVT is {100 * share:.1f}% of the cells, over {100 * SLVT_LIMIT:.0f}%")


def check_clocks(path):
    if not Path(path).is_file():
        miss(f"top: missing clock report {path}")
        return
    groups = {}
    lines = Path(path).read_text().splitlines()
    if not lines or lines[0].split("\t")[:3] != ["clock", "group", "registers"]:
        miss(f"top: {path} is not a clock arrival report")
        return
    for line in lines[1:]:
        words = line.split("\t")
        if len(words) != 6:
            miss(f"top: cannot read the line '{line}' of {path}")
            return
        clock, group, count, earliest, latest, mean = words
        groups[(clock, group)] = (int(count), float(earliest), float(latest), float(mean))
    if not groups:
        miss(f"top: {path} holds no arrivals, so the clocks are still ideal and skew cannot be judged")
        return

    for (clock, group), (count, earliest, latest, mean) in sorted(groups.items()):
        print(f"{clock} {group}: {count} registers, insertion delay {earliest:.1f} to {latest:.1f} ps, "
              f"mean {mean:.1f} ps")
    top = groups.get(("core_clk", "top"))
    lanes = {group: values for (clock, group), values in groups.items() if clock == "core_clk" and group != "top"}
    if top is None or len(lanes) != 6:
        miss(f"top: the clock report has core_clk arrivals for {'the top and ' if top else ''}{len(lanes)} lanes, "
             "not for the top and six lanes")
        return
    for group, values in sorted(lanes.items()):
        skew = values[3] - top[3]
        print(f"core_clk skew from the top's registers to {group}: {skew:+.1f} ps")
        if abs(skew) > SKEW_LIMIT_PS:
            miss(f"top: the registers of {group} are clocked {skew:+.1f} ps from the top's, "
                 f"beyond {SKEW_LIMIT_PS:g} ps")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lane-netlist", required=True)
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--clock-report", required=True, help="clock arrivals of the flat slow corner")
    args = parser.parse_args()

    check_thresholds("lane", args.lane_netlist)
    check_thresholds("top", args.top_netlist)
    check_clocks(args.clock_report)

    for text in misses:
        print(f"MISS {text}")
    if misses:
        print(f"check_targets: {len(misses)} target(s) missed")
        return 1
    print("check_targets: every level meets its cell and clock targets")
    return 0


if __name__ == "__main__":
    sys.exit(main())
