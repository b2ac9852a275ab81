#!/usr/bin/env python3
# ============================================================================
#  check_models.py   timing models against the flat block, per corner
# ============================================================================

import argparse
import csv
import re
import sys

ABSOLUTE_NS = 0.020
RELATIVE = 0.02
FIELDS = ["port", "direction", "edge", "check", "figure_ns", "slack_ns", "group", "endpoint"]


def read(path):
    figures = {}
    with open(path) as handle:
        text = handle.read().splitlines(keepends=True)
    lines = [line for line in text if not line.startswith("#")]
    periods = [m.group(1) for m in (re.fullmatch(r"# clk period (\S+) ns", line.strip()) for line in text) if m]
    if len(periods) != 1:
        raise ValueError("%s: no clk period in its header" % path)
    rows = csv.DictReader(lines)
    if rows.fieldnames != FIELDS:
        raise ValueError("%s: columns %s" % (path, rows.fieldnames))
    for row in rows:
        key = (row["port"], row["edge"], row["check"])
        if key in figures:
            raise ValueError("%s: %s %s %s given twice" % ((path,) + key))
        figures[key] = float(row["figure_ns"])
    if not figures:
        raise ValueError("%s: no port figures" % path)
    return figures, float(periods[0])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--corner", action="append", required=True, metavar="GRADE/CORNER=FLAT,MODEL")
    parser.add_argument("--period", action="append", required=True, metavar="GRADE=NS",
                        help="clk period of each grade, which both files of its corners must be timed at")
    parser.add_argument("--model-grade", required=True, help="grade whose constraints the models were written with")
    parser.add_argument("--constraints", required=True, help="name of the SDC that both were timed with")
    arguments = parser.parse_args()

    periods = {}
    for item in arguments.period:
        grade, _, value = item.partition("=")
        periods[grade] = float(value)

    failures = []
    lines = ["Timing models against the flat block, worst path of each port edge",
             "models written with the constraints of the %s MHz grade" % arguments.model_grade,
             "constraints: %s of each grade without case analysis, as the models were written" % arguments.constraints,
             "tolerance: %.0f ps or %.0f%% of the flat figure, whichever is larger" % (1e3 * ABSOLUTE_NS, 1e2 * RELATIVE),
             "",
             "%-5s %-6s %8s %8s %10s  %-36s %9s %9s"
             % ("grade", "corner", "clk ns", "figures", "largest", "at", "flat ns", "model ns")]
    for item in arguments.corner:
        name, paths = item.split("=", 1)
        grade, _, corner = name.rpartition("/")
        flat_path, model_path = paths.split(",")
        if grade not in periods:
            failures.append("%s: no clk period given for grade %s" % (name, grade or "(none)"))
            continue
        try:
            flat, flat_period = read(flat_path)
            model, model_period = read(model_path)
        except (OSError, ValueError) as error:
            failures.append("%s: %s" % (name, error))
            continue
        timed = [(where, period) for where, period in (("flat block", flat_period), ("model", model_period))
                 if abs(period - periods[grade]) > 0.0005]
        if timed:
            failures.extend("%s: the %s was timed with clk at %.3f ns, the grade's period is %.3f ns"
                            % (name, where, period, periods[grade]) for where, period in timed)
            continue

        for key in sorted(set(flat) ^ set(model)):
            where = "flat block" if key in flat else "model"
            failures.append("%s: %s %s %s is timed in the %s alone" % ((name,) + key + (where,)))

        worst = None
        for key in sorted(set(flat) & set(model)):
            difference = model[key] - flat[key]
            allowed = max(ABSOLUTE_NS, RELATIVE * abs(flat[key]))
            if abs(difference) > allowed:
                failures.append("%s: %s %s %s differs by %+.1f ps (flat %.3f ns, model %.3f ns, allowed %.1f ps)"
                                % (name, key[0], key[1], key[2], 1e3 * difference, flat[key], model[key], 1e3 * allowed))
            if worst is None or abs(difference) > abs(worst[0]):
                worst = (difference, key)
        if worst is None:
            failures.append("%s: no port figure in both" % name)
            continue
        difference, key = worst
        lines.append("%-5s %-6s %8.3f %8d %+8.1f ps  %-36s %9.3f %9.3f" % (
            grade, corner, periods[grade], len(set(flat) & set(model)), 1e3 * difference, " ".join(key),
            flat[key], model[key]))

    lines.append("")
    for text in failures[:30]:
        lines.append("FAIL " + text)
    if len(failures) > 30:
        lines.append("FAIL and %d more" % (len(failures) - 30))
    lines.append("models: %s" % ("FAIL (%d)" % len(failures) if failures else "PASS"))
    print("\n".join(lines))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
