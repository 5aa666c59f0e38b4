#!/usr/bin/env python3
# Clock-gated and SLVT shares

import argparse
import json
import math
import os
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
BUILD = ROOT / "build" / "checks"
TOP = "map_detector"
MACROS = ["fakeram7_256x256"]
CELL_FAMILIES = ["AO", "OA", "SIMPLE", "INVBUF", "SEQ"]
VT_FLAVOURS = ["LVT", "SLVT", "RVT"]

GATED_BAR = 0.92
SLVT_BAR = 0.28

FLOP = re.compile(r"^(DFF|SDF|ASYNC_DFF)\w*_ASAP7_75t_\w+$")
LATCH = re.compile(r"^(DHL|DLL)\w*_ASAP7_75t_\w+$")
CLOCK_GATE = re.compile(r"^ICG\w*_ASAP7_75t_\w+$")
BUFFER = re.compile(r"^(BUF|HB)\w*_ASAP7_75t_\w+$")
INVERTER = re.compile(r"^(INV|CKINV)\w*_ASAP7_75t_\w+$")
STANDARD = re.compile(r"^\w+_ASAP7_75t_(L|SL|R)$")
SLVT = re.compile(r"^\w+_ASAP7_75t_SL$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)\w*_ASAP7_75t_\w+$")


class CheckFailure(Exception):
    pass


def say(text, prefix="shares"):
    print(f"{prefix}: {text}", flush=True)


def libraries():
    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        raise CheckFailure("FLOW_HOME is not set")
    lib_dir = Path(flow_home) / "platforms" / "asap7" / "lib" / "NLDM"
    found = []
    for family in CELL_FAMILIES:
        for flavour in VT_FLAVOURS:
            matches = sorted(lib_dir.glob(f"asap7sc7p5t_{family}_{flavour}_TT_nldm_*.lib*"))
            if len(matches) != 1:
                raise CheckFailure(f"expected one {family} {flavour} TT Liberty file in {lib_dir}, found {len(matches)}")
            found.append(matches[0])
    for macro in MACROS:
        path = lib_dir / f"{macro}.lib"
        if not path.is_file():
            raise CheckFailure(f"missing Liberty file {path}")
        found.append(path)
    return found


class Netlist:
    """A flattened netlist: cells, ports, drivers and loads by net bit."""

    def __init__(self, design, census):
        if TOP not in design["modules"]:
            raise CheckFailure(f"no module {TOP} after flattening")
        module = design["modules"][TOP]
        self.census = census
        self.cells = module["cells"]
        self.ports = module["ports"]
        self.driver = {}
        self.loads = {}
        for name, port in self.ports.items():
            for bit in port["bits"]:
                if port["direction"] == "input":
                    self.driver[bit] = ("port", name)
                else:
                    self.loads.setdefault(bit, []).append(("port", name, None))
        for name, cell in self.cells.items():
            directions = cell.get("port_directions")
            if directions is None:
                raise CheckFailure(f"cell {name} of type {cell['type']} has no pin directions, so its Liberty is missing")
            for pin, bits in cell["connections"].items():
                for bit in bits:
                    if not isinstance(bit, int):
                        continue
                    if directions.get(pin) == "output":
                        self.driver[bit] = ("cell", name)
                    else:
                        self.loads.setdefault(bit, []).append(("cell", name, pin))

    def pin_bit(self, name, pin):
        bits = self.cells[name]["connections"].get(pin)
        if not bits or len(bits) != 1:
            return None
        return bits[0] if isinstance(bits[0], int) else None

    def port_bits(self, name):
        if name not in self.ports:
            raise CheckFailure(f"no port {name}")
        return self.ports[name]["bits"]

    def clock_source(self, bit):
        """Follow a clock net back through buffers and inverters to a clock gate, a port or other logic."""
        seen = set()
        while True:
            if not isinstance(bit, int):
                return ("constant", str(bit))
            if bit in seen:
                return ("loop", None)
            seen.add(bit)
            driver = self.driver.get(bit)
            if driver is None:
                return ("undriven", None)
            if driver[0] == "port":
                return ("port", driver[1])
            cell = self.cells[driver[1]]
            if CLOCK_GATE.match(cell["type"]):
                return ("gate", driver[1])
            if BUFFER.match(cell["type"]) or INVERTER.match(cell["type"]):
                bit = self.pin_bit(driver[1], "A")
                continue
            return ("logic", cell["type"])

    def clock_port(self, bit):
        """Follow a clock net back through clock gates as well, to the port that drives it."""
        while True:
            kind, where = self.clock_source(bit)
            if kind != "gate":
                return kind, where
            bit = self.pin_bit(where, "CLK")


def read_netlist(netlist, work_dir, flat_verilog=None, prefix="shares"):
    """Read a netlist with Yosys, flatten it and return its connectivity."""
    netlist = Path(netlist)
    if not netlist.is_file():
        raise CheckFailure(f"missing netlist {netlist}")
    yosys = shutil.which("yosys")
    if yosys is None:
        raise CheckFailure("yosys is not on PATH")
    work_dir.mkdir(parents=True, exist_ok=True)
    census_path = work_dir / "census.json"
    json_path = work_dir / "flat.json"
    for path in (census_path, json_path):
        if path.exists():
            path.unlink()
    liberty = libraries()

    # Declare the physical cells, which have no Liberty view
    physical = set()
    with open(netlist, errors="replace") as handle:
        for line in handle:
            found = re.match(r"\s*((TAPCELL|FILLER|DECAP)\w*_ASAP7_75t_\w+)\s", line)
            if found:
                physical.add(found.group(1))
    stub_path = work_dir / "physical_cells.v"
    stub_path.write_text("".join(f"(* blackbox *) module {name} (); endmodule\n" for name in sorted(physical)))

    # Keep every cell through the cleaning, which only merges nets joined by assignments
    script = [f"read_liberty -lib {path}" for path in liberty]
    script += [
        f"read_verilog -lib {stub_path}",
        f"read_verilog {netlist}",
        f"hierarchy -check -top {TOP}",
        "setattr -mod -unset keep_hierarchy *",
        "flatten -noscopeinfo",
        f"tee -q -o {census_path} stat -json",
    ]
    if flat_verilog is not None:
        script.append(f"write_verilog -noattr {flat_verilog}")
    script += ["setattr -set keep 1 c:*", "opt_clean", f"write_json {json_path}"]
    script_path = work_dir / "read_netlist.ys"
    script_path.write_text("\n".join(script) + "\n")
    log_path = work_dir / "yosys.log"
    say(f"reading {netlist} with yosys ({len(liberty)} Liberty files)", prefix)
    start = time.time()
    try:
        result = subprocess.run([yosys, "-q", "-l", str(log_path), "-s", str(script_path)],
                                capture_output=True, text=True, timeout=1800)
    except subprocess.TimeoutExpired:
        raise CheckFailure(f"yosys timed out, see {log_path}")
    if result.returncode != 0 or not json_path.is_file() or not census_path.is_file():
        output = (result.stdout + result.stderr).strip().splitlines() or ["no output"]
        raise CheckFailure(f"yosys could not read {netlist}: {output[-1]}")
    try:
        census = json.loads(census_path.read_text())["design"]["num_cells_by_type"]
        design = json.loads(json_path.read_text())
    except (ValueError, KeyError) as error:
        raise CheckFailure(f"cannot parse the yosys output: {error}")
    graph = Netlist(design, census)
    if len(graph.cells) != sum(census.values()):
        raise CheckFailure(f"{sum(census.values())} cells in the census but {len(graph.cells)} after cleaning")
    say(f"flattened in {time.time() - start:.0f} s: {len(graph.cells)} cells", prefix)
    return graph


def measure(graph):
    """Count gated flops and SLVT cells; return the figures and a printable report."""
    lines = []

    # Trace every flop clock
    flops = [name for name, cell in graph.cells.items() if FLOP.match(cell["type"])]
    if not flops:
        raise CheckFailure("the netlist has no flops")
    gated = 0
    gate_fanout = {}
    ungated = {}
    for name in flops:
        bit = graph.pin_bit(name, "CLK")
        kind, where = graph.clock_source(bit) if bit is not None else ("unconnected", None)
        if kind == "gate":
            gated += 1
            gate_fanout[where] = gate_fanout.get(where, 0) + 1
        else:
            label = f"{kind} {where}" if where else kind
            ungated[label] = ungated.get(label, 0) + 1
    gated_share = gated / len(flops)
    gated_met = gated_share >= GATED_BAR
    lines.append(f"clock gating: {gated} of {len(flops)} flops behind a clock gate ({100 * gated_share:.2f}%), "
                 f"bar at least {100 * GATED_BAR:.0f}%: {'met' if gated_met else 'MISSED'}")
    lines.append(f"  {len(gate_fanout)} clock gates drive flops")
    for label, count in sorted(ungated.items(), key=lambda item: -item[1]):
        lines.append(f"  not gated: {count} flops clocked from {label}")
    latches = sum(count for kind, count in graph.census.items() if LATCH.match(kind))
    if latches:
        lines.append(f"  {latches} latches are not counted as flops")

    # Count the SLVT cells among the standard cells
    standard = 0
    slvt = 0
    excluded = {}
    for kind, count in sorted(graph.census.items()):
        if PHYSICAL.match(kind) or not STANDARD.match(kind):
            excluded[kind] = count
            continue
        standard += count
        if SLVT.match(kind):
            slvt += count
    if standard == 0:
        raise CheckFailure("the netlist has no standard cells")
    slvt_share = slvt / standard
    slvt_met = slvt_share <= SLVT_BAR
    lines.append(f"SLVT: {slvt} of {standard} standard cells ({100 * slvt_share:.2f}%), "
                 f"bar at most {100 * SLVT_BAR:.0f}%: {'met' if slvt_met else 'MISSED'}")
    if excluded:
        lines.append("  excluded: " + ", ".join(
            f"{count} {kind} ({'physical' if PHYSICAL.match(kind) else 'macro'})" for kind, count in excluded.items()))
    else:
        lines.append("  excluded: none (no taps, fill, decap or macros in this netlist)")

    figures = {
        "flops": len(flops), "gated": gated, "gated_share": gated_share, "gated_met": gated_met,
        "standard": standard, "slvt": slvt, "slvt_share": slvt_share, "slvt_met": slvt_met,
        "gate_fanout": gate_fanout,
    }
    return figures, lines


# Broken netlists for the self-test

INSTANCE = re.compile(r"^(?P<indent>[ \t]*)(?P<type>\w+)[ \t]+(?P<name>\\\S+|\w+)\s*\((?P<body>.*?)\);", re.M | re.S)


def instance_name(match):
    name = match.group("name")
    return name[1:] if name.startswith("\\") else name


def pin_net(body, pin):
    found = re.search(r"\." + pin + r"\(\s*(\\\S+\s|[^()\s]+|\{[^}]*\})\s*\)", body)
    return found.group(1) if found else None


def bypass_gates(flat_text, gates):
    """Replace the named clock gates by buffers from their clock input."""
    wanted = set(gates)
    replaced = 0

    def swap(match):
        nonlocal replaced
        if not CLOCK_GATE.match(match.group("type")) or instance_name(match) not in wanted:
            return match.group(0)
        clock = pin_net(match.group("body"), "CLK")
        gated = pin_net(match.group("body"), "GCLK")
        if clock is None or gated is None:
            raise CheckFailure(f"cannot read the pins of clock gate {instance_name(match)}")
        replaced += 1
        return f"{match.group('indent')}BUFx2_ASAP7_75t_L {match.group('name')} (.A({clock}), .Y({gated}));"

    text = INSTANCE.sub(swap, flat_text)
    if replaced != len(wanted):
        raise CheckFailure(f"bypassed {replaced} of {len(wanted)} clock gates in the flat netlist")
    return text


def swap_to_slvt(flat_text, count):
    """Move the first count LVT logic cells to their SLVT twins."""
    swapped = 0

    def swap(match):
        nonlocal swapped
        kind = match.group("type")
        if swapped >= count or not kind.endswith("_ASAP7_75t_L") or PHYSICAL.match(kind):
            return match.group(0)
        swapped += 1
        return match.group(0).replace(kind, kind[:-1] + "SL", 1)

    text = INSTANCE.sub(swap, flat_text)
    if swapped != count:
        raise CheckFailure(f"found only {swapped} of {count} LVT cells to move to SLVT")
    return text


def run_broken(netlist, label, expected):
    """Run this script on a broken netlist; it must fail on the expected figure."""
    command = [sys.executable, str(Path(__file__).resolve()), "--netlist", str(netlist),
               "--work", str(BUILD / "shares" / label)]
    say(f"checking the broken netlist {netlist}")
    result = subprocess.run(command, capture_output=True, text=True, timeout=3600)
    for line in result.stdout.splitlines():
        print("  | " + line, flush=True)
    last = result.stdout.strip().splitlines()[-1] if result.stdout.strip() else ""
    if result.returncode == 0 or not last.startswith("SHARES FAIL"):
        return f"the {label} netlist did not fail (exit {result.returncode}: {last})"
    if expected not in last:
        return f"the {label} netlist failed for another reason: {last}"
    return None


def selftest(netlist):
    work = BUILD / "shares" / "selftest"
    flat = work / "flat.v"
    graph = read_netlist(netlist, work, flat_verilog=flat)
    figures, lines = measure(graph)
    for line in lines:
        say(line)
    if not figures["gated_met"] or not figures["slvt_met"]:
        raise CheckFailure("the base netlist already misses a bar, so it cannot make a broken copy that must fail")
    flat_text = flat.read_text()

    # Bypass the smallest clock gates until the gated share falls just below its bar
    excess = figures["gated"] - math.ceil(GATED_BAR * figures["flops"]) + 1
    chosen = []
    removed = 0
    for gate, fanout in sorted(figures["gate_fanout"].items(), key=lambda item: (item[1], item[0])):
        if removed >= excess:
            break
        chosen.append(gate)
        removed += fanout
    ungated_path = work / "broken_gating.v"
    ungated_path.write_text(bypass_gates(flat_text, chosen))
    say(f"broken netlist: {len(chosen)} clock gates replaced by buffers, {removed} flops lose their gate, "
        f"which leaves {100 * (figures['gated'] - removed) / figures['flops']:.2f}%")

    # Move LVT cells to SLVT until the share is just above its bar
    needed = math.floor(SLVT_BAR * figures["standard"]) + 1 - figures["slvt"]
    slvt_path = work / "broken_slvt.v"
    slvt_path.write_text(swap_to_slvt(flat_text, needed))
    say(f"broken netlist: {needed} more cells moved to SLVT, "
        f"which gives {100 * (figures['slvt'] + needed) / figures['standard']:.2f}%")

    problems = [problem for problem in (run_broken(ungated_path, "broken_gating", "gated"),
                                        run_broken(slvt_path, "broken_slvt", "SLVT")) if problem]
    return problems


def main():
    parser = argparse.ArgumentParser(description="Share of gated flops and of SLVT cells in a netlist")
    parser.add_argument("--netlist", required=True, help="synthesised, placed or final netlist")
    parser.add_argument("--work", help="folder for the flattened netlist")
    parser.add_argument("--selftest", action="store_true",
                        help="check netlists made just below each bar from this one, which must fail")
    arguments = parser.parse_args()
    start = time.time()

    if arguments.selftest:
        try:
            problems = selftest(arguments.netlist)
        except CheckFailure as failure:
            print(f"SHARES SELFTEST FAIL ({failure})")
            return 1
        if problems:
            print(f"SHARES SELFTEST FAIL ({'; '.join(problems)})")
            return 1
        say("both broken netlists failed as they must")
        print(f"SHARES SELFTEST PASS ({time.time() - start:.0f} s)")
        return 0

    work = Path(arguments.work) if arguments.work else BUILD / "shares" / Path(arguments.netlist).stem
    try:
        graph = read_netlist(arguments.netlist, work)
        figures, lines = measure(graph)
    except CheckFailure as failure:
        print(f"SHARES FAIL ({failure})")
        return 1
    for line in lines:
        say(line)
    summary = (f"gated {100 * figures['gated_share']:.2f}% of {figures['flops']} flops, "
               f"SLVT {100 * figures['slvt_share']:.2f}% of {figures['standard']} cells")
    misses = []
    if not figures["gated_met"]:
        misses.append(f"gated share {figures['gated']} of {figures['flops']} ({100 * figures['gated_share']:.4f}%) "
                      f"below {100 * GATED_BAR:.0f}%")
    if not figures["slvt_met"]:
        misses.append(f"SLVT share {figures['slvt']} of {figures['standard']} ({100 * figures['slvt_share']:.4f}%) "
                      f"above {100 * SLVT_BAR:.0f}%")
    seconds = time.time() - start
    if misses:
        print(f"SHARES FAIL ({'; '.join(misses)}; {seconds:.0f} s)")
        return 1
    print(f"SHARES PASS ({summary}; {seconds:.0f} s)")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:
        print(f"SHARES FAIL (crashed: {type(error).__name__}: {error})", flush=True)
        sys.exit(1)
