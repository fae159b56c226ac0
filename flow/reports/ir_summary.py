#!/usr/bin/env python3
import argparse
import csv
import pathlib
import sys

SCALE = 1.25
LIMIT_PCT = 3.0
PARTS = ("u_part0", "u_part1", "u_part2", "u_part3")


def read_figures(path):
    figures = {}
    for line in path.read_text().splitlines():
        name, _, value = line.partition(" ")
        figures[name] = value
    return figures


def read_voltages(path):
    with path.open(newline="") as file:
        rows = list(csv.DictReader(file))
    if not rows:
        raise ValueError(f"{path} holds no pins")
    return {(row["Instance"], row["Terminal"]): float(row["Voltage"]) for row in rows}


def drop(net, volts, supply):
    return supply - volts if net == "VDD" else volts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--dir", required=True, type=pathlib.Path)
    parser.add_argument("--part-db", required=True)
    parser.add_argument("--top-db", required=True)
    parser.add_argument("--report", required=True, type=pathlib.Path)
    args = parser.parse_args()

    failures = []
    try:
        part = read_figures(args.dir / "tlee_part.figures")
        top = read_figures(args.dir / "trelleborg_lee.figures")
        supply = float(top["supply_v"])
        voltages = {}
        for level in ("tlee_part", "trelleborg_lee"):
            for net in ("VDD", "VSS"):
                voltages[level, net] = read_voltages(args.dir / f"{level}.{net}.csv")
    except (OSError, KeyError, ValueError) as error:
        text = f"Static IR drop\nFAIL\n  inputs unreadable: {error}\n"
        args.report.write_text(text)
        print(text, end="")
        return 1

    lines = [
        f"Static IR drop at {SCALE} x the power, limit {LIMIT_PCT}% of {supply:.2f} V at the typical corner",
        f"partition: {args.part_db}, fed on its M6 straps",
        f"top: {args.top_db}, fed at the bumps",
        f"activity: {part['activity']} (estimate, the workload's activity is not available)",
        f"SRAMs: 2.5 mW each (estimate), {part['sram_count']} in a partition, {top['sram_count']} at the top",
        f"power at 1.0 x: partition {1e3 * float(part['own_power_w']):.1f} mW each, "
        f"top's own {1e3 * float(top['own_power_w']):.1f} mW, block {1e3 * float(top['power_w']):.1f} mW",
        "drop scales with current, so the figures at 1.0 x are multiplied by 1.25",
        "",
        f"{'level':9} {'net':4} {'top at pins':>11} {'own':>7} {'sum':>7} {'x 1.25':>7} {'limit':>6}",
    ]

    own = {}
    for net in ("VDD", "VSS"):
        own["tlee_part", net] = max(drop(net, volts, supply) for volts in voltages["tlee_part", net].values())
        own["trelleborg_lee", net] = max(drop(net, volts, supply) for volts in voltages["trelleborg_lee", net].values())

    def row(name, net, at_pins, inside):
        total = (at_pins or 0.0) + inside
        pct = 100 * SCALE * total / supply
        pins = "-" if at_pins is None else f"{100 * at_pins / supply:.2f}%"
        lines.append(
            f"{name:9} {net:4} {pins:>11} {100 * inside / supply:>6.2f}% "
            f"{100 * total / supply:>6.2f}% {pct:>6.2f}% {LIMIT_PCT:>5.1f}%"
        )
        if pct > LIMIT_PCT:
            failures.append(f"{name} {net}: {pct:.2f}% at {SCALE} x power")

    for net in ("VDD", "VSS"):
        row("top", net, None, own["trelleborg_lee", net])
    for part_name in PARTS:
        for net in ("VDD", "VSS"):
            key = (part_name, net)
            if key not in voltages["trelleborg_lee", net]:
                failures.append(f"{part_name} {net}: no supply pin in the top's voltages")
                continue
            row(part_name, net, drop(net, voltages["trelleborg_lee", net][key], supply), own["tlee_part", net])
    lines.append("top at pins: the top's drop where the instance joins its grid; own: the level's worst pin")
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
