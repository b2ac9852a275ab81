#!/usr/bin/env python3
# ============================================================================
#  clock_tree_compare.py   clock trees of two final DEFs side by side
# ============================================================================

import argparse
import collections
import csv
import re
import statistics
import sys

POINT = re.compile(r"\(\s*([-\d*]+)\s+([-\d*]+)(?:\s+[-\d]+)?\s*\)")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*?\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")

CLOCK_OUTPUTS = (
    ("sg13g2_buf_", "X"),
    ("sg13g2_inv_", "Y"),
    ("sg13g2_slgcp_", "GCLK"),
    ("sg13g2_lgcp_", "GCLK"),
)


def clock_output(master):
    for prefix, pin in CLOCK_OUTPUTS:
        if master.startswith(prefix):
            return pin
    return None


def is_gate(master):
    return "lgcp_" in master


# ----------------------------------------------------------------------------
#  DEF reading
# ----------------------------------------------------------------------------

def segment_length(text):
    # Each ROUTED or NEW statement is one wire; RECT patches and vias add none
    total = 0
    for statement in re.split(r"\+\s*ROUTED|\bNEW\b", text)[1:]:
        statement = statement.split("RECT")[0]
        points = POINT.findall(statement)
        last = None
        for x, y in points:
            if last is None:
                last = (int(x), int(y))
                continue
            here = (last[0] if x == "*" else int(x), last[1] if y == "*" else int(y))
            total += abs(here[0] - last[0]) + abs(here[1] - last[1])
            last = here
    return total


def read_def(path):
    cells = {}
    nets = {}
    pin_net = {}
    dbu = 1000
    section = None
    buffer = []
    with open(path) as handle:
        for line in handle:
            if section is None:
                if line.startswith("UNITS DISTANCE MICRONS"):
                    dbu = int(line.split()[3])
                elif line.startswith("COMPONENTS "):
                    section = "components"
                elif line.startswith("NETS "):
                    section = "nets"
                continue
            if line.startswith("END "):
                section = None
                continue
            if section == "components":
                match = COMPONENT.match(line)
                if match:
                    name, master, x, y = match.groups()
                    cells[name] = (master, int(x) / dbu, int(y) / dbu)
                continue
            if section == "nets":
                buffer.append(line)
                if not line.rstrip().endswith(";"):
                    continue
                text = "".join(buffer)
                buffer = []
                head = text.split("+", 1)
                name = head[0].split()[1]
                pins = [(inst, pin) for inst, pin in CONNECTION.findall(head[0])]
                length = segment_length(text) / dbu if "ROUTED" in text else 0.0
                nets[name] = (pins, length, "clock_trunk" in text)
                for inst, pin in pins:
                    pin_net[(inst, pin)] = name
    return cells, nets, pin_net


# ----------------------------------------------------------------------------
#  Tree walk
# ----------------------------------------------------------------------------

class Tree:
    def __init__(self, path, root="clk"):
        self.cells, self.nets, self.pin_net = read_def(path)
        self.root = root
        self.nodes = {}
        self.sinks = {}
        self.net_level = {}
        self.walk()

    def walk(self):
        # Breadth first from the port; level 1 is the cell on the port's net
        queue = collections.deque([(self.pin_net[("PIN", self.root)], 1, (), None)])
        while queue:
            net, level, gates, driver = queue.popleft()
            self.net_level[net] = (level, driver)
            pins, length, trunk = self.nets[net]
            for inst, pin in pins:
                if inst == "PIN" or inst == driver:
                    continue
                master, x, y = self.cells[inst]
                output = clock_output(master)
                if output is not None and pin in ("A", "CLK"):
                    if inst in self.nodes:
                        continue
                    inner = gates + ((inst,) if is_gate(master) else ())
                    self.nodes[inst] = dict(master=master, x=x, y=y, level=level,
                                            parent=driver, input_net=net, gates=inner)
                    out_net = self.pin_net.get((inst, output))
                    if out_net is not None:
                        queue.append((out_net, level + 1, inner, inst))
                    continue
                if is_gate(master):
                    continue
                self.sinks[f"{inst}/{pin}"] = dict(master=master, x=x, y=y, level=level,
                                                   driver=driver, net=net, gates=gates)

    # Cells of the tree that the tree builder and the flow made, not the gates
    def buffers(self):
        return {name: node for name, node in self.nodes.items() if not is_gate(node["master"])}

    def leaf_drivers(self):
        counts = collections.Counter(sink["driver"] for sink in self.sinks.values())
        return counts

    def path(self, sink_name):
        sink = self.sinks[sink_name]
        cells = []
        name = sink["driver"]
        while name is not None:
            cells.append(name)
            name = self.nodes[name]["parent"]
        return list(reversed(cells))


# ----------------------------------------------------------------------------
#  Figures
# ----------------------------------------------------------------------------

def branch_name(gates):
    return gates[-1] if gates else "(ungated)"


def bounding_box(points):
    xs = [p[0] for p in points]
    ys = [p[1] for p in points]
    return min(xs), min(ys), max(xs), max(ys)


def summary(tree):
    figures = {}
    buffers = tree.buffers()
    figures["clock cells (buffers, inverters)"] = len(buffers)
    figures["clock gates in the tree"] = len(tree.nodes) - len(buffers)
    figures["sinks"] = len(tree.sinks)
    levels = [sink["level"] for sink in tree.sinks.values()]
    figures["cells from port to sink, min/max"] = f"{min(levels)} / {max(levels)}"
    figures["cells from port to sink, mean"] = f"{statistics.mean(levels):.1f}"
    leaves = tree.leaf_drivers()
    figures["leaf drivers"] = len(leaves)
    figures["sinks per leaf driver, mean"] = f"{statistics.mean(leaves.values()):.2f}"
    wire = sum(tree.nets[net][1] for net in tree.net_level)
    figures["routed wire of the tree, um"] = f"{wire:,.0f}"
    leaf_wire = sum(tree.nets[sink["net"]][1] for sink in
                    {s["net"]: s for s in tree.sinks.values()}.values())
    figures["  of it on leaf nets, um"] = f"{leaf_wire:,.0f}"
    figures["trunk nets (clock_trunk rule)"] = sum(1 for net in tree.net_level if tree.nets[net][2])
    chain = root_chain(tree)
    figures["single cells from the port"] = len(chain)
    figures["  their wire, um"] = f"{sum(tree.nets[tree.pin_net[(c, clock_output(tree.nodes[c]['master']))]][1] for c in chain):,.0f}"
    flops = [(s["x"], s["y"]) for s in tree.sinks.values()]
    x0, y0, x1, y1 = bounding_box(flops)
    figures["box of all sinks, um"] = f"{x1 - x0:.0f} x {y1 - y0:.0f}"
    spread = []
    for sink in tree.sinks.values():
        if sink["gates"]:
            gate = tree.nodes[sink["gates"][-1]]
            spread.append(abs(sink["x"] - gate["x"]) + abs(sink["y"] - gate["y"]))
    figures["sink to its gate, mean um"] = f"{statistics.mean(spread):.0f}"
    clusters = collections.defaultdict(list)
    for sink in tree.sinks.values():
        clusters[sink["driver"]].append((sink["x"], sink["y"]))
    spans = [(b[2] - b[0]) + (b[3] - b[1]) for b in map(bounding_box, clusters.values())]
    figures["leaf cluster span (w+h), mean um"] = f"{statistics.mean(spans):.1f}"
    return figures


def root_chain(tree):
    # Cells from the port down to the first cell that drives two or more
    chain = []
    net = tree.pin_net[("PIN", tree.root)]
    while True:
        loads = [inst for inst, pin in tree.nets[net][0] if inst in tree.nodes and tree.nodes[inst]["input_net"] == net]
        if len(loads) != 1:
            return chain
        chain.append(loads[0])
        node = tree.nodes[loads[0]]
        net = tree.pin_net.get((loads[0], clock_output(node["master"])))
        if net is None:
            return chain


def per_level(tree):
    rows = collections.defaultdict(lambda: [0, 0, 0.0, 0])
    for net, (level, driver) in tree.net_level.items():
        rows[level][2] += tree.nets[net][1]
    for node in tree.nodes.values():
        if is_gate(node["master"]):
            rows[node["level"]][1] += 1
        else:
            rows[node["level"]][0] += 1
    for sink in tree.sinks.values():
        rows[sink["level"]][3] += 1
    return rows


def edge_lengths(tree):
    # Manhattan distance from each cell of the tree to the cell that drives it
    lengths = []
    for node in tree.nodes.values():
        parent = node["parent"]
        if parent is None:
            continue
        up = tree.nodes[parent]
        lengths.append(abs(node["x"] - up["x"]) + abs(node["y"] - up["y"]))
    return lengths


def branches(tree, latency):
    groups = collections.defaultdict(list)
    for name, sink in tree.sinks.items():
        groups[branch_name(sink["gates"])].append(name)
    rows = {}
    for gate, names in groups.items():
        points = [(tree.sinks[n]["x"], tree.sinks[n]["y"]) for n in names]
        box = bounding_box(points)
        levels = [tree.sinks[n]["level"] for n in names]
        late = [latency[n] for n in names if n in latency]
        rows[gate] = dict(sinks=len(names), box=box, levels=(min(levels), max(levels)),
                          latest=max(late) if late else float("nan"),
                          mean=statistics.mean(late) if late else float("nan"))
    return rows


def read_latency(path):
    latency = {}
    if path is None:
        return latency
    with open(path) as handle:
        rows = csv.DictReader(line for line in handle if not line.startswith("#"))
        for row in rows:
            latency[row["pin"]] = float(row["latency_ns"])
    return latency


def sink_key(name):
    # The latency tables write pins without the DEF's escapes
    return name.replace("\\", "")


# ----------------------------------------------------------------------------
#  Report
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="defs", nargs=2, required=True, metavar=("A", "B"))
    parser.add_argument("--latency", nargs=2, metavar=("A", "B"))
    parser.add_argument("--names", nargs=2, default=("A", "B"))
    parser.add_argument("--branches", type=int, default=25)
    arguments = parser.parse_args()

    trees = [Tree(path) for path in arguments.defs]
    latencies = []
    for index, tree in enumerate(trees):
        raw = read_latency(arguments.latency[index] if arguments.latency else None)
        pins = list(tree.sinks) + [g + "/CLK" for g, n in tree.nodes.items() if is_gate(n["master"])]
        latencies.append({name: raw[sink_key(name)] for name in pins
                          if sink_key(name) in raw})
    names = arguments.names

    print("Tree")
    table = [summary(tree) for tree in trees]
    for key in table[0]:
        print(f"  {key:<36} {str(table[0][key]):>14} {str(table[1][key]):>14}")
    for index, tree in enumerate(trees):
        edges = sorted(edge_lengths(tree))
        print(f"  {names[index]}: cell to driver, median {statistics.median(edges):.0f} um,"
              f" 95% {edges[int(0.95 * len(edges))]:.0f} um, max {edges[-1]:.0f} um,"
              f" over 160 um {sum(1 for e in edges if e > 160)}")

    print("\nLevels (buffers, gates, wire um, sinks)")
    rows = [per_level(tree) for tree in trees]
    for level in range(1, max(max(rows[0]), max(rows[1])) + 1):
        a = rows[0].get(level, [0, 0, 0.0, 0])
        b = rows[1].get(level, [0, 0, 0.0, 0])
        print(f"  {level:>3}   {a[0]:>5} {a[1]:>3} {a[2]:>9.0f} {a[3]:>5}"
              f"   {b[0]:>5} {b[1]:>3} {b[2]:>9.0f} {b[3]:>5}")

    print("\nSinks per leaf driver")
    counts = [collections.Counter(tree.leaf_drivers().values()) for tree in trees]
    for size in range(1, max(max(counts[0]), max(counts[1])) + 1):
        print(f"  {size:>3}   {counts[0].get(size, 0):>5}   {counts[1].get(size, 0):>5}")

    print("\nUnit gates (level, sinks, cells below to the deepest sink, gate CLK ns, latest sink ns)")
    for gate in sorted(g for g, n in trees[1].nodes.items() if is_gate(n["master"]) and len(n["gates"]) == 1):
        line = f"  {gate:<44}"
        for index, tree in enumerate(trees):
            node = tree.nodes.get(gate)
            below = [s for s in tree.sinks.values() if s["gates"][:1] == (gate,)]
            if node is None or not below:
                continue
            late = [latencies[index].get(n, float("nan")) for n, s in tree.sinks.items() if s["gates"][:1] == (gate,)]
            line += (f"   {node['level']:>3} {len(below):>5} {max(s['level'] for s in below) - node['level']:>3}"
                     f" {latencies[index].get(gate + '/CLK', float('nan')):6.3f} {max(late):6.3f}")
        print(line)

    print("\nBranches by innermost gate (sinks, levels, latest and mean ns, sink box um)")
    tables = [branches(tree, latencies[i]) for i, tree in enumerate(trees)]
    order = sorted(set(tables[0]) | set(tables[1]),
                   key=lambda g: -(tables[1].get(g, {}).get("latest", 0) or 0))
    for gate in order[:arguments.branches]:
        print(f"  {gate}")
        for index in range(2):
            row = tables[index].get(gate)
            if row is None:
                continue
            x0, y0, x1, y1 = row["box"]
            print(f"    {names[index]:<6} {row['sinks']:>5} {row['levels'][0]:>3}-{row['levels'][1]:<3}"
                  f" {row['latest']:6.3f} {row['mean']:6.3f}"
                  f"   ({x0:7.1f} {y0:7.1f}) ({x1:7.1f} {y1:7.1f})  {x1 - x0:6.1f} x {y1 - y0:6.1f}")

    print("\nLatest sink")
    for index, tree in enumerate(trees):
        if not latencies[index]:
            continue
        name = max((n for n in latencies[index] if n in tree.sinks), key=latencies[index].get)
        sink = tree.sinks[name]
        print(f"  {names[index]}: {name} {latencies[index][name]:.3f} ns, level {sink['level']},"
              f" gates {' > '.join(sink['gates']) or '-'}")
        for cell in tree.path(name):
            node = tree.nodes[cell]
            net = tree.pin_net.get((cell, clock_output(node["master"])))
            print(f"      {node['level']:>3} {cell:<48} {node['master']:<16}"
                  f" ({node['x']:7.1f} {node['y']:7.1f})  net {tree.nets[net][1]:7.1f} um")
    return 0


if __name__ == "__main__":
    sys.exit(main())
