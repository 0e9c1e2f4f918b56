#!/usr/bin/env python3
"""Spoils a stitched partition netlist: chain 0 skips one flop, and chains 1 and 2
exchange their tails. Chain 3 is left alone and must still pass."""

import argparse
import re
import sys


def read_report(path):
    chains = {}
    with open(path) as report:
        for line in report:
            fields = line.split()
            if fields and fields[0] == "chain":
                current = chains.setdefault(int(fields[1]), [])
            elif fields:
                current.append(fields[0].replace("\\", ""))
    return chains


def instance_span(text, name):
    match = re.search(r"^\s*sg13g2_sdf\w+\s+" + re.escape("\\" + name) + r"\s+\(", text, re.M)
    if not match:
        match = re.search(r"^\s*sg13g2_sdf\w+\s+" + re.escape(name) + r"\s+\(", text, re.M)
    if not match:
        sys.exit(f"no scan flop {name} in the netlist")
    end = text.index(");", match.end())
    return match.start(), end


def scan_net(text, name):
    start, end = instance_span(text, name)
    pin = re.search(r"\.SCD\(([^()]*)\)", text[start:end])
    return pin.group(1)


def connect(text, name, net):
    start, end = instance_span(text, name)
    block = re.sub(r"\.SCD\([^()]*\)", lambda _: f".SCD({net})", text[start:end], count=1)
    return text[:start] + block + text[end:]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report")
    parser.add_argument("netlist")
    parser.add_argument("output")
    args = parser.parse_args()

    chains = read_report(args.report)
    with open(args.netlist) as netlist:
        text = netlist.read()

    # chain 0: the flop in the middle drops out
    flops = chains[0]
    middle = len(flops) // 2
    text = connect(text, flops[middle + 1], scan_net(text, flops[middle]))
    print(f"chain 0: {flops[middle]} bypassed, length {len(flops)} -> {len(flops) - 1}")

    # chains 1 and 2: one link each, crossed over
    first = chains[1][len(chains[1]) // 3]
    second = chains[2][2 * len(chains[2]) // 3]
    first_net = scan_net(text, first)
    second_net = scan_net(text, second)
    text = connect(text, first, second_net)
    text = connect(text, second, first_net)
    print(f"chains 1 and 2: scan inputs of {first} and {second} exchanged")

    with open(args.output, "w") as netlist:
        netlist.write(text)


if __name__ == "__main__":
    main()
