#!/usr/bin/env python3
"""Worst setup paths of a placed design, by class"""

import argparse
import collections
import json
import re
import sys

CLASSES = (
    "trellis recursion loop",
    "SRAM read path",
    "input port",
    "output port",
    "clock-gate enable or control fan-out",
    "other",
)
ENGINE = re.compile(r"^(.*[./]u_(?:forward|backward))/(.+?)(\[\d+\])?\$")
CONTROL = re.compile(r"^(u_segment_ctrl|u_settings_sync|u_apb_regs)/|^g_group\[\d+\]\.u_lane_group/[^/]+$")


def instance(pin):
    return pin.rsplit("/", 1)[0] if "/" in pin else ""


def classify(start, end):
    start_cell = instance(start)
    end_cell = instance(end)
    if not start_cell:
        return "input port"
    if not end_cell:
        return "output port"
    if start_cell.endswith("u_ram"):
        return "SRAM read path"
    first = ENGINE.match(start_cell)
    last = ENGINE.match(end_cell)
    if first and last and first.group(1, 2) == last.group(1, 2):
        return "trellis recursion loop"
    if end.endswith("/ENA") or CONTROL.search(start_cell):
        return "clock-gate enable or control fan-out"
    return "other"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("paths", nargs="+", help="report_checks -format json output, the worst paths first")
    parser.add_argument("--count", type=int, default=20)
    args = parser.parse_args()

    # Read every report. The first gives the overall worst paths, the others
    # add the worst of classes that may not reach the first.
    reports = []
    for path in args.paths:
        try:
            text = open(path).read()
            checks = json.loads(text[text.index("{"):])["checks"]
        except (OSError, ValueError, KeyError) as error:
            print(f"flow_paths: {path}: {error}", file=sys.stderr)
            return 1
        reports.append(checks)
    if not reports[0]:
        print(f"flow_paths: {args.paths[0]}: no paths", file=sys.stderr)
        return 1

    paths = sorted(reports[0], key=lambda check: check["slack"])
    print(f"\nworst {args.count} setup paths")
    print(f"{'slack ps':>9s}  {'class':38s} startpoint -> endpoint")
    for check in paths[:args.count]:
        kind = classify(check["startpoint"], check["endpoint"])
        print(f"{check['slack'] * 1e12:9.1f}  {kind:38s} {check['startpoint']} -> {check['endpoint']}")

    seen = set()
    everything = []
    for check in [check for checks in reports for check in checks]:
        if check["endpoint"] not in seen:
            seen.add(check["endpoint"])
            everything.append(check)
    print(f"\nby class, over {len(everything)} reported endpoints")
    print(f"{'class':38s} {'paths':>6s} {'worst ps':>9s}")
    worst = collections.OrderedDict((kind, []) for kind in CLASSES)
    for check in everything:
        worst[classify(check["startpoint"], check["endpoint"])].append(check["slack"] * 1e12)
    for kind, slacks in worst.items():
        shown = f"{min(slacks):9.1f}" if slacks else f"{'-':>9s}"
        print(f"{kind:38s} {len(slacks):6d} {shown}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
