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


def edge_of(shape, size):
    layer, box = shape
    x1, y1, x2, y2 = box[:4]
    gaps = {"west": x1, "east": size[0] - x2, "south": y1, "north": size[1] - y2}
    return min(gaps, key=gaps.get)


def compare_moves(pins_a, size_a, pins_b, size_b):
    """Signal pins may only move along their edge, keeping layer, size and order."""
    problems = []
    moves = {}
    order_a = {}
    order_b = {}
    for pin in sorted(set(pins_a) & set(pins_b)):
        a, b = pins_a[pin], pins_b[pin]
        if a["use"] in ("POWER", "GROUND"):
            continue
        if (a["direction"], a["use"]) != (b["direction"], b["use"]):
            problems.append(f"pin {pin} changes direction or use")
            continue
        if len(a["shapes"]) != len(b["shapes"]) or len(a["shapes"]) != 1:
            problems.append(f"pin {pin} has {len(a['shapes'])} shapes against {len(b['shapes'])}")
            continue
        (layer_a, box_a), (layer_b, box_b) = a["shapes"][0], b["shapes"][0]
        width_a, height_a = box_a[2] - box_a[0], box_a[3] - box_a[1]
        width_b, height_b = box_b[2] - box_b[0], box_b[3] - box_b[1]
        if layer_a != layer_b or abs(width_a - width_b) > 1e-6 or abs(height_a - height_b) > 1e-6:
            problems.append(f"pin {pin} changes layer or shape")
            continue
        edge_a, edge_b = edge_of(a["shapes"][0], size_a), edge_of(b["shapes"][0], size_b)
        if edge_a != edge_b:
            problems.append(f"pin {pin} moves from the {edge_a} edge to the {edge_b} edge")
            continue
        along = 0 if edge_a in ("north", "south") else 1
        order_a.setdefault(edge_a, []).append((box_a[along], pin))
        order_b.setdefault(edge_b, []).append((box_b[along], pin))
        move = (round(box_b[0] - box_a[0], 3), round(box_b[1] - box_a[1], 3))
        moves.setdefault((edge_a, move), []).append(pin)
    for edge in order_a:
        if [pin for _, pin in sorted(order_a[edge])] != [pin for _, pin in sorted(order_b.get(edge, []))]:
            problems.append(f"the {edge} edge changes its pin order")
    for (edge, (dx, dy)), names in sorted(moves.items()):
        shown = ", ".join(names[:3]) + (", ..." if len(names) > 3 else "")
        print(f"  {edge}: {len(names)} pins moved by ({dx:+.3f}, {dy:+.3f}) um ({shown})")
    supplies = [pin for pin in pins_b if pins_b[pin]["use"] in ("POWER", "GROUND")]
    for pin in sorted(supplies):
        count_a = len(pins_a.get(pin, {"shapes": []})["shapes"])
        print(f"  supply {pin}: {count_a} shapes against {len(pins_b[pin]['shapes'])}")
    return problems


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("--moves", action="store_true",
                        help="pass when the size and supply shapes change and signal pins only move along their edges")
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
    if args.moves:
        if name_a != name_b or set(pins_a) != set(pins_b):
            print("LEF DIFFER: the macro or its set of pins changes")
            return 1
        problems = compare_moves(pins_a, size_a, pins_b, size_b)
        for line in problems[:20]:
            print(f"  {line}")
        if problems:
            print(f"LEF DIFFER: {len(problems)} pins or edges change more than their places")
            return 1
        print("LEF MOVED: same pins, layers and shapes, each signal pin on its edge in its order")
        return 0
    for line in differences[:20]:
        print(f"  {line}")
    if differences:
        print(f"LEF DIFFER: {len(differences)} differences")
        return 1
    print("LEF SAME: size, pins, directions, uses and pin shapes are equal")
    return 0


if __name__ == "__main__":
    sys.exit(main())
