#!/usr/bin/env python3
"""Static IR drop of the core rails at full load and in the random-fill shift, and at 1.25 times the larger.

Each mode's drop comes from its own activity on the same layout, with the rails fed at the core
supply pads alone. Static drop is linear in the current, so the drop at 1.25 times the current of
the worse mode is 1.25 times that mode's drop, and that is what the limit is checked against."""

import argparse
import csv
import json
import os
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor

HERE = os.path.dirname(os.path.abspath(__file__))
CORE_VOLTS = 1.2
IR_MARGIN = 1.25
RAILS = ("VDD", "VSS")
MODES = {"full load": ("full_load", "func"), "shift": ("shift", "shift")}
# threads of each mode's run, and the two modes run side by side
THREADS = 2
# A pad that carries under 1% of its rail's current is taken as not connected: a bond pad off the
# grid carries none at all, while the weakest connected pad carries about 15%.
DEAD_PAD_SHARE = 0.01
# the pad currents must add up to the load's current within this share
SUM_TOLERANCE = 0.01
# the ring's current is taken this far beyond each side of a pad cell
RING_CUT_UM = 10.0


def worst_pin(voltages, rail):
    with open(voltages) as table:
        rows = list(csv.DictReader(table))
    if not rows:
        sys.exit(f"{voltages} lists no pins")
    pick = min if rail == "VDD" else max
    row = pick(rows, key=lambda row: float(row["Voltage"]))
    return {"pin": f"{row['Instance']}/{row['Terminal']}", "x": float(row["X location"]),
            "y": float(row["Y location"])}


def read_shapes(path):
    shapes = {"pads": [], "rings": [], "macros": []}
    with open(path) as table:
        for row in csv.DictReader(table):
            box = tuple(float(row[key]) for key in ("xlo", "ylo", "xhi", "yhi"))
            if row["kind"] in ("die", "core"):
                shapes[row["kind"]] = box
            elif row["kind"] == "pad":
                shapes["pads"].append({"name": row["name"], "rail": row["net"], "box": box})
            elif row["kind"] == "bond":
                shapes["pads"][-1]["bond"] = box
            elif row["kind"] == "macro":
                shapes["macros"].append(box)
            elif row["kind"] == "ring":
                shapes["rings"].append({"rail": row["net"], "layer": row["layer"], "box": box})
    for pad in shapes["pads"]:
        pad["side"] = side_of(pad["box"], shapes["core"])
    return shapes


def side_of(box, core):
    if box[1] >= core[3]:
        return "north"
    if box[3] <= core[1]:
        return "south"
    if box[0] >= core[2]:
        return "east"
    if box[2] <= core[0]:
        return "west"
    return "core"


def inside(box, x, y):
    return box[0] <= x <= box[2] and box[1] <= y <= box[3]


def read_currents(path):
    with open(path) as table:
        reader = csv.reader(table)
        next(reader)
        return [(row[0], float(row[1]), float(row[2]), row[3], float(row[4]), float(row[5]), float(row[6]))
                for row in reader]


def pad_currents(resistors, pads):
    """Amperes out of each bond pad: the analysis writes every resistor's current without its sign,
    and at a source every current flows out (in for VSS), so the resistors that cross the bond
    pad's outline on any layer add up to the pad's current. The links inside a cell's pin, which
    the analysis leaves out of the file, all lie within the bond pad."""
    amps = {pad["name"]: 0.0 for pad in pads}
    for _, x0, y0, _, x1, y1, current in resistors:
        for pad in pads:
            if inside(pad["bond"], x0, y0) != inside(pad["bond"], x1, y1):
                amps[pad["name"]] += current
    return amps


def ring_currents(resistors, pads, rings, core):
    """Amperes through the core ring just beyond either side of each pad cell, the larger side"""
    layers = {ring["layer"] for ring in rings}
    on_ring = [resistor for resistor in resistors if resistor[0] in layers and resistor[0] == resistor[3]
               and any(inside(ring["box"], *resistor[1:3]) and inside(ring["box"], *resistor[4:6])
                       for ring in rings)]
    amps = {}
    for pad in pads:
        along = pad["side"] in ("north", "south")
        ring = [ring for ring in rings if side_of(ring["box"], core) == pad["side"]]
        if len(ring) != 1:
            sys.exit(f"{pad['name']}: {len(ring)} ring sides of {pad['rail']} on the {pad['side']}")
        ring = ring[0]
        low, high = (pad["box"][0], pad["box"][2]) if along else (pad["box"][1], pad["box"][3])
        sides = []
        for cut in (low - RING_CUT_UM, high + RING_CUT_UM):
            total = 0.0
            for layer, x0, y0, _, x1, y1, current in on_ring:
                if layer != ring["layer"] or not inside(ring["box"], x0, y0) or not inside(ring["box"], x1, y1):
                    continue
                start, end = (x0, x1) if along else (y0, y1)
                if min(start, end) < cut < max(start, end):
                    total += current
            sides.append(total)
        width = min(ring["box"][2] - ring["box"][0], ring["box"][3] - ring["box"][1])
        amps[pad["name"]] = {"amps": max(sides), "layer": ring["layer"], "width": width}
    return amps


def dc_limits(tech_lef):
    """mA per um of width of each routing layer, from the technology LEF"""
    limits = {}
    layer = None
    with open(tech_lef) as lef:
        for line in lef:
            words = line.split()
            if words[:1] == ["LAYER"] and len(words) == 2:
                layer = words[1]
            elif words[:2] == ["DCCURRENTDENSITY", "AVERAGE"] and layer:
                limits[layer] = float(words[2])
    return limits


def region(x, y, core):
    def third(value, low, high):
        return min(2, max(0, int(3 * (value - low) / (high - low))))
    row = ("south", "", "north")[third(y, core[1], core[3])]
    column = ("west", "", "east")[third(x, core[0], core[2])]
    if row and column:
        return f"the {row}-{column} of the core"
    if row or column:
        return f"the {row or column} of the core"
    return "the centre of the core"


def describe(worst, shapes, rail):
    pads = [pad for pad in shapes["pads"] if pad["rail"] == rail]

    def distance(pad):
        bond = pad["bond"]
        return ((worst["x"] - (bond[0] + bond[2]) / 2) ** 2 + (worst["y"] - (bond[1] + bond[3]) / 2) ** 2) ** 0.5
    nearest = min(pads, key=distance)
    instance = worst["pin"].rsplit("/", 1)[0]
    unit = ".".join(instance.split(".")[:2]) if instance.count(".") >= 2 else ""
    words = region(worst["x"], worst["y"], shapes["core"])
    if unit:
        words += f", in {unit}"
    return f"{words}, {distance(nearest):.0f} um from {nearest['name']}"


def drops(name, mode, activity, layout, folder):
    environment = dict(os.environ, LAYOUT=layout, POWER_MODE=mode, POWER_ACTIVITY=activity, IR_FOLDER=folder,
                       EXTRACTED_SPEF=os.path.join(folder, f"{mode}.spef"))
    log = os.path.join(folder, f"{name}.log")
    with open(log, "w") as out:
        status = subprocess.run(["openroad", "-threads", str(THREADS), "-no_init", "-exit",
                                 os.path.join(HERE, "ir_drop.tcl")],
                                stdout=out, stderr=subprocess.STDOUT, env=environment).returncode
    return collect(name, mode, folder, status)


def collect(name, mode, folder, status=0):
    log = os.path.join(folder, f"{name}.log")
    text = open(log).read()
    missing = re.search(r"activity of (\d+) nets, (\d+) not in the layout", text)
    rails = {}
    for rail, drop, power in re.findall(rf"^IR {mode} (\w+) drop_mv (\S+) power_mw (\S+)$", text, re.M):
        stem = os.path.join(folder, f"{mode}_{rail}")
        rails[rail] = {"mv": float(drop), "mw": float(power), "voltages": f"{stem}.voltage.csv",
                       "currents": f"{stem}.current.csv", "worst": worst_pin(f"{stem}.voltage.csv", rail)}
    if status != 0 or not missing or sorted(rails) != sorted(RAILS):
        sys.exit(f"{name}: the IR analysis did not run, see {log}")
    if int(missing.group(2)) > 0:
        sys.exit(f"{name}: {missing.group(2)} simulated nets are not in the layout, see {log}")
    shapes = read_shapes(os.path.join(folder, f"{mode}.shapes.csv"))
    for rail, result in rails.items():
        pads = [pad for pad in shapes["pads"] if pad["rail"] == rail]
        rings = [ring for ring in shapes["rings"] if ring["rail"] == rail]
        resistors = read_currents(result["currents"])
        result["pads"] = pad_currents(resistors, pads)
        result["rings"] = ring_currents(resistors, pads, rings, shapes["core"])
    return rails, shapes


def draw(modes, shapes, folder):
    """One drop map for each rail and mode, all on one scale, drawn by KLayout's Qt"""
    scale = max(modes[mode][0][rail]["mv"] for mode in modes for rail in RAILS)
    pictures = []
    for mode, (rails, _) in modes.items():
        for rail in RAILS:
            result = rails[rail]
            pictures.append({
                "voltages": result["voltages"], "rail": rail, "worst": result["worst"],
                "file": os.path.join(folder, f"ir_drop_{MODES[mode][1]}_{rail.lower()}.png"),
                "title": f"{rail} drop, {mode}, {result['mw']:.1f} mW: worst {result['mv']:.2f} mV",
                "labels": {name: f"{1000 * amps:.1f} mA" for name, amps in result["pads"].items()}})
    plan = {"scale_mv": scale, "volts": CORE_VOLTS, "die": shapes["die"], "core": shapes["core"],
            "pads": shapes["pads"], "macros": shapes["macros"], "pictures": pictures}
    with open(os.path.join(folder, "pictures.json"), "w") as out:
        json.dump(plan, out, indent=1)
    log = os.path.join(folder, "pictures.log")
    with open(log, "w") as out:
        status = subprocess.run(["klayout", "-z", "-nc", "-rx", "-r", os.path.join(HERE, "ir_map.py"),
                                 "-rd", f"plan_file={os.path.join(folder, 'pictures.json')}"],
                                stdout=out, stderr=subprocess.STDOUT,
                                env=dict(os.environ, QT_QPA_PLATFORM="offscreen")).returncode
    missing = [picture["file"] for picture in pictures if not os.path.exists(picture["file"])]
    if status != 0 or missing:
        return f"the drop maps were not drawn, see {log}"
    for picture in pictures:
        print(f"drop map: {picture['file']}")
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--layout", required=True, help="a DEF or database of the simulated netlist")
    parser.add_argument("--shift", required=True, help="activity of the random-fill shift")
    parser.add_argument("--load", required=True, help="activity of the workload")
    parser.add_argument("--folder", required=True)
    parser.add_argument("--limit-pct", type=float, default=2.0, help="drop per rail at 1.25 times the current")
    parser.add_argument("--tech-lef", default=os.path.join(os.environ.get("FLOW_HOME", ""),
                                                         "platforms/ihp-sg13g2/lef/sg13g2_tech.lef"),
                        help="the DC current limits of the layers")
    args = parser.parse_args()
    if args.limit_pct <= 0:
        sys.exit(f"the limit must be above 0%, not {args.limit_pct}%")
    limits = dc_limits(args.tech_lef)

    os.makedirs(args.folder, exist_ok=True)
    for old in os.listdir(args.folder):
        if old.endswith(".png"):
            os.remove(os.path.join(args.folder, old))
    activities = {"full load": args.load, "shift": args.shift}
    with ThreadPoolExecutor(2) as pool:
        runs = {mode: pool.submit(drops, log, tcl_mode, activities[mode], args.layout, args.folder)
                for mode, (log, tcl_mode) in MODES.items()}
        modes = {mode: run.result() for mode, run in runs.items()}
    shapes = modes["full load"][1]

    for line in re.findall(r"^(?:\w+ fed at |WARNING: bond pad ).*$",
                           open(os.path.join(args.folder, "full_load.log")).read(), re.M):
        print(line)
    print(f"{'mode':<11}{'rail':<6}{'core mW':>9}{'drop mV':>9}{'% of 1.2 V':>12}  worst pin")
    for mode, (rails, _) in modes.items():
        for rail in RAILS:
            drop = rails[rail]
            worst = drop["worst"]
            print(f"{mode:<11}{rail:<6}{drop['mw']:>9.1f}{drop['mv']:>9.2f}"
                  f"{100 * drop['mv'] / 1000 / CORE_VOLTS:>12.3f}  {worst['pin']} at ({worst['x']:.2f}, {worst['y']:.2f}) um,")
            print(f"{'':<49}{describe(worst, shapes, rail)}")

    for mode, (rails, _) in modes.items():
        for rail in RAILS:
            print(f"FIGURE ir_drop_{mode.replace(' ', '_')}_{rail.lower()}_mv {rails[rail]['mv']:.2f}")

    failed = []
    print("Current of each core supply pad (mA), leaving its bond pad:")
    print(f"{'pad':<18}{'side':<7}" + "".join(f"{mode:>11}" for mode in modes) + f"{'x ' + str(IR_MARGIN):>10}")
    for rail in RAILS:
        for pad in [pad for pad in shapes["pads"] if pad["rail"] == rail]:
            currents = [modes[mode][0][rail]["pads"][pad["name"]] for mode in modes]
            print(f"{pad['name']:<18}{pad['side']:<7}" + "".join(f"{1000 * amps:>11.2f}" for amps in currents)
                  + f"{1000 * IR_MARGIN * max(currents):>10.2f}")
        for mode, (rails, _) in modes.items():
            pads = rails[rail]["pads"]
            load = rails[rail]["mw"] / CORE_VOLTS
            print(f"{rail} {mode}: pads {1000 * sum(pads.values()):.2f} mA, load {rails[rail]['mw']:.1f} mW"
                  f" / {CORE_VOLTS} V = {load:.2f} mA")
            if abs(1000 * sum(pads.values()) - load) > SUM_TOLERANCE * load:
                failed.append(f"the {rail} pad currents in {mode} add up to {1000 * sum(pads.values()):.2f} mA,"
                              f" not the load's {load:.2f} mA")
            for name, amps in pads.items():
                if amps < DEAD_PAD_SHARE * sum(pads.values()):
                    failed.append(f"supply pad {name} carries no current on {rail} in {mode}"
                                  f" ({1000 * amps:.2f} mA)")

    print(f"At {IR_MARGIN} times the current of the worse mode (static drop scales with the current):")
    for rail in RAILS:
        worse = max(modes, key=lambda mode: modes[mode][0][rail]["mv"])
        result = modes[worse][0][rail]
        mv = IR_MARGIN * result["mv"]
        pct = 100 * mv / 1000 / CORE_VOLTS
        print(f"{rail}: {IR_MARGIN} x {result['mv']:.2f} mV ({worse}) = {mv:.2f} mV, {pct:.3f}%,"
              f" at {result['worst']['pin']}")
        print(f"FIGURE ir_drop_{rail.lower()}_mv {mv:.2f}")
        print(f"FIGURE ir_drop_{rail.lower()}_pct {pct:.3f}")
        if pct > args.limit_pct:
            failed.append(f"static IR drop of {pct:.3f}% on {rail}, above {args.limit_pct}%")

    print(f"Core ring beside each pad and the whole pad current against the ring's DC limit, at {IR_MARGIN} times (mA):")
    print(f"{'pad':<18}{'ring':>8}{'pad':>8}{'limit':>8}  ring layer and width")
    largest = 0.0
    for rail in RAILS:
        for pad in [pad for pad in shapes["pads"] if pad["rail"] == rail]:
            ring = [modes[mode][0][rail]["rings"][pad["name"]] for mode in modes]
            ring_ma = 1000 * IR_MARGIN * max(side["amps"] for side in ring)
            pad_ma = 1000 * IR_MARGIN * max(modes[mode][0][rail]["pads"][pad["name"]] for mode in modes)
            layer, width = ring[0]["layer"], ring[0]["width"]
            if layer not in limits:
                sys.exit(f"{args.tech_lef} gives no DC current limit for {layer}")
            limit = limits[layer] * width
            largest = max(largest, pad_ma / limit)
            print(f"{pad['name']:<18}{ring_ma:>8.2f}{pad_ma:>8.2f}{limit:>8.0f}  {layer}, {width:.1f} um"
                  f" at {limits[layer]:g} mA/um")
            if ring_ma > limit:
                failed.append(f"the core ring beside {pad['name']} carries {ring_ma:.1f} mA, above {limit:.0f} mA")
    print(f"FIGURE ir_pad_current_of_ring_limit_pct {100 * largest:.2f}")

    trouble = draw(modes, shapes, args.folder)
    if trouble:
        failed.append(trouble)
    if failed:
        for reason in failed:
            print(f"FAIL: {reason}")
        sys.exit(1)
    print(f"PASS: static IR drop at most {args.limit_pct}% on {' and '.join(RAILS)}, every supply pad feeds"
          f" its rail, and the ring stays within its DC limit")


if __name__ == "__main__":
    main()
