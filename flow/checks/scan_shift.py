#!/usr/bin/env python3
"""Shifts a known pattern through every scan chain of a netlist and compares it at the scan outputs."""
import argparse
import pathlib
import re
import shlex
import subprocess
import sys

CHAINS = 8
EXTRA_BITS = 96


def fail(message):
    print(f"SCAN SHIFT FAIL: {message}")
    sys.exit(1)


# LVT and SLVT cells run on the RVT models, through wrappers of their names
def read_models(paths):
    directions = {}
    wrappers = []
    for path in paths:
        text = pathlib.Path(path).read_text()
        for match in re.finditer(r"^module\s+(\w+)\s*\(([^)]*)\);(.*?)^endmodule", text, re.S | re.M):
            name, port_list, body = match.groups()
            ports = [port.strip() for port in port_list.split(",") if port.strip()]
            cell_directions = {}
            for kind, names in re.findall(r"^\s*(input|output)\s+([^;]+);", body, re.M):
                for port in names.split(","):
                    cell_directions[port.strip()] = kind
            directions[name] = cell_directions
            if name.endswith("_ASAP7_75t_R"):
                base = name[: -len("R")]
                for threshold in ("L", "SL"):
                    declarations = "".join(f"  {cell_directions[port]} {port};\n" for port in ports)
                    connections = ", ".join(f".{port}({port})" for port in ports)
                    wrappers.append(
                        f"module {base}{threshold} ({', '.join(ports)});\n{declarations}"
                        f"  {name} u_cell ({connections});\nendmodule\n"
                    )
                    directions[base + threshold] = cell_directions
    return directions, wrappers


def read_netlist(path, top):
    text = pathlib.Path(path).read_text()
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    module = re.search(rf"\bmodule\s+{top}\b(.*?)\bendmodule\b", text, re.S)
    if not module:
        fail(f"module {top} not found in {path}")
    body = module.group(1)
    if re.search(r"^\s*assign\b", body, re.M):
        fail("the netlist has assign statements, which this trace does not follow")
    instances = []
    pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\)\s*;", re.S | re.M)
    for cell, name, pins in pattern.findall(body):
        if cell in ("input", "output", "wire", "inout", "module"):
            continue
        connections = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", pins):
            if net:
                connections[pin] = net.strip()
        instances.append((cell, name, connections))
    return instances


# from scan_out[k] back to scan_in[k]: buffers, inverters, the lockup latch and the scan flops
def trace(instances, directions):
    drivers = {}
    for cell, name, pins in instances:
        for pin, net in pins.items():
            if directions.get(cell, {}).get(pin) == "output":
                drivers.setdefault(net, []).append((cell, name, pin))
    by_name = {name: pins for _, name, pins in instances}
    chains = []
    for k in range(CHAINS):
        net = f"scan_out[{k}]"
        flops = []
        inverted = 0
        seen = set()
        while True:
            found = re.fullmatch(r"\\?scan_in\[(\d+)\]\s*", net)
            if found:
                if int(found.group(1)) != k:
                    fail(f"chain {k} starts at scan_in[{found.group(1)}]")
                break
            if net in seen:
                fail(f"chain {k} loops at net {net}")
            seen.add(net)
            if net not in drivers:
                fail(f"chain {k} is broken: nothing drives net {net}")
            if len(drivers[net]) > 1:
                fail(f"chain {k}: net {net} has several drivers")
            cell, name, pin = drivers[net][0]
            pins = by_name[name]
            if cell.startswith(("BUF", "HB")):
                net = pins["A"]
            elif cell.startswith("INV"):
                inverted ^= 1
                net = pins["A"]
            elif cell.startswith(("DLL", "DHL")):
                net = pins["D"]
            elif cell.startswith("SDF"):
                flops.append(name)
                inverted ^= 1 if pin == "QN" else 0
                if "SI" not in pins:
                    fail(f"chain {k} is broken: {name} has no scan input")
                net = pins["SI"]
            else:
                fail(f"chain {k} is broken: net {net} comes from {name} ({cell})")
        if not flops:
            fail(f"chain {k} is empty")
        chains.append((len(flops), inverted, flops))
    return chains


def bench(chains, top, ports):
    lengths = ", ".join(str(length) for length, _, _ in chains)
    inversions = ", ".join(str(inverted) for _, inverted, _ in chains)
    cycles = max(length for length, _, _ in chains) + EXTRA_BITS
    connections = ",\n    ".join(f".{port}({port})" for port in ports)
    declarations = "\n".join(f"  logic [{width - 1}:0] {port};" for port, (_, width) in ports.items())
    idle = [port for port, (kind, _) in ports.items()
            if kind == "input" and port not in ("clk", "pclk", "scan_en", "scan_in", "rst_n", "presetn")]
    return f"""`timescale 1ns/1ps
module scan_shift_bench;
{declarations}
  localparam int LENGTH [{CHAINS}] = '{{{lengths}}};
  localparam bit INVERTED [{CHAINS}] = '{{{inversions}}};
  localparam int CYCLES = {cycles};
  bit sent [{CHAINS}][CYCLES];
  int errors = 0;
  int compared [{CHAINS}];

  {top} dut (
    {connections}
  );

  initial begin
    logic [31:0] state [{CHAINS}];
    {{{", ".join(idle)}}} = '0;
    clk = 0;
    pclk = 0;
    rst_n = 1;
    presetn = 1;
    scan_en = 1;
    for (int k = 0; k < {CHAINS}; k++) begin
      state[k] = 32'h1234_5679 * (k + 3);
      compared[k] = 0;
    end
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      for (int k = 0; k < {CHAINS}; k++) begin
        state[k] = {{state[k][30:0], state[k][31] ^ state[k][21] ^ state[k][1] ^ state[k][0]}};
        sent[k][cycle] = state[k][0];
        scan_in[k] = state[k][0];
      end
      #5 clk = 1;
      pclk = 1;
      #5 clk = 0;
      pclk = 0;
      for (int k = 0; k < {CHAINS}; k++) begin
        if (cycle >= LENGTH[k] - 1) begin
          if (scan_out[k] !== (sent[k][cycle - LENGTH[k] + 1] ^ INVERTED[k])) begin
            if (errors < 20) $display("mismatch: chain %0d cycle %0d out %b", k, cycle, scan_out[k]);
            errors++;
          end
          compared[k]++;
        end
      end
    end
    for (int k = 0; k < {CHAINS}; k++) $display("chain %0d: %0d flops, %0d bits compared", k, LENGTH[k], compared[k]);
    if (errors != 0) $error("%0d scan bits wrong", errors);
    else $display("SCAN SHIFT BENCH PASS");
    $finish;
  end
endmodule
"""


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", default="bwt_engine")
    parser.add_argument("--models", nargs="+", required=True, help="cell models of the kit")
    parser.add_argument("--macros", nargs="*", default=[], help="models of the memories")
    parser.add_argument("--simulate", required=True,
                        help="simulator command, with {files} for a file list and {top} for the bench")
    parser.add_argument("--out", required=True, help="folder for the bench and its log")
    args = parser.parse_args()

    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    directions, wrappers = read_models(args.models)
    for path in args.macros:
        more, _ = read_models([path])
        directions.update(more)
    instances = read_netlist(args.netlist, args.top)
    chains = trace(instances, directions)

    scan_cells = {name for cell, name, _ in instances if cell.startswith("SDF")}
    on_chains = {flop for _, _, flops in chains for flop in flops}
    if scan_cells - on_chains:
        fail(f"{len(scan_cells - on_chains)} scan flops lie on no chain, such as {sorted(scan_cells - on_chains)[0]}")
    if len(on_chains) != sum(length for length, _, _ in chains):
        fail("a scan flop lies on two chains")
    lengths = [length for length, _, _ in chains]
    if max(lengths) > 1.1 * min(lengths):
        fail(f"chains differ by more than 10%: {min(lengths)} to {max(lengths)} flops")

    text = pathlib.Path(args.netlist).read_text()
    header = re.search(rf"\bmodule\s+{args.top}\b(.*?)\bendmodule\b", text, re.S).group(1)
    ports = {}
    for kind, rng, names in re.findall(r"^\s*(input|output)\s*(\[\d+:\d+\])?\s*([^;]+);", header, re.M):
        width = 1
        if rng:
            high, low = map(int, rng[1:-1].split(":"))
            width = abs(high - low) + 1
        for name in names.split(","):
            ports[name.strip()] = (kind, width)
    (out / "wrappers.v").write_text("".join(wrappers))
    (out / "scan_shift_bench.sv").write_text(bench(chains, args.top, ports))
    files = [*args.models, str(out / "wrappers.v"), *args.macros, args.netlist, str(out / "scan_shift_bench.sv")]
    (out / "files.f").write_text("\n".join(str(pathlib.Path(f).resolve()) for f in files) + "\n")

    command = args.simulate.format(files=str(out / "files.f"), top="scan_shift_bench")
    result = subprocess.run(shlex.split(command), capture_output=True, text=True)
    (out / "simulation.log").write_text(result.stdout + result.stderr)
    for k, (length, inverted, _) in enumerate(chains):
        print(f"chain {k}: {length} flops, {'inverting' if inverted else 'not inverting'}")
    if result.returncode != 0 or "SCAN SHIFT BENCH PASS" not in result.stdout:
        print("\n".join((result.stdout + result.stderr).splitlines()[-25:]))
        fail(f"the simulation did not pass (exit {result.returncode}); see {out / 'simulation.log'}")
    print(f"SCAN SHIFT PASS: {CHAINS} chains, {sum(lengths)} flops, {min(lengths)} to {max(lengths)} a chain")


if __name__ == "__main__":
    main()
