#!/usr/bin/env python3
"""Prove a synthesized or routed netlist equal to the RTL with eqcheck."""

import argparse
import os
import shutil
import subprocess
import sys
import time

KIT = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
CELLS = os.path.join(KIT, "sg13g2_stdcell", "lib", "sg13g2_stdcell_slow_1p08V_125C.lib")
SRAM = os.path.join(KIT, "sg13g2_sram", "lib", "RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib")

# clocks of each level
CLOCKS = {
    "mbf_partition": ["clk"],
    "mbf_top": ["clk", "clk_evt"],
}

# hardened blocks that stay boxes at each level
BOXES = {
    "mbf_partition": [],
    "mbf_top": ["mbf_partition"],
}

# commands, as the make include names them
SYNTH = os.environ.get("SYNTH", "gatesyn")
EQUIV = os.environ.get("EQUIV", "eqcheck")

# findings of the reference that need golden_x: dont_care
LOOSE_FINDINGS = {"x", "undriven", "full_case", "parallel_case"}


def run(command, log):
    print("+ " + " ".join(command), file=log, flush=True)
    return subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode


def strip_ports(source, target, ports):
    """Copy a netlist with the named output ports turned into wires."""
    with open(source) as handle:
        text = handle.read()
    for port in ports:
        text = text.replace(f"output {port}", f"wire {port}")
        for declared in (f"output [5:0] {port};", f"output {port};"):
            text = text.replace(declared, declared.replace("output", "wire"))
    lines = []
    for line in text.splitlines():
        stripped = line.strip().rstrip(",")
        if stripped in ports and line.startswith("  ") and not line.strip().startswith("wire"):
            continue
        lines.append(line)
    with open(target, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True, choices=sorted(CLOCKS))
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--stages", help="inner stages of the synthesis run, as hints")
    parser.add_argument("--out", required=True, help="folder of the job; its real path is used")
    parser.add_argument("--scan", action="store_true", help="the netlist has stitched scan chains")
    parser.add_argument("--paired", action="store_true",
                        help="registers pair one to one by name; else mode replace, where they may be merged")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--wall", type=int, default=3600)
    parser.add_argument("sources", nargs="+")
    args = parser.parse_args()

    # eqcheck refuses paths through links and inputs in its own folder
    work = os.path.realpath(args.out)
    inputs = os.path.join(work, "in")
    shutil.rmtree(work, ignore_errors=True)
    os.makedirs(inputs)
    log = open(os.path.join(work, "prove.log"), "w")

    # reference
    reference = os.path.join(inputs, "ref.v")
    command = [SYNTH, "ref", "--top", args.top, "--lib", CELLS, "--lib", SRAM,
               "-o", reference, "--findings", reference + ".found", "--threads", str(args.threads)]
    for box in BOXES[args.top]:
        command += ["--blackbox", box]
    if args.scan:
        command += ["--remove-port", "scan_out"]
    command += [os.path.abspath(source) for source in args.sources]
    if run(command, log) != 0:
        print(f"{args.top}: the reference could not be written (see {work}/prove.log)")
        return 5

    found = set()
    with open(reference + ".found") as handle:
        for line in handle:
            if line.strip():
                found.add(line.split()[0])
    loose = sorted(found & LOOSE_FINDINGS)

    # netlist and hints, one folder below the job
    netlist = os.path.join(inputs, "net.v")
    if args.scan:
        strip_ports(args.netlist, netlist, ["scan_out"])
    else:
        shutil.copyfile(args.netlist, netlist)
    hints = []
    if args.stages:
        shutil.copytree(args.stages, os.path.join(inputs, "stages"))
        hints = ["in/stages"]

    boxes = "in/ref.v.boxes"
    job = [
        "input_paths:",
        f"  - ['in/ref.v', '{boxes}']",
        f"  - ['in/net.v', '{boxes}']",
        f"verilog_design1_top: '{args.top}'",
        f"verilog_design2_top: '{args.top}'",
        f"liberty_files: [{CELLS!r}, {SRAM!r}]",
        "registers: paired" if args.paired else "mode: replace",
        f"golden_x: {'dont_care' if loose else 'free'}",
        "coarse_cells: true",
        f"clock: [{', '.join(repr(clock) for clock in CLOCKS[args.top])}]",
        f"threads: {args.threads}",
        f"budget_wall_s: {args.wall}",
        "report_json: report.json",
        "log_file: eqcheck.log",
    ]
    if hints:
        job.append(f"hints: [{', '.join(repr(hint) for hint in hints)}]")
    # glitches and crossings between the clocks are left to the crossing check
    if len(CLOCKS[args.top]) > 1:
        job.append("control_rule: off")
    # scan is compared in functional mode
    if args.scan:
        job.append("constants: {scan_en: 0}")
    with open(os.path.join(work, "job.yaml"), "w") as handle:
        handle.write("\n".join(job) + "\n")
    if loose:
        print(f"{args.top}: the reference holds {', '.join(loose)}, so an x of the RTL may take any value",
              file=log, flush=True)

    start = time.time()
    status = subprocess.run([EQUIV, "--config", "job.yaml"], cwd=work,
                            stdout=log, stderr=subprocess.STDOUT).returncode
    seconds = time.time() - start
    verdict = {0: "equivalent", 1: "NOT equivalent", 2: "no answer"}.get(status, f"not run (exit {status})")
    print(f"{args.top}: {verdict} in {seconds:.0f} s (exit {status}, {work})")
    return status


if __name__ == "__main__":
    sys.exit(main())
