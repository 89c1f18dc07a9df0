#!/usr/bin/env python3
#==============================================================================
# mask_diff.py : layer by layer comparison of two GDS files
#==============================================================================
"""Compares two GDS files of one design layer by layer: the XOR of every
layer and datatype, flattened through the hierarchy, with the number of
differing polygons and their area. Needs the klayout module."""

import argparse
import re
import sys

import klayout.db as db


def layer_names(lyp):
    names = {}
    if not lyp:
        return names
    text = open(lyp).read()
    for block in re.findall(r"<properties>(.*?)</properties>", text, re.S):
        name = re.search(r"<name>([^<]*)</name>", block)
        source = re.search(r"<source>(\d+)/(\d+)(?:@\d+)?</source>", block)
        if name and source:
            names[(int(source.group(1)), int(source.group(2)))] = name.group(1)
    return names


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("--lyp", help="layer properties of the kit, for the layer names")
    parser.add_argument("--threads", type=int, default=4)
    arguments = parser.parse_args()

    layouts = []
    for path in (arguments.before, arguments.after):
        layout = db.Layout()
        try:
            layout.read(path)
        except RuntimeError as error:
            print(f"FAIL cannot read {path}: {error}")
            return 1
        if len(layout.top_cells()) != 1:
            print(f"FAIL {path} has {len(layout.top_cells())} top cells")
            return 1
        layouts.append(layout)
    before, after = layouts
    if before.top_cell().name != after.top_cell().name:
        print(f"FAIL top cells differ: {before.top_cell().name} and {after.top_cell().name}")
        return 1
    if abs(before.dbu - after.dbu) > 1e-12:
        print("FAIL database units differ")
        return 1

    names = layer_names(arguments.lyp)
    keys = set()
    for layout in layouts:
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            keys.add((info.layer, info.datatype))

    stores = [db.DeepShapeStore() for _ in layouts]
    for store in stores:
        store.threads = arguments.threads
    changed = []
    print(f"{'layer':<22}{'gds':>8}{'polygons':>12}{'area um2':>14}")
    for key in sorted(keys):
        regions = []
        for layout, store in zip(layouts, stores):
            index = layout.find_layer(key[0], key[1])
            if index is None:
                regions.append(db.Region())
            else:
                regions.append(db.Region(layout.top_cell().begin_shapes_rec(index), store))
        difference = regions[0] ^ regions[1]
        count = difference.count()
        area = difference.area() * before.dbu * before.dbu
        name = names.get(key, "")
        print(f"{name:<22}{key[0]:>5}/{key[1]:<2}{count:>12}{area:>14.3f}")
        if count:
            changed.append(name or f"{key[0]}/{key[1]}")
    print(f"layers that differ: {len(changed)}")
    for name in changed:
        print(f"  {name}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
