#!/usr/bin/env python3
# ============================================================================
#  compare_base_layers.py   Activ fill of two GDS files compared
# ============================================================================

import argparse
import sys
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as db

LAYER = "Activ"
SHOWN = 5


class Failure(Exception):
    pass


def read_datatypes(path):
    """Names of the Activ datatypes by (layer, datatype)."""
    try:
        root = ElementTree.parse(path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        raise Failure("cannot read layer properties %s: %s" % (path, error))
    names = {}
    for entry in root.iter("properties"):
        name = entry.findtext("name")
        source = entry.findtext("source")
        if not name or not source or name.split(".")[0] != LAYER:
            continue
        layer, datatype = source.split("@")[0].split("/")
        names[(int(layer), int(datatype))] = name
    numbers = {key[0] for key in names}
    if len(numbers) != 1:
        raise Failure("%s gives %s %d layer numbers" % (path, LAYER, len(numbers)))
    return numbers.pop(), names


def read_top(path, top_name):
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise Failure("cannot read %s: %s" % (path, error))
    top = layout.cell(top_name)
    if top is None:
        raise Failure("%s has no cell %s" % (path, top_name))
    return layout, top


def own_shapes(layout, top, number):
    """The top cell's own shapes on each datatype of the layer, as regions and counts."""
    shapes = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.layer != number or top.shapes(index).is_empty():
            continue
        cell_shapes = top.shapes(index)
        shapes[(info.layer, info.datatype)] = (db.Region(cell_shapes), cell_shapes.size())
    return shapes


def compare(arguments):
    start = time.time()
    number, names = read_datatypes(arguments.layer_properties)
    first, first_top = read_top(arguments.first, arguments.top)
    second, second_top = read_top(arguments.second, arguments.top)
    first_shapes = own_shapes(first, first_top, number)
    second_shapes = own_shapes(second, second_top, number)

    # Fill is drawn in the top cell alone
    if not first_shapes:
        raise Failure("%s has no %s shape in %s" % (arguments.first, LAYER, arguments.top))

    differences = []
    empty = (db.Region(), 0)
    for key in sorted(set(first_shapes) | set(second_shapes)):
        name = names.get(key, "%s unnamed" % LAYER)
        first_region, first_count = first_shapes.get(key, empty)
        second_region, second_count = second_shapes.get(key, empty)
        only_first = first_region - second_region
        only_second = second_region - first_region
        print("%s %d/%d in %s: %d and %d shapes, %.3f and %.3f um2 apart" % (
            name, key[0], key[1], arguments.top, first_count, second_count,
            only_first.area() * first.dbu * first.dbu, only_second.area() * second.dbu * second.dbu))
        if first_count == second_count and only_first.is_empty() and only_second.is_empty():
            continue
        differences.append("%s: %d and %d shapes" % (name, first_count, second_count))
        for label, region, dbu in (("first", only_first, first.dbu), ("second", only_second, second.dbu)):
            for polygon in list(region.each_merged())[:SHOWN]:
                box = polygon.bbox()
                differences.append("%s only in %s: (%.3f,%.3f;%.3f,%.3f) um" % (
                    name, label, box.left * dbu, box.bottom * dbu, box.right * dbu, box.top * dbu))

    print("time: %.0f s" % (time.time() - start))
    if differences:
        for line in differences:
            print("  " + line)
        print("FAIL %s fill differs: %s and %s" % (LAYER, arguments.first, arguments.second))
        return 1
    print("PASS %s fill equal: %s and %s" % (LAYER, arguments.first, arguments.second))
    return 0


def main():
    parser = argparse.ArgumentParser(description="Compare the Activ fill of two GDS files.")
    parser.add_argument("first")
    parser.add_argument("second")
    parser.add_argument("--layer-properties", required=True,
                        help="KLayout layer properties of the kit (.lyp)")
    parser.add_argument("--top", required=True, help="top cell, which holds the fill")
    arguments = parser.parse_args()
    try:
        return compare(arguments)
    except Failure as error:
        print("FAIL %s" % error)
        return 1


if __name__ == "__main__":
    sys.exit(main())
