"""Activ, GatPoly and Metal1 to Metal5 fill of the sealed chip, placed in its top cell.

Run by KLayout: klayout -zz -r flow/fill.py -rd input=SEALED_GDS -rd output=GDS
"""

import re
import sys
import time

import klayout.db as db

TOP = "morioka_irt"
EDGE_SEAL = (39, 0)
TRANS = (26, 0)
NO_METAL_FILL = (160, 0)
ACTIV_FILL = (1, 22)
GATPOLY_FILL = (5, 22)
MACRO = re.compile(r"RM_IHPSG13_")
PAD = re.compile(r"sg13g2_(IOPad|Filler\d|Corner)|bondpad_")

# Distances in um
SEAL_MARGIN = 6.0
# The kit's fill rules keep Activ and GatPoly fill 1.1 um from GatPoly, Cont, pSD and NWell, and
# every cell's layers lie inside its outline.
FEOL_MARGIN = 1.2
METAL_SPACE = 0.42
TRANS_SPACE = 1.1

# Activ and GatPoly tile, 4.6 x 4.8 um: Activ 3.8 x 2.2 with a GatPoly bar of 3.8 x 1.8 above it.
# They never overlap, so that no tile reads as a transistor. Activ fill lies 0.8 and 2.6 apart
# (0.42 needed), GatPoly fill 0.8 and 3.0 (0.8 needed).
TILE = (4.6, 4.8)
TILE_ACTIV = (0.4, 0.2, 4.2, 2.4)
TILE_GATPOLY = (0.4, 2.8, 4.2, 4.6)

# Metal fill: squares on a pitch where a layer is open, then the space that is left wherever it is at
# least 1 um wide, as fill of its own shape cut into pieces of at most 4.58 um, since no filler may
# reach past a 5 um box. Squares on a pitch rarely fit between the router's wires, which is where the
# second step fills. The gaps between squares stay under 1.84 um, so that the second step adds
# nothing between them, and their size sets each layer's share of the open area. Metal2 fill keeps
# 1 um from every transistor, so over the logic it fits only between wires and over filler cells,
# where small squares fit best: with 4.0 um squares two 800 um windows over release 2.0's middle band
# came to 24.7% and 24.8% of Metal2 against the 25% minimum, and with 3.0 um squares to about 28%.
# Release 3.3's fuller middle band came to 24.1% with 3.0 um squares; 2.0 um squares at the least
# space of 0.42 um give it 26.0%, against 25.2% for 1.5 um and 25.3% for 2.5 um.
METALS = {
    "Metal1": (8, 4.0, 4.6),
    "Metal2": (10, 2.0, 2.42),
    "Metal3": (30, 3.0, 4.8),
    "Metal4": (50, 3.0, 4.8),
    "Metal5": (67, 2.5, 4.3),
}
MIN_WIDTH = 1.0
CUT_PITCH = 5.0

started = time.time()
layout = db.Layout()
layout.read(input)  # noqa: F821 (given by -rd)
top = layout.cell(TOP)
dbu = layout.dbu
die = top.bbox()


def units(value):
    return int(round(value / dbu))


def shapes(spec, skipped=()):
    """The merged shapes of a layer, without those inside the skipped cells."""
    index = layout.find_layer(*spec)
    if index is None:
        return db.Region()
    found = top.begin_shapes_rec(index)
    if skipped:
        found.unselect_cells(list(skipped))
    region = db.Region(found)
    region.merge()
    return region


def fill_cell(name, boxes):
    cell = layout.create_cell(name)
    for spec, (x1, y1, x2, y2) in boxes:
        cell.shapes(layout.layer(*spec)).insert(db.Box(units(x1), units(y1), units(x2), units(y2)))
    return cell


def fill(region, cell, fit, pitch_x, pitch_y, remaining=None):
    """Arrays of cell on one grid from the die's corner, where fit lies wholly inside region."""
    # An origin of each polygon's own fits more, but set arrays 0.36 um apart where it splits a polygon.
    top.fill_region(region, cell.cell_index(), fit, db.Vector(units(pitch_x), 0), db.Vector(0, units(pitch_y)),
                    die.p1, remaining, db.Vector(units(METAL_SPACE), units(METAL_SPACE)), None)


def pieces(region, cuts):
    """Fill of the region's own shape: cut, at least MIN_WIDTH wide and 1 um2, and never closer than METAL_SPACE."""
    half = units(MIN_WIDTH / 2)
    kept = (region - cuts).sized(-half).sized(half).rectilinear()
    kept = kept.with_area(units(1.0) * units(1.0), None, False)
    # An opening can leave two parts touching at a corner.
    faults = kept.width_check(units(MIN_WIDTH)).polygons() + kept.space_check(units(METAL_SPACE)).polygons()
    return kept - kept.interacting(faults)


def share(spec):
    """Fill on a layer, in percent of the die."""
    return 100 * shapes(spec).area() / die.area()


def report(what):
    print(f"{what}, {time.time() - started:.0f} s")


# Inside the seal ring
seal = shapes(EDGE_SEAL)
if seal.is_empty():
    print(f"no seal ring on layer {EDGE_SEAL[0]}/{EDGE_SEAL[1]}")
    sys.exit(1)
inside = seal.holes().sized(-units(SEAL_MARGIN))
seal_index = layout.find_layer(*EDGE_SEAL)

# Outlines of the cells, macros and pads
outlines, macros, pads, cells = db.Region(), [], [], set()
for instance in top.each_inst():
    name = instance.cell.name
    if name.startswith("VIA") or not instance.cell.bbox_per_layer(seal_index).empty():
        continue
    cells.add(instance.cell.cell_index())
    if MACRO.match(name):
        macros.append(instance)
    elif PAD.match(name):
        pads.append(instance)
    outlines.insert(instance.bbox())
outlines.merge()
trans = shapes(TRANS)
report(f"{len(macros)} macros, {len(pads)} pad cells and bond pads")

# Activ and GatPoly, clear of every cell
free = inside - outlines.sized(units(FEOL_MARGIN)) - trans.sized(units(TRANS_SPACE))
tile = fill_cell("FILL_ACTIV_GATPOLY", [(ACTIV_FILL, TILE_ACTIV), (GATPOLY_FILL, TILE_GATPOLY)])
fill(free, tile, db.Box(0, 0, units(TILE[0]), units(TILE[1])), *TILE)
report(f"Activ +{share(ACTIV_FILL):.2f}%, GatPoly +{share(GATPOLY_FILL):.2f}% of the die")

# Metal1 to Metal5: clear of the pads, of the macros on the layers that they use, and of the
# standard cells on Metal1
black_boxes = sorted({instance.cell.cell_index() for instance in macros + pads})
cuts = db.Region()
for at in range(die.left, die.right, units(CUT_PITCH)):
    cuts.insert(db.Box(at, die.bottom, at + units(METAL_SPACE), die.top))
    cuts.insert(db.Box(die.left, at, die.right, at + units(METAL_SPACE)))
for layer_name, (number, size, pitch) in METALS.items():
    index = layout.find_layer(number, 0)
    blocked = db.Region()
    for instance in pads + [macro for macro in macros if index is not None and not macro.cell.bbox_per_layer(index).empty()]:
        blocked.insert(instance.bbox())
    skipped = black_boxes
    if layer_name == "Metal1":
        blocked += outlines
        skipped = sorted(cells)
    metal = shapes((number, 0), skipped) + shapes((number, 2), skipped) + shapes((number, 23)) + shapes(NO_METAL_FILL)
    free = inside - (metal + blocked).sized(units(METAL_SPACE)) - trans.sized(units(TRANS_SPACE))
    square = fill_cell(f"FILL_{layer_name}", [((number, 22), (0, 0, size, size))])
    left = db.Region()
    fill(free, square, square.bbox(), pitch, pitch, left)
    top.shapes(layout.layer(number, 22)).insert(pieces(left, cuts))
    report(f"{layer_name} +{share((number, 22)):.2f}% of the die")

layout.write(output)  # noqa: F821 (given by -rd)
report(f"wrote {output}")  # noqa: F821
