#!/usr/bin/env python3
"""Lists the spare cells of a placed or routed DEF with their places, for metal-only changes."""

import argparse
import re
import sys

HEADER = """\
# Spare cells of morioka_irt for metal-only changes, written by flow/spares_list.py from the routed DEF
#
# Every input of a spare cell is tied low by a tie cell of its own group, and every output is open.
# x and y give the cell's placed origin (its lower left corner) in um, as the DEF does. The tie
# cells are listed too, since a change may need a constant.
#
# instance cell x y orientation group"""


def read_settings(path):
    """The plain `set name value` lines of the Tcl settings."""
    settings = {}
    for name, braced, plain in re.findall(r"^set (\w+) (?:\{(.*?)\}|(\S+))", open(path).read(), re.M | re.S):
        settings[name] = braced.split() if braced else plain
    return settings


def read_spares(path, prefix):
    """Spare instances of the DEF's COMPONENTS, with their masters and places in um."""
    units = None
    spares = []
    section = False
    statement = ""
    with open(path) as file:
        for line in file:
            words = line.split()
            if words[:2] == ["UNITS", "DISTANCE"]:
                units = float(words[3])
            elif words[:1] == ["COMPONENTS"]:
                section = True
            elif words[:2] == ["END", "COMPONENTS"]:
                section = False
            elif section:
                statement += " " + line.strip()
                if statement.rstrip().endswith(";"):
                    words = statement.split()
                    statement = ""
                    if words[1].startswith(prefix):
                        place = re.search(r"\+ (?:PLACED|FIXED|FIRM) \( (\S+) (\S+) \) (\S+)", " ".join(words))
                        if not place:
                            raise ValueError(f"spare cell {words[1]} is not placed")
                        spares.append((words[1], words[2], int(place.group(1)), int(place.group(2)), place.group(3)))
    if units is None:
        raise ValueError("no UNITS DISTANCE line")
    if section or statement:
        raise ValueError("the COMPONENTS section does not end")
    return [(name, master, x / units, y / units, orient) for name, master, x, y, orient in spares]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("output")
    parser.add_argument("--settings", default="flow/settings.tcl")
    args = parser.parse_args()

    prefix = read_settings(args.settings)["spare_prefix"]
    try:
        spares = read_spares(args.def_file, prefix)
    except (OSError, UnicodeDecodeError, ValueError, IndexError) as error:
        print(f"spares list: cannot read {args.def_file}: {error}", file=sys.stderr)
        return 1
    if not spares:
        print(f"spares list: no instance named {prefix}* in {args.def_file}", file=sys.stderr)
        return 1

    group_of = re.compile(re.escape(prefix) + r"(\d+)_")
    rows = []
    for name, master, x, y, orient in sorted(spares):
        group = group_of.match(name)
        if not group:
            print(f"spares list: {name} carries no group number", file=sys.stderr)
            return 1
        rows.append(f"{name} {master} {x:.3f} {y:.3f} {orient} {int(group.group(1))}")
    with open(args.output, "w") as file:
        file.write(HEADER + "\n" + "\n".join(rows) + "\n")
    groups = {row.split()[-1] for row in rows}
    print(f"{len(rows)} spare cells in {len(groups)} groups to {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
