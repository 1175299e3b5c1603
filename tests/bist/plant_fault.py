#!/usr/bin/env python3
"""Writes a copy of the kit's model of one SRAM size with one read bit stuck at 1 in one word."""

import argparse
import os
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("output")
    parser.add_argument("--macro", default="RM_IHPSG13_1P_256x32_c2_bm_bist")
    parser.add_argument("--address", type=int, default=17)
    parser.add_argument("--bit", type=int, default=5)
    args = parser.parse_args()

    models = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref", "sg13g2_sram", "verilog")
    wrapper = open(os.path.join(models, args.macro + ".v")).read()
    core = open(os.path.join(models, "RM_IHPSG13_1P_core_behavioral_bm_bist.v")).read()

    # The faulty core gets a name of its own, so that the other sizes keep the kit's.
    faulty = "SRAM_1P_behavioral_bm_bist_stuck"
    wrapper, wrappers = re.subn(r"\bSRAM_1P_behavioral_bm_bist\b", faulty, wrapper)
    core, cores = re.subn(r"\bmodule SRAM_1P_behavioral_bm_bist\b", "module " + faulty, core)
    stuck = f"dr_r<=memory[ADDR_MUX] | (P_DATA_WIDTH'(ADDR_MUX == {args.address}) << {args.bit});"
    core, reads = re.subn(r"dr_r<=memory\[ADDR_MUX\];", stuck, core)
    if wrappers == 0 or cores != 1 or reads != 1:
        sys.exit(f"the kit's model of {args.macro} has changed: {wrappers} instances, {cores} cores, {reads} reads")

    with open(args.output, "w") as out:
        out.write(core)
        out.write(wrapper)
    print(f"{args.macro}: word {args.address} reads bit {args.bit} as 1")


if __name__ == "__main__":
    main()
