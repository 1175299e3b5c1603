#!/usr/bin/env python3
"""Turns the simulator's net activity (SAIF) of the chip instance into set_power_activity calls.

The timing tool's SAIF reader takes activity only for pins of the instances it walks, and the
simulator writes the flat netlist's nets, so every net's pins are set here instead."""

import argparse
import re
import sys

NET = re.compile(r"\((\S+) \(T0 (\d+)\) \(T1 (\d+)\) \(TX (\d+)\) \(TC (\d+)\)\)")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("saif")
    parser.add_argument("output")
    parser.add_argument("--scope", required=True, help="instance path of the chip, such as scan_tb/dut")
    args = parser.parse_args()

    wanted = args.scope.split("/")
    path = []
    duration = None
    calls = []
    for line in open(args.saif):
        if line.startswith("(DURATION"):
            duration = int(line.split()[1].rstrip(")"))
        elif line.startswith("(INSTANCE"):
            path.append(line.split()[1])
        elif path == wanted:
            match = NET.match(line)
            if not match:
                continue
            # escaped brackets stay escaped, as the timing tool names the flat netlist's nets
            name = re.sub(r"\\(.)", r"\1", match.group(1)).replace("[", "\\[").replace("]", "\\]")
            high, toggles = int(match.group(3)), int(match.group(5))
            # toggles per ns and the share of time high
            calls.append(f"net_activity {{{name}}} {toggles * 1000.0 / duration:.6g} {high / duration:.4g}")
    if not calls or not duration:
        sys.exit(f"no nets under {args.scope} in {args.saif}")
    with open(args.output, "w") as out:
        out.write(f"# {len(calls)} nets over {duration / 1000.0:.0f} ns\n")
        out.write("\n".join(calls) + "\n")
    print(f"{len(calls)} nets of {args.scope} over {duration / 1e6:.1f} us")


if __name__ == "__main__":
    main()
