#!/usr/bin/env python3
"""Copy a SPEF without the nets that a repair changed.

Usage: spef_keep.py IN.spef CHANGED_NETS OUT.spef

CHANGED_NETS holds one net name a line, as the database gives it. Every
*D_NET block whose net is listed is left out; the header and the name map
are copied whole. Names are compared without their escape characters, since
the database and the SPEF escape brackets and dots differently. The ECO
stage (flow/eco.tcl) reads the copy back, so that the nets that repair did
not change are timed on their extracted parasitics again.
"""

import sys


def plain(name):
    return name.replace("\\", "")


def main(argv):
    if len(argv) != 4:
        sys.exit("usage: spef_keep.py IN.spef CHANGED_NETS OUT.spef")
    source, changed_file, target = argv[1:]
    with open(changed_file) as handle:
        changed = {plain(line.strip()) for line in handle if line.strip()}
    names = {}
    kept = dropped = 0
    in_map = False
    skipping = False
    with open(source) as spef, open(target, "w") as out:
        for line in spef:
            if line.startswith("*NAME_MAP"):
                in_map = True
                out.write(line)
                continue
            if in_map:
                if line.startswith("*") and not line.startswith("*D_NET") and " " in line:
                    key, _, value = line.rstrip("\n").partition(" ")
                    if key[1:].isdigit():
                        names[key] = plain(value.strip())
                        out.write(line)
                        continue
                if line.strip() == "":
                    out.write(line)
                    continue
                in_map = False
            if line.startswith("*D_NET"):
                fields = line.split()
                if len(fields) < 3:
                    sys.exit(f"spef_keep: unreadable line: {line.strip()}")
                token = fields[1]
                name = names.get(token, plain(token)) if token.startswith("*") else plain(token)
                if token.startswith("*") and token not in names and token[1:].isdigit():
                    sys.exit(f"spef_keep: {token} is not in the name map")
                skipping = name in changed
                if skipping:
                    dropped += 1
                else:
                    kept += 1
            if not skipping:
                out.write(line)
            if line.startswith("*END"):
                skipping = False
    found = dropped
    print(f"spef_keep: {kept} nets kept, {dropped} changed nets left out "
          f"({len(changed)} listed, {len(changed) - found} of them new)")


if __name__ == "__main__":
    main(sys.argv)
