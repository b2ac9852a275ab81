#!/usr/bin/env python3
# ============================================================================
#  fill_modes.py   table of each mode's worst slack, and its margins
# ============================================================================
#
# Reads the lines of mode_slack.tcl (layout, mode, corner, period of clk,
# setup, hold, setup endpoint, hold endpoint) and prints, for every mode,
# the worst setup and hold slack at the slow and fast corners of each
# layout named by --layouts, and the step from the second last layout to
# the last. With --check LAYOUT it also judges that layout: setup at the
# slow corner at least --setup and hold at the fast corner at least --hold
# in every mode. Exits 1 when a layout, mode or corner is missing, a
# period or slack is not a number, a line timed clk at another period than
# the grade's (--period), or a margin is missed.

import argparse
import math
import sys

CORNERS = ("slow", "fast")

# Scan shift clocks clk at 40 ns in both grades, so its rows are held to
# that period rather than the grade's.
MODE_PERIODS = {"shift": 40.0}
PERIOD_TOLERANCE = 0.0005


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("table")
    parser.add_argument("--layouts", nargs="+", required=True)
    parser.add_argument("--period", type=float, required=True)
    parser.add_argument("--check")
    parser.add_argument("--setup", type=float)
    parser.add_argument("--hold", type=float)
    args = parser.parse_args()
    if args.check and (args.check not in args.layouts or args.setup is None or args.hold is None):
        sys.exit("--check needs one of the layouts, --setup and --hold")
    if not math.isfinite(args.period) or args.period <= 0:
        sys.exit(f"--period {args.period} is not a clock period")

    rows = {}
    modes = []
    wrong = []
    with open(args.table) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 8:
                sys.exit(f"{args.table}:{number}: {len(fields)} fields, 8 expected")
            layout, mode, corner, period, setup, hold, setup_end, hold_end = fields
            try:
                period = float(period)
            except ValueError:
                period = math.nan
            if not math.isfinite(period):
                sys.exit(f"{args.table}:{number}: period of clk is not a number")
            try:
                rows[(layout, mode, corner)] = (float(setup), float(hold), setup_end, hold_end)
            except ValueError:
                sys.exit(f"{args.table}:{number}: slack is not a number")
            asked = MODE_PERIODS.get(mode, args.period)
            if abs(period - asked) > PERIOD_TOLERANCE:
                wrong.append(f"{args.table}:{number}: {layout} {mode} {corner} timed clk at "
                             f"{period:.3f} ns, {asked:.3f} ns asked")
            if mode not in modes:
                modes.append(mode)
    if wrong:
        sys.exit("\n".join(wrong))
    if not modes:
        sys.exit(f"{args.table}: no lines")
    for layout in args.layouts:
        for mode in modes:
            for corner in CORNERS:
                if (layout, mode, corner) not in rows:
                    sys.exit(f"no slack for {layout} {mode} {corner}")

    layouts = args.layouts
    print("Worst slack per mode, each layout extracted with the fill it holds (ns)")
    print(f"clk timed at {args.period:.3f} ns"
          + "".join(f", {name} at {value:.3f} ns" for name, value in MODE_PERIODS.items() if name in modes))
    step = len(layouts) > 1
    print(f"{'mode':<7} {'check':<12} " + " ".join(f"{n:>10}" for n in layouts)
          + (f" {'step':>10}" if step else ""))
    for mode in modes:
        for check, corner, index in (("setup slow", "slow", 0), ("hold fast", "fast", 1),
                                     ("setup fast", "fast", 0), ("hold slow", "slow", 1)):
            values = [rows[(layout, mode, corner)][index] for layout in layouts]
            print(f"{mode:<7} {check:<12} " + " ".join(f"{v:10.3f}" for v in values)
                  + (f" {values[-1] - values[-2]:+10.3f}" if step else ""))

    if not args.check:
        return 0
    failed = 0
    print()
    for mode in modes:
        setup, _, setup_end, _ = rows[(args.check, mode, "slow")]
        _, hold, _, hold_end = rows[(args.check, mode, "fast")]
        for name, value, bound, end in (("setup slow", setup, args.setup, setup_end),
                                        ("hold fast", hold, args.hold, hold_end)):
            verdict = "PASS" if value >= bound else "FAIL"
            failed += verdict == "FAIL"
            print(f"{verdict} {args.check} {mode} {name}: {value:+.3f} ns, at least {bound:+.3f} ns, at {end}")
    print(f"fill modes: {'FAIL' if failed else 'PASS'}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
