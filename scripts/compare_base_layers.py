#!/usr/bin/env python3
# ============================================================================
#  compare_base_layers.py   front-end layers of two GDS files compared
# ============================================================================

import argparse
import collections
import sys
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as db

BACK_END = ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2",
            "Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2")
SHOWN = 5


class Failure(Exception):
    pass


def read_layer_names(path):
    """Names by (layer, datatype), and the layer numbers of the back end."""
    try:
        root = ElementTree.parse(path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        raise Failure("cannot read layer properties %s: %s" % (path, error))
    names = {}
    back_end = {}
    for entry in root.iter("properties"):
        name = entry.findtext("name")
        source = entry.findtext("source")
        if not name or not source:
            continue
        layer, datatype = source.split("@")[0].split("/")
        names[(int(layer), int(datatype))] = name
        base = name.split(".")[0]
        if base in BACK_END:
            back_end.setdefault(base, set()).add(int(layer))
    missing = [base for base in BACK_END if base not in back_end]
    if missing:
        raise Failure("%s names no layer for %s" % (path, ", ".join(missing)))
    for base, numbers in back_end.items():
        if len(numbers) != 1:
            raise Failure("%s gives %s more than one layer number" % (path, base))
    return names, {base: numbers.pop() for base, numbers in back_end.items()}


def read_layout(path, top_name):
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise Failure("cannot read %s: %s" % (path, error))
    tops = layout.top_cells()
    if top_name:
        top = layout.cell(top_name)
        if top is None:
            raise Failure("%s has no cell %s" % (path, top_name))
    elif len(tops) == 1:
        top = tops[0]
    else:
        raise Failure("%s has %d top cells; name one with --top" % (path, len(tops)))
    return layout, top


def front_end_layers(layout, back_end_numbers):
    layers = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.layer not in back_end_numbers:
            layers[(info.layer, info.datatype)] = index
    return layers


def own_shapes(cell, index):
    """Polygons as a region, texts as sorted strings, and the shape count."""
    shapes = cell.shapes(index)
    texts = sorted(str(shape.text) for shape in shapes.each(db.Shapes.STexts))
    return db.Region(shapes), texts, shapes.size()


def front_end_cells(layout, layers):
    """Indexes of the cells that hold front-end shapes, themselves or below."""
    holding = set()
    for index in layout.each_cell_bottom_up():
        cell = layout.cell(index)
        if any(not cell.shapes(layer).is_empty() for layer in layers.values()) \
                or any(child in holding for child in cell.each_child_cell()):
            holding.add(index)
    return holding


def placements(layout, top, holding):
    """Placements in the top cell of cells with front-end shapes, by name and transformation."""
    counted = collections.Counter()
    left_out = 0
    for instance in top.each_inst():
        if instance.cell_index not in holding:
            left_out += instance.size()
            continue
        key = (layout.cell_name(instance.cell_index), str(instance.cplx_trans))
        if instance.is_regular_array():
            key += (str(instance.a), str(instance.b), instance.na, instance.nb)
        counted[key] += 1
    return counted, left_out


def compare(arguments):
    start = time.time()
    names, back_end = read_layer_names(arguments.layer_properties)
    back_end_numbers = set(back_end.values())
    first, first_top = read_layout(arguments.first, arguments.top)
    second, second_top = read_layout(arguments.second, arguments.top)
    if first_top.name != second_top.name:
        raise Failure("top cells differ: %s and %s" % (first_top.name, second_top.name))

    first_layers = front_end_layers(first, back_end_numbers)
    second_layers = front_end_layers(second, back_end_numbers)
    keys = sorted(set(first_layers) | set(second_layers))
    if not keys:
        raise Failure("no front-end layer in either file")
    print("back-end layers left out: %s" % ", ".join(
        "%s %d" % (base, number) for base, number in sorted(back_end.items(), key=lambda item: item[1])))
    print("front-end layers compared (%d): %s" % (len(keys), ", ".join(
        "%s %d/%d" % (names.get(key, "unnamed"), key[0], key[1]) for key in keys)))

    differences = []

    # Placements in the top cell
    first_holding = front_end_cells(first, first_layers)
    second_holding = front_end_cells(second, second_layers)
    first_placed, first_left_out = placements(first, first_top, first_holding)
    second_placed, second_left_out = placements(second, second_top, second_holding)
    placed_count = sum(first_placed.values())
    if placed_count == 0:
        raise Failure("%s places no cell with front-end shapes" % arguments.first)
    only_first = first_placed - second_placed
    only_second = second_placed - first_placed
    for label, only in (("only in first", only_first), ("only in second", only_second)):
        for key in sorted(only)[:SHOWN]:
            differences.append("placement %s: %s %s" % (label, key[0], " ".join(str(part) for part in key[1:])))
        if len(only) > SHOWN:
            differences.append("placement %s: %d more" % (label, sum(only.values()) - SHOWN))
    print("placements in %s: %d and %d of cells with front-end shapes compared, "
          "%d and %d of other cells left out" % (first_top.name, placed_count, sum(second_placed.values()),
                                                first_left_out, second_left_out))

    # Own shapes of every cell, the top cell included
    cell_names = sorted({first.cell_name(index) for index in first_holding}
                        | {second.cell_name(index) for index in second_holding})
    shape_count = 0
    top_count = 0
    cell_differences = 0
    for name in cell_names:
        first_cell = first.cell(name)
        second_cell = second.cell(name)
        for key in keys:
            sides = []
            for layout_cell, layers in ((first_cell, first_layers), (second_cell, second_layers)):
                if layout_cell is None or key not in layers:
                    sides.append((db.Region(), [], 0))
                else:
                    sides.append(own_shapes(layout_cell, layers[key]))
            (first_region, first_texts, first_size), (second_region, second_texts, second_size) = sides
            shape_count += first_size
            if name == first_top.name:
                top_count += first_size
            if first_size == 0 and second_size == 0:
                continue
            if first_size != second_size or first_texts != second_texts \
                    or not (first_region ^ second_region).is_empty():
                cell_differences += 1
                if cell_differences <= SHOWN:
                    differences.append("cell %s, %s %d/%d: %d and %d shapes, %d texts differ, xor area %.3f um2" % (
                        name, names.get(key, "unnamed"), key[0], key[1], first_size, second_size,
                        len(set(first_texts) ^ set(second_texts)),
                        (first_region ^ second_region).area() * first.dbu * first.dbu))
    if cell_differences > SHOWN:
        differences.append("cells: %d more layers of cells differ" % (cell_differences - SHOWN))
    if shape_count == 0:
        raise Failure("%s holds no front-end shape" % arguments.first)
    print("cells compared: %d, front-end shapes: %d, of which %d in %s" % (
        len(cell_names), shape_count, top_count, first_top.name))

    print("time: %.0f s" % (time.time() - start))
    if differences:
        for line in differences:
            print("  " + line)
        print("FAIL front-end layers differ: %s and %s" % (arguments.first, arguments.second))
        return 1
    print("PASS front-end layers equal: %s and %s" % (arguments.first, arguments.second))
    return 0


def main():
    parser = argparse.ArgumentParser(description="Compare two GDS files below Metal1.")
    parser.add_argument("first")
    parser.add_argument("second")
    parser.add_argument("--layer-properties", required=True,
                        help="KLayout layer properties of the kit (.lyp)")
    parser.add_argument("--top", help="top cell; the single top cell by default")
    arguments = parser.parse_args()
    try:
        return compare(arguments)
    except Failure as error:
        print("FAIL %s" % error)
        return 1


if __name__ == "__main__":
    sys.exit(main())
