#!/usr/bin/env python3
# Broken scan link

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(
        description="Copy a stitched netlist with one chain link broken: the flop at ORDER takes its scan "
                    "input from where the flop before it takes its own, so that flop drops out of the chain.")
    parser.add_argument("netlist")
    parser.add_argument("chains", help="chain list written by the stitching")
    parser.add_argument("output")
    parser.add_argument("--chain", type=int, default=3)
    parser.add_argument("--order", type=int, default=100)
    args = parser.parse_args()

    flops = {}
    with open(args.chains) as listing:
        for line in listing:
            words = line.split()
            if len(words) == 5 and not words[0].startswith("#") and int(words[0]) == args.chain:
                flops[int(words[1])] = words[2]
    if args.order < 1 or args.order not in flops:
        print(f"break link: chain {args.chain} has no flop {args.order} after its first", file=sys.stderr)
        return 1

    with open(args.netlist) as netlist:
        text = netlist.read()

    def scan_input(name):
        match = re.search(r"\\" + re.escape(name) + r"\s*\((?:[^;]*?)\.SI\(([^)]*)\)", text, flags=re.S)
        if match is None:
            match = re.search(r"\b" + re.escape(name) + r"\s*\((?:[^;]*?)\.SI\(([^)]*)\)", text, flags=re.S)
        if match is None:
            raise RuntimeError(f"no SI connection of {name} in {args.netlist}")
        return match

    before = scan_input(flops[args.order - 1]).group(1)
    target = scan_input(flops[args.order])
    text = text[:target.start(1)] + before + text[target.end(1):]
    with open(args.output, "w") as broken:
        broken.write(text)
    print(f"break link: {flops[args.order]} (chain {args.chain}, flop {args.order}) now takes SI from {before}, "
          f"so {flops[args.order - 1]} leaves the chain")
    return 0


if __name__ == "__main__":
    sys.exit(main())
