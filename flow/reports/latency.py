#!/usr/bin/env python3
import argparse
import collections
import pathlib
import re
import sys

LIMIT_CYCLES = 32


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--dir", required=True, type=pathlib.Path)
    parser.add_argument("--report", required=True, type=pathlib.Path)
    args = parser.parse_args()

    lines = [
        f"Slot in to ciphertext out at u_part0's ports, limit {LIMIT_CYCLES} partition cycles",
        "every slot_valid is matched in order to the next out_valid, with the same out_peer and out_kind",
        "",
        f"{'run':10} {'bench':>5} {'matched':>8} {'unmatched':>9} {'lost':>6} {'in flight':>9} {'max':>4}",
    ]
    failures = []
    total = collections.Counter()
    try:
        runs = [line.split(" ", 2) for line in (args.dir / "runs.txt").read_text().splitlines()]
    except OSError as error:
        runs = []
        failures.append(f"no bench runs ({error})")

    for name, status, _ in runs:
        try:
            text = (args.dir / f"{name}.log").read_text()
        except OSError as error:
            failures.append(f"{name}: no log ({error})")
            continue
        figures = dict(re.findall(r"^LATENCY (matched|unmatched|lost_in_reset|in_flight_at_end) (\d+)$", text, re.M))
        counts = collections.Counter({int(cycles): int(slots)
                                      for cycles, slots in re.findall(r"^LATENCY cycles (\d+) slots (\d+)$", text, re.M)})
        if len(figures) != 4:
            failures.append(f"{name}: the monitor printed no figures (exit {status})")
            continue
        total += counts
        longest = max(counts) if counts else 0
        verdict = "PASS" if re.search(r"^BENCH PASS$", text, re.M) else "FAIL"
        lines.append(f"{name:10} {verdict:>5} {figures['matched']:>8} {figures['unmatched']:>9} "
                     f"{figures['lost_in_reset']:>6} {figures['in_flight_at_end']:>9} {longest:>4}")
        if int(figures["unmatched"]):
            failures.append(f"{name}: {figures['unmatched']} ciphertexts match no slot")
    lines.append("lost: slots inside the ring when a reset came; bench: the run's own verdict, not judged here")
    lines.append("")

    if total:
        lines.append("Distribution over all runs")
        lines.append(f"{'cycles':>6} {'slots':>8}")
        for cycles in sorted(total):
            lines.append(f"{cycles:>6} {total[cycles]:>8}")
        longest = max(total)
        lines.append(f"maximum {longest} cycles over {sum(total.values())} slots")
        if longest > LIMIT_CYCLES:
            failures.append(f"maximum {longest} cycles against {LIMIT_CYCLES}")
    else:
        failures.append("no slot was matched")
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
