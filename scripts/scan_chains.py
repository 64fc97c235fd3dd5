#!/usr/bin/env python3
"""Scan chain lengths of a routed netlist."""

import argparse
import re
import sys

INSTANCE = re.compile(r"^\s*(\S+)\s+(\\\S+|\S+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")
BUFFER = re.compile(r"^(BUF|HB|INV)")
SCAN_FLOP = re.compile(r"^SDF[HL]x")


def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    body = text[text.index(";", text.index("module")) + 1:]
    loads = {}
    cells = {}
    for match in INSTANCE.finditer(body):
        master, name, pins = match.groups()
        if master in ("module", "input", "output", "wire", "assign"):
            continue
        connections = dict(PIN.findall(pins))
        cells[name] = (master, connections)
        for pin, net in connections.items():
            loads.setdefault(net, []).append((name, pin))
    return cells, loads


def follow(cells, loads, net, limit):
    """Count the scan flops from a chain's input net to the scan_out port it reaches."""
    count = 0
    seen = set()
    while count <= limit:
        successor = None
        nets = [net]
        while nets:
            current = nets.pop()
            if current.startswith("scan_out["):
                return count, current
            for name, pin in loads.get(current, []):
                master, connections = cells[name]
                if SCAN_FLOP.match(master) and pin == "SI":
                    successor = name
                elif BUFFER.match(master) and pin == "A":
                    nets.append(connections["Y"])
        if successor is None or successor in seen:
            return count, None
        seen.add(successor)
        count += 1
        net = cells[successor][1]["QN"]
    return count, None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--chains", type=int, default=16)
    args = parser.parse_args()

    print(f"scan_chains: reading {args.netlist}", flush=True)
    cells, loads = read_netlist(args.netlist)
    flops = sum(1 for master, _ in cells.values() if SCAN_FLOP.match(master))
    print(f"scan_chains: {len(cells)} cells, {flops} scan flops", flush=True)

    total = 0
    failed = False
    for index in range(args.chains):
        length, end = follow(cells, loads, f"scan_in[{index}]", flops)
        if end != f"scan_out[{index}]":
            print(f"scan_chains: chain {index} ends at {end or 'no port'} after {length} flops")
            failed = True
        print(f"scan: chain {index:2d}  {length:5d} flops")
        total += length
    if total != flops:
        print(f"scan_chains: chains hold {total} of {flops} scan flops")
        failed = True
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
