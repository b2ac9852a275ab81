#!/usr/bin/env python3
# ============================================================================
#  check_port_slack.py   port slacks of the hand-off constraints against the flow
# ============================================================================

import argparse
import csv
import re
import sys

TOLERANCE_NS = 0.001
FIELDS = ["port", "direction", "edge", "check", "figure_ns", "slack_ns", "group", "endpoint"]


def read(path):
    with open(path) as handle:
        text = handle.read().splitlines()
    periods = [m.group(1) for m in (re.fullmatch(r"# clk period (\S+) ns", line.strip()) for line in text) if m]
    if len(periods) != 1:
        raise ValueError("%s: no clk period in its header" % path)
    rows = csv.DictReader(line for line in text if not line.startswith("#"))
    if rows.fieldnames != FIELDS:
        raise ValueError("%s: columns %s" % (path, rows.fieldnames))
    slacks = {}
    for number, row in enumerate(rows, 2):
        key = (row["port"], row["edge"], row["check"])
        if key in slacks:
            raise ValueError("%s: %s %s %s given twice" % ((path,) + key))
        try:
            slacks[key] = float(row["slack_ns"])
        except (TypeError, ValueError):
            raise ValueError("%s: row %d: slack '%s'" % (path, number, row["slack_ns"]))
    if not slacks:
        raise ValueError("%s: no port slacks" % path)
    return slacks, float(periods[0])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--corner", action="append", required=True, metavar="GRADE/CORNER=FLOW,HANDOFF")
    parser.add_argument("--period", action="append", required=True, metavar="GRADE=NS")
    arguments = parser.parse_args()

    periods = dict(item.split("=", 1) for item in arguments.period)
    errors = []
    failures = []
    lines = ["Port slacks of the hand-off constraints against the flow's, worst path of each port edge",
             "tolerance: %.0f ps on every setup and hold slack" % (1e3 * TOLERANCE_NS),
             "",
             "%-5s %-6s %8s %6s %8s %10s  %-32s %9s %9s"
             % ("grade", "corner", "clk ns", "ports", "slacks", "largest", "at", "flow ns", "hand-off ns")]
    for item in arguments.corner:
        name, _, paths = item.partition("=")
        grade, _, corner = name.rpartition("/")
        if grade not in periods or paths.count(",") != 1:
            errors.append("%s: no clk period or not two files given" % name)
            continue
        flow_path, handoff_path = paths.split(",")
        try:
            flow, flow_period = read(flow_path)
            handoff, handoff_period = read(handoff_path)
        except (OSError, ValueError) as error:
            errors.append("%s: %s" % (name, error))
            continue
        period = float(periods[grade])
        for where, timed in (("flow", flow_period), ("hand-off", handoff_period)):
            if abs(timed - period) > 0.0005:
                errors.append("%s: the %s run has clk at %.3f ns, the grade's period is %.3f ns"
                                % (name, where, timed, period))

        for key in sorted(set(flow) ^ set(handoff)):
            failures.append("%s: %s %s %s is timed with the %s constraints alone"
                            % ((name,) + key + ("flow" if key in flow else "hand-off",)))

        worst = None
        for key in sorted(set(flow) & set(handoff)):
            difference = handoff[key] - flow[key]
            if abs(difference) > TOLERANCE_NS + 1e-9:
                failures.append("%s: %s %s %s slack differs by %+.2f ps (flow %.5f ns, hand-off %.5f ns)"
                                % (name, key[0], key[1], key[2], 1e3 * difference, flow[key], handoff[key]))
            if worst is None or abs(difference) > abs(worst[0]):
                worst = (difference, key)
        if worst is None:
            errors.append("%s: no port slack in both" % name)
            continue
        difference, key = worst
        ports = len({port for port, _, _ in set(flow) & set(handoff)})
        lines.append("%-5s %-6s %8.3f %6d %8d %+7.2f ps  %-32s %9.5f %9.5f" % (
            grade, corner, period, ports, len(set(flow) & set(handoff)), 1e3 * difference, " ".join(key),
            flow[key], handoff[key]))

    lines.append("")
    lines.extend("FAIL " + text for text in errors)
    for text in failures[:30]:
        lines.append("FAIL " + text)
    if len(failures) > 30:
        lines.append("FAIL and %d more" % (len(failures) - 30))
    failed = len(errors) + len(failures)
    lines.append("port slacks: %s" % ("FAIL (%d)" % failed if failed else "PASS"))
    print("\n".join(lines))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
