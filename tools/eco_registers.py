#!/usr/bin/env python3
"""Lists the registers whose next state differs, from the equivalence sweep of two synthesized netlists."""
import json
import re
import sys

report_path, out_path = sys.argv[1:3]
report = json.load(open(report_path))
why = report.get("why") or ""
# a sweep with search: points decides every compare point and lists those that differ
match = re.search(r"(\d+) compare points seem to differ and (\d+) are not decided", why)
if not match:
    sys.exit(f"eco_registers: the sweep did not end with every point decided: {report.get('verdict')} ({why})")
differing, undecided = int(match.group(1)), int(match.group(2))
if undecided:
    sys.exit(f"eco_registers: {undecided} compare points are not decided")
failing = report.get("diagnosis", {}).get("failing", [])
if differing == 0 or len(failing) != differing:
    sys.exit(f"eco_registers: {differing} points differ, {len(failing)} listed")

registers = []
for point in failing:
    golden = point.get("golden", "")
    name = re.fullmatch(r"(.+):data", golden)
    if not name or point.get("candidate") != golden:
        sys.exit(f"eco_registers: a difference that is no register's next state: {golden} against {point.get('candidate')}")
    registers.append(name.group(1))

with open(out_path, "w") as out:
    out.write("\n".join(sorted(registers)) + "\n")
print(f"eco_registers: {len(registers)} registers differ in their next state, every other compare point is equal")
