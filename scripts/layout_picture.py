#!/usr/bin/env python3
"""Layout picture"""

import argparse
import sys

import klayout.db as kdb
import klayout.lay as klay


def def_components(path, pattern):
    """Return the origins in um of the placed components whose names contain pattern."""
    origins = []
    units = None
    in_components = False
    with open(path) as channel:
        for line in channel:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS" and len(words) >= 4:
                units = float(words[3])
            elif words[0] == "COMPONENTS":
                in_components = True
            elif words[:2] == ["END", "COMPONENTS"]:
                break
            elif in_components and words[0] == "-" and pattern in words[1]:
                if "(" not in words or units is None:
                    sys.exit(f"layout_picture: cannot read the place of {words[1]} in {path}")
                at = words.index("(")
                origins.append((float(words[at + 1]) / units, float(words[at + 2]) / units))
    return origins


def main():
    parser = argparse.ArgumentParser(description="Render the top cell of a GDS to a small PNG")
    parser.add_argument("gds")
    parser.add_argument("png")
    parser.add_argument("--size", type=int, default=800)
    parser.add_argument("--layers", default="", help="GDS layer numbers to show, comma-separated (default: all)")
    parser.add_argument("--mark-def", help="DEF whose components matching --mark are drawn as markers")
    parser.add_argument("--mark", default="", help="substring of the component names to mark")
    parser.add_argument("--mark-um", type=float, default=4.0, help="marker size in um")
    args = parser.parse_args()

    # Load the layout
    view = klay.LayoutView()
    view.load_layout(args.gds, True)
    layout = view.cellview(0).layout()
    tops = layout.top_cells()
    if len(tops) != 1:
        sys.exit(f"layout_picture: {args.gds} has {len(tops)} top cells, not one")
    top = tops[0]
    print(f"layout_picture: {args.gds}, top cell {top.name}, "
          f"{top.bbox().width() * layout.dbu:.2f} x {top.bbox().height() * layout.dbu:.2f} um", flush=True)

    # Keep the chosen layers
    if args.layers:
        shown = {int(number) for number in args.layers.split(",")}
        iterator = view.begin_layers()
        while not iterator.at_end():
            node = iterator.current()
            node.visible = node.source_layer in shown
            view.set_layer_properties(iterator, node)
            iterator.next()

    # Mark the chosen cells
    # The cells are a few sites wide, under one pixel of the picture, so each
    # one is drawn as a filled square of --mark-um on a layer of its own.
    if args.mark_def:
        marks = def_components(args.mark_def, args.mark)
        if not marks:
            sys.exit(f"layout_picture: no component of {args.mark_def} matches {args.mark!r}")
        marker_layer = layout.layer(kdb.LayerInfo(1000, 0, "marks"))
        half = args.mark_um / 2
        for x, y in marks:
            top.shapes(marker_layer).insert(kdb.DBox(x - half, y - half, x + half, y + half))
        node = klay.LayerPropertiesNode()
        node.source = "1000/0@1"
        node.fill_color = 0xFF00FF
        node.frame_color = 0xFF00FF
        node.dither_pattern = 0
        view.insert_layer(view.end_layers(), node)
        print(f"layout_picture: {len(marks)} cells marked", flush=True)

    # Render
    view.max_hier()
    view.zoom_fit()
    view.save_image(args.png, args.size, args.size)
    print(f"layout_picture: wrote {args.png} ({args.size} x {args.size})", flush=True)


if __name__ == "__main__":
    main()
