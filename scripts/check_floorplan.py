#!/usr/bin/env python3
# ============================================================================
#  check_floorplan.py   placed design against floorplan and scan targets
# ============================================================================

import argparse
import re
import sys
from collections import defaultdict

UTILIZATION = 0.53
UTILIZATION_TOLERANCE = 0.02
ASPECT = 1.4
ASPECT_TOLERANCE = 0.01
CHANNEL_MIN = 50.0
CLOCK_PIN_TOLERANCE = 10.0
TEST_PINS = ["clk", "rst_n", "tck", "trst_n", "tms", "tdi", "tdo",
             "test_mode", "scan_en", "scan_in*", "scan_out*"]
LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
SIGNAL_TOP = "Metal5"

CHECKS = ["outline", "utilization", "macros", "halos", "pins", "chains", "layers"]
failures = []


def fail(check, text):
    failures.append((check, text))


# ----------------------------------------------------------------------------
#  Readers
# ----------------------------------------------------------------------------

def read_config(path):
    settings = {}
    for line in open(path):
        match = re.match(r"\s*export\s+(\w+)\s*[:?]?=\s*(.*?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)
    return settings


def read_lef_sizes(paths):
    sizes, classes = {}, {}
    for path in paths:
        macro = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif macro and words[0] == "CLASS":
                classes[macro] = words[1]
            elif macro and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = None
    return sizes, classes


def sections(text):
    found = {}
    for name in ("COMPONENTS", "PINS", "NETS"):
        match = re.search(r"^%s \d+ ;(.*?)^END %s" % (name, name), text, re.S | re.M)
        if not match:
            raise SystemExit("check_floorplan: no %s section in the DEF" % name)
        found[name] = [s.split() for s in match.group(1).split(";") if s.strip()]
    return found


def read_def(path):
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / units for v in
           re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    parts = sections(text)

    components = {}
    for words in parts["COMPONENTS"]:
        if words[0] != "-":
            raise SystemExit("check_floorplan: unparsed component %s" % " ".join(words[:4]))
        place = None
        for status in ("PLACED", "FIXED", "FIRM", "COVER"):
            if "+" in words and status in words:
                at = words.index(status)
                place = (float(words[at + 2]) / units, float(words[at + 3]) / units, words[at + 5])
        components[words[1]] = (words[2], place)

    pins = {}
    for words in parts["PINS"]:
        name = words[1]
        layers = [words[i + 1] for i, w in enumerate(words) if w == "LAYER"]
        place = None
        for status in ("PLACED", "FIXED", "FIRM"):
            if status in words:
                at = words.index(status)
                place = (float(words[at + 2]) / units, float(words[at + 3]) / units)
        use = words[words.index("USE") + 1] if "USE" in words else "SIGNAL"
        pins[name] = (layers, place, use)

    loads = defaultdict(list)
    net_of = {}
    for words in parts["NETS"]:
        net = words[1]
        tokens = words[2:]
        i = 0
        while i < len(tokens):
            if tokens[i] == "(":
                instance, pin = tokens[i + 1], tokens[i + 2]
                loads[net].append((instance, pin))
                net_of[(instance, pin)] = net
                i += 4
            elif tokens[i] == "+":
                break
            else:
                i += 1
    return die, components, pins, loads, net_of


# ----------------------------------------------------------------------------
#  Checks
# ----------------------------------------------------------------------------

def boxes(components, sizes, classes):
    macros, cells = {}, {}
    for name, (master, place) in components.items():
        if master not in sizes:
            fail("macros", "component %s of unknown master %s" % (name, master))
            continue
        if place is None:
            fail("macros", "component %s is not placed" % name)
            continue
        width, height = sizes[master]
        x, y, orient = place
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        box = (x, y, x + width, y + height, orient, master)
        if classes.get(master) == "BLOCK":
            macros[name] = box
        else:
            cells[name] = box
    return macros, cells


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def check_outline(die, settings, macros, cells):
    width, height = die[2] - die[0], die[3] - die[1]
    if abs(width / height - ASPECT) > ASPECT_TOLERANCE:
        fail("outline", "outline %.1f x %.1f um is %.3f:1, not %.1f:1" % (width, height, width / height, ASPECT))
    core = [float(v) for v in settings["CORE_AREA"].split()]
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    used = sum((b[2] - b[0]) * (b[3] - b[1]) for b in list(macros.values()) + list(cells.values()))
    utilization = used / core_area
    if abs(utilization - UTILIZATION) > UTILIZATION_TOLERANCE:
        fail("utilization", "utilization %.1f%%, target %.0f%% +- %.0f points"
             % (100 * utilization, 100 * UTILIZATION, 100 * UTILIZATION_TOLERANCE))
    return core, utilization


def check_macros(macros, cells, settings, core):
    halo = float(settings["MACRO_PLACE_HALO"].split()[0])
    names = sorted(macros)
    for i, name in enumerate(names):
        box = macros[name]
        if box[4] not in ("N", "FS"):
            fail("macros", "macro %s is %s, not R0 or MX" % (name, box[4]))
        for other in names[i + 1:]:
            if overlaps(box, macros[other]):
                fail("macros", "macros %s and %s overlap" % (name, other))
        # The pin edge is the bottom one, or the top one when mirrored
        if box[4] == "N":
            face = (box[0], box[1] - CHANNEL_MIN, box[2], box[1])
        else:
            face = (box[0], box[3], box[2], box[3] + CHANNEL_MIN)
        if box[0] < core[0] - 1e-3 or box[1] < core[1] - 1e-3 or \
                box[2] > core[2] + 1e-3 or box[3] > core[3] + 1e-3:
            fail("macros", "macro %s leaves the core" % name)
        if face[1] < core[1] - 1e-3 or face[3] > core[3] + 1e-3:
            fail("macros", "macro %s faces the core edge with its pins" % name)
        for other in names:
            if other != name and overlaps(face, macros[other]):
                fail("macros", "macro %s faces macro %s with its pins" % (name, other))
    keep_out = {n: (b[0] - halo, b[1] - halo, b[2] + halo, b[3] + halo) for n, b in macros.items()}
    for cell, box in cells.items():
        for name, zone in keep_out.items():
            if overlaps(box, zone):
                fail("halos", "cell %s lies within the %.0f um halo of %s" % (cell, halo, name))
                break


def columns(macros, die):
    middle = (die[0] + die[2]) / 2
    west = sorted((b for b in macros.values() if b[2] < middle), key=lambda b: b[1])
    east = sorted((b for b in macros.values() if b[0] > middle), key=lambda b: b[1])
    return west, east


def channels(column):
    gaps = []
    for lower, upper in zip(column, column[1:]):
        if upper[1] - lower[3] >= CHANNEL_MIN:
            gaps.append((lower[3], upper[1]))
    return gaps


def check_pins(pins, die, macros):
    west, east = columns(macros, die)
    west_channels, east_channels = channels(west), channels(east)
    if len(west_channels) != 3 or len(east_channels) != 3:
        fail("pins", "expected three channels in each column, found %d and %d"
             % (len(west_channels), len(east_channels)))
        return
    spine = (max(b[2] for b in west), min(b[0] for b in east))
    for name, (layers, place, use) in pins.items():
        if use in ("POWER", "GROUND"):
            if set(layers) != {"TopMetal2"}:
                fail("pins", "supply pin %s on %s, not on TopMetal2 alone" % (name, " ".join(sorted(set(layers)))))
            continue
        if place is None:
            fail("pins", "pin %s is not placed" % name)
            continue
        for layer in layers:
            if LAYERS.index(layer) > LAYERS.index(SIGNAL_TOP):
                fail("layers", "pin %s on %s, above %s" % (name, layer, SIGNAL_TOP))
        x, y = place
        if name.startswith("s_axis_") or name.startswith("m_axis_"):
            west_side = name.startswith("s_axis_")
            low, high = (west_channels if west_side else east_channels)[1]
            edge = die[0] if west_side else die[2]
            if abs(x - edge) > 1.0 or not low <= y <= high:
                fail("pins", "pin %s at (%.1f, %.1f) is not on the %s edge at channel 2 (%.1f to %.1f)"
                     % (name, x, y, "west" if west_side else "east", low, high))
        elif any(re.fullmatch(p.replace("*", r".*"), re.sub(r"\\", "", name)) for p in TEST_PINS):
            if abs(y - die[1]) > 1.0 or not spine[0] <= x <= spine[1]:
                fail("pins", "pin %s at (%.1f, %.1f) is not on the south edge within the spine"
                     % (name, x, y))
            if name == "clk" and abs(x - (die[0] + die[2]) / 2) > CLOCK_PIN_TOLERANCE:
                fail("pins", "clk at x = %.1f, not at the centre of the south edge" % x)
        else:
            fail("pins", "pin %s has no edge rule" % name)
    for rail in ("VDD", "VSS"):
        if rail not in pins:
            fail("pins", "no supply pin %s" % rail)


def next_on_chain(net, port_out, components, loads, net_of, scan_flops):
    # Through the buffers and inverters that repair put on the net, to the
    # scan input of the next flop or to the scan output
    stack, seen = [net], set()
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        for instance, pin in loads[net]:
            master = components.get(instance, ("", None))[0]
            if instance == "PIN" and pin == port_out:
                return "end"
            if pin == "SCD" and instance in scan_flops:
                return instance
            if pin == "A" and re.match(r"sg13g2_(buf|inv|dlygate)", master):
                output = "Y" if "_inv_" in master else "X"
                if (instance, output) in net_of:
                    stack.append(net_of[(instance, output)])
    return None


def check_chains(pins, components, loads, net_of, settings):
    count = int(settings["SCAN_CHAINS"])
    scan_flops = {n for n, (master, _) in components.items() if re.match(r"sg13g2_sdf", master)}
    on_chain = set()
    lengths = []
    for chain in range(count):
        port_in, port_out = "scan_in[%d]" % chain, "scan_out[%d]" % chain
        if port_in not in pins or port_out not in pins:
            fail("chains", "chain %d has no scan ports" % chain)
            continue
        net = net_of.get(("PIN", port_in))
        flops, last = [], None
        while net is not None:
            found = next_on_chain(net, port_out, components, loads, net_of, scan_flops)
            if found is None:
                break
            if found == "end":
                last = flops[-1] if flops else None
                break
            if found in on_chain or found in flops:
                fail("chains", "chain %d meets %s a second time" % (chain, found))
                break
            flops.append(found)
            net = net_of.get((found, "Q"))
        if last is None:
            fail("chains", "chain %d does not run from %s to %s" % (chain, port_in, port_out))
            continue
        if "first_stage" in last:
            fail("chains", "chain %d ends on the synchronizer stage %s" % (chain, last))
        on_chain.update(flops)
        lengths.append(len(flops))
    if lengths and max(lengths) - min(lengths) > 1:
        fail("chains", "chain lengths %s are not balanced" % lengths)
    missing = scan_flops - on_chain
    if missing:
        fail("chains", "%d scan flops are on no chain, such as %s" % (len(missing), sorted(missing)[0]))
    return lengths


def check_layers(settings):
    if settings.get("MAX_ROUTING_LAYER") != SIGNAL_TOP:
        fail("layers", "signals route up to %s, not %s" % (settings.get("MAX_ROUTING_LAYER"), SIGNAL_TOP))
    if settings.get("MIN_ROUTING_LAYER") not in LAYERS[:2]:
        fail("layers", "signals start at %s" % settings.get("MIN_ROUTING_LAYER"))


# ----------------------------------------------------------------------------
#  Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    arguments = parser.parse_args()

    settings = read_config(arguments.config)
    for key in ("CORE_AREA", "DIE_AREA", "MACRO_PLACE_HALO", "SCAN_CHAINS", "MAX_ROUTING_LAYER"):
        if key not in settings:
            raise SystemExit("check_floorplan: %s missing from %s" % (key, arguments.config))
    sizes, classes = read_lef_sizes(arguments.lef)
    die, components, pins, loads, net_of = read_def(arguments.def_file)

    macros, cells = boxes(components, sizes, classes)
    if len(macros) != 14:
        fail("macros", "%d macros, not 14" % len(macros))
    core, utilization = check_outline(die, settings, macros, cells)
    check_macros(macros, cells, settings, core)
    check_pins(pins, die, macros)
    lengths = check_chains(pins, components, loads, net_of, settings)
    check_layers(settings)

    print("floorplan: outline %.1f x %.1f um, utilization %.1f%%, %d macros, %d cells"
          % (die[2] - die[0], die[3] - die[1], 100 * utilization, len(macros), len(cells)))
    print("scan: chains of %s flops" % " ".join(str(n) for n in lengths))
    for check, text in failures[:40]:
        print("FAIL %-11s %s" % (check, text))
    if len(failures) > 40:
        print("FAIL ... and %d more" % (len(failures) - 40))
    failed = {check for check, _ in failures}
    print("floorplan checks: %d passed, %d failed" % (len(CHECKS) - len(failed), len(failed)))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
