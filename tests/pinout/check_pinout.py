#!/usr/bin/env python3
# Built pinout against the "Pins" and "Pad order" tables of the interface document

import argparse
import csv
import re
import sys

SUPPLIES = {"VDD": "power", "VSS": "ground", "IOVDD": "power", "IOVSS": "ground"}
CORNERS = {"north-west", "south-west", "south-east", "north-east"}


def section_table(lines, title):
    # first list-table under the heading, as rows of cells
    for index, line in enumerate(lines[:-1]):
        if line.strip() == title and re.fullmatch(r"-{3,}|~{3,}|={3,}", lines[index + 1].strip()):
            break
    else:
        sys.exit(f"PINOUT FAIL: no section \"{title}\" in the interface document")
    for start in range(index + 2, len(lines)):
        if lines[start].strip() == ".. list-table::":
            break
        if start + 1 < len(lines) and re.fullmatch(r"-{3,}|~{3,}", lines[start + 1].strip()):
            sys.exit(f"PINOUT FAIL: section \"{title}\" has no list-table")
    else:
        sys.exit(f"PINOUT FAIL: section \"{title}\" has no list-table")

    rows = []
    table_indent = len(lines[start]) - len(lines[start].lstrip())
    for line in lines[start + 1:]:
        text = line.strip()
        indent = len(line) - len(line.lstrip())
        if text and indent <= table_indent:
            break
        if text.startswith(":") or not text:
            continue
        if text.startswith("* - ") or text == "* -":
            rows.append([text[4:]])
        elif text.startswith("- ") or text == "-":
            rows[-1].append(text[2:])
        else:
            rows[-1][-1] = (rows[-1][-1] + " " + text).strip()
    return rows[0], rows[1:]


def literals(cell):
    return re.findall(r"``([^`]+)``", cell)


def expand(name, numbers):
    names = [name.replace("N", str(number)) for number in numbers] if "portN" in name else [name]
    expanded = []
    for each in names:
        bus = re.fullmatch(r"(\w+)\[(\d+):(\d+)\]", each)
        if bus:
            high, low = int(bus.group(2)), int(bus.group(3))
            expanded += [f"{bus.group(1)}[{bit}]" for bit in range(low, high + 1)]
        else:
            expanded.append(each)
    return expanded


def interface_pins(lines):
    header, rows = section_table(lines, "Pins")
    columns = {name.lower(): index for index, name in enumerate(header)}
    pins = {}
    for row in rows:
        names = literals(row[columns["pin"]])
        directions = [word.strip() for word in row[columns["direction"]].split(",")]
        span = re.search(r"N = (\d+) to (\d+)", row[columns["function"]])
        numbers = range(int(span.group(1)), int(span.group(2)) + 1) if span else []
        if len(directions) == 1:
            directions *= len(names)
        if not names or len(directions) != len(names):
            sys.exit(f"PINOUT FAIL: row of the Pins table not understood: {row}")
        for name, direction in zip(names, directions):
            for pin in expand(name, numbers):
                pins[pin] = direction
    return pins


def pad_order(lines):
    header, rows = section_table(lines, "Pad order")
    if [name.lower() for name in header] != ["pad", "name", "side"]:
        sys.exit(f"PINOUT FAIL: the Pad order table has the columns {header}, not Pad, Name and Side")
    order = {}
    for number, name, side in rows:
        names = literals(name)
        if len(names) != 1 or number in order:
            sys.exit(f"PINOUT FAIL: row of the Pad order table not understood: {number}, {name}, {side}")
        order[number] = (names[0], side)
    return order


def read_pinout(path):
    try:
        with open(path) as pinout_file:
            rows = list(csv.DictReader(line for line in pinout_file if not line.startswith("#")))
    except OSError as error:
        sys.exit(f"PINOUT FAIL: cannot read the pinout: {error}")
    pads = {}
    corners = []
    duplicates = []
    for row in rows:
        if row["pad"]:
            if row["pad"] in pads:
                duplicates.append(f"pad {row['pad']} appears twice in the pinout")
            pads[row["pad"]] = row
        else:
            corners.append(row)
    return pads, corners, duplicates


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--interface", required=True)
    parser.add_argument("pinout")
    args = parser.parse_args()

    with open(args.interface) as document:
        lines = document.read().splitlines()
    pins = interface_pins(lines)
    order = pad_order(lines)
    pads, corners, problems = read_pinout(args.pinout)

    # order and sides
    for number in sorted(set(order) | set(pads), key=int):
        if number not in pads:
            problems.append(f"pad {number}: missing from the pinout, the pad order has {order[number][0]}")
        elif number not in order:
            problems.append(f"pad {number}: {pads[number]['name']} is not in the pad order")
        else:
            name, side = order[number]
            pad = pads[number]
            if pad["name"] != name:
                problems.append(f"pad {number}: {pad['name']} on the {pad['side']} side, the pad order has {name}")
            elif pad["side"] != side:
                problems.append(f"pad {number}: {name} on the {pad['side']} side, the pad order has {side}")

    # names and directions
    for number, pad in sorted(pads.items(), key=lambda item: int(item[0])):
        name = pad["name"]
        if name in pins:
            if pad["direction"] != pins[name]:
                problems.append(f"pad {number}: {name} is {pad['direction']}, the Pins table has {pins[name]}")
        elif name in SUPPLIES:
            if pad["direction"] != SUPPLIES[name]:
                problems.append(f"pad {number}: supply {name} is {pad['direction']}, not {SUPPLIES[name]}")
        else:
            problems.append(f"pad {number}: {name} is neither a pin of the Pins table nor a supply")
    for source, names in (("pinout", [pad["name"] for pad in pads.values()]),
                          ("pad order", [name for name, _ in order.values()])):
        for pin in pins:
            if names.count(pin) != 1:
                problems.append(f"pin {pin} of the Pins table has {names.count(pin)} pads in the {source}")

    sides = sorted(corner["side"] for corner in corners)
    if set(sides) != CORNERS or len(sides) != 4:
        problems.append(f"corner cells on {', '.join(sides) or 'no corner'}, not one on each corner")

    for problem in problems:
        print(problem)
    if problems:
        plural = "" if len(problems) == 1 else "s"
        print(f"PINOUT FAIL: {len(problems)} difference{plural} from the interface document in {args.pinout}")
        sys.exit(1)
    print(f"PINOUT PASS: {len(pads)} pads match the pad order and the {len(pins)} pins of the interface "
          f"document, and {len(corners)} corners")


if __name__ == "__main__":
    main()
