#!/usr/bin/env python3
import argparse
import fnmatch
import pathlib
import sys

GROUPS = [
    ("in_ig_data", "from", ["ig_data*"]),
    ("in_ig_control", "from", ["ig_valid", "ig_peer*", "ig_slots*", "ig_last", "ig_close"]),
    ("in_eg_credit", "from", ["eg_credit"]),
    ("in_ahb", "from", ["ahb_*"]),
    ("out_ig_ready", "to", ["ig_ready"]),
    ("out_eg_data", "to", ["eg_data*"]),
    ("out_eg_control", "to", ["eg_valid", "eg_peer*", "eg_kind*"]),
    ("out_ahb", "to", ["ahb_hrdata*", "ahb_hreadyout", "ahb_hresp"]),
]
CHECKS = {"setup": "SS", "hold": "FF"}


def read_figures(path):
    figures = {}
    for line in path.read_text().splitlines():
        name, _, value = line.partition(" ")
        if name.startswith(("port_in_", "port_out_")):
            slack = value.split()[0]
            figures[name] = None if slack == "none" else float(slack)
    return figures



def read_signoff(path):
    # rows: slack SIDE ROLE IS_PORT SLACK_NS ENDPOINT STARTPOINT
    worst = {}
    with path.open() as file:
        for line in file:
            if not line.startswith("slack\t"):
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) < 7:
                raise ValueError(f"{path}: short slack row")
            side, _, is_port, slack, end, start = fields[1:7]
            check = "setup" if side == "max" else "hold"
            for name, direction, patterns in GROUPS:
                pin = start if direction == "from" else end
                if direction == "to" and is_port != "1":
                    continue
                if any(fnmatch.fnmatchcase(pin, pattern) for pattern in patterns):
                    key = f"port_{name}_{check}"
                    value = float(slack) * 1000.0
                    worst[key] = min(worst.get(key, value), value)
    return worst


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--flow", required=True, help="flow figures, with CORNER in place of the corner")
    parser.add_argument("--flat", required=True, help="flat figures, with CORNER in place of the corner")
    parser.add_argument("--signoff", required=True, help="sign-off's sta.tsv, with CORNER in place of the corner")
    parser.add_argument("--report", required=True, type=pathlib.Path)
    args = parser.parse_args()

    sources = {}
    failures = []
    for label, pattern in (("flow", args.flow), ("flat", args.flat), ("sign-off", args.signoff)):
        for corner in ("SS", "FF"):
            path = pathlib.Path(pattern.replace("CORNER", corner))
            try:
                sources[label, corner] = read_signoff(path) if label == "sign-off" else read_figures(path)
            except (OSError, ValueError) as error:
                failures.append(f"{label} {corner}: unreadable ({error})")
                sources[label, corner] = {}

    lines = ["Port paths in the functional mode: worst slack of each group, ps (setup at SS, hold at FF)",
             f"flow: {args.flow}", f"flat: {args.flat}", f"sign-off: {args.signoff}", "",
             f"{'group':16} {'check':6} {'flow':>8} {'flat':>8} {'sign-off':>9} {'spread':>7}"]
    for name, _, _ in GROUPS:
        for check, corner in CHECKS.items():
            key = f"port_{name}_{check}"
            values = []
            cells = []
            for label in ("flow", "flat", "sign-off"):
                value = sources[label, corner].get(key)
                if value is None:
                    cells.append("none")
                    failures.append(f"{label} {corner}: no {check} figure for {name}")
                else:
                    cells.append(f"{value:.1f}")
                    values.append(value)
                    if value < 0:
                        failures.append(f"{label} {corner}: {name} {check} {value:.1f} ps")
            spread = f"{max(values) - min(values):.1f}" if len(values) == 3 else "-"
            lines.append(f"{name:16} {check:6} {cells[0]:>8} {cells[1]:>8} {cells[2]:>9} {spread:>7}")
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
