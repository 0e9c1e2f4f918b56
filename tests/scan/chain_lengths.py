#!/usr/bin/env python3
"""Expected chain lengths from the stitch reports, as plusargs for the scan bench,
with a check that every flop is on a chain and no chain ends on a synchroniser's first stage."""

import argparse
import re
import sys

FIRST_STAGE = re.compile(r"\.stage1(\[\d+\])?\$")
SCAN_FLOP = re.compile(r"^\s*(sg13g2_sdf\w+)\s", re.M)
PLAIN_FLOP = re.compile(r"^\s*(sg13g2_(dfr\w+|dlh\w+|dll\w+))\s+(\S+)", re.M)


def read_report(path):
    chains = {}
    current = None
    with open(path) as report:
        for line in report:
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "chain":
                current = int(fields[1])
                chains[current] = {"root": fields[3], "length": int(fields[5]), "flops": []}
            elif current is not None:
                chains[current]["flops"].append(fields[0].replace("\\", ""))
    for index, chain in chains.items():
        if chain["length"] != len(chain["flops"]):
            sys.exit(f"{path}: chain {index} lists {len(chain['flops'])} flops for length {chain['length']}")
    return chains


def count_flops(path):
    with open(path) as netlist:
        text = netlist.read()
    return len(SCAN_FLOP.findall(text)), [match[2] for match in PLAIN_FLOP.findall(text)]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--site", required=True, help="stitch report of the partition")
    parser.add_argument("--site-netlist", required=True)
    parser.add_argument("--top", help="stitch report of the top, whose chains 0 to 15 pass the partitions")
    parser.add_argument("--top-netlist")
    parser.add_argument("--sites", type=int, default=4)
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    site = read_report(args.site)
    chains = {}
    if args.top:
        for n in range(args.sites):
            for index, chain in site.items():
                chains[len(site) * n + index] = dict(chain, where=f"u_site{n}")
        for index, chain in read_report(args.top).items():
            chains[index] = dict(chain, where="top")
    else:
        chains = {index: dict(chain, where="partition") for index, chain in site.items()}

    faults = []
    if sorted(chains) != list(range(len(chains))):
        faults.append(f"chain indices {sorted(chains)} are not 0 to {len(chains) - 1}")

    # every flop on a chain
    levels = [("fal_site", args.site_netlist, sum(c["length"] for c in site.values()))]
    if args.top:
        own = sum(c["length"] for c in chains.values() if c["where"] == "top")
        levels.append(("fal_top", args.top_netlist, own))
    for name, path, listed in levels:
        scan, plain = count_flops(path)
        if scan != listed:
            faults.append(f"{name} has {scan} scan flops, its chains hold {listed}")
        for flop in plain:
            faults.append(f"{name} flop {flop} has no scan input")

    with open(args.output, "w") as plusargs:
        for index in sorted(chains):
            plusargs.write(f"+length{index}={chains[index]['length']}\n")

    print(f"{'chain':>5}  {'level':<10} {'root':<10} {'length':>6}  last flop")
    for index in sorted(chains):
        chain = chains[index]
        last = chain["flops"][-1]
        print(f"{index:>5}  {chain['where']:<10} {chain['root']:<10} {chain['length']:>6}  {last}")
        if FIRST_STAGE.search(last):
            faults.append(f"chain {index} ends on the synchroniser's first stage {last}")

    for fault in faults:
        print(f"SCAN FAIL {fault}")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
