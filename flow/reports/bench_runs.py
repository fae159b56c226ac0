#!/usr/bin/env python3
import argparse
import json
import pathlib
import re
import subprocess
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", required=True, type=pathlib.Path)
    parser.add_argument("--binary", required=True, type=pathlib.Path)
    parser.add_argument("--dir", required=True, type=pathlib.Path)
    args = parser.parse_args()

    design = json.loads(args.design.read_text())
    period = design["clocks"][0]["period_ns"]
    if not args.binary.is_file():
        print(f"error: no simulator binary {args.binary}")
        return 1

    # Each run as sign-off runs it, with the first clock's period last
    summary = []
    for entry in design["bench"]["plusargs"]:
        plusargs = entry.split()
        test = re.search(r"\+test=(\w+)", entry)
        name = test[1] if test else "run"
        log = args.dir / f"{name}.log"
        with log.open("w") as file:
            done = subprocess.run([str(args.binary), *plusargs, f"+period_ns={period}"], stdout=file,
                                  stderr=subprocess.STDOUT, timeout=600)
        summary.append(f"{name} {done.returncode} {' '.join(plusargs)}")
        print(f"{name}: exit {done.returncode}, {log}")
    (args.dir / "runs.txt").write_text("\n".join(summary) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
