#!/usr/bin/env python3
"""Masks that differ between two GDS files of one layout, layer by layer, from the merged shapes of the whole hierarchy."""

import argparse
import re
import sys

import klayout.db as db


def layer_names(technology):
    """Layer names by (layer, datatype), from the layer map of a KLayout technology file."""
    text = open(technology).read()
    names = {}
    for entry in re.findall(r"'([A-Za-z0-9_.]+) : (\d+)/(\d+)'", text):
        name, layer, datatype = entry
        names[(int(layer), int(datatype))] = name
    if not names:
        sys.exit(f"no layer map in {technology}")
    return names


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("--technology", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    names = layer_names(arguments.technology)

    layouts = []
    for path in (arguments.before, arguments.after):
        layout = db.Layout()
        layout.read(path)
        if len(layout.top_cells()) != 1:
            sys.exit(f"{path} has {len(layout.top_cells())} top cells")
        layouts.append(layout)
    if layouts[0].top_cell().name != layouts[1].top_cell().name:
        sys.exit("the two files have different top cells")

    keys = set()
    for layout in layouts:
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            keys.add((info.layer, info.datatype))

    rows = []
    store = db.DeepShapeStore()
    for key in sorted(keys):
        regions = []
        for layout in layouts:
            index = layout.find_layer(*key)
            if index is None:
                regions.append(db.Region())
            else:
                regions.append(db.Region(layout.top_cell().begin_shapes_rec(index), store))
        difference = regions[0] ^ regions[1]
        area = difference.area() * layouts[0].dbu ** 2
        name = names.get(key, f"{key[0]}/{key[1]}")
        rows.append((name, key, difference.count(), area))

    with open(arguments.out, "w") as handle:
        handle.write("layer,gds,shapes_differing,area_um2\n")
        for name, key, count, area in rows:
            handle.write(f"{name},{key[0]}/{key[1]},{count},{area:.6f}\n")
    changed = [name for name, _, count, _ in rows if count]
    print(f"masks {len(rows)} changed {len(changed)}: {' '.join(changed)}")


if __name__ == "__main__":
    main()
