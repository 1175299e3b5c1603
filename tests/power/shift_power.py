#!/usr/bin/env python3
"""Shift power against full-load power, each from its simulation's activity on the same layout.

The chip's core supply carries everything but the pads, so the comparison and the IR-drop
current use the core power (the total less the pad group). Shift power must stay below full-load
power, and the IR-drop analysis needs 1.25 times the larger of the two as core current."""

import argparse
import os
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor

HERE = os.path.dirname(os.path.abspath(__file__))
CORE_VOLTS = 1.2
IR_MARGIN = 1.25


def power(name, mode, activity, layout, folder):
    environment = dict(os.environ, LAYOUT=layout, POWER_MODE=mode, POWER_ACTIVITY=activity,
                       EXTRACTED_SPEF=os.path.join(folder, f"{name}.spef"))
    log = os.path.join(folder, f"{name}.log")
    with open(log, "w") as out:
        status = subprocess.run(["openroad", "-no_init", "-exit", os.path.join(HERE, "power.tcl")],
                                stdout=out, stderr=subprocess.STDOUT, env=environment).returncode
    text = open(log).read()
    groups = {}
    for group, total in re.findall(r"^(\w+)\s+\S+\s+\S+\s+\S+\s+(\S+)\s+\S+%$", text, re.M):
        groups[group] = float(total) * 1000.0
    missing = re.search(r"activity of (\d+) nets, (\d+) not in the layout", text)
    if status != 0 or "Total" not in groups or not missing:
        sys.exit(f"{name}: the power report did not run, see {log}")
    if int(missing.group(2)) > 0:
        sys.exit(f"{name}: {missing.group(2)} simulated nets are not in the layout, see {log}")
    groups["core"] = groups["Total"] - groups.get("Pad", 0.0)
    return groups


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--layout", required=True, help="a DEF or database of the simulated netlist")
    parser.add_argument("--shift", required=True, help="activity of the random-fill shift")
    parser.add_argument("--load", required=True, help="activity of the workload")
    parser.add_argument("--folder", required=True)
    args = parser.parse_args()

    os.makedirs(args.folder, exist_ok=True)
    with ThreadPoolExecutor(2) as pool:
        shift = pool.submit(power, "shift", "shift", args.shift, args.layout, args.folder)
        load = pool.submit(power, "full_load", "func", args.load, args.layout, args.folder)
        shift, load = shift.result(), load.result()

    print(f"{'mW':<14}{'shift':>10}{'full load':>11}")
    for group in ["Sequential", "Combinational", "Clock", "Macro", "Pad", "Total", "core"]:
        print(f"{group:<14}{shift.get(group, 0.0):>10.2f}{load.get(group, 0.0):>11.2f}")

    ratio = shift["core"] / load["core"]
    current = IR_MARGIN * max(shift["core"], load["core"]) / CORE_VOLTS
    print(f"FIGURE shift_power_mw {shift['core']:.2f}")
    print(f"FIGURE full_load_power_mw {load['core']:.2f}")
    print(f"FIGURE shift_to_full_load {ratio:.2f}")
    print(f"FIGURE shift_current_ma {shift['core'] / CORE_VOLTS:.2f}")
    print(f"FIGURE full_load_current_ma {load['core'] / CORE_VOLTS:.2f}")
    print(f"FIGURE ir_current_ma {current:.2f}")
    if ratio >= 1.0:
        print(f"FAIL: shift power is {ratio:.2f} times full-load power, and must be below it")
        sys.exit(1)
    print("PASS: shift power is below full-load power")


if __name__ == "__main__":
    main()
