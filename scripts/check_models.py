#!/usr/bin/env python3
# ============================================================================
#  check_models.py   timing models against the flat block, per corner
# ============================================================================

import argparse
import csv
import sys

ABSOLUTE_NS = 0.020
RELATIVE = 0.02
FIELDS = ["port", "direction", "edge", "check", "figure_ns", "slack_ns", "group", "endpoint"]


def read(path):
    figures = {}
    with open(path) as handle:
        lines = [line for line in handle if not line.startswith("#")]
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
    return figures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--corner", action="append", required=True, metavar="NAME=FLAT,MODEL")
    parser.add_argument("--constraints", required=True, help="name of the SDC that both were timed with")
    arguments = parser.parse_args()

    failures = []
    lines = ["Timing models against the flat block, worst path of each port edge",
             "constraints: %s without case analysis, as the models were written" % arguments.constraints,
             "tolerance: %.0f ps or %.0f%% of the flat figure, whichever is larger" % (1e3 * ABSOLUTE_NS, 1e2 * RELATIVE),
             "",
             "%-5s %8s %10s  %-36s %9s %9s" % ("corner", "figures", "largest", "at", "flat ns", "model ns")]
    for item in arguments.corner:
        corner, paths = item.split("=", 1)
        flat_path, model_path = paths.split(",")
        try:
            flat = read(flat_path)
            model = read(model_path)
        except (OSError, ValueError) as error:
            failures.append("%s: %s" % (corner, error))
            continue

        for key in sorted(set(flat) ^ set(model)):
            where = "flat block" if key in flat else "model"
            failures.append("%s: %s %s %s is timed in the %s alone" % ((corner,) + key + (where,)))

        worst = None
        for key in sorted(set(flat) & set(model)):
            difference = model[key] - flat[key]
            allowed = max(ABSOLUTE_NS, RELATIVE * abs(flat[key]))
            if abs(difference) > allowed:
                failures.append("%s: %s %s %s differs by %+.1f ps (flat %.3f ns, model %.3f ns, allowed %.1f ps)"
                                % (corner, key[0], key[1], key[2], 1e3 * difference, flat[key], model[key], 1e3 * allowed))
            if worst is None or abs(difference) > abs(worst[0]):
                worst = (difference, key)
        if worst is None:
            failures.append("%s: no port figure in both" % corner)
            continue
        difference, key = worst
        lines.append("%-5s %8d %+8.1f ps  %-36s %9.3f %9.3f" % (
            corner, len(set(flat) & set(model)), 1e3 * difference, " ".join(key), flat[key], model[key]))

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
