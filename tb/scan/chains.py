#!/usr/bin/env python3
import argparse
import re
import sys

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|[.(){}\[\],:#=]")
DECLARATION = {"input", "output", "inout", "wire", "reg", "supply0", "supply1", "tri"}
PASS_CELL = re.compile(r"^(BUF|HB|CKBUF)")
INVERT_CELL = re.compile(r"^(INV|CKINV)")
SCAN_FLOP = re.compile(r"^SDF")


class TraceError(Exception):
    pass


def bit_name(name, index=None):
    name = name[1:] if name.startswith("\\") else name
    return name if index is None else f"{name}[{index}]"


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.ranges = {}
        self.instances = []
        self.aliases = {}

    def expand(self, name):
        if name in self.ranges:
            msb, lsb = self.ranges[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
        return [name]

    def root(self, net):
        while net in self.aliases:
            net = self.aliases[net]
        return net


def parse_expression(tokens, position, module):
    """Bits of one connection, most significant first."""
    token = tokens[position]
    if token == "{":
        bits = []
        position += 1
        while tokens[position] != "}":
            more, position = parse_expression(tokens, position, module)
            bits.extend(more)
            if tokens[position] == ",":
                position += 1
        return bits, position + 1
    if "'" in token:
        width = int(token.split("'")[0])
        return [None] * width, position + 1
    if token in ")," or token == "}":
        return [], position
    name = token
    position += 1
    if position < len(tokens) and tokens[position] == "[":
        index = tokens[position + 1]
        if tokens[position + 2] == ":":
            msb, lsb = int(index), int(tokens[position + 3])
            step = -1 if msb >= lsb else 1
            bits = [bit_name(name, bit) for bit in range(msb, lsb + step, step)]
            return bits, position + 5
        return [bit_name(name, index)], position + 3
    return module.expand(bit_name(name)), position


def parse_statement(tokens, module):
    head = tokens[0]
    if head in DECLARATION:
        position = 1
        span = None
        if tokens[position] == "[":
            span = (int(tokens[position + 1]), int(tokens[position + 3]))
            position += 5
        for token in tokens[position:]:
            if token == ",":
                continue
            name = bit_name(token)
            if span:
                module.ranges[name] = span
        return
    if head == "assign":
        target, position = parse_expression(tokens, 1, module)
        source, _ = parse_expression(tokens, position + 1, module)
        for left, right in zip(target, source):
            if left is not None and right is not None:
                module.aliases[left] = right
        return

    # cell or module instance, with named connections
    cell = head
    position = 1
    if tokens[position] == "#":
        depth = 0
        while True:
            position += 1
            if tokens[position] == "(":
                depth += 1
            elif tokens[position] == ")":
                depth -= 1
                if depth == 0:
                    break
        position += 1
    name = bit_name(tokens[position])
    position += 2
    pins = {}
    while position < len(tokens) and tokens[position] == ".":
        pin = bit_name(tokens[position + 1])
        bits, position = parse_expression(tokens, position + 3, module)
        pins[pin] = bits
        position += 1
        if position < len(tokens) and tokens[position] == ",":
            position += 1
    module.instances.append((cell, name, pins))


def read_netlists(paths):
    modules = {}
    for path in paths:
        with open(path) as netlist:
            text = re.sub(r"//[^\n]*|/\*.*?\*/|\(\*.*?\*\)", " ", netlist.read(), flags=re.S)
        for body in re.finditer(r"\bmodule\s+(\S+)\s*(.*?)\bendmodule\b", text, flags=re.S):
            module = Module(bit_name(body.group(1)))
            statements = body.group(2).split(";")
            for port in TOKEN.findall(statements[0]):
                if port not in "(),":
                    module.ports.append(bit_name(port))
            for statement in statements[1:]:
                tokens = TOKEN.findall(statement)
                if tokens:
                    parse_statement(tokens, module)
            modules[module.name] = module
    return modules


def describe(end):
    kind, target, inverted = end
    if kind == "port":
        return target
    name, extra = target
    return f"{name}/scan_in[{extra[1]}]" if kind == "block" else f"{name}/SI"


# A chain may pass instances of modules that the other netlists define, such
# as a hardened partition, and takes that module's own chain of the same index.
class Tracer:
    def __init__(self, modules):
        self.modules = modules
        self.chains = {}

    def chains_of(self, name):
        if name not in self.chains:
            self.chains[name] = self.trace_module(self.modules[name])
        return self.chains[name]

    def trace_module(self, module):
        inputs = module.expand("scan_in")
        if inputs == ["scan_in"]:
            raise TraceError(f"{module.name} has no scan_in bus")

        # scan loads of every net, through buffers and inverters
        loads = {}
        drives = {}
        for cell, name, pins in module.instances:
            if SCAN_FLOP.match(cell) and "SI" in pins:
                loads.setdefault(module.root(pins["SI"][0]), []).append(("flop", name, None))
                drives[name] = pins.get("QN", [None])[0]
            elif (PASS_CELL.match(cell) or INVERT_CELL.match(cell)) and "A" in pins:
                kind = "invert" if INVERT_CELL.match(cell) else "pass"
                loads.setdefault(module.root(pins["A"][0]), []).append((kind, name, None))
                drives[name] = pins.get("Y", [None])[0]
            elif cell in self.modules and "scan_in" in pins:
                block_chains = self.chains_of(cell)
                width = len(pins["scan_in"])
                for offset, net in enumerate(pins["scan_in"]):
                    index = width - 1 - offset
                    if net is not None:
                        loads.setdefault(module.root(net), []).append(("block", name, (cell, index)))
                outputs = pins.get("scan_out", [])
                for offset, net in enumerate(outputs):
                    drives[(name, len(outputs) - 1 - offset)] = net
                if len(outputs) != width or width != len(block_chains):
                    raise TraceError(f"{name} ({cell}) has {width} scan inputs, {len(outputs)} outputs and {len(block_chains)} chains")
        outputs = {module.root(net): net for net in module.expand("scan_out")}

        def ends(net, inverted, seen):
            """Scan loads and output ports reached from a net."""
            found = []
            net = module.root(net)
            if net in outputs:
                found.append(("port", outputs[net], inverted))
            for kind, name, extra in loads.get(net, []):
                if kind in ("pass", "invert"):
                    if name in seen:
                        raise TraceError(f"loop of buffers at {name}")
                    found.extend(ends(drives[name], inverted ^ (kind == "invert"), seen | {name}))
                else:
                    found.append((kind, (name, extra), inverted))
            return found

        result = []
        for index, scan_in in enumerate(reversed(inputs)):
            scan_out = f"scan_out[{index}]"
            net = scan_in
            length = 0
            inverted = False
            path = []
            visited = set()
            while True:
                if net is None:
                    raise TraceError(f"{module.name} chain {index} stops after {length} flops")
                reached = ends(net, False, frozenset())
                if len(reached) != 1:
                    what = ", ".join(describe(entry) for entry in reached) or "nothing"
                    raise TraceError(f"{module.name} chain {index} reaches {what} after {length} flops, at net {net}")
                kind, target, path_inverted = reached[0]
                inverted ^= path_inverted
                if kind == "port":
                    if target != scan_out:
                        raise TraceError(f"{module.name} chain {index} ends at {target}")
                    break
                name, extra = target
                if (name, extra) in visited:
                    raise TraceError(f"{module.name} chain {index} passes {name} twice")
                visited.add((name, extra))
                if kind == "flop":
                    length += 1
                    inverted ^= True
                    net = drives[name]
                    if path and path[-1][0] is None:
                        path[-1][1] += 1
                    else:
                        path.append([None, 1])
                else:
                    block, bit = extra
                    block_length, block_inverted = self.chains_of(block)[bit]
                    length += block_length
                    inverted ^= block_inverted
                    net = drives[(name, bit)]
                    path.append([name, block_length])
            result.append((length, inverted))
            hops = " -> ".join(f"{name} ({count})" if name else f"{count} flops" for name, count in path)
            print(f"{module.name} chain {index}: {scan_in} -> {hops} -> {scan_out}, "
                  f"{length} flops, {'inverting' if inverted else 'not inverting'}")
        return result


def main():
    parser = argparse.ArgumentParser(description="Scan chain lengths and inversions of a netlist, as plusargs")
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("netlists", nargs="+")
    arguments = parser.parse_args()

    modules = read_netlists(arguments.netlists)
    if arguments.top not in modules:
        sys.exit(f"chains: no module {arguments.top} in {' '.join(arguments.netlists)}")
    try:
        chains = Tracer(modules).chains_of(arguments.top)
    except (TraceError, KeyError) as error:
        sys.exit(f"chains: FAIL {error}")

    with open(arguments.out, "w") as plusargs:
        for index, (length, inverted) in enumerate(chains):
            plusargs.write(f"+length{index}={length}\n+invert{index}={int(inverted)}\n")


if __name__ == "__main__":
    main()
