#!/usr/bin/env python3
# ============================================================================
#  fill_shapes.py   density fill shapes for the final layout
# ============================================================================
#
# Computes rectangular fill on the kit's filler datatypes (Activ, Metal1 to
# Metal5, TopMetal1) for the top cell of a GDS that holds no fill, and
# writes it as a GDS of its own (fill alone, in a top cell of the same
# name) and as a list of metal rectangles for the layout database.
# TopMetal2 is left to the chip.
#
# Each layer has its own widths, spacing and keep-outs, taken from the
# kit's fill rules (width 1 to 5 um on Activ and Metal1 to Metal5, 5 to 10
# um on TopMetal1; the keep-outs of the rules AFil.c to AFil.i, MnFil.c
# and MnFil.d, TM1Fil.c and TM1Fil.d). Metal fill keeps 1 um from drawn
# metal, where the rules allow 0.42 um, and 2 um from clock wires, to keep
# its coupling to signals small, and its slots are 0.8 um wide, which
# holds every metal's density 2 points or more below the global maximum.
# The free area is the die, less a band at its edge (2 um for Activ, 10 um
# for the metals, so that the chip's routes reach the pins), less every
# keep-out grown by its spacing, less the macros' outlines grown by 2 um,
# and for Activ less the standard cells' outlines grown by 1 um. The fill
# is the free area less every part narrower than the minimum width, cut
# by slots after every maximum width in x and in y (a grid from the die's
# lower-left corner), less the parts that the cut left narrower than the
# minimum width. Sizing keeps right angles square, so the fill stays
# Manhattan and on the grid. A shape that a width or space check of its
# own tile still marks (a diagonal neck, two close corners) is dropped,
# and the rest are cut into rectangles.
#
# The die is cut into tiles for each layer, whose edges lie in the middle
# of that layer's slots, so that no fill shape crosses a tile's edge and
# the tiles give the same fill as one run over the whole die. Tiles run in
# parallel (--jobs) and are written in their order, so the result does not
# depend on the number of jobs.
#
# The summary gives, for each layer, the area of its drawn shapes and of
# the fill, as a share of the die. It is an estimate for the run; the
# kit's density deck is the reading.
#
# Exit 0 when the outputs were written, 1 on any failure (a tile that
# raised, an unreadable input, a missing top cell, an input that already
# holds fill, no clock wires).

import argparse
import multiprocessing
import os
import sys
import time

import klayout.db as db

# name, drawn (layer, datatype) list, filler (layer, datatype), minimum
# and maximum fill width (um), spacing between fill shapes (um), keep-outs
# as ((layer, datatype), grow um), standard cell outlines as a keep-out
LAYERS = [
    ("Activ", [(1, 0)], (1, 22), 1.0, 5.0, 0.42,
     [((1, 0), 0.42), ((1, 23), 0.0), ((6, 0), 1.1), ((5, 0), 1.1),
      ((31, 0), 1.0), ((32, 0), 1.0), ((26, 0), 1.0), ((46, 21), 1.5)],
     True),
    ("Metal1", [(8, 0), (8, 2)], (8, 22), 1.0, 5.0, 0.8,
     [((8, 0), 1.0), ((8, 2), 1.0), ((8, 23), 0.0), ((26, 0), 1.0)], False),
    ("Metal2", [(10, 0), (10, 2)], (10, 22), 1.0, 5.0, 0.8,
     [((10, 0), 1.0), ((10, 2), 1.0), ((10, 23), 0.0), ((26, 0), 1.0)], False),
    ("Metal3", [(30, 0), (30, 2)], (30, 22), 1.0, 5.0, 0.8,
     [((30, 0), 1.0), ((30, 2), 1.0), ((30, 23), 0.0), ((26, 0), 1.0)], False),
    ("Metal4", [(50, 0), (50, 2)], (50, 22), 1.0, 5.0, 0.8,
     [((50, 0), 1.0), ((50, 2), 1.0), ((50, 23), 0.0), ((26, 0), 1.0)], False),
    ("Metal5", [(67, 0), (67, 2)], (67, 22), 1.0, 5.0, 0.8,
     [((67, 0), 1.0), ((67, 2), 1.0), ((67, 23), 0.0), ((26, 0), 1.0)], False),
    ("TopMetal1", [(126, 0), (126, 2)], (126, 22), 5.0, 10.0, 3.0,
     [((126, 0), 3.0), ((126, 2), 3.0), ((126, 23), 0.0), ((26, 0), 4.9)], False),
]

MACRO_GROW = 2.0      # um around each macro's outline
EDGE_MARGIN = 2.0     # um inside the die's edge, Activ
EDGE_BAND = 10.0      # um inside the die's edge, metals
CLOCK_SPACE = 2.0     # um from clock wires

_state = {}


def um(value, dbu):
    return int(round(value / dbu))


def load(gds, top):
    layout = db.Layout()
    layout.read(gds)
    cell = layout.cell(top)
    if cell is None:
        raise RuntimeError(f"no top cell {top} in {gds}")
    return layout, cell


def read_clock_wires(path):
    """Clock wire boxes by layer name, in database units."""
    wires = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if len(words) != 5:
                raise RuntimeError(f"{path}:{number}: unparsed line")
            wires.setdefault(words[0], []).append(tuple(int(v) for v in words[1:]))
    if not wires:
        raise RuntimeError(f"no clock wires in {path}")
    return wires


def init_worker(gds, top, macro_prefixes, die, clock_wires):
    layout, cell = load(gds, top)
    _state["layout"] = layout
    _state["cell"] = cell
    _state["die"] = die
    _state["macro_prefixes"] = macro_prefixes
    dbu = layout.dbu
    # Clock wires go into a cell of their own, whose shape tree finds those
    # near a tile quickly
    clocks = db.Layout()
    clocks.dbu = dbu
    clock_cell = clocks.create_cell("clock_wires")
    for name, boxes in read_clock_wires(clock_wires).items():
        shapes = clock_cell.shapes(clocks.layer(name))
        for box in boxes:
            shapes.insert(db.Box(*box))
    _state["clocks"] = (clocks, clock_cell)
    macros = db.Region()
    for inst in cell.each_inst():
        if inst.cell.name.startswith(macro_prefixes):
            macros.insert(inst.bbox())
    _state["macros"] = macros.merged().sized(um(MACRO_GROW, dbu), 5)


def cell_outlines(box):
    """Outlines of the standard cells that touch a box."""
    outlines = db.Region()
    for inst in _state["cell"].each_overlapping_inst(box):
        if not inst.cell.name.startswith(_state["macro_prefixes"]):
            outlines.insert(inst.bbox())
    return outlines


def clock_keepout(name, box):
    """Clock wires of a layer near a box, grown by their spacing."""
    clocks, clock_cell = _state["clocks"]
    index = clocks.find_layer(name)
    if index is None:
        return db.Region()
    grow = um(CLOCK_SPACE, clocks.dbu)
    wires = db.Region(clock_cell.begin_shapes_rec_touching(index, box.enlarged(grow, grow)))
    return wires.sized(grow, 5)


def shapes(layer, box):
    layout, cell = _state["layout"], _state["cell"]
    index = layout.find_layer(layer[0], layer[1])
    if index is None:
        return db.Region()
    region = db.Region(cell.begin_shapes_rec_touching(index, box))
    region.merge()
    return region


def slots(area, origin, pitch, gap):
    """Gaps of width 'gap' after every 'pitch - gap' of fill, both ways."""
    region = db.Region()
    x0, y0 = origin
    k = (area.left - x0) // pitch - 1
    while x0 + k * pitch < area.right:
        left = x0 + k * pitch + pitch - gap
        region.insert(db.Box(left, area.bottom, left + gap, area.top))
        k += 1
    k = (area.bottom - y0) // pitch - 1
    while y0 + k * pitch < area.top:
        bottom = y0 + k * pitch + pitch - gap
        region.insert(db.Box(area.left, bottom, area.right, bottom + gap))
        k += 1
    return region


def opened(region, width):
    """The region less every part narrower than 'width'. Sizing mode 5
    keeps right-angled corners square (the default cuts them at 45
    degrees, which leaves fill narrower than the minimum width)."""
    half = width // 2
    return region.sized(-half, 5).sized(half, 5)


def fill_tile(task):
    """Fill of one layer in one tile. The tile's edges lie in the middle of
    the layer's slots, so that no fill shape crosses them."""
    layer_index, (tl, tb, tr, tt) = task
    name, drawn, filler, wmin, wmax, space, keepouts, keep_cells = LAYERS[layer_index]
    layout = _state["layout"]
    dbu = layout.dbu
    die = _state["die"]
    tile = db.Box(tl, tb, tr, tt)
    edge = um(EDGE_MARGIN if keep_cells else EDGE_BAND, dbu)
    inner = db.Region(die.enlarged(-edge, -edge))
    margin = um(wmax + 2 * space + 5.0, dbu)
    view = tile.enlarged(margin, margin)
    blocked = db.Region()
    for layer, grow in keepouts:
        region = shapes(layer, view)
        blocked += region.sized(um(grow, dbu), 5) if grow > 0 else region
    blocked += _state["macros"] & db.Region(view)
    blocked += clock_keepout(name, view) & db.Region(view)
    if keep_cells:
        grow = um(1.0, dbu)
        blocked += (cell_outlines(view.enlarged(grow, grow)).sized(grow, 5)) & db.Region(view)
    blocked.merge()
    free = (db.Region(view) & inner) - blocked
    w = um(wmin, dbu)
    pitch = um(wmax + space, dbu)
    fill = opened(free, w) - slots(view, (die.left, die.bottom), pitch, um(space, dbu))
    fill = opened(fill, w) & db.Region(tile)
    fill.merge()
    # A diagonal neck between two parts of a shape can still be narrower
    # than the minimum width, and two corners closer than the spacing: such
    # shapes are dropped.
    bad = fill.width_check(w).polygons(1) + fill.space_check(um(space, dbu)).polygons(1)
    fill = fill.not_interacting(bad)
    drawn_region = db.Region()
    for layer in drawn:
        drawn_region += shapes(layer, tile)
    drawn_region.merge()
    drawn_area = (drawn_region & db.Region(tile)).area()
    rectangles = []
    for poly in fill.each():
        if poly.is_box():
            pieces = [poly.bbox()]
        else:
            pieces = [p.bbox() for p in poly.decompose_trapezoids(db.Polygon.TD_htrapezoids)]
        rectangles.extend((b.left, b.bottom, b.right, b.top) for b in pieces)
    return layer_index, rectangles, drawn_area, fill.area()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--gds", required=True, help="final GDS without fill")
    parser.add_argument("--top", required=True)
    parser.add_argument("--clock-wires", required=True, help="clock wire boxes by layer")
    parser.add_argument("--out", required=True, help="GDS of the fill alone")
    parser.add_argument("--rects", required=True, help="metal fill rectangles to write")
    parser.add_argument("--summary", required=True, help="text summary to write")
    parser.add_argument("--tile", type=float, default=200.0, help="tile size, um")
    parser.add_argument("--jobs", type=int, default=8)
    parser.add_argument("--macro-prefix", action="append", default=[])
    args = parser.parse_args()

    start = time.time()
    layout, cell = load(args.gds, args.top)
    dbu = layout.dbu
    for _, _, filler, *_ in LAYERS:
        index = layout.find_layer(filler[0], filler[1])
        if index is not None and not cell.begin_shapes_rec(index).at_end():
            raise RuntimeError(f"{args.gds} already holds fill on {filler[0]}/{filler[1]}")
    read_clock_wires(args.clock_wires)
    die = cell.bbox()
    tasks = []
    for layer_index, (name, _, _, wmin, wmax, space, _, _) in enumerate(LAYERS):
        pitch = um(wmax + space, dbu)
        half_gap = um(space, dbu) // 2
        step = max(1, int(round(args.tile / (wmax + space)))) * pitch
        # tile edges in the middle of a slot: x0 + k * pitch - gap / 2
        edges_x = list(range(die.left - half_gap, die.right, step)) + [die.right]
        edges_y = list(range(die.bottom - half_gap, die.top, step)) + [die.top]
        edges_x[0], edges_y[0] = die.left, die.bottom
        for y in range(len(edges_y) - 1):
            for x in range(len(edges_x) - 1):
                tasks.append((layer_index, (edges_x[x], edges_y[y], edges_x[x + 1], edges_y[y + 1])))

    totals = {name: [0, 0, 0] for name, *_ in LAYERS}
    fills = {name: [] for name, *_ in LAYERS}
    initargs = (args.gds, args.top, tuple(args.macro_prefix), die, args.clock_wires)
    with multiprocessing.Pool(args.jobs, initializer=init_worker, initargs=initargs) as pool:
        done = 0
        for layer_index, rectangles, drawn_area, fill_area in pool.imap(fill_tile, tasks):
            name = LAYERS[layer_index][0]
            fills[name].extend(rectangles)
            totals[name][0] += drawn_area
            totals[name][1] += fill_area
            totals[name][2] += len(rectangles)
            done += 1
            if done % 200 == 0:
                print(f"  {done} of {len(tasks)} tiles, {time.time() - start:.0f} s", flush=True)

    # Fill alone, in a top cell of the design's name
    output = db.Layout()
    output.dbu = dbu
    top = output.create_cell(args.top)
    with open(args.rects, "w") as handle:
        for name, _, filler, *_ in LAYERS:
            shapes = top.shapes(output.layer(filler[0], filler[1]))
            for box in fills[name]:
                shapes.insert(db.Box(*box))
                if name != "Activ":
                    handle.write("%s %d %d %d %d\n" % (name, *box))
    options = db.SaveLayoutOptions()
    options.gds2_write_timestamps = False
    output.write(args.out, options)

    die_area = die.area()
    lines = [f"fill_shapes: {args.gds}, top cell {args.top}",
             f"die: {die.to_dtype(dbu)} um; {len(tasks)} layer tiles of about {args.tile:g} um, {args.jobs} jobs",
             f"macro prefixes: {', '.join(args.macro_prefix) or 'none'}",
             "layer       drawn %   fill %   total %    shapes"]
    for name, (drawn_area, fill_area, count) in totals.items():
        lines.append(f"{name:<10} {100.0 * drawn_area / die_area:8.2f} {100.0 * fill_area / die_area:8.2f}"
                     f" {100.0 * (drawn_area + fill_area) / die_area:9.2f} {count:9d}")
    lines.append(f"wrote {args.out} and {args.rects} in {time.time() - start:.0f} s")
    with open(args.summary, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:  # any failure is a failure of the run
        print(f"FAIL fill_shapes: {error}")
        sys.exit(1)
