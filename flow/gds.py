"""Streams the routed chip to GDS, with the kit's layouts of the cells, pads and SRAMs.

Run by KLayout: klayout -zz -r flow/gds.py -rd def_file=DEF -rd output=GDS
"""

import os
import re
import sys

import klayout.db as db

TOP = "morioka_irt"
# empty cells inside the SRAMs' own layouts
EMPTY_ALLOWED = re.compile(r"RM_IHPSG13_1P_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)$")
SRAMS = ["RM_IHPSG13_1P_256x64_c2_bm_bist", "RM_IHPSG13_1P_256x48_c2_bm_bist", "RM_IHPSG13_1P_256x32_c2_bm_bist"]

kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")


def view(platform_file, kit_file):
    """The flow platform's view where it has one, as the layout stages read them."""
    return platform_file if os.path.exists(platform_file) else kit_file


lefs = [os.path.join(platform, "lef", name + ".lef") for name in ("sg13g2_tech", "sg13g2_stdcell", "sg13g2_io", "bondpad_70x70")]
lefs += [view(os.path.join(platform, "lef", name + ".lef"), os.path.join(kit, "sg13g2_sram", "lef", name + ".lef")) for name in SRAMS]
layouts = [os.path.join(kit, "sg13g2_stdcell", "gds", "sg13g2_stdcell.gds"),
           os.path.join(kit, "sg13g2_io", "gds", "sg13g2_io.gds"),
           os.path.join(platform, "gds", "bondpad_70x70.gds")]
layouts += [os.path.join(kit, "sg13g2_sram", "gds", name + ".gds") for name in SRAMS]

# Wires, vias, pins and cell instances from the DEF, with layers by the platform's map
options = db.LoadLayoutOptions()
config = options.lefdef_config
config.map_file = os.path.join(platform, "sg13g2.map")
config.lef_files = lefs
config.read_lef_with_def = False
config.produce_cell_outlines = False
config.produce_placement_blockages = False
config.produce_regions = False
config.produce_obstructions = False
config.produce_blockages = False
layout = db.Layout()
layout.read(def_file, options)  # noqa: F821 (given by -rd)
top = layout.cell(TOP)

# The cells keep their names and take the kit's layouts in place of the LEF abstracts.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
        cell.clear()
for path in layouts:
    layout.read(path)

# Only the design's tree is written: the kit's files hold many cells that it does not use.
chip = db.Layout()
chip.dbu = layout.dbu
chip_top = chip.create_cell(TOP)
chip_top.copy_tree(top)

empty = [cell.name for cell in chip.each_cell()
         if cell.is_empty() and cell.name != TOP and not EMPTY_ALLOWED.match(cell.name)]
orphans = [cell.name for cell in chip.each_cell() if cell.name != TOP and cell.parent_cells() == 0]
if empty or orphans:
    print("cells without a layout: " + " ".join(empty))
    print("cells outside the chip: " + " ".join(orphans))
    sys.exit(1)

chip.write(output)  # noqa: F821 (given by -rd)
box = chip_top.dbbox()
print(f"wrote {output}: {sum(1 for _ in chip.each_cell())} cells, die {box.width():.2f} x {box.height():.2f} um")
