#!/usr/bin/env python3
"""Compare two abstracts of one block: size, pins and pin shapes must be equal."""

import argparse
import re
import sys


def read_abstract(path):
    text = open(path).read()
    macro = re.search(r"^MACRO\s+(\S+)(.*?)^END\s+\1\s*$", text, re.M | re.S)
    if not macro:
        raise SystemExit(f"{path}: no MACRO block")
    name, body = macro.group(1), macro.group(2)
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", body, re.M)
    if not size:
        raise SystemExit(f"{path}: MACRO {name} has no SIZE")

    pins = {}
    for pin in re.finditer(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\s*$", body, re.M | re.S):
        shapes = []
        layer = None
        for line in pin.group(2).splitlines():
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT":
                shapes.append((layer, tuple(float(word) for word in words[1:5])))
            elif words[0] == "POLYGON":
                shapes.append((layer, tuple(float(word) for word in words[1:])))
        direction = re.search(r"DIRECTION\s+(\S+)\s*;", pin.group(2))
        use = re.search(r"USE\s+(\S+)\s*;", pin.group(2))
        pins[pin.group(1)] = {
            "direction": direction.group(1) if direction else None,
            "use": use.group(1) if use else None,
            "shapes": sorted(shapes),
        }
    if not pins:
        raise SystemExit(f"{path}: MACRO {name} has no PIN")
    return name, (float(size.group(1)), float(size.group(2))), pins


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("before")
    parser.add_argument("after")
    args = parser.parse_args()

    name_a, size_a, pins_a = read_abstract(args.before)
    name_b, size_b, pins_b = read_abstract(args.after)
    differences = []
    if name_a != name_b:
        differences.append(f"macro {name_a} against {name_b}")
    if size_a != size_b:
        differences.append(f"size {size_a[0]} x {size_a[1]} against {size_b[0]} x {size_b[1]}")
    for pin in sorted(set(pins_a) | set(pins_b)):
        if pin not in pins_b:
            differences.append(f"pin {pin} only in {args.before}")
        elif pin not in pins_a:
            differences.append(f"pin {pin} only in {args.after}")
        elif pins_a[pin] != pins_b[pin]:
            differences.append(f"pin {pin} differs")

    shapes = sum(len(pin["shapes"]) for pin in pins_a.values())
    print(f"{name_a}: {size_a[0]} x {size_a[1]} um, {len(pins_a)} pins with {shapes} shapes "
          f"against {name_b}: {size_b[0]} x {size_b[1]} um, {len(pins_b)} pins")
    for line in differences[:20]:
        print(f"  {line}")
    if differences:
        print(f"LEF DIFFER: {len(differences)} differences")
        return 1
    print("LEF SAME: size, pins, directions, uses and pin shapes are equal")
    return 0


if __name__ == "__main__":
    sys.exit(main())
