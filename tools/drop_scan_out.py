#!/usr/bin/env python3
"""Turns the scan_out port of a netlist into an inner wire, as the reference has no such port."""
import re
import sys

source, target = sys.argv[1:3]
text = open(source).read()
header = re.search(r"module\s+\w+\s*\((.*?)\);", text, re.S)
ports = [port.strip() for port in header.group(1).split(",")]
if "scan_out" not in ports:
    sys.exit("scan_out is no port of the netlist")
ports.remove("scan_out")
text = text[: header.start(1)] + ", ".join(ports) + text[header.end(1):]
text, count = re.subn(r"\boutput\s+\[7:0\]\s+scan_out\s*;", "wire [7:0] scan_out;", text)
if count != 1:
    sys.exit("scan_out has no declaration as an 8-bit output")
open(target, "w").write(text)
