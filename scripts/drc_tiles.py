#!/usr/bin/env python3
# ============================================================================
#  drc_tiles.py   the kit's extra DRC rules on tiles of the final GDS
# ============================================================================
#
# Written to stand in for two decks of the kit's extra rules that the
# sign-off command runs flat on the whole die, and that did not finish
# there while the rows held 1- and 2-site fillers (the extra front-end
# rules and the latch-up rules LU.c and LU.c1; runs/r10). It runs the
# kit's own extra-rule deck unchanged, flat and on one thread, on square
# tiles of the layout instead of on the whole die.
#
# Each tile is an interior of --tile um and a border of --border um all
# round it, clipped from the layout's top cell. The clip cuts shapes at the
# border's outer edge, and the deck marks those cut ends; a rule whose
# reach is below the border marks them only inside the border. So a marker
# counts when its box touches the tile's interior, and the interiors cover
# the die without gaps. A marker on an interior's edge can count in both
# tiles; equal markers are counted once.
#
# The kit's SRAM macros are left out (their instances are deleted before
# clipping), as the sign-off command takes the kit's macros as black boxes.
#
# A tile's result counts only when its run exited with 0, its report reads
# and its log holds the deck's closing line. Any marker, any tile that did
# not run to its end, or any unreadable file is a failure (exit 1). The
# figures go to OUT/summary.txt, and each tile's report and log stay in
# OUT/tiles/.
#
# Needs the klayout Python module ($PYTHON_EXE here) and klayout on PATH.

import argparse
import collections
import concurrent.futures
import hashlib
import math
import os
import subprocess
import sys
import time

try:
    import klayout.db as kdb
    import klayout.rdb as krdb
except ImportError:
    sys.exit("FAIL drc_tiles: no klayout Python module; run it with $PYTHON_EXE")

DONE_LINE = "KLayout DRC run for maximum ruleSet completed"


def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()


def write_tiles(args, tile_dir):
    """Clip the layout into tiles; return [(name, interior DBox, gds path)]."""
    layout = kdb.Layout()
    layout.read(args.gds)
    tops = list(layout.each_top_cell())
    if len(tops) != 1:
        raise RuntimeError("%s has %d top cells, not one" % (args.gds, len(tops)))
    top = layout.cell(tops[0])
    if args.top and top.name != args.top:
        raise RuntimeError("top cell is %s, not %s" % (top.name, args.top))
    left_out = 0
    for instance in list(top.each_inst()):
        name = layout.cell(instance.cell_index).name
        if any(name.startswith(prefix) for prefix in args.leave_out):
            instance.delete()
            left_out += 1
    die = top.dbbox()
    columns = max(1, math.ceil(die.width() / args.tile - 1e-9))
    rows = max(1, math.ceil(die.height() / args.tile - 1e-9))
    tiles = []
    for row in range(rows):
        for column in range(columns):
            name = "t%02d_%02d" % (column, row)
            if args.only and name not in args.only:
                continue
            left = die.left + column * args.tile
            bottom = die.bottom + row * args.tile
            interior = kdb.DBox(left, bottom,
                                min(left + args.tile, die.right),
                                min(bottom + args.tile, die.top))
            clip = interior.enlarged(args.border, args.border)
            index = layout.clip(top.cell_index(), clip.to_itype(layout.dbu))
            cell = layout.cell(index)
            cell.name = "tile_" + name
            path = os.path.join(tile_dir, name + ".gds")
            options = kdb.SaveLayoutOptions()
            options.select_cell(index)
            # No date records, so that an unchanged tile keeps its digest
            options.gds2_write_timestamps = False
            layout.write(path, options)
            shapes = sum(1 for _ in cell.begin_shapes_rec(layout.layer(1, 0)))
            tiles.append((name, interior, clip, path, shapes))
            layout.prune_cell(index, -1)
    return tiles, left_out, (columns, rows), die


def run_tile(args, name, path):
    """Run the deck on one tile; return (name, status, seconds)."""
    report = path[:-4] + ".lyrdb"
    log = path[:-4] + ".log"
    stamp = path[:-4] + ".sum"
    key = "%s %s %s\n" % (digest(path), digest(args.deck), args.mode)
    if (os.path.exists(stamp) and open(stamp).read() == key
            and os.path.exists(report) and os.path.exists(log)
            and DONE_LINE in open(log, errors="replace").read()):
        return name, "kept", 0.0
    for stale in (report, log, stamp):
        if os.path.exists(stale):
            os.remove(stale)
    command = ["klayout", "-b", "-r", args.deck,
               "-rd", "input=" + path, "-rd", "report=" + report,
               "-rd", "topcell=tile_" + name, "-rd", "run_mode=" + args.mode,
               "-rd", "threads=1", "-rd", "log=" + log,
               "-rd", "no_recommended=false"]
    start = time.time()
    with open(path[:-4] + ".out", "w") as out:
        result = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT)
    seconds = time.time() - start
    if result.returncode != 0:
        return name, "exit %d" % result.returncode, seconds
    if not os.path.exists(log) or DONE_LINE not in open(log, errors="replace").read():
        return name, "no closing line in its log", seconds
    if not os.path.exists(report):
        return name, "no report", seconds
    with open(stamp, "w") as out:
        out.write(key)
    return name, "ran", seconds


def markers(report, interior, clip):
    """Return ({(rule, box)} touching the interior, [(rule, distance from
    the clip's outer edge in um)] of the markers left in the border)."""
    database = krdb.ReportDatabase("")
    database.load(report)
    inside, border = set(), []
    for item in database.each_item():
        rule = database.category_by_id(item.category_id()).name()
        box = kdb.DBox()
        for value in item.each_value():
            if value.is_box():
                box += value.box()
            elif value.is_polygon():
                box += value.polygon().bbox()
            elif value.is_edge_pair():
                box += value.edge_pair().bbox()
            elif value.is_edge():
                box += value.edge().bbox()
            elif value.is_path():
                box += value.path().bbox()
        if box.empty():
            raise RuntimeError("%s: a marker of %s has no shape" % (report, rule))
        if box.overlaps(interior) or box.touches(interior):
            inside.add((rule, str(box)))
        else:
            border.append((rule, min(box.left - clip.left, clip.right - box.right,
                                     box.bottom - clip.bottom, clip.top - box.top)))
    return inside, border


def main():
    parser = argparse.ArgumentParser(description="the kit's extra DRC rules on tiles")
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", default="")
    parser.add_argument("--deck", required=True, help="the kit's extra-rule deck")
    parser.add_argument("--out", required=True)
    parser.add_argument("--tile", type=float, default=400.0)
    parser.add_argument("--border", type=float, default=30.0)
    parser.add_argument("--jobs", type=int, default=8)
    parser.add_argument("--mode", default="flat", choices=["flat", "deep"])
    parser.add_argument("--leave-out", action="append", default=[],
                        help="prefix of macro cells to leave out")
    parser.add_argument("--only", action="append", default=[],
                        help="run only this tile (tXX_YY); the result is then partial")
    args = parser.parse_args()

    # The deck takes a relative report path as relative to its input's
    # folder, so every path handed to it is absolute.
    args.out = os.path.abspath(args.out)
    args.deck = os.path.abspath(args.deck)
    summary_path = os.path.join(args.out, "summary.txt")
    tile_dir = os.path.join(args.out, "tiles")
    os.makedirs(tile_dir, exist_ok=True)
    if os.path.exists(summary_path):
        os.remove(summary_path)
    for path in (args.gds, args.deck):
        if not os.path.isfile(path):
            sys.exit("FAIL drc_tiles: no file %s" % path)

    start = time.time()
    tiles, left_out, grid, die = write_tiles(args, tile_dir)
    if not tiles:
        sys.exit("FAIL drc_tiles: no tile to run")
    clipped = time.time() - start

    failures = []
    results = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        jobs = [pool.submit(run_tile, args, name, path)
                for name, _, _, path, shapes in tiles]
        for job in concurrent.futures.as_completed(jobs):
            name, status, seconds = job.result()
            results[name] = (status, seconds)
            print("%s %s %.0f s" % (name, status, seconds), flush=True)
            if status not in ("ran", "kept"):
                failures.append("%s: %s" % (name, status))

    found = set()
    per_tile = {}
    borders = []
    for name, interior, clip, path, shapes in tiles:
        if name in [f.split(":")[0] for f in failures]:
            continue
        try:
            inside, border = markers(path[:-4] + ".lyrdb", interior, clip)
        except Exception as error:  # an unreadable report fails the check
            failures.append("%s: report not read (%s)" % (name, error))
            continue
        per_tile[name] = (len(inside), len(border))
        found |= inside
        borders += border

    rules = collections.Counter(rule for rule, _ in found)
    lines = [
        "drc_tiles: %s, top cell %s" % (args.gds, args.top or "(the one top cell)"),
        "deck: %s, %s mode, one thread a tile" % (args.deck, args.mode),
        "die: %s um; tiles %d x %d of %.0f um, border %.0f um; %d run%s"
        % (die, grid[0], grid[1], args.tile, args.border, len(tiles),
           " (partial: --only)" if args.only else ""),
        "macro instances left out: %d (prefixes %s)" % (left_out, " ".join(args.leave_out) or "none"),
        "clipping %.0f s, whole run %.0f s" % (clipped, time.time() - start),
        "",
        "tile      Activ shapes  status  seconds  markers inside  left in border",
    ]
    for name, interior, clip, path, shapes in tiles:
        status, seconds = results.get(name, ("not run", 0.0))
        inside, border = per_tile.get(name, ("-", "-"))
        lines.append("%-8s  %12d  %-6s  %7.0f  %14s  %14s"
                     % (name, shapes, status, seconds, inside, border))
    lines.append("")
    # The markers left in the borders should be the clip's cut ends; their
    # largest distance from the cut is printed to show it.
    border_rules = collections.Counter(rule for rule, _ in borders)
    lines.append("markers left in the borders: %d, at most %.3f um from the cut"
                 % (len(borders), max((d for _, d in borders), default=0.0)))
    lines.append("  most: " + ", ".join("%s %d" % item for item in border_rules.most_common(8)))
    lines.append("markers inside the tiles' interiors: %d" % len(found))
    for rule, count in sorted(rules.items()):
        lines.append("  %s %d" % (rule, count))
    for failure in failures:
        lines.append("tile failed: " + failure)
    verdict = "PASS" if not found and not failures else "FAIL"
    if args.only and verdict == "PASS":
        verdict = "PARTIAL"
    lines.append("%s drc_tiles: %d markers, %d tiles failed, %d of %d tiles run"
                 % (verdict, len(found), len(failures), len(tiles), grid[0] * grid[1]))
    with open(summary_path, "w") as out:
        out.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    sys.exit(0 if verdict == "PASS" else 1)


if __name__ == "__main__":
    main()
