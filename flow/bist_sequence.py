"""Tester's BIST sequence as a plain file, from the interface document's table."""

import argparse
import re
import sys
import textwrap

HEADING_MARKS = "=-~^"
SECTION = "BIST on the tester"
MIN_GAP = 8


def sections(lines):
    """Maps each heading to the lines under it, up to the next heading."""
    found = {}
    title = None
    index = 0
    while index < len(lines):
        line = lines[index]
        underline = lines[index + 1] if index + 1 < len(lines) else ""
        if (line.strip() and underline and underline[0] in HEADING_MARKS
                and underline.strip() == underline[0] * len(line.rstrip())):
            title = line.strip()
            found[title] = []
            index += 2
            continue
        if title is not None:
            found[title].append(line)
        index += 1
    return found


def list_table(lines):
    """Rows of the first list-table among the lines, each a list of cells, and the other lines."""
    rows = []
    text = []
    in_table = False
    for line in lines:
        if line.strip().startswith(".. list-table::"):
            if rows:
                raise ValueError("more than one table in the section")
            in_table = True
            continue
        if in_table:
            row = re.match(r"^\s*\* - ?(.*)$", line)
            cell = re.match(r"^\s+- ?(.*)$", line)
            if row:
                rows.append([row.group(1).strip()])
            elif cell and rows:
                rows[-1].append(cell.group(1).strip())
            elif line.strip().startswith(":") or not line.strip():
                continue
            elif line.startswith("       ") and rows:
                rows[-1][-1] = (rows[-1][-1] + " " + line.strip()).strip()
            else:
                in_table = False
                text.append(line)
        else:
            text.append(line)
    return rows, text


def plain(cell):
    return cell.replace("``", "")


def register_addresses(lines):
    rows, _ = list_table(lines)
    addresses = {}
    for row in rows[1:]:
        name = re.fullmatch(r"``(\w+)``", row[1])
        address = re.fullmatch(r"0x([0-9A-Fa-f]+)", row[0])
        if name and address:
            addresses[name.group(1)] = int(address.group(1), 16)
    return addresses


def hex_word(cell):
    match = re.match(r"^0x([0-9A-Fa-f_]+)\b", cell)
    if not match:
        return None
    return int(match.group(1).replace("_", ""), 16)


def check_rows(rows, addresses):
    """Each word must follow from its command, and each answer from the command before it."""
    header = [plain(cell).lower() for cell in rows[0]]
    if header[:2] != ["step", "command"] or len(header) != 5:
        raise ValueError(f"unexpected columns {rows[0]}")
    steps = []
    previous = None
    for number, row in enumerate(rows[1:], start=1):
        if len(row) != 5:
            raise ValueError(f"step {number} has {len(row)} cells, expected 5")
        step, command, gap, word_cell, answer_cell = row
        if int(step) != number:
            raise ValueError(f"step {step} is out of order")
        match = re.fullmatch(r"(read|write) ``(\w+)``(?: (0x[0-9A-Fa-f]+|\d+))?", command)
        if not match or (match.group(1) == "write") != (match.group(3) is not None):
            raise ValueError(f"step {step}: cannot read the command '{command}'")
        write = match.group(1) == "write"
        name = match.group(2)
        if name not in addresses:
            raise ValueError(f"step {step}: no register {name} in the register table")
        data = int(match.group(3), 0) if write else 0
        word = (int(write) << 47) | (addresses[name] << 32) | data
        if hex_word(word_cell) != word:
            raise ValueError(f"step {step}: word {word_cell} does not encode '{plain(command)}', "
                             f"which is 0x{word:012X}")
        if int(gap) < MIN_GAP:
            raise ValueError(f"step {step}: a gap of {gap} edges is under the ring's {MIN_GAP}")
        answer = hex_word(answer_cell) if answer_cell else None
        if previous is None:
            if answer_cell:
                raise ValueError(f"step {step}: the first command carries no answer")
        else:
            if answer is None:
                raise ValueError(f"step {step}: no answer to step {number - 1}")
            if answer >> 46 != 0:
                raise ValueError(f"step {step}: the answer's status is not done")
            if (answer >> 32) & 0x3FFF != previous["address"] & 0x3FFF:
                raise ValueError(f"step {step}: the answer names another address than step {number - 1}")
            if previous["write"] and answer & 0xFFFFFFFF != previous["data"]:
                raise ValueError(f"step {step}: the answer to a write must carry the data written")
        note = re.search(r"\((.*)\)\s*$", answer_cell)
        steps.append({"step": number, "gap": int(gap), "word": word, "answer": answer,
                      "command": plain(command), "note": note.group(1) if note else "",
                      "write": write, "address": addresses[name], "data": data})
        previous = steps[-1]
    return steps


def paragraphs(text):
    found = []
    for block in "\n".join(text).split("\n\n"):
        words = plain(block).split()
        if words:
            found.append(" ".join(words))
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("document")
    parser.add_argument("output")
    args = parser.parse_args()

    with open(args.document) as stream:
        lines = stream.read().splitlines()
    found = sections(lines)
    for title in (SECTION, "Registers"):
        if title not in found:
            sys.exit(f"{args.document}: no section '{title}'")
    rows, text = list_table(found[SECTION])
    if len(rows) < 2:
        sys.exit(f"{args.document}: no sequence table under '{SECTION}'")
    try:
        steps = check_rows(rows, register_addresses(found["Registers"]))
    except ValueError as error:
        sys.exit(f"{args.document}, '{SECTION}': {error}")

    title = next(iter(found))
    out = [f"# Memory BIST on the tester, written by flow/bist_sequence.py (make handoff) from \"{title}\",",
           f"# section \"{SECTION}\"", "#"]
    for paragraph in paragraphs(text):
        out += ["# " + line for line in textwrap.wrap(paragraph, 88)]
        out.append("#")
    out.append("# Words are 48 bits in hex, shifted most significant bit first while ring_frame is high")
    out.append("# for 48 edges, as \"Register ring\" in the same document gives.")
    out.append("#")
    out.append(f"# {'step':<4} {'gap':>4}  {'ring_in':<12}  {'ring_out':<12}  command")
    for step in steps:
        answer = f"{step['answer']:012X}" if step["answer"] is not None else "-"
        line = f"  {step['step']:<4} {step['gap']:>4}  {step['word']:012X}  {answer:<12}  {step['command']}"
        if step["note"]:
            line += f" (ring_out: {step['note']})"
        out.append(line)

    with open(args.output, "w") as stream:
        stream.write("\n".join(out) + "\n")
    print(f"{len(steps)} steps written to {args.output}")


if __name__ == "__main__":
    main()
