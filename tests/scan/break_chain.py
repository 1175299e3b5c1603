#!/usr/bin/env python3
"""Writes a copy of a netlist in which one scan flop's scan input is tied low."""

import argparse
import re
import sys


def chain_flops(path, chain):
    flops = []
    current = None
    for line in open(path):
        words = line.split()
        if words[:1] == ["chain"]:
            current = int(words[1])
        elif current == chain and words and words[0].isdigit():
            flops.append(words[1])
    return flops


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("chains")
    parser.add_argument("output")
    parser.add_argument("--chain", type=int, default=5)
    args = parser.parse_args()

    flops = chain_flops(args.chains, args.chain)
    if not flops:
        sys.exit(f"chain {args.chain} is not in {args.chains}")
    victim = flops[len(flops) // 2]

    text = open(args.netlist).read()
    start = text.find("\\" + victim + " ")
    if start < 0:
        sys.exit(f"{victim} is not in {args.netlist}")
    end = text.index(";", start)
    instance = text[start:end]
    broken, count = re.subn(r"\.SCD\([^()]*\)", ".SCD(1'b0)", instance)
    if count != 1:
        sys.exit(f"{victim} has {count} scan inputs")
    open(args.output, "w").write(text[:start] + broken + text[end:])
    print(f"chain {args.chain}: scan input of bit {len(flops) // 2} ({victim}) tied low")


if __name__ == "__main__":
    main()
