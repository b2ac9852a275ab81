#!/usr/bin/env python3
# ============================================================================
#  correlation.py   flow slack against sign-off's, endpoint by endpoint
# ============================================================================

"""Usage:
  correlation.py endpoints SIGNOFF_RUN OUT.tsv
      the endpoints of sign-off's setup and hold paths at the slow and fast
      corners, in the func mode, with sign-off's slack
  correlation.py table ENDPOINTS.tsv NAME=SLACKS.tsv ...
      one row an endpoint, with each flow method's slack and its difference
"""

import re
import sys
from pathlib import Path

CHECKS = (("setup", "slow", "slow_1p08V_125C", "setup.rpt"), ("hold", "fast", "fast_1p32V_m40C", "hold.rpt"),
          ("setup", "fast", "fast_1p32V_m40C", "setup.rpt"), ("hold", "slow", "slow_1p08V_125C", "hold.rpt"))


def paths(report):
    """Endpoint pin, path group and slack of each path in a report."""
    text = report.read_text()
    found = []
    for block in re.split(r"\n(?=Startpoint: )", text):
        if not block.startswith("Startpoint: "):
            continue
        group = re.search(r"^Path Group: (.+)$", block, re.M)
        slack = re.search(r"^\s+(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)", block, re.M)
        lines = block.splitlines()
        arrival = next((i for i, line in enumerate(lines) if line.strip().endswith("data arrival time")), None)
        if not (group and slack and arrival):
            sys.exit(f"{report}: a path without group, slack or arrival")
        pin = re.search(r"[v^]\s+(\S+)\s+\(", lines[arrival - 1])
        if not pin:
            sys.exit(f"{report}: no endpoint pin in '{lines[arrival - 1].strip()}'")
        found.append((pin.group(1), group.group(1), float(slack.group(1))))
    if not found:
        sys.exit(f"{report}: no paths")
    return found


def endpoints(run, out):
    rows = []
    for check, corner, folder, name in CHECKS:
        report = Path(run) / "timing" / "func" / folder / name
        if not report.is_file():
            sys.exit(f"missing {report}")
        rows += [(check, corner, pin, group, slack) for pin, group, slack in paths(report)]
    with open(out, "w") as file:
        for row in rows:
            file.write("\t".join(str(value) for value in row) + "\n")


def read_slacks(path):
    slacks = {}
    for line in Path(path).read_text().splitlines():
        check, corner, pin, slack = line.split("\t")
        if slack == "none":
            sys.exit(f"{path}: no path to {pin}")
        slacks[(check, corner, pin)] = float(slack)
    return slacks


def table(endpoint_file, methods):
    methods = [method.split("=", 1) for method in methods]
    slacks = {name: read_slacks(path) for name, path in methods}
    rows = [line.split("\t") for line in Path(endpoint_file).read_text().splitlines()]
    names = [name for name, _ in methods]
    print("check  corner  group            sign-off  " + "  ".join(f"{name:>8}  {'diff':>7}" for name in names) + "  endpoint")
    worst = {name: {} for name in names}
    for check, corner, pin, group, reference in rows:
        reference = float(reference)
        cells = []
        for name in names:
            key = (check, corner, pin)
            if key not in slacks[name]:
                sys.exit(f"{name}: no slack for {check} {pin}")
            value = slacks[name][key]
            cells.append(f"{value:8.3f}  {value - reference:+7.3f}")
            worst[name].setdefault(f"{check} {corner}", []).append(value - reference)
        print(f"{check:<6} {corner:<7} {group[:15]:<15} {reference:9.3f}  " + "  ".join(cells) + f"  {pin}")
    print()
    for name in names:
        for check, differences in worst[name].items():
            mean = sum(differences) / len(differences)
            print(f"{name:>8} {check:<10} mean difference {mean:+.3f} ns, "
                  f"range {min(differences):+.3f} to {max(differences):+.3f} ns over {len(differences)} endpoints")


if __name__ == "__main__":
    if len(sys.argv) == 4 and sys.argv[1] == "endpoints":
        endpoints(sys.argv[2], sys.argv[3])
    elif len(sys.argv) >= 4 and sys.argv[1] == "table":
        table(sys.argv[2], sys.argv[3:])
    else:
        sys.exit(__doc__)
