#!/usr/bin/env python3
"""Layers on which two GDS files of pts differ, for the masks of a fix.

Compares the top cell's own shapes layer by layer (XOR of the merged
shapes), the top cell's instances (cell and placement) and every other
cell's shapes. Prints one line a layer and exits 1 if a layer listed with
--held differs or if nothing could be read.
"""
import argparse
import re
import sys

import klayout.db as db


def load(path):
    layout = db.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1:
        sys.exit(f"gds_layer_diff: FAIL, {path} has {len(tops)} top cells")
    return layout, tops[0]


def instances(layout, cell):
    found = {}
    for inst in cell.each_inst():
        key = (layout.cell(inst.cell_index).name, str(inst.trans))
        found[key] = found.get(key, 0) + 1
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--old", required=True)
    parser.add_argument("--new", required=True)
    parser.add_argument("--lyp", help="the kit's layer properties, for layer names")
    parser.add_argument("--held", nargs="*", default=[], help="layers (number/datatype or name) that must not differ")
    args = parser.parse_args()

    # "19   / 0     M1 drawing" in the kit's properties is named M1
    names = {}
    if args.lyp:
        text = open(args.lyp).read()
        for name, source in re.findall(r"<name>([^<]*)</name>\s*<source>([^<@]*)@?\d*</source>", text):
            words = name.split()
            if len(words) >= 4:
                names[source.strip()] = words[3] if words[-1] == "drawing" else "_".join(words[3:])

    old, old_top = load(args.old)
    new, new_top = load(args.new)
    if old.dbu != new.dbu:
        sys.exit(f"gds_layer_diff: FAIL, database units differ ({old.dbu}, {new.dbu})")

    layers = {}
    for layout in (old, new):
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            layers[f"{info.layer}/{info.datatype}"] = info
    if not layers:
        sys.exit("gds_layer_diff: FAIL, no layers read")

    # Wiring: the top cell's own shapes and its vias, which the DEF reader
    # writes as cells named VIA_*, flattened
    def via_placements(layout, top):
        placements = {}
        for inst in top.each_inst():
            child = layout.cell(inst.cell_index)
            if child.name.startswith("VIA_"):
                placements.setdefault(inst.cell_index, []).extend(inst.cell_inst.each_cplx_trans())
        return placements

    placements = {id(old): via_placements(old, old_top), id(new): via_placements(new, new_top)}

    def wiring(layout, top, info):
        index = layout.find_layer(info)
        region = db.Region()
        if index is None:
            return region
        region.insert(top.shapes(index))
        for cell_index, transforms in placements[id(layout)].items():
            shapes = db.Region(layout.cell(cell_index).shapes(index))
            if shapes.is_empty():
                continue
            for trans in transforms:
                region.insert(shapes.transformed(trans))
        return region

    differing = []
    for key in sorted(layers, key=lambda text: tuple(int(part) for part in text.split("/"))):
        info = layers[key]
        old_region = wiring(old, old_top, info)
        new_region = wiring(new, new_top, info)
        xor = old_region ^ new_region
        area = xor.area() * old.dbu * old.dbu
        label = names.get(key, key)
        if xor.is_empty():
            print(f"same     {label:>8}  {key}")
        else:
            print(f"differs  {label:>8}  {key}  {xor.count()} shapes, {area:.4f} um2 of XOR")
            differing.append((key, label))

    # Cells and their placement, vias aside
    old_cells = {key: count for key, count in instances(old, old_top).items() if not key[0].startswith("VIA_")}
    new_cells = {key: count for key, count in instances(new, new_top).items() if not key[0].startswith("VIA_")}
    if not old_cells:
        sys.exit(f"gds_layer_diff: FAIL, no cell instances in {args.old}")
    if old_cells != new_cells:
        print("differs  cell instances of the top cell")
        differing.append(("instances", "instances"))
    else:
        print(f"same     {sum(old_cells.values())} cell instances of the top cell")
    for cell in old.each_cell():
        if cell.cell_index() == old_top.cell_index():
            continue
        other = new.cell_by_name(cell.name)
        if other is None:
            print(f"differs  cell {cell.name} is missing")
            differing.append(("cells", "cells"))
            continue
        for index in old.layer_indexes():
            other_index = new.find_layer(old.get_info(index))
            other_region = db.Region(new.cell(other).shapes(other_index)) if other_index is not None else db.Region()
            if not (db.Region(cell.shapes(index)) ^ other_region).is_empty():
                print(f"differs  cell {cell.name} on {old.get_info(index)}")
                differing.append(("cells", "cells"))
                break

    held = [(key, label) for key, label in differing if key in args.held or label in args.held]
    print(f"{len(differing)} layers or groups differ: {' '.join(label for key, label in differing) or 'none'}")
    if held:
        print(f"FAIL  held layers differ: {' '.join(label for key, label in held)}")
        sys.exit(1)


if __name__ == "__main__":
    main()
