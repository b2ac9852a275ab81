#!/usr/bin/env python3
# ============================================================================
#  check_sram_use.py   every SRAM access of a window used
# ============================================================================

import argparse
import os
import re
import sys
from collections import Counter

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from netlist import Netlist, NetlistError  # noqa: E402

PYRAMID = re.compile(r"u_pyramid_store\.g_bank\[(\d)\]\.u_sram\.u_macro$")
MODEL = re.compile(r"u_model_store\.g_bank\[(\d)\]\.u_sram\.u_macro$")
CANDIDATE = re.compile(r"u_candidate_tracker\.g_store\[(\d)\]\.u_sram\.u_macro$")
CROSSBAR = "u_search_core.u_bank_crossbar"
ENGINES = 4


class Signals:
    """Nets of the netlist that the check samples, by role."""

    def __init__(self, netlist):
        self.netlist = netlist
        self.nets = {}
        self.macros = []
        registers = {}
        for name, (cell, pins) in netlist.instances.items():
            if "Q" in netlist.directions[cell] and "CLK" in pins:
                registers.setdefault(re.sub(r"\$.*$", "", name), name)
        self.registers = registers

        for name, (cell, _) in sorted(netlist.instances.items()):
            if not netlist.classes.get(cell, "").startswith("BLOCK"):
                continue
            for group, pattern in (("pyramid", PYRAMID), ("model", MODEL), ("candidate", CANDIDATE)):
                match = pattern.search(name)
                if match:
                    break
            else:
                raise NetlistError("macro %s belongs to no group" % name)
            bank = int(match.group(1))
            prefix = name[:-len(".u_sram.u_macro")]
            macro = (group, bank, name)
            self.macros.append(macro)
            for pin in ("A_CLK", "A_MEN", "A_WEN", "A_BIST_EN"):
                self.add((name, pin), netlist.net(name, pin))
            self.add((name, "capture"), self.gated("%s.u_capture_gate" % prefix))

        # Consumers of the captured words
        self.add("span", self.gated("%s.u_span_gate" % CROSSBAR))
        for index in range(4 * ENGINES):
            self.add(("select", index), self.q("%s.cross_row_select[%d]" % (CROSSBAR, index)))
        for engine in range(ENGINES):
            self.add(("even", engine), self.q("%s.cross_even_enable[%d]" % (CROSSBAR, engine)))
            self.add(("odd", engine), self.q("%s.cross_odd_enable[%d]" % (CROSSBAR, engine)))
        self.add("decode", self.gated("u_search_core.u_point_decode.u_decode_gate"))
        self.add("pair", self.q("u_search_core.u_model_store.pair_selected"))
        self.add("fetch", self.q("u_search_core.u_candidate_tracker.fetch_loaded"))

    def register(self, name):
        if name not in self.registers:
            raise NetlistError("no register %s in the netlist" % name)
        return self.registers[name]

    def gated(self, name):
        gate = name + ".u_cell"
        if gate not in self.netlist.instances:
            raise NetlistError("no clock gate %s in the netlist" % gate)
        return self.netlist.net(gate, "GCLK")

    def q(self, name):
        return self.netlist.net(self.register(name), "Q")

    def add(self, role, net):
        if net is None:
            raise NetlistError("no net for %s" % (role,))
        self.nets[role] = net


def read_vcd(path, scope, wanted):
    """Samples the wanted nets at every falling edge of clk, and notes which
    of them rose between two falling edges."""
    codes = {}
    stack = []
    values = {}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "$scope":
                stack.append(words[2])
            elif words[0] == "$upscope":
                stack.pop()
            elif words[0] == "$var":
                if "/".join(stack) != scope:
                    continue
                code, name = words[3], words[4].lstrip("\\")
                width = int(words[2])
                if width == 1:
                    if name in wanted:
                        codes.setdefault(code, []).append((name, None))
                else:
                    span = re.match(r"\[(\d+):(\d+)\]", words[5]) if len(words) > 6 else None
                    if not span:
                        continue
                    high, low = int(span.group(1)), int(span.group(2))
                    for index in range(width):
                        bit = "%s[%d]" % (name, high - index if high >= low else high + index)
                        if bit in wanted:
                            codes.setdefault(code, []).append((bit, (index, width)))
            elif words[0] == "$enddefinitions":
                break
        missing = set(wanted) - {n for names in codes.values() for n, _ in names}
        if missing:
            raise NetlistError("%d nets missing from the dump, such as %s" % (len(missing), sorted(missing)[0]))

        samples, rises = [], []
        risen = set()
        clock_code = [c for c, names in codes.items() if any(n == "clk" for n, _ in names)]
        if not clock_code:
            raise NetlistError("no clk in the dump")
        clock_code = clock_code[0]
        pending = []
        for line in handle:
            first = line[0]
            if first == "#":
                for code, value in pending:
                    update(codes, values, risen, code, value, clock_code, samples, rises)
                pending = []
            elif first in "01xz":
                code = line[1:].rstrip()
                if code in codes:
                    pending.append((code, first))
            elif first == "b":
                value, code = line[1:].split()
                if code in codes:
                    pending.append((code, value))
        for code, value in pending:
            update(codes, values, risen, code, value, clock_code, samples, rises)
    rises.append(risen)
    return samples, rises[1:]


def update(codes, values, risen, code, value, clock_code, samples, rises):
    falling = code == clock_code and value == "0" and values.get("clk") == "1"
    if falling:
        samples.append(dict(values))
        rises.append(set(risen))
        risen.clear()
    for name, place in codes[code]:
        bit = value
        if place is not None:
            index, width = place
            bit = value.rjust(width, value[0] if value[0] in "xz" else "0")[index]
        if bit == "1" and values.get(name) == "0":
            risen.add(name)
        values[name] = bit


def check_window(signals, path, scope, label):
    wanted = set(signals.nets.values()) | {"clk"}
    samples, rises = read_vcd(path, scope, wanted)
    net = signals.nets
    counts = Counter()
    unused = []
    for cycle in range(len(samples) - 2):
        sample = samples[cycle]
        for group, bank, name in signals.macros:
            if net[(name, "A_CLK")] not in rises[cycle] or sample.get(net[(name, "A_MEN")]) != "1":
                continue
            if sample.get(net[(name, "A_BIST_EN")]) == "1":
                unused.append((cycle, name, "BIST access in a functional window"))
                continue
            if sample.get(net[(name, "A_WEN")]) == "1":
                counts[(group, "write")] += 1
                continue
            counts[(group, "read")] += 1
            later, last = samples[cycle + 1], samples[cycle + 2]
            if net[(name, "capture")] not in rises[cycle + 1]:
                unused.append((cycle, name, "read not captured"))
            elif group == "pyramid":
                row_class, parity = bank // 2, ("even", "odd")[bank % 2]
                taken = net["span"] in rises[cycle + 2] and any(
                    last.get(net[("select", 4 * engine + row_class)]) == "1"
                    and last.get(net[(parity, engine)]) == "1" for engine in range(ENGINES))
                if not taken:
                    unused.append((cycle, name, "captured word selected by no engine"))
            elif group == "model":
                taken = net["decode"] in rises[cycle + 2] and last.get(net["pair"]) == str(bank // 2)
                if not taken:
                    unused.append((cycle, name, "captured entry not decoded"))
            elif later.get(net["fetch"]) != "1":
                unused.append((cycle, name, "captured candidate not fetched"))

    accesses = sum(counts.values())
    print("%s: %d cycles, %d accesses (%s)" % (
        label, len(samples), accesses,
        ", ".join("%s %d %ss" % (g, n, k) for (g, k), n in sorted(counts.items())) or "none"))
    for cycle, name, reason in unused[:5]:
        print("  cycle %d of the window: %s, %s" % (cycle, name, reason))
    return accesses, unused


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--scope", default="uhuru_sme_tb/dut")
    parser.add_argument("--window", nargs="+", required=True, metavar="NAME=VCD")
    arguments = parser.parse_args()

    passed = failed = 0
    try:
        signals = Signals(Netlist(arguments.netlist, arguments.lef))
    except (NetlistError, OSError) as error:
        print("FAIL sram use: %s" % error)
        print("sram use: 0 passed, 1 failed")
        return 1
    for item in arguments.window:
        label, _, path = item.partition("=")
        try:
            accesses, unused = check_window(signals, path, arguments.scope, label)
        except (NetlistError, OSError, ValueError) as error:
            print("FAIL %s: %s" % (label, error))
            failed += 1
            continue
        ok = not unused
        print("%s %s: %d of %d accesses unused" % ("PASS" if ok else "FAIL", label, len(unused), accesses))
        passed += ok
        failed += not ok
    print("sram use: %d passed, %d failed" % (passed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
