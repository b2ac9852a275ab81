#!/usr/bin/env python3
# ============================================================================
#  fill_timing.py   slack, insertion and skew with and without fill
# ============================================================================

"""Usage:
  fill_timing.py ENDPOINTS.tsv NAME=SLACKS.tsv,LATENCY_DIR ...

ENDPOINTS.tsv holds sign-off's worst endpoints (correlation.py endpoints).
Each NAME is a layout: the slack at those endpoints from
endpoint_slack.tcl, and a folder with the clock check's latency_slow.csv
and latency_fast.csv. The first layout is the base of every difference,
and the last column (step) is the last layout against the one before it.
Exits 1 on a missing slack, file or corner."""

import sys
from pathlib import Path


def read_slacks(path):
    slacks = {}
    for line in Path(path).read_text().splitlines():
        check, corner, pin, slack = line.split("\t")
        if slack == "none":
            sys.exit(f"{path}: no path to {pin}")
        slacks[(check, corner, pin)] = float(slack)
    return slacks


def read_latency(folder, corner):
    """Largest and smallest insertion delay at the flops and macros of clk,
    and the mean over the flops of clk."""
    path = Path(folder) / f"latency_{corner}.csv"
    values = []
    flops = []
    for line in path.read_text().splitlines():
        if line.startswith("#") or line.startswith("pin,"):
            continue
        pin, kind, clock, latency = line.split(",")
        if clock == "clk" and kind in ("flop", "macro"):
            values.append(float(latency))
            if kind == "flop":
                flops.append(float(latency))
    if not values or not flops:
        sys.exit(f"{path}: no clk sinks")
    return max(values), min(values), sum(flops) / len(flops)


def main():
    if len(sys.argv) < 3:
        sys.exit(__doc__)
    rows = [line.split("\t") for line in Path(sys.argv[1]).read_text().splitlines()]
    layouts = []
    for argument in sys.argv[2:]:
        name, files = argument.split("=", 1)
        slacks, latency = files.split(",", 1)
        layouts.append((name, read_slacks(slacks), latency))
    names = [name for name, _, _ in layouts]
    base = names[0]

    print("Slack at sign-off's worst endpoints, func mode (ns)")
    labels = [f"{n} against {base}" for n in names[1:]]
    headers = [f"d {n}" for n in names[1:]]
    if len(names) > 2:
        labels.append(f"{names[-1]} against {names[-2]}")
        headers.append("step")
    print(f"{'check':<6} {'corner':<7} " + " ".join(f"{n:>9}" for n in names)
          + " " + " ".join(f"{h:>11}" for h in headers) + "  endpoint")
    summary = {}
    for check, corner, pin, _group, _signoff in rows:
        key = (check, corner, pin)
        values = []
        for name, slacks, _ in layouts:
            if key not in slacks:
                sys.exit(f"{name}: no slack for {check} {corner} {pin}")
            values.append(slacks[key])
        deltas = [value - values[0] for value in values[1:]]
        if len(values) > 2:
            deltas.append(values[-1] - values[-2])
        for label, delta in zip(labels, deltas):
            summary.setdefault((check, corner, label), []).append(delta)
        print(f"{check:<6} {corner:<7} " + " ".join(f"{v:9.3f}" for v in values)
              + " " + " ".join(f"{d:+11.3f}" for d in deltas) + f"  {pin}")
    print()
    for (check, corner, label), deltas in summary.items():
        print(f"{check:<6} {corner:<7} {label}: mean {sum(deltas) / len(deltas):+.3f} ns, "
              f"range {min(deltas):+.3f} to {max(deltas):+.3f} ns over {len(deltas)} endpoints")
    print()
    print("Clock insertion delay and skew at the clk sinks, and the mean at its flops (ns, late derate)")
    print(f"{'corner':<7} {'layout':<10} {'largest':>8} {'smallest':>9} {'skew':>7} {'mean':>7}")
    for corner in ("slow", "fast"):
        for name, _, folder in layouts:
            largest, smallest, mean = read_latency(folder, corner)
            print(f"{corner:<7} {name:<10} {largest:8.3f} {smallest:9.3f} {largest - smallest:7.3f} {mean:7.3f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
