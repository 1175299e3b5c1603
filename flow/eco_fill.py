"""Fill of the metal ECO's chip: release 2.0's fill, less what comes too close to the new wiring.

Run by KLayout: klayout -zz -r flow/eco_fill.py -rd input=SEALED_GDS -rd base=BASE_GDS -rd output=GDS
    -rd changed="Metal1 Metal2 Metal3"

Every fill shape and fill cell of the base chip is copied into the ECO's sealed chip. On the changed
layers, a fill square or piece that lies within the fill spacing of wiring that the base chip does
not have is left out; nothing else is filled anew.
"""

import sys
import time

import klayout.db as db

TOP = "morioka_irt"
FILL_DATATYPE = 22
METAL_SPACE = 0.42
METALS = {"Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67}
FILL_CELLS = ("FILL_", "TM1_FILL_CELL", "TM2_FILL_CELL")

started = time.time()
changed = changed.split()  # noqa: F821 (given by -rd)
for name in changed:
    if name not in METALS:
        print(f"no fill on layer {name}")
        sys.exit(1)

layout = db.Layout()
layout.read(input)  # noqa: F821
base_layout = db.Layout()
base_layout.read(base)  # noqa: F821
top = layout.cell(TOP)
base_top = base_layout.cell(TOP)
if top is None or base_top is None:
    print(f"no cell {TOP} in one of the layouts")
    sys.exit(1)
if abs(layout.dbu - base_layout.dbu) > 1e-9:
    print("the layouts have different database units")
    sys.exit(1)
dbu = layout.dbu


def routing(owner, owner_top, number):
    """The wiring of a layer: the top cell's own shapes and its via cells, as the DEF gives them."""
    index = owner.find_layer(number, 0)
    if index is None:
        return db.Region()
    shapes = owner_top.begin_shapes_rec(index)
    shapes.unselect_all_cells()
    shapes.select_cells([owner_top.cell_index()] + [cell.cell_index() for cell in owner.each_cell()
                                                   if cell.name.startswith("VIA")])
    region = db.Region(shapes)
    region.merge()
    return region


# Keep-out of the new wiring on each changed layer
keep_out = {}
for name in changed:
    number = METALS[name]
    added = routing(layout, top, number) - routing(base_layout, base_top, number)
    keep_out[number] = added.sized(int(round(METAL_SPACE / dbu)) - 1)
    print(f"{name}: {added.area() * dbu * dbu:.1f} um2 of new wiring")

# Fill cells, with the instances that reach a keep-out left out
copied = {}
for instance in base_top.each_inst():
    name = instance.cell.name
    if not name.startswith(FILL_CELLS):
        continue
    if name not in copied:
        target = layout.cell(name)
        if target is not None:
            print(f"the sealed chip already has a cell {name}")
            sys.exit(1)
        target = layout.create_cell(name)
        target.copy_shapes(instance.cell)
        copied[name] = target
    target = copied[name]
    layer_name = name[len("FILL_"):]
    number = METALS[layer_name] if layer_name in changed else None
    cell_array = instance.cell_inst
    if number is None or not keep_out[number].interacting(db.Region(instance.bbox())).count():
        top.insert(db.CellInstArray(target.cell_index(), cell_array.trans, cell_array.a, cell_array.b,
                                    cell_array.na, cell_array.nb) if cell_array.is_regular_array()
                   else db.CellInstArray(target.cell_index(), cell_array.trans))
        continue
    # An array that reaches the new wiring is laid out square by square.
    dropped = 0
    size = instance.cell.bbox()
    for a in range(max(cell_array.na, 1)):
        for b in range(max(cell_array.nb, 1)):
            shift = cell_array.a * a + cell_array.b * b
            trans = db.Trans(shift) * cell_array.trans
            if keep_out[number].interacting(db.Region(size.transformed(trans))).count():
                dropped += 1
                continue
            top.insert(db.CellInstArray(target.cell_index(), trans))
    print(f"{name}: {dropped} squares left out")

# Fill pieces in the top cell
for index in base_layout.layer_indexes():
    info = base_layout.get_info(index)
    if info.datatype != FILL_DATATYPE:
        continue
    pieces = db.Region(base_top.shapes(index))
    if info.layer in keep_out:
        before = pieces.count()
        pieces = pieces - pieces.interacting(keep_out[info.layer])
        print(f"{info}: {before - pieces.count()} pieces left out")
    top.shapes(layout.layer(info)).insert(pieces)

layout.write(output)  # noqa: F821
print(f"wrote {output}, {time.time() - started:.0f} s")  # noqa: F821
