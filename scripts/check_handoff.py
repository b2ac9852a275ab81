#!/usr/bin/env python3
# ============================================================================
#  check_handoff.py   abstract and timing models against the routed block
# ============================================================================

import argparse
import os
import re
import subprocess
import sys
import tempfile

from netlist import Netlist, NetlistError

CORNERS = {
    "slow": {"voltage": 1.08, "temperature": 125.0},
    "typ":  {"voltage": 1.20, "temperature": 25.0},
    "fast": {"voltage": 1.32, "temperature": -40.0},
}
SPEED_ORDER = ["fast", "typ", "slow"]
TAP_LAYER = "TopMetal2"
TAPS_PER_RAIL = 5
SUPPLIES = ["VDD", "VSS"]
BLOCKED_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"]
TOLERANCE = 0.0005
ANTENNA_TOLERANCE = 0.001

failures = []


def fail(check, text):
    failures.append((check, text))


# ----------------------------------------------------------------------------
#  Netlist ports
# ----------------------------------------------------------------------------

def netlist_ports(path, top):
    ports = {}
    inside = False
    declaration = re.compile(r"^\s*(input|output|inout)\s*(\[(\d+):(\d+)\])?\s*([^;]+);")
    with open(path) as netlist:
        for line in netlist:
            if not inside:
                inside = re.match(r"^\s*module\s+%s\b" % re.escape(top), line) is not None
                continue
            if re.match(r"^\s*(endmodule|\w+\s+\\?\S+\s*\()", line) and not declaration.match(line):
                if ports:
                    break
            found = declaration.match(line)
            if not found:
                continue
            direction, bus, high, low, names = found.groups()
            for name in (n.strip() for n in names.split(",")):
                if bus:
                    step = 1 if int(high) >= int(low) else -1
                    for bit in range(int(low), int(high) + step, step):
                        ports["%s[%d]" % (name, bit)] = direction
                else:
                    ports[name] = direction
    return ports


def config_die(path):
    with open(path) as config:
        for line in config:
            found = re.match(r"^\s*export\s+DIE_AREA\s*=\s*(.+)$", line)
            if found:
                x0, y0, x1, y1 = (float(v) for v in found.group(1).split())
                return x1 - x0, y1 - y0
    raise SystemExit("no DIE_AREA in %s" % path)


# ----------------------------------------------------------------------------
#  LEF and DEF
# ----------------------------------------------------------------------------

def read_lef(path):
    macro = {"size": None, "pins": {}, "obs_layers": set(), "obs": {}}
    pin = None
    layer = None
    in_obs = False
    with open(path) as lef:
        for raw in lef:
            words = raw.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "SIZE":
                macro["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = {"direction": None, "shapes": [], "gate": 0.0, "diff": 0.0}
                macro["pins"][words[1]] = pin
            elif words[0] == "ANTENNAGATEAREA" and pin is not None:
                pin["gate"] += float(words[1])
            elif words[0] == "ANTENNADIFFAREA" and pin is not None:
                pin["diff"] += float(words[1])
            elif words[0] == "END" and pin is not None and len(words) > 1 and words[1] in macro["pins"]:
                pin = None
            elif words[0] == "OBS":
                in_obs = True
            elif words[0] == "DIRECTION" and pin is not None:
                pin["direction"] = words[1].lower()
            elif words[0] == "LAYER":
                layer = words[1]
                if in_obs:
                    macro["obs_layers"].add(layer)
            elif words[0] == "RECT" and pin is not None and not in_obs:
                pin["shapes"].append((layer, tuple(float(v) for v in words[1:5])))
            elif words[0] == "RECT" and in_obs:
                macro["obs"].setdefault(layer, []).append(tuple(float(v) for v in words[1:5]))
    return macro


def read_def_pins(path):
    pins = {}
    scale = 1000.0
    section = False
    text = []
    with open(path) as def_file:
        for line in def_file:
            if line.startswith("UNITS DISTANCE MICRONS"):
                scale = float(line.split()[3])
            if line.startswith("PINS "):
                section = True
                continue
            if section:
                if line.startswith("END PINS"):
                    break
                text.append(line)
    for entry in " ".join(text).split(";"):
        words = entry.split()
        if len(words) < 2 or words[0] != "-":
            continue
        name = words[1]
        shapes = []
        layer = None
        box = None
        index = 0
        while index < len(words):
            word = words[index]
            if word == "LAYER":
                layer = words[index + 1]
                box = [float(words[i]) for i in (index + 3, index + 4, index + 7, index + 8)]
                index += 10
                continue
            if word in ("FIXED", "PLACED") and box is not None:
                x, y = float(words[index + 2]), float(words[index + 3])
                orient = words[index + 5]
                if orient != "N":
                    fail("def", "pin %s is placed %s, and only N is read" % (name, orient))
                shapes.append((layer, tuple(round((v + o) / scale, 4)
                                            for v, o in zip(box, (x, y, x, y)))))
                box = None
                index += 6
                continue
            index += 1
        pins[name] = shapes
    return pins


def check_lef(lef, ports, die, def_pins):
    if lef["size"] is None:
        fail("lef", "no SIZE")
    elif abs(lef["size"][0] - die[0]) > TOLERANCE or abs(lef["size"][1] - die[1]) > TOLERANCE:
        fail("lef", "size %.3f x %.3f, die %.3f x %.3f" % (lef["size"] + die))

    for name, direction in ports.items():
        pin = lef["pins"].get(name)
        if pin is None:
            fail("lef", "port %s has no pin" % name)
            continue
        if not pin["shapes"]:
            fail("lef", "pin %s has no shape" % name)
        if pin["direction"] != direction:
            fail("lef", "pin %s is %s, the netlist says %s" % (name, pin["direction"], direction))
    for name in lef["pins"]:
        if name not in ports and name not in SUPPLIES:
            fail("lef", "pin %s is no port of the netlist" % name)

    for rail in SUPPLIES:
        pin = lef["pins"].get(rail)
        taps = [shape for shape in (pin or {"shapes": []})["shapes"] if shape[0] == TAP_LAYER]
        if len(taps) != TAPS_PER_RAIL:
            fail("lef", "%s has %d taps on %s, not %d" % (rail, len(taps), TAP_LAYER, TAPS_PER_RAIL))

    if TAP_LAYER in lef["obs_layers"]:
        fail("lef", "obstruction on %s, which the chip routes" % TAP_LAYER)

    if def_pins is None:
        return
    for name, shapes in def_pins.items():
        pin = lef["pins"].get(name)
        if pin is None:
            fail("lef", "DEF pin %s is missing" % name)
            continue
        wanted = sorted(shapes)
        given = sorted((layer, tuple(round(v, 4) for v in box)) for layer, box in pin["shapes"])
        if wanted != given:
            fail("lef", "pin %s differs from the DEF: %s against %s" % (name, given[:2], wanted[:2]))


# ----------------------------------------------------------------------------
#  Sides, obstructions and antenna areas
# ----------------------------------------------------------------------------

def side(shapes, die):
    sides = set()
    for _, (x0, y0, x1, y1) in shapes:
        if abs(x0) <= TOLERANCE:
            sides.add("west")
        if abs(x1 - die[0]) <= TOLERANCE:
            sides.add("east")
        if abs(y0) <= TOLERANCE:
            sides.add("south")
        if abs(y1 - die[1]) <= TOLERANCE:
            sides.add("north")
    return "+".join(sorted(sides)) or "inside"


def check_sides(lef, die, def_pins):
    counts = {}
    for name, pin in lef["pins"].items():
        given = side(pin["shapes"], die)
        if name in def_pins and side(def_pins[name], die) != given:
            fail("lef", "pin %s is on the %s side, the DEF has %s" % (name, given, side(def_pins[name], die)))
        if given == "inside":
            fail("lef", "pin %s does not reach the outline" % name)
        if name not in SUPPLIES:
            counts[given] = counts.get(given, 0) + 1
    return counts


def check_obstructions(lef, die):
    whole = (0.0, 0.0) + die
    for layer in BLOCKED_LAYERS:
        covered = any(all(abs(a - b) <= TOLERANCE for a, b in zip(box, whole)) for box in lef["obs"].get(layer, []))
        if not covered:
            fail("lef", "%s is not blocked over the whole die" % layer)
    for layer in lef["obs"]:
        if layer not in BLOCKED_LAYERS:
            fail("lef", "obstruction on %s" % layer)
    for rail in SUPPLIES:
        for layer, _ in lef["pins"].get(rail, {"shapes": []})["shapes"]:
            if layer != TAP_LAYER:
                fail("lef", "%s has a shape on %s" % (rail, layer))
                break


def read_cell_antennas(paths):
    """Gate and diffusion area of every cell pin, in um2."""
    areas = {}
    for path in paths:
        macro = pin = None
        with open(path) as lef:
            for raw in lef:
                words = raw.replace(";", " ").split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro, pin = words[1], None
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                    areas[(macro, pin)] = [0.0, 0.0]
                elif words[0] == "ANTENNAGATEAREA" and pin:
                    areas[(macro, pin)][0] += float(words[1])
                elif words[0] == "ANTENNADIFFAREA" and pin:
                    areas[(macro, pin)][1] += float(words[1])
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
    return areas


def check_antennas(lef, design, cell_areas):
    pins = {}
    for name, (cell, connections) in design.instances.items():
        for port, bits in connections.items():
            for index, net in enumerate(bits):
                bit = port if len(bits) == 1 else "%s[%d]" % (port, len(bits) - 1 - index)
                area = cell_areas.get((cell, bit), cell_areas.get((cell, port)))
                if area is None:
                    continue
                totals = pins.setdefault(design.resolve(net), [0.0, 0.0])
                totals[0] += area[0]
                totals[1] += area[1]
    checked = 0
    for name, direction in design.ports.items():
        for bit in design._bits([name]):
            pin = lef["pins"].get(bit)
            if pin is None:
                continue
            gate, diff = pins.get(design.resolve(bit), (0.0, 0.0))
            if direction == "input" and pin["gate"] <= 0:
                fail("antenna", "input %s has no ANTENNAGATEAREA" % bit)
            if direction == "output" and pin["diff"] <= 0:
                fail("antenna", "output %s has no ANTENNADIFFAREA" % bit)
            for kind, given, wanted in (("gate", pin["gate"], gate), ("diffusion", pin["diff"], diff)):
                if abs(given - wanted) > max(ANTENNA_TOLERANCE, ANTENNA_TOLERANCE * wanted):
                    fail("antenna", "%s %s area %.4f um2, the routed netlist gives %.4f" % (bit, kind, given, wanted))
            checked += 1
    return checked


# ----------------------------------------------------------------------------
#  Liberty
# ----------------------------------------------------------------------------

TOKEN = re.compile(r'\s*(?:(/\*.*?\*/)|("(?:[^"\\]|\\.)*")|([{}();:,])|(\\\n)|([^\s{}();:,"]+))', re.S)


def tokens(text):
    position = 0
    while position < len(text):
        found = TOKEN.match(text, position)
        if not found or found.end() == position:
            if text[position:].strip():
                raise ValueError("cannot read Liberty near %r" % text[position:position + 40])
            return
        position = found.end()
        comment, string, symbol, continuation, word = found.groups()
        if comment or continuation:
            continue
        if string is not None:
            yield ("word", string[1:-1])
        elif symbol is not None:
            yield ("symbol", symbol)
        elif word is not None:
            yield ("word", word)


def parse_liberty(text):
    """Groups as dicts: type, args, attributes (name -> value list), groups."""
    stream = list(tokens(text))
    index = 0

    def group(kind, args):
        nonlocal index
        node = {"type": kind, "args": args, "attributes": {}, "groups": []}
        while index < len(stream):
            category, value = stream[index]
            if (category, value) == ("symbol", "}"):
                index += 1
                return node
            name = value
            index += 1
            category, value = stream[index]
            if value == ":":
                index += 1
                parts = []
                while stream[index][1] not in (";", "}") and not (
                        stream[index + 1][1] in (":", "(") and parts):
                    parts.append(stream[index][1])
                    index += 1
                if stream[index][1] == ";":
                    index += 1
                node["attributes"].setdefault(name, []).append(" ".join(parts))
            elif value == "(":
                index += 1
                inner = []
                while stream[index][1] != ")":
                    if stream[index][1] != ",":
                        inner.append(stream[index][1])
                    index += 1
                index += 1
                if index < len(stream) and stream[index][1] == "{":
                    index += 1
                    node["groups"].append(group(name, inner))
                else:
                    if index < len(stream) and stream[index][1] == ";":
                        index += 1
                    node["attributes"].setdefault(name, []).append(inner)
            else:
                raise ValueError("unexpected %r after %r" % (value, name))
        raise ValueError("Liberty ends inside group %s" % kind)

    category, value = stream[0]
    if value != "library":
        raise ValueError("file does not start with a library group")
    index = 2
    args = []
    while stream[index][1] != ")":
        args.append(stream[index][1])
        index += 1
    index += 2
    return group("library", args)


def cell_pins(cell):
    pins = {}
    for item in cell["groups"]:
        if item["type"] == "pin":
            pins[item["args"][0]] = item
        elif item["type"] == "bus":
            for member in item["groups"]:
                if member["type"] == "pin":
                    pins[member["args"][0]] = member
    return pins


def table_values(table):
    numbers = []
    for value in table["attributes"].get("values", []):
        for row in value:
            numbers.extend(float(v) for v in row.split(","))
    return numbers


def clock_to_output(pin, clock):
    """Least and greatest clock-to-output delay of every arc from clock."""
    delays = []
    for timing in pin["groups"]:
        if timing["type"] != "timing":
            continue
        attributes = timing["attributes"]
        related = attributes.get("related_pin", [""])[0]
        kind = attributes.get("timing_type", [""])[0]
        if related != clock or kind not in ("rising_edge", "falling_edge"):
            continue
        for table in timing["groups"]:
            if table["type"] in ("cell_rise", "cell_fall"):
                delays.extend(table_values(table))
    if not delays:
        return None
    return min(delays), max(delays)


def check_liberty(corner, path, ports, cell_name, clocks):
    try:
        with open(path) as handle:
            library = parse_liberty(handle.read())
    except (OSError, ValueError, IndexError) as error:
        fail("liberty", "%s: %s" % (corner, error))
        return None

    expected = CORNERS[corner]
    voltage = float(library["attributes"].get("nom_voltage", ["nan"])[0])
    temperature = float(library["attributes"].get("nom_temperature", ["nan"])[0])
    if abs(voltage - expected["voltage"]) > 1e-6 or abs(temperature - expected["temperature"]) > 1e-6:
        fail("liberty", "%s: characterized at %g V and %g C" % (corner, voltage, temperature))

    cells = [group for group in library["groups"] if group["type"] == "cell"]
    if [cell["args"][0] for cell in cells] != [cell_name]:
        fail("liberty", "%s: cells %s, not %s alone" % (corner, [c["args"][0] for c in cells], cell_name))
        return None
    pins = cell_pins(cells[0])

    for name, direction in ports.items():
        pin = pins.get(name)
        if pin is None:
            fail("liberty", "%s: port %s has no pin" % (corner, name))
            continue
        given = pin["attributes"].get("direction", [""])[0]
        if given != direction:
            fail("liberty", "%s: pin %s is %s, the netlist says %s" % (corner, name, given, direction))
    for name in pins:
        if name not in ports:
            fail("liberty", "%s: pin %s is no port of the netlist" % (corner, name))

    arcs = {}
    for name, direction in ports.items():
        if direction != "output" or name not in pins:
            continue
        for clock in clocks:
            delays = clock_to_output(pins[name], clock)
            if delays is not None:
                arcs[(clock, name)] = delays
        if not any((clock, name) in arcs for clock in clocks):
            fail("liberty", "%s: output %s has no arc from %s" % (corner, name, " or ".join(clocks)))
    return arcs


def read_in_sta(corner, path, sta, library_name):
    script = ("if {[catch {read_liberty {%s}} message]} { puts \"LIBERTY-FAIL $message\"; exit 1 }\n"
              "if {[llength [get_lib_cells -quiet {%s/*}]] != 1} { puts \"LIBERTY-FAIL cells\"; exit 1 }\n"
              "puts LIBERTY-READ\n" % (os.path.abspath(path), library_name))
    with tempfile.NamedTemporaryFile("w", suffix=".tcl", delete=False) as handle:
        handle.write(script)
        script_path = handle.name
    try:
        run = subprocess.run([sta, "-no_init", "-no_splash", "-threads", "4", "-exit", script_path],
                             capture_output=True, text=True, timeout=600)
    except (OSError, subprocess.TimeoutExpired) as error:
        fail("sta", "%s: sta did not run: %s" % (corner, error))
        return
    finally:
        os.unlink(script_path)
    output = run.stdout + run.stderr
    if run.returncode != 0 or "LIBERTY-READ" not in output or re.search(r"^Error", output, re.M):
        lines = [line for line in output.splitlines() if line.strip()][-3:]
        fail("sta", "%s: read_liberty failed: %s" % (corner, " | ".join(lines)))


# ----------------------------------------------------------------------------
#  Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--config", required=True, help="layout settings holding DIE_AREA")
    parser.add_argument("--def", dest="def_file", help="routed DEF whose pins the LEF must match")
    parser.add_argument("--lib", action="append", default=[], metavar="CORNER=FILE", required=True)
    parser.add_argument("--top", default="uhuru_sme")
    parser.add_argument("--clock", action="append", default=[], metavar="PORT", required=True)
    parser.add_argument("--cell-lef", nargs="+", required=True, help="technology and cell LEFs of the netlist")
    parser.add_argument("--sta", default="sta")
    arguments = parser.parse_args()

    ports = netlist_ports(arguments.netlist, arguments.top)
    if not ports:
        raise SystemExit("no ports of %s in %s" % (arguments.top, arguments.netlist))
    die = config_die(arguments.config)

    lef = read_lef(arguments.lef)
    def_pins = read_def_pins(arguments.def_file) if arguments.def_file else None
    check_lef(lef, ports, die, def_pins)
    sides = check_sides(lef, die, def_pins or {})
    check_obstructions(lef, die)
    try:
        design = Netlist(arguments.netlist, arguments.cell_lef)
    except (OSError, NetlistError) as error:
        raise SystemExit("netlist: %s" % error)
    antennas = check_antennas(lef, design, read_cell_antennas(arguments.cell_lef))

    libraries = dict(item.split("=", 1) for item in arguments.lib)
    for corner in libraries:
        if corner not in CORNERS:
            raise SystemExit("unknown corner %s" % corner)
    arcs = {}
    for corner in SPEED_ORDER:
        if corner not in libraries:
            fail("liberty", "no %s model" % corner)
            continue
        path = libraries[corner]
        read_in_sta(corner, path, arguments.sta, "%s_%s" % (arguments.top, corner))
        found = check_liberty(corner, path, ports, arguments.top, arguments.clock)
        if found:
            arcs[corner] = found

    # Every clock-to-output arc must slow down from fast to typical to slow
    compared = 0
    for faster, slower in zip(SPEED_ORDER, SPEED_ORDER[1:]):
        if faster not in arcs or slower not in arcs:
            continue
        for (clock, name), (low, high) in arcs[faster].items():
            if (clock, name) not in arcs[slower]:
                fail("arcs", "%s to %s has an arc at %s but none at %s" % (clock, name, faster, slower))
                continue
            slow_low, slow_high = arcs[slower][(clock, name)]
            compared += 1
            if not (low < slow_low and high < slow_high):
                fail("arcs", "%s to %s: %s %.3f to %.3f ns is not shorter than %s %.3f to %.3f ns"
                     % (clock, name, faster, low, high, slower, slow_low, slow_high))

    outputs = sum(1 for direction in ports.values() if direction == "output")
    print("ports: %d (%d outputs), LEF pins: %d, size %s" % (
        len(ports), outputs, len(lef["pins"]),
        "%.2f x %.2f um" % lef["size"] if lef["size"] else "none"))
    for corner in SPEED_ORDER:
        if corner in arcs and arcs[corner]:
            lows = [low for low, _ in arcs[corner].values()]
            highs = [high for _, high in arcs[corner].values()]
            print("%-4s clock to output: %d arcs, %.3f to %.3f ns" % (
                corner, len(arcs[corner]), min(lows), max(highs)))
    print("signal pins by side: %s" % ", ".join("%s %d" % item for item in sorted(sides.items())))
    print("obstructions: %s" % ", ".join(sorted(lef["obs"])))
    print("antenna areas checked on %d signal pins" % antennas)
    print("arcs compared between corners: %d" % compared)

    if failures:
        for check, text in failures[:40]:
            print("FAIL %-8s %s" % (check, text))
        if len(failures) > 40:
            print("FAIL and %d more" % (len(failures) - 40))
        print("handoff: FAIL (%d)" % len(failures))
        return 1
    print("handoff: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
