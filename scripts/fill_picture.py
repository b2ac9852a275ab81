#!/usr/bin/env python3
# ============================================================================
#  fill_picture.py   picture of the filled GDS in one window
# ============================================================================
#
# Draws a window of the final GDS with the platform's layer properties, so
# that the fill between the drawn shapes can be seen.
#
# Usage: fill_picture.py GDS LAYER_PROPERTIES OUT.png X1 Y1 X2 Y2 [LAYER ...]
# The window is in um. With layer names given (Metal2, Metal3 ...), only
# those layers' drawing, pin and filler datatypes are shown. Exit 1 on an
# unreadable input or an empty window.

import sys

import klayout.db as db
import klayout.lay as lay


def main():
    if len(sys.argv) < 8:
        sys.exit("usage: fill_picture.py GDS LYP OUT X1 Y1 X2 Y2 [LAYER ...]")
    gds, lyp, out = sys.argv[1:4]
    x1, y1, x2, y2 = (float(v) for v in sys.argv[4:8])
    names = set(sys.argv[8:])
    if x2 <= x1 or y2 <= y1:
        sys.exit("fill_picture: empty window")

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    try:
        view.load_layout(gds, True)
    except RuntimeError as error:
        sys.exit("fill_picture: cannot read %s: %s" % (gds, error))
    view.load_layer_props(lyp)
    if names:
        shown = 0
        iterator = view.begin_layers()
        while not iterator.at_end():
            node = iterator.current()
            base = node.name.split(".")[0] if node.name else ""
            keep = base in names and node.name.split(".")[-1] in ("drawing", "pin", "filler")
            node.visible = keep
            shown += keep
            iterator.next()
        if shown == 0:
            sys.exit("fill_picture: no layer of %s in %s" % (", ".join(sorted(names)), lyp))
    view.max_hier()
    view.zoom_box(db.DBox(x1, y1, x2, y2))
    view.save_image(out, 900, 900)
    print("fill_picture: %s, window (%.1f, %.1f) to (%.1f, %.1f) um" % (out, x1, y1, x2, y2))


if __name__ == "__main__":
    main()
