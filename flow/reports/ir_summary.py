#!/usr/bin/env python3
import argparse
import collections
import json
import pathlib
import re
import sys

SCALE = 1.25
LIMIT_PCT = 3.0
NETS = ("VDD", "VSS")
PART_MASTER = "tlee_part"

# Currents are printed to four digits, so a node's currents agree to a few
# parts in a thousand. Strap potentials must close within 50 uV, and the
# current over an instance's pins must match its power within 2%.
CURRENT_TOLERANCE = 3e-3
CLOSURE_LIMIT_V = 50e-6
BALANCE_LIMIT = 0.02


class InputError(Exception):
    pass


def require(path):
    path = pathlib.Path(path)
    if not path.is_file() or path.stat().st_size == 0:
        raise InputError(f"{path} is missing or empty")
    return path


def read_pins(path):
    instances = {}
    pins = collections.defaultdict(list)
    ohms = {}
    for line in require(path).read_text().splitlines():
        fields = line.split()
        if fields[0] == "instance":
            instances[fields[1]] = fields[2]
        elif fields[0] == "pin":
            name, term, net, layer = fields[1:5]
            pins[name, net].append((layer, *map(float, fields[5:9])))
        elif fields[0] == "layer":
            ohms[fields[1]] = float(fields[2])
    if not instances:
        raise InputError(f"{path} holds no {PART_MASTER} instance")
    for name in instances:
        for net in NETS:
            if not pins[name, net]:
                raise InputError(f"{path} gives {name} no {net} pin")
    return instances, pins, ohms


def read_voltages(path):
    voltages = {}
    with require(path).open() as file:
        header = file.readline()
        if not header.startswith("Instance,Terminal"):
            raise InputError(f"{path} is not a voltage file")
        for line in file:
            fields = line.rstrip("\n").split(",")
            voltages[fields[0].replace("\\", ""), fields[1]] = float(fields[5])
    if not voltages:
        raise InputError(f"{path} holds no pins")
    return voltages


def drop(net, volts, supply):
    return supply - volts if net == "VDD" else volts


def worst_drop(voltages, net, supply, skip=()):
    drops = [drop(net, volts, supply) for (name, _), volts in voltages.items() if name not in skip]
    if not drops:
        raise InputError(f"no {net} pin to read")
    return max(drops)


def read_run(folder):
    report = json.loads(require(folder / "report.json").read_text())
    figures = report.get("figures", {})
    if "power_mw" not in figures:
        raise InputError(f"{folder}/report.json has no power figure")
    if not figures.get("ir_drop_pct"):
        raise InputError(f"{folder}/report.json has no IR figure")
    return report


def run_supply(report):
    figures = report["figures"]
    return figures["ir_drop_mv"] / figures["ir_drop_pct"] / 10.0


def power_notes(report):
    power = report.get("checks", {}).get("power", {})
    texts = [item["text"] for item in power.get("items", []) if item.get("name") == "total"]
    return texts + list(power.get("notes", []))


def strap_shapes(boxes):
    shapes = []
    for layer, x0, y0, x1, y1 in sorted(boxes):
        for shape in shapes:
            if shape[0] == layer and x0 <= shape[3] and x1 >= shape[1] and y0 <= shape[4] and y1 >= shape[2]:
                shape[1:5] = [min(shape[1], x0), min(shape[2], y0), max(shape[3], x1), max(shape[4], y1)]
                shape[5].append((x0, y0, x1, y1))
                break
        else:
            shapes.append([layer, x0, y0, x1, y1, [(x0, y0, x1, y1)]])
    return shapes


def read_pin_edges(path, pins):
    # segments of the net that touch a partition's pin shape
    layers = {box[0] for boxes in pins.values() for box in boxes}
    shapes = {key: strap_shapes(boxes) for key, boxes in pins.items()}
    span = {}
    for key, key_shapes in shapes.items():
        span[key] = (min(s[1] for s in key_shapes), min(s[2] for s in key_shapes),
                     max(s[3] for s in key_shapes), max(s[4] for s in key_shapes))
    margin = 1e-3

    def locate(layer, x, y):
        if layer not in layers:
            return None
        for key, (x0, y0, x1, y1) in span.items():
            if not (x0 - margin <= x <= x1 + margin and y0 - margin <= y <= y1 + margin):
                continue
            for index, shape in enumerate(shapes[key]):
                if shape[0] == layer and shape[1] - margin <= x <= shape[3] + margin \
                        and shape[2] - margin <= y <= shape[4] + margin:
                    return key, index
        return None

    edges = collections.defaultdict(list)
    with require(path).open() as file:
        header = file.readline()
        if not header.startswith("Node0 Layer"):
            raise InputError(f"{path} is not a current file")
        for line in file:
            if not any(layer + "," in line for layer in layers):
                continue
            fields = line.rstrip("\n").split(",")
            node0 = (fields[0], float(fields[1]), float(fields[2]))
            node1 = (fields[3], float(fields[4]), float(fields[5]))
            current = float(fields[6])
            place0 = locate(*node0)
            place1 = locate(*node1)
            if place0 and place0 == place1:
                edges[place0].append(("strap", node0, node1, current))
            else:
                if place0:
                    edges[place0].append(("via", node0, node1, current))
                if place1:
                    edges[place1].append(("via", node1, node0, current))
    return shapes, edges


def walk(magnitudes, resistances, vias, closed):
    # signed currents from a terminal onwards, every fitting sign kept as a branch
    candidates = [([magnitudes[0]], [], 0.0), ([-magnitudes[0]], [], 0.0)]
    for index in range(1, len(magnitudes)):
        via = vias[index]
        target = magnitudes[index]
        grown = []
        for currents, signs, misfit in candidates:
            current = currents[-1]
            tolerance = CURRENT_TOLERANCE * max(target, via, abs(current)) + 1e-9
            options = [(abs(abs(current + sign * via) - target), sign) for sign in ((1, -1) if via else (0,))]
            fitting = [option for option in options if option[0] <= tolerance] or [min(options)]
            for error, sign in fitting:
                total = current + sign * via
                next_signs = (1, -1) if abs(total) <= tolerance else ((1,) if total > 0 else (-1,))
                for next_sign in next_signs:
                    grown.append((currents + [next_sign * target], signs + [sign],
                                  max(misfit, error - tolerance if error > tolerance else 0.0)))
        grown.sort(key=lambda candidate: candidate[2])
        candidates = grown[:256]

    def score(candidate):
        currents, signs, misfit = candidate
        if closed:
            gap = abs(sum(current * resistance for current, resistance in zip(currents, resistances)))
        else:
            gap = abs(abs(currents[-1]) - vias[-1]) * resistances[-1]
        return misfit, round(gap, 7), gap

    best = min(score(candidate) for candidate in candidates)
    return best[2], [candidate for candidate in candidates if score(candidate)[:2] == best[:2]]


def pin_voltages(shapes, edges, base, ohms, normal):
    # The voltage file gives the instance's supply as one node, which the
    # solver ties to a terminal at the centre of each pin shape. Terminals
    # take its voltage, and the nodes between follow from the segment currents.
    voltages = {}
    landings = set()
    via_in = 0.0
    against = 0
    closure = 0.0
    for index, shape in enumerate(shapes):
        layer, x0, y0, x1, y1, boxes = shape
        horizontal = x1 - x0 >= y1 - y0
        width = (y1 - y0) if horizontal else (x1 - x0)
        axis = 1 if horizontal else 2
        strap = {}
        vias = collections.defaultdict(float)
        for kind, node, other, current in edges.get(index, ()):
            if kind == "strap":
                strap[node, other] = current
                strap[other, node] = current
            else:
                vias[node] += current
                landings.add(node)
        nodes = sorted({node for pair in strap for node in pair} | set(vias), key=lambda node: node[axis])
        if len(nodes) < 2:
            raise InputError(f"fewer than two grid nodes on the {layer} pin shape at "
                             f"({x0:.3f}, {y0:.3f}) to ({x1:.3f}, {y1:.3f})")
        for first, second in zip(nodes, nodes[1:]):
            if (first, second) not in strap:
                raise InputError(f"no segment between {first} and {second} on a pin shape")
        terminals = sorted({min(range(len(nodes)),
                                key=lambda i: abs(nodes[i][axis] - ((bx0 + bx1) / 2 if horizontal else (by0 + by1) / 2)))
                            for bx0, by0, bx1, by1 in boxes})
        for terminal in terminals:
            voltages[nodes[terminal]] = base
            via_in += vias[nodes[terminal]]

        # pieces between terminals close on the base voltage, the ends do not
        pieces = [(a, b, True) for a, b in zip(terminals, terminals[1:])]
        if terminals[0] > 0:
            pieces.append((terminals[0], 0, False))
        if terminals[-1] < len(nodes) - 1:
            pieces.append((terminals[-1], len(nodes) - 1, False))
        for start, stop, closed in pieces:
            step = 1 if stop > start else -1
            sequence = nodes[start:stop + step:step] if step > 0 else nodes[stop:start + 1][::-1]
            magnitudes = [strap[a, b] for a, b in zip(sequence, sequence[1:])]
            resistances = [ohms[layer] * abs(b[axis] - a[axis]) / width for a, b in zip(sequence, sequence[1:])]
            piece_vias = [vias[node] for node in sequence[:-1]]
            if not closed:
                piece_vias.append(vias[sequence[-1]])
            gap, found = walk(magnitudes, resistances, piece_vias, closed)
            currents, signs, _ = max(found, key=lambda candidate: normal * sum(
                sign * via for sign, via in zip(candidate[1], piece_vias[1:])))
            closure = max(closure, gap)
            for sign, via in zip(signs, piece_vias[1:]):
                via_in += normal * sign * via
                if normal * sign < 0:
                    against += 1
            if not closed:
                via_in += vias[sequence[-1]]
            volts = base
            for node, current, resistance in zip(sequence[1:], currents, resistances):
                volts -= current * resistance
                if closed and node is sequence[-1]:
                    break
                voltages[node] = volts
    return {node: voltages[node] for node in landings}, len(voltages), via_in, against, closure


def in_place_signoff(top_run, part_run, placed, lines, failures):
    pins_file, instances, pins, ohms = placed
    top_report = read_run(top_run)
    part_report = read_run(part_run)
    supply = run_supply(top_report)
    part_supply = run_supply(part_report)
    if abs(part_supply - supply) > 1e-3:
        raise InputError(f"the runs take {supply:.3f} V and {part_supply:.3f} V")
    part_in_top = None
    for note in power_notes(top_report):
        found = re.search(rf"each {PART_MASTER} counts with the (\S+) mW", note)
        if found:
            part_in_top = float(found.group(1))
    if part_in_top is None:
        raise InputError(f"{top_run}/report.json does not say which power each partition drew")

    lines += [
        "Sign-off power (estimate: every SRAM at its Liberty power)",
        f"  top: {top_run}, {top_report['figures']['power_mw']:.1f} mW from its power check",
    ]
    lines += [f"    {note}" for note in power_notes(top_report)]
    lines += [f"  partition: {part_run}, {part_report['figures']['power_mw']:.2f} mW from its power check"]
    lines += [f"    {note}" for note in power_notes(part_report)]
    lines += [
        f"  the top's drop at each instance's pins is read from {top_run}/ir, where each instance draws "
        f"{part_in_top:.2f} mW, and the partition's own worst drop from {part_run}/ir",
        "  nodes read: the nodes of the top's grid where its vias land on an instance's own supply pin shapes, "
        "which are placed by the instance's location and orientation in the top's database; each node's "
        "voltage follows from the instance's node in NET.voltage.csv and the segment currents of NET.current.csv",
        "",
    ]

    own = {}
    for net in NETS:
        own[net] = worst_drop(read_voltages(part_run / "ir" / f"{net}.voltage.csv"), net, supply)

    results = collections.defaultdict(dict)
    for net in NETS:
        top_voltages = read_voltages(top_run / "ir" / f"{net}.voltage.csv")
        pin_pins = {key: boxes for key, boxes in pins.items() if key[1] == net}
        shapes, edges = read_pin_edges(top_run / "ir" / f"{net}.current.csv", pin_pins)
        for name in instances:
            key = (name, net)
            terminals = {term for (inst, term) in top_voltages if inst == name}
            if net not in terminals:
                raise InputError(f"{top_run}/ir/{net}.voltage.csv has no {net} node of {name}")
            base = top_voltages[name, net]
            layers = {box[0] for box in pins[key]}
            missing = [layer for layer in layers if layer not in ohms]
            if missing:
                raise InputError(f"{pins_file} gives no resistance of {', '.join(missing)}")
            shape_edges = collections.defaultdict(list)
            for (edge_key, index), items in edges.items():
                if edge_key == key:
                    shape_edges[index] = items
            if not shape_edges:
                raise InputError(f"{top_run}/ir/{net}.current.csv has no node over the {net} pins of {name}")
            layer_ohms = {layer: ohms[layer] for layer in layers}
            voltages, node_count, via_in, against, closure = pin_voltages(
                shapes[key], shape_edges, base, layer_ohms, 1 if net == "VDD" else -1)
            drops = [drop(net, volts, supply) for volts in voltages.values()]
            expected = part_in_top * 1e-3 / supply
            results[name][net] = {
                "worst": max(drops), "mean": sum(drops) / len(drops), "landings": len(drops), "nodes": node_count,
                "node": drop(net, base, supply), "layers": sorted(layers),
                "straps": len(shapes[key]), "current": via_in, "expected": expected,
                "against": against, "closure": closure,
            }
            if closure > CLOSURE_LIMIT_V:
                failures.append(f"{name} {net}: the strap potentials close only within {1e6 * closure:.0f} uV")
            if abs(via_in - expected) > BALANCE_LIMIT * expected:
                failures.append(f"{name} {net}: {1e3 * via_in:.2f} mA over the pins, against "
                                f"{1e3 * expected:.2f} mA that its power draws")

    for name in instances:
        for net in NETS:
            figure = results[name][net]
            lines.append(
                f"  {name} {net}: {figure['landings']} of the {figure['nodes']} nodes on its {figure['straps']} "
                f"{'/'.join(figure['layers'])} pin shapes take a via from the top's grid; "
                f"{1e3 * figure['current']:.2f} mA enters against {1e3 * figure['expected']:.2f} mA drawn "
                f"({figure['against']} vias carry current back), and the potentials along each shape close within "
                f"{1e6 * figure['closure']:.1f} uV; the instance's one node in the voltage file reads "
                f"{100 * figure['node'] / supply:.2f}%")
    lines.append("")
    lines.extend(instance_tables(results, own, supply, failures, "sign-off"))


def instance_tables(results, own, supply, failures, label):
    lines = []
    for name in sorted(results):
        lines.append(f"  {name}     {'worst':>7} {'mean':>7} {'own':>7} {'sum':>7} {'x 1.25':>7} {'limit':>6}")
        for net in NETS:
            figure = results[name][net]
            total = figure["worst"] + own[net]
            scaled = 100 * SCALE * total / supply
            mean = "-" if figure.get("mean") is None else f"{100 * figure['mean'] / supply:.2f}%"
            lines.append(
                f"  {net:11} {100 * figure['worst'] / supply:>6.2f}% {mean:>7} {100 * own[net] / supply:>6.2f}% "
                f"{100 * total / supply:>6.2f}% {scaled:>6.2f}% {LIMIT_PCT:>5.1f}%")
            if scaled > LIMIT_PCT:
                failures.append(f"{name} {net} ({label}): {scaled:.2f}% at {SCALE} x power")
        lines.append("")
    return lines


def in_place_estimate(folder, instances, top_db, part_db, lines, failures):
    part = read_figures(folder / "tlee_part.figures")
    top = read_figures(folder / "trelleborg_lee.figures")
    supply = float(top["supply_v"])
    lines += [
        "SRAMs at 2.5 mW (estimate: the specification's figure for every SRAM)",
        f"  the project's own grid analysis of {part_db}, fed on its M6 straps, and of {top_db}, fed at the bumps,",
        f"  with each instance's power from {part['power_table']} and {top['power_table']}",
        f"  power at 1.0 x: partition {1e3 * float(part['own_power_w']):.2f} mW each "
        f"({part['sram_count']} SRAMs, {1e3 * float(part['liberty_sram_w']):.2f} mW in Liberty), "
        f"top's own {1e3 * float(top['own_power_w']):.2f} mW ({top['sram_count']} SRAMs, "
        f"{1e3 * float(top['liberty_sram_w']):.2f} mW in Liberty), block {1e3 * float(top['power_w']):.2f} mW",
        "  nodes read: the one node of each instance in the voltage file, since this analysis writes no node "
        "voltages over the pins",
        "",
    ]
    own = {}
    results = collections.defaultdict(dict)
    top_own = {}
    for net in NETS:
        own[net] = worst_drop(read_voltages(folder / f"tlee_part.{net}.csv"), net, supply)
        top_voltages = read_voltages(folder / f"trelleborg_lee.{net}.csv")
        top_own[net] = worst_drop(top_voltages, net, supply, skip=instances)
        for name in instances:
            if (name, net) not in top_voltages:
                raise InputError(f"{folder}/trelleborg_lee.{net}.csv has no {net} node of {name}")
            results[name][net] = {"worst": drop(net, top_voltages[name, net], supply), "mean": None}

    lines.append(f"  top's own   {'worst':>7} {'':>7} {'':>7} {'':>7} {'x 1.25':>7} {'limit':>6}")
    for net in NETS:
        scaled = 100 * SCALE * top_own[net] / supply
        lines.append(f"  {net:11} {100 * top_own[net] / supply:>6.2f}% {'':>7} {'':>7} {'':>7} "
                     f"{scaled:>6.2f}% {LIMIT_PCT:>5.1f}%")
        if scaled > LIMIT_PCT:
            failures.append(f"top {net} (SRAMs at 2.5 mW): {scaled:.2f}% at {SCALE} x power")
    lines.append("")
    lines.extend(instance_tables(results, own, supply, failures, "SRAMs at 2.5 mW"))


def read_figures(path):
    figures = {}
    for line in require(path).read_text().splitlines():
        name, _, value = line.partition(" ")
        figures[name] = value
    return figures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top-signoff", required=True, type=pathlib.Path)
    parser.add_argument("--part-signoff", required=True, type=pathlib.Path)
    parser.add_argument("--pins", required=True, type=pathlib.Path)
    parser.add_argument("--estimate", required=True, type=pathlib.Path)
    parser.add_argument("--top-db", required=True)
    parser.add_argument("--part-db", required=True)
    parser.add_argument("--report", required=True, type=pathlib.Path)
    args = parser.parse_args()

    lines = [
        f"Static IR drop of each partition instance in place, at {SCALE} x the workload's power",
        f"limit {LIMIT_PCT}% of the supply on VDD and on VSS; static drop is linear in current, "
        f"so the drop at 1.0 x is multiplied by {SCALE}",
        "worst and mean: the top's drop at the instance's pins; own: the partition's worst drop alone; "
        "sum: worst plus own",
        "",
    ]
    failures = []
    unreadable = (OSError, IndexError, KeyError, ValueError, InputError)
    try:
        placed = (args.pins, *read_pins(args.pins))
    except unreadable as error:
        placed = None
        failures.append(f"cannot judge: {error}")

    # each part is judged even when the other cannot be
    if placed:
        try:
            in_place_signoff(args.top_signoff, args.part_signoff, placed, lines, failures)
        except unreadable as error:
            failures.append(f"cannot judge the sign-off drop: {error}")
            lines.append("")
        try:
            in_place_estimate(args.estimate, placed[1], args.top_db, args.part_db, lines, failures)
        except unreadable as error:
            failures.append(f"cannot judge the estimate: {error}")
            lines.append("")

    if failures:
        lines.append("FAIL")
        lines.extend(f"  {failure}" for failure in failures)
    else:
        lines.append("PASS")
    report = "\n".join(lines) + "\n"
    args.report.parent.mkdir(parents=True, exist_ok=True)
    args.report.write_text(report)
    print(report, end="")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
