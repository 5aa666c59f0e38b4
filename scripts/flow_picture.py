#!/usr/bin/env python3
"""Placement picture, cells coloured by unit"""

import argparse
import struct
import sys
import zlib

COLOURS = {
    "sram": (150, 150, 150),
    "forward": (49, 104, 189),
    "backward": (200, 60, 50),
    "decoder": (60, 160, 80),
    "group": (235, 150, 40),
    "control": (140, 80, 170),
    "tap": (225, 225, 225),
    "other": (90, 90, 90),
    "tree": (20, 20, 20),
    "leaf_gate": (200, 60, 50),
    "leaf_buffer": (140, 80, 170),
    "gate_copy": (235, 150, 40),
    "level_buffer": (49, 104, 189),
    "register": (200, 200, 200),
}


def png(path, width, height, rows):
    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    raw = b"".join(b"\x00" + bytes(row) for row in rows)
    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        out.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("cells", help="lines of: kind x0 y0 x1 y1, in um; the first line is the die")
    parser.add_argument("image")
    parser.add_argument("--pixels", type=int, default=800)
    args = parser.parse_args()

    try:
        lines = [line.split() for line in open(args.cells) if line.strip()]
        boxes = [(kind, *map(float, box)) for kind, *box in lines]
    except (OSError, ValueError) as error:
        print(f"flow_picture: {args.cells}: {error}", file=sys.stderr)
        return 1
    if len(boxes) < 2 or boxes[0][0] != "die":
        print(f"flow_picture: {args.cells}: no die line or no cells", file=sys.stderr)
        return 1

    _, die_x0, die_y0, die_x1, die_y1 = boxes[0]
    scale = args.pixels / max(die_x1 - die_x0, die_y1 - die_y0)
    width = int((die_x1 - die_x0) * scale)
    height = int((die_y1 - die_y0) * scale)
    rows = [[255] * (3 * width) for _ in range(height)]

    # Paint macros first and cells over them, each at least one pixel.
    for kind, x0, y0, x1, y1 in sorted(boxes[1:], key=lambda box: (box[0] != "sram", box[0] != "register")):
        colour = COLOURS.get(kind, COLOURS["other"])
        left = int((x0 - die_x0) * scale)
        right = max(left + 1, int((x1 - die_x0) * scale))
        top = height - max(int((y0 - die_y0) * scale) + 1, int((y1 - die_y0) * scale))
        bottom = height - int((y0 - die_y0) * scale)
        for row in rows[max(0, top):min(height, bottom)]:
            for column in range(max(0, left), min(width, right)):
                row[3 * column:3 * column + 3] = colour

    png(args.image, width, height, rows)
    print(f"flow_picture: {len(boxes) - 1} boxes, wrote {args.image} ({width} x {height})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
