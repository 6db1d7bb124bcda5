#!/usr/bin/env python3
"""Gives the registers of a resynthesized netlist the names they have in the netlist that an ECO starts from.

Synthesis names a register after its RTL signal and the generic cell it inferred, such as
reg_ack$_SDFFE_PP0P_. When a patch changes only how a register is reset or enabled, the inferred cell and
so the name change, and the ECO would add a second register beside the one in the layout. A register that
the start netlist lacks takes the name of the start netlist's register with the same signal name, where
exactly one such register exists and the resynthesized netlist lacks it.
"""
import argparse
import re
import sys

from gate_patch import SEQUENTIAL, read_netlist

parser = argparse.ArgumentParser()
parser.add_argument("--start", required=True)
parser.add_argument("--netlist", required=True)
parser.add_argument("--top", required=True)
args = parser.parse_args()

SUFFIX = re.compile(r"\$_[A-Z0-9_]+_$")


def signal(name):
    return SUFFIX.sub("", name)


start_ports, start_cells = read_netlist(args.start, args.top)
ports, cells = read_netlist(args.netlist, args.top)

start_registers = {}
for name, (master, connections) in start_cells.items():
    if SEQUENTIAL.match(master) and name not in cells:
        start_registers.setdefault(signal(name), []).append(name)

renames = {}
for name, (master, connections) in sorted(cells.items()):
    if not SEQUENTIAL.match(master) or name in start_cells:
        continue
    matches = start_registers.get(signal(name), [])
    if len(matches) > 1:
        sys.exit(f"register_names: {name} matches {len(matches)} registers of the start netlist")
    if matches:
        renames[name] = matches[0]

# escaped names end at white space; each must be declared exactly once
text = open(args.netlist).read()
for old, new in renames.items():
    pattern = re.compile(re.escape("\\" + old) + r"(?=\s)")
    if len(pattern.findall(text)) != 1:
        sys.exit(f"register_names: {old} does not occur exactly once in {args.netlist}")
    text = pattern.sub(lambda match: "\\" + new, text)
with open(args.netlist, "w") as out:
    out.write(text)
print(f"register_names: {len(renames)} registers take their names from the start netlist")
for old, new in sorted(renames.items()):
    print(f"  {old} -> {new}")
