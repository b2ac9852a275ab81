#!/usr/bin/env python3
# ============================================================================
#  scan_chains.py   scan chain lengths and polarity from a netlist
# ============================================================================

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from netlist import Netlist, NetlistError  # noqa: E402

CHAINS = 8


def follow(netlist, net, port_out):
    """From a net to the next scan input or to the chain's output, through
    the buffers and inverters that repair may have put on the way. Returns
    the flop (or 'end') and the number of inversions."""
    stack, seen = [(net, 0)], set()
    while stack:
        net, inversions = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        for instance, pin in netlist.loads[net]:
            if instance == "PIN":
                if pin == port_out:
                    return "end", inversions
                continue
            cell = netlist.cell(instance)
            if pin == "SCD":
                return instance, inversions
            if pin == "A" and re.match(r"sg13g2_(buf|inv|dlygate)", cell):
                output = "Y" if "_inv_" in cell else "X"
                stack.append((netlist.net(instance, output), inversions + ("_inv_" in cell)))
    return None, inversions


def trace(netlist, chain):
    port_in, port_out = "scan_in[%d]" % chain, "scan_out[%d]" % chain
    if port_in not in netlist.driver:
        raise NetlistError("no port %s" % port_in)
    net, flops, inversions = port_in, [], 0
    while True:
        found, count = follow(netlist, net, port_out)
        inversions += count
        if found is None:
            raise NetlistError("chain %d breaks after %d flops, at net %s" % (chain, len(flops), net))
        if found == "end":
            return flops, inversions % 2
        if found in flops:
            raise NetlistError("chain %d meets %s twice" % (chain, found))
        flops.append(found)
        net = netlist.net(found, "Q")
        if net is None:
            raise NetlistError("scan flop %s has no Q" % found)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--plusargs", required=True, help="file of the bench's plusargs")
    arguments = parser.parse_args()

    try:
        netlist = Netlist(arguments.netlist, arguments.lef)
        chains = [trace(netlist, chain) for chain in range(CHAINS)]
    except (NetlistError, OSError) as error:
        print("FAIL chains: %s" % error)
        print("scan: 0 passed, 1 failed")
        return 1

    with open(arguments.plusargs, "w") as out:
        for chain, (flops, inverted) in enumerate(chains):
            out.write("+chain_length_%d=%d +chain_inverted_%d=%d\n" % (chain, len(flops), chain, inverted))
            print("chain %d: %4d flops, %s, %s to %s"
                  % (chain, len(flops), "inverted" if inverted else "not inverted", flops[0], flops[-1]))
    return 0


if __name__ == "__main__":
    sys.exit(main())
