#!/usr/bin/env python3
"""Distance from each scan chain's first and last flop to its scan-in and scan-out pad."""

import argparse
import os
import sys

from check_floorplan import centre, plain, read_lef


def read_cells(path):
    """Master, origin and orientation of every placed component of a DEF."""
    cells, dbu, section = {}, None, False
    statement = ""
    for line in open(path):
        words = line.split()
        if words[:1] == ["UNITS"]:
            dbu = float(words[3])
        elif words[:1] == ["COMPONENTS"]:
            section = True
        elif words[:2] == ["END", "COMPONENTS"]:
            section = False
        elif section and words:
            statement += " " + line.strip()
            if statement.endswith(";"):
                parts = statement.split()
                if "(" in parts:
                    at = parts.index("(")
                    cells[plain(parts[1])] = {"master": parts[2], "at": (float(parts[at + 1]), float(parts[at + 2])),
                                              "orient": parts[at + 4]}
                statement = ""
    if dbu is None or not cells:
        raise SystemExit(f"{path}: no UNITS or no placed COMPONENTS")
    return cells, dbu


def read_chains(path):
    """Each chain's pads and its flops from scan-in to scan-out."""
    chains = []
    for number, line in enumerate(open(path), 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] == "chain":
            if len(words) != 8:
                raise SystemExit(f"{path}:{number}: a chain line has 8 fields")
            chains.append({"index": int(words[1]), "length": int(words[3]), "flops": [],
                           "scan_in": words[6].split("/")[0], "scan_out": words[7].split("/")[0]})
        elif not chains:
            raise SystemExit(f"{path}:{number}: a cell before the first chain line")
        elif words[0].isdigit():
            if int(words[0]) != len(chains[-1]["flops"]):
                raise SystemExit(f"{path}:{number}: bit {words[0]} out of order")
            chains[-1]["flops"].append(plain(words[1]))
        elif words[0] not in ("lockup", "out"):
            raise SystemExit(f"{path}:{number}: unknown entry {words[0]}")
    if not chains:
        raise SystemExit(f"{path}: no chains")
    for chain in chains:
        if len(chain["flops"]) != chain["length"] or not chain["flops"]:
            raise SystemExit(f"{path}: chain {chain['index']} lists {len(chain['flops'])} flops of {chain['length']}")
    return chains


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", default="build/pnr/morioka_irt.placed.def")
    parser.add_argument("--chains", default="build/pnr/morioka_irt.chains")
    parser.add_argument("--limit", type=float, help="fail when a chain ends farther than this from its pad (um)")
    args = parser.parse_args()

    kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
    sizes, _ = read_lef([os.path.join(kit, "sg13g2_stdcell", "lef", "sg13g2_stdcell.lef"),
                         os.path.join(kit, "sg13g2_io", "lef", "sg13g2_io.lef")])
    cells, dbu = read_cells(args.def_file)
    chains = read_chains(args.chains)

    def point(name):
        if name not in cells:
            raise SystemExit(f"{name} is not placed in {args.def_file}")
        x, y = centre(cells[name], sizes, dbu)
        return x / dbu, y / dbu

    def distance(a, b):
        return abs(a[0] - b[0]) + abs(a[1] - b[1])

    # Manhattan distances between cell centres: the ends and the longest link between flops in um,
    # the wire from pad to pad in mm
    print(f"{'chain':>5} {'length':>6} {'scan_in':>8} {'scan_out':>8} {'wire':>6} {'longest':>7}  last flop")
    farthest = 0
    for chain in chains:
        points = [point(name) for name in [chain["scan_in"]] + chain["flops"] + [chain["scan_out"]]]
        links = [distance(a, b) for a, b in zip(points, points[1:])]
        start, end = links[0], links[-1]
        farthest = max(farthest, end)
        print(f"{chain['index']:>5} {chain['length']:>6} {start:>8.0f} {end:>8.0f} {sum(links) / 1000:>6.1f}"
              f" {max(links[1:-1], default=0):>7.0f}  {chain['flops'][-1]}")
    print(f"farthest chain end {farthest:.0f} um from its scan-out pad")
    if args.limit is not None and farthest > args.limit:
        print(f"FAIL: a chain ends more than {args.limit:.0f} um from its scan-out pad")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
