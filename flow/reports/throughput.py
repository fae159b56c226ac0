#!/usr/bin/env python3
import argparse
import pathlib
import re
import sys

UNITS = 7
SLOT_INTERVAL = 2
BEATS_PER_KCYCLE = 1000


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--log", required=True, type=pathlib.Path)
    parser.add_argument("--report", required=True, type=pathlib.Path)
    args = parser.parse_args()

    lines = [f"Sustained rate of the workload run, limit {BEATS_PER_KCYCLE} beats per 1000 cycles at {UNITS} round units",
             f"log: {args.log}"]
    failures = []
    try:
        text = args.log.read_text()
    except OSError as error:
        text = ""
        failures.append(f"no workload log ({error})")
    figures = {name: int(value) for name, value in re.findall(r"^FIGURE (beats_per_kcycle|slot_interval) (\d+)$", text, re.M)}
    if text and len(figures) != 2:
        failures.append("the log holds no FIGURE beats_per_kcycle or slot_interval")
    if len(figures) == 2:
        lines.append(f"slot interval {figures['slot_interval']} cycles, expected {SLOT_INTERVAL} at {UNITS} units")
        lines.append(f"beats per 1000 cycles {figures['beats_per_kcycle']}")
        if figures["slot_interval"] != SLOT_INTERVAL:
            failures.append(f"slot interval {figures['slot_interval']}, so the design is not at {UNITS} units")
        if figures["beats_per_kcycle"] < BEATS_PER_KCYCLE:
            failures.append(f"{figures['beats_per_kcycle']} beats per 1000 cycles against {BEATS_PER_KCYCLE}")
    lines.append("")

    if failures:
        lines.append("FAIL")
        lines.extend(f"  {failure}" for failure in failures)
    else:
        lines.append("PASS")
    report = "\n".join(lines) + "\n"
    args.report.write_text(report)
    print(report, end="")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
