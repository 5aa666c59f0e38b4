#!/usr/bin/env python3
"""Clock trunk wires in a routed DEF"""

import argparse
import collections
import re
import sys

# The trunk, the root and the first two levels carry the rule (flow/cts.tcl);
# the third level and the leaves do not.
NET_PATTERN = re.compile(r"^(clk|clk_(trunk|root|node[12])_[0-9]+_net)$")


def parse(path):
    """Return (dbu, default widths, rule widths, nets) from a DEF"""
    text = open(path).read()
    dbu = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    rules = {}
    block = re.search(r"NONDEFAULTRULES \d+ ;(.*?)END NONDEFAULTRULES", text, re.S)
    if block:
        for rule in re.finditer(r"-\s+(\S+)(.*?);", block.group(1), re.S):
            widths = {layer: int(width) for layer, width in
                      re.findall(r"\+ LAYER (\S+)\s+WIDTH (\d+)", rule.group(2))}
            rules[rule.group(1)] = widths
    nets = {}
    section = re.search(r"\nNETS \d+ ;(.*?)END NETS", text, re.S)
    if not section:
        raise SystemExit(f"clock wires: no NETS section in {path}")
    for entry in section.group(1).split(";"):
        match = re.match(r"\s*-\s+(\S+)", entry)
        if not match:
            continue
        name = match.group(1).replace("\\", "")
        if not NET_PATTERN.match(name):
            continue
        rule = re.search(r"\+ NONDEFAULTRULE (\S+)", entry)
        lengths = collections.Counter()
        for layer, points in re.findall(r"(?:ROUTED|NEW)\s+(M\d)\s+((?:\(\s*[-\d*]+\s+[-\d*]+(?:\s+[-\d]+)?\s*\)\s*)+)", entry):
            coords = re.findall(r"\(\s*([-\d*]+)\s+([-\d*]+)", points)
            last = None
            for x, y in coords:
                x = last[0] if x == "*" else int(x)
                y = last[1] if y == "*" else int(y)
                if last is not None:
                    lengths[layer] += abs(x - last[0]) + abs(y - last[1])
                last = (x, y)
        nets[name] = (rule.group(1) if rule else None, lengths)
    return dbu, rules, nets


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--rule", default="clock_trunk")
    parser.add_argument("--min-share", type=float, default=0.9,
                        help="least share of each trunk net's wire on M6 and M7")
    parser.add_argument("--min-length", type=float, default=10.0,
                        help="nets shorter than this (um) are held to the rule only, since "
                             "their via stacks from the pins outweigh the M6 and M7 wire")
    args = parser.parse_args()

    dbu, rules, nets = parse(args.def_file)
    if not nets:
        print("clock wires: FAIL (no trunk nets found)")
        return 1
    widths = rules.get(args.rule)
    print(f"clock wires: {len(nets)} trunk nets in {args.def_file}")
    if widths is None:
        print(f"clock wires: FAIL (rule {args.rule} not in the DEF)")
        return 1
    print("rule " + args.rule + ": " + ", ".join(f"{layer} {width / dbu:.3f} um"
                                                for layer, width in sorted(widths.items())))
    total = collections.Counter()
    faults = 0
    for name, (rule, lengths) in sorted(nets.items()):
        wire = sum(lengths.values())
        upper = lengths["M6"] + lengths["M7"]
        share = upper / wire if wire else 0.0
        total.update(lengths)
        status = "ok"
        if rule != args.rule:
            status = f"rule {rule}"
            faults += 1
        elif share < args.min_share and wire / dbu >= args.min_length:
            status = f"only {share:.0%} on M6 and M7"
            faults += 1
        layers = " ".join(f"{layer} {length / dbu:.1f}" for layer, length in sorted(lengths.items()))
        print(f"  {name:22s} {wire / dbu:8.1f} um  {layers}  {status}")
    all_wire = sum(total.values())
    print("all trunk nets: " + " ".join(f"{layer} {length / dbu:.1f} um"
                                         for layer, length in sorted(total.items()))
          + f", {(total['M6'] + total['M7']) / max(all_wire, 1):.1%} on M6 and M7")
    if faults:
        print(f"clock wires: FAIL ({faults} trunk nets off the rule or off M6 and M7)")
        return 1
    print("clock wires: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
