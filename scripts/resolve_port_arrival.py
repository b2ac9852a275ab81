#!/usr/bin/env python3
# ============================================================================
#  resolve_port_arrival.py   port budgets with sign-off's result written out
# ============================================================================

import argparse
import csv
import re
import sys

PROCEDURE = re.compile(r"/opt/signoff|\bat_mean_arrival\b|\bmean_clock_arrival\b|sdc\.tcl")
SOURCE = re.compile(r"^\s*source\s+/opt/signoff/sdc\.tcl\s*$")
ARRIVAL = re.compile(r"^(\s*)set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]\s*$")
DELAY = re.compile(r"^(\s*)(set_input_delay|set_output_delay)(\s+)\{\*\}\$(\w+)\s+(-(?:max|min)\s.*)$")


def read_arrival(path):
    with open(path) as handle:
        lines = [line for line in handle if not line.startswith("#")]
    rows = csv.DictReader(lines)
    if rows.fieldnames != ["clock", "pin"]:
        raise ValueError("%s: columns %s" % (path, rows.fieldnames))
    arrival = {}
    for row in rows:
        if row["clock"] in arrival:
            raise ValueError("%s: clock %s given twice" % (path, row["clock"]))
        if not re.fullmatch(r"[^\s{}]+", row["pin"]):
            raise ValueError("%s: pin name '%s'" % (path, row["pin"]))
        arrival[row["clock"]] = row["pin"]
    if not arrival:
        raise ValueError("%s: no clock" % path)
    return arrival


def resolve(lines, arrival, corner):
    resolved = {}
    text = []
    for number, line in enumerate(lines, 1):
        line = line.rstrip("\n")
        if SOURCE.match(line):
            continue
        match = ARRIVAL.match(line)
        if match:
            indent, name, clock = match.groups()
            if arrival is None:
                resolved[name] = "-clock %s" % clock
                text.append("%s# %s budgets from the ideal edge, as the timing models hold the tree" % (indent, clock))
                continue
            if clock not in arrival:
                raise ValueError("line %d: no arrival of clock %s" % (number, clock))
            resolved[name] = "-clock %s -reference_pin $%s_pin" % (clock, name)
            text.append("%s# %s register nearest the mean arrival at the %s corner" % (indent, clock, corner))
            text.append("%sset %s_pin [get_pins {%s}]" % (indent, name, arrival[clock]))
            continue
        match = DELAY.match(line)
        if match:
            indent, command, space, name, rest = match.groups()
            if name not in resolved:
                raise ValueError("line %d: $%s is not set from at_mean_arrival above" % (number, name))
            text.append("%s%s%s%s %s" % (indent, command, space, resolved[name], rest))
            continue
        if PROCEDURE.search(line) or any(re.search(r"\$%s\b(?!_pin)" % re.escape(name), line) for name in resolved):
            raise ValueError("line %d: cannot resolve '%s'" % (number, line.strip()))
        text.append(line)
    if not resolved:
        raise ValueError("no at_mean_arrival to resolve")
    return text


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--sdc", required=True, help="port constraints that use at_mean_arrival")
    parser.add_argument("--arrival", help="CSV of port_arrival.tcl; without it every budget counts from the ideal edge")
    parser.add_argument("--corner", default="")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    try:
        arrival = read_arrival(arguments.arrival) if arguments.arrival else None
        with open(arguments.sdc) as handle:
            text = resolve(handle.readlines(), arrival, arguments.corner)
    except (OSError, ValueError, KeyError) as error:
        print("resolve_port_arrival: %s: %s" % (arguments.sdc, error))
        return 1
    with open(arguments.out, "w") as handle:
        handle.write("\n".join(text) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
