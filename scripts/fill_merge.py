#!/usr/bin/env python3
# ============================================================================
#  fill_merge.py   Activ fill into the streamed GDS, without dates
# ============================================================================
#
# The metal fill lives in the layout database and reaches the streamed GDS
# through the DEF. Activ has no layer in the database, so its fill is added
# here to the top cell, from the GDS that the fill step wrote. The metal
# fill of the streamed GDS must equal that of the fill GDS, shape for shape.
# The output is written without date stamps, so that two builds of one
# layout give equal files.
#
# Exit 0 when the GDS was written, 1 on any difference or failure.

import argparse
import sys

import klayout.db as db

# (layer, datatype) of each filler layer, and whether the database holds it
FILLERS = [
    ("Activ", (1, 22), False),
    ("Metal1", (8, 22), True),
    ("Metal2", (10, 22), True),
    ("Metal3", (30, 22), True),
    ("Metal4", (50, 22), True),
    ("Metal5", (67, 22), True),
    ("TopMetal1", (126, 22), True),
]


def top_cell(layout, name, path):
    cell = layout.cell(name)
    if cell is None:
        raise RuntimeError(f"no top cell {name} in {path}")
    return cell


def region(layout, cell, layer):
    index = layout.find_layer(*layer)
    if index is None:
        return db.Region()
    return db.Region(cell.begin_shapes_rec(index))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--gds", required=True, help="GDS streamed from the database")
    parser.add_argument("--fill", required=True, help="GDS of the fill alone")
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.gds)
    cell = top_cell(layout, args.top, args.gds)
    fill = db.Layout()
    fill.read(args.fill)
    fill_cell = top_cell(fill, args.top, args.fill)
    if abs(layout.dbu - fill.dbu) > 1e-12:
        raise RuntimeError(f"database units differ: {layout.dbu} and {fill.dbu}")

    failed = False
    print("layer       shapes in fill   shapes streamed   result")
    for name, layer, in_database in FILLERS:
        wanted = region(fill, fill_cell, layer)
        streamed = region(layout, cell, layer)
        if wanted.is_empty():
            print(f"{name:<10} {0:16d} {streamed.count():17d}   FAIL no fill")
            failed = True
            continue
        if in_database:
            difference = wanted ^ streamed
            verdict = "equal" if difference.is_empty() else f"FAIL {difference.count()} differing shapes"
            failed |= not difference.is_empty()
        elif not streamed.is_empty():
            verdict = "FAIL fill already streamed"
            failed = True
        else:
            cell.shapes(layout.layer(*layer)).insert(wanted)
            verdict = "added"
        print(f"{name:<10} {wanted.count():16d} {streamed.count():17d}   {verdict}")
    if failed:
        print("FAIL fill_merge: the streamed fill is not the computed fill")
        return 1

    options = db.SaveLayoutOptions()
    options.gds2_write_timestamps = False
    layout.write(args.out, options)
    print(f"wrote {args.out}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:  # any failure is a failure of the run
        print(f"FAIL fill_merge: {error}")
        sys.exit(1)
