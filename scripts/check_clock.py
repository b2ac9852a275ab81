#!/usr/bin/env python3
# ============================================================================
#  check_clock.py   clock gating share, gate tree and insertion delay
# ============================================================================

import argparse
import csv
import os
import re
import sys
from collections import Counter, defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from netlist import Netlist, NetlistError  # noqa: E402

GATED_SHARE_MIN = 0.95
GATE_LEVELS_MAX = 2
INSERTION_MAX_NS = 3.0
CORNERS = ("slow", "typical", "fast")
ROOTS = ("clk", "tck")
MACRO_CLOCK_PINS = ("A_CLK", "A_BIST_CLK")
SPARE_PREFIX = "spare_"

results = []


def check(name, passed, text):
    results.append((name, passed))
    print("%s %-18s %s" % ("PASS" if passed else "FAIL", name, text))


# ----------------------------------------------------------------------------
#  Clock network
# ----------------------------------------------------------------------------

def is_gate(netlist, cell):
    return "GCLK" in netlist.directions[cell]


def is_repeater(netlist, cell):
    pins = netlist.directions[cell]
    inputs = [p for p, d in pins.items() if d == "INPUT"]
    outputs = [p for p, d in pins.items() if d == "OUTPUT"]
    return inputs == ["A"] and len(outputs) == 1 and re.search(r"_(buf|inv|dlygate|clkbuf|clkinv)", cell)


def trace(netlist, root):
    """Walks the tree from a clock port. Each sink gets its gate chain and
    the number of repeaters above it."""
    sinks, gates, strays = {}, {}, []
    stack = [(root, (), 0)]
    seen = set()
    while stack:
        net, chain, repeaters = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        for instance, pin in netlist.loads[net]:
            if instance == "PIN":
                strays.append((net, "port %s" % pin))
                continue
            cell = netlist.cell(instance)
            if "OUTPUT" not in netlist.directions[cell].values() and "CLK" not in netlist.directions[cell]:
                continue
            if is_gate(netlist, cell) and pin == "CLK":
                gates[instance] = (chain, repeaters)
                stack.append((netlist.net(instance, "GCLK"), chain + (instance,), 0))
            elif is_repeater(netlist, cell):
                output = [p for p, d in netlist.directions[cell].items() if d == "OUTPUT"][0]
                stack.append((netlist.net(instance, output), chain, repeaters + 1))
            elif pin == "CLK" or pin in MACRO_CLOCK_PINS:
                sinks[(instance, pin)] = (chain, repeaters)
            else:
                strays.append((net, "%s/%s (%s)" % (instance, pin, cell)))
    return sinks, gates, strays


def unit_of(instance):
    parts = instance.split(".")
    if parts[0] == "u_search_core" and len(parts) > 2:
        return ".".join(parts[:2])
    return parts[0]


# ----------------------------------------------------------------------------
#  Structure
# ----------------------------------------------------------------------------

def check_structure(netlist):
    # Spare cells are tied off, clock pins too, and are counted apart
    spares = {name for name in netlist.instances if name.startswith(SPARE_PREFIX)}
    sequential = {name for name, (cell, pins) in netlist.instances.items()
                  if "CLK" in netlist.directions[cell] and not is_gate(netlist, cell)
                  and name not in spares}
    spare_flops = [name for name in spares if "CLK" in netlist.directions[netlist.instances[name][0]]]
    print("%d spare cells with a clock pin left out of the clock tree checks" % len(spare_flops))
    macros = {name for name, (cell, _) in netlist.instances.items()
              if netlist.classes.get(cell, "").startswith("BLOCK")}

    sinks, gates, strays = {}, {}, []
    for root in ROOTS:
        if root not in netlist.driver:
            check("roots", False, "no clock port %s" % root)
            continue
        found_sinks, found_gates, found_strays = trace(netlist, root)
        for key, value in found_sinks.items():
            sinks[key] = (root,) + value
        for key, value in found_gates.items():
            gates[key] = (root,) + value
        strays += found_strays

    flops = {name: value for (name, pin), value in sinks.items() if name in sequential and name not in macros}
    unreached = sequential - macros - set(flops)
    check("reach", not unreached and not strays,
          "%d flops reached from %s, %d not reached, %d other loads on clock nets%s"
          % (len(flops), " and ".join(ROOTS), len(unreached), len(strays),
             "" if not (unreached or strays) else ", such as %s"
             % (sorted(unreached)[0] if unreached else strays[0][1])))

    gated = [name for name, (root, chain, _) in flops.items() if chain]
    share = len(gated) / len(flops) if flops else 0.0
    by_root = Counter(root for root, chain, _ in flops.values() if not chain)
    check("gated share", share >= GATED_SHARE_MIN,
          "%d of %d flops behind a clock gate, %.2f%% (at least %.0f%%); ungated: %s"
          % (len(gated), len(flops), 100 * share, 100 * GATED_SHARE_MIN,
             ", ".join("%d on %s" % (count, root) for root, count in sorted(by_root.items()))))

    # Gate levels
    depth = {gate: len(chain) + 1 for gate, (root, chain, _) in gates.items()}
    unit_gates = sorted(g for g, d in depth.items() if d == 1)
    group_gates = sorted(g for g, d in depth.items() if d == 2)
    deep = sorted(g for g, d in depth.items() if d > GATE_LEVELS_MAX)
    check("gate levels", not deep and bool(unit_gates),
          "%d unit gates, %d group gates, %d gates deeper than %d levels%s"
          % (len(unit_gates), len(group_gates), len(deep), GATE_LEVELS_MAX,
             " such as %s" % deep[0] if deep else ""))

    # Unit gates and what they feed
    beneath = defaultdict(lambda: [0, 0, set()])
    for name, (root, chain, _) in flops.items():
        for gate in chain:
            beneath[gate][0] += 1
        if chain:
            beneath[chain[0]][2].add(unit_of(name))
    for gate in gates:
        chain = gates[gate][1]
        if chain:
            beneath[chain[0]][1] += 1
    empty = [g for g in gates if beneath[g][0] == 0 and not any(
        chain and chain[-1] == g for (_, _), (_, chain, _) in sinks.items())]
    shared = {}
    for gate in unit_gates:
        for unit in beneath[gate][2]:
            shared.setdefault(unit, []).append(gate)
    split = {unit: g for unit, g in shared.items() if len(g) > 1}
    repeaters = max((gates[g][2] for g in unit_gates), default=0)
    check("unit gates", not empty and not split,
          "unit gates at most %d repeaters below the root; "
          "%d gates feed nothing, %d units are split over unit gates%s"
          % (repeaters, len(empty), len(split),
             " (%s under %d unit gates)" % (next(iter(split)), len(next(iter(split.values()))))
             if split else ""))

    # Own group gate of each macro, shared by its two clock pins
    problems = []
    feeds = defaultdict(set)
    for (name, pin), (root, chain, _) in sinks.items():
        if name in macros and chain:
            feeds[chain[-1]].add(name)
    for macro in sorted(macros):
        chains = {pin: sinks.get((macro, pin)) for pin in MACRO_CLOCK_PINS}
        if any(c is None for c in chains.values()):
            problems.append("%s has a clock pin off the tree" % macro)
            continue
        last = {c[1][-1] if c[1] else None for c in chains.values()}
        levels = {len(c[1]) for c in chains.values()}
        if len(last) != 1 or None in last:
            problems.append("%s clock pins behind different or no gates" % macro)
        elif levels != {2}:
            problems.append("%s behind %s gate levels" % (macro, "/".join(map(str, sorted(levels)))))
        elif len(feeds[last.pop()]) != 1:
            problems.append("%s shares its gate with another macro" % macro)
    check("macro gates", not problems and len(macros) == 14,
          "%d macros, each behind a unit gate and a gate of its own%s"
          % (len(macros), "; " + problems[0] if problems else ""))

    print()
    print("%-66s %6s %6s %6s" % ("Unit gate", "gates", "flops", "units"))
    for gate in unit_gates:
        count, below, units = beneath[gate]
        print("%-66s %6d %6d %6d" % (gate, below, count, len(units)))
    print()
    return unit_gates


# ----------------------------------------------------------------------------
#  Insertion delay
# ----------------------------------------------------------------------------

def read_latency(path):
    with open(path) as handle:
        lines = handle.read().splitlines()
    notes = [line.lstrip("# ") for line in lines if line.startswith("#")]
    periods = [float(m.group(1)) for m in (re.fullmatch(r"clk period (\S+) ns", n) for n in notes) if m]
    source = [n for n in notes if not n.startswith("clk period")]
    sinks = []
    for row in csv.DictReader(line for line in lines if not line.startswith("#")):
        try:
            sinks.append((row["pin"], row["kind"], row["clock"], float(row["latency_ns"])))
        except (KeyError, TypeError, ValueError):
            raise ValueError("unparsed line in %s: %s" % (path, row))
    return source[0] if source else "source unknown", periods[0] if periods else None, sinks


# The limit holds for the core clock, whose tree balances with the front end
# and the bridge. The TAP clock is reported but not judged, because its
# 10 MHz tree is timed by sign-off and is balanced with nothing.
# Each corner is timed with its own parasitics: the corners' wire
# capacitance differs, so a file that two corners share is refused.
def check_latency(files, unit_gates, period):
    sources = {}
    for corner, path in files:
        name = "insertion " + corner
        try:
            source, timed, sinks = read_latency(path)
        except (OSError, ValueError) as error:
            check(name, False, str(error))
            continue
        parasitics = re.search(r"extracted (\S+)", source)
        if parasitics and parasitics.group(1) in sources:
            check(name, False, "%s reads the parasitics of the %s corner, %s"
                  % (path, sources[parasitics.group(1)], parasitics.group(1)))
            continue
        if parasitics:
            sources[parasitics.group(1)] = corner
        if period is not None and (timed is None or abs(timed - period) > 0.0005):
            check(name, False, "%s was timed with clk at %s, the grade's period is %.3f ns"
                  % (path, "an unknown period" if timed is None else "%.3f ns" % timed, period))
            continue
        gates = [s for s in sinks if s[1] == "gate"]
        sinks = [s for s in sinks if s[1] != "gate"]
        core = [s for s in sinks if s[2] == ROOTS[0]]
        if not core:
            check(name, False, "no %s sinks in %s" % (ROOTS[0], path))
            continue
        worst = max(core, key=lambda s: s[3])
        least = min(core, key=lambda s: s[3])
        over = [s for s in core if s[3] > INSERTION_MAX_NS]
        kinds = Counter(s[1] for s in core)
        check(name, not over,
              "%s, %s%s; largest %.3f ns at %s, smallest %.3f ns, skew %.3f ns, %d over %.1f ns"
              % (", ".join("%d %s clock pins" % (n, k) for k, n in sorted(kinds.items())), source,
                 "" if timed is None else ", clk at %.3f ns" % timed,
                 worst[3], worst[0], least[3], worst[3] - least[3], len(over), INSERTION_MAX_NS))
        for kind in sorted(kinds):
            values = [s[3] for s in core if s[1] == kind]
            print("     %-18s %s clock pins: %.3f to %.3f ns" % ("", kind, min(values), max(values)))
        units = [s[3] for s in gates if s[0].rsplit("/", 1)[0] in unit_gates]
        groups = [s[3] for s in gates if s[0].rsplit("/", 1)[0] not in unit_gates]
        for label, values in (("unit gates", units), ("group gates", groups)):
            if values:
                print("     %-18s %d %s: %.3f to %.3f ns at their clock pins, not judged"
                      % ("", len(values), label, min(values), max(values)))
        other = [s[3] for s in sinks if s[2] != ROOTS[0]]
        if other:
            print("     %-18s %d sinks on other clocks: %.3f to %.3f ns, not judged"
                  % ("", len(other), min(other), max(other)))


# ----------------------------------------------------------------------------
#  Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--latency", nargs="*", default=[], metavar="CORNER=CSV",
                        help="sink latencies of each corner, written by clock_latency.tcl")
    parser.add_argument("--corners", action="store_true",
                        help="insertion delay is required at the slow, typical and fast corners")
    parser.add_argument("--period", type=float,
                        help="clk period of the grade, which every latency report must have been timed at")
    arguments = parser.parse_args()

    unit_gates = []
    try:
        netlist = Netlist(arguments.netlist, arguments.lef)
        unit_gates = check_structure(netlist)
    except (NetlistError, OSError) as error:
        check("netlist", False, str(error))

    files = []
    for item in arguments.latency:
        corner, _, path = item.partition("=")
        files.append((corner, path))
    if arguments.corners:
        missing = [c for c in CORNERS if c not in dict(files)]
        for corner in missing:
            check("insertion " + corner, False, "no latency report given for the %s corner" % corner)
    check_latency(files, set(unit_gates), arguments.period)

    failed = sum(1 for _, passed in results if not passed)
    print("clock: %d passed, %d failed" % (len(results) - failed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
