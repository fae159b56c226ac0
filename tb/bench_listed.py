#!/usr/bin/env python3
import argparse
import pathlib
import re
import sys

# The bench shows its first 25 errors only.
SHOWN_ERRORS = 25


def beats_per_kcycle(log):
    found = re.search(r"^FIGURE beats_per_kcycle (\d+)\s*$", log, re.M)
    return int(found[1]) if found else None


# the rate of the workload run's next part, one credit short of the loop
def one_credit_short_beats_per_kcycle(log):
    found = re.search(r"^with \d+ credits: (\d+) beats per 1000 cycles, expected \d+\s*$", log, re.M)
    return int(found[1]) if found else None


# targets of the lone-close sweep that no close reached, from the line of
# each half: "lone closes with the last slot in half 0 by calendar cycle:
# 3 at 12, 0 at 13 (9 trials)"
def lone_closes_missing(log):
    halves = re.findall(r"^lone closes with the last slot in half \d by calendar cycle: (.*) \(\d+ trials\)\s*$", log, re.M)
    if len(halves) != 2:
        return None
    counts = [int(count) for half in halves for count in re.findall(r"(\d+) at \d+", half)]
    return sum(1 for count in counts if count == 0)


# a figure, whether more is better, and the errors that its miss gives. A
# run may be listed with several figures.
FIGURES = {
    "beats_per_kcycle": (beats_per_kcycle, True, r"sustained rate .*below"),
    "one_credit_short_beats_per_kcycle": (one_credit_short_beats_per_kcycle, True, r"with \d+ credits the rate is"),
    "lone_closes_missing": (lone_closes_missing, False, r"no lone close with the last slot in half"),
}


def judge_listed(key, log, figures):
    problems = []
    lines = [line for line in log.splitlines() if line and not line.startswith("- ")]
    if not lines or lines[-1].strip() != "BENCH FAIL":
        problems.append("does not end in BENCH FAIL")
    errors = [line for line in lines if re.search(r"\] ERROR ", line) or line.startswith("%Error")]
    if len(errors) >= SHOWN_ERRORS:
        problems.append(f"{len(errors)} errors shown, so others may be hidden")
    allowed = [FIGURES[name][2] for name, _ in figures]
    for error in errors:
        if not any(re.search(pattern, error) for pattern in allowed):
            problems.append(f"fails on another check: {error.strip()}")
    found = []
    for name, limit in figures:
        read, more_is_better, pattern = FIGURES[name]
        figure = read(log)
        found.append(f"{name} {figure} (listed {limit})")
        if figure is None:
            problems.append(f"gives no {name}")
        elif (figure < limit) if more_is_better else (figure > limit):
            problems.append(f"{name} {figure} is worse than the listed {limit}")
        if name == "lone_closes_missing" and figure is not None:
            missing_errors = sum(1 for error in errors if re.search(pattern, error))
            if missing_errors != figure:
                problems.append(f"{figure} targets missing but {missing_errors} errors for them")
    return ", ".join(found), [f"{key}: {problem}" for problem in problems]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--dir", required=True, type=pathlib.Path, help="the bench folder with units*/runs")
    parser.add_argument("--units", required=True, help="sizes that were run")
    parser.add_argument("--listed", required=True, help="runs listed as misses, as UNITS:NAME:FIGURE:LIMIT")
    args = parser.parse_args()

    listed = {}
    for entry in args.listed.split():
        fields = entry.split(":")
        if len(fields) != 4 or fields[2] not in FIGURES:
            print(f"bench-units: listed run '{entry}' is not UNITS:NAME:FIGURE:LIMIT with a known figure")
            return 1
        listed.setdefault(f"{fields[0]}:{fields[1]}", []).append((fields[2], int(fields[3])))

    failed = set()
    passed = set()
    logs = {}
    problems = []
    for units in args.units.split():
        runs = args.dir / f"units{units}" / "runs"
        summary = runs / "summary.txt"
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
                logs.setdefault(key, []).append(runs / f"{name}.{cells[0]}.log")
                if verdict == "PASS":
                    passed.add(key)
                elif verdict == "FAIL":
                    failed.add(key)
                else:
                    problems.append(f"{key}: verdict '{verdict}'")
        if not rows:
            problems.append(f"{units} round units: {summary} has no row of verdicts")

    for key in sorted(failed - set(listed)):
        problems.append(f"{key} fails and is not listed")
    for key in sorted(set(listed) & passed):
        problems.append(f"{key} is listed as a miss but passes: take it off the list")
    for key in sorted(set(listed) - failed - passed):
        problems.append(f"{key} is listed but was not run")
    for key in sorted(set(listed) & failed):
        for path in logs[key]:
            try:
                log = path.read_text()
            except OSError as error:
                problems.append(f"{key}: no log ({error})")
                continue
            figures, found = judge_listed(key, log, listed[key])
            problems.extend(found)
            print(f"listed miss: {key} fails with {figures}")
    if problems:
        for problem in problems:
            print(f"bench-units: {problem}")
        return 1
    print(f"bench-units: {len(passed)} runs pass, {len(failed)} fail as listed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
