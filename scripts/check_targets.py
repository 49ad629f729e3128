#!/usr/bin/env python3

import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SLVT_LIMIT = 0.25
# skew between the top's registers and a lane's registers, as the lane port budgets of the
# constraints document assume it
SKEW_LIMIT_PS = 30.0
INSTANCE = re.compile(r"^\s*([A-Za-z][A-Za-z0-9_]*_ASAP7_75t_(SL|L|R))\s+(\\\S+|\S+)\s*\(", re.M)
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")

CLOCKS = ("core_clk", "fabric_clk")
RESET_PINS = ("core_rst_n", "fabric_rst_n")
MODES = ("func", "shift")
# the longest bound allowed on an asynchronous input, for a reset pin that ends at a port
PORT_BOUND_PS = 1250.0

# The timer's commands are stood in for by procs that record the bounds and the false paths, so
# that the constraints run in plain Tcl with their own control flow and the grade file. Any other
# command fails through unknown, because a command left out could change a bound.
STUBS = r"""
proc unknown {command args} {
    error "$command is a timer command without a stand-in here"
}

set clocks {}

proc location {} {
    set frame [info frame -2]
    if {[dict get $frame type] eq "source" && [dict exists $frame line]} {
        return [file tail [dict get $frame file]]:[dict get $frame line]
    }
    return "unknown line"
}

proc objects {command kind words} {
    set patterns {}
    while {[llength $words]} {
        set words [lassign $words word]
        switch -- $word {
            -quiet - -hierarchical - -nocase - -regexp {}
            -filter { set words [lrange $words 1 end] }
            default {
                if {[string match -* $word]} { error "$command: no stand-in for the option $word" }
                lappend patterns {*}$word
            }
        }
    }
    lmap pattern $patterns { string cat $kind : $pattern }
}

proc get_ports {args} { objects get_ports port $args }
proc get_pins {args} { objects get_pins pin $args }
proc get_cells {args} { objects get_cells cell $args }
proc get_lib_cells {args} { objects get_lib_cells lib_cell $args }
proc all_registers {args} { list register:* }
proc current_design {args} { list design }

proc get_clocks {args} {
    set found [objects get_clocks clock $args]
    foreach object $found {
        set pattern [string range $object 6 end]
        if {![llength [lsearch -all -glob $::clocks $pattern]]} { error "get_clocks: no clock matches $pattern" }
    }
    return $found
}

proc create_clock {args} {
    set name ""
    set sources {}
    while {[llength $args]} {
        set args [lassign $args word]
        switch -- $word {
            -name { set args [lassign $args name] }
            -period - -waveform - -comment { set args [lrange $args 1 end] }
            -add {}
            default {
                if {[string match -* $word]} { error "create_clock: no stand-in for the option $word" }
                lappend sources {*}$word
            }
        }
    }
    if {$name eq ""} { set name [lindex [split [lindex $sources 0] :] end] }
    lappend ::clocks $name
}

# path ends and flags of an exception, one flat list of objects each
proc exception {command flags arguments} {
    set found [dict create value "" -from {} -to {} -through {} flags {}]
    while {[llength $arguments]} {
        set arguments [lassign $arguments word]
        if {$word in {-from -to -through}} {
            set arguments [lassign $arguments list]
            dict lappend found $word {*}[concat {*}$list]
        } elseif {$word in $flags} {
            dict lappend found flags $word
        } elseif {$word eq "-comment"} {
            set arguments [lrange $arguments 1 end]
        } elseif {[dict get $found value] eq "" && [string is double -strict $word]} {
            dict set found value $word
        } else {
            error "$command: cannot read $word"
        }
    }
    return $found
}

proc set_max_delay {args} {
    set found [exception set_max_delay {-ignore_clock_latency -reset_path} $args]
    if {[dict get $found value] eq ""} { error "set_max_delay: no value" }
    puts [join [list bound [location] [dict get $found value] [dict get $found -from] [dict get $found -to] \
        [dict get $found -through]] \t]
}

proc set_false_path {args} {
    set found [exception set_false_path {-setup -hold -reset_path} $args]
    if {[dict get $found value] ne ""} { error "set_false_path: cannot read [dict get $found value]" }
    puts [join [list false_path [location] [dict get $found flags] [dict get $found -from] [dict get $found -to] \
        [dict get $found -through]] \t]
}

# commands that set no bound and cut no path
foreach command {set_clock_uncertainty set_timing_derate set_case_analysis set_max_fanout set_load
        set_driving_cell set_input_delay set_output_delay set_input_transition set_max_transition
        set_max_capacitance set_clock_latency set_clock_transition set_propagated_clock set_min_delay
        set_multicycle_path} {
    proc $command {args} {}
}

# clock arrival procs of sign-off, which give the clock alone before the tree
rename source tcl_source
proc source {args} {
    set file [lindex $args end]
    if {[file normalize $file] eq "/opt/signoff/sdc.tcl"} {
        proc ::at_mean_arrival {clock} {
            get_clocks $clock
            list -clock $clock
        }
        proc ::mean_clock_arrival {clock {corner ""}} { return 0.0 }
        return
    }
    uplevel 1 [list tcl_source {*}$args]
}

# the grade's core period, from the grade file alone
interp create grade_file
if {[catch {grade_file eval {source constraints/grade.tcl; list $grade $grade_core_period}} found]} {
    puts "error\tconstraints/grade.tcl: [string map {\n { }} $found]"
    exit 1
}
interp delete grade_file
puts [join [list grade {*}$found] \t]

if {[catch {tcl_source $sdc_file} message]} {
    set where ""
    regexp {\(file "([^"]*)" line (\d+)\)} $::errorInfo -> file line
    if {[info exists line]} { set where " at [file tail $file]:$line" }
    puts "error\t[string map {\n { }} $message]$where"
    exit 1
}
puts done
"""


misses = []


def miss(text):
    misses.append(text)


def check_thresholds(level, path, grade):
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
    print(f"{level}, grade {grade}: {total} cells in {path}, SLVT {counts['SL']} ({100 * share:.1f}%, "
          f"limit {100 * SLVT_LIMIT:.0f}%), LVT {counts['L']}, RVT {counts['R']}")
    if share > SLVT_LIMIT:
        miss(f"{level}, grade {grade}: SLVT is {100 * share:.1f}% of the cells, "
             f"over {100 * SLVT_LIMIT:.0f}%")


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


def evaluate(sdc, path, grade, mode):
    prefix = f"bounds {mode}"
    script = f"set ::TIMING_MODE {mode}\nset sdc_file {{{path}}}\n{STUBS}"
    environment = dict(os.environ, GRADE=grade)
    environment.pop("TIMING_MODE", None)
    try:
        result = subprocess.run(["tclsh"], input=script, cwd=ROOT, env=environment, capture_output=True,
                                text=True, timeout=120)
    except (OSError, subprocess.TimeoutExpired) as error:
        miss(f"{prefix}: cannot run tclsh on {sdc}: {error}")
        return None

    records = {"grade": None, "bound": [], "false_path": []}
    finished = False
    failed = False
    for line in result.stdout.splitlines():
        words = line.split("\t")
        if words[0] == "error" and len(words) == 2:
            miss(f"{prefix}: {sdc} cannot be evaluated: {words[1]}")
            failed = True
        elif words[0] == "grade" and len(words) == 3:
            records["grade"] = (words[1], float(words[2]))
        elif words[0] in ("bound", "false_path") and len(words) == 6:
            records[words[0]].append(words[1:])
        elif words == ["done"]:
            finished = True
        else:
            miss(f"{prefix}: cannot read the line '{line}' from the evaluation of {sdc}")
    if failed:
        return None
    if result.returncode != 0 or not finished:
        detail = result.stderr.strip().splitlines()
        miss(f"{prefix}: the evaluation of {sdc} did not finish"
             + (f": {detail[-1]}" if detail else f", tclsh exit {result.returncode}"))
        return None
    return records


def split_objects(text):
    return [tuple(word.split(":", 1)) if ":" in word else ("name", word) for word in text.split()]


def describe(objects, empty):
    if not objects:
        return empty
    return ", ".join("every register" if kind == "register" else f"{kind} {name}" for kind, name in objects)


def path_text(start, end, through):
    text = f"from {describe(start, 'any start point')} to {describe(end, 'any endpoint')}"
    if through:
        text += f" through {describe(through, '')}"
    return text


def check_bounds(sdc, grade):
    path = Path(sdc).resolve()
    if not path.is_file():
        miss(f"bounds: missing constraints {sdc}")
        return
    for mode in MODES:
        prefix = f"bounds {mode}"
        records = evaluate(sdc, path, grade, mode)
        if records is None:
            continue
        if records["grade"] is None or records["grade"][0] != grade:
            miss(f"{prefix}: constraints/grade.tcl gives the grade {records['grade']}, not {grade}")
            continue
        period = records["grade"][1]
        print(f"{prefix}: {sdc}, grade {grade}, core period {period:g} ps from constraints/grade.tcl")

        crossings = set()
        resets = set()
        for location, value, start, end, through in records["bound"]:
            start, end, through = split_objects(start), split_objects(end), split_objects(through)
            value = float(value)
            resetting = [name for kind, name in start if kind == "port" and name in RESET_PINS]
            if resetting == ["fabric_rst_n"] and end == [("port", "egress_tvalid")]:
                kind, limit, limit_name = "reset pin to port", PORT_BOUND_PS, "the longest bound"
            elif resetting and end and all(kind == "port" for kind, _ in end):
                kind, limit, limit_name = "reset pin to port", period, "the core period"
            elif resetting:
                kind, limit, limit_name = "reset pin", period, "the core period"
                if not through:
                    resets.update(resetting)
            elif start and end and all(kind == "clock" for kind, _ in start + end):
                kind, limit, limit_name = "crossing", period, "the core period"
                if not through:
                    crossings.update((source, target) for _, source in start for _, target in end if source != target)
            else:
                kind, limit, limit_name = "", None, None
            text = f"{prefix}, {location}: {value:g} ps {path_text(start, end, through)}"
            if limit is None:
                text += ", neither a crossing nor from a reset pin, so it cannot be judged"
                miss(text)
            elif value > limit:
                text += f" ({kind}), over {limit_name} of {limit:g} ps"
                miss(text)
            else:
                text += f" ({kind}), within {limit_name} of {limit:g} ps"
            print(text)

        # a setup false path on a crossing or a reset pin would override its bound
        for location, flags, start, end, through in records["false_path"]:
            if flags.split() == ["-hold"]:
                continue
            start, end, through = split_objects(start), split_objects(end), split_objects(through)
            if not start or any(kind == "clock" or (kind == "port" and name in RESET_PINS)
                                for kind, name in start + end):
                text = (f"{prefix}, {location}: false path {path_text(start, end, through)}, "
                        "which cuts the setup check of a crossing or reset bound")
                print(text)
                miss(text)

        for source in CLOCKS:
            for target in CLOCKS:
                if source != target and (source, target) not in crossings:
                    miss(f"{prefix}: no bound from clock {source} to clock {target}")
        for pin in RESET_PINS:
            if pin not in resets:
                miss(f"{prefix}: no bound from the reset pin {pin} to its synchronizer")


def main():
    parser = argparse.ArgumentParser(
        description="Hold each level to the cell, clock and bound targets that neither sign-off nor the "
                    "floorplan check measures.")
    parser.add_argument("--grade", required=True, choices=["800mhz", "1ghz", "128x64", "compact"])
    parser.add_argument("--lane-netlist")
    parser.add_argument("--top-netlist")
    parser.add_argument("--clock-report", help="clock arrivals of the flat slow corner")
    parser.add_argument("--sdc", help="the top's constraints, evaluated in each mode")
    args = parser.parse_args()

    if not (args.lane_netlist or args.top_netlist or args.clock_report or args.sdc):
        parser.error("name at least one of --lane-netlist, --top-netlist, --clock-report and --sdc")

    if args.lane_netlist:
        check_thresholds("lane", args.lane_netlist, args.grade)
    if args.top_netlist:
        check_thresholds("top", args.top_netlist, args.grade)
    if args.clock_report:
        check_clocks(args.clock_report)
    if args.sdc:
        check_bounds(args.sdc, args.grade)

    for text in misses:
        print(f"MISS {text}")
    if misses:
        print(f"check_targets: {len(misses)} target(s) missed")
        return 1
    print(f"check_targets: every target checked is met in grade {args.grade}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
