#!/usr/bin/env python3
"""Copy of a routed DEF in which one core supply pad's bond pad is cut off its rail"""

import argparse
import re
import sys

POINT = re.compile(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)")


def bond_box(lines, bond):
    """The bond pad's box in database units, from its placement and the size in its master's name"""
    for line in lines:
        match = re.match(rf"\s*-\s+{re.escape(bond)}\s+bondpad_(\d+)x(\d+)\s.*\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
        if match:
            width, height, x, y = (int(value) for value in match.groups())
            units = units_per_um(lines)
            return x, y, x + width * units, y + height * units
    sys.exit(f"no bond pad {bond} in the layout")


def units_per_um(lines):
    for line in lines:
        match = re.match(r"\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", line)
        if match:
            return int(match.group(1))
    sys.exit("the layout gives no database units")


def points_of(line):
    return [(int(x), int(y)) for x, y in POINT.findall(line)]


def entry(lines, section, net):
    """First and last line of a net's entry in a section"""
    inside = False
    for number, line in enumerate(lines):
        if line.startswith(section):
            inside = True
        elif inside and re.match(rf"\s*-\s+{re.escape(net)}\s", line):
            end = next(last for last in range(number, len(lines)) if lines[last].rstrip().endswith(";"))
            return number, end
        elif inside and line.startswith("END"):
            break
    sys.exit(f"no {net} in {section}")


def closed(body):
    body = [line.rstrip("\n").rstrip(" ;") + "\n" for line in body]
    body[-1] = body[-1].rstrip("\n") + " ;\n"
    return body


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--pad", required=True, help="instance of the supply pad cell, e.g. u_pad_vdd_east0")
    parser.add_argument("layout", help="the routed DEF")
    parser.add_argument("copy", help="the DEF to write")
    args = parser.parse_args()

    with open(args.layout) as source:
        lines = source.readlines()
    bond = f"IO_BOND_{args.pad}"
    box = bond_box(lines, bond)

    # the bond pad's pin off the net
    connection = re.compile(rf"\(\s*{re.escape(bond)}\s+pad\s*\)\s*")
    # a net's connections can run on over several lines
    net = None
    entry_name = None
    for number, line in enumerate(lines):
        start = re.match(r"\s*-\s+(\S+)", line)
        if start:
            entry_name = start.group(1)
        if connection.search(line):
            net = entry_name
            lines[number] = connection.sub("", line)
    if net is None:
        sys.exit(f"no net connects {bond}")

    # The chip port's shape on the bond pad goes too, and any grid shape there, because either
    # would still join it to the rail. The grid itself leaves the bond pads bare.
    def on_bond(points):
        return points and all(box[0] <= x <= box[2] and box[1] <= y <= box[3] for x, y in points)

    start, end = entry(lines, "SPECIALNETS", net)
    kept = []
    promote = False
    vias = 0
    for line in lines[start + 1:end + 1]:
        words = line.split()
        if (words[:2] == ["+", "ROUTED"] or words[:1] == ["NEW"]) and on_bond(points_of(line)):
            promote = promote or words[:2] == ["+", "ROUTED"]
            vias += 1
            continue
        if promote and words[:1] == ["NEW"]:
            line = line.replace("NEW", "+ ROUTED", 1)
        promote = False
        kept.append(line)
    lines[start + 1:end + 1] = closed(kept)

    start, end = entry(lines, "PINS", net)
    ports = [[]]
    for line in lines[start + 1:end + 1]:
        if line.split()[:2] == ["+", "PORT"]:
            ports.append([])
        ports[-1].append(line)
    # a port's box is given about its FIXED point
    kept = [port for port in ports[1:] if not on_bond(points_of("".join(port))[-1:])]
    if len(kept) == len(ports) - 1:
        sys.exit(f"no port of {net} lies on {bond}")
    lines[start + 1:end + 1] = closed(ports[0] + [line for port in kept for line in port])

    with open(args.copy, "w") as out:
        out.writelines(lines)
    print(f"{args.copy}: bond pad {bond} taken off {net}, and the shapes of {net} on it"
          f" ({vias} of the grid, {len(ports) - 1 - len(kept)} of the port)")


if __name__ == "__main__":
    main()
