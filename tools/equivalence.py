#!/usr/bin/env python3
"""Prove a gate netlist of one level equal to its RTL with eqcheck."""

import argparse
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

CLOCKS = {"encoder_lane": ["core_clk"], "entropy_encoder": ["core_clk", "fabric_clk"]}
LOOSE_FINDINGS = {"x", "undriven", "full_case", "parallel_case"}


def libraries():
    kit = Path(os.environ["FLOW_HOME"]) / "platforms" / "asap7"
    files = []
    for vt in ("LVT", "RVT", "SLVT"):
        files += [
            kit / "lib/NLDM" / f"asap7sc7p5t_SEQ_{vt}_SS_nldm_220123.lib",
            kit / "lib/NLDM" / f"asap7sc7p5t_INVBUF_{vt}_SS_nldm_220122.lib.gz",
            kit / "lib/NLDM" / f"asap7sc7p5t_SIMPLE_{vt}_SS_nldm_211120.lib.gz",
            kit / "lib/NLDM" / f"asap7sc7p5t_AO_{vt}_SS_nldm_211120.lib.gz",
            kit / "lib/NLDM" / f"asap7sc7p5t_OA_{vt}_SS_nldm_211120.lib.gz",
        ]
    files += [Path("build/macros/lib/fakeram7_256x32.lib"), Path("build/macros/lib/fakeram7_128x64.lib"),
              Path("build/macros/lib/fakeram_256x128.lib")]
    missing = [str(path) for path in files if not path.is_file()]
    if missing:
        sys.exit(f"equivalence: missing libraries: {' '.join(missing)}")
    return [str(path.resolve()) for path in files]


def strip_scan_outputs(text, top):
    """Turn the top module's scan_out port into a plain wire, as the reference drops it too."""
    start = re.search(rf"\bmodule\s+{top}\b", text)
    if not start:
        sys.exit(f"equivalence: the netlist has no module {top}")
    end = text.index("endmodule", start.start())
    body = text[start.start():end]
    header_end = body.index(";")
    header = re.sub(r",\s*scan_out\b|\bscan_out\s*,", "", body[:header_end])
    rest = re.sub(r"\boutput(\s+(?:wire\s+)?\[[^\]]+\]\s*|\s+(?:wire\s+)?)scan_out\s*;",
                  r"wire\1scan_out;", body[header_end:])
    if "scan_out" in header:
        sys.exit("equivalence: scan_out is still in the module header")
    return text[:start.start()] + header + rest + text[end:]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("top", choices=sorted(CLOCKS))
    parser.add_argument("netlist", help="gate netlist to prove")
    parser.add_argument("sources", help="file that lists the RTL in compile order")
    parser.add_argument("folder", help="working folder, made afresh")
    parser.add_argument("--stages", help="stages folder of the synthesis run that made the netlist")
    parser.add_argument("--wall", type=int, default=1800, help="time budget in seconds")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--define", action="append", default=[], metavar="NAME=VALUE",
                        help="an RTL define of the product, as synthesis had it")
    args = parser.parse_args()

    rtl = [line.strip() for line in Path(args.sources).read_text().splitlines() if line.strip()]
    cells = libraries()

    # eqcheck refuses paths through links and inputs in its own folder
    folder = Path(os.path.realpath(args.folder))
    if folder.exists():
        shutil.rmtree(folder)
    inputs = folder / "in"
    inputs.mkdir(parents=True)

    reference = [
        "gatesyn", "ref", "--top", args.top, "-o", str(inputs / "ref.v"),
        "--findings", str(inputs / "ref.found"), "--remove-port", "scan_out",
        "--threads", str(args.threads),
    ]
    for define in args.define:
        reference += ["-D", define]
    for cell_library in cells:
        reference += ["--lib", cell_library]
    result = subprocess.run(reference + [str(Path(path).resolve()) for path in rtl])
    if result.returncode != 0:
        sys.exit(f"equivalence: the reference was not written (exit {result.returncode})")

    netlist = Path(args.netlist).read_text()
    (inputs / "net.v").write_text(strip_scan_outputs(netlist, args.top))
    hints = []
    if args.stages:
        shutil.copytree(os.path.realpath(args.stages), inputs / "stages")
        hints = ["in/stages"]

    findings = {line.split()[0] for line in (inputs / "ref.found").read_text().splitlines() if line.strip()}
    clocks = CLOCKS[args.top]
    job = [
        "input_paths:",
        "  - ['in/ref.v', 'in/ref.v.boxes']",
        "  - ['in/net.v', 'in/ref.v.boxes']",
        f"verilog_design1_top: '{args.top}'",
        f"verilog_design2_top: '{args.top}'",
        "liberty_files: [" + ", ".join(f"'{path}'" for path in cells) + "]",
        "mode: replace",
        f"golden_x: {'dont_care' if findings & LOOSE_FINDINGS else 'free'}",
        "coarse_cells: true",
        "clock: [" + ", ".join(f"'{clock}'" for clock in clocks) + "]",
        "constants: {scan_en: 0}",
        f"budget_wall_s: {args.wall}",
        f"threads: {args.threads}",
        "report_json: report.json",
        "log_file: eqcheck.log",
    ]
    # with two clocks glitches and crossings are left to the crossing check of sign-off
    if len(clocks) > 1:
        job.append("control_rule: off")
    if hints:
        job.append("hints: [" + ", ".join(f"'{hint}'" for hint in hints) + "]")
    (folder / "job.yaml").write_text("\n".join(job) + "\n")

    result = subprocess.run(["eqcheck", "--config", "job.yaml"], cwd=folder)
    verdict = {0: "equivalent", 1: "NOT equivalent", 2: "no answer"}.get(result.returncode, "refused or failed")
    print(f"equivalence: {args.top}: {verdict} (exit {result.returncode}), log in {folder / 'eqcheck.log'}")
    sys.exit(result.returncode)


if __name__ == "__main__":
    main()
