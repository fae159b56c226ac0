#!/usr/bin/env python3
import argparse
import pathlib
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--dir", required=True, type=pathlib.Path, help="the bench folder with units*/runs")
    parser.add_argument("--units", required=True, help="sizes that were run")
    parser.add_argument("--listed", required=True, help="runs listed as misses, as UNITS:NAME")
    args = parser.parse_args()

    listed = set(args.listed.split())
    failed = set()
    passed = set()
    problems = []
    for units in args.units.split():
        summary = args.dir / f"units{units}" / "runs" / "summary.txt"
        try:
            lines = summary.read_text().splitlines()
        except OSError as error:
            problems.append(f"{units} round units: no summary ({error})")
            continue
        if len(lines) < 2 or not lines[0].startswith("seed"):
            problems.append(f"{units} round units: {summary} has no table of verdicts")
            continue
        names = lines[0].split()[1:]
        rows = 0
        for line in lines[1:]:
            if not re.match(r"^\s*\d+(\s+[A-Z]+)+\s*$", line):
                break
            cells = line.split()
            rows += 1
            if len(cells) != len(names) + 1:
                problems.append(f"{units} round units: unreadable row '{line}'")
                continue
            for name, verdict in zip(names, cells[1:]):
                key = f"{units}:{name}"
                if verdict == "PASS":
                    passed.add(key)
                elif verdict == "FAIL":
                    failed.add(key)
                else:
                    problems.append(f"{key}: verdict '{verdict}'")
        if not rows:
            problems.append(f"{units} round units: {summary} has no row of verdicts")

    for key in sorted(failed - listed):
        problems.append(f"{key} fails and is not listed")
    for key in sorted(listed & passed):
        problems.append(f"{key} is listed as a miss but passes: take it off the list")
    for key in sorted(listed - failed - passed):
        problems.append(f"{key} is listed but was not run")
    for key in sorted(listed & failed):
        print(f"listed miss: {key} fails")
    if problems:
        for problem in problems:
            print(f"bench-units: {problem}")
        return 1
    print(f"bench-units: {len(passed)} runs pass, {len(failed)} fail as listed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
