#!/usr/bin/env python3
"""Compares the worst setup and hold slack timed from the hand-off views with the sign-off run's figures."""
import argparse
import json
import pathlib
import re
import sys

MODES = ("func", "shift")
CORNERS = ("SS", "FF")

# warnings that the kit's Liberty gives on every read, and the asynchronous clock pair
KNOWN_WARNINGS = ("1212", "1010")


def fail(message):
    print(f"VIEW TIMING FAIL: {message}")
    sys.exit(1)


def read_results(folder):
    results = {}
    for mode in MODES:
        for corner in CORNERS:
            path = folder / f"{mode}.{corner}.txt"
            if not path.exists():
                fail(f"{path} is missing")
            match = re.fullmatch(rf"{mode} {corner} setup (\S+) hold (\S+)", path.read_text().strip())
            if not match:
                fail(f"{path} cannot be read")
            results[mode, corner] = (float(match.group(1)), float(match.group(2)))

            # a constraint that matched nothing, or any other message, leaves the figures in doubt
            log = folder / f"{mode}.{corner}.log"
            for line in log.read_text().splitlines():
                message = re.match(r"(Warning|Error)\b( (\d+))?|\[(WARNING|ERROR) STA-(\d+)\]", line)
                if message and (message.group(3) or message.group(5)) not in KNOWN_WARNINGS:
                    fail(f"{log}: {line}")
    return results


def read_signoff(path):
    if not path.exists():
        fail(f"{path} is missing: run the sign-off command first")
    figures = json.loads(path.read_text()).get("figures", {})
    signoff = {}
    for mode in MODES:
        for corner in CORNERS:
            keys = [f"{check}_slack_{mode}_{corner}_ns" for check in ("setup", "hold")]
            if any(key not in figures for key in keys):
                fail(f"{path} lacks {' or '.join(keys)}")
            signoff[mode, corner] = tuple(1000.0 * figures[key] for key in keys)
    return signoff


# the flow's final report times mode func with both corners in one session
def read_flow(path):
    if not path.exists():
        fail(f"{path} is missing")
    text = path.read_text()
    setup = re.search(r"^setup worst slack max (\S+),", text, re.M)
    hold = re.search(r"^hold worst slack min (\S+),", text, re.M)
    if not setup or not hold:
        fail(f"{path} has no worst slack lines")
    return float(setup.group(1)), float(hold.group(1))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--results", required=True, type=pathlib.Path)
    parser.add_argument("--signoff", required=True, type=pathlib.Path, help="the sign-off run's report.json")
    parser.add_argument("--flow", required=True, type=pathlib.Path, help="the flow's final report")
    parser.add_argument("--tolerance", type=float, default=2.0, help="ps")
    args = parser.parse_args()

    results = read_results(args.results)
    signoff = read_signoff(args.signoff)
    flow_setup, flow_hold = read_flow(args.flow)

    print(f"{'mode':6} {'corner':6} {'check':6} {'views':>8} {'sign-off':>9} {'diff':>6}")
    worst = 0.0
    for (mode, corner), figures in results.items():
        for check, value, reference in zip(("setup", "hold"), figures, signoff[mode, corner]):
            difference = value - reference
            worst = max(worst, abs(difference))
            print(f"{mode:6} {corner:6} {check:6} {value:8.1f} {reference:9.1f} {difference:+6.1f}")

    view_setup = results["func", "SS"][0]
    view_hold = min(results["func", "SS"][1], results["func", "FF"][1])
    print(f"flow's final report, func: setup {flow_setup:.1f} (views {view_setup - flow_setup:+.1f}), "
          f"hold {flow_hold:.1f} (views {view_hold - flow_hold:+.1f})")

    if worst > args.tolerance:
        fail(f"the views differ from sign-off by up to {worst:.1f} ps, more than {args.tolerance} ps")
    print(f"VIEW TIMING PASS: within {worst:.1f} ps of sign-off in {len(results)} sessions")


if __name__ == "__main__":
    main()
