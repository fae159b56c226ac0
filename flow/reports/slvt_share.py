#!/usr/bin/env python3
import argparse
import pathlib
import re
import sys

LIMIT_PCT = 28.0
CELL = re.compile(r"^\s*(\w+_ASAP7_75t_(R|L|SL))\s", re.M)
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def count(path):
    cells = {"R": 0, "L": 0, "SL": 0}
    for found in CELL.finditer(path.read_text()):
        if not PHYSICAL.match(found[1]):
            cells[found[2]] += 1
    return cells


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", action="append", nargs=3, metavar=("NAME", "NETLIST", "STAGE"), required=True)
    parser.add_argument("--report", required=True, type=pathlib.Path)
    args = parser.parse_args()

    lines = [
        f"SLVT share of the standard cells, limit {LIMIT_PCT:.0f}%",
        "taps, fill and decap cells are left out, and so are macros and partition instances",
        "",
        f"{'level':16} {'netlist':12} {'cells':>8} {'RVT':>8} {'LVT':>8} {'SLVT':>8} {'share':>7}",
    ]
    failures = []
    for name, netlist, stage in args.level:
        try:
            cells = count(pathlib.Path(netlist))
        except OSError as error:
            failures.append(f"{name}: netlist unreadable ({error})")
            continue
        total = sum(cells.values())
        if total == 0:
            failures.append(f"{name}: no kit cells in {netlist}")
            continue
        share = 100.0 * cells["SL"] / total
        lines.append(f"{name:16} {stage:12} {total:>8} {cells['R']:>8} {cells['L']:>8} {cells['SL']:>8} {share:>6.1f}%")
        if share > LIMIT_PCT:
            failures.append(f"{name}: SLVT {share:.1f}% of cells")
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
