#!/usr/bin/env python3
"""Four-state simulation of the RTL from unknown state: no control output may be unknown once its reset is released."""
import argparse
import pathlib
import shlex
import subprocess
import sys

BENCH = pathlib.Path(__file__).with_name("reset_x_bench.sv")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--files", nargs="+", required=True, help="RTL sources, package first")
    parser.add_argument("--macros", nargs="*", default=[], help="models of the memories")
    parser.add_argument("--models", nargs="*", default=[], help="kit cell models for the cells that the RTL places")
    parser.add_argument("--simulate", required=True,
                        help="simulator command, with {files} for a file list and {top} for the bench")
    parser.add_argument("--out", required=True, help="folder for the file list and the log")
    args = parser.parse_args()

    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    files = [*args.models, *args.macros, *args.files, str(BENCH)]
    missing = [path for path in files if not pathlib.Path(path).is_file()]
    if missing:
        print(f"RESET X FAIL: missing {', '.join(missing)}")
        sys.exit(1)
    (out / "files.f").write_text("\n".join(str(pathlib.Path(path).resolve()) for path in files) + "\n")

    command = args.simulate.format(files=str(out / "files.f"), top="reset_x_bench")
    result = subprocess.run(shlex.split(command), capture_output=True, text=True)
    log = result.stdout + result.stderr
    (out / "simulation.log").write_text(log)
    print("\n".join(log.splitlines()[-25:]))
    if result.returncode != 0 or "RESET X BENCH PASS" not in result.stdout:
        print(f"RESET X FAIL: the simulation did not pass (exit {result.returncode}); see {out / 'simulation.log'}")
        sys.exit(1)
    print("RESET X PASS")


if __name__ == "__main__":
    main()
