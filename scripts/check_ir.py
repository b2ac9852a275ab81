#!/usr/bin/env python3
# ============================================================================
#  check_ir.py   static drop at 1.25 times full load, and tap currents
# ============================================================================

import argparse
import csv
import json
import os
import sys

SUPPLY_V = 1.2
POWER_FACTOR = 1.25
DROP_LIMIT = 0.02
TAPS_PER_RAIL = 5
CURRENT_BALANCE = 0.01
RAILS = ("VDD", "VSS")

results = []


def check(name, passed, text):
    results.append(passed)
    print("%s %-10s %s" % ("PASS" if passed else "FAIL", name, text))


def read_taps(path):
    taps = []
    with open(path) as handle:
        for line in handle:
            x_low, y_low, x_high, y_high = (float(v) for v in line.split(","))
            taps.append([x_low, y_low, x_high, y_high, 0.0])
    return taps


def inside(tap, x, y):
    return tap[0] - 1e-3 <= x <= tap[2] + 1e-3 and tap[1] - 1e-3 <= y <= tap[3] + 1e-3


def rail(folder, net, total_a, note):
    taps = read_taps(os.path.join(folder, net + ".taps"))
    check(net + " taps", len(taps) == TAPS_PER_RAIL,
          "%d TopMetal2 taps, %d planned" % (len(taps), TAPS_PER_RAIL))

    # Current of a tap: the cuts that join it to the TopMetal1 strap below
    with open(os.path.join(folder, net + ".current.csv")) as handle:
        rows = csv.reader(handle)
        next(rows)
        for row in rows:
            layers = {row[0], row[3]}
            if layers != {"TopMetal1", "TopMetal2"}:
                continue
            x, y = float(row[1]), float(row[2])
            for tap in taps:
                if inside(tap, x, y):
                    tap[4] += abs(float(row[6]))
                    break
    summed = sum(t[4] for t in taps)
    check(net + " current", total_a > 0 and abs(summed - total_a) <= CURRENT_BALANCE * total_a,
          "taps carry %.3f mA, power over supply gives %.3f mA" % (1e3 * summed, 1e3 * total_a))

    # Drop at the measured power, scaled to 1.25 times. The grid is linear
    # and every cell is a current source, so the drop scales with power.
    worst = 0.0
    place = None
    with open(os.path.join(folder, net + ".voltage.csv")) as handle:
        rows = csv.DictReader(handle)
        for row in rows:
            volts = float(row["Voltage"])
            drop = SUPPLY_V - volts if net == "VDD" else volts
            if drop > worst:
                worst, place = drop, (row["Instance"], row["X location"], row["Y location"])
    if place is None:
        check(net + " drop", False, "no pin voltages in %s.voltage.csv" % net)
        return taps
    scaled = POWER_FACTOR * worst
    check(net + " drop", scaled <= DROP_LIMIT * SUPPLY_V,
          "%.2f mV at full load, %.2f mV (%.2f%%) at %.2f times, limit %.1f mV, worst at %s (%s, %s)%s"
          % (1e3 * worst, 1e3 * scaled, 100 * scaled / SUPPLY_V, POWER_FACTOR,
             1e3 * DROP_LIMIT * SUPPLY_V, place[0], place[1], place[2], note))
    return taps


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--folder", required=True, help="output of ir_drop.tcl")
    parser.add_argument("--power", required=True, help="full-load power report")
    parser.add_argument("--taps", required=True, help="tap currents, written here")
    parser.add_argument("--period", type=float, required=True, help="clk period of the grade in ns")
    arguments = parser.parse_args()

    try:
        with open(arguments.power) as handle:
            total_w = float(json.load(handle)["Total"]["total"])
        with open(arguments.power + ".info") as handle:
            info = dict(line.strip().partition(" ")[::2] for line in handle)
        parasitics = info.get("parasitics", "")
        note = "" if parasitics == "extracted" else " (placed-design estimate)"
        timed = float(info["clk_period"]) if "clk_period" in info else None
        check("period", timed is not None and abs(timed - arguments.period) <= 0.0005,
              "power computed with clk at %s, the grade's period is %.3f ns"
              % ("an unknown period" if timed is None else "%.3f ns" % timed, arguments.period))
        if not results[-1]:
            print("ir: %d passed, 1 failed" % (len(results) - 1))
            return 1
        print("full-load power %.3f mW at the typical corner, %s parasitics%s"
              % (1e3 * total_w, parasitics, note))
        with open(arguments.taps, "w") as out:
            out.write("rail,x_um,y_um,current_ma,current_ma_at_%.2f\n" % POWER_FACTOR)
            for net in RAILS:
                taps = rail(arguments.folder, net, total_w / SUPPLY_V, note)
                print("  %s taps (x, y um: mA at full load)" % net)
                for tap in sorted(taps, key=lambda t: (t[1], t[0])):
                    x, y = (tap[0] + tap[2]) / 2, (tap[1] + tap[3]) / 2
                    print("    %8.1f %8.1f: %7.3f mA" % (x, y, 1e3 * tap[4]))
                    out.write("%s,%.1f,%.1f,%.4f,%.4f\n" % (net, x, y, 1e3 * tap[4], 1e3 * POWER_FACTOR * tap[4]))
    except (OSError, ValueError, KeyError, StopIteration, IndexError) as error:
        check("inputs", False, str(error))

    failed = results.count(False)
    print("ir: %d passed, %d failed" % (len(results) - failed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
