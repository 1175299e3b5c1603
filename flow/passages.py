#!/usr/bin/env python3
"""Signal nets and congested gcells in each passage between the SRAMs of a strip."""

import argparse
import re
import sys

MACRO_SIZES = {
    "RM_IHPSG13_1P_256x64_c2_bm_bist": (784.48, 118.78),
    "RM_IHPSG13_1P_256x48_c2_bm_bist": (596.48, 118.78),
    "RM_IHPSG13_1P_256x32_c2_bm_bist": (416.64, 118.78),
}

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--congestion", required=True, help="global route congestion report")
arguments = parser.parse_args()

# macros
macros = []
units = None
component = re.compile(r"^\s*- (\S+) (RM_IHPSG13_\S+) .*\( (\d+) (\d+) \)")
with open(arguments.def_file) as stream:
    for line in stream:
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = float(line.split()[3])
        match = component.match(line)
        if match:
            name, master, x, y = match.groups()
            width, height = MACRO_SIZES[master]
            macros.append((name, float(x) / units, float(y) / units, width, height))
        if line.startswith("END COMPONENTS"):
            break
if units is None or len(macros) != 12:
    sys.exit(f"expected 12 SRAMs with UNITS in {arguments.def_file}, found {len(macros)}")

# strips: macros that share a row, west and east
strips = {}
for name, x, y, width, height in macros:
    strips.setdefault(round(y, 1), []).append((x, name, width, height))
passages = []
for y, row in sorted(strips.items(), reverse=True):
    if len(row) != 2:
        sys.exit(f"strip at y {y} holds {len(row)} SRAMs, not 2")
    (west_x, west, west_width, height), (east_x, east, _, _) = sorted(row)
    label = f"{west.split('.')[-3]} / {east.split('.')[-3]}"
    passages.append({"label": label, "x0": west_x + west_width, "x1": east_x,
                     "y0": y, "y1": y + height, "nets": set(), "hot": 0})

# A net passes through a passage when one of its vertical wires crosses the strip's middle line there.
point = re.compile(r"\( ([-\d*]+) ([-\d*]+)(?: [-\d]+)? \)")
net = None
in_nets = False
with open(arguments.def_file) as stream:
    for line in stream:
        if line.startswith("NETS "):
            in_nets = True
            continue
        if not in_nets:
            continue
        if line.startswith("END NETS"):
            break
        stripped = line.strip()
        if stripped.startswith("- "):
            net = stripped.split()[1]
        if "ROUTED" not in line and "NEW" not in line:
            continue
        points = point.findall(line)
        last = None
        for x_text, y_text in points:
            x = last[0] if x_text == "*" else float(x_text) / units
            y = last[1] if y_text == "*" else float(y_text) / units
            if last is not None and x == last[0]:
                for passage in passages:
                    middle = (passage["y0"] + passage["y1"]) / 2
                    low, high = sorted((y, last[1]))
                    if passage["x0"] <= x <= passage["x1"] and low <= middle <= high:
                        passage["nets"].add(net)
            last = (x, y)

# gcells over the adjusted capacity
box = re.compile(r"bbox = \((\S+), (\S+)\) - \((\S+), (\S+)\)")
with open(arguments.congestion) as stream:
    for line in stream:
        match = box.search(line)
        if not match:
            continue
        x0, y0, x1, y1 = (float(value) for value in match.groups())
        for passage in passages:
            if x1 > passage["x0"] and x0 < passage["x1"] and y1 > passage["y0"] and y0 < passage["y1"]:
                passage["hot"] += 1

print(f"{'passage':32} {'width um':>9} {'nets':>6} {'gcells over':>12}")
for passage in passages:
    width = passage["x1"] - passage["x0"]
    print(f"{passage['label']:32} {width:9.1f} {len(passage['nets']):6d} {passage['hot']:12d}")
