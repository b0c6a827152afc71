#!/usr/bin/env python3
"""Nets and layers that an ECO changed, from the DEFs before and after."""

import argparse
import re
import sys
from collections import defaultdict


def read_lef_vias(paths):
    """Layers of each via that a LEF defines."""
    vias = {}
    for path in paths:
        name = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0].upper() == "VIA" and len(words) >= 2:
                name = words[1]
                vias[name] = set()
            elif words[0] == "END" and name is not None and len(words) >= 2 and words[1] == name:
                name = None
            elif words[0] == "LAYER" and name is not None:
                vias[name].add(words[1].rstrip(";"))
    return vias


def sections(path):
    """VIAS, SPECIALNETS and NETS of a DEF as lists of statements."""
    found = defaultdict(list)
    current = None
    statement = []
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if current is None:
            if words[0] in ("VIAS", "SPECIALNETS", "NETS"):
                current = words[0]
            continue
        if words[0] == "END" and len(words) > 1 and words[1] == current:
            current = None
            continue
        statement.extend(words)
        if words[-1] == ";":
            found[current].append(statement)
            statement = []
    return found


def def_vias(statements):
    vias = {}
    for words in statements:
        name = words[1]
        layers = set()
        if "LAYERS" in words:
            at = words.index("LAYERS")
            layers.update(words[at + 1:at + 4])
        for index, word in enumerate(words):
            if word == "RECT" and index + 1 < len(words):
                layers.add(words[index + 1])
        vias[name] = layers
    return vias


def parse_net(words):
    """Name, connections and wiring items of a NETS statement."""
    name = words[1]
    connections = []
    at = 2
    while at < len(words) and words[at] == "(":
        end = words.index(")", at)
        connections.append(" ".join(words[at + 1:end]))
        at = end + 1
    items = []
    item = None
    for word in words[at:]:
        if word in ("ROUTED", "NEW", "FIXED", "COVER"):
            if item:
                items.append(item)
            item = []
        elif word == "+" or word == ";":
            if item:
                items.append(item)
            item = None
        elif item is not None:
            item.append(word)
    if item:
        items.append(item)
    return name, sorted(connections), sorted(" ".join(i) for i in items)


def item_layers(item, vias):
    """Mask layers of one wiring item: its metal and those of a via at its end."""
    words = item.split()
    layers = {words[0]}
    last = words[-1]
    if last not in (")", "*") and not re.match(r"^-?\d+$", last) and last != "RECT":
        layers |= vias.get(last, {"?" + last})
    if "RECT" in words:
        layers = {words[0]}
    return layers


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("start")
    parser.add_argument("final")
    parser.add_argument("--lef", action="append", default=[], help="LEF with the via definitions")
    parser.add_argument("--report", help="file for the list of nets")
    parser.add_argument("--changed-def", help="copy of the final DEF with only the changed nets' wires, for a picture")
    parser.add_argument("--freed", help="the change's freed nets, one a line with its cause, and # before "
                        "a comment; any other net rerouted with the same pins fails")
    parser.add_argument("--frozen-layers", default="", help="layers, comma separated, whose wires and vias must not change")
    args = parser.parse_args()

    before = sections(args.start)
    after = sections(args.final)
    if not before["NETS"] or not after["NETS"]:
        sys.exit("eco_compare: a DEF without a NETS section")
    vias = read_lef_vias(args.lef)
    vias.update(def_vias(before["VIAS"]))
    vias.update(def_vias(after["VIAS"]))

    nets_before = {}
    for words in before["NETS"]:
        name, connections, items = parse_net(words)
        nets_before[name] = (connections, items)
    nets_after = {}
    for words in after["NETS"]:
        name, connections, items = parse_net(words)
        nets_after[name] = (connections, items)

    pins_changed = []
    rerouted_only = []
    layers = defaultdict(int)
    for name in sorted(set(nets_before) | set(nets_after)):
        old = nets_before.get(name, ([], []))
        new = nets_after.get(name, ([], []))
        if old == new:
            continue
        if old[0] != new[0]:
            pins_changed.append(name)
        elif old[1] != new[1]:
            rerouted_only.append(name)
        for item in set(old[1]) ^ set(new[1]):
            for layer in item_layers(item, vias):
                layers[layer] += 1

    special_same = sorted(map(" ".join, before["SPECIALNETS"])) == sorted(map(" ".join, after["SPECIALNETS"]))

    lines = [
        f"nets compared: {len(nets_before)} before, {len(nets_after)} after",
        f"nets whose pins changed: {len(pins_changed)}",
        f"other nets rerouted: {len(rerouted_only)}",
        f"supply nets unchanged: {'yes' if special_same else 'no'}",
        f"layers with changed wires or vias ({len(layers)} masks): "
        + ", ".join(f"{layer} {count}" for layer, count in sorted(layers.items())),
        "",
        "pins changed:",
    ]
    lines += ["  " + name for name in pins_changed]
    lines += ["", "rerouted with the same pins:"]
    lines += ["  " + name for name in rerouted_only]
    text = "\n".join(lines) + "\n"
    if args.report:
        open(args.report, "w").write(text)
    if args.changed_def:
        write_changed(args.final, set(pins_changed) | set(rerouted_only), args.changed_def)
    print(text, end="")

    faults = []
    if args.freed is not None:
        # The database's names against the DEF's, which escape brackets
        freed = {line.split()[0].replace("\\", "") for line in open(args.freed)
                 if line.strip() and not line.startswith("#")}
        faults += [f"held net rerouted: {name}" for name in rerouted_only if name.replace("\\", "") not in freed]
    for layer in filter(None, args.frozen_layers.split(",")):
        if layers.get(layer):
            faults.append(f"frozen layer changed: {layer} ({layers[layer]} items)")
    for fault in faults:
        print("FAIL " + fault)
    if faults:
        sys.exit(1)


def write_changed(path, keep, target):
    """The DEF with its supply nets' wires and every unchanged net dropped."""
    out = []
    section = None
    statement = []
    for line in open(path):
        words = line.split()
        if section is None:
            out.append(line)
            if words and words[0] in ("SPECIALNETS", "NETS"):
                section = words[0]
                out[-1] = f"{section} {len(keep) if section == 'NETS' else 0} ;\n"
            continue
        if words[:2] == ["END", section]:
            out.append(line)
            section = None
            continue
        statement.append(line)
        if words and words[-1] == ";":
            first = statement[0].split()
            if section == "NETS" and len(first) > 1 and first[1] in keep:
                out.extend(statement)
            statement = []
    open(target, "w").writelines(out)


if __name__ == "__main__":
    main()
