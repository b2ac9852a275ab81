#!/usr/bin/env python3
# ============================================================================
#  check_outline.py   outline and utilization against the floorplan
# ============================================================================

import argparse
import re
import sys

CORE_WIDTH_UM = 2885.76
CORE_HEIGHT_UM = 2060.10
SIZE_TOLERANCE_UM = 0.01
ASPECT = 1.4
ASPECT_TOLERANCE = 0.01
UTILIZATION = 0.53
UTILIZATION_TOLERANCE = 0.02
MACROS = 14

results = []


def check(name, passed, text):
    results.append((name, passed))
    print("%s %-12s %s" % ("PASS" if passed else "FAIL", name, text))


def finish():
    failed = sum(1 for _, passed in results if not passed)
    print("outline: %d passed, %d failed" % (len(results) - failed, failed))
    return 1 if failed else 0


def read_lef_sizes(paths):
    sizes, classes = {}, {}
    for path in paths:
        macro = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] in ("MACRO", "SITE") and len(words) == 2:
                macro = words[1]
            elif macro and words[0] == "CLASS" and macro not in classes:
                classes[macro] = " ".join(w for w in words[1:] if w != ";")
            elif macro and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = None
    return sizes, classes


def read_def(path):
    text = open(path).read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    die = re.search(r"^DIEAREA((?:\s*\(\s*-?\d+\s+-?\d+\s*\))+)\s*;", text, re.M)
    components = re.search(r"^COMPONENTS (\d+) ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not (units and die and components):
        raise ValueError("%s lacks UNITS, DIEAREA or COMPONENTS" % path)
    scale = float(units.group(1))
    corners = [(int(x) / scale, int(y) / scale)
               for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", die.group(1))]

    rows = []
    for match in re.finditer(r"^ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+(\S+)\s+DO\s+(\d+)\s+BY\s+(\d+)"
                             r"\s+STEP\s+(\d+)\s+(\d+)", text, re.M):
        rows.append((match.group(1), int(match.group(2)) / scale, int(match.group(3)) / scale,
                     int(match.group(5)), int(match.group(6)), int(match.group(7)) / scale,
                     int(match.group(8)) / scale))

    placed = []
    statements = [s.split() for s in components.group(2).split(";") if s.strip()]
    if len(statements) != int(components.group(1)):
        raise ValueError("COMPONENTS declares %s, the section holds %d"
                         % (components.group(1), len(statements)))
    for words in statements:
        status = [w for w in ("PLACED", "FIXED", "FIRM", "COVER") if w in words]
        if words[0] != "-" or not status:
            placed.append((words[1] if len(words) > 1 else "?", words[2] if len(words) > 2 else "?", None))
            continue
        at = words.index(status[0])
        placed.append((words[1], words[2],
                       (int(words[at + 2]) / scale, int(words[at + 3]) / scale, words[at + 5])))
    return corners, rows, placed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    arguments = parser.parse_args()

    try:
        sizes, classes = read_lef_sizes(arguments.lef)
        corners, rows, components = read_def(arguments.def_file)
    except (OSError, ValueError) as error:
        check("inputs", False, str(error))
        return finish()

    # Die
    xs, ys = sorted({x for x, _ in corners}), sorted({y for _, y in corners})
    rectangle = len(xs) == 2 and len(ys) == 2 and len(corners) in (2, 4)
    width, height = xs[-1] - xs[0], ys[-1] - ys[0]
    check("rectangle", rectangle, "die %s, %.2f x %.2f um"
          % ("a rectangle" if rectangle else "of %d corners" % len(corners), width, height))
    aspect = width / height
    check("aspect", abs(aspect - ASPECT) <= ASPECT_TOLERANCE,
          "die %.3f:1, target %.1f:1 +- %.2f" % (aspect, ASPECT, ASPECT_TOLERANCE))

    # Core from the rows
    if not rows:
        check("core", False, "the DEF has no rows")
        return finish()
    missing = sorted({r[0] for r in rows if r[0] not in sizes})
    if missing:
        check("core", False, "row site %s is in no LEF" % missing[0])
        return finish()
    core = [min(r[1] for r in rows), min(r[2] for r in rows), 0.0, 0.0]
    for site, x, y, count_x, count_y, step_x, step_y in rows:
        site_width, site_height = sizes[site]
        core[2] = max(core[2], x + (count_x - 1) * step_x + site_width)
        core[3] = max(core[3], y + (count_y - 1) * step_y + site_height)
    core_width, core_height = core[2] - core[0], core[3] - core[1]
    check("core", abs(core_width - CORE_WIDTH_UM) <= SIZE_TOLERANCE_UM
          and abs(core_height - CORE_HEIGHT_UM) <= SIZE_TOLERANCE_UM,
          "core %.2f x %.2f um from %d rows, plan %.2f x %.2f um (%.3f:1)"
          % (core_width, core_height, len(rows), CORE_WIDTH_UM, CORE_HEIGHT_UM, core_width / core_height))

    # Utilization over macros and cells, fill and decap left out
    unplaced = [c for c in components if c[2] is None]
    unknown = sorted({c[1] for c in components if c[1] not in sizes})
    macro_area = cell_area = 0.0
    macros = cells = spacers = 0
    outside = []
    for name, master, place in components:
        if master not in sizes or place is None:
            continue
        kind = classes.get(master, "")
        if kind.startswith("CORE SPACER"):
            spacers += 1
            continue
        w, h = sizes[master]
        x, y, orient = place
        if orient in ("E", "W", "FE", "FW"):
            w, h = h, w
        if x < xs[0] or y < ys[0] or x + w > xs[-1] + 1e-6 or y + h > ys[-1] + 1e-6:
            outside.append(name)
        if kind.startswith("BLOCK"):
            macro_area += w * h
            macros += 1
        else:
            cell_area += w * h
            cells += 1
    check("placed", not unplaced and not unknown and not outside and macros == MACROS,
          "%d macros, %d cells, %d fill and decap; %d unplaced, %d outside the die, %d of unknown masters%s"
          % (macros, cells, spacers, len(unplaced), len(outside), len(unknown),
             " (%s)" % (unknown[0] if unknown else unplaced[0][0] if unplaced else outside[0])
             if unplaced or unknown or outside else ""))
    utilization = (macro_area + cell_area) / (core_width * core_height)
    check("utilization", abs(utilization - UTILIZATION) <= UTILIZATION_TOLERANCE,
          "%.2f%% = (%.0f um2 macros + %.0f um2 cells) / %.0f um2 core, target %.0f%% +- %.0f points"
          % (100 * utilization, macro_area, cell_area, core_width * core_height,
             100 * UTILIZATION, 100 * UTILIZATION_TOLERANCE))

    return finish()


if __name__ == "__main__":
    sys.exit(main())
