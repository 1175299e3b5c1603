#!/usr/bin/env python3
"""Writes a copy of a netlist whose SRAMs of one size read one bit stuck at 1 in one word."""

import argparse
import os
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--macro", default="RM_IHPSG13_1P_256x32_c2_bm_bist")
    parser.add_argument("--address", type=int, default=17)
    parser.add_argument("--bit", type=int, default=5)
    args = parser.parse_args()

    models = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref", "sg13g2_sram", "verilog")
    wrapper = open(os.path.join(models, args.macro + ".v")).read()
    core = open(os.path.join(models, "RM_IHPSG13_1P_core_behavioral_bm_bist.v")).read()

    # The faulty model and its core get names of their own, so that the kit's models still
    # compile beside the netlist and the other SRAM sizes keep them.
    faulty = "SRAM_1P_behavioral_bm_bist_stuck"
    faulty_macro = args.macro + "_stuck"
    wrapper, wrappers = re.subn(r"\bSRAM_1P_behavioral_bm_bist\b", faulty, wrapper)
    wrapper, macros = re.subn(rf"\bmodule {args.macro}\b", "module " + faulty_macro, wrapper)
    core, cores = re.subn(r"\bmodule SRAM_1P_behavioral_bm_bist\b", "module " + faulty, core)
    stuck = f"dr_r<=memory[ADDR_MUX] | (P_DATA_WIDTH'(ADDR_MUX == {args.address}) << {args.bit});"
    core, reads = re.subn(r"dr_r<=memory\[ADDR_MUX\];", stuck, core)
    if wrappers == 0 or macros != 1 or cores != 1 or reads != 1:
        sys.exit(f"the kit's model of {args.macro} has changed: {wrappers} instances, {macros} modules, "
                 f"{cores} cores, {reads} reads")

    netlist, instances = re.subn(rf"^(\s*){args.macro}(\s)", rf"\g<1>{faulty_macro}\g<2>",
                                 open(args.netlist).read(), flags=re.M)
    if instances == 0:
        sys.exit(f"{args.netlist} has no {args.macro}")

    with open(args.output, "w") as out:
        out.write(netlist)
        out.write(core)
        out.write(wrapper)
    print(f"{instances} {args.macro}: word {args.address} reads bit {args.bit} as 1")


if __name__ == "__main__":
    main()
