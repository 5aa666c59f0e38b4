#!/usr/bin/env python3
# Scan shift simulation

import argparse
import json
import re
import subprocess
import sys
import time
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import check_shares  # noqa: E402
import fourstate_sim  # noqa: E402

ROOT = Path(__file__).resolve().parent.parent
BUILD = ROOT / "build" / "checks"
TESTBENCH = ROOT / "tests" / "scan" / "scan_shift_tb.sv"
CHAINS = 17
CHAIN_CLOCKS = {chain: "clk" for chain in range(16)} | {16: "pclk"}
EXTRA_CYCLES = 128

SCAN_FLOP = re.compile(r"^SDF[HL]\w*_ASAP7_75t_\w+$")
FAILURES = (check_shares.CheckFailure, fourstate_sim.CheckFailure)


class ChainFault(Exception):
    pass


def say(text):
    print(f"scan: {text}", flush=True)


def follow(graph, bit, output_index):
    """Find the scan inputs and scan outputs that a net reaches through buffers and inverters."""
    targets = []
    pending = [(bit, 0)]
    seen = set()
    while pending:
        bit, inversions = pending.pop()
        if bit in seen:
            continue
        seen.add(bit)
        if bit in output_index:
            targets.append(("out", output_index[bit], inversions))
        for kind, name, pin in graph.loads.get(bit, []):
            if kind != "cell":
                continue
            cell_type = graph.cells[name]["type"]
            if SCAN_FLOP.match(cell_type) and pin == "SI":
                targets.append(("stage", name, inversions))
            elif pin == "A" and check_shares.BUFFER.match(cell_type):
                pending.append((graph.pin_bit(name, "Y"), inversions))
            elif pin == "A" and check_shares.INVERTER.match(cell_type):
                pending.append((graph.pin_bit(name, "Y"), inversions + 1))
    return targets


def trace_chains(graph):
    """Trace every chain from scan_in[i] through SI pins to scan_out[i]."""
    scan_flops = {name for name, cell in graph.cells.items() if SCAN_FLOP.match(cell["type"])}
    plain_flops = [name for name, cell in graph.cells.items()
                   if check_shares.FLOP.match(cell["type"]) and name not in scan_flops]
    inputs = graph.port_bits("scan_in")
    outputs = graph.port_bits("scan_out")
    if len(inputs) != CHAINS or len(outputs) != CHAINS:
        raise ChainFault(f"scan_in has {len(inputs)} and scan_out {len(outputs)} bits, not {CHAINS}")
    output_index = {bit: index for index, bit in enumerate(outputs) if isinstance(bit, int)}

    faults = []
    chains = []
    owner = {}
    for index, bit in enumerate(inputs):
        stages = []
        inversions = 0
        where = f"scan_in[{index}]"
        while True:
            targets = follow(graph, bit, output_index) if isinstance(bit, int) else []
            if not targets:
                faults.append(f"chain {index} is cut after {where} ({len(stages)} stages)")
                break
            if len(targets) > 1:
                names = ", ".join(str(target[1]) for target in targets[:3])
                faults.append(f"chain {index} forks after {where} into {names}")
                break
            kind, target, path_inversions = targets[0]
            inversions += path_inversions
            if kind == "out":
                if target != index:
                    faults.append(f"chain {index} is crossed: it leaves at scan_out[{target}]")
                elif not stages:
                    faults.append(f"chain {index} has no stages")
                break
            if target in owner:
                faults.append(f"chain {index} is crossed: {target} is already stage of chain {owner[target]}")
                break
            owner[target] = index
            stages.append(target)
            inversions += 1
            where = target
            bit = graph.pin_bit(target, "QN")
        clocks = sorted({"{} {}".format(*graph.clock_port(graph.pin_bit(stage, "CLK"))) for stage in stages})
        chains.append({"index": index, "length": len(stages), "inverted": inversions % 2 == 1,
                       "clocks": clocks, "first": stages[0] if stages else None,
                       "last": stages[-1] if stages else None, "stages": stages})

    for chain in chains:
        expected = f"port {CHAIN_CLOCKS[chain['index']]}"
        if chain["length"] and chain["clocks"] != [expected]:
            faults.append(f"chain {chain['index']} is clocked by {', '.join(chain['clocks'])}, not {expected}")
    unchained = len(scan_flops) - len(owner)
    if unchained:
        example = sorted(scan_flops - set(owner))[0]
        faults.append(f"{unchained} scan flops are on no chain, such as {example}")
    if plain_flops:
        faults.append(f"{len(plain_flops)} flops are not scan flops, such as {plain_flops[0]}")
    return chains, faults


def simulate(netlist, chains, work):
    """Shift random data through every chain and compare what leaves with what went in."""
    cycles = max(chain["length"] for chain in chains) + EXTRA_CYCLES
    say("using " + fourstate_sim.icarus_version())
    types = fourstate_sim.netlist_cell_types(netlist)
    model_dir = work / "models"
    model_dir.mkdir(parents=True, exist_ok=True)
    models, _ = fourstate_sim.cell_models(model_dir, types)
    sources = [TESTBENCH, netlist] + models + [fourstate_sim.memory_model(model_dir)]
    image = work / "scan.vvp"
    say(f"compiling {netlist.name} with the kit's cell models")
    code, lines, seconds = fourstate_sim.run_logged(
        [fourstate_sim.require_tool("iverilog"), "-g2012", "-o", image, "-s", "scan_shift_tb"] + sources,
        work / "compile.log", 1800)
    if code != 0 or any("sorry" in line.lower() for line in lines):
        raise ChainFault(f"iverilog failed (exit {code}), see {work / 'compile.log'}")
    say(f"compiled in {seconds:.0f} s, shifting {cycles} cycles at 200 MHz")

    code, lines, seconds = fourstate_sim.run_logged(
        [fourstate_sim.require_tool("vvp"), "-n", image, f"+cycles={cycles}"], work / "sim.log", 3600,
        prefix="scan: ")
    if code != 0 or "scan: finished" not in lines:
        raise ChainFault(f"the shift simulation did not finish (exit {code}), see {work / 'sim.log'}")
    say(f"simulated in {seconds:.0f} s")

    # The SRAM pins see shifting data, so the model's warnings about unknown addresses are expected
    applied = []
    observed = []
    memory_warnings = 0
    for line in lines:
        if re.fullmatch(r"warning: ce_in=1, we_in is \S+, addr_in = \S+ in fakeram7_256x256", line.strip()):
            memory_warnings += 1
            continue
        match = re.fullmatch(r"shift (\d+) ([01]{17}) ([01xz]{17})", line.strip())
        if match:
            if int(match.group(1)) != len(applied):
                raise ChainFault(f"shift line out of order: {line}")
            applied.append(match.group(2)[::-1])
            observed.append(match.group(3)[::-1])
        elif not (line.startswith("scan: ") or re.search(r": \$finish called at \d+", line)):
            raise ChainFault(f"unexpected simulator output: {line}")
    if len(applied) != cycles:
        raise ChainFault(f"{len(applied)} shift lines instead of {cycles}")
    say(f"{memory_warnings} SRAM model warnings about unknown pins, which shifting does not read")

    faults = []
    for chain in chains:
        index = chain["index"]
        length = chain["length"]
        compared = 0
        mismatches = []
        for cycle in range(cycles - length):
            sent = applied[cycle][index]
            expected = str(int(sent) ^ int(chain["inverted"]))
            seen = observed[cycle + length][index]
            compared += 1
            if seen != expected:
                mismatches.append(cycle + length)
        sense = "inverted" if chain["inverted"] else "true"
        if mismatches:
            faults.append(f"chain {index} gave {len(mismatches)} wrong bits of {compared}, "
                          f"first in cycle {mismatches[0]}")
            say(f"chain {index:2d}: {length} stages, {sense}, {len(mismatches)} of {compared} bits wrong")
        else:
            say(f"chain {index:2d}: {length} stages, {sense}, {compared} bits shifted through unchanged")
    return faults


def report_chains(chains):
    for chain in chains:
        say(f"chain {chain['index']:2d}: {chain['length']:4d} stages on {', '.join(chain['clocks']) or 'no clock'}, "
            f"data arrives {'inverted' if chain['inverted'] else 'true'}")


def check(netlist, work, chain_file=None):
    """Return a list of faults; an empty list is a pass."""
    work.mkdir(parents=True, exist_ok=True)
    if chain_file:
        say(f"reading the chain description {chain_file}")
        try:
            chains = json.loads(Path(chain_file).read_text())["chains"]
            for chain in chains:
                chain["length"] = int(chain["length"])
                chain["inverted"] = bool(chain["inverted"])
        except (OSError, ValueError, KeyError, TypeError) as error:
            raise ChainFault(f"cannot read {chain_file}: {error}")
        if sorted(chain["index"] for chain in chains) != list(range(CHAINS)):
            raise ChainFault(f"{chain_file} does not describe chains 0 to {CHAINS - 1}")
    else:
        graph = check_shares.read_netlist(netlist, work / "netlist", prefix="scan")
        chains, faults = trace_chains(graph)
        report_chains(chains)
        (work / "chains.json").write_text(json.dumps({"netlist": str(netlist), "chains": chains}, indent=1))
        say(f"chain description written to {work / 'chains.json'}")
        if faults:
            return faults
    say("chain lengths: " + " ".join(str(chain["length"]) for chain in sorted(chains, key=lambda c: c["index"])))
    return simulate(netlist, sorted(chains, key=lambda c: c["index"]), work)


# Broken netlists for the self-test

def rewire(text, changes):
    """Set the SI net of named scan flops; changes maps instance name to net text."""
    done = set()

    def edit(match):
        name = check_shares.instance_name(match)
        if name not in changes:
            return match.group(0)
        body, count = re.subn(r"\.SI\(\s*(\\\S+\s|[^()\s]+)\s*\)", lambda _: f".SI({changes[name]})",
                              match.group("body"))
        if count != 1:
            raise ChainFault(f"cannot find the SI pin of {name}")
        done.add(name)
        return match.group(0).replace(match.group("body"), body, 1)

    result = check_shares.INSTANCE.sub(edit, text)
    if done != set(changes):
        raise ChainFault(f"found only {len(done)} of {len(changes)} scan flops to rewire")
    return result


def si_nets(text, names):
    nets = {}
    for match in check_shares.INSTANCE.finditer(text):
        name = check_shares.instance_name(match)
        if name in names:
            nets[name] = check_shares.pin_net(match.group("body"), "SI")
    if set(nets) != set(names) or None in nets.values():
        raise ChainFault("cannot read the SI nets of the flops to swap")
    return nets


def run_broken(arguments, expected, label):
    command = [sys.executable, str(Path(__file__).resolve())] + arguments
    say(f"running the check on the {label}")
    result = subprocess.run(command, capture_output=True, text=True, timeout=7200)
    for line in result.stdout.splitlines():
        if " cycles shifted" not in line:
            print("  | " + line, flush=True)
    last = result.stdout.strip().splitlines()[-1] if result.stdout.strip() else ""
    if result.returncode == 0 or not last.startswith("SCAN FAIL"):
        return f"the {label} did not fail (exit {result.returncode}: {last})"
    if expected not in last:
        return f"the {label} failed for another reason: {last}"
    return None


def selftest(netlist):
    work = BUILD / "scan" / "selftest"
    graph = check_shares.read_netlist(netlist, work / "netlist", prefix="scan")
    chains, faults = trace_chains(graph)
    if faults:
        raise ChainFault("the base netlist already fails: " + "; ".join(faults))
    report_chains(chains)
    good_chains = work / "good_chains.json"
    good_chains.write_text(json.dumps({"netlist": str(netlist), "chains": chains}, indent=1))
    text = Path(netlist).read_text(errors="replace")

    # Cut one link in the middle of chain 5
    cut_stage = chains[5]["stages"][chains[5]["length"] // 2]
    cut_path = work / "broken_cut.v"
    cut_path.write_text(rewire(text, {cut_stage: "1'b0"}))
    say(f"broken netlist: the SI pin of {cut_stage} (chain 5) is tied low")

    # Cross chains 2 and 3 in their middles
    first = chains[2]["stages"][chains[2]["length"] // 2]
    second = chains[3]["stages"][chains[3]["length"] // 2]
    nets = si_nets(text, {first, second})
    crossed_path = work / "broken_crossed.v"
    crossed_path.write_text(rewire(text, {first: nets[second], second: nets[first]}))
    say(f"broken netlist: the SI nets of {first} (chain 2) and {second} (chain 3) are swapped")

    problems = [
        run_broken(["--netlist", str(cut_path), "--work", str(work / "cut")], "cut", "netlist with a cut link"),
        run_broken(["--netlist", str(crossed_path), "--work", str(work / "crossed")], "crossed",
                   "netlist with crossed chains"),
        run_broken(["--netlist", str(cut_path), "--chains", str(good_chains), "--work", str(work / "cut_simulated")],
                   "wrong bits", "netlist with a cut link, simulated against the intact chain description"),
    ]
    return [problem for problem in problems if problem]


def main():
    parser = argparse.ArgumentParser(description="Scan shift simulation through every chain of a stitched netlist")
    parser.add_argument("--netlist", required=True, help="scan-stitched netlist (placed or final)")
    parser.add_argument("--chains", help="chain description to simulate against, instead of tracing the netlist")
    parser.add_argument("--work", help="folder for the simulation")
    parser.add_argument("--selftest", action="store_true",
                        help="check copies of the netlist with a cut link and with crossed chains, which must fail")
    arguments = parser.parse_args()
    start = time.time()
    netlist = Path(arguments.netlist).resolve()

    if arguments.selftest:
        try:
            problems = selftest(netlist)
        except (ChainFault, *FAILURES) as failure:
            print(f"SCAN SELFTEST FAIL ({failure})")
            return 1
        if problems:
            print(f"SCAN SELFTEST FAIL ({'; '.join(problems)})")
            return 1
        say("every broken netlist failed as it must")
        print(f"SCAN SELFTEST PASS ({time.time() - start:.0f} s)")
        return 0

    work = Path(arguments.work) if arguments.work else BUILD / "scan" / netlist.stem
    try:
        if not netlist.is_file():
            raise ChainFault(f"missing netlist {netlist}")
        faults = check(netlist, work, arguments.chains)
    except (ChainFault, *FAILURES) as failure:
        print(f"SCAN FAIL ({failure})")
        return 1
    seconds = time.time() - start
    if faults:
        for fault in faults:
            say("fault: " + fault)
        print(f"SCAN FAIL ({'; '.join(faults[:3])}{'; ...' if len(faults) > 3 else ''}; {seconds:.0f} s)")
        return 1
    print(f"SCAN PASS ({CHAINS} chains shifted; {seconds:.0f} s)")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:
        print(f"SCAN FAIL (crashed: {type(error).__name__}: {error})", flush=True)
        sys.exit(1)
