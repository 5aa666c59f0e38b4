#!/usr/bin/env python3
"""Cell and flop count of a synthesised netlist"""

import argparse
import collections
import re
import sys

TOKEN = re.compile(r"\\\S+|[A-Za-z_$][A-Za-z0-9_$]*|\d+'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_?]+|\d+|\S")
FLOP = re.compile(r"^(DFF|SDF|ASYNC_DFF)")
LATCH = re.compile(r"^(DHL|DLL)")
GATE = re.compile(r"^ICG")
LANE_UNITS = ("forward_engine", "backward_engine", "diff_decoder")


class NetlistError(Exception):
    pass


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", " ", text)


def name_of(token):
    return token[1:] if token.startswith("\\") else token


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.widths = {}
        self.instances = []
        self.assigns = []


def parse_range(tokens, i):
    # [msb:lsb] starting at tokens[i] == "["
    msb = int(tokens[i + 1])
    if tokens[i + 2] == ":":
        lsb = int(tokens[i + 3])
        return (msb, lsb), i + 5
    return (msb, msb), i + 3


def bits_of(module, tokens):
    """Expand an expression into a list of bit names, most significant first."""
    bits = []
    i = 0
    while i < len(tokens):
        token = tokens[i]
        if token in "{},":
            i += 1
            continue
        if "'" in token:
            size, value = token.split("'", 1)
            bits.extend(["const"] * int(size))
            i += 1
            continue
        name = name_of(token)
        if i + 1 < len(tokens) and tokens[i + 1] == "[":
            (msb, lsb), i = parse_range(tokens, i + 1)
            step = -1 if msb >= lsb else 1
            bits.extend(f"{name}[{b}]" for b in range(msb, lsb + step, step))
            continue
        width = module.widths.get(name)
        if width is None:
            bits.append(name)
        else:
            msb, lsb = width
            step = -1 if msb >= lsb else 1
            bits.extend(f"{name}[{b}]" for b in range(msb, lsb + step, step))
        i += 1
    return bits


def parse(path):
    try:
        text = open(path).read()
    except OSError as error:
        raise NetlistError(f"cannot read {path}: {error}")
    tokens = TOKEN.findall(strip_comments(text))
    modules = {}
    module = None
    i = 0
    while i < len(tokens):
        token = tokens[i]
        if module is None:
            if token != "module":
                raise NetlistError(f"expected 'module', found {token!r}")
            module = Module(name_of(tokens[i + 1]))
            i += 2
            while tokens[i] != ";":
                i += 1
            i += 1
            continue
        if token == "endmodule":
            modules[module.name] = module
            module = None
            i += 1
            continue
        statement = []
        while tokens[i] != ";":
            statement.append(tokens[i])
            i += 1
        i += 1
        keyword = statement[0]
        if keyword in ("input", "output", "inout", "wire", "reg"):
            width = None
            j = 1
            if statement[j] == "[":
                width, j = parse_range(statement, j)
            for name in statement[j:]:
                if name == ",":
                    continue
                module.widths[name_of(name)] = width
                if keyword != "wire" and keyword != "reg":
                    module.ports.append(name_of(name))
            continue
        if keyword == "assign":
            split = statement.index("=")
            module.assigns.append((statement[1:split], statement[split + 1:]))
            continue
        if keyword.startswith("("):
            continue
        # instance: TYPE [#(...)] NAME ( .PIN(expr), ... )
        cell_type = name_of(keyword)
        j = 1
        if statement[j] == "#":
            depth = 0
            while True:
                j += 1
                if statement[j] == "(":
                    depth += 1
                elif statement[j] == ")":
                    depth -= 1
                    if depth == 0:
                        j += 1
                        break
        instance = name_of(statement[j])
        connections = {}
        j += 2
        while j < len(statement) - 1:
            if statement[j] == ".":
                pin = name_of(statement[j + 1])
                depth = 0
                k = j + 2
                expression = []
                while True:
                    if statement[k] == "(":
                        depth += 1
                        if depth == 1:
                            k += 1
                            continue
                    elif statement[k] == ")":
                        depth -= 1
                        if depth == 0:
                            break
                    expression.append(statement[k])
                    k += 1
                connections[pin] = expression
                j = k + 1
            else:
                j += 1
        module.instances.append((cell_type, instance, connections))
    if module is not None:
        raise NetlistError(f"module {module.name} has no endmodule")
    if not modules:
        raise NetlistError(f"no module in {path}")
    return modules


class Nets:
    def __init__(self):
        self.parent = {}

    def find(self, net):
        self.parent.setdefault(net, net)
        while self.parent[net] != net:
            self.parent[net] = self.parent[self.parent[net]]
            net = self.parent[net]
        return net

    def join(self, first, second):
        self.parent[self.find(first)] = self.find(second)


def flatten(modules, top):
    nets = Nets()
    leaves = []
    instances = []

    def walk(module, path, chain):
        prefix = path + "/" if path else ""
        for left, right in module.assigns:
            for a, b in zip(bits_of(module, left), bits_of(module, right)):
                if a != "const" and b != "const":
                    nets.join(prefix + a, prefix + b)
        for cell_type, name, connections in module.instances:
            full = prefix + name
            if cell_type in modules:
                child = modules[cell_type]
                instances.append((full, unit_name(cell_type)))
                for pin, expression in connections.items():
                    outer = bits_of(module, expression)
                    inner = bits_of(child, [pin])
                    for a, b in zip(outer, inner):
                        if a != "const":
                            nets.join(prefix + a, full + "/" + b)
                walk(child, full, chain + [(full, unit_name(cell_type))])
            else:
                pins = {}
                for pin, expression in connections.items():
                    bits = bits_of(module, expression)
                    if len(bits) == 1 and bits[0] != "const":
                        pins[pin] = prefix + bits[0]
                leaves.append((full, cell_type, chain, pins))

    if top not in modules:
        raise NetlistError(f"top module {top} not in netlist")
    walk(modules[top], "", [("", top)])
    return nets, leaves, instances


def unit_name(module):
    # slang gives each instance its own module, named TYPE$PATH
    return module.split("$")[0]


def lane_key(path):
    return [int(n) for n in re.findall(r"\d+", path)]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--top", default="map_detector")
    args = parser.parse_args()

    try:
        modules = parse(args.netlist)
        print(f"count_cells: {args.netlist}: {len(modules)} modules", file=sys.stderr)
        nets, leaves, instances = flatten(modules, args.top)
    except (NetlistError, IndexError, ValueError) as error:
        print(f"count_cells: {args.netlist}: {error}", file=sys.stderr)
        return 1
    if not leaves:
        print(f"count_cells: {args.netlist}: no cells", file=sys.stderr)
        return 1

    # module type of each instance path, the top included
    unit_of = dict(instances)
    unit_of[""] = args.top

    # total and per cell type
    print(f"cells {len(leaves)}")
    macros = [leaf for leaf in leaves if leaf[1].startswith("fakeram")]
    print(f"macros {len(macros)}")

    # per unit: cells of its own level, and with everything below it
    own = collections.Counter()
    inclusive = collections.Counter()
    for full, cell_type, chain, pins in leaves:
        own[chain[-1][1]] += 1
        for path, unit in chain:
            inclusive[path] += 1
    unit_count = collections.Counter(unit_of.values())
    print(f"\n{'unit':20s} {'instances':>9s} {'own cells':>10s} {'each, with children':>22s}")
    for unit in sorted(unit_count, key=lambda u: -own[u]):
        each = sorted(inclusive[p] for p, u in unit_of.items() if u == unit)
        spread = f"{each[0]}" if each[0] == each[-1] else f"{each[0]} to {each[-1]}"
        print(f"{unit:20s} {unit_count[unit]:9d} {own[unit]:10d} {spread:>22s}")

    # per lane, with the lane number taken from the instance path
    lanes = collections.defaultdict(dict)
    for unit in LANE_UNITS:
        for path, kind in unit_of.items():
            if kind != unit:
                continue
            numbers = lane_key(path)
            lane = 8 * numbers[-2] + numbers[-1] if len(numbers) >= 2 else numbers[-1]
            lanes[lane][unit] = inclusive[path]
    if not lanes:
        print("\nno lane engine found")
    else:
        print(f"\n{'lane':>4s} " + " ".join(f"{unit:>16s}" for unit in LANE_UNITS) + f" {'sum':>8s}")
        for lane in sorted(lanes):
            counts = [lanes[lane].get(unit, 0) for unit in LANE_UNITS]
            print(f"{lane:4d} " + " ".join(f"{count:16d}" for count in counts) + f" {sum(counts):8d}")

    # flops and their clock gates
    gated_clocks = set()
    for full, cell_type, chain, pins in leaves:
        if GATE.match(cell_type) and "GCLK" in pins:
            gated_clocks.add(nets.find(pins["GCLK"]))
    flops = [leaf for leaf in leaves if FLOP.match(leaf[1])]
    latches = [leaf for leaf in leaves if LATCH.match(leaf[1])]
    gated = [leaf for leaf in flops if nets.find(leaf[3].get("CLK", "")) in gated_clocks]
    ungated = [leaf for leaf in flops if nets.find(leaf[3].get("CLK", "")) not in gated_clocks]
    share = 100.0 * len(gated) / len(flops) if flops else 0.0
    print(f"\nflops {len(flops)}")
    print(f"latches {len(latches)}")
    print(f"clock gates {sum(1 for leaf in leaves if GATE.match(leaf[1]))}")
    print(f"flops behind a clock gate {len(gated)} ({share:.1f}%)")
    print(f"ungated flops {len(ungated)}")
    by_unit = collections.Counter(leaf[2][-1][1] for leaf in ungated)
    print(f"  {'unit':20s} {'ungated':>8s} {'instances':>9s}  example")
    for unit, count in sorted(by_unit.items(), key=lambda item: -item[1]):
        example = next(leaf[0] for leaf in ungated if leaf[2][-1][1] == unit)
        print(f"  {unit:20s} {count:8d} {unit_count[unit]:9d}  {example}")

    flop_types = collections.Counter(leaf[1] for leaf in flops)
    print("\nflop cells")
    for cell_type, count in sorted(flop_types.items()):
        print(f"  {cell_type:32s} {count:6d}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
