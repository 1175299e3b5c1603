"""Cuts the pad ring and the SRAMs out of the chip's GDS, for the kit's DRC.

Run by KLayout: klayout -zz -r tests/kit_cells/cut.py -rd input=GDS -rd def_file=DEF -rd output=GDS
                [-rd kit_only=1]
"""

import re

import klayout.db as db

TOP = "morioka_irt"
CUT = "kit_cells_cut"
KIT_CELL = re.compile(r"sg13g2_(IOPad|Filler\d|Corner)|bondpad_|RM_IHPSG13_1P_\d+x\d+")
SRAM = re.compile(r"RM_IHPSG13_1P_\d+x\d+")
HALO = 10.0

# core rows from the DEF
units = None
rows = db.Box()
with open(def_file) as lines:  # noqa: F821 (given by -rd)
    for line in lines:
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = int(line.split()[3])
        elif line.startswith("ROW "):
            fields = line.split()
            x, y = int(fields[3]), int(fields[4])
            count, step = int(fields[7]), int(fields[11])
            rows += db.Box(x, y, x + count * step, y)
if units is None or rows.empty():
    raise SystemExit(f"{def_file}: no UNITS or no ROW")  # noqa: F821

layout = db.Layout()
layout.read(input)  # noqa: F821
top = layout.cell(TOP)
if top is None:
    raise SystemExit(f"{input}: no cell {TOP}")  # noqa: F821
scale = layout.dbu * units
halo = round(HALO / layout.dbu)
core = db.Box(round(rows.left / scale), round(rows.bottom / scale), round(rows.right / scale),
              round(rows.top / scale))

# The areas are the die outside the core rows and each SRAM with HALO around it. Instances and
# shapes that reach into them are taken whole, so that no shape is cut into slivers. With
# kit_only=1 the cut holds the kit's pads and SRAMs alone, in the same places.
windows = [instance.bbox().enlarged(halo, halo) for instance in top.each_inst() if SRAM.match(instance.cell.name)]
areas = db.Region(top.bbox()) - db.Region(core)
for window in windows:
    areas.insert(window)
areas.merge()

kit_only = "kit_only" in globals() and kit_only == "1"  # noqa: F821
die = top.bbox()
cut = layout.create_cell(CUT)
taken = 0
for instance in top.each_inst():
    if kit_only and not KIT_CELL.match(instance.cell.name):
        continue
    box = instance.bbox()
    if not box.inside(core) or any(window.overlaps(box) for window in windows):
        cut.insert(instance.cell_inst)
        taken += 1

# each shape on its own, not merged with its neighbours
if not kit_only:
    for layer in layout.layer_indexes():
        shapes = db.Region(top.shapes(layer))
        shapes.merged_semantics = False
        cut.shapes(layer).insert(shapes.interacting(areas))
        for text in top.shapes(layer).each(db.Shapes.STexts):
            if not text.bbox().inside(core) or any(window.contains(text.text_pos) for window in windows):
                cut.shapes(layer).insert(text)
layout.prune_cell(top.cell_index(), -1)

layout.write(output, db.SaveLayoutOptions())  # noqa: F821
print(f"{output}: die {die.width() * layout.dbu:.2f} um, core rows {core.to_dtype(layout.dbu)}, "  # noqa: F821
      f"{len(windows)} SRAMs, {taken} instances{' of the kit alone' if kit_only else ''}")
