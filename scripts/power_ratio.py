#!/usr/bin/env python3
# Idle and half-rate power ratios

import argparse
import concurrent.futures
import hashlib
import json
import os
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import fourstate_sim  # noqa: E402

ROOT = Path(__file__).resolve().parent.parent
DESIGN = ROOT / "design.json"
BUILD = ROOT / "build" / "checks" / "power"
POWER_TESTS = ROOT / "tests" / "power"
DUMP_MODULE = POWER_TESTS / "power_dump.sv"
CLOCK_GATE_MODEL = POWER_TESTS / "icg_cell.v"
ESTIMATE_SCRIPT = POWER_TESTS / "estimate.tcl"
REPORT_SCRIPT = POWER_TESTS / "report_power.tcl"
CONSTRAINTS = ROOT / "constraints" / "func.sdc"
FINAL_RESULTS = ROOT / "build" / "flow" / "results" / "asap7" / "map_detector" / "eco"
TOP = "map_detector"
MEMORY = fourstate_sim.MEMORY

CELL_FAMILIES = ["AO", "INVBUF", "OA", "SIMPLE", "SEQ"]
FLAVOURS = {"L": "LVT", "SL": "SLVT"}
CLOCK_GATE = re.compile(r"^ICG\w*_ASAP7_75t_\w+$")

RUNS = ["workload", "idle", "half_rate"]
GROUPS = ["Sequential", "Combinational", "Clock", "Macro", "Pad"]
BARS = {"idle": 0.15, "half_rate": 0.58}
ANNOTATION_BAR = 0.95

# Verilator 5.046 stops with an internal error (V3Localize) on the bench's
# main block once tracing is on. Leaving out its gate optimisation avoids it.
VERILATOR_FLAGS = [
    "--cc", "--exe", "--main", "--timing", "--trace", "--trace-underscore", "-fno-gate",
    "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTITOP", "-Wno-TIMESCALEMOD", "-Wno-ZERODLY",
    "-Wno-UNOPTFLAT", "--prefix", "Vpower", "-o", "power_sim", "-j", "4",
    "--output-groups", "4", "--output-split-cfuncs", "1000",
]
COMPILE_FLAGS = ["OPT_FAST=-O1", "OPT_GLOBAL=-O1", "OPT_SLOW=-O0", "OBJCACHE="]

CheckFailure = fourstate_sim.CheckFailure


def say(text):
    print(f"power: {text}", flush=True)


def watts(value):
    return f"{value * 1e3:8.3f}"


# Inputs

def set_design(name):
    """Take the bench, clock and RTL from another design file, as the four-state helpers do."""
    global DESIGN
    if name:
        fourstate_sim.set_design(name)
        DESIGN = fourstate_sim.DESIGN


def bench_settings():
    design = json.loads(DESIGN.read_text())
    bench = design["bench"]
    files = [ROOT / name for name in bench["files"]]
    for path in files:
        if not path.is_file():
            raise CheckFailure(f"missing bench file {path}")
    for run in RUNS:
        if f"+test={run}" not in bench["plusargs"]:
            raise CheckFailure(f"design.json has no bench run +test={run}")
    return bench["top"], files, bench["timescale"], [ROOT / name for name in bench["inc"]]


def clock_period():
    design = json.loads(DESIGN.read_text())
    periods = [clock["period_ns"] for clock in design["clocks"] if clock["port"] == "clk"]
    if len(periods) != 1:
        raise CheckFailure("design.json gives no period for clk")
    return periods[0]


def liberty_files():
    lib_dir = fourstate_sim.kit_dir() / "lib" / "NLDM"
    found = []
    for flavour in FLAVOURS.values():
        for family in CELL_FAMILIES:
            matches = sorted(lib_dir.glob(f"asap7sc7p5t_{family}_{flavour}_TT_nldm_*.lib*"))
            if len(matches) != 1:
                raise CheckFailure(f"expected one {family} {flavour} TT Liberty file in {lib_dir}, "
                                   f"found {len(matches)}")
            found.append(matches[0])
    memory = lib_dir / f"{MEMORY}.lib"
    if not memory.is_file():
        raise CheckFailure(f"missing Liberty file {memory}")
    return found + [memory]


def require_file(path, what):
    if not Path(path).is_file():
        raise CheckFailure(f"missing {what} {path}")
    return Path(path)


def memory_count(netlist):
    pattern = re.compile(rf"^\s*{MEMORY}\s+\S")
    with open(netlist, errors="replace") as handle:
        return sum(1 for line in handle if pattern.match(line))


def estimate_inputs(odb, liberty, work, timeout):
    """Write the database's netlist and SPEF with wires estimated from placement."""
    netlist = work / "netlist.v"
    spef = work / "estimated.spef"
    for path in (netlist, spef):
        if path.exists():
            path.unlink()
    environment = {"POWER_LIBERTY": " ".join(map(str, liberty)), "POWER_ODB": str(odb),
                   "POWER_SDC": str(CONSTRAINTS), "POWER_NETLIST": str(netlist), "POWER_SPEF": str(spef),
                   "POWER_RC": str(fourstate_sim.kit_dir() / "setRC.tcl")}
    say(f"writing the netlist of {odb} and estimating its parasitics from placement")
    code, lines, seconds = run_tool([fourstate_sim.require_tool("openroad"), "-no_init", "-no_splash",
                                     "-threads", "1", "-exit", ESTIMATE_SCRIPT],
                                    work / "estimate.log", timeout, environment)
    errors = [line for line in lines if line.startswith(("[ERROR", "Error"))]
    if code != 0 or errors or "power: parasitics estimated from placement" not in lines:
        raise CheckFailure(f"openroad failed on {odb} (exit {code}): "
                           f"{(errors or ['no result line'])[0]}, see {work / 'estimate.log'}")
    require_file(netlist, "netlist")
    require_file(spef, "SPEF")
    say(f"netlist and estimated SPEF written in {seconds:.0f} s")
    return netlist, spef


def file_digest(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for chunk in iter(lambda: handle.read(1 << 22), b""):
            digest.update(chunk)
    return digest.hexdigest()


def run_tool(command, log_path, timeout, environment):
    """Run a Tcl tool with its settings in the environment, through the four-state check's logger."""
    settings = [f"{key}={value}" for key, value in environment.items()]
    return fourstate_sim.run_logged(["env"] + settings + command, log_path, timeout)


# Cell models

def cell_models(netlist, liberty, model_dir, timeout):
    """Model the netlist's cells from Liberty with Yosys, plus the clock gates and the SRAM."""
    types = fourstate_sim.netlist_cell_types(netlist)
    unknown = sorted(name for name in types if name != MEMORY
                     and not any(name.endswith(f"_ASAP7_75t_{suffix}") for suffix in FLAVOURS))
    if unknown:
        raise CheckFailure("no TT Liberty read for cells " + ", ".join(unknown[:5]))

    # Read the standard-cell Liberty files as models. Yosys skips the clock
    # gates, whose Liberty has a state table, so they come from icg_cell.v.
    model_dir.mkdir(parents=True, exist_ok=True)
    library_models = model_dir / "liberty_cells.v"
    script = [f"read_liberty -ignore_miss_func {path}" for path in liberty if MEMORY not in path.name]
    script.append(f"write_verilog -noattr {library_models}")
    script_path = model_dir / "liberty_cells.ys"
    script_path.write_text("\n".join(script) + "\n")
    code, lines, seconds = fourstate_sim.run_logged(
        [fourstate_sim.require_tool("yosys"), "-q", "-s", script_path], model_dir / "yosys.log", timeout)
    if code != 0 or not library_models.is_file():
        raise CheckFailure(f"yosys could not model the Liberty cells (exit {code}), see {model_dir / 'yosys.log'}")
    modules = {match.group(1): match.group(0) for match in
               re.finditer(r"^module (\w+)\(.*?^endmodule\n", library_models.read_text(), flags=re.M | re.S)}

    # Keep only the cells in use, since every unused module would be one more top
    kept = []
    gates = []
    for name in sorted(types - {MEMORY}):
        if CLOCK_GATE.match(name):
            gates.append(name)
            continue
        text = modules.get(name)
        if text is None:
            raise CheckFailure(f"yosys made no model of {name}")
        for output in re.findall(r"^\s*output (?:\[\S+\] )?(\w+);", text, flags=re.M):
            if not re.search(rf"^\s*(assign {output} =|always\b.*\b{output} <?=)", text, flags=re.M):
                raise CheckFailure(f"the model of {name} leaves output {output} undriven")
        kept.append(text)
    cell_file = model_dir / "cells.v"
    cell_file.write_text("// Generated by scripts/power_ratio.py from the kit's TT Liberty\n" + "".join(kept))

    template = CLOCK_GATE_MODEL.read_text()
    gate_file = model_dir / "clock_gates.v"
    gate_file.write_text("".join(template.replace("ICGx1_ASAP7_75t_L", name) for name in gates))
    say(f"{len(kept)} cell models from Liberty in {seconds:.0f} s, {len(gates)} clock gate models")
    return [cell_file, gate_file, fourstate_sim.memory_model(model_dir)]


# Simulation

def build_simulator(netlist, models, timeout):
    """Build the bench with the netlist in Verilator, once for a given set of sources."""
    bench_top, bench_files, timescale, includes = bench_settings()
    sources = bench_files + [DUMP_MODULE, netlist] + models
    version = subprocess.run([fourstate_sim.require_tool("verilator"), "--version"], capture_output=True,
                             text=True).stdout.strip()
    digest = hashlib.sha256()
    for part in [version, bench_top, timescale] + VERILATOR_FLAGS + COMPILE_FLAGS:
        digest.update(part.encode() + b"\0")
    for path in sources:
        digest.update(Path(path).read_bytes())
    key = digest.hexdigest()[:16]
    sim_dir = BUILD / f"sim_{key}"
    binary = sim_dir / "power_sim"
    if binary.is_file():
        say(f"reusing the simulator in {sim_dir}, built from the same sources")
        return binary

    # Build in a scratch folder and move it into place, so a run that stops leaves nothing to reuse
    scratch = BUILD / f"sim_{key}.{os.getpid()}"
    shutil.rmtree(scratch, ignore_errors=True)
    scratch.mkdir(parents=True)
    say(f"verilating {netlist.name} with {len(models)} model files ({version})")
    command = [fourstate_sim.require_tool("verilator")] + VERILATOR_FLAGS + ["--timescale", timescale,
                                                                             "--Mdir", scratch]
    command += [f"-I{path}" for path in includes] + sources
    code, lines, seconds = fourstate_sim.run_logged(command, BUILD / f"sim_{key}.verilate.log", timeout)
    if code != 0 or any(line.startswith("%Error") for line in lines):
        first = next((line for line in lines if line.startswith("%Error")), f"exit {code}")
        raise CheckFailure(f"verilator failed: {first}")
    say(f"verilated in {seconds:.0f} s, compiling with 4 jobs")
    code, lines, seconds = fourstate_sim.run_logged(
        ["make", "-s", "-C", scratch, "-f", "Vpower.mk", "-j", "4"] + COMPILE_FLAGS,
        BUILD / f"sim_{key}.compile.log", timeout)
    if code != 0 or not (scratch / "power_sim").is_file():
        raise CheckFailure(f"the C++ compile failed (exit {code}), see {BUILD / f'sim_{key}.compile.log'}")
    say(f"compiled in {seconds:.0f} s")
    try:
        scratch.rename(sim_dir)
    except OSError:
        shutil.rmtree(scratch, ignore_errors=True)
        if not binary.is_file():
            raise CheckFailure(f"cannot move the simulator into {sim_dir}")
    return binary


def read_bench(lines, label):
    """Return the window that the bench prints, and refuse a run that did not pass."""
    if any(line.startswith("BENCH FAIL") or line.startswith("%Error") for line in lines):
        failure = next(line for line in lines if line.startswith(("BENCH FAIL", "%Error")))
        raise CheckFailure(f"{label}: {failure}")
    if "BENCH PASS" not in lines:
        raise CheckFailure(f"{label}: the bench printed no verdict")
    window = {}
    for line in lines:
        match = re.fullmatch(r"FIGURE (power_from_ns|power_to_ns) (\S+)", line.strip())
        if match:
            window[match.group(1)] = float(match.group(2))
    if sorted(window) != ["power_from_ns", "power_to_ns"]:
        raise CheckFailure(f"{label}: the bench printed no power window")
    if window["power_to_ns"] <= window["power_from_ns"]:
        raise CheckFailure(f"{label}: empty power window {window}")
    return window["power_from_ns"], window["power_to_ns"]


def simulate(binary, run, work, timeout):
    """Run the bench twice: once to learn the window, then dumping from its first time."""
    run_dir = work / run
    run_dir.mkdir(parents=True, exist_ok=True)
    code, lines, first_seconds = fourstate_sim.run_logged([binary, f"+test={run}"], run_dir / "window.log", timeout)
    if code != 0:
        raise CheckFailure(f"{run}: the simulation exited with {code}, see {run_dir / 'window.log'}")
    from_ns, to_ns = read_bench(lines, run)

    # The window is the bench's own (FIGURE power_from_ns and power_to_ns).
    # In workload and half_rate it runs from the first LLR beat of the first
    # measured segment to the end of the last segment's input, so samples
    # enter and LLRs leave throughout. In idle it is the 3000 idle cycles.
    # The bench prints the window to 0.1 ns, so its ends lie within 50 ps of
    # the clock edges that it names, which moves at most one edge of the
    # roughly 3000 cycles in or out.
    vcd = run_dir / "activity.vcd"
    if vcd.exists():
        vcd.unlink()
    code, lines, dump_seconds = fourstate_sim.run_logged(
        [binary, f"+test={run}", f"+power_vcd={vcd}", f"+power_from_ns={from_ns}"], run_dir / "dump.log", timeout)
    if code != 0:
        raise CheckFailure(f"{run}: the dumping simulation exited with {code}, see {run_dir / 'dump.log'}")
    if read_bench(lines, run) != (from_ns, to_ns):
        raise CheckFailure(f"{run}: the dumping run printed another window")
    require_file(vcd, "activity dump")
    stamps = cut_dump(vcd, from_ns, to_ns)
    reals = drop_reals(vcd)
    say(f"{run}: {reals} value changes of real variables taken out of the dump")
    return {"from_ns": from_ns, "to_ns": to_ns, "vcd": vcd, "time_stamps": stamps,
            "seconds": first_seconds + dump_seconds, "size": vcd.stat().st_size}


def cut_dump(vcd, from_ns, to_ns):
    """End the dump at the window's last time; return the number of time stamps in it."""
    with open(vcd, "r+b") as handle:
        header = b""
        while b"$enddefinitions" not in header:
            chunk = handle.read(1 << 20)
            if not chunk:
                raise CheckFailure(f"{vcd} has no end of definitions")
            header += chunk
        scale = re.search(rb"\$timescale\s+(\d+)\s*(fs|ps|ns)\s+\$end", header)
        if scale is None:
            raise CheckFailure(f"cannot read the timescale of {vcd}")
        unit_ns = int(scale.group(1)) * {b"fs": 1e-6, b"ps": 1e-3, b"ns": 1.0}[scale.group(2)]
        first_time = round(from_ns / unit_ns)
        last_time = round(to_ns / unit_ns)

        handle.seek(0)
        offset = 0
        carry = b""
        stamps = 0
        start = None
        while True:
            chunk = handle.read(64 << 20)
            if not chunk:
                break
            data = carry + chunk
            base = offset - len(carry)
            cut = data.rfind(b"\n")
            for match in re.finditer(rb"(?m)^#(\d+)$", data[:cut + 1]):
                stamp = int(match.group(1))
                if start is None:
                    start = stamp
                if stamp > last_time:
                    handle.seek(base + match.start())
                    handle.truncate()
                    handle.write(b"#%d\n" % last_time)
                    if abs(start - first_time) > 1:
                        raise CheckFailure(f"{vcd} starts at {start}, not at the window's {first_time}")
                    return stamps
                stamps += 1
            carry = data[cut + 1:]
            offset += len(chunk)
    raise CheckFailure(f"{vcd} ends before the window's last time {to_ns} ns")


def drop_reals(vcd):
    """Take the value changes of real variables out of a dump; return how many there were."""
    # OpenSTA's read_vcd stops with 'Error: stoll' on a negative real value
    # (r-1000000000000, a testbench time variable before its first event).
    # No real variable is a net of the netlist, so none carries activity.
    change = re.compile(rb"(?m)^r[-+0-9.eEinfa]+ \S+\n")
    dropped = 0
    temporary = vcd.with_suffix(".vcd.new")
    with open(vcd, "rb") as source, open(temporary, "wb") as target:
        carry = b""
        while True:
            chunk = source.read(64 << 20)
            data = carry + chunk
            cut = data.rfind(b"\n") + 1 if chunk else len(data)
            kept, count = change.subn(b"", data[:cut])
            dropped += count
            target.write(kept)
            carry = data[cut:]
            if not chunk:
                break
    temporary.replace(vcd)
    return dropped


# Power

def report_power(netlist, spef, liberty, vcd, run, work, timeout):
    environment = {"POWER_LIBERTY": " ".join(map(str, liberty)), "POWER_NETLIST": str(netlist), "POWER_TOP": TOP,
                   "POWER_SDC": str(CONSTRAINTS), "POWER_SPEF": str(spef), "POWER_VCD": str(vcd),
                   "POWER_SCOPE": "map_detector_tb/dut", "POWER_MACRO": MEMORY}
    log_path = work / run / "power.log"
    code, lines, seconds = run_tool([fourstate_sim.require_tool("sta"), "-no_init", "-no_splash", "-exit",
                                     REPORT_SCRIPT], log_path, timeout, environment)
    errors = [line for line in lines if line.startswith("Error")]
    if code != 0 or errors:
        raise CheckFailure(f"{run}: sta failed (exit {code}): {(errors or ['no message'])[0]}, see {log_path}")
    figures = parse_report(lines, f"{run} ({log_path})")
    figures["sta_seconds"] = seconds
    return figures


def block(lines, name, label):
    """Lines between 'power: begin NAME' and 'power: end NAME'; the marker lines' remainders too."""
    starts = [index for index, line in enumerate(lines) if line.startswith(f"power: begin {name}")]
    ends = [index for index, line in enumerate(lines) if line.startswith(f"power: end {name}")]
    if len(starts) != 1 or len(ends) != 1 or ends[0] < starts[0]:
        raise CheckFailure(f"{label}: no {name} section in the sta report")
    begin = lines[starts[0]][len(f"power: begin {name}"):].strip()
    end = lines[ends[0]][len(f"power: end {name}"):].strip()
    body = [line for line in lines[starts[0] + 1:ends[0]] if line.strip() and not line.startswith("Warning")]
    return begin, body, end


def parse_report(lines, label):
    number = r"(-?\d+\.\d+e[-+]\d+)"

    # Parasitics
    _, body, end = block(lines, "parasitics", label)
    drivers = re.fullmatch(r"(\d+) drivers", end)
    unannotated = None
    for line in body:
        found = re.fullmatch(r"Found (\d+) unannotated drivers\.", line.strip())
        if found:
            unannotated = int(found.group(1))
        elif not re.fullmatch(r"Found \d+ partially unannotated drivers\.", line.strip()):
            raise CheckFailure(f"{label}: unparsed parasitics line: {line}")
    if drivers is None or unannotated is None:
        raise CheckFailure(f"{label}: no parasitic annotation figures")

    # Activity
    _, body, _ = block(lines, "activity", label)
    origins = {}
    for line in body:
        found = re.fullmatch(r"(\w[\w ]*?)\s+(\d+)", line.strip())
        if not found:
            raise CheckFailure(f"{label}: unparsed activity line: {line}")
        origins[found.group(1)] = int(found.group(2))
    if "vcd" not in origins:
        raise CheckFailure(f"{label}: no pin took its activity from the dump")

    # Design
    _, body, _ = block(lines, "design", label)
    groups = {}
    for line in body:
        found = re.fullmatch(rf"(\w+)\s+{number}\s+{number}\s+{number}\s+{number}\s+[\d.]+%", line.strip())
        if found:
            groups[found.group(1)] = [float(found.group(index)) for index in range(2, 6)]
        elif not (re.fullmatch(r"-+", line.strip()) or line.split()[0] in ("Group", "Power")
                  or re.fullmatch(r"([\d.]+%\s*)+", line.strip())):
            raise CheckFailure(f"{label}: unparsed power line: {line}")
    if "Total" not in groups or "Macro" not in groups:
        raise CheckFailure(f"{label}: no Total or Macro row in the power report")

    # SRAMs
    count, body, _ = block(lines, "srams", label)
    memories = {}
    for line in body:
        found = re.fullmatch(rf"{number}\s+{number}\s+{number}\s+{number}\s+(\S+)", line.strip())
        if found:
            memories[found.group(5)] = float(found.group(4))
        elif not (re.fullmatch(r"-+", line.strip()) or line.split()[0] in ("Internal", "Power")):
            raise CheckFailure(f"{label}: unparsed SRAM line: {line}")
    if not count.isdigit() or int(count) != len(memories) or not memories:
        raise CheckFailure(f"{label}: {len(memories)} SRAM rows for {count or 'no'} SRAMs")

    total = groups["Total"][3]
    memory = sum(memories.values())
    missing = [name for name in GROUPS if name not in groups]
    if missing:
        raise CheckFailure(f"{label}: no {', '.join(missing)} row in the power report")
    return {"total": total, "memory": memory, "standard": total - memory, "macro_group": groups["Macro"][3],
            "groups": {name: dict(zip(["internal", "switching", "leakage", "total"], groups[name]))
                       for name in GROUPS},
            "srams": len(memories), "sram_power": memories, "pins": sum(origins.values()),
            "pins_from_dump": origins["vcd"], "drivers": int(drivers.group(1)),
            "drivers_without_parasitics": unannotated}


# Check

def check(arguments, work):
    """Return (lines of results, list of failures, notes)."""
    start = time.time()
    fourstate_sim.require_tool("verilator")
    fourstate_sim.require_tool("yosys")
    fourstate_sim.require_tool("sta")
    liberty = liberty_files()
    require_file(CONSTRAINTS, "constraints")
    for path in (DUMP_MODULE, CLOCK_GATE_MODEL, REPORT_SCRIPT, ESTIMATE_SCRIPT):
        require_file(path, "power test file")
    bench_settings()
    work.mkdir(parents=True, exist_ok=True)

    if arguments.odb:
        odb = require_file(arguments.odb, "database")
        netlist, spef = estimate_inputs(odb, liberty, work, arguments.timeout)
    else:
        netlist = require_file(arguments.netlist, "netlist")
        spef = require_file(arguments.spef, "SPEF")
    memories = memory_count(netlist)
    if memories == 0:
        raise CheckFailure(f"no {MEMORY} in {netlist}")
    say(f"netlist {netlist} with {memories} SRAMs, parasitics {spef}")

    models = cell_models(netlist, liberty, work / "models", arguments.timeout)
    binary = build_simulator(netlist, models, arguments.timeout)

    # Simulate the three runs side by side, one thread each
    say("simulating " + ", ".join(RUNS) + " in parallel")
    with concurrent.futures.ThreadPoolExecutor(max_workers=len(RUNS)) as pool:
        futures = {run: pool.submit(simulate, binary, run, work, arguments.timeout) for run in RUNS}
        simulations = {run: future.result() for run, future in futures.items()}
    period_ns = clock_period()
    for run in RUNS:
        result = simulations[run]
        say(f"{run}: window {result['from_ns']:.1f} to {result['to_ns']:.1f} ns "
            f"({(result['to_ns'] - result['from_ns']) / period_ns:.0f} cycles of clk), "
            f"dump of {result['size'] / 1e6:.0f} MB, simulated in {result['seconds']:.0f} s")

    # Read each run's activity in its own sta session
    activity = {run: simulations[run]["vcd"] for run in RUNS}
    if arguments.idle_activity != "idle":
        activity["idle"] = simulations[arguments.idle_activity]["vcd"]
        say(f"the idle power reads the {arguments.idle_activity} activity, as the self-test asks")
    say(f"reporting power in sta, {arguments.sessions} sessions at a time")
    with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.sessions) as pool:
        futures = {run: pool.submit(report_power, netlist, spef, liberty, activity[run], run, work,
                                    arguments.timeout) for run in RUNS}
        power = {run: future.result() for run, future in futures.items()}

    # Results
    failures = []
    lines = []
    estimate = " (ESTIMATE: parasitics from placement)" if arguments.odb else ""
    lines.append(f"power results for {netlist.name}{estimate}, TT Liberty, SRAM figures are estimates "
                 f"from the kit's abstract SRAM view")
    lines.append(f"{'run':10s} {'window ns':>17s} {'total mW':>9s} {'std-cell mW':>11s} {'SRAM mW (est.)':>14s} "
                 f"{'pins from dump':>15s} {'no parasitics':>14s}")
    for run in RUNS:
        result = power[run]
        window = f"{simulations[run]['from_ns']:.1f}-{simulations[run]['to_ns']:.1f}"
        share = result["pins_from_dump"] / result["pins"]
        missing = result["drivers_without_parasitics"] / result["drivers"]
        lines.append(f"{run:10s} {window:>17s} {watts(result['total']):>9s} {watts(result['standard']):>11s} "
                     f"{watts(result['memory']):>14s} {share:14.1%} {missing:13.1%}")
        if share < ANNOTATION_BAR:
            failures.append(f"{run}: {share:.1%} of pins annotated from the dump, under {ANNOTATION_BAR:.0%}")
        if missing > 1 - ANNOTATION_BAR:
            failures.append(f"{run}: {missing:.1%} of drivers without parasitics, over {1 - ANNOTATION_BAR:.0%}")
        if abs(result["macro_group"] - result["memory"]) > 0.01 * result["memory"]:
            failures.append(f"{run}: the Macro group ({result['macro_group']:.4g} W) is not the SRAMs' sum "
                            f"({result['memory']:.4g} W)")
    full = power["workload"]["standard"]
    if full <= 0:
        failures.append("full-load standard-cell power is not positive")
        full = float("nan")
    ratios = {}
    for run, bar in BARS.items():
        ratios[run] = power[run]["standard"] / full
        verdict = "within" if ratios[run] <= bar else "OVER"
        lines.append(f"{run} standard-cell power {ratios[run]:.1%} of full load, bar {bar:.0%}: {verdict}")
        if not ratios[run] <= bar:
            failures.append(f"{run} standard-cell power {ratios[run]:.1%} of full load, over {bar:.0%}")

    summary = {"netlist": str(netlist), "spef": str(spef), "estimate": bool(arguments.odb),
               "netlist_sha256": file_digest(netlist), "spef_sha256": file_digest(spef),
               "corner": "TT", "liberty": [str(path) for path in liberty], "period_ns": period_ns,
               "idle_activity": arguments.idle_activity, "ratios": ratios, "bars": BARS,
               "runs": {run: {**{key: value for key, value in simulations[run].items() if key != "vcd"},
                              **power[run]} for run in RUNS},
               "failures": failures, "seconds": time.time() - start}
    (work / "power.json").write_text(json.dumps(summary, indent=1, default=str))
    (work / "power.txt").write_text("\n".join(lines) + "\n")
    return lines, failures, ratios


def selftest(arguments, work):
    """Run the check on two broken inputs, each of which must fail."""
    problems = []
    base = [sys.executable, str(Path(__file__).resolve()), "--timeout", str(arguments.timeout),
            "--sessions", str(arguments.sessions)]
    if arguments.odb:
        inputs = ["--odb", str(arguments.odb), "--estimate"]
    else:
        inputs = ["--netlist", str(arguments.netlist), "--spef", str(arguments.spef)]

    cases = [
        ("idle run read with the workload's activity", inputs + ["--idle-activity", "workload"],
         work / "swapped", "idle standard-cell power"),
        ("missing SPEF", ["--netlist", str(arguments.netlist or work / "swapped" / "netlist.v"),
                          "--spef", str(work / "missing.spef")], work / "missing", "missing SPEF"),
    ]
    for label, case_arguments, case_work, expected in cases:
        say(f"self-test: {label}")
        try:
            result = subprocess.run(base + case_arguments + ["--work", str(case_work)], capture_output=True,
                                    text=True, timeout=4 * arguments.timeout)
        except subprocess.TimeoutExpired:
            problems.append(f"the check on the {label} timed out")
            continue
        for line in result.stdout.splitlines():
            print("  | " + line, flush=True)
        last = result.stdout.strip().splitlines()[-1] if result.stdout.strip() else ""
        if result.returncode == 0 or not last.startswith("POWER FAIL"):
            problems.append(f"the check passed the {label} (exit {result.returncode}: {last})")
        elif expected not in last:
            problems.append(f"the check failed the {label} for another reason: {last}")
        else:
            say(f"self-test: the {label} failed as it must")
    return problems


def main():
    parser = argparse.ArgumentParser(description="Idle and half-rate standard-cell power against full load")
    parser.add_argument("--netlist", help="final netlist (default: the flow's 6_final.v)")
    parser.add_argument("--spef", help="parasitics of the netlist (default: the flow's 6_final.spef)")
    parser.add_argument("--odb", help="placed database, whose netlist is written and whose wires are estimated")
    parser.add_argument("--estimate", action="store_true",
                        help="accept parasitics estimated from placement with --odb, and mark the results so")
    parser.add_argument("--idle-activity", choices=RUNS, default="idle",
                        help="run whose activity gives the idle power (the self-test uses workload)")
    parser.add_argument("--selftest", action="store_true", help="check two broken inputs, which must fail")
    parser.add_argument("--work", help="folder for this check's files")
    parser.add_argument("--timeout", type=int, default=1800, help="seconds for each tool run")
    parser.add_argument("--design", help="design file that names the RTL and bench (default: design.json)")
    parser.add_argument("--sessions", type=int, choices=[1, 2, 3], default=3,
                        help="sta sessions at a time, about 3 GB each")
    arguments = parser.parse_args()
    set_design(arguments.design)
    name = "POWER SELFTEST" if arguments.selftest else "POWER"
    start = time.time()

    if arguments.odb and not arguments.estimate:
        print(f"{name} FAIL (a database gives parasitics estimated from placement only: add --estimate)")
        return 1
    if arguments.estimate and not arguments.odb:
        print(f"{name} FAIL (--estimate needs --odb)")
        return 1
    if arguments.odb and (arguments.netlist or arguments.spef):
        print(f"{name} FAIL (give either --odb or --netlist and --spef)")
        return 1
    if not arguments.odb:
        arguments.netlist = Path(arguments.netlist or FINAL_RESULTS / "6_final.v")
        arguments.spef = Path(arguments.spef or FINAL_RESULTS / "6_final.spef")
    label = f"estimate_{Path(arguments.odb).stem}" if arguments.odb else Path(arguments.netlist).stem
    work = Path(arguments.work) if arguments.work else BUILD / (("selftest_" if arguments.selftest else "") + label)
    work.mkdir(parents=True, exist_ok=True)

    if arguments.selftest:
        problems = selftest(arguments, work)
        if problems:
            print(f"{name} FAIL ({'; '.join(problems)})")
            return 1
        print(f"{name} PASS (both broken inputs failed; {time.time() - start:.0f} s)")
        return 0

    if arguments.odb:
        say("ESTIMATE: parasitics come from placement, not from extraction, so these figures are for development")
    try:
        lines, failures, ratios = check(arguments, work)
    except CheckFailure as failure:
        print(f"{name} FAIL ({failure}; {time.time() - start:.0f} s)")
        return 1
    for line in lines:
        say(line)
    say(f"results in {work / 'power.txt'} and {work / 'power.json'}")
    seconds = time.time() - start
    tag = "ESTIMATE, " if arguments.odb else ""
    if failures:
        print(f"{name} FAIL ({tag}{'; '.join(failures)}; {seconds:.0f} s)")
        return 1
    print(f"{name} PASS ({tag}idle {ratios['idle']:.1%} of full load, half rate {ratios['half_rate']:.1%}; "
          f"{seconds:.0f} s)")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:
        print(f"POWER FAIL (crashed: {type(error).__name__}: {error})", flush=True)
        sys.exit(1)
