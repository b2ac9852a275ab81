#!/usr/bin/env python3
# ============================================================================
#  check_spares.py   spare cell groups in the final layout
# ============================================================================
#
# Reads the final DEF and the cell LEFs. A spare is an instance named
# spare_gNN_KIND_n, and its tie cells are spare_gNN_tie_n. The check fails
# when a spare is of the wrong cell, is not fixed in place (the DEF writes firm as fixed), has an input that
# is not on its own group's tie net, has an output that is connected, or
# shares a net with a cell that is not a spare, when a group misses part
# of the mix, when the spares' share of the logic cell area lies outside
# the bounds, or when a logic cell lies farther than the bound from the
# nearest group's centroid. It prints the count by kind, the area share
# and the largest distance for each top-level unit, and can write the
# spare map for the hand-off. Spares that a metal-only change connects
# (--changes, the change file) must have every input on a signal net and
# a loaded output instead, and the map marks them as used.

import argparse
import math
import os
import re
import sys
from collections import defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_floorplan import read_def, read_lef_sizes  # noqa: E402
from netlist import NetlistError, read_lef_pins  # noqa: E402

# Kind, cell and count in every group; clock gates stand in some groups
MIX = {
    "sdff": ("sg13g2_sdfrbpq_1", 2),
    "nand2": ("sg13g2_nand2_1", 2),
    "nor2": ("sg13g2_nor2_1", 2),
    "aoi21": ("sg13g2_a21oi_1", 1),
    "oai21": ("sg13g2_o21ai_1", 1),
    "xor2": ("sg13g2_xor2_1", 1),
    "mux2": ("sg13g2_mux2_1", 1),
    "inv": ("sg13g2_inv_1", 2),
    "buf": ("sg13g2_buf_1", 2),
}
GATE = ("icg", "sg13g2_slgcp_1")
TIE = ("tie", "sg13g2_tielo", "L_LO")
TIE_FANOUT = 8
NAME = re.compile(r"^spare_g(\d+)_([a-z0-9]+)_(\d+)$")
PHYSICAL = ("sg13g2_fill_", "sg13g2_decap_", "sg13g2_antennanp")

failures = []


def fail(text):
    failures.append(text)
    print("FAIL spares: %s" % text)


def status_of(path):
    """Placement status of each component, read from the DEF text."""
    text = open(path).read()
    match = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not match:
        raise SystemExit("check_spares: no COMPONENTS section in %s" % path)
    status = {}
    for statement in match.group(1).split(";"):
        words = statement.split()
        if not words:
            continue
        found = [w for w in ("PLACED", "FIXED", "FIRM", "COVER", "UNPLACED") if w in words]
        status[words[1]] = found[0] if found else "UNPLACED"
    return status


def read_changes(path):
    """Spare instances that the change file connects."""
    found = set()
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise SystemExit("check_spares: %s" % error)
    for number, line in enumerate(lines, 1):
        words = line.split("#")[0].split()
        if not words:
            continue
        if words[0] not in ("create_net", "disconnect", "connect"):
            raise SystemExit("check_spares: %s line %d: unknown change '%s'" % (path, number, words[0]))
        if words[0] == "connect":
            if len(words) != 3 or "/" not in words[1]:
                raise SystemExit("check_spares: %s line %d: '%s' is not 'connect PIN NET'" % (path, number, line))
            instance = words[1].rsplit("/", 1)[0]
            if NAME.match(instance):
                found.add(instance)
    if not found:
        raise SystemExit("check_spares: %s connects no spare" % path)
    return found


def centre(components, sizes, name):
    cell, place = components[name]
    width, height = sizes[cell]
    x, y, orient = place
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return x + width / 2, y + height / 2


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--max-distance", type=float, required=True,
                        help="largest distance from a logic cell to a group, um")
    parser.add_argument("--area-share", type=float, nargs=2, required=True,
                        metavar=("MIN", "MAX"), help="spare share of logic area, %%")
    parser.add_argument("--gates", type=int, nargs=2, required=True,
                        metavar=("MIN", "MAX"), help="spare clock gates")
    parser.add_argument("--map", help="spare map to write (CSV)")
    parser.add_argument("--changes", help="change file of a metal-only ECO")
    args = parser.parse_args()
    used = read_changes(args.changes) if args.changes else set()

    try:
        directions, _ = read_lef_pins(args.lef)
    except NetlistError as error:
        raise SystemExit("check_spares: %s" % error)
    sizes, _ = read_lef_sizes(args.lef)
    _, components, _, loads, net_of = read_def(args.def_path)
    status = status_of(args.def_path)

    # Spares by group and kind
    groups = defaultdict(lambda: defaultdict(list))
    spares = {}
    for name, (cell, place) in components.items():
        if not name.startswith("spare_"):
            continue
        match = NAME.match(name)
        if not match:
            fail("%s does not follow spare_gNN_KIND_n" % name)
            continue
        group, kind = int(match.group(1)), match.group(2)
        expected = {k: c for k, (c, _) in MIX.items()}
        expected[GATE[0]] = GATE[1]
        expected[TIE[0]] = TIE[1]
        if kind not in expected:
            fail("%s is of no known kind" % name)
            continue
        if cell != expected[kind]:
            fail("%s is a %s, not a %s" % (name, cell, expected[kind]))
        if place is None or status.get(name) not in ("FIRM", "FIXED"):
            fail("%s is %s, not fixed in place" % (name, status.get(name, "missing")))
        groups[group][kind].append(name)
        spares[name] = (group, kind, cell)
    if not groups:
        fail("the layout holds no spare cells")
    for name in sorted(used - set(spares)):
        fail("the change connects %s, which is no spare of the layout" % name)

    # Spares in use
    for name in sorted(used & set(spares)):
        group, kind, cell = spares[name]
        for pin, direction in directions[cell].items():
            if pin in ("VDD", "VSS") or direction not in ("INPUT", "OUTPUT"):
                continue
            net = net_of.get((name, pin))
            if net is None:
                fail("%s/%s of a used spare is unconnected" % (name, pin))
                continue
            others = [(i, p) for i, p in loads[net] if (i, p) != (name, pin)]
            if direction == "OUTPUT":
                if not others:
                    fail("%s/%s of a used spare drives no load" % (name, pin))
            elif any(i in spares and spares[i][1] == TIE[0] for i, _ in others):
                fail("%s/%s of a used spare is still on tie net %s" % (name, pin, net))
            print("used %s/%s on %s" % (name, pin, net))

    # Connections
    for name, (group, kind, cell) in spares.items():
        if name in used:
            continue
        for pin, direction in directions[cell].items():
            if pin in ("VDD", "VSS"):
                continue
            net = net_of.get((name, pin))
            if direction == "OUTPUT" and kind != TIE[0]:
                if net is not None:
                    fail("%s/%s drives net %s" % (name, pin, net))
                continue
            if direction != "INPUT":
                continue
            if net is None:
                fail("%s/%s is unconnected" % (name, pin))
                continue
            drivers = [(i, p) for i, p in loads[net] if (i, p) != (name, pin)
                       and i in spares and spares[i][1] == TIE[0]]
            if len(drivers) != 1 or spares[drivers[0][0]][0] != group or drivers[0][1] != TIE[2]:
                fail("%s/%s is on %s, not on a tie of its own group" % (name, pin, net))
    ties = {net for (i, p), net in net_of.items() if i in spares and spares[i][1] == TIE[0]}
    for net in sorted(ties):
        outsiders = [i for i, _ in loads[net] if i not in spares]
        if outsiders:
            fail("tie net %s reaches %s, which is not a spare" % (net, outsiders[0]))
        if len(loads[net]) - 1 > TIE_FANOUT:
            fail("tie net %s has a fanout of %d" % (net, len(loads[net]) - 1))

    # Mix
    counts = defaultdict(int)
    for group, kinds in sorted(groups.items()):
        for kind, (cell, count) in MIX.items():
            if len(kinds.get(kind, [])) != count:
                fail("group %02d holds %d %s, not %d" % (group, len(kinds.get(kind, [])), kind, count))
        for kind, names in kinds.items():
            counts[kind] += len(names)
    if not args.gates[0] <= counts[GATE[0]] <= args.gates[1]:
        fail("%d spare clock gates, not %d to %d" % (counts[GATE[0]], *args.gates))

    # Area share
    def area(cell):
        return sizes[cell][0] * sizes[cell][1]

    logic = [n for n, (c, p) in components.items()
             if n not in spares and c in sizes and sizes[c][1] < 10
             and not c.startswith(PHYSICAL)]
    logic_area = sum(area(components[n][0]) for n in logic)
    spare_area = sum(area(cell) for _, _, cell in spares.values())
    share = 100.0 * spare_area / logic_area if logic_area else 0.0
    if not args.area_share[0] <= share <= args.area_share[1]:
        fail("spares take %.2f%% of the logic area, not %.1f to %.1f%%" % (share, *args.area_share))

    # Distance to the nearest group
    centroids = []
    for group, kinds in sorted(groups.items()):
        points = [centre(components, sizes, n) for names in kinds.values() for n in names]
        centroids.append((sum(p[0] for p in points) / len(points),
                          sum(p[1] for p in points) / len(points)))
    by_unit = defaultdict(lambda: (0.0, ""))
    for name in logic:
        x, y = centre(components, sizes, name)
        distance = min(math.hypot(x - cx, y - cy) for cx, cy in centroids) if centroids else math.inf
        unit = name.split(".")[0] if "." in name else "(top)"
        if distance > by_unit[unit][0]:
            by_unit[unit] = (distance, name)
    worst = max(by_unit.values()) if by_unit else (math.inf, "")
    if worst[0] > args.max_distance:
        fail("%s lies %.1f um from the nearest group, over %.1f um" % (worst[1], worst[0], args.max_distance))

    # Report
    print("spare groups: %d" % len(groups))
    print("%-8s %-18s %6s" % ("kind", "cell", "count"))
    for kind in list(MIX) + [GATE[0], TIE[0]]:
        cell = MIX[kind][0] if kind in MIX else (GATE[1] if kind == GATE[0] else TIE[1])
        print("%-8s %-18s %6d" % (kind, cell, counts[kind]))
    print("spare area %.0f um2 of %.0f um2 logic area (%.2f%%)" % (spare_area, logic_area, share))
    print("%-28s %12s" % ("unit", "distance um"))
    for unit, (distance, _) in sorted(by_unit.items()):
        print("%-28s %12.1f" % (unit, distance))
    print("largest distance %.1f um (%s), bound %.1f um" % (worst[0], worst[1], args.max_distance))
    print("spares in use: %d of %d" % (len(used & set(spares)), len(spares)))
    if args.map:
        with open(args.map, "w") as handle:
            handle.write("group,instance,kind,cell,x_um,y_um,orientation,use\n")
            for name, (group, kind, cell) in sorted(spares.items(), key=lambda item: (item[1][0], item[0])):
                x, y, orient = components[name][1]
                use = "used" if name in used else "free"
                handle.write("%d,%s,%s,%s,%.3f,%.3f,%s,%s\n" % (group, name, kind, cell, x, y, orient, use))
        print("spare map: %s, %d cells" % (args.map, len(spares)))
    if failures:
        print("check_spares: FAIL (%d)" % len(failures))
        return 1
    print("check_spares: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
