#!/usr/bin/env python3
import argparse
import pathlib
import re
import sys

UTILIZATION_PCT = 62.0
CHANNEL_UM = 10.0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--part", required=True, type=pathlib.Path, help="floorplan check of the partition's floorplan")
    parser.add_argument("--top", required=True, type=pathlib.Path, help="floorplan check of the placed top")
    parser.add_argument("--report", required=True, type=pathlib.Path)
    args = parser.parse_args()

    lines = ["Starting utilization and channels, as the floorplan check measures them"]
    failures = []
    texts = {}
    for name, path in (("partition", args.part), ("top", args.top)):
        try:
            texts[name] = path.read_text()
        except OSError as error:
            failures.append(f"{name}: no floorplan check output ({error})")
            texts[name] = ""

    found = re.search(r"^(ok|FAIL)\s+starting utilization ([\d.]+)%", texts["partition"], re.M)
    if found:
        lines.append(f"partition tlee_part, each of u_part0 to u_part3: starting utilization {found[2]}%, "
                     f"target {UTILIZATION_PCT:.0f}% (check {found[1]})")
        if found[1] != "ok":
            failures.append(f"starting utilization {found[2]}% against {UTILIZATION_PCT:.0f}%")
    elif texts["partition"]:
        failures.append("the partition's check gives no starting utilization")

    found = re.search(r"^(ok|FAIL)\s+(\d+) partitions stacked, widest channel ([\d.]+) um \((.*)\)$", texts["top"], re.M)
    if found:
        lines.append(f"channels between partitions, at most {CHANNEL_UM:.0f} um:")
        for channel in found[4].split(", "):
            pair, width = channel.split()
            lines.append(f"  {pair:16} {width} um")
            if float(width) > CHANNEL_UM:
                failures.append(f"channel {pair} {width} um")
        if found[1] != "ok" and not failures:
            failures.append(f"{found[2]} partitions stacked, check {found[1]}")
    elif texts["top"]:
        failures.append("the top's check gives no channels")

    for name, text in texts.items():
        others = [line for line in text.splitlines()
                  if line.startswith("FAIL") and "utilization" not in line and "partitions stacked" not in line]
        if others:
            lines.append(f"{name}: {len(others)} other items of the floorplan check fail, which this report does not judge")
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
