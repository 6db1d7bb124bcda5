#!/usr/bin/env python3
"""Compares the north-edge pins of a LEF abstract, west to east, with the frozen pin order."""
import argparse
import pathlib
import re
import sys


def fail(message):
    print(f"LEF PINS FAIL: {message}")
    sys.exit(1)


def read_order(path):
    names = []
    for line in pathlib.Path(path).read_text().splitlines():
        line = line.strip()
        if line and not line.startswith("#"):
            names.append(line)
    if not names:
        fail(f"{path} lists no pins")
    return names


# every signal pin's shapes, as (layer, x1, y1, x2, y2) in microns
def read_pins(path, macro):
    text = pathlib.Path(path).read_text()
    block = re.search(rf"^MACRO\s+{re.escape(macro)}\s*$(.*?)^END\s+{re.escape(macro)}\s*$", text, re.S | re.M)
    if not block:
        fail(f"macro {macro} not found in {path}")
    body = block.group(1)
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", body, re.M)
    if not size:
        fail(f"macro {macro} has no SIZE")
    pins = {}
    for name, pin_body in re.findall(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", body, re.S | re.M):
        use = re.search(r"^\s*USE\s+(\w+)\s*;", pin_body, re.M)
        if use and use.group(1) in ("POWER", "GROUND"):
            continue
        shapes = []
        layer = None
        for line in pin_body.splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT":
                try:
                    x1, y1, x2, y2 = (float(word) for word in words[1:5])
                except ValueError:
                    fail(f"pin {name}: unreadable line '{line.strip()}'")
                shapes.append((layer, x1, y1, x2, y2))
            elif words[0] in ("POLYGON", "VIA"):
                fail(f"pin {name}: {words[0]} shapes are not read by this check")
        pins[name] = shapes
    if not pins:
        fail(f"macro {macro} has no pins")
    return float(size.group(1)), float(size.group(2)), pins


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--macro", required=True)
    parser.add_argument("--order", required=True, help="expected north pins, west to east, one a line")
    args = parser.parse_args()

    expected = read_order(args.order)
    width, height, pins = read_pins(args.lef, args.macro)

    # a pin is on the north edge when one of its shapes touches it; it is ordered by that shape's centre
    tolerance = 0.0005
    north = []
    for name, shapes in pins.items():
        edge = [shape for shape in shapes if abs(shape[4] - height) < tolerance]
        if edge:
            north.append(((edge[0][1] + edge[0][3]) / 2, name))
    north.sort()
    found = [name for _, name in north]

    for position in range(max(len(found), len(expected))):
        have = found[position] if position < len(found) else "(none)"
        want = expected[position] if position < len(expected) else "(none)"
        if have != want:
            print(f"position {position + 1}: LEF has {have}, order has {want}")
            fail(f"the LEF's {len(found)} north pins leave the order of {len(expected)} at position {position + 1}")

    print(f"LEF PINS PASS: {len(found)} north pins in the frozen order, west to east ({width} x {height} um)")


if __name__ == "__main__":
    main()
