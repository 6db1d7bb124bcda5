#!/usr/bin/env python3
"""Area of the die that the sign-off command's DRC draws covered, read from the window files of each run."""
import argparse
import glob
import json
import os

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--die", nargs=2, type=float, required=True, metavar=("WIDTH", "HEIGHT"))
parser.add_argument("--json", metavar="FILE", help="also write each run's windows (left, bottom, right, top in um) to FILE")
parser.add_argument("runs", nargs="+", help="drc folders of sign-off runs")
args = parser.parse_args()

die_area = args.die[0] * args.die[1]


def region(boxes):
    merged = db.Region()
    for left, bottom, right, top in boxes:
        merged.insert(db.Box(round(left * 1000), round(bottom * 1000), round(right * 1000), round(top * 1000)))
    return merged.merged()


seen = {}
for folder in args.runs:
    files = sorted(glob.glob(os.path.join(folder, "window*.gds")))
    if not files:
        raise SystemExit(f"no window files in {folder}")
    boxes = set()
    for name in files:
        layout = db.Layout()
        layout.read(name)
        top = layout.top_cell()
        # a window keeps every shape that touches it, so straps and rails run on past its edges;
        # a layer that spans the window, clipped to it with its edge shapes, gives the window's place
        boxes_by_layer = [top.dbbox_per_layer(index) for index in layout.layer_indexes()]
        boxes_by_layer = [box for box in boxes_by_layer if not box.empty()]
        if not boxes_by_layer:
            raise SystemExit(f"{name} holds no window")
        spanning_x = [box for box in boxes_by_layer if 9 <= box.width() <= 12.5] or boxes_by_layer
        spanning_y = [box for box in boxes_by_layer if 9 <= box.height() <= 12.5] or boxes_by_layer
        across = min(spanning_x, key=lambda box: box.width())
        upward = min(spanning_y, key=lambda box: box.height())
        window = db.DBox(across.left, upward.bottom, across.right, upward.top)
        boxes.add((round(window.left, 2), round(window.bottom, 2), round(window.right, 2), round(window.top, 2)))
    seen[folder] = boxes
    area = region(boxes).area() * 1e-6
    print(f"{folder}: {len(files)} window files, {len(boxes)} distinct, {area:.0f} um2 ({100.0 * area / die_area:.1f}% of the die)")

every = set().union(*seen.values())
area = region(every).area() * 1e-6
print(f"together: {len(every)} distinct windows, {area:.0f} um2 of {die_area:.0f} um2 ({100.0 * area / die_area:.1f}% of the die)")
if args.json:
    with open(args.json, "w") as out:
        json.dump({folder: sorted(boxes) for folder, boxes in seen.items()}, out, indent=1)
