#!/usr/bin/env python3
import argparse
import concurrent.futures
import json
import pathlib
import re
import subprocess
import sys
import time


def seed_range(text):
    first, _, last = text.partition("-")
    return list(range(int(first), int(last or first) + 1))


def with_seed(entry, seed):
    if re.search(r"\+seed=\d+", entry):
        return re.sub(r"\+seed=\d+", f"+seed={seed}", entry)
    return f"{entry} +seed={seed}"


def run_name(entry):
    test = re.search(r"\+test=(\w+)", entry)
    order = re.search(r"\+order=(\w+)", entry)
    name = test[1] if test else entry.split()[0].lstrip("+")
    return f"{name}-{order[1]}" if order else name


# The verdict as sign-off reads it: the last line of the bench is BENCH PASS,
# with no BENCH FAIL, $error or failed assertion, and a clean exit. The
# simulator's own report after $finish starts with "- " and is not the bench's.
def verdict(log, returncode):
    lines = [line for line in log.splitlines() if line and not line.startswith("- ")]
    if returncode != 0:
        return "FAIL", f"exit {returncode}"
    if any("BENCH FAIL" in line or line.startswith("%Error") for line in lines):
        errors = [line for line in lines if "ERROR" in line or line.startswith("%Error")]
        return "FAIL", errors[0] if errors else "BENCH FAIL"
    if not lines or lines[-1].strip() != "BENCH PASS":
        return "FAIL", "no BENCH PASS at the end"
    return "PASS", ""


def run_one(binary, entry, seed, phase, period, directory, timeout):
    name = run_name(entry)
    plusargs = with_seed(entry, seed).split() + ([] if phase is None else [f"+phase={phase}"]) + [f"+period_ns={period}"]
    log = directory / (f"{name}.{seed}.log" if phase is None else f"{name}.{seed}.phase{phase}.log")
    start = time.monotonic()
    try:
        done = subprocess.run([str(binary), *plusargs], stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                              text=True, timeout=timeout)
        output = done.stdout
        result, reason = verdict(output, done.returncode)
    except subprocess.TimeoutExpired as expired:
        output = expired.stdout.decode() if isinstance(expired.stdout, bytes) else (expired.stdout or "")
        result, reason = "FAIL", f"no end within {timeout} s"
    seconds = time.monotonic() - start
    log.write_text(output)
    # the workload prints a rate for each arrival order and then the worst of them, which
    # sign-off reads
    figure = re.search(r"^FIGURE beats_per_kcycle (\d+)", output, re.M)
    orders = re.findall(r"^FIGURE beats_per_kcycle_(\w+) (\d+)", output, re.M)
    rate = figure[1] if figure else ""
    if orders:
        worst = min(int(value) for _, value in orders)
        if not figure or int(figure[1]) != worst:
            result, reason = "FAIL", f"FIGURE beats_per_kcycle is {rate or 'missing'}, the worst order gives {worst}"
        rate = f"{worst} (" + ", ".join(f"{order} {value}" for order, value in orders) + ")"
    spans = [int(value) for value in re.findall(r"^\w+: at least (-?\d+) beats in every 1000 cycles in a row", output, re.M)]
    return name, seed, phase, result, reason, seconds, rate, min(spans) if spans else None


# a line for each run name over all seeds and phases, and the phases of its failed runs
def phase_summary(results, names):
    lines = []
    for name in names:
        runs = {key: value for key, value in results.items() if key[0] == name}
        passed = sum(1 for value in runs.values() if value[0] == "PASS")
        rates = [int(value[3].split()[0]) for value in runs.values() if value[3]]
        spans = [value[4] for value in runs.values() if value[4] is not None]
        lowest = min(rates) if rates else "none"
        fewest = min(spans) if spans else "none"
        lines.append(f"{name}: {passed} of {len(runs)} runs passed, lowest rate {lowest} beats per 1000 cycles, "
                     f"fewest beats in 1000 cycles in a row {fewest}")
        failed = sorted(key[1:] for key, value in runs.items() if value[0] != "PASS")
        if failed:
            lines.append(f"{name} failed at seed:phase " + " ".join(f"{seed}:{phase}" for seed, phase in failed))
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", required=True, type=pathlib.Path)
    parser.add_argument("--binary", required=True, type=pathlib.Path)
    parser.add_argument("--dir", required=True, type=pathlib.Path)
    parser.add_argument("--seeds", default="1-10")
    parser.add_argument("--phases", help="cycles of +phase, as a range, each run at every seed")
    parser.add_argument("--run", action="append", help="plusargs of a run, in place of the design's runs")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=600)
    args = parser.parse_args()

    design = json.loads(args.design.read_text())
    period = design["clocks"][0]["period_ns"]
    entries = args.run or design["bench"]["plusargs"]
    seeds = seed_range(args.seeds)
    phases = seed_range(args.phases) if args.phases else [None]
    if not args.binary.is_file():
        print(f"error: no bench binary {args.binary}")
        return 1
    args.dir.mkdir(parents=True, exist_ok=True)

    start = time.monotonic()
    results = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        jobs = [pool.submit(run_one, args.binary, entry, seed, phase, period, args.dir, args.timeout)
                for seed in seeds for phase in phases for entry in entries]
        for job in concurrent.futures.as_completed(jobs):
            name, seed, phase, result, reason, seconds, figure, span = job.result()
            results[(name, seed, phase)] = (result, reason, seconds, figure, span)
            where = f"seed {seed}" if phase is None else f"seed {seed} phase {phase}"
            print(f"{name} {where}: {result} in {seconds:.1f} s {reason}", flush=True)
    wall = time.monotonic() - start
    names = [run_name(entry) for entry in entries]
    busy = sum(value[2] for value in results.values())
    failed = [(key, value) for key, value in sorted(results.items()) if value[0] != "PASS"]

    if args.phases:
        lines = phase_summary(results, names)
        for (name, seed, phase), (_, reason, _, _, _) in failed:
            lines.append(f"failed: {name} seed {seed} phase {phase}: {reason}")
        lines.append(f"{len(results) - len(failed)} of {len(results)} runs passed, "
                     f"{wall:.0f} s on {args.jobs} jobs, {busy:.0f} s of runs")
        summary = "\n".join(lines) + "\n"
        (args.dir / "summary.txt").write_text(summary)
        print(summary, end="")
        return 1 if failed else 0

    # table of verdicts, a row per seed
    lines = ["seed " + " ".join(f"{name:>10}" for name in names)]
    for seed in seeds:
        lines.append(f"{seed:>4} " + " ".join(f"{results[(name, seed, None)][0]:>10}" for name in names))
    for (name, seed, _), (_, reason, _, _, _) in failed:
        lines.append(f"failed: {name} seed {seed}: {reason}")
    lines.append(f"{len(results) - len(failed)} of {len(results)} runs passed, "
                 f"{wall:.0f} s on {args.jobs} jobs, {busy:.0f} s of runs")
    rates = [f"{seed}:{results[(name, seed, None)][3]}" for seed in seeds for name in names
             if results[(name, seed, None)][3]]
    if rates:
        lines.append("beats per 1000 cycles by seed, the worst arrival order: " + " ".join(rates))
    summary = "\n".join(lines) + "\n"
    (args.dir / "summary.txt").write_text(summary)
    print(summary, end="")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
