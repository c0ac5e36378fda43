#!/usr/bin/env python3
"""Compares two GDS files of one block layer by layer and names the layers whose shapes differ.

Each layer of the whole hierarchy is compared as a region in deep mode, so
that the unchanged standard cells are compared once. A layer differs when
the XOR of the two regions is not empty."""

import argparse
import sys

import klayout.db as db

NAMES = {
    (100, 0): "BOUNDARY", (7, 0): "GATE", (101, 0): "COMP", (235, 0): "DIEAREA", (18, 0): "V0",
    (21, 0): "V1", (25, 0): "V2", (35, 0): "V3", (45, 0): "V4", (55, 0): "V5", (65, 0): "V6",
    (75, 0): "V7", (85, 0): "V8", (95, 0): "V9",
}
for number in range(1, 10):
    base = 19 if number == 1 else (20 if number == 2 else 10 * number)
    NAMES[(base, 0)] = f"M{number}"
    NAMES[(base, 2)] = f"M{number}.LABEL"
    NAMES[(base, 251)] = f"M{number}.PIN"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()

    layouts = []
    for path in (args.before, args.after):
        layout = db.Layout()
        try:
            layout.read(path)
        except RuntimeError as error:
            print(f"gds layers: FAIL, cannot read {path}: {error}")
            return 1
        layouts.append(layout)
    tops = [layout.top_cell() for layout in layouts]
    if tops[0].name != tops[1].name:
        print(f"gds layers: FAIL, top cells {tops[0].name} and {tops[1].name}")
        return 1

    keys = set()
    for layout in layouts:
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            keys.add((info.layer, info.datatype))

    store = db.DeepShapeStore()
    store.threads = args.threads
    differing = []
    print("layer            shapes before  shapes after  XOR area um2")
    for key in sorted(keys):
        regions = []
        counts = []
        for layout, top in zip(layouts, tops):
            index = layout.find_layer(*key)
            if index is None:
                regions.append(db.Region())
                counts.append(0)
                continue
            iterator = top.begin_shapes_rec(index)
            regions.append(db.Region(iterator, store))
            counts.append(regions[-1].count())
        xor = regions[0] ^ regions[1]
        area = xor.area() * layouts[0].dbu * layouts[0].dbu
        name = NAMES.get(key, f"{key[0]}/{key[1]}")
        print(f"{name:<16} {counts[0]:>13} {counts[1]:>13} {area:>13.4f}")
        if not xor.is_empty():
            differing.append(name)
    print(f"gds layers: {len(differing)} of {len(keys)} layers differ: {' '.join(differing) or 'none'}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
