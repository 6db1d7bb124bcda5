#!/usr/bin/env python3
"""Gives each register that only the patched netlist holds a partner in a copy of the frozen netlist.

The partner has the register's name and clock and a constant 0 at its data input, so that an equivalence
sweep pairs every register by name and lists the new ones among those whose next state differs.
"""
import argparse
import re
import sys

from gate_patch import SEQUENTIAL, read_netlist

parser = argparse.ArgumentParser()
parser.add_argument("--frozen", required=True)
parser.add_argument("--patched", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()

frozen_ports, frozen_cells = read_netlist(args.frozen, args.top)
patched_ports, patched_cells = read_netlist(args.patched, args.top)
if frozen_ports != patched_ports:
    sys.exit("partner_registers: the two netlists have different ports")

added = []
for name, (master, connections) in sorted(patched_cells.items()):
    if not SEQUENTIAL.match(master) or name in frozen_cells:
        continue
    if not re.match(r"^DFFHQNx\d_ASAP7_75t_", master) or set(connections) != {"D", "CLK", "QN"}:
        sys.exit(f"partner_registers: {name} ({master}) is no plain flop")
    if connections["CLK"] not in frozen_ports:
        sys.exit(f"partner_registers: {name} is clocked by {connections['CLK']}, which is no port")
    added.append((name, master, connections["CLK"]))

text = open(args.frozen).read()
start = re.search(r"\bmodule\s+" + re.escape(args.top) + r"\b", text).end()
end = text.index("endmodule", start)
lines = []
for index, (name, master, clock) in enumerate(added):
    lines.append(f"  wire partner_output_{index};")
    lines.append(f"  {master} \\{name}  (")
    lines.append(f"    .QN(partner_output_{index}),")
    lines.append(f"    .CLK({clock}),")
    lines.append("    .D(1'b0)")
    lines.append("  );")
with open(args.out, "w") as out:
    out.write(text[:end] + "\n".join(lines) + "\n" + text[end:])
print(f"partner_registers: {len(added)} registers of the patched netlist get a partner")
