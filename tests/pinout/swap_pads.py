#!/usr/bin/env python3
# Swap two signals of a pinout between their pads, for the check's failing cases

import argparse
import csv
import sys

parser = argparse.ArgumentParser()
parser.add_argument("pinout")
parser.add_argument("first")
parser.add_argument("second")
parser.add_argument("--output", help="default: the pinout itself")
args = parser.parse_args()

with open(args.pinout) as pinout_file:
    lines = pinout_file.read().splitlines(keepends=True)
comments = [line for line in lines if line.startswith("#")]
rows = list(csv.DictReader(line for line in lines if not line.startswith("#")))
columns = list(rows[0].keys())

# the pads keep their number, side and place, and the signals move
found = {row["name"]: row for row in rows if row["name"] in (args.first, args.second)}
if len(found) != 2:
    sys.exit(f"swap_pads: {args.first} and {args.second} must each name one pad of {args.pinout}")
moving = ("name", "cell", "instance", "direction", "drive_ma", "domain")
first, second = found[args.first], found[args.second]
for column in moving:
    first[column], second[column] = second[column], first[column]

with open(args.output or args.pinout, "w", newline="") as out:
    out.writelines(comments)
    out.write(f"# {args.first} and {args.second} swapped on purpose, as a failing case of the pinout check\n")
    writer = csv.DictWriter(out, fieldnames=columns, lineterminator="\n")
    writer.writeheader()
    writer.writerows(rows)
print(f"swap_pads: pads {first['pad']} and {second['pad']} now carry {first['name']} and {second['name']}")
