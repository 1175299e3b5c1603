#!/usr/bin/env python3
"""Lists the spare cells of a placed or routed DEF with their places and whether each is used, for
metal-only changes."""

import argparse
import os
import re
import sys

HEADER = """\
# Spare cells of morioka_irt for metal-only changes, written by flow/spares_list.py (make spares-list) from the routed DEF
#
# As placed, every input of a spare cell is tied low by a tie cell of its own group, and every
# output is open. x and y give the cell's placed origin (its lower left corner) in um, as the DEF
# does. The tie cells are listed too, since a change may need a constant.
#
# The last column says whether a change has taken the cell, as the DEF's nets show. A gate or flop
# is unused while each of its inputs is on a net that a spare tie cell alone drives and none of its
# outputs is on a net. A tie cell is unused while its net reaches nothing but inputs of unused spare
# cells. Once it holds any other input low, of a used spare cell or of the logic, it is used, since
# taking it away would change the logic.
#
# instance cell x y orientation group state"""


def read_settings(path):
    """The plain `set name value` lines of the Tcl settings."""
    settings = {}
    for name, braced, plain in re.findall(r"^set (\w+) (?:\{(.*?)\}|(\S+))", open(path).read(), re.M | re.S):
        settings[name] = braced.split() if braced else plain
    return settings


def read_spares(path, prefix):
    """Spare instances of the DEF's COMPONENTS, with their masters and places in um, and the master
    of every instance."""
    units = None
    spares = []
    masters = {}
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
                    masters[words[1]] = words[2]
                    if words[1].startswith(prefix):
                        place = re.search(r"\+ (?:PLACED|FIXED|FIRM) \( (\S+) (\S+) \) (\S+)", " ".join(words))
                        if not place:
                            raise ValueError(f"spare cell {words[1]} is not placed")
                        spares.append((words[1], words[2], int(place.group(1)), int(place.group(2)), place.group(3)))
    if units is None:
        raise ValueError("no UNITS DISTANCE line")
    if section or statement:
        raise ValueError("the COMPONENTS section does not end")
    return [(name, master, x / units, y / units, orient) for name, master, x, y, orient in spares], masters


def read_directions(paths):
    """Signal pin directions of each LEF macro."""
    directions = {}
    for path in paths:
        master = pin = None
        with open(path) as file:
            for line in file:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    master = words[1]
                    directions[master] = {}
                elif words[:1] == ["PIN"] and master:
                    pin = words[1]
                elif words[:1] == ["DIRECTION"] and pin:
                    directions[master][pin] = words[1]
                elif words[:1] == ["USE"] and pin and words[1] in ("POWER", "GROUND"):
                    del directions[master][pin]
                elif words[:1] == ["END"] and len(words) > 1 and words[1] == pin:
                    pin = None
    return directions


def read_nets(path, prefix):
    """Connections of every DEF net that reaches an instance named prefix*, as (instance, pin) lists."""
    nets = {}
    section = False
    name = None
    with open(path) as file:
        for line in file:
            if not section:
                section = line.startswith("NETS ")
                continue
            if line.startswith("END NETS"):
                break
            stripped = line.strip()
            if stripped.startswith("- "):
                name, _, text = stripped[2:].partition(" ")
                text = " " + text
            elif name is None:
                continue
            elif stripped.startswith(("+", "NEW")):
                text += " +"
            else:
                text += " " + stripped

            # the connections end at the first property or at the end of the net
            end = min((text.find(mark) for mark in (" +", ";") if mark in text), default=-1)
            if end >= 0:
                if prefix in text[:end]:
                    nets[name] = re.findall(r"\( (\S+) (\S+) \)", text[:end])
                name = None
    if not section:
        raise ValueError("no NETS section")
    return nets


def mark_used(spares, masters, nets, directions, tie_cell):
    """Instance to "used" or "unused", by the rule in the header."""
    master_of = {name: master for name, master, *_ in spares}
    net_of = {}
    for net, connections in nets.items():
        for connection in connections:
            net_of[connection] = net
    ties = {name for name, master in master_of.items() if master == tie_cell}

    # a port, or a pin of a cell without a LEF macro, counts as a driver
    def driver(instance, pin):
        if instance == "PIN":
            return True
        return directions.get(masters.get(instance), {}).get(pin, "OUTPUT") != "INPUT"

    state = {}
    for name, master in master_of.items():
        if name in ties:
            continue
        if master not in directions:
            raise ValueError(f"no LEF macro {master} for {name}")
        unused = True
        for pin, direction in directions[master].items():
            net = net_of.get((name, pin))
            if direction != "INPUT":
                unused = unused and net is None
            elif net is None:
                unused = False
            else:
                drivers = [connection for connection in nets[net] if driver(*connection)]
                unused = unused and len(drivers) == 1 and drivers[0][0] in ties
        state[name] = "unused" if unused else "used"

    for name in ties:
        pins = [pin for pin, direction in directions[tie_cell].items() if direction == "OUTPUT"]
        loads = [connection for pin in pins if (name, pin) in net_of
                 for connection in nets[net_of[(name, pin)]] if connection != (name, pin)]
        idle = all(state.get(instance) == "unused" for instance, _ in loads)
        state[name] = "unused" if idle else "used"
    return state


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("output")
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--lef", action="append", help="cell LEF, for the pin directions (default: the platform's)")
    args = parser.parse_args()

    settings = read_settings(args.settings)
    prefix = settings["spare_prefix"]
    lefs = args.lef or [os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "ihp-sg13g2", "lef",
                                     "sg13g2_stdcell.lef")]
    try:
        spares, masters = read_spares(args.def_file, prefix)
        state = mark_used(spares, masters, read_nets(args.def_file, prefix), read_directions(lefs),
                          settings["spare_tie_cell"])
    except (OSError, UnicodeDecodeError, ValueError, IndexError, KeyError) as error:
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
        rows.append(f"{name} {master} {x:.3f} {y:.3f} {orient} {int(group.group(1))} {state[name]}")
    with open(args.output, "w") as file:
        file.write(HEADER + "\n" + "\n".join(rows) + "\n")
    groups = {row.split()[-2] for row in rows}
    used = sum(1 for row in rows if row.endswith(" used"))
    print(f"{len(rows)} spare cells in {len(groups)} groups, {used} used, to {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
