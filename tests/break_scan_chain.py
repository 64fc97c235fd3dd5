#!/usr/bin/env python3
# Scan chain break

import argparse
import re
import sys
from collections import defaultdict

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*$", re.S)
PIN = re.compile(r"\.(\w+)\(\s*(\\\S+|[^()\s]+)\s*\)")


def is_scan_flop(cell):
    return cell.startswith("SDF")


def is_buffer(cell):
    return cell.startswith("BUF")


def is_inverter(cell):
    return cell.startswith("INV") or cell.startswith("CKINV")


def read_instances(text):
    instances = []
    offset = 0
    for statement in text.split(";"):
        match = INSTANCE.match(statement)
        if match and "(." in statement:
            cell, name, body = match.groups()
            pins = {pin: net for pin, net in PIN.findall(body)}
            instances.append((cell, name, pins, offset, offset + len(statement)))
        offset += len(statement) + 1
    return instances


def next_scan_input(net, loads, instances):
    # Follow buffers and inverters from a net to the scan input it feeds
    # Timing repair leaves inverter pairs on some links, so the inversions are counted.
    found = []
    pending = [(net, 0)]
    visited = set()
    while pending:
        current, inversions = pending.pop()
        if current in visited:
            continue
        visited.add(current)
        for index, pin in loads[current]:
            cell, _, pins, _, _ = instances[index]
            if is_scan_flop(cell) and pin == "SI":
                found.append((index, inversions))
            elif (is_buffer(cell) or is_inverter(cell)) and pin == "A" and "Y" in pins:
                pending.append((pins["Y"], inversions + is_inverter(cell)))
    return found


def main():
    parser = argparse.ArgumentParser(description="Copy a netlist with one scan chain link bypassed")
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--chain", type=int, default=3)
    parser.add_argument("--position", type=int, default=600,
                        help="flop, counted from scan_in, whose predecessor is bypassed")
    args = parser.parse_args()

    with open(args.netlist) as source:
        text = source.read()
    instances = read_instances(text)
    print(f"break-scan: {len(instances)} instances read from {args.netlist}")

    loads = defaultdict(list)
    for index, (cell, _, pins, _, _) in enumerate(instances):
        for pin, net in pins.items():
            if pin not in ("Y", "QN", "GCLK", "H", "L"):
                loads[net].append((index, pin))

    # Trace the chain from its scan input port
    chain = []
    inversions = 0
    net = f"scan_in[{args.chain}]"
    while True:
        found = next_scan_input(net, loads, instances)
        if not found:
            break
        if len(found) > 1:
            sys.exit(f"break-scan: net {net} feeds {len(found)} scan inputs")
        index, link_inversions = found[0]
        chain.append(index)
        inversions += link_inversions + 1
        net = instances[index][2]["QN"]
    print(f"break-scan: chain {args.chain} traced through {len(chain)} flops and "
          f"{inversions - len(chain)} inverters on its links")
    if not 2 <= args.position <= len(chain):
        sys.exit(f"break-scan: position {args.position} lies outside chain {args.chain}")

    # Feed the chosen flop from its predecessor's scan input, which drops the predecessor
    target = instances[chain[args.position - 1]]
    skipped = instances[chain[args.position - 2]]
    old_net = target[2]["SI"]
    new_net = skipped[2]["SI"]
    statement = text[target[3]:target[4]]
    pattern = re.compile(r"\.SI\(\s*" + re.escape(old_net) + r"\s*\)")
    edited, count = pattern.subn(lambda _: f".SI({new_net} )" if new_net.startswith("\\") else f".SI({new_net})",
                                 statement)
    if count != 1:
        sys.exit(f"break-scan: SI pin of {target[1]} not found")

    with open(args.output, "w") as output:
        output.write(text[:target[3]] + edited + text[target[4]:])
    print(f"break-scan: {target[1].strip()} SI moved from {old_net} to {new_net}, "
          f"so {skipped[1].strip()} leaves chain {args.chain} ({len(chain) - 1} flops)")


if __name__ == "__main__":
    main()
