#!/usr/bin/env python3
"""Markers of the kit's DRC on the cut that the kit's cells alone do not show.

Usage: markers.py --design RUN_DIR LOG --kit RUN_DIR LOG --kit-gds GDS [--near UM] [--list N]
"""

import argparse
import collections
import glob
import os
import sys

import klayout.db as db
import klayout.rdb as rdb


def shape_of(value):
    if value.is_polygon():
        return value.polygon().bbox()
    if value.is_box():
        return value.box()
    if value.is_edge_pair():
        return value.edge_pair().bbox()
    if value.is_edge():
        return value.edge().bbox()
    if value.is_path():
        return value.path().bbox()
    return None


def nanometres(box):
    return (round(box.left * 1000), round(box.bottom * 1000), round(box.right * 1000), round(box.top * 1000))


def markers(run_dir, log, kit_boxes, near):
    """Counter of (rule, cell, variant, box in nm), and the top cell's markers away from kit cells."""
    # A run whose log lacks the extra rules' count or the closing line did not finish.
    with open(log, errors="replace") as lines:
        text = lines.read()
    for line in ("Number of DRC errors for maximum rule set", "Total DRC Run time"):
        if line not in text:
            sys.exit(f"FAIL {log}: no line '{line}', so the run did not end")
    reports = sorted(glob.glob(os.path.join(run_dir, "*_full.lyrdb")))
    if len(reports) != 1:
        sys.exit(f"FAIL {run_dir}: {len(reports)} merged reports (*_full.lyrdb), expected one")
    database = rdb.ReportDatabase("")
    database.load(reports[0])
    top = database.top_cell_name
    counted = collections.Counter()
    away = collections.Counter()
    for item in database.each_item():
        rule = database.category_by_id(item.category_id()).name()
        cell = database.cell_by_id(item.cell_id())
        box = db.DBox()
        for value in item.each_value():
            shape = shape_of(value)
            if shape is None:
                sys.exit(f"FAIL {reports[0]}: a {rule} marker without a shape")
            box += shape
        if box.empty():
            sys.exit(f"FAIL {reports[0]}: a {rule} marker without a shape")
        # A marker inside a cell holds for every placement of the cell, so it is keyed in the cell's
        # own coordinates. A marker of the top cell counts only near a kit cell: the cut takes
        # shapes whole 10 um around the SRAMs and into the core's edge, and farther out a marker
        # can come from a shape whose neighbour was left out.
        if cell.name() != top:
            counted[(rule, cell.name(), cell.variant(), nanometres(box))] += 1
        elif any(box.overlaps(kit_box.enlarged(near, near)) for kit_box in kit_boxes):
            counted[(rule, "", "", nanometres(box))] += 1
        else:
            away[rule] += 1
    return counted, away, database.num_items()


def by_rule(counted):
    rules = collections.Counter()
    for key, count in counted.items():
        rules[key[0]] += count
    return rules


parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
parser.add_argument("--design", nargs=2, required=True, metavar=("RUN_DIR", "LOG"))
parser.add_argument("--kit", nargs=2, required=True, metavar=("RUN_DIR", "LOG"))
parser.add_argument("--kit-gds", required=True)
parser.add_argument("--near", type=float, default=5.0)
parser.add_argument("--list", type=int, default=10)
arguments = parser.parse_args()

layout = db.Layout()
layout.read(arguments.kit_gds)
kit_boxes = [instance.dbbox() for instance in layout.top_cell().each_inst()]
if not kit_boxes:
    sys.exit(f"FAIL {arguments.kit_gds}: no kit cell")

design, design_away, design_items = markers(*arguments.design, kit_boxes, arguments.near)
kit, kit_away, kit_items = markers(*arguments.kit, kit_boxes, arguments.near)
# markers that the kit's cells alone also show are theirs
new = design - kit
own = design & kit

print(f"design: {design_items} markers; kit's cells alone: {kit_items} markers; "
      f"{len(kit_boxes)} kit cells, top-cell markers counted within {arguments.near} um of one")
for rule, count in sorted(by_rule(own).items()):
    print(f"kit's own  {rule:24s} {count}")
for rule, count in sorted(design_away.items()):
    print(f"set aside  {rule:24s} {count} (top cell, farther from every kit cell)")
for rule, count in sorted(by_rule(new).items()):
    print(f"NEW        {rule:24s} {count}")
for key in sorted(new)[:arguments.list]:
    rule, cell, variant, (left, bottom, right, top) = key
    place = f"in {cell}{':' + variant if variant else ''} " if cell else ""
    print(f"  {rule} {place}at ({left / 1000:.3f}, {bottom / 1000:.3f}; {right / 1000:.3f}, {top / 1000:.3f}) um")
if new:
    print(f"FAIL: {sum(new.values())} markers that the kit's cells alone do not show")
    sys.exit(1)
print("PASS: no marker beyond the kit's cells' own")
