#!/usr/bin/env python3
"""Runs the testbench's refetch test, writes the refetch latency per bank that it prints as a table, and checks it."""
import argparse
import pathlib
import re
import shlex
import subprocess
import sys
import time

from scan_shift import read_models

BANKS = 16
HEADER = "bank,worst_latency,cases"
PREFIX = "REFETCH TABLE "


def fail(problems):
    for problem in problems:
        print(f"  {problem}")
    print(f"REFETCH TABLE FAIL: {len(problems)} problem{'s' if len(problems) > 1 else ''}")
    sys.exit(1)


def simulate(args, table, log):
    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    files = [*args.models, *args.macros, *args.files, *args.bench]
    missing = [path for path in files if not pathlib.Path(path).is_file()]
    if missing:
        fail([f"missing {path}" for path in missing])
    _, wrappers = read_models(args.models)
    (out / "wrappers.v").write_text("".join(wrappers))
    files.insert(len(args.models), str(out / "wrappers.v"))
    (out / "files.f").write_text("\n".join(str(pathlib.Path(path).resolve()) for path in files) + "\n")

    table.unlink(missing_ok=True)
    command = args.simulate.format(files=str(out / "files.f"), top=args.top)
    command = shlex.split(command) + ["+test=refetch", "+refetch_table"]
    start = time.monotonic()
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=args.timeout)
    except subprocess.TimeoutExpired as expired:
        text = expired.stdout or ""
        log.write_text(text.decode(errors="replace") if isinstance(text, bytes) else text)
        fail([f"the simulation did not end within {args.timeout} s; see {log}"])
    log.write_text(result.stdout + result.stderr)
    print(f"simulation: exit {result.returncode} after {time.monotonic() - start:.0f} s, log {log}")
    rows = [line[len(PREFIX):] for line in result.stdout.splitlines() if line.startswith(PREFIX)]
    if rows:
        table.parent.mkdir(parents=True, exist_ok=True)
        table.write_text("\n".join(rows) + "\n")
    return result.returncode


# the largest flagged latency of each bank over every register read in the log
def read_log(log):
    worst = {}
    reads = 0
    for bank, value in re.findall(r"^REFETCH\[(\d+)\] = ([0-9a-fA-FxXzZ]{8})\s*$", log, re.M):
        reads += 1
        if not re.fullmatch(r"[0-9a-fA-F]{8}", value):
            worst[int(bank)] = "unknown"
            continue
        value = int(value, 16)
        if value >> 31 and worst.get(int(bank)) != "unknown":
            worst[int(bank)] = max(worst.get(int(bank), 0), value & 0xF)
    return worst, reads


def check_table(path, limit):
    problems = []
    rows = {}
    if not path.is_file():
        return [f"the run printed no table ({path} is missing)"], rows
    lines = path.read_text().splitlines()
    if not lines or lines[0].strip() != HEADER:
        return [f"{path}: first line is not '{HEADER}'"], rows
    for number, line in enumerate(lines[1:], start=2):
        found = re.fullmatch(r"(\d+),(\d+|unmeasured),([^,]*)", line.strip())
        if not found:
            problems.append(f"{path}:{number}: cannot read '{line}'")
            continue
        bank, latency, cases = int(found.group(1)), found.group(2), found.group(3)
        if bank >= BANKS:
            problems.append(f"{path}:{number}: bank {bank} does not exist")
        elif bank in rows:
            problems.append(f"{path}:{number}: bank {bank} is listed twice")
        else:
            rows[bank] = (None if latency == "unmeasured" else int(latency), cases)
    for bank in range(BANKS):
        if bank not in rows:
            problems.append(f"bank {bank} is missing from the table")
            continue
        latency, cases = rows[bank]
        if latency is None:
            problems.append(f"bank {bank} was never measured")
        elif latency > limit:
            problems.append(f"bank {bank}: latency {latency} is above the limit of {limit} ({cases})")
        elif not cases:
            problems.append(f"bank {bank}: latency {latency} names no case")
    return problems, rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--table", required=True, help="table file, written from the log after a simulation")
    parser.add_argument("--log", required=True, help="log of the simulation")
    parser.add_argument("--limit", type=int, default=6, help="largest latency allowed, in cycles")
    parser.add_argument("--simulate",
                        help="simulator command, with {files} for a file list and {top} for the bench; "
                             "without it the table and log are only checked")
    parser.add_argument("--top", default="bwt_engine_tb")
    parser.add_argument("--files", nargs="*", default=[], help="the design: RTL sources or a netlist")
    parser.add_argument("--bench", nargs="*", default=[], help="bench sources")
    parser.add_argument("--models", nargs="*", default=[], help="cell models of the kit")
    parser.add_argument("--macros", nargs="*", default=[], help="models of the memories")
    parser.add_argument("--out", help="folder for the file list and wrappers")
    parser.add_argument("--timeout", type=int, default=3600, help="seconds the simulation may take")
    args = parser.parse_args()

    table = pathlib.Path(args.table)
    log_path = pathlib.Path(args.log)
    problems = []
    if args.simulate:
        if not args.files or not args.bench or not args.out:
            fail(["--simulate needs --files, --bench and --out"])
        exit_code = simulate(args, table, log_path)
        if exit_code != 0:
            problems.append(f"the simulation ended with exit {exit_code}; see {log_path}")
    if not log_path.is_file():
        fail([f"no log at {log_path}"])
    log = log_path.read_text()
    if "BENCH PASS" not in log or "BENCH FAIL" in log:
        problems.append(f"the bench did not pass; see {log_path}")
        problems += [line for line in log.splitlines() if line.startswith("ERROR")][:10]

    table_problems, rows = check_table(table, args.limit)
    problems += table_problems
    measured, reads = read_log(log)
    if reads == 0:
        problems.append("the log holds no REFETCH register read")
    for bank, (latency, _) in sorted(rows.items()):
        if measured.get(bank) != latency:
            problems.append(f"bank {bank}: the table gives {latency if latency is not None else 'unmeasured'}, "
                            f"the log's register reads {measured.get(bank, 'unmeasured')}")

    for bank, (latency, cases) in sorted(rows.items()):
        print(f"bank {bank:2}: {latency if latency is not None else 'unmeasured'}  {cases}")
    if problems:
        fail(problems)
    worst = max(latency for latency, _ in rows.values())
    print(f"REFETCH TABLE PASS: {BANKS} of {BANKS} banks measured, worst {worst} cycles (limit {args.limit}), "
          f"{reads} register reads, {table}")


if __name__ == "__main__":
    main()
