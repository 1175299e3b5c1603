#!/usr/bin/env python3
# Pinout of the routed chip from its DEF and the pad cells' LEF views

import argparse
import csv
import re
import sys

SIDES = ("west", "south", "east", "north")
CORNERS = ("north-west", "south-west", "south-east", "north-east")
SUPPLY_DOMAINS = {"VDD": "core", "VSS": "core", "IOVDD": "io", "IOVSS": "io"}
PAD_DIRECTIONS = {"INPUT": "in", "OUTPUT": "out", "INOUT": "inout"}
COLUMNS = ("pad", "name", "side", "bond_x_um", "bond_y_um", "cell", "instance", "direction", "drive_ma", "domain")


def read_lef(paths):
    macros = {}
    sites = {}
    for path in paths:
        name = None
        kind = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] in ("MACRO", "SITE") and len(words) > 1:
                    name = words[1]
                    kind = words[0]
                    if kind == "MACRO":
                        macros[name] = {"class": "", "size": None}
                elif words[0] == "END" and len(words) > 1 and words[1] == name:
                    name = None
                elif name and words[0] == "CLASS" and kind == "MACRO":
                    macros[name]["class"] = " ".join(words[1:]).rstrip(" ;")
                elif name and words[0] == "SIZE":
                    size = (float(words[1]), float(words[3]))
                    if kind == "MACRO":
                        macros[name]["size"] = size
                    else:
                        sites[name] = size
    return macros, sites


def read_def(path, macros):
    layout = {"components": {}, "pins": {}, "nets": {}, "rows": []}
    watched = {name for name, macro in macros.items() if macro["class"].startswith(("PAD", "COVER"))}
    section = None
    net = None
    header = False
    statement = ""
    with open(path) as def_file:
        for line in def_file:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                units = float(words[3])
            elif words[0] == "DIEAREA":
                numbers = [float(word) / units for word in words if re.fullmatch(r"-?\d+", word)]
                layout["die"] = (numbers[0], numbers[1], numbers[2], numbers[3])
            elif words[0] == "ROW":
                layout["rows"].append((words[2], float(words[3]) / units, float(words[4]) / units,
                                       int(words[7]), float(words[11]) / units))
            elif words[0] in ("COMPONENTS", "PINS", "SPECIALNETS", "NETS"):
                section = words[0]
            elif words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
            elif section == "COMPONENTS" and words[0] == "-" and words[2] in watched:
                position = words.index("(")
                layout["components"][words[1]] = {
                    "master": words[2],
                    "x": float(words[position + 1]) / units,
                    "y": float(words[position + 2]) / units,
                    "orient": words[position + 4],
                }
            elif section == "PINS":
                # a pin statement runs over several lines, up to its semicolon
                statement += " " + line.strip()
                if statement.rstrip().endswith(";"):
                    pin = statement.split()
                    if pin[0] == "-":
                        fields = dict(zip(pin, pin[1:]))
                        layout["pins"][pin[1]] = {
                            "net": fields.get("NET", pin[1]),
                            "direction": fields.get("DIRECTION", ""),
                            "use": fields.get("USE", "SIGNAL"),
                        }
                    statement = ""
            elif section in ("SPECIALNETS", "NETS"):
                # connections come first in a net statement, before its wiring
                if words[0] == "-":
                    net = words[1]
                    header = True
                    words = words[2:]
                if header:
                    text = " ".join(words)
                    if "+" in text or ";" in text:
                        header = False
                        text = re.split(r"[+;]", text)[0]
                    for instance, _ in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", text):
                        if instance in layout["components"]:
                            layout["nets"].setdefault(instance, net)
    return layout


def placed_box(component, macros):
    width, height = macros[component["master"]]["size"]
    if component["orient"] in ("W", "E", "FW", "FE"):
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


def centre(box):
    return ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)


def side_of(box, die):
    x, y = centre(box)
    gaps = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
    return min(gaps, key=gaps.get)


def core_box(rows, sites):
    boxes = []
    for site, x, y, count, step in rows:
        width, height = sites[site]
        boxes.append((x, y, x + count * step, y + height))
    return (min(box[0] for box in boxes), min(box[1] for box in boxes),
            max(box[2] for box in boxes), max(box[3] for box in boxes))


def ring_order(pad):
    x, y = centre(pad["bond_box"])
    along = {"west": -y, "south": x, "east": y, "north": -x}[pad["side"]]
    return (SIDES.index(pad["side"]), along)


def drive_of(master, direction):
    found = re.search(r"(\d+)mA$", master)
    if direction in ("out", "inout") and found:
        return found.group(1)
    return "none"


def pinout(def_path, lef_paths):
    macros, sites = read_lef(lef_paths)
    layout = read_def(def_path, macros)
    die = layout["die"]

    cells = {}
    bonds = {}
    corners = {}
    for name, component in layout["components"].items():
        macro_class = macros[component["master"]]["class"]
        box = placed_box(component, macros)
        if macro_class == "COVER":
            bonds[name] = box
        elif macro_class == "PAD SPACER" and macros[component["master"]]["size"][0] == macros[component["master"]]["size"][1]:
            corners[name] = box
        elif macro_class.startswith("PAD") and macro_class != "PAD SPACER":
            cells[name] = box

    # each bond pad belongs to the pad cell whose centre line it sits on
    bond_of = {}
    for bond, bond_box in bonds.items():
        bond_x, bond_y = centre(bond_box)
        nearest = min(cells, key=lambda cell: abs(centre(cells[cell])[0] - bond_x) + abs(centre(cells[cell])[1] - bond_y))
        if nearest in bond_of:
            sys.exit(f"pinout: bond pads {bond_of[nearest]} and {bond} both lie on {nearest}")
        bond_of[nearest] = bond
    missing = sorted(set(cells) - set(bond_of))
    if missing:
        sys.exit(f"pinout: pad cells without a bond pad: {' '.join(missing)}")

    nets_to_pins = {pin["net"]: (name, pin) for name, pin in layout["pins"].items()}
    pads = []
    for cell, box in cells.items():
        bond = bond_of[cell]
        master = layout["components"][cell]["master"]
        net = layout["nets"].get(bond)
        if net not in nets_to_pins:
            sys.exit(f"pinout: bond pad {bond} of {cell} is on no port (net {net})")
        name, pin = nets_to_pins[net]
        macro_class = macros[master]["class"]
        if pin["use"] in ("POWER", "GROUND"):
            if name not in SUPPLY_DOMAINS or macro_class != "PAD POWER":
                sys.exit(f"pinout: {cell} ({master}) on supply {name} is no known supply pad")
            direction = pin["use"].lower()
            domain = SUPPLY_DOMAINS[name]
        else:
            direction = PAD_DIRECTIONS.get(pin["direction"])
            if macro_class != "PAD " + pin["direction"]:
                sys.exit(f"pinout: port {name} is {pin['direction']} but its pad {cell} is {master} ({macro_class})")
            domain = "io+core"
        pads.append({
            "name": name, "side": side_of(box, die), "cell_box": box, "bond_box": bonds[bond],
            "cell": master, "instance": cell, "direction": direction,
            "drive_ma": drive_of(master, direction), "domain": domain,
        })

    pads.sort(key=ring_order)
    for number, pad in enumerate(pads, start=1):
        pad["pad"] = str(number)

    corner_rows = []
    for name, box in corners.items():
        x, y = centre(box)
        vertical = "north" if y > (die[1] + die[3]) / 2 else "south"
        horizontal = "east" if x > (die[0] + die[2]) / 2 else "west"
        corner_rows.append({
            "pad": "", "name": "corner", "side": f"{vertical}-{horizontal}", "cell_box": box, "bond_box": None,
            "cell": layout["components"][name]["master"], "instance": name, "direction": "none",
            "drive_ma": "none", "domain": "ring",
        })
    corner_rows.sort(key=lambda corner: CORNERS.index(corner["side"]))

    return {"die": die, "core": core_box(layout["rows"], sites), "pads": pads, "corners": corner_rows}


def write_csv(chip, def_path, output):
    with open(output, "w", newline="") as out:
        out.write(f"# Morioka-IRT pinout, written by flow/pinout.py from {def_path}\n")
        out.write("# pad 1 is the first pad south of the north-west corner, and numbers run counter-clockwise:\n")
        out.write("# down the west side, east along the south, up the east side and west along the north.\n")
        out.write("# Bond-pad centres in um from the die's lower-left corner; a corner row gives its cell's centre.\n")
        out.write("# domain: core (VDD, VSS), io (IOVDD, IOVSS), io+core (pad on IOVDD, core side on VDD),\n")
        out.write("# ring (corner cell, carries all four supplies)\n")
        writer = csv.writer(out, lineterminator="\n")
        writer.writerow(COLUMNS)
        for pad in chip["pads"] + chip["corners"]:
            x, y = centre(pad["bond_box"] or pad["cell_box"])
            row = dict(pad, bond_x_um=f"{x:.3f}", bond_y_um=f"{y:.3f}")
            writer.writerow([row[column] for column in COLUMNS])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    chip = pinout(args.def_path, args.lef)
    write_csv(chip, args.def_path, args.output)
    counts = {side: sum(pad["side"] == side for pad in chip["pads"]) for side in SIDES}
    print(f"pinout: {len(chip['pads'])} pads ({', '.join(f'{side} {count}' for side, count in counts.items())}), "
          f"{len(chip['corners'])} corners, written to {args.output}")


if __name__ == "__main__":
    main()
