#!/usr/bin/env python3
import argparse
import json
import re
import sys

SEQUENTIAL = re.compile(r"^(DFF|SDF|DLL|DHL|ICG|fakeram|fakeregfile)")
IDENTIFIER = r"(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)"


def read_directions(lef_files):
    directions = {}
    for path in lef_files:
        macro = None
        pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    directions[macro] = {}
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin:
                    directions[macro][pin] = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return directions


def plain(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def read_netlist(path, top):
    text = open(path).read()
    start = re.search(r"\bmodule\s+" + re.escape(top) + r"\b", text)
    if not start:
        sys.exit(f"gate_patch: module {top} not found in {path}")
    body = text[start.end():text.index("endmodule", start.end())]
    ports = {}
    for direction, width, names in re.findall(r"\b(input|output|inout)\s+(\[\d+:\d+\])?\s*([^;]+);", body):
        for name in names.split(","):
            name = plain(name)
            if width:
                high, low = map(int, width[1:-1].split(":"))
                for bit in range(min(high, low), max(high, low) + 1):
                    ports[f"{name}[{bit}]"] = direction
            else:
                ports[name] = direction
    if re.search(r"\bassign\b", body):
        sys.exit("gate_patch: the netlist holds assign statements, which this reader does not take")
    cells = {}
    cell_pattern = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+" + IDENTIFIER + r"\s*\((.*?)\);", re.S | re.M)
    for master, name, pins in cell_pattern.findall(body):
        if master in ("input", "output", "inout", "wire", "module"):
            continue
        connections = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?:,|$)", pins, re.S):
            if net.startswith("{"):
                bits = [bit.strip() for bit in net.strip("{}").split(",")]
                for index, bit in enumerate(reversed(bits)):
                    connections[f"{pin}[{index}]"] = plain(bit)
            elif net:
                connections[pin] = plain(net)
        cells[plain(name)] = (master, connections)
    return ports, cells


# a Tcl dict for the layout script, whose interpreter reads no JSON; names never hold braces
def tcl_value(value):
    if isinstance(value, dict):
        return "{" + " ".join(f"{tcl_value(str(key))} {tcl_value(item)}" for key, item in value.items()) + "}"
    if isinstance(value, list):
        return "{" + " ".join(tcl_value(item) for item in value) + "}"
    text = str(value)
    if "{" in text or "}" in text:
        sys.exit(f"gate_patch: {text} holds a brace")
    return "{" + text + "}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--registers", required=True, help="file with one register instance a line")
    parser.add_argument("--out", required=True)
    parser.add_argument("--tcl", help="the same patch as a Tcl dict")
    args = parser.parse_args()

    directions = read_directions(args.lef)
    ports, cells = read_netlist(args.netlist, args.top)

    drivers = {}
    for name, (master, connections) in cells.items():
        if master not in directions:
            sys.exit(f"gate_patch: no LEF for {master} ({name})")
        for pin, net in connections.items():
            direction = directions[master].get(pin)
            if direction is None:
                sys.exit(f"gate_patch: {master} has no pin {pin} ({name})")
            if direction == "OUTPUT":
                if net in drivers:
                    sys.exit(f"gate_patch: net {net} has two drivers")
                drivers[net] = (name, pin)

    def source(net):
        if re.fullmatch(r"1'[bh]0|1'b0", net):
            return {"constant": 0}
        if re.fullmatch(r"1'[bh]1", net):
            return {"constant": 1}
        if net in drivers:
            name, pin = drivers[net]
            if SEQUENTIAL.match(cells[name][0]):
                return {"leaf": name, "pin": pin}
            return {"cell": name, "pin": pin}
        if ports.get(net) == "input":
            return {"port": net}
        sys.exit(f"gate_patch: net {net} has no driver")

    # the clock port behind a register's buffers and inverters, empty behind any other cell
    def clock_of(register):
        net = cells[register][1].get("CLK")
        while net is not None:
            if ports.get(net) == "input":
                return net
            if net not in drivers:
                break
            name, pin = drivers[net]
            master, connections = cells[name]
            if not re.match(r"^(BUF|INV|CLKBUF)", master):
                break
            net = connections.get("A")
        return ""

    registers = [line.strip() for line in open(args.registers) if line.strip()]
    cone = {}
    order = []
    patch_registers = {}
    for register in registers:
        if register not in cells:
            sys.exit(f"gate_patch: register {register} is not in {args.netlist}")
        master, connections = cells[register]
        if not SEQUENTIAL.match(master) or "D" not in connections:
            sys.exit(f"gate_patch: {register} ({master}) is no flop with a D pin")
        patch_registers[register] = source(connections["D"])

        # depth-first, inputs before the cell that reads them
        stack = [(patch_registers[register], False)]
        while stack:
            node, expanded = stack.pop()
            if "cell" not in node:
                continue
            name = node["cell"]
            if name in cone:
                continue
            master, connections = cells[name]
            if expanded:
                inputs = {pin: source(net) for pin, net in connections.items() if directions[master][pin] == "INPUT"}
                outputs = {pin: net for pin, net in connections.items() if directions[master][pin] == "OUTPUT"}
                cone[name] = {"name": name, "master": master, "inputs": inputs, "outputs": outputs}
                order.append(name)
                continue
            stack.append((node, True))
            for pin, net in connections.items():
                if directions[master][pin] == "INPUT":
                    stack.append((source(net), False))

    leaves = sorted({(node["leaf"], node["pin"]) for cell in cone.values() for node in cell["inputs"].values() if "leaf" in node}
                    | {(node["leaf"], node["pin"]) for node in patch_registers.values() if "leaf" in node})
    in_ports = sorted({node["port"] for cell in cone.values() for node in cell["inputs"].values() if "port" in node})
    masters = {}
    for cell in cone.values():
        masters[cell["master"]] = masters.get(cell["master"], 0) + 1
    result = {
        "generated by": "eco/gate_patch.py from " + args.netlist,
        "registers": patch_registers,
        "register_masters": {register: cells[register][0] for register in registers},
        "register_clocks": {register: clock_of(register) for register in registers},
        "cells": [cone[name] for name in order],
        "leaves": [f"{name}/{pin}" for name, pin in leaves],
        "ports": in_ports,
        "masters": dict(sorted(masters.items())),
    }
    with open(args.out, "w") as out:
        json.dump(result, out, indent=1)
    if args.tcl:
        with open(args.tcl, "w") as out:
            out.write("# generated by eco/gate_patch.py from " + args.netlist + "\n")
            out.write("set patch " + tcl_value(result) + "\n")
    print(f"gate_patch: {len(patch_registers)} registers, {len(order)} cells in their cones, "
          f"{len(leaves)} register and macro leaves, {len(in_ports)} ports")


if __name__ == "__main__":
    main()
