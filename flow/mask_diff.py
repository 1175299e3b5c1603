#!/usr/bin/env python3
"""Compares two GDS files of the chip mask by mask, for a metal-only change."""

import argparse
import multiprocessing
import os
import re
import sys
import xml.etree.ElementTree as ElementTree

import klayout.db as db

GENERATOR = "flow/mask_diff.py (make eco-masks)"

# Purposes that go on a mask, and purposes that only help the checks and the extraction
MASK_PURPOSES = {"drawing", "filler", "slit", "mask"}
IGNORED_PURPOSES = {"pin", "label", "text", "net", "boundary", "res", "lvs", "nofill", "noqrc", "iprobe",
                    "diffprb", "drawing0"}

# Masks that a metal-only change may touch, from Metal1 up to the passivation
BACK_END = {"Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "Via1", "Via2", "Via3", "Via4", "MIM", "Vmim",
            "TopVia1", "TopMetal1", "TopVia2", "TopMetal2", "Passiv"}

# Recognition and marker layers of the kit, which make no mask. Every other layer of the kit
# counts as front-end, so that a layer missing from both lists fails rather than passes.
MARKERS = {"TEXT", "prBoundary", "DigiBnd", "DigiSub", "SRAM", "Recog", "EXTBlock", "Substrate", "EdgeSeal",
           "dfpad", "NoDRC", "NoRCX", "NoMetFiller", "RES", "IND", "TRANS", "IC", "RadHard", "HeatRes",
           "HeatTrans", "Varicap", "MemCap", "isoNWell"}


class MaskError(Exception):
    pass


def kit_layers(path):
    """GDS layer/datatype to (layer name, purpose) from the kit's layer properties."""
    names = {}
    for properties in ElementTree.parse(path).getroot().iter("properties"):
        name = properties.findtext("name") or ""
        source = re.match(r"\s*(\d+)/(\d+)", properties.findtext("source") or "")
        if source and "." in name:
            layer, purpose = name.rsplit(".", 1)
            names[(int(source.group(1)), int(source.group(2)))] = (layer, purpose)
    if not names:
        raise MaskError(f"no layers in {path}")
    return names


def read_layout(path, top_name):
    if not os.path.isfile(path):
        raise MaskError(f"no file {path}")
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise MaskError(f"cannot read {path}: {error}")
    top = layout.cell(top_name)
    if top is None:
        raise MaskError(f"{path} has no cell {top_name}")
    if top.bbox().empty():
        raise MaskError(f"{path}: cell {top_name} is empty")
    return layout, top


def classify(pairs, names, frozen):
    """Masks as {name: (kind, [layer/datatype])}, and the ignored layers."""
    masks = {}
    ignored = []
    unknown = []
    for pair in sorted(pairs):
        if pair not in names:
            unknown.append("%d/%d" % pair)
            continue
        layer, purpose = names[pair]
        if layer in MARKERS or purpose in IGNORED_PURPOSES:
            ignored.append("%s.%s %d/%d" % (layer, purpose, *pair))
        elif purpose in MASK_PURPOSES:
            if layer in frozen:
                kind = "frozen"
            elif layer in BACK_END:
                kind = "metal"
            else:
                kind = "front-end"
            masks.setdefault(layer, (kind, []))[1].append(pair)
        else:
            unknown.append("%s.%s %d/%d" % (layer, purpose, *pair))
    if unknown:
        raise MaskError("cannot classify " + ", ".join(unknown))
    return masks, ignored


# The two layouts are read once, before the workers fork, which share them.
layouts = {}


def mask_region(side, pairs, store):
    layout, top = layouts[side]
    region = db.Region()
    for layer, datatype in pairs:
        index = layout.find_layer(layer, datatype)
        if index is not None:
            region += db.Region(top.begin_shapes_rec(index), store)
    return region


def compare(job):
    """XOR of one mask, flattened: its area in dbu2 and its box."""
    name, pairs = job
    store = db.DeepShapeStore()
    difference = mask_region("old", pairs, store) ^ mask_region("new", pairs, store)
    box = difference.bbox()
    return name, difference.area(), None if box.empty() else (box.left, box.bottom, box.right, box.top)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("old_gds")
    parser.add_argument("new_gds")
    parser.add_argument("-o", "--output", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--frozen", nargs="*", default=[], help="back-end masks that must not change")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--layer-properties", default=os.path.join(
        os.environ.get("PDK_ROOT", ""), "ihp-sg13g2", "libs.tech", "klayout", "tech", "sg13g2.lyp"))
    args = parser.parse_args()

    lines = [f"# Mask comparison of {args.top}, the first GDS against the second, written by {GENERATOR}"]

    def finish(verdict):
        lines.append(verdict)
        with open(args.output, "w") as file:
            file.write("\n".join(lines) + "\n")
        print(verdict)
        return 0 if verdict.startswith("MASKS PASS") else 1

    try:
        if not os.path.isfile(args.layer_properties):
            raise MaskError(f"no layer properties {args.layer_properties}")
        names = kit_layers(args.layer_properties)
        known = {layer for layer, _ in names.values()}
        strange = [name for name in args.frozen if name not in known or name not in BACK_END]
        if strange:
            raise MaskError("frozen masks that are no metal or via mask of the kit: " + " ".join(strange))
        layouts["old"] = read_layout(args.old_gds, args.top)
        layouts["new"] = read_layout(args.new_gds, args.top)
        dbu = layouts["old"][0].dbu
        if abs(layouts["new"][0].dbu - dbu) > 1e-12:
            raise MaskError(f"database units differ: {dbu} and {layouts['new'][0].dbu} um")
        pairs = set()
        for layout, _ in layouts.values():
            pairs |= {(info.layer, info.datatype) for info in
                      (layout.get_info(index) for index in layout.layer_indexes())}
        masks, ignored = classify(pairs, names, set(args.frozen))
    except MaskError as error:
        return finish(f"MASKS FAIL: {error}")

    lines.append("# frozen: " + (" ".join(args.frozen) or "none") + "; front-end: every mask below Metal1")
    lines.append("# not masks, not compared: " + (", ".join(ignored) or "none"))
    lines.append("# mask layers state area_um2 kind difference_box_um")

    jobs = sorted(((name, pairs) for name, (_, pairs) in masks.items()), key=lambda job: job[0].lower())
    try:
        with multiprocessing.get_context("fork").Pool(max(1, args.threads)) as pool:
            results = {name: (area, box) for name, area, box in pool.imap_unordered(compare, jobs)}
    except Exception as error:
        return finish(f"MASKS FAIL: the comparison stopped: {error}")

    changed = []
    for name, pairs in jobs:
        kind = masks[name][0]
        area, box = results[name]
        layers = ",".join("%d/%d" % pair for pair in pairs)
        if box is None:
            lines.append(f"{name} {layers} same 0 {kind}")
            continue
        changed.append((name, kind))
        corners = " ".join("%.3f" % (value * dbu) for value in box)
        lines.append(f"{name} {layers} changed {area * dbu * dbu:.3f} {kind} {corners}")

    forbidden = [f"{name} ({kind})" for name, kind in changed if kind != "metal"]
    listed = " ".join(name for name, _ in changed) or "none"
    if forbidden:
        return finish(f"MASKS FAIL: {', '.join(forbidden)} changed")
    return finish(f"MASKS PASS: {len(changed)} of {len(jobs)} masks changed ({listed}), no front-end or frozen one")


if __name__ == "__main__":
    sys.exit(main())
