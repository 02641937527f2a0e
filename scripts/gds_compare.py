#!/usr/bin/env python3
"""Compare two GDS files by their layout, leaving out the date stamps that a stream writer sets."""
import argparse
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("first")
    parser.add_argument("second")
    args = parser.parse_args()

    layouts = []
    for path in (args.first, args.second):
        layout = db.Layout()
        layout.read(path)
        layouts.append(layout)

    # Cells, layers, shapes and instances are compared, not the file's bytes
    if db.LayoutDiff().compare(layouts[0], layouts[1], 0):
        print(f"GDS EQUAL {args.first} {args.second}")
        return 0
    print(f"GDS DIFFER {args.first} {args.second}")
    return 1


if __name__ == "__main__":
    sys.exit(main())
