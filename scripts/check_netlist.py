#!/usr/bin/env python3
# ============================================================================
#  check_netlist.py   hand-off netlist against the flow and parasitics
# ============================================================================

import argparse
import re
import sys
from collections import Counter

from netlist import Netlist, NetlistError

failures = []


def fail(text):
    failures.append(text)


def connections(design):
    """Net of every instance pin bit, and the instances' cells."""
    pins = {}
    for name, (cell, ports) in design.instances.items():
        for port, bits in ports.items():
            count = len(bits)
            for index, net in enumerate(bits):
                bit = port if count == 1 else "%s[%d]" % (port, count - 1 - index)
                pins[(name, bit)] = design.resolve(net)
    return pins


def outputs(design, cell):
    return [pin for pin, direction in design.directions[cell].items() if direction == "OUTPUT"]


# ----------------------------------------------------------------------------
#  Netlist against another netlist of the same layout
# ----------------------------------------------------------------------------

def compare(handoff, other, label):
    if handoff.ports != other.ports:
        fail("ports differ from %s" % label)

    extra = sorted(set(handoff.instances) - set(other.instances))
    missing = sorted(set(other.instances) - set(handoff.instances))
    for name in missing[:5]:
        fail("instance %s of %s is missing" % (name, label))
    if len(missing) > 5:
        fail("and %d more instances of %s are missing" % (len(missing) - 5, label))

    # Cells without an output (antenna diodes) change no function and may
    # stand in the hand-off alone
    kept = Counter()
    for name in extra:
        cell = handoff.cell(name)
        if outputs(handoff, cell):
            fail("instance %s (%s) is not in %s" % (name, cell, label))
        else:
            kept[cell] += 1

    changed = 0
    for name in set(handoff.instances) & set(other.instances):
        if handoff.cell(name) != other.cell(name):
            fail("instance %s is %s, %s has %s" % (name, handoff.cell(name), label, other.cell(name)))
            changed += 1
    ours = connections(handoff)
    theirs = connections(other)
    for key, net in theirs.items():
        if key[0] in handoff.instances and ours.get(key) != net:
            changed += 1
            if changed <= 5:
                fail("%s/%s is on %s, in %s on %s" % (key[0], key[1], ours.get(key), label, net))
    shared = len(set(handoff.instances) & set(other.instances))
    diodes = ", ".join("%d %s" % (count, cell) for cell, count in sorted(kept.items())) or "none"
    print("against %s: %d instances alike, %d pin differences, only in the hand-off: %s"
          % (label, shared, changed, diodes))


# ----------------------------------------------------------------------------
#  Parasitics
# ----------------------------------------------------------------------------

def spef_nets(path):
    names = {}
    nets = set()
    in_map = False
    with open(path) as spef:
        for line in spef:
            if line.startswith("*NAME_MAP"):
                in_map = True
            elif line.startswith("*D_NET"):
                in_map = False
                key = line.split()[1]
                nets.add(re.sub(r"\\(.)", r"\1", names.get(key, key)))
            elif in_map and line.startswith("*"):
                words = line.split()
                if len(words) == 2:
                    names[words[0]] = words[1]
                else:
                    in_map = False
    return nets


def netlist_nets(design):
    nets = set(connections(design).values())
    for port in design.ports:
        nets.update(design.resolve(bit) for bit in design._bits([port]))
    return {net for net in nets if not net.startswith("1'b")}


# ----------------------------------------------------------------------------
#  Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--against", action="append", default=[], metavar="LABEL=FILE")
    parser.add_argument("--spef", action="append", default=[], required=True, metavar="CORNER=FILE")
    parser.add_argument("--lef", nargs="+", required=True)
    arguments = parser.parse_args()

    try:
        handoff = Netlist(arguments.netlist, arguments.lef)
        for item in arguments.against:
            label, path = item.split("=", 1)
            compare(handoff, Netlist(path, arguments.lef), label)
    except (OSError, NetlistError) as error:
        print("FAIL netlist: %s" % error)
        return 1

    nets = netlist_nets(handoff)
    for item in arguments.spef:
        corner, path = item.split("=", 1)
        try:
            annotated = spef_nets(path)
        except OSError as error:
            fail("%s: %s" % (corner, error))
            continue
        missing = sorted(nets - annotated)
        print("%-4s SPEF: %d of %d nets annotated, %d nets not in the netlist"
              % (corner, len(nets) - len(missing), len(nets), len(annotated - nets)))
        for net in missing[:5]:
            fail("%s SPEF has no net %s" % (corner, net))
        if len(missing) > 5:
            fail("%s SPEF misses %d more nets" % (corner, len(missing) - 5))

    print("netlist: %d instances, %d nets, %d ports" % (len(handoff.instances), len(nets), len(handoff.ports)))
    for text in failures[:30]:
        print("FAIL " + text)
    if len(failures) > 30:
        print("FAIL and %d more" % (len(failures) - 30))
    print("netlist check: %s" % ("FAIL (%d)" % len(failures) if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
