#!/usr/bin/env python3
# ============================================================================
#  activ_rows.py   size of the merged Activ polygons of a layout
# ============================================================================
#
# A reading, not a check: it explains how long a flat DRC run takes on the
# layout. The kit's standard cells and filler cells carry their well and
# substrate ties as Activ strips along the rails, and the cells' own Activ
# touches those strips, so in a flat run the strips of a row merge into one
# polygon as long as the row, with a tooth for each shape that touches it.
# A flat rule that takes such a polygon compares it with every shape along
# the row.
#
# Reads the GDS given, flattens Activ (1/0) below its top cell, merges it
# and prints the polygon count, the polygons longer than a limit and their
# vertex counts. Needs the klayout Python module ($PYTHON_EXE here).
#
#   $PYTHON_EXE scripts/activ_rows.py build/flow/final/uhuru_sme.gds

import argparse
import sys

try:
    import klayout.db as db
except ImportError:
    sys.exit("FAIL activ_rows: no klayout Python module; run it with $PYTHON_EXE")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("gds")
    parser.add_argument("--layer", default="1/0", help="layer/datatype (Activ)")
    parser.add_argument("--long-um", type=float, default=1000.0,
                        help="a polygon at least this wide or high counts as long")
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.gds)
    top = layout.top_cell()
    if top is None:
        sys.exit("FAIL activ_rows: %s has no single top cell" % args.gds)
    layer, datatype = (int(part) for part in args.layer.split("/"))
    index = layout.find_layer(layer, datatype)
    if index is None:
        sys.exit("FAIL activ_rows: %s holds no layer %s" % (args.gds, args.layer))

    region = db.Region(top.begin_shapes_rec(index))
    shapes = region.count()
    region.merge()
    long_limit = args.long_um / layout.dbu
    lengths = []
    points = []
    for polygon in region.each():
        box = polygon.bbox()
        if max(box.width(), box.height()) >= long_limit:
            lengths.append(max(box.width(), box.height()) * layout.dbu)
            points.append(polygon.num_points())

    print("layout %s, top cell %s, layer %s" % (args.gds, top.name, args.layer))
    print("shapes before merging %d, polygons after %d" % (shapes, region.count()))
    print("polygons at least %.0f um long: %d" % (args.long_um, len(points)))
    if points:
        points.sort(reverse=True)
        print("their length: %.2f to %.2f um" % (min(lengths), max(lengths)))
        print("their vertices: %d in all, most %d, median %d"
              % (sum(points), points[0], points[len(points) // 2]))


if __name__ == "__main__":
    main()
