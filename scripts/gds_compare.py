#!/usr/bin/env python3
"""Compare two GDS files by their layout, leaving out the date stamps that a stream writer sets.
With --layers, name the layers that differ (the masks of a change), and with --frozen, fail when
one of the frozen layers differs."""
import argparse
import re
import sys
from collections import defaultdict

import klayout.db as db


def layer_names(tech_path):
    """Names of GDS layers from the DEF layer map of a KLayout technology file, by (layer, datatype)"""
    names = {}
    if tech_path:
        text = open(tech_path).read()
        for name, layer, datatype in re.findall(r"'([\w.]+) : (\d+)/(\d+)'", text):
            names.setdefault((int(layer), int(datatype)), name)
    return names


def layer_differences(first, second):
    """Shapes, or instances drawing on a layer, that only one of the layouts holds, by layer"""
    counts = defaultdict(lambda: [0, 0])
    diff = db.LayoutDiff()
    current = {}

    def begin_layer(info, index_a, index_b):
        current["layer"] = (info.layer, info.datatype)

    def shape_only(side):
        def handler(*_):
            counts[current["layer"]][side] += 1
        return handler

    # A via or a cell that one layout places and the other does not changes every layer it draws on.
    def instance_only(side, layout):
        def handler(instance, *_):
            cell = layout.cell(instance.cell_index)
            for index in layout.layer_indexes():
                if not cell.bbox(index).empty():
                    info = layout.get_info(index)
                    counts[(info.layer, info.datatype)][side] += 1
        return handler

    def layer_only(side):
        def handler(info):
            counts[(info.layer, info.datatype)][side] += 1
        return handler

    diff.on_begin_layer = begin_layer
    for event in ("polygon", "box", "path", "text", "edge"):
        setattr(diff, f"on_{event}_in_a_only", shape_only(0))
        setattr(diff, f"on_{event}_in_b_only", shape_only(1))
    diff.on_instance_in_a_only = instance_only(0, first)
    diff.on_instance_in_b_only = instance_only(1, second)
    diff.on_layer_in_a_only = layer_only(0)
    diff.on_layer_in_b_only = layer_only(1)
    # Without Verbose the comparison stops short of the per-shape events.
    equal = diff.compare(first, second, db.LayoutDiff.SmartCellMapping | db.LayoutDiff.Verbose)
    return equal, counts


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("first")
    parser.add_argument("second")
    parser.add_argument("--layers", action="store_true", help="compare layer by layer")
    parser.add_argument("--tech", help="KLayout technology file whose DEF layer map names the layers")
    parser.add_argument("--frozen", action="append", default=[],
                        help="a layer that must not differ, by name (M6 covers M6.PIN and M6.LABEL)")
    args = parser.parse_args()

    layouts = []
    for path in (args.first, args.second):
        layout = db.Layout()
        layout.read(path)
        layouts.append(layout)

    if not (args.layers or args.frozen):
        # Cells, layers, shapes and instances are compared, not the file's bytes
        if db.LayoutDiff().compare(layouts[0], layouts[1], 0):
            print(f"GDS EQUAL {args.first} {args.second}")
            return 0
        print(f"GDS DIFFER {args.first} {args.second}")
        return 1

    names = layer_names(args.tech)
    known = set(names.values())
    unknown = [name for name in args.frozen if name not in known]
    if unknown:
        print(f"GDS LAYERS UNKNOWN {' '.join(unknown)}")
        return 1
    equal, counts = layer_differences(*layouts)
    if not equal and not counts:
        print(f"GDS DIFFER {args.first} {args.second}, in no layer's shapes")
        return 1

    changed = []
    for key in sorted(counts, key=lambda key: (names.get(key, "~"), key)):
        name = names.get(key, f"{key[0]}/{key[1]}")
        only_first, only_second = counts[key]
        changed.append(name)
        print(f"{name:12s} {key[0]:3d}/{key[1]:<3d} {only_first:8d} only in first {only_second:8d} only in second")
    masks = sorted({name.split(".")[0] for name in changed})
    print(f"MASKS {' '.join(masks) or 'none'}")
    frozen = sorted(set(args.frozen) & set(masks))
    if frozen:
        print(f"GDS FROZEN LAYERS DIFFER {' '.join(frozen)}")
        return 1
    if args.frozen:
        print(f"GDS FROZEN LAYERS EQUAL {' '.join(args.frozen)}")
        return 0
    return 0 if equal else 1


if __name__ == "__main__":
    sys.exit(main())
