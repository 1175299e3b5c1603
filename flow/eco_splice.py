"""Puts the routed ECO nets into the edited DEF of the chip, whose other nets keep their wiring.

python3 flow/eco_splice.py EDITED_DEF ROUTED_DEF ECO_NETS OUTPUT_DEF
"""

import re
import sys

edited_def, routed_def, eco_nets_file, output_def = sys.argv[1:5]
NET = re.compile(r"^    - (\S+) ", re.M)


def nets_section(text):
    start = text.index("\nNETS ")
    end = text.index("\nEND NETS", start)
    return start, end


def entries(text):
    """Each net's entry in the NETS section, by name, with the section's bounds."""
    start, end = nets_section(text)
    section = text[start:end]
    found = {}
    marks = [match for match in NET.finditer(section)]
    for index, match in enumerate(marks):
        stop = marks[index + 1].start() if index + 1 < len(marks) else len(section)
        found[match.group(1)] = (start + match.start(), start + stop)
    return found


def pins(entry):
    head = entry.split("+")[0]
    return sorted(re.findall(r"\( (\S+) (\S+) \)", head))


edited = open(edited_def).read()
routed = open(routed_def).read()
eco_nets = [line.split()[0] for line in open(eco_nets_file) if line.strip()]
edited_entries = entries(edited)
routed_entries = entries(routed)

replacements = []
for name in eco_nets:
    if name not in edited_entries or name not in routed_entries:
        sys.exit(f"net {name} is missing from one of the DEFs")
    old_start, old_end = edited_entries[name]
    new_start, new_end = routed_entries[name]
    old, new = edited[old_start:old_end], routed[new_start:new_end]
    if pins(old) != pins(new):
        sys.exit(f"net {name} has other pins in the routed DEF")
    if "+ ROUTED" in old:
        sys.exit(f"net {name} still has its old wiring in the edited DEF")
    if len(pins(new)) > 1 and "+ ROUTED" not in new:
        sys.exit(f"net {name} was not routed")
    replacements.append((old_start, old_end, new))

# The rest of the two DEFs must agree, net for net.
held = [name for name in edited_entries if name not in set(eco_nets)]
for name in held:
    start, end = edited_entries[name]
    if name not in routed_entries:
        sys.exit(f"net {name} is missing from the routed DEF")
    routed_start, routed_end = routed_entries[name]
    if pins(edited[start:end]) != pins(routed[routed_start:routed_end]):
        sys.exit(f"net {name} has other pins in the routed DEF")

output = []
position = 0
for start, end, text in sorted(replacements):
    output.append(edited[position:start])
    output.append(text)
    position = end
output.append(edited[position:])
with open(output_def, "w") as stream:
    stream.write("".join(output))
print(f"{len(replacements)} ECO nets routed into {output_def}, {len(held)} nets kept as they were")
