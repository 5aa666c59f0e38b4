#!/usr/bin/env python3
"""Compare two GDSII streams record by record, leaving out the dates.

KLayout stamps the library's and each structure's creation and modification
dates (records BGNLIB and BGNSTR), so two GDS files written from the same
database differ in those bytes alone.  This script walks the records of both
files and prints how many bytes differ outside those two record types.

Exit status: 0 when the files have the same records and differ only in dates,
1 when they differ elsewhere (or in length or record layout), 2 when a file
cannot be read as GDSII.
"""
import sys

DATE_RECORDS = (0x01, 0x05)  # BGNLIB, BGNSTR
ENDLIB = 0x04


def records(data, name):
    """Yield (offset, length, record type) for every record up to ENDLIB."""
    i = 0
    while i < len(data):
        if i + 4 > len(data):
            raise ValueError(f"{name}: record header cut off at byte {i}")
        length = int.from_bytes(data[i:i + 2], "big")
        rtype = data[i + 2]
        if length < 4 or i + length > len(data):
            raise ValueError(f"{name}: bad record length {length} at byte {i}")
        yield i, length, rtype
        i += length
        if rtype == ENDLIB:
            return
    raise ValueError(f"{name}: no ENDLIB record")


def main(argv):
    if len(argv) != 3:
        print("usage: gds_diff.py A.gds B.gds", file=sys.stderr)
        return 2
    try:
        a = open(argv[1], "rb").read()
        b = open(argv[2], "rb").read()
        ra = list(records(a, argv[1]))
        rb = list(records(b, argv[2]))
    except (OSError, ValueError) as err:
        print(f"gds_diff: {err}", file=sys.stderr)
        return 2
    if [(o, l, t) for o, l, t in ra] != [(o, l, t) for o, l, t in rb] or len(a) != len(b):
        print(f"gds_diff: record layout differs ({len(ra)} and {len(rb)} records)")
        return 1
    dates = other = 0
    for offset, length, rtype in ra:
        if a[offset:offset + length] == b[offset:offset + length]:
            continue
        n = sum(1 for k in range(offset, offset + length) if a[k] != b[k])
        if rtype in DATE_RECORDS:
            dates += n
        else:
            other += n
    print(f"gds_diff: {len(ra)} records, {dates} bytes differ in dates, {other} elsewhere")
    return 0 if other == 0 else 1


if __name__ == "__main__":
    sys.exit(main(sys.argv))
