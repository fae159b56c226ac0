#!/usr/bin/env python3
import argparse
import pathlib
import sys

MODES = ("func", "shift")
CORNERS = ("SS", "FF")
PARTS = ("u_part0", "u_part1", "u_part2", "u_part3")
LEVELS = ("all", "top") + PARTS


def read_figures(path):
    figures = {}
    for line in path.read_text().splitlines():
        name, _, value = line.partition(" ")
        figures[name] = value
    return figures


def slack(text):
    return None if text == "none" else float(text.split()[0])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--dir", required=True, type=pathlib.Path)
    parser.add_argument("--top", required=True, help="top netlist and parasitics, as read")
    parser.add_argument("--part", required=True, help="partition netlist and parasitics, as read")
    parser.add_argument("--report", required=True, type=pathlib.Path)
    args = parser.parse_args()

    lines = [
        "Flat timing across the hierarchy",
        f"top: {args.top}",
        f"partition, each of {', '.join(PARTS)}: {args.part}",
        "5% OCV from the modes' constraints, 10% on every SRAM's typical view",
        "",
    ]
    failures = []
    sessions = {}
    for mode in MODES:
        for corner in CORNERS:
            path = args.dir / f"{mode}_{corner}.figures"
            try:
                figures = read_figures(path)
                float(figures["setup_worst_ps"])
                float(figures["hold_worst_ps"])
            except (OSError, KeyError, ValueError) as error:
                failures.append(f"{mode} {corner}: no figures ({error})")
                continue
            sessions[mode, corner] = figures

    lines.append(f"{'mode':6} {'corner':6} {'cells':>8} {'setup WNS':>10} {'setup TNS':>11} {'hold WNS':>9} {'hold TNS':>9} {'unannotated':>11}")
    for (mode, corner), figures in sessions.items():
        lines.append(
            f"{mode:6} {corner:6} {figures['cells']:>8} {figures['setup_worst_ps']:>10} {figures['setup_tns_ps']:>11} "
            f"{figures['hold_worst_ps']:>9} {figures['hold_tns_ps']:>9} {figures['unannotated_drivers']:>11}"
        )
        for check in ("setup", "hold"):
            if float(figures[f"{check}_worst_ps"]) < 0:
                failures.append(f"{mode} {corner}: {check} slack {figures[f'{check}_worst_ps']} ps")
    lines.append("slack in ps; unannotated drivers are mostly open adder carry outputs, tie cells and unused SRAM outputs")
    lines.append("")

    lines.append("Worst slack of the paths that enter (in) or leave (out) each instance, ps")
    lines.append(f"{'mode':6} {'corner':6} {'instance':8} {'in setup':>9} {'in hold':>8} {'out setup':>10} {'out hold':>9}")
    worst = {}
    for (mode, corner), figures in sessions.items():
        row = []
        for part in PARTS:
            values = []
            for side in ("in", "out"):
                for check in ("setup", "hold"):
                    text = figures.get(f"cross_{part}_{side}_{check}", "none")
                    values.append("none" if slack(text) is None else f"{slack(text):.1f}")
                    if slack(text) is not None and (check not in worst or slack(text) < slack(worst[check][2])):
                        worst[check] = (mode, corner, text)
            lines.append(f"{mode:6} {corner:6} {part:8} {values[0]:>9} {values[1]:>8} {values[2]:>10} {values[3]:>9}")
    for check, (mode, corner, text) in sorted(worst.items(), reverse=True):
        value, start, end = text.split(" ", 2)
        lines.append(f"worst crossing {check}: {value} ps in {mode} at {corner}, {start} to {end}")
    lines.append("")

    lines.append("Clock arrival at the registers, midway between early and late, ps")
    lines.append(f"{'mode':6} {'corner':6} {'clock':6} {'level':8} {'registers':>9} {'min':>7} {'mean':>7} {'max':>7} {'skew':>6}")
    for (mode, corner), figures in sessions.items():
        clocks = [name.split("_", 2)[1:] for name in figures if name.startswith("clock_")]
        for clock, level in sorted(clocks, key=lambda item: (item[0], LEVELS.index(item[1]))):
            count, low, mean, high, skew = figures[f"clock_{clock}_{level}"].split()
            lines.append(f"{mode:6} {corner:6} {clock:6} {level:8} {count:>9} {low:>7} {mean:>7} {high:>7} {skew:>6}")
    lines.append("level all holds the registers of the top and of the four instances together")
    lines.append("")

    lines.append("Port budgets count from the top's register nearest its own mean clock arrival, ps")
    lines.append(f"{'mode':6} {'corner':6} {'clock':6} {'top mean':>8}  register")
    for (mode, corner), figures in sessions.items():
        for clock in ("clk", "hclk"):
            name = f"port_reference_{clock}"
            if name not in figures:
                failures.append(f"{mode} {corner}: no port reference for {clock}")
                continue
            register, mean = figures[name].split()
            lines.append(f"{mode:6} {corner:6} {clock:6} {mean:>8}  {register}")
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
