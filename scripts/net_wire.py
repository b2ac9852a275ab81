#!/usr/bin/env python3
# ============================================================================
#  net_wire.py   routed wire length of named nets in a DEF
# ============================================================================

import argparse
import re
import sys

POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)")


def net_statements(path, names):
    """The text of each named net's statement in the NETS section."""
    found = {}
    inside = False
    current = None
    with open(path) as stream:
        for line in stream:
            if line.startswith("NETS "):
                inside = True
                continue
            if line.startswith("END NETS"):
                break
            if not inside:
                continue
            if line.lstrip().startswith("- "):
                name = line.split()[1]
                current = name if name in names else None
                if current:
                    found[current] = []
            if current:
                found[current].append(line)
                if line.rstrip().endswith(";"):
                    current = None
    return found


def wire_length(lines, units):
    """Routed length by layer in um, from the ROUTED and NEW segments."""
    layers = {}
    text = " ".join(lines)
    for segment in re.split(r"\+ ROUTED|\bNEW\b", text)[1:]:
        words = segment.split()
        if not words:
            continue
        layer = words[0]
        points = POINT.findall(segment)
        x, y = None, None
        for px, py in points:
            nx = x if px == "*" else int(px)
            ny = y if py == "*" else int(py)
            if x is not None:
                layers[layer] = layers.get(layer, 0.0) + (abs(nx - x) + abs(ny - y)) / units
            x, y = nx, ny
    return layers


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("nets", nargs="+", help="net names as the DEF writes them")
    args = parser.parse_args()

    units = None
    with open(args.def_path) as stream:
        for line in stream:
            match = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
            if match:
                units = int(match.group(1))
                break
    if units is None:
        print("net_wire: no UNITS DISTANCE MICRONS in %s" % args.def_path)
        return 1

    statements = net_statements(args.def_path, set(args.nets))
    missing = [name for name in args.nets if name not in statements]
    total = 0.0
    print("%-48s %10s  %s" % ("net", "wire um", "by layer"))
    for name in args.nets:
        if name in missing:
            continue
        layers = wire_length(statements[name], units)
        length = sum(layers.values())
        total += length
        detail = ", ".join("%s %.1f" % (layer, value) for layer, value in sorted(layers.items()))
        print("%-48s %10.1f  %s" % (name, length, detail))
    print("%-48s %10.1f" % ("total", total))
    for name in missing:
        print("net_wire: no net %s in %s" % (name, args.def_path))
    return 1 if missing else 0


if __name__ == "__main__":
    sys.exit(main())
