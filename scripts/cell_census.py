#!/usr/bin/env python3

import argparse
import sys
from collections import Counter, defaultdict
from pathlib import Path

LEVELS = {"lane": "encoder_lane", "top": "entropy_encoder"}
STAGES = ["synthesized", "placed", "routed"]
LAYOUT_STAGES = ["placed", "clock_tree", "global_route", "eco", "routed"]
# classes that the layout stages add to
ADDED = ["clock_tree", "hold", "repair", "port_buffers", "clock_gates", "spares"]
CLASSES = {
    "logic": "logic",
    "flops": "flops",
    "clock_gates": "clock gates",
    "memories": "memories",
    "lanes": "lanes",
    "clock_tree": "clock tree buffers",
    "hold": "hold buffers and delay cells",
    "repair": "other repair buffers",
    "port_buffers": "port buffers",
    "bus_repeaters": "bus repeaters",
    "spares": "spare cells",
    "taps": "tap and end cells",
    "fill": "fill",
}
# classes that the estimate leaves out: the macros are counted apart, and taps and fill are physical
NOT_CELLS = {"memories", "lanes", "taps", "fill"}
HOLD_CLASSES = {
    "scan_link": "scan links",
    "register": "register to register",
    "port_in": "in from an input",
    "port_out": "out to an output",
    "lane_pin": "to or from a lane pin",
    "crossing": "crossings between clocks",
}
CORNERS = ["slow", "fast"]
MODES = ["func", "shift"]
VT_STAGES = ["synthesized"] + LAYOUT_STAGES
# master suffixes of the threshold voltages
VT_SUFFIXES = {"SLVT": "_ASAP7_75t_SL", "LVT": "_ASAP7_75t_L", "RVT": "_ASAP7_75t_R"}


class CensusError(Exception):
    pass


def read_table(path, header):
    path = Path(path)
    if not path.is_file():
        raise CensusError(f"no {path}")
    lines = path.read_text().splitlines()
    if not lines or lines[0].split("\t") != header:
        raise CensusError(f"{path} does not start with the header {' '.join(header)}")
    rows = []
    for number, line in enumerate(lines[1:], 2):
        words = line.split("\t")
        if len(words) != len(header):
            raise CensusError(f"{path}:{number}: cannot read '{line}'")
        rows.append(dict(zip(header, words)))
    if not rows:
        raise CensusError(f"{path} holds no rows")
    return rows


def read_census(path):
    counts = Counter()
    kinds = defaultdict(Counter)
    for row in read_table(path, ["class", "kind", "master", "count"]):
        if row["class"] not in CLASSES:
            raise CensusError(f"{path}: unknown class {row['class']}")
        try:
            count = int(row["count"])
        except ValueError:
            raise CensusError(f"{path}: count '{row['count']}' is not a number")
        counts[row["class"]] += count
        kinds[(row["class"], row["kind"])][row["master"]] += count
    return counts, kinds


def read_synthesis_counts(path):
    path = Path(path)
    if not path.is_file():
        raise CensusError(f"no {path}")
    figures = {}
    for line in path.read_text().splitlines():
        words = line.split()
        if len(words) == 2 and words[1].isdigit():
            figures[words[0]] = int(words[1])
    for key in ("cells", "registers", "clock_gates", "macros"):
        if key not in figures:
            raise CensusError(f"{path} gives no {key}")
    return figures


def check_synthesis(level, counts, figures, path):
    expected = {
        "cells": sum(counts.values()),
        "registers": counts["flops"],
        "clock_gates": counts["clock_gates"],
        "macros": counts["memories"] + counts["lanes"],
    }
    for key, found in expected.items():
        if figures[key] != found:
            raise CensusError(f"{level}: synthesis gives {figures[key]} {key} in {path}, the census {found}")


def cells(counts):
    return sum(count for name, count in counts.items() if name not in NOT_CELLS)


def number(value):
    return f"{value:,}" if value else "0"


def signed_share(value, reference):
    return f"{100.0 * (value - reference) / reference:+.1f}%"


def list_table(title, header, rows):
    lines = [f".. list-table:: {title}", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" for cell in row[1:])
    return "\n".join(lines) + "\n"


def count_tables(census, lanes, estimates):
    out = []
    header = ["class"] + [f"{level} {stage}" for level in LEVELS for stage in STAGES]
    rows = []
    for name, label in CLASSES.items():
        values = [census[level][stage][0][name] for level in LEVELS for stage in STAGES]
        if any(values):
            rows.append([label] + [number(value) for value in values])
    rows.append(["cells without macros, taps and fill"] +
                [f"**{number(cells(census[level][stage][0]))}**" for level in LEVELS for stage in STAGES])
    rows.append(["all instances"] +
                [number(sum(census[level][stage][0].values())) for level in LEVELS for stage in STAGES])
    out.append(list_table("Instances by level, stage and class", header, rows))

    block = {stage: Counter() for stage in STAGES}
    for stage in STAGES:
        for name, count in census["lane"][stage][0].items():
            block[stage][name] += lanes * count
        for name, count in census["top"][stage][0].items():
            if name != "lanes":
                block[stage][name] += count
    rows = []
    for name, label in CLASSES.items():
        if name == "lanes":
            continue
        values = [block[stage][name] for stage in STAGES]
        if any(values):
            rows.append([label] + [number(value) for value in values])
    totals = [cells(block[stage]) for stage in STAGES]
    block_estimate = lanes * estimates["lane"] + estimates["top"]
    rows.append(["cells without memories, taps and fill"] + [f"**{number(total)}**" for total in totals])
    rows.append([f"against the estimate of {number(block_estimate)}"] +
                [signed_share(total, block_estimate) for total in totals])
    out.append(list_table(f"Whole block, {lanes} lanes and the top", ["class"] + STAGES, rows))

    rows = []
    for level in LEVELS:
        found = [cells(census[level][stage][0]) for stage in STAGES]
        rows.append([level, number(estimates[level])] +
                    [f"{number(value)} ({signed_share(value, estimates[level])})" for value in found])
    out.append(list_table("Cells of each level against its estimate", ["level", "estimate"] + STAGES, rows))

    header = ["class", "kind", "lane routed", "top routed", "masters"]
    rows = []
    for name in CLASSES:
        kinds = sorted({kind for level in LEVELS for (class_name, kind) in census[level]["routed"][1]
                        if class_name == name})
        for kind in kinds:
            masters = Counter()
            for level in LEVELS:
                masters.update(census[level]["routed"][1].get((name, kind), Counter()))
            common = ", ".join(f"{master.replace('_ASAP7_75t', '')} {count}"
                               for master, count in masters.most_common(3))
            if len(masters) > 3:
                common += f", {len(masters) - 3} more"
            rows.append([CLASSES[name], f"``{kind}``"] +
                        [number(sum(census[level]["routed"][1].get((name, kind), Counter()).values()))
                         for level in LEVELS] + [common])
    out.append(list_table("Kinds of the routed levels", header, rows))
    return out, totals, block_estimate


def stage_table(census):
    header = ["level", "class"] + [stage.replace("_", " ") for stage in LAYOUT_STAGES]
    rows = []
    for level in LEVELS:
        for name in ADDED:
            values = [census[level][stage][0][name] for stage in LAYOUT_STAGES]
            rows.append([level, CLASSES[name]] + [number(value) for value in values])
        rows.append([level, "cells without macros, taps and fill"] +
                    [number(cells(census[level][stage][0])) for stage in LAYOUT_STAGES])
    return list_table("Cells after each layout stage", header, rows)


def spare_table(census):
    """Spare cells by type after each layout stage, each level apart from every other class."""
    header = ["level", "spare cell"] + [stage.replace("_", " ") for stage in LAYOUT_STAGES]
    rows = []
    for level in LEVELS:
        masters = sorted({master for stage in LAYOUT_STAGES
                          for master in census[level][stage][1].get(("spares", "spare"), Counter())})
        for master in masters:
            rows.append([level, master.replace("_ASAP7_75t", "")] +
                        [number(census[level][stage][1].get(("spares", "spare"), Counter())[master])
                         for stage in LAYOUT_STAGES])
        rows.append([level, "all spare cells"] +
                    [f"**{number(census[level][stage][0]['spares'])}**" for stage in LAYOUT_STAGES])
    if not rows:
        raise CensusError("no spare cells in any layout stage")
    return list_table("Spare cells by type after each layout stage", header, rows)


def read_stamp(path, grade, period):
    path = Path(path)
    if not path.is_file():
        raise CensusError(f"no {path}")
    lines = [line for line in path.read_text().splitlines() if line.strip()]
    words = lines[0].split() if len(lines) == 1 else []
    defines = words[5:]
    if len(words) < 5 or words[0] != "grade" or words[2] != "core_clk" or words[4] != "ps" \
            or not words[3].isdigit() or not all("=" in define for define in defines):
        raise CensusError(f"{path}: cannot read the stamp, expected 'grade NAME core_clk PERIOD ps [DEFINE=VALUE ..]'")
    if words[1] != grade:
        raise CensusError(f"{path}: grade {words[1]}, not {grade}")
    if int(words[3]) != period:
        raise CensusError(f"{path}: core_clk {words[3]} ps, not {period} ps")
    return words[1], int(words[3])


def threshold(master):
    for name, suffix in VT_SUFFIXES.items():
        if master.endswith(suffix):
            return name
    return None


def vt_counts(kinds, where):
    counts = Counter()
    for (name, kind), masters in kinds.items():
        if name in NOT_CELLS:
            continue
        for master, count in masters.items():
            vt = threshold(master)
            if vt is None:
                raise CensusError(f"{where}: no threshold voltage in the master {master} ({CLASSES[name]})")
            counts[vt] += count
    return counts


def vt_table(level, census, grade, period):
    header = ["stage", "cells", "SLVT", "SLVT share", "LVT", "RVT"]
    rows = []
    shares = {}
    for stage in VT_STAGES:
        counts, kinds = census[level][stage]
        total = cells(counts)
        found = vt_counts(kinds, f"{level} {stage}")
        if total == 0 or sum(found.values()) != total:
            raise CensusError(f"{level} {stage}: {sum(found.values())} cells by threshold voltage, {total} by class")
        shares[stage] = (found["SLVT"], 100.0 * found["SLVT"] / total)
        rows.append([stage.replace("_", " "), number(total), number(found["SLVT"]), f"{shares[stage][1]:.1f}%",
                     number(found["LVT"]), number(found["RVT"])])
    title = f"Threshold voltages of the {level}, grade {grade}, core_clk {period} ps"
    return list_table(title, header, rows), shares


def read_holds(level, directory):
    cells_by_name = {}
    margins = set()
    for corner in CORNERS:
        path = directory / f"{level}_hold_{corner}.tsv"
        rows = read_table(path, ["cell", "master", "scene", "slack", "hold_delay", "own_delay", "margin", "needed",
                                 "class", "subclass", "startpoint", "endpoint"])
        for row in rows:
            scene = row["scene"]
            mode = scene.split("_")[0] if "_" in scene else "func"
            scene_corner = scene.split("_")[-1]
            if scene_corner != corner or mode not in MODES:
                raise CensusError(f"{path}: scene {scene} is not of the {corner} corner")
            if row["class"] not in HOLD_CLASSES:
                raise CensusError(f"{path}: unknown hold class {row['class']}")
            try:
                slack = float(row["slack"])
                hold_delay = float(row["hold_delay"])
                margins.add(float(row["margin"]))
            except ValueError:
                raise CensusError(f"{path}: cannot read the figures of {row['cell']}")
            if row["needed"] not in ("0", "1"):
                raise CensusError(f"{path}: {row['cell']} has needed '{row['needed']}'")
            entry = cells_by_name.setdefault(row["cell"], {})
            if (corner, mode) in entry:
                raise CensusError(f"{path}: {row['cell']} twice in {scene}")
            entry[(corner, mode)] = dict(row, slack=slack, hold_delay=hold_delay, needed=row["needed"] == "1")
    for name, entry in cells_by_name.items():
        missing = [f"{mode} {corner}" for corner in CORNERS for mode in MODES if (corner, mode) not in entry]
        if missing:
            raise CensusError(f"{level}: hold cell {name} has no path in {', '.join(missing)}")
    if len(margins) != 1:
        raise CensusError(f"{level}: the hold tables give the margins {sorted(margins)}, not one")
    return cells_by_name, margins.pop()


def hold_tables(level, holds, hold_count, margin):
    if len(holds) != hold_count:
        raise CensusError(f"{level}: the census counts {hold_count} hold cells, the timing {len(holds)}")
    by_class = Counter()
    needs = defaultdict(Counter)
    subclasses = defaultdict(Counter)
    disagree = 0
    margins = defaultdict(list)
    for entry in holds.values():
        worst = min(entry.values(), key=lambda row: row["slack"])
        name = worst["class"]
        if len({row["class"] for row in entry.values()}) > 1:
            disagree += 1
        by_class[name] += 1
        subclasses[name][worst["subclass"]] += 1
        corners = [corner for corner in CORNERS if any(entry[(corner, mode)]["needed"] for mode in MODES)]
        needs[name]["both corners" if len(corners) == 2 else f"{corners[0]} only" if corners else "neither"] += 1
        for mode in MODES:
            if any(entry[(corner, mode)]["needed"] for corner in CORNERS):
                needs[name][mode] += 1
        margins[name].append(min(row["slack"] - row["hold_delay"] for row in entry.values()))

    columns = ["fast only", "both corners", "slow only", "neither"] + MODES
    header = ["class", "cells", "share", "fast only", "slow and fast", "slow only", "neither",
              "in func", "in shift", "least slack without (ps)"]
    rows = []
    total = sum(by_class.values())
    for name, label in HOLD_CLASSES.items():
        count = by_class[name]
        least = f"{min(margins[name]):.1f}" if name in margins else ""
        rows.append([label, number(count), f"{100.0 * count / total:.1f}%"] +
                    [number(needs[name][column]) for column in columns] + [least])
    rows.append(["all", number(total), "100%"] +
                [number(sum(needs[name][column] for name in needs)) for column in columns] +
                [f"{min(min(values) for values in margins.values()):.1f}"])
    title = f"Hold cells of the {level} by path class, and where each is needed (margin {margin:g} ps)"
    out = [list_table(title, header, rows)]

    rows = []
    for name, label in HOLD_CLASSES.items():
        ranked = sorted(subclasses[name].items(), key=lambda item: (-item[1], item[0]))
        for subclass, count in ranked[:6]:
            rows.append([label, subclass, number(count)])
        if len(ranked) > 6:
            rows.append([label, f"{len(ranked) - 6} other ends", number(sum(count for _, count in ranked[6:]))])
    out.append(list_table(f"Hold cells of the {level} by the ends of their worst path", ["class", "path", "cells"],
                          rows))
    modes_apart = sum(needs[name]["func"] != needs[name]["shift"] for name in needs)
    notes = (f"{level}: {total} hold cells, {disagree} with a worst path of another class in another scene, "
             f"{modes_apart} classes needed differently in the two modes")
    return out, notes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--dir", required=True, type=Path)
    parser.add_argument("--synthesis", nargs=2, required=True, metavar=("LANE", "TOP"),
                        help="cell_count.txt of the lane and of the top")
    parser.add_argument("--estimates", nargs=2, required=True, type=int, metavar=("LANE", "TOP"))
    parser.add_argument("--grade", required=True)
    parser.add_argument("--stamp", nargs=2, required=True, metavar=("LANE", "TOP"),
                        help="grade.stamp of the lane's and of the top's synthesis")
    parser.add_argument("--expect-period", required=True, type=int, metavar="PS")
    parser.add_argument("--out", required=True, type=Path)
    args = parser.parse_args()

    stamps = {level: read_stamp(path, args.grade, args.expect_period) for level, path in zip(LEVELS, args.stamp)}

    census = {}
    for level in LEVELS:
        census[level] = {stage: read_census(args.dir / f"{level}_{stage}.tsv")
                         for stage in dict.fromkeys(STAGES + LAYOUT_STAGES)}
    for level, path in zip(LEVELS, args.synthesis):
        check_synthesis(level, census[level]["synthesized"][0], read_synthesis_counts(path), path)
    lanes = census["top"]["routed"][0]["lanes"]
    if lanes == 0 or any(census["top"][stage][0]["lanes"] != lanes for stage in STAGES):
        raise CensusError("the top holds no lane, or not the same number at every stage")
    estimates = dict(zip(LEVELS, args.estimates))

    sections, totals, block_estimate = count_tables(census, lanes, estimates)
    sections.append(stage_table(census))
    sections.append(spare_table(census))
    counted = [label for name, label in CLASSES.items() if name not in NOT_CELLS]
    sections.append(f"The threshold voltages are counted over the same cells as the totals above, which are the "
                    f"{', '.join(counted[:-1])} and {counted[-1]}.\n")
    notes = []
    for level in LEVELS:
        table, shares = vt_table(level, census, *stamps[level])
        sections.append(table)
        slvt, share = shares["routed"]
        notes.append(f"{level}: grade {stamps[level][0]}, core_clk {stamps[level][1]} ps, "
                     f"{slvt:,} SLVT cells routed ({share:.1f}%)")
    for level in LEVELS:
        holds, margin = read_holds(level, args.dir)
        tables, note = hold_tables(level, holds, census[level]["routed"][0]["hold"], margin)
        sections.extend(tables)
        notes.append(note)

    title = f"Cell census of grade {args.grade}"
    args.out.write_text("\n".join([f"{title}\n{'=' * len(title)}\n"] + sections))
    for stage, total in zip(STAGES, totals):
        print(f"cell census: block {stage} {total:,} cells without memories, taps and fill, "
              f"{signed_share(total, block_estimate)} against {block_estimate:,}")
    for level in LEVELS:
        print(f"cell census: {level} routed {census[level]['routed'][0]['spares']:,} spare cells")
    for note in notes:
        print(f"cell census: {note}")
    print(f"cell census: tables in {args.out}")


if __name__ == "__main__":
    try:
        main()
    except CensusError as error:
        print(f"cell census: {error}", file=sys.stderr)
        sys.exit(1)
