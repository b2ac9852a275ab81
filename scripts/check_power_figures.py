#!/usr/bin/env python3
# ============================================================================
#  check_power_figures.py   power.csv and taps.csv of the hand-off
# ============================================================================

import argparse
import csv
import re
import sys

SUPPLY_V = 1.2
LOAD_FACTOR = 1.25
DROP_LIMIT_MV = 24.0
RAILS = ("VDD", "VSS")
TAPS_PER_RAIL = 5
TAP_LAYER = "TopMetal2"
WINDOWS = ("idle", "roi_load", "full_load")
CONDITIONS = ("full_load", "full_load_x1.25", "bound_x1.25")
MEASURED = {"power_cells", "clock"}
MHZ_TOLERANCE = 0.005

failures = []


def fail(text):
    failures.append(text)


def near(given, wanted, share=0.001, floor=0.001):
    return abs(given - wanted) <= max(floor, share * abs(wanted))


def read_rows(path, columns):
    with open(path) as handle:
        rows = csv.DictReader(handle)
        if rows.fieldnames != columns:
            raise SystemExit("%s: columns %s, not %s" % (path, rows.fieldnames, columns))
        return list(rows)


def lef_taps(path):
    """Centres of the supply pins' TopMetal2 shapes."""
    taps = {}
    pin = layer = None
    with open(path) as lef:
        for raw in lef:
            words = raw.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "PIN":
                pin = words[1]
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
            elif words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT" and pin in RAILS and layer == TAP_LAYER:
                x0, y0, x1, y1 = (float(v) for v in words[1:5])
                taps.setdefault(pin, []).append(((x0 + x1) / 2, (y0 + y1) / 2))
    return taps


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--power", required=True)
    parser.add_argument("--taps", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--summary", required=True, help="power of each window, from the power check")
    parser.add_argument("--source-taps", required=True, help="tap currents, from the IR check")
    parser.add_argument("--sram", action="append", default=[], required=True, metavar="MACRO=UW_PER_MHZ:BUSY")
    parser.add_argument("--mhz", type=float, required=True, help="clock of the grade")
    parser.add_argument("--period", type=float, required=True, help="clk period of the grade in ns")
    arguments = parser.parse_args()

    # ------------------------------------------------------------------------
    #  Grade
    # ------------------------------------------------------------------------

    if abs(arguments.mhz * arguments.period / 1e3 - 1) > MHZ_TOLERANCE:
        fail("the grade's clock of %.1f MHz is not its period of %.3f ns" % (arguments.mhz, arguments.period))

    # ------------------------------------------------------------------------
    #  Power
    # ------------------------------------------------------------------------

    power = {}
    for row in read_rows(arguments.power, ["quantity", "condition", "value", "unit", "basis", "estimate"]):
        key = (row["quantity"], row["condition"])
        if key in power:
            fail("power.csv gives %s %s twice" % key)
        power[key] = row
        wanted = "no" if row["quantity"] in MEASURED else "yes"
        if row["estimate"] != wanted:
            fail("power.csv: %s %s is marked estimate %s, it rests %s the SRAM figures"
                 % (key + (row["estimate"], "on" if wanted == "yes" else "not on")))

    def value(quantity, condition):
        row = power.get((quantity, condition))
        if row is None:
            fail("power.csv has no %s %s" % (quantity, condition))
            return float("nan")
        return float(row["value"])

    if not near(value("clock", "grade"), arguments.mhz):
        fail("power.csv: clock %.1f MHz, the grade's is %.1f MHz" % (value("clock", "grade"), arguments.mhz))

    with open(arguments.summary) as handle:
        lines = handle.readlines()
    summary = {row["window"]: row for row in csv.DictReader(line for line in lines if not line.startswith("#"))}
    timed = [float(m.group(1)) for m in (re.fullmatch(r"# clk period (\S+) ns", line.strip()) for line in lines) if m]
    if len(timed) != 1 or abs(timed[0] - arguments.period) > 0.0005:
        fail("the power check ran at clk period %s, the grade's period is %.3f ns"
             % ("%.3f ns" % timed[0] if len(timed) == 1 else "unknown", arguments.period))
    for window in WINDOWS:
        if window not in summary:
            fail("the power check gives no %s window" % window)
            continue
        for quantity, column in (("power_cells", "cells_mw"), ("power_srams", "macros_mw"), ("power_total", "total_mw")):
            if not near(value(quantity, window), float(summary[window][column])):
                fail("power.csv: %s %s is %.4f mW, the power check gives %s"
                     % (quantity, window, value(quantity, window), summary[window][column]))
        if not near(value("power_cells", window) + value("power_srams", window), value("power_total", window), floor=0.01):
            fail("power.csv: %s cells and SRAMs do not add up to the total" % window)

    datasheet = 0.0
    for item in arguments.sram:
        rate, busy = item.split("=")[1].split(":")
        datasheet += float(rate) * arguments.mhz * int(busy) / 1e3
    if not near(value("power_srams", "bound"), datasheet):
        fail("power.csv: bound SRAMs %.3f mW, the datasheet figures give %.3f" % (value("power_srams", "bound"), datasheet))
    if not near(value("power_total", "bound"), value("power_cells", "full_load") + datasheet, floor=0.01):
        fail("power.csv: the bound is not the full-load cells plus the datasheet SRAMs")
    ratio = datasheet / value("power_srams", "full_load")

    for net in RAILS:
        drop = value("drop_" + net, "full_load")
        if not drop > 0:
            fail("power.csv: no %s drop at full load" % net)
        if not near(value("drop_" + net, "full_load_x1.25"), LOAD_FACTOR * drop):
            fail("power.csv: %s drop at 1.25 times is not 1.25 times the full-load drop" % net)
        bound = value("drop_" + net, "bound_x1.25")
        if not near(bound, LOAD_FACTOR * ratio * drop):
            fail("power.csv: %s drop at 1.25 times the bound is not the drop times %.3f" % (net, LOAD_FACTOR * ratio))
        if not bound <= DROP_LIMIT_MV:
            fail("power.csv: %s drop at 1.25 times the bound is %.2f mV, over %.0f mV" % (net, bound, DROP_LIMIT_MV))

    # ------------------------------------------------------------------------
    #  Taps
    # ------------------------------------------------------------------------

    planned = lef_taps(arguments.lef)
    measured = {}
    with open(arguments.source_taps) as handle:
        for row in csv.DictReader(handle):
            measured[(row["rail"], row["x_um"], row["y_um"])] = float(row["current_ma"])

    currents = {}
    for row in read_rows(arguments.taps, ["rail", "x_um", "y_um", "condition", "current_ma", "basis", "estimate"]):
        key = (row["rail"], row["x_um"], row["y_um"])
        currents.setdefault(key, {})[row["condition"]] = float(row["current_ma"])
        if row["estimate"] != "yes":
            fail("taps.csv: %s %s %s is not marked an estimate, it rests on the SRAM figures" % (key + (row["condition"],)))

    full_current = value("power_total", "full_load") / SUPPLY_V
    for net in RAILS:
        taps = {key: figures for key, figures in currents.items() if key[0] == net}
        if len(taps) != TAPS_PER_RAIL:
            fail("taps.csv: %s has %d taps, not %d" % (net, len(taps), TAPS_PER_RAIL))
        centres = sorted(planned.get(net, []))
        given = sorted((float(x), float(y)) for _, x, y in taps)
        if len(centres) != len(given) or any(abs(a[0] - b[0]) > 0.1 or abs(a[1] - b[1]) > 0.1
                                               for a, b in zip(centres, given)):
            fail("taps.csv: %s taps are not at the LEF's %s pins" % (net, TAP_LAYER))
        for key, figures in taps.items():
            missing = [c for c in CONDITIONS if c not in figures]
            if missing:
                fail("taps.csv: %s %s %s has no %s" % (key + (", ".join(missing),)))
                continue
            if key not in measured or not near(figures["full_load"], measured[key]):
                fail("taps.csv: %s %s %s differs from the IR check" % key)
            if not near(figures["full_load_x1.25"], LOAD_FACTOR * figures["full_load"]):
                fail("taps.csv: %s %s %s at 1.25 times is not 1.25 times full load" % key)
            if not near(figures["bound_x1.25"], LOAD_FACTOR * ratio * figures["full_load"]):
                fail("taps.csv: %s %s %s at 1.25 times the bound is not full load times %.3f" % (key + (LOAD_FACTOR * ratio,)))
        summed = sum(f.get("full_load", 0.0) for f in taps.values())
        if not near(summed, full_current, share=0.01):
            fail("taps.csv: %s taps carry %.2f mA at full load, the power gives %.2f mA" % (net, summed, full_current))
        print("%s: %d taps, %.2f mA at full load (%.2f from power), %.1f to %.1f mA a tap at 1.25 times the bound"
              % (net, len(taps), summed, full_current,
                 min(f.get("bound_x1.25", 0.0) for f in taps.values()) if taps else 0.0,
                 max(f.get("bound_x1.25", 0.0) for f in taps.values()) if taps else 0.0))

    print("grade: %.0f MHz, clk at %.3f ns" % (arguments.mhz, arguments.period))
    print("power: full load %.3f mW (SRAMs %.3f, estimate), bound %.3f mW (SRAMs %.3f at the datasheet figures)"
          % (value("power_total", "full_load"), value("power_srams", "full_load"),
             value("power_total", "bound"), datasheet))
    for net in RAILS:
        print("%s drop: %.2f mV at full load, %.2f mV at 1.25 times, %.2f mV at 1.25 times the bound (limit %.0f mV)"
              % (net, value("drop_" + net, "full_load"), value("drop_" + net, "full_load_x1.25"),
                 value("drop_" + net, "bound_x1.25"), DROP_LIMIT_MV))
    for text in failures[:30]:
        print("FAIL " + text)
    print("power figures: %s" % ("FAIL (%d)" % len(failures) if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
