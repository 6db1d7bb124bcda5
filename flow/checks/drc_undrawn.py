#!/usr/bin/env python3
"""The flow's KLayout DRC deck on the windows of the die that no sign-off draw checked."""
import argparse
import concurrent.futures
import json
import os
import re
import subprocess
import sys

import klayout.db as db
import klayout.rdb as rdb

from drc_windows import grid

# rules that the sign-off draws of this block report as stock markers, not judged
STOCK = {
    "GATE.S.1", "LIG.LISD.S.7", "LIG.S.4-5", "M1.S.2", "M4.S.3", "M4.S.4", "M4.S.5", "M5.S.5", "V0.S.1",
    "V2.M3.AUX.2", "V4.M5.AUX.2", "V5.M6.AUX.2", "V6.M7.AUX.2", "V7.M8.AUX.2", "V1.S.4", "LIG.SDT.S.8",
}
# the deck's latch-up rule wants a substrate tap within 30 um of every device
TAP_REACH_UM = 31.0

parser = argparse.ArgumentParser()
parser.add_argument("--gds", required=True)
parser.add_argument("--deck", required=True)
parser.add_argument("--drawn", metavar="FILE", help="windows of the sign-off draws, as drc_windows.py --json writes them")
parser.add_argument("--only", metavar="FILE", help="check these windows of drc_windows.py --json instead of the undrawn ones")
parser.add_argument("--at", nargs=2, type=float, action="append", metavar=("X", "Y"), help="check only the window at this point")
parser.add_argument("--macro-lef", action="append", default=[], metavar="LEF",
                    help="draw this LEF's pin shapes into its macros' cells, which the GDS holds empty")
parser.add_argument("--tech", help="KLayout technology whose LEF/DEF layer map places the pin shapes")
parser.add_argument("--fault", nargs=2, type=float, metavar=("X", "Y"),
                    help="add a 10 nm wide M3 bar at this point before the deck runs, as a control that must fail")
parser.add_argument("--margin", type=float, default=1.0, help="um of layout kept around each window")
parser.add_argument("--jobs", type=int, default=4)
parser.add_argument("--out", required=True)
args = parser.parse_args()

windows_of_die, die = grid(args.gds)


def boxes_of(name):
    with open(name) as source:
        runs = json.load(source)["runs"]
    return [db.DBox(*box) for boxes in runs.values() for box in boxes]


def covered(window, boxes):
    return any(box.contains(window.center()) for box in boxes)


if args.at:
    windows = [window for window in windows_of_die if any(window.contains(db.DPoint(x, y)) for x, y in args.at)]
elif args.only:
    chosen = boxes_of(args.only)
    windows = [window for window in windows_of_die if covered(window, chosen)]
elif args.drawn:
    drawn = boxes_of(args.drawn)
    windows = [window for window in windows_of_die if not covered(window, drawn)]
else:
    windows = windows_of_die
if not windows:
    sys.exit("no window to check")
os.makedirs(args.out, exist_ok=True)


def read_macros(names):
    """Each macro's LEF pin rectangles by layer, its size, and the layers that its obstructions cover."""
    macros = {}
    for name in names:
        macro = layer = None
        section = None
        with open(name) as lef:
            for line in lef:
                words = line.replace(";", " ").split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    macros[macro] = {"pins": [], "size": None, "obstructed": set()}
                elif macro and words[0] == "SIZE":
                    macros[macro]["size"] = (float(words[1]), float(words[3]))
                elif macro and words[0] in ("PIN", "OBS"):
                    section = words[0]
                elif macro and words[0] == "END" and words[1:] == [macro]:
                    section = macro = None
                elif section and words[0] == "LAYER":
                    layer = words[1]
                    if section == "OBS":
                        macros[macro]["obstructed"].add(layer)
                elif section == "PIN" and words[0] == "RECT":
                    macros[macro]["pins"].append((layer, db.DBox(*map(float, words[1:5]))))
    return macros


def gds_layers(tech):
    with open(tech) as source:
        text = source.read()
    return {name: (int(number), int(kind)) for name, number, kind in re.findall(r"'(\w+) : (\d+)/(\d+)'", text)}


def rule_name(category):
    """Rule of a deck output, which a few outputs give only in their description or twice over."""
    name = category.name().split(" : ")[0].strip() or category.description.split(" : ")[0].strip()
    half = len(name) // 2
    if len(name) % 2 == 0 and name[:half] == name[half:]:
        name = name[:half]
    return name


def check(batch):
    """Cut each window with its margin from the GDS, run the deck on it, return its markers by rule."""
    layout = db.Layout()
    layout.read(args.gds)
    top = layout.top_cell()
    # macros' outlines and the layers that they obstruct, where the only metal is their own abstract's
    abstracts = []
    if args.macro_lef:
        layers = gds_layers(args.tech)
        macros = read_macros(args.macro_lef)
        for macro, lef in macros.items():
            cell = layout.cell(macro)
            if cell is None:
                continue
            if not cell.is_empty():
                raise SystemExit(f"{macro} has a layout of its own in {args.gds}")
            for layer, box in lef["pins"]:
                cell.shapes(layout.layer(*layers[layer])).insert(box)
        for instance in top.each_inst():
            lef = macros.get(instance.cell.name)
            if lef:
                outline = db.DBox(0, 0, *lef["size"]).transformed(instance.dcplx_trans)
                abstracts.append((outline, lef["obstructed"]))
    taps = [(instance.cell_index, instance.cplx_trans, instance.dbbox()) for instance in top.each_inst()
            if instance.cell.name.startswith("TAPCELL")]
    results = []
    for number, window in batch:
        zone = window.enlarged(args.margin, args.margin)
        part = layout.clip(top.cell_index(), zone)
        reach = window.enlarged(TAP_REACH_UM, TAP_REACH_UM)
        for cell_index, trans, box in taps:
            if box.touches(reach) and not box.touches(zone):
                layout.cell(part).insert(db.CellInstArray(cell_index, trans))
        # flat, so that every marker comes back in the die's coordinates, once for each place
        layout.cell(part).flatten(-1, False)
        if args.fault and window.contains(db.DPoint(*args.fault)):
            x, y = args.fault
            layout.cell(part).shapes(layout.layer(30, 0)).insert(db.DBox(x, y, x + 0.2, y + 0.01))
        # the deck takes a relative report path from the input's folder
        path = os.path.abspath(os.path.join(args.out, f"window{number}"))
        options = db.SaveLayoutOptions()
        options.select_cell(part)
        layout.write(path + ".gds", options)
        layout.cell(part).prune_cell()
        run = subprocess.run(["klayout", "-b", "-r", args.deck, "-rd", f"in_gds={path}.gds", "-rd", f"report_file={path}.lyrdb"],
                             stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        with open(path + ".log", "w") as log:
            log.write(run.stdout)
        if run.returncode != 0 or not os.path.exists(path + ".lyrdb"):
            results.append((number, window, None, f"deck ended with exit {run.returncode} and no report, see {path}.log", {}))
            continue
        report = rdb.ReportDatabase("")
        report.load(path + ".lyrdb")
        rules = {}
        places = {}
        unread = []
        inside_macros = {}
        for category in report.each_category():
            rule = rule_name(category)
            rules.setdefault(rule, 0)
            for item in report.each_item_per_category(category.rdb_id()):
                for value in item.each_value():
                    if value.is_box():
                        box = value.box()
                    elif value.is_polygon():
                        box = value.polygon().bbox()
                    elif value.is_edge_pair():
                        box = value.edge_pair().bbox()
                    elif value.is_edge():
                        box = value.edge().bbox()
                    else:
                        unread.append(rule)
                        continue
                    if not box.touches(window):
                        continue
                    if any(box.inside(outline) and rule.split(".")[0] in obstructed for outline, obstructed in abstracts):
                        inside_macros[rule] = inside_macros.get(rule, 0) + 1
                    else:
                        rules[rule] += 1
                        places.setdefault(rule, []).append([round(box.left, 3), round(box.bottom, 3),
                                                                      round(box.right, 3), round(box.top, 3)])
        missing = STOCK - set(rules)
        if unread:
            results.append((number, window, None, f"unread markers in {', '.join(sorted(set(unread)))}", {}))
        elif missing:
            results.append((number, window, None, f"the deck did not run {', '.join(sorted(missing))}", {}))
        else:
            results.append((number, window, rules, places, inside_macros))
    return results


numbered = list(enumerate(windows))
batches = [numbered[start::args.jobs] for start in range(args.jobs)]
with concurrent.futures.ProcessPoolExecutor(args.jobs) as pool:
    done = [result for batch in pool.map(check, batches) for result in batch]
done.sort(key=lambda result: result[0])

totals = {}
abstract = {}
faults = []
failed = []
for number, window, rules, places, inside_macros in done:
    if rules is None:
        failed.append(f"window {number} at ({window.left:.2f}, {window.bottom:.2f}): {places}")
        continue
    for rule, count in inside_macros.items():
        abstract[rule] = abstract.get(rule, 0) + count
    for rule, count in rules.items():
        totals[rule] = totals.get(rule, 0) + count
        if count and rule not in STOCK:
            for place in places[rule]:
                faults.append(f"{rule} at {place} in window {number}")

die_area = die.area()
area = sum(window.area() for window in windows)
print(f"windows checked: {len(windows)} of {len(windows_of_die)}, {area:.0f} um2 ({100.0 * area / die_area:.1f}% of the die)")
for rule in sorted(totals):
    if totals[rule]:
        print(f"  {rule}: {totals[rule]} markers{' (stock)' if rule in STOCK else ''}")
print(f"deck rules read: {len(totals)}; stock markers: {sum(totals.get(rule, 0) for rule in STOCK)}")
# a macro's outline holds only its own abstract on the layers that it obstructs, and a wire ends on a pin there
for rule in sorted(abstract):
    print(f"  {rule}: {abstract[rule]} markers inside macro outlines on layers that the macros obstruct, not judged")
with open(os.path.join(args.out, "summary.json"), "w") as out:
    json.dump({"windows": [[number, window.left, window.bottom, window.right, window.top] for number, window, _, _, _ in done],
               "markers": totals, "inside macro outlines": abstract, "faults": faults, "failed": failed}, out, indent=1)
for line in failed:
    print(f"FAILED {line}")
for line in faults:
    print(f"MARKER {line}")
if failed or faults:
    print(f"DRC UNDRAWN FAIL: {len(faults)} markers beyond the stock rules, {len(failed)} windows not checked")
    sys.exit(1)
print("DRC UNDRAWN PASS")
