#!/usr/bin/env python3
# Clock power by tree level

import argparse
import concurrent.futures
import json
import re
import sys
import time
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import fourstate_sim  # noqa: E402
import power_ratio  # noqa: E402

ROOT = Path(__file__).resolve().parent.parent
SCRIPT = ROOT / "scripts" / "clock_power_levels.tcl"
ACTIVITY = ROOT / "build" / "checks" / "power" / "6_final"
WORK = ROOT / "build" / "analysis" / "clock_levels"
RUNS = ["idle", "half_rate", "workload"]
GROUPS = ["Clock", "Sequential", "Macro"]
CheckFailure = fourstate_sim.CheckFailure

# Rows of the core clock, in tree order; optional rows appear only when found
CORE_ROWS = [
    ("trunk", "Trunk (port net, trunk buffers)", True),
    ("root", "Root", True),
    ("node1", "Node 1", True),
    ("node2", "Node 2", True),
    ("node3", "Node 3", True),
    ("leaves", "Leaves", True),
    ("level_registers", "Level buffers, registers", True),
    ("level_srams", "Level buffers, SRAMs", True),
    ("other_buffers", "Other clk buffers", False),
    ("gate_input", "Gate copies, input register gate", True),
    ("gate_forward_engine", "Gate copies, forward engine gate", True),
    ("gate_entry", "Gate copies, entry gate", True),
    ("gate_write", "Gate copies, write gate", True),
    ("gate_capture", "Gate copies, capture gate", True),
    ("gate_backward_engine", "Gate copies, backward engine gate", True),
    ("gate_decode", "Gate copies, decode gate", True),
    ("gate_output", "Gate copies, output gate", True),
    ("gate_control", "Gate copies, control gates", False),
    ("gated_nets", "Gated clock nets", True),
    ("gated_registers", "Gated registers' clock pins", True),
    ("free_registers", "Free registers' clock pins", True),
    ("srams", "SRAM clock pins", True),
]
APART_ROWS = [
    ("pclk_buffers", "pclk buffers", True),
    ("pclk_loads", "pclk dummy loads", False),
    ("pclk_registers", "pclk registers' clock pins", True),
]
REST_ROWS = [
    ("gated_registers_rest", "Gated registers, apart from the clock pin", True),
    ("free_registers_rest", "Free registers, apart from the clock pin", True),
    ("pclk_registers_rest", "pclk registers, apart from the clock pin", True),
    ("srams_rest", "SRAMs, apart from the clock pin", True),
]
CLASS_TITLES = {key[len("gate_"):]: title[len("Gate copies, "):] for key, title, _ in CORE_ROWS
                if key.startswith("gate_")}

# Switching from the SPEF capacitance must match OpenSTA's to this share
CAPACITANCE_TOLERANCE = 0.01
SUM_TOLERANCE = 1e-4

NUMBER = r"(-?[0-9.]+(?:e[-+]?[0-9]+)?)"
LINE_FORMS = {
    "voltage": re.compile(rf"voltage {NUMBER}"),
    "design": re.compile(rf"design (\w+) internal {NUMBER} switching {NUMBER} leakage {NUMBER}"),
    "row": re.compile(rf"row (\w+) group (\w+) cells (\d+) nets (\d+) masters (\S+) wire {NUMBER} pins {NUMBER} "
                      rf"internal {NUMBER} switching {NUMBER} leakage {NUMBER} expected {NUMBER}"
                      rf"(?: clock_pins {NUMBER})?"),
    "port": re.compile(rf"port (\w+) wire {NUMBER} pins {NUMBER} unbooked {NUMBER}"),
    "class": re.compile(rf"class (\w+) copies (\d+) sources (\d+) registers (\d+) wire {NUMBER} pins {NUMBER} "
                        rf"net_switching {NUMBER} expected {NUMBER}"),
    "gate_pins": re.compile(rf"gate_pins (class|master) (\w+) copies (\d+) clock_pins {NUMBER} internal {NUMBER} "
                            rf"switching {NUMBER} registers {NUMBER}"),
}


def say(text):
    print(f"clock levels: {text}", flush=True)


# Sessions

def run_session(run, netlist, spef, vcd, liberty, work, timeout):
    """Run the Tcl script on one activity dump and return the path of its results."""
    run_dir = work / run
    run_dir.mkdir(parents=True, exist_ok=True)
    results = run_dir / "levels.txt"
    if results.exists():
        results.unlink()
    environment = {"CLOCK_LEVELS_RUN": run, "CLOCK_LEVELS_LIBERTY": " ".join(map(str, liberty)),
                   "CLOCK_LEVELS_NETLIST": str(netlist), "CLOCK_LEVELS_TOP": power_ratio.TOP,
                   "CLOCK_LEVELS_SDC": str(power_ratio.CONSTRAINTS), "CLOCK_LEVELS_SPEF": str(spef),
                   "CLOCK_LEVELS_VCD": str(vcd), "CLOCK_LEVELS_SCOPE": "map_detector_tb/dut",
                   "CLOCK_LEVELS_OUTPUT": str(results)}
    command = ["env"] + [f"{key}={value}" for key, value in environment.items()]
    command += [fourstate_sim.require_tool("sta"), "-threads", "1", "-no_init", "-no_splash", "-exit", SCRIPT]
    log = run_dir / "sta.log"
    code, lines, seconds = fourstate_sim.run_logged(command, log, timeout, prefix="clock levels:")
    failures = [line for line in lines if line.startswith(("CLOCK LEVELS FAIL", "Error"))]
    if code != 0 or failures or "CLOCK LEVELS DONE" not in lines or not results.is_file():
        raise CheckFailure(f"{run}: sta failed (exit {code}): {(failures or ['no result line'])[0]}, see {log}")
    say(f"{run}: sta finished in {seconds:.0f} s")
    return results


# Results

def read_results(path):
    """Parse one results file of the Tcl script, refusing any line it does not know."""
    figures = {"design": {}, "rows": {}, "classes": {}, "gate_pins": {"class": {}, "master": {}}, "port": None,
               "voltage": None}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        kind = line.split()[0]
        form = LINE_FORMS.get(kind)
        found = form.fullmatch(line.strip()) if form else None
        if found is None:
            raise CheckFailure(f"{path} line {number}: unparsed line: {line}")
        values = found.groups()
        if kind == "voltage":
            figures["voltage"] = float(values[0])
        elif kind == "design":
            figures["design"][values[0]] = [float(value) for value in values[1:]]
        elif kind == "row":
            figures["rows"][values[0]] = {
                "group": values[1], "cells": int(values[2]), "nets": int(values[3]), "masters": values[4],
                "wire": float(values[5]), "pins": float(values[6]), "power": [float(value) for value in values[7:10]],
                "expected": float(values[10]), "clock_pins": float(values[11]) if values[11] else None}
        elif kind == "port":
            figures["port"] = {"name": values[0], "wire": float(values[1]), "pins": float(values[2]),
                               "unbooked": float(values[3])}
        elif kind == "class":
            figures["classes"][values[0]] = {"copies": int(values[1]), "sources": int(values[2]),
                                             "registers": int(values[3]), "wire": float(values[4]),
                                             "pins": float(values[5]), "net_switching": float(values[6])}
        else:
            figures["gate_pins"][values[0]][values[1]] = {"copies": int(values[2]),
                                                           "clock_pins": float(values[3]),
                                                           "internal": float(values[4]),
                                                           "switching": float(values[5]),
                                                           "registers": float(values[6])}
    for name in ["Total"] + GROUPS:
        if name not in figures["design"]:
            raise CheckFailure(f"{path}: no design figures for {name}")
    if figures["voltage"] is None or figures["port"] is None:
        raise CheckFailure(f"{path}: no voltage or port line")
    for key, _, required in CORE_ROWS + APART_ROWS + REST_ROWS:
        if required and key not in figures["rows"]:
            raise CheckFailure(f"{path}: no row {key}")
    known = {key for key, _, _ in CORE_ROWS + APART_ROWS + REST_ROWS}
    unknown = sorted(set(figures["rows"]) - known)
    if unknown:
        raise CheckFailure(f"{path}: rows {', '.join(unknown)} have no place in the tables")
    return figures


def check_results(run, figures, reference):
    """Check the rows against the reported groups, the SPEF and the power check; return closure lines."""
    rows = figures["rows"]
    closure = []
    for group in GROUPS:
        summed = [sum(row["power"][index] for row in rows.values() if row["group"] == group) for index in range(3)]
        reported = figures["design"][group]
        for index, part in enumerate(["internal", "switching", "leakage"]):
            if abs(summed[index] - reported[index]) > SUM_TOLERANCE * max(abs(reported[index]), 1e-6):
                raise CheckFailure(f"{run}: {group} {part} rows sum to {summed[index]:.6e} W, "
                                   f"reported {reported[index]:.6e} W")
        closure.append((group, summed, reported))
    strays = [key for key, row in rows.items() if row["group"] not in GROUPS]
    if strays:
        raise CheckFailure(f"{run}: rows {', '.join(strays)} fall outside the clock, register and SRAM groups")

    # The trunk's expected switching includes the port net, which OpenSTA leaves out
    for key, row in rows.items():
        if row["nets"] == 0:
            continue
        expected = row["expected"] - (figures["port"]["unbooked"] if key == "trunk" else 0.0)
        switching = row["power"][1]
        if abs(expected - switching) > CAPACITANCE_TOLERANCE * max(switching, 1e-9):
            raise CheckFailure(f"{run}: row {key} switches {switching:.4e} W in OpenSTA against {expected:.4e} W "
                               f"from its SPEF and pin capacitance")

    if reference is not None:
        groups = reference["runs"][run]["groups"]
        for group in GROUPS:
            for index, part in enumerate(["internal", "switching", "leakage"]):
                ours = figures["design"][group][index]
                theirs = groups[group][part]
                if abs(ours - theirs) > SUM_TOLERANCE * max(abs(theirs), 1e-6):
                    raise CheckFailure(f"{run}: {group} {part} is {ours:.6e} W here and {theirs:.6e} W in the "
                                       f"power check")
    return closure


# Tables

def table(header, rows, text_columns):
    """An RST simple table; the columns named in text_columns are left-aligned."""
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(cell.ljust(width) for cell, width in zip(header, widths)), rule]
    for row in rows:
        lines.append("  ".join(cell.ljust(width) if index in text_columns else cell.rjust(width)
                               for index, (cell, width) in enumerate(zip(row, widths))).rstrip())
    lines.append(rule)
    return lines


def masters_text(masters):
    if masters == "-":
        return "-"
    parts = []
    for item in sorted(masters.split(","), key=lambda item: -int(item.split(":")[1])):
        name, count = item.split(":")
        parts.append(f"{count} {name.replace('_ASAP7_75t_', '_')}")
    return ", ".join(parts)


def milliwatts(value):
    return f"{value * 1e3:.3f}"


def femtofarads(value, row):
    return f"{value * 1e15:.1f}" if row["nets"] else "-"


def level_table(run, figures):
    rows = figures["rows"]
    clock = figures["design"]["Clock"]
    clock_dynamic = clock[0] + clock[1]
    header = ["Level", "Cells", "Masters", "Wire (fF)", "Pins (fF)", "Internal (mW)", "Switching (mW)",
              "Leakage (mW)", "Total (mW)", "Group", "Of clock"]
    lines = []
    for key, title, _ in CORE_ROWS + APART_ROWS + REST_ROWS:
        if key not in rows:
            continue
        row = rows[key]
        internal, switching, leakage = row["power"]
        lines.append([title, str(row["cells"]), masters_text(row["masters"]), femtofarads(row["wire"], row),
                      femtofarads(row["pins"], row), milliwatts(internal), milliwatts(switching),
                      milliwatts(leakage), milliwatts(internal + switching + leakage), row["group"],
                      f"{(internal + switching) / clock_dynamic:.1%}" if row["group"] == "Clock" else "-"])
    return table(header, lines, {0, 2, 9})


def closure_table(closures):
    header = ["Run", "Group", "Rows, dynamic (mW)", "Reported, dynamic (mW)", "Rows, leakage (mW)",
              "Reported, leakage (mW)"]
    lines = []
    for run, closure in closures.items():
        for group, summed, reported in closure:
            lines.append([run, group, milliwatts(summed[0] + summed[1]), milliwatts(reported[0] + reported[1]),
                          milliwatts(summed[2]), milliwatts(reported[2])])
    return table(header, lines, {0, 1})


def class_table(figures):
    """Gate copies by class, with the idle power of each copy's clock pin."""
    rows = figures["rows"]
    header = ["Gate class", "Copies", "Masters", "RTL gates", "Registers", "Registers per copy",
              "Gated wire (fF)", "Clock pin internal (uW)", "Clock pin load (uW)", "Per copy (uW)"]
    lines = []
    keys = [key for key, _, _ in CORE_ROWS if key.startswith("gate_") and key in rows]
    for key in keys + ["all"]:
        if key == "all":
            classes = list(figures["classes"].values())
            pins = list(figures["gate_pins"]["class"].values())
            title, masters = "All", "-"
        else:
            name = key[len("gate_"):]
            classes = [figures["classes"][name]]
            pins = [figures["gate_pins"]["class"][name]]
            title, masters = CLASS_TITLES[name], masters_text(rows[key]["masters"])
        copies = sum(item["copies"] for item in classes)
        registers = sum(item["registers"] for item in classes)
        internal = sum(item["internal"] for item in pins) / copies
        load = sum(item["switching"] for item in pins) / copies
        lines.append([title, str(copies), masters, str(sum(item["sources"] for item in classes)), str(registers),
                      f"{registers / copies:.1f}", f"{sum(item['wire'] for item in classes) * 1e15:.1f}",
                      f"{internal * 1e6:.2f}", f"{load * 1e6:.2f}", f"{(internal + load) * 1e6:.2f}"])
    return table(header, lines, {0, 2})


def master_table(figures):
    header = ["Gate master", "Copies", "Clock pin (fF)", "Clock pin internal (uW)", "Clock pin load (uW)",
              "Per copy (uW)"]
    lines = []
    for name, value in sorted(figures["gate_pins"]["master"].items()):
        copies = value["copies"]
        internal = value["internal"] / copies
        load = value["switching"] / copies
        lines.append([name.replace("_ASAP7_75t_", "_"), str(copies), f"{value['clock_pins'] / copies * 1e15:.2f}",
                      f"{internal * 1e6:.2f}", f"{load * 1e6:.2f}", f"{(internal + load) * 1e6:.2f}"])
    return table(header, lines, {0})


def gate_split_table(results):
    """Internal power of the gate copies, split into the clock pin and the rest."""
    header = ["Run", "Gate copies, internal (mW)", "Clock pin (mW)", "Enable, test and output pins (mW)"]
    lines = []
    for run, figures in results.items():
        total = sum(row["power"][0] for key, row in figures["rows"].items() if key.startswith("gate_"))
        pin = sum(value["internal"] for value in figures["gate_pins"]["class"].values())
        lines.append([run, milliwatts(total), milliwatts(pin), milliwatts(total - pin)])
    return table(header, lines, {0})


def domain_table(results):
    """Power of each class's gated domain: copies, gated nets and the registers' clock pins."""
    header = ["Gate class"] + [f"{run} (mW)" for run in results]
    lines = []
    for name, title in CLASS_TITLES.items():
        if not all(name in figures["classes"] for figures in results.values()):
            continue
        cells = [title]
        for figures in results.values():
            internal, _, leakage = figures["rows"]["gate_" + name]["power"]
            domain = (internal + leakage + figures["classes"][name]["net_switching"]
                      + figures["gate_pins"]["class"][name]["registers"])
            cells.append(milliwatts(domain))
        lines.append(cells)
    return table(header, lines, {0})


def write_report(results, closures, sources, path):
    text = [".. Generated by scripts/clock_power_levels.py from the results of scripts/clock_power_levels.tcl",
            f"   on {sources['netlist']} and {sources['spef']}.", ""]
    for run, figures in results.items():
        title = f"Clock power by level, {run}"
        text += [title, "-" * len(title), ""] + level_table(run, figures) + [""]
        port = figures["port"]
        text.append("Of clock is a clock row's internal and switching power as a share of the reported clock "
                    "group's, so these rows add up to 100%.")
        text.append(f"The port net {port['name']} ({port['wire'] * 1e15:.1f} fF of wire, {port['pins'] * 1e15:.1f} fF "
                    f"of pins with the port load of the constraints) would switch {port['unbooked'] * 1e3:.4f} mW, "
                    f"which no group holds.")
        text.append("")
    text += ["Sums against the reported groups", "--------------------------------", ""]
    text += closure_table(closures) + [""]
    idle = results.get("idle")
    if idle is not None:
        text += ["Gate copies by class, idle", "--------------------------", ""]
        text += class_table(idle) + [""] + master_table(idle) + [""]
    text += ["Gate copy internal power by pin", "-------------------------------", ""]
    text += gate_split_table(results) + [""]
    text += ["Gated domains by class", "----------------------", ""]
    text += ["Each figure holds the copies' internal and leakage power, the switching of their gated nets and "
             "the internal power of the registers' clock pins below them.", ""]
    text += domain_table(results) + [""]
    path.write_text("\n".join(text))
    return text


def main():
    parser = argparse.ArgumentParser(description="Clock power of the final netlist by clock-tree level")
    parser.add_argument("--netlist", type=Path, default=power_ratio.FINAL_RESULTS / "6_final.v")
    parser.add_argument("--spef", type=Path, default=power_ratio.FINAL_RESULTS / "6_final.spef")
    parser.add_argument("--activity", type=Path, default=ACTIVITY,
                        help="folder of the power check with RUN/activity.vcd for each run")
    parser.add_argument("--reference", type=Path,
                        help="power.json of the power check, whose groups the sessions must reproduce")
    parser.add_argument("--runs", nargs="+", choices=RUNS, default=RUNS)
    parser.add_argument("--work", type=Path, default=WORK)
    parser.add_argument("--reduce-only", action="store_true", help="read the results of earlier sessions")
    parser.add_argument("--sessions", type=int, choices=[1, 2, 3], default=3,
                        help="sta sessions at a time, 3 to 5 GB each")
    parser.add_argument("--timeout", type=int, default=3600, help="seconds for each sta session")
    arguments = parser.parse_args()
    start = time.time()

    try:
        arguments.work.mkdir(parents=True, exist_ok=True)
        reference = None
        if arguments.reference:
            reference = json.loads(power_ratio.require_file(arguments.reference, "power check results").read_text())
        if arguments.reduce_only:
            paths = {run: power_ratio.require_file(arguments.work / run / "levels.txt", "results") for run in arguments.runs}
        else:
            power_ratio.require_file(arguments.netlist, "netlist")
            power_ratio.require_file(arguments.spef, "SPEF")
            dumps = {run: power_ratio.require_file(arguments.activity / run / "activity.vcd", "activity dump")
                     for run in arguments.runs}
            liberty = power_ratio.liberty_files()
            say(f"running {', '.join(arguments.runs)} in sta, {arguments.sessions} sessions at a time")
            with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.sessions) as pool:
                futures = {run: pool.submit(run_session, run, arguments.netlist, arguments.spef, dumps[run], liberty,
                                            arguments.work, arguments.timeout) for run in arguments.runs}
                paths = {run: future.result() for run, future in futures.items()}

        results = {}
        closures = {}
        for run in arguments.runs:
            results[run] = read_results(paths[run])
            closures[run] = check_results(run, results[run], reference)
            say(f"{run}: rows add up to the clock, register and SRAM groups")
        sources = {"netlist": arguments.netlist, "spef": arguments.spef}
        report = arguments.work / "clock_levels.rst"
        text = write_report(results, closures, sources, report)
        (arguments.work / "clock_levels.json").write_text(json.dumps(
            {"generated_by": "scripts/clock_power_levels.py", "netlist": str(arguments.netlist),
             "spef": str(arguments.spef), "runs": results}, indent=1, default=str))
    except CheckFailure as failure:
        print(f"CLOCK LEVELS FAIL ({failure}; {time.time() - start:.0f} s)")
        return 1
    for line in text:
        print(line)
    say(f"tables in {report}")
    print(f"CLOCK LEVELS PASS ({', '.join(arguments.runs)}; {time.time() - start:.0f} s)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
