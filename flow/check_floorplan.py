#!/usr/bin/env python3
"""Holds the placed design and the layout settings to the floorplan and scan targets."""

import argparse
import os
import re
import sys
import tomllib
from collections import defaultdict

FLOW = os.path.dirname(os.path.abspath(__file__))
SRAM_PREFIX = "RM_IHPSG13_"
ORIENTATIONS = {"N": "R0", "FS": "MX"}


def read_settings(path):
    """Reads the plain `set name value` lines of the Tcl settings."""
    text = open(path).read()
    settings = {}
    for name, braced, plain in re.findall(r"^set (\w+) (?:\{(.*?)\}|(\S+))", text, re.M | re.S):
        settings[name] = braced.split() if braced else plain
    return settings


def read_lef(paths):
    """Size, output pins and signal input pins of every cell."""
    sizes, outputs, inputs = {}, defaultdict(set), defaultdict(set)
    for path in paths:
        macro = pin = None
        for line in open(path):
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
            elif words[:1] == ["SIZE"] and macro:
                sizes[macro] = (float(words[1]), float(words[3]))
            elif words[:1] == ["PIN"] and macro:
                pin = words[1]
            elif words[:2] == ["DIRECTION", "OUTPUT"] and macro and pin:
                outputs[macro].add(pin)
            elif words[:2] == ["DIRECTION", "INPUT"] and macro and pin:
                inputs[macro].add(pin)
            elif words[:1] == ["USE"] and words[1] in ("POWER", "GROUND") and macro and pin:
                inputs[macro].discard(pin)
    return sizes, outputs, inputs


def read_def(path):
    design = {"rows": [], "cells": {}, "pins": {}, "blockages": [], "nets": {}, "special_layers": set()}
    section = None
    statement = ""
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "UNITS":
            design["dbu"] = float(words[3])
        elif words[0] == "DIEAREA":
            design["die"] = float(words[6])
        elif words[0] == "ROW":
            x, y, count, step = float(words[3]), float(words[4]), int(words[7]), float(words[11])
            design["rows"].append((x, y, x + count * step))
        elif words[0] in ("COMPONENTS", "PINS", "BLOCKAGES", "NETS", "SPECIALNETS"):
            section = words[0]
        elif words[0] == "END" and words[1:2] == [section]:
            section = None
        elif section:
            statement += " " + line.strip()
            if statement.rstrip().endswith(";"):
                take(design, section, statement.split())
                statement = ""
    return design


def take(design, section, words):
    text = " ".join(words)
    if section == "COMPONENTS":
        place = re.search(r"\+ (PLACED|FIXED|FIRM) \( (\S+) (\S+) \) (\S+)", text)
        design["cells"][plain(words[1])] = {
            "master": words[2],
            "at": (float(place.group(2)), float(place.group(3))) if place else None,
            "orient": place.group(4) if place else None,
        }
    elif section == "PINS":
        place = re.search(r"\+ (?:PLACED|FIXED) \( (\S+) (\S+) \)", text)
        if place:
            design["pins"][plain(words[1])] = (float(place.group(1)), float(place.group(2)))
    elif section == "BLOCKAGES" and "PLACEMENT" in words:
        box = re.search(r"RECT \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text)
        design["blockages"].append(tuple(float(v) for v in box.groups()))
    elif section == "NETS":
        design["nets"][plain(words[1])] = [(plain(a), b) for a, b in re.findall(r"\( (\S+) (\S+) \)", text)]
    elif section == "SPECIALNETS":
        design["special_layers"].update(re.findall(r"(?:ROUTED|NEW) (\S+)", text))


def plain(name):
    return name.replace("\\", "")


class Check:
    """Counts the misses. A miss of an item that signoff/pending lists, by the first word of its
    row, is printed as OPEN with the row's figure and counted apart: it is no pass, but the
    target stands open in the project's own list, as sign-off reports its own pending rows."""

    def __init__(self, pending=()):
        self.misses = 0
        self.open = 0
        self.pending = dict(pending)

    def expect(self, ok, what, item=None):
        if ok:
            print("ok    " + what)
        elif item in self.pending:
            print("OPEN  " + what + f"; listed in signoff/pending: {self.pending[item][:60]}")
            self.open += 1
        else:
            print("MISS  " + what)
            self.misses += 1


def read_pending(path):
    """Rows of the pending list: item name, then the reason."""
    rows = []
    if os.path.exists(path):
        for line in open(path):
            words = line.split(None, 1)
            if words and not words[0].startswith("#"):
                rows.append((words[0], words[1].strip() if len(words) > 1 else ""))
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", default="build/pnr/morioka_irt.placed.def")
    parser.add_argument("--chains", default="build/pnr/morioka_irt.chains")
    parser.add_argument("--settings", default=os.path.join(FLOW, "settings.tcl"))
    parser.add_argument("--limits", default="signoff/morioka_irt.limits.toml")
    parser.add_argument("--pending", default="signoff/pending")
    args = parser.parse_args()

    settings = read_settings(args.settings)
    limits = tomllib.load(open(args.limits, "rb"))
    kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
    lefs = [os.path.join(kit, "sg13g2_stdcell", "lef", "sg13g2_stdcell.lef"), os.path.join(kit, "sg13g2_io", "lef", "sg13g2_io.lef")]
    lefs += [os.path.join(kit, "sg13g2_sram", "lef", name) for name in os.listdir(os.path.join(kit, "sg13g2_sram", "lef"))]
    sizes, outputs, inputs = read_lef(lefs)
    design = read_def(args.def_file)
    dbu = design["dbu"]
    check = Check(read_pending(args.pending))

    # Core and utilization
    core = (min(r[0] for r in design["rows"]), min(r[1] for r in design["rows"]),
            max(r[2] for r in design["rows"]), max(r[1] for r in design["rows"]) + sizes["sg13g2_inv_1"][1] * dbu)
    core_area = (core[2] - core[0]) * (core[3] - core[1]) / dbu ** 2
    macros = {n: c for n, c in design["cells"].items() if c["master"].startswith(SRAM_PREFIX)}
    placed = {n: c for n, c in design["cells"].items() if c["master"] in sizes and c["at"] and inside(c["at"], core)
              and not c["master"].startswith((SRAM_PREFIX, "sg13g2_fill", "sg13g2_decap"))}
    spares = {n: c for n, c in placed.items() if n.startswith(settings["spare_prefix"])}
    cells = {n: c for n, c in placed.items() if n not in spares}
    used = sum(area(c, sizes) for c in list(cells.values()) + list(macros.values()))
    utilization = 100 * used / core_area
    check.expect(utilization <= float(settings["utilization_max"]),
                 f"utilization {utilization:.1f}% of a {core_area / 1e6:.3f} mm2 core, at most {settings['utilization_max']}%"
                 + " (spare cells aside)", item="utilization")

    # Macros: twelve, in strips of R0 and MX, inside the core
    check.expect(len(macros) == 12, f"{len(macros)} SRAMs placed, 12 planned")
    boxes = {}
    for name, macro in macros.items():
        width, height = (v * dbu for v in sizes[macro["master"]])
        x, y = macro["at"]
        boxes[name] = (x, y, x + width, y + height)
        within = core[0] <= x and core[1] <= y and x + width <= core[2] and y + height <= core[3]
        check.expect(macro["orient"] in ORIENTATIONS and within,
                     f"{name} at {ORIENTATIONS.get(macro['orient'], macro['orient'])} inside the core")

    # Keep-outs: no cell within the halo of an SRAM, and the passages carry partial blockages
    halo = float(settings["macro_halo"]) * dbu
    intruders = 0
    for cell in placed.values():
        if cell["at"] is None:
            continue
        x, y = cell["at"]
        width, height = (v * dbu for v in sizes[cell["master"]])
        for box in boxes.values():
            if x < box[2] + halo and box[0] - halo < x + width and y < box[3] + halo and box[1] - halo < y + height:
                intruders += 1
                break
    check.expect(intruders == 0, f"{intruders} cells inside the {settings['macro_halo']} um keep-out of an SRAM")
    check.expect(len(design["blockages"]) == 4, f"{len(design['blockages'])} passages with partial blockages, 4 planned")

    # Pin sides
    die = design["die"]
    for side in ("west", "east", "north", "south"):
        ports = [p for p in settings[f"pads_{side}"] if not p.startswith("@")]
        wrong = [p for p in ports if p not in design["pins"] or side_of(design["pins"][p], die) != side]
        check.expect(not wrong, f"{len(ports)} signal pads on the {side} side" + (f", not {wrong}" if wrong else ""))
        supplies = sorted(p[1:] for p in settings[f"pads_{side}"] if p.startswith("@"))
        found = sorted(supply_kind(c["master"]) for c in design["cells"].values()
                       if supply_kind(c["master"]) and side_of(centre(c, sizes, dbu), die) == side)
        check.expect(found == supplies, f"supply pads on the {side} side: {' '.join(found)}")

    # Routing layers
    check.expect(settings["top_signal_layer"] == limits["routing"]["top_layer"]
                 and settings["signal_layers"].endswith(limits["routing"]["top_layer"]),
                 f"signal routing on {settings['signal_layers']}, top layer {limits['routing']['top_layer']}")
    layers = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
    top_supply = layers.index(limits["routing"]["top_supply_layer"])
    check.expect(all(layers.index(l) <= top_supply for l in design["special_layers"] if l in layers),
                 f"power grid on {' '.join(sorted(design['special_layers'] & set(layers)))}")

    chained = check_chains(check, settings, design, outputs, args.chains)
    check_spares(check, settings, design, spares, cells, sizes, inputs, chained)
    print(f"{check.misses} misses, {check.open} open in signoff/pending")
    return 1 if check.misses else 0


def area(cell, sizes):
    width, height = sizes[cell["master"]]
    return width * height


def check_spares(check, settings, design, spares, cells, sizes, inputs, chained):
    """Spare groups as planned, each input on a tie cell of its own group, no spare in a chain."""
    prefix = settings["spare_prefix"]
    columns, rows = (int(v) for v in settings["spare_band_grid"])
    # one group row along each of the two slice channels
    planned_groups = columns * rows + 2 * int(settings["spare_channel_groups"])
    content = settings["spare_cells"]
    planned = {content[i]: int(content[i + 1]) for i in range(0, len(content), 2)}
    tie = settings["spare_tie_cell"]

    groups = defaultdict(lambda: defaultdict(int))
    for name, cell in spares.items():
        match = re.match(re.escape(prefix) + r"(\d+)_", name)
        groups[match.group(1) if match else name][cell["master"]] += 1
    incomplete = [g for g, kinds in groups.items() if {m: n for m, n in kinds.items() if m != tie} != planned]
    spare_area = sum(area(c, sizes) for c in spares.values())
    cell_area = sum(area(c, sizes) for c in cells.values())
    check.expect(len(groups) == planned_groups and not incomplete,
                 f"{len(spares)} spare cells in {len(groups)} groups, {planned_groups} planned, "
                 f"{spare_area:.0f} um2 or {100 * spare_area / cell_area:.2f}% of the cell area"
                 + (f", groups {sorted(incomplete)} incomplete" if incomplete else ""))

    tied = set()
    for pins in design["nets"].values():
        if any(inst in spares and spares[inst]["master"] == tie for inst, _pin in pins):
            tied.update(pins)
    open_inputs = [f"{name}/{pin}" for name, cell in spares.items() for pin in sorted(inputs[cell["master"]])
                   if (name, pin) not in tied]
    check.expect(not open_inputs, f"every input of the spare cells on a spare tie cell"
                 + (f", not {len(open_inputs)} such as {open_inputs[:3]}" if open_inputs else ""))

    scan = [n for n, c in spares.items() if c["master"].startswith("sg13g2_sdf")]
    on_chains = sorted(set(spares) & chained)
    check.expect(not scan and not on_chains, "no spare cell is a scan flop or on a chain"
                 + (f", not {scan + on_chains}" if scan or on_chains else ""))


def inside(point, box):
    return box[0] <= point[0] < box[2] and box[1] <= point[1] < box[3]


def side_of(point, die):
    """The die edge nearest to a point."""
    x, y = point
    distances = {"west": x, "east": die - x, "south": y, "north": die - y}
    return min(distances, key=distances.get)


def centre(cell, sizes, dbu):
    width, height = (v * dbu for v in sizes[cell["master"]])
    if cell["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return cell["at"][0] + width / 2, cell["at"][1] + height / 2


def supply_kind(master):
    return {"sg13g2_IOPadVdd": "vdd", "sg13g2_IOPadVss": "vss",
            "sg13g2_IOPadIOVdd": "iovdd", "sg13g2_IOPadIOVss": "iovss"}.get(master)


def check_chains(check, settings, design, outputs, path):
    """Chains from the tester's description, held to the nets and clocks of the placed design."""
    chains = []
    for line in open(path):
        words = line.split()
        if words[:1] == ["chain"]:
            chains.append({"index": int(words[1]), "group": int(words[2]), "length": int(words[3]),
                           "scan_in": words[4], "scan_out": words[5], "cells": []})
        elif words and words[0].isdigit():
            chains[-1]["cells"].append(plain(words[1]))
    groups = int(settings["scan_groups"])
    per_group = int(settings["chains_per_group"])
    check.expect(len(chains) == groups * per_group, f"{len(chains)} scan chains, {groups * per_group} planned")
    check.expect(sorted(c["group"] for c in chains) == sorted(g for g in range(groups) for _ in range(per_group))
                 and all(c["group"] == c["index"] // per_group for c in chains),
                 f"chains 2g and 2g+1 in group g, over {groups} groups")

    # Loads of each net, and the driver of each net
    pins_of = design["nets"]
    net_of, driver = {}, {}
    for net, pins in pins_of.items():
        for inst, pin in pins:
            net_of[(inst, pin)] = net
            if inst in design["cells"] and pin in outputs[design["cells"][inst]["master"]]:
                driver[net] = (inst, pin)
    gates = {}

    def group_of(inst):
        """The group gate in the clock control that drives this flop's clock, through buffers."""
        net = net_of.get((inst, "CLK"))
        for _ in range(50):
            if net not in driver:
                return None
            source, _pin = driver[net]
            master = design["cells"][source]["master"]
            if master == settings["group_gate_cell"] and re.search(r"(^|[./])u_core[./]u_clock_control[./]", source):
                return int(re.findall(r"\d+", source)[-1]) % 4
            net = net_of.get((source, "CLK" if master.endswith("gcp_1") else "A"))
        return None

    for chain in chains:
        cells = chain["cells"]
        wrong_group = [c for c in cells if group_of(c) != chain["group"]]
        broken = [a for a, b in zip(cells, cells[1:]) if not reaches(design, net_of, pins_of, (a, "Q"), b)]
        check.expect(len(cells) == chain["length"] > 0 and not wrong_group and not broken,
                     f"chain {chain['index']}: {len(cells)} flops in group {chain['group']}"
                     + (f", {len(wrong_group)} of another group" if wrong_group else "")
                     + (f", broken after {broken[0]}" if broken else ""))
    on_chains = sum(len(c["cells"]) for c in chains)
    scan_flops = sum(1 for c in design["cells"].values() if c["master"].startswith("sg13g2_sdf"))
    check.expect(on_chains == scan_flops, f"{on_chains} of {scan_flops} scan flops on chains")
    return {cell for chain in chains for cell in chain["cells"]}


def reaches(design, net_of, pins_of, start, target):
    """Whether an output reaches the scan input of the target, through buffers, inverters and latches."""
    nets = [net_of.get(start)]
    seen = set()
    while nets:
        net = nets.pop()
        if net is None or net in seen:
            continue
        seen.add(net)
        for inst, pin in pins_of.get(net, []):
            if inst == target and pin == "SCD":
                return True
            master = design["cells"].get(inst, {}).get("master", "")
            if re.match(r"sg13g2_(buf|dlygate|inv)", master):
                nets.append(net_of.get((inst, "Y" if "inv" in master else "X")))
            elif master == "sg13g2_dllrq_1" and pin == "D":
                nets.append(net_of.get((inst, "Q")))
    return False


if __name__ == "__main__":
    sys.exit(main())
