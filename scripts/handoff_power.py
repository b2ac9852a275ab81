#!/usr/bin/env python3
# ============================================================================
#  handoff_power.py   power and tap figures of the hand-off
# ============================================================================

import argparse
import csv
import os
import re
import sys

SUPPLY_V = 1.2
LOAD_FACTOR = 1.25
RAILS = ("VDD", "VSS")
WINDOWS = ("idle", "roi_load", "full_load")

LIBERTY = "simulation on the final netlist, kit's typical Liberty"
DATASHEET = "SRAMs at the specification's datasheet figures"
GRADE = "speed grade of clk, period %.3f ns"


def read_summary(path, period):
    windows = {}
    with open(path) as handle:
        lines = handle.readlines()
    for row in csv.DictReader(line for line in lines if not line.startswith("#")):
        windows[row["window"]] = {part: float(row[part + "_mw"]) for part in ("cells", "macros", "total")}
    missing = [w for w in WINDOWS if w not in windows]
    if missing:
        raise SystemExit("%s: no %s window" % (path, ", ".join(missing)))
    timed = [float(m.group(1)) for m in (re.fullmatch(r"# clk period (\S+) ns", line.strip()) for line in lines) if m]
    if len(timed) != 1 or abs(timed[0] - period) > 0.0005:
        raise SystemExit("%s: power at clk period %s, the grade's period is %.3f ns"
                         % (path, "%.3f ns" % timed[0] if len(timed) == 1 else "unknown", period))
    return windows


# The IR check's full-load power must be of the same grade
def check_ir_period(folder, period):
    path = os.path.join(folder, "power.json.info")
    with open(path) as handle:
        info = dict(line.strip().partition(" ")[::2] for line in handle)
    if "clk_period" not in info or abs(float(info["clk_period"]) - period) > 0.0005:
        raise SystemExit("%s: IR power at clk period %s ns, the grade's period is %.3f ns"
                         % (path, info.get("clk_period", "unknown"), period))


def read_taps(path):
    with open(path) as handle:
        taps = [row for row in csv.DictReader(handle)]
    if not taps:
        raise SystemExit("%s: no taps" % path)
    return taps


# Worst drop of a rail from its node voltages
def worst_drop(path, net):
    with open(path) as handle:
        rows = csv.reader(handle)
        header = next(rows)
        column = header.index("Voltage")
        voltages = [float(row[column]) for row in rows]
    if not voltages:
        raise SystemExit("%s: no node voltages" % path)
    return 1e3 * (SUPPLY_V - min(voltages) if net == "VDD" else max(voltages))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--summary", required=True, help="power of each window")
    parser.add_argument("--taps", required=True, help="tap currents at full load")
    parser.add_argument("--ir", required=True, help="folder with RAIL.voltage.csv")
    parser.add_argument("--sram", action="append", default=[], required=True,
                        metavar="MACRO=UW_PER_MHZ:BUSY", help="datasheet power and busy banks")
    parser.add_argument("--mhz", type=float, required=True, help="clock of the grade")
    parser.add_argument("--period", type=float, required=True, help="clk period of the grade in ns")
    parser.add_argument("--power-csv", required=True)
    parser.add_argument("--taps-csv", required=True)
    arguments = parser.parse_args()

    windows = read_summary(arguments.summary, arguments.period)
    check_ir_period(arguments.ir, arguments.period)
    taps = read_taps(arguments.taps)
    drops = {net: worst_drop(os.path.join(arguments.ir, net + ".voltage.csv"), net) for net in RAILS}

    datasheet_mw = 0.0
    for item in arguments.sram:
        macro, figures = item.split("=")
        rate, busy = figures.split(":")
        datasheet_mw += float(rate) * arguments.mhz * int(busy) / 1e3

    full = windows["full_load"]
    bound_mw = full["cells"] + datasheet_mw

    # Drop and tap currents grow with the SRAMs' share of current at most,
    # because the grid is linear and every load current is positive, so
    # the SRAM ratio bounds every node and every tap.
    sram_ratio = datasheet_mw / full["macros"]

    rows = [("clock", "grade", arguments.mhz, "MHz", GRADE % arguments.period, "no")]
    for window in WINDOWS:
        figures = windows[window]
        rows.append(("power_cells", window, figures["cells"], "mW", LIBERTY, "no"))
        rows.append(("power_srams", window, figures["macros"], "mW", LIBERTY, "yes"))
        rows.append(("power_total", window, figures["total"], "mW", LIBERTY, "yes"))
    rows.append(("power_cells", "bound", full["cells"], "mW", LIBERTY, "no"))
    rows.append(("power_srams", "bound", datasheet_mw, "mW", DATASHEET, "yes"))
    rows.append(("power_total", "bound", bound_mw, "mW", DATASHEET, "yes"))
    for net in RAILS:
        rows.append(("drop_" + net, "full_load", drops[net], "mV", LIBERTY, "yes"))
        rows.append(("drop_" + net, "full_load_x1.25", LOAD_FACTOR * drops[net], "mV", LIBERTY, "yes"))
        rows.append(("drop_" + net, "bound_x1.25", LOAD_FACTOR * sram_ratio * drops[net], "mV",
                     DATASHEET + ", measured drop times the SRAM ratio", "yes"))

    with open(arguments.power_csv, "w", newline="") as handle:
        out = csv.writer(handle, lineterminator="\n")
        out.writerow(["quantity", "condition", "value", "unit", "basis", "estimate"])
        for quantity, condition, value, unit, basis, estimate in rows:
            out.writerow([quantity, condition, "%.4f" % value, unit, basis, estimate])

    with open(arguments.taps_csv, "w", newline="") as handle:
        out = csv.writer(handle, lineterminator="\n")
        out.writerow(["rail", "x_um", "y_um", "condition", "current_ma", "basis", "estimate"])
        for tap in taps:
            current = float(tap["current_ma"])
            for condition, value, basis in (
                    ("full_load", current, LIBERTY),
                    ("full_load_x1.25", LOAD_FACTOR * current, LIBERTY),
                    ("bound_x1.25", LOAD_FACTOR * sram_ratio * current,
                     DATASHEET + ", measured current times the SRAM ratio")):
                out.writerow([tap["rail"], tap["x_um"], tap["y_um"], condition, "%.4f" % value, basis, "yes"])

    print("%.0f MHz grade, clk at %.3f ns" % (arguments.mhz, arguments.period))
    print("full load %.3f mW (SRAMs %.3f), bound %.3f mW (SRAMs %.3f at the datasheet figures)"
          % (full["total"], full["macros"], bound_mw, datasheet_mw))
    for net in RAILS:
        print("%s drop %.2f mV at full load, %.2f mV at 1.25 times, %.2f mV at 1.25 times the bound"
              % (net, drops[net], LOAD_FACTOR * drops[net], LOAD_FACTOR * sram_ratio * drops[net]))
    return 0


if __name__ == "__main__":
    sys.exit(main())
