#!/usr/bin/env python3
# ============================================================================
#  check_power.py   idle and ROI-load power against full load
# ============================================================================

import argparse
import json
import sys

LIMITS = {"idle": 0.15, "roi_load": 0.35}
WINDOWS = ("full_load", "idle", "roi_load")
GROUPS = ("Sequential", "Combinational", "Clock", "Macro", "Pad", "Total")


def read_power(path):
    with open(path) as handle:
        report = json.load(handle)
    figures = {}
    for group in GROUPS:
        if group not in report:
            raise ValueError("%s has no %s group" % (path, group))
        figures[group] = {key: float(report[group][key]) * 1e3
                          for key in ("internal", "switching", "leakage", "total")}
    info = {}
    with open(path + ".info") as handle:
        for line in handle:
            key, _, value = line.strip().partition(" ")
            info[key] = value
    figures["cells"] = figures["Total"]["total"] - figures["Macro"]["total"] - figures["Pad"]["total"]
    figures["parasitics"] = info.get("parasitics", "unknown")
    figures["period"] = float(info["clk_period"]) if "clk_period" in info else None
    return figures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--power", nargs="+", required=True, metavar="WINDOW=JSON")
    parser.add_argument("--summary", required=True, help="hand-off figures, written here")
    parser.add_argument("--period", type=float, required=True, help="clk period of the grade in ns")
    arguments = parser.parse_args()

    results = []
    power = {}
    for item in arguments.power:
        window, _, path = item.partition("=")
        try:
            figures = read_power(path)
        except (OSError, ValueError, KeyError) as error:
            print("FAIL %s: %s" % (window, error))
            results.append(False)
            continue
        if figures["period"] is None or abs(figures["period"] - arguments.period) > 0.0005:
            print("FAIL %s: %s was computed with clk at %s, the grade's period is %.3f ns"
                  % (window, path, "an unknown period" if figures["period"] is None
                     else "%.3f ns" % figures["period"], arguments.period))
            results.append(False)
            continue
        power[window] = figures
    missing = [w for w in WINDOWS if w not in power]
    for window in missing:
        if not any(item.startswith(window + "=") for item in arguments.power):
            print("FAIL %s: no power report given" % window)
            results.append(False)
    if missing:
        print("power: %d passed, %d failed" % (results.count(True), results.count(False)))
        return 1

    estimate = any(p["parasitics"] != "extracted" for p in power.values())
    note = " (placed-design estimate)" if estimate else ""
    print("Power at the typical corner, %s parasitics%s, clk at %.3f ns, in mW"
          % (power["full_load"]["parasitics"], note, arguments.period))
    print("%-10s %10s %10s %10s %10s %10s" % ("window", "cells", "clock", "macros", "total", "cells/full"))
    full = power["full_load"]["cells"]
    for window in WINDOWS:
        figures = power[window]
        print("%-10s %10.3f %10.3f %10.3f %10.3f %9.1f%%" % (
            window, figures["cells"], figures["Clock"]["total"], figures["Macro"]["total"],
            figures["Total"]["total"], 100 * figures["cells"] / full))

    for window, limit in LIMITS.items():
        share = power[window]["cells"] / full
        passed = share <= limit
        results.append(passed)
        print("%s %s: standard cells %.3f mW, %.1f%% of full load's %.3f mW (at most %.0f%%)%s"
              % ("PASS" if passed else "FAIL", window, power[window]["cells"], 100 * share, full,
                 100 * limit, note))

    with open(arguments.summary, "w") as out:
        out.write("# typical corner, %s parasitics%s\n" % (power["full_load"]["parasitics"], note))
        out.write("# clk period %.3f ns\n" % arguments.period)
        out.write("window,cells_mw,macros_mw,total_mw\n")
        for window in WINDOWS:
            figures = power[window]
            out.write("%s,%.4f,%.4f,%.4f\n" % (window, figures["cells"], figures["Macro"]["total"],
                                             figures["Total"]["total"]))

    print("power: %d passed, %d failed" % (results.count(True), results.count(False)))
    return 0 if all(results) else 1


if __name__ == "__main__":
    sys.exit(main())
