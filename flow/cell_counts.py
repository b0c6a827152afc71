#!/usr/bin/env python3
"""Standard cells of each level, synthesized and placed, by origin."""

import argparse
import re
import sys
from pathlib import Path

INSTANCE = re.compile(r"^\s*(sg13g2_\w+|RM_IHP\w+|mbf_\w+)\s+\\?(\S+)\s*\(", re.M)
COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)", re.M)

ROWS = [
    ("synthesis", "of these, from synthesis"),
    ("tie", "tie cells"),
    ("clock", "clock tree"),
    ("buffer", "port and timing repair buffers"),
    ("hold", "hold buffers"),
    ("spare", "spares and their tie cells"),
]


def synthesized(netlist):
    names = set()
    cells = 0
    for master, name in INSTANCE.findall(netlist.read_text()):
        names.add(name)
        if master.startswith("sg13g2_"):
            cells += 1
    return cells, names


def origin(name, master, synth_names):
    if name in synth_names:
        return "synthesis"
    if name.startswith("spare_"):
        return "spare"
    if re.match(r"(clkbuf|clkload|cts)", name) or "clk_delay" in name or "_tree_" in name:
        return "clock"
    if name.startswith("hold"):
        return "hold"
    if "tie" in master:
        return "tie"
    return "buffer"


def placed(def_file, synth_names):
    text = def_file.read_text()
    start = text.find("\nCOMPONENTS")
    end = text.find("END COMPONENTS")
    if start < 0 or end < 0:
        raise SystemExit(f"{def_file}: no COMPONENTS section")
    counts = {key: 0 for key, _ in ROWS}
    counts["diode"] = 0
    for name, master in COMPONENT.findall(text[start:end]):
        name = name.replace("\\", "")
        if "fill" in master or "decap" in master or not master.startswith("sg13g2_"):
            continue
        if "antenna" in master:
            counts["diode"] += 1
            continue
        counts[origin(name, master, synth_names)] += 1
    return counts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--synth", required=True, help="folder with LEVEL/synth.v")
    parser.add_argument("--pnr", required=True, help="folder with LEVEL/8_final.def")
    parser.add_argument("--instances", type=int, default=4, help="partitions on the die")
    args = parser.parse_args()

    levels = {}
    for level in ("mbf_partition", "mbf_top"):
        netlist = Path(args.synth) / level / "synth.v"
        def_file = Path(args.pnr) / level / "8_final.def"
        for path in (netlist, def_file):
            if not path.is_file():
                sys.exit(f"missing {path}")
        cells, names = synthesized(netlist)
        counts = placed(def_file, names)
        counts["synthesized"] = cells
        counts["placed"] = sum(counts[key] for key, _ in ROWS)
        levels[level] = counts

    def die(key):
        return args.instances * levels["mbf_partition"][key] + levels["mbf_top"][key]

    rows = [("synthesized", "synthesized (scan netlist)"), ("placed", "placed, antenna diodes apart")]
    rows += ROWS + [("diode", "antenna diodes")]
    print(f"{'cells':34} {'partition':>10} {'top':>10} {'die':>10}")
    for key, label in rows:
        print(f"{label:34} {levels['mbf_partition'][key]:>10,} {levels['mbf_top'][key]:>10,} {die(key):>10,}")


if __name__ == "__main__":
    main()
