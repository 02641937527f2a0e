#!/usr/bin/env python3
"""Corner order of a level's Liberty timing views.

A level's views for the slow (SS), typical (TT) and fast (FF) corners are each written in a
session of their own. Written with several corners loaded, the fast view can carry the slow
corner's clock-to-output times, and the top then reads hold at its boundary too late and so
too well. This check reads the three views of each level named and fails unless, for every
output pin, every clock-to-output table entry (rise and fall, early and late arc) and the
clock tree paths are strictly ordered FF < TT < SS, with the same pins and arcs in each view.
"""

import argparse
import re
import sys
from pathlib import Path

CORNERS = ("FF", "TT", "SS")
TABLES = ("cell_rise", "cell_fall")


def blocks(text, keyword):
    """(argument, body) of each 'keyword (argument) { body }' group at any depth."""
    for match in re.finditer(rf"\b{keyword}\s*\(([^)]*)\)\s*\{{", text):
        depth, start = 1, match.end()
        position = start
        while depth:
            brace = re.compile(r"[{}]").search(text, position)
            if brace is None:
                raise ValueError(f"unbalanced braces after {keyword}({match.group(1)})")
            depth += 1 if brace.group() == "{" else -1
            position = brace.end()
        yield match.group(1).strip().strip('"'), text[start:position - 1]


def numbers(text):
    return [float(number) for number in re.findall(r"-?[\d.]+(?:e-?\d+)?", text)]


def templates(text):
    """{name: [index_1, index_2]} of the view's lu_table_templates (index_2 may be missing)."""
    found = {}
    for name, body in blocks(text, "lu_table_template"):
        found[name] = [numbers(index.group(1))
                       for index in re.finditer(r"\bindex_\d\s*\(\s*\"([^\"]*)\"\s*\)", body)]
    return found


def table(body, name, known):
    """Interpolating function of one table of a timing group, and its grid points, or None."""
    found = re.search(rf"\b{name}\s*\((\w*)\)\s*\{{(.*?)\}}", body, re.S)
    if not found:
        return None
    axes = list(known.get(found.group(1), []))
    for position, index in enumerate(re.finditer(r"\bindex_(\d)\s*\(\s*\"([^\"]*)\"\s*\)", found.group(2))):
        axis = int(index.group(1)) - 1
        axes[axis:axis + 1] = [numbers(index.group(2))]
    flat = numbers(re.search(r"\bvalues\s*\((.*?)\)\s*;", found.group(2), re.S).group(1))
    if not axes:
        axes = [[0.0]] if len(flat) == 1 else None
    if axes is None or len(flat) != (len(axes[0]) * (len(axes[1]) if len(axes) > 1 else 1)):
        raise ValueError(f"table {name} does not match its template {found.group(1)}")
    if len(axes) == 1:
        axes.append([0.0])
    rows = [flat[row * len(axes[1]):(row + 1) * len(axes[1])] for row in range(len(axes[0]))]
    return axes, rows


def interpolate(axes, rows, point):
    """Bilinear interpolation inside a table's grid; None outside it."""
    weights = []
    for axis, value in zip(axes, point):
        if len(axis) == 1:
            if value != axis[0]:
                return None
            weights.append((0, 0, 0.0))
            continue
        if not axis[0] <= value <= axis[-1]:
            return None
        low = max(index for index in range(len(axis) - 1) if axis[index] <= value)
        weights.append((low, low + 1, (value - axis[low]) / (axis[low + 1] - axis[low])))
    (a0, a1, wa), (b0, b1, wb) = weights
    a1 = a1 if wa else a0
    b1 = b1 if wb else b0
    return ((1 - wa) * ((1 - wb) * rows[a0][b0] + wb * rows[a0][b1])
            + wa * ((1 - wb) * rows[a1][b0] + wb * rows[a1][b1]))


def arcs(path):
    """{(pin, arc, table): [numbers]} of the clock-to-output and clock tree arcs of one view."""
    text = re.sub(r"/\*.*?\*/", "", path.read_text(), flags=re.S)
    known = templates(text)
    found = {}
    for pin, body in blocks(text, "pin"):
        for index, (_, timing) in enumerate(blocks(body, "timing")):
            kind = re.search(r"timing_type\s*:\s*\"?(\w+)", timing)
            if not kind:
                raise ValueError(f"{path}: pin {pin} has a timing group without timing_type")
            kind = kind.group(1)
            if kind == "rising_edge":
                arc = "early" if re.search(r"\bsdf_cond\s*:", timing) else "late"
            elif kind in ("min_clock_tree_path", "max_clock_tree_path"):
                arc = kind
            else:
                continue
            for name in TABLES:
                grid = table(timing, name, known)
                if grid is None:
                    raise ValueError(f"{path}: pin {pin} arc {kind} has no {name} table")
                key = (pin, arc, name)
                if key in found:
                    raise ValueError(f"{path}: pin {pin} has two {arc} arcs")
                found[key] = grid
    return found


def check_level(prefix):
    """Faults of one level's views, and a summary line."""
    views = {}
    faults = []
    for corner in CORNERS:
        path = Path(f"{prefix}_{corner}.lib")
        if not path.is_file():
            return [f"{path}: missing"], None
        try:
            views[corner] = arcs(path)
        except ValueError as error:
            return [str(error)], None
        if not any(arc == "late" for _, arc, _ in views[corner]):
            return [f"{path}: no clock-to-output arc found"], None
    keys = set(views["SS"])
    for corner in ("FF", "TT"):
        if set(views[corner]) != keys:
            faults.append(f"{prefix}: the {corner} view has other pins or arcs than the SS view "
                          f"({len(set(views[corner]) ^ keys)} differ)")
    ratios = []
    for key in sorted(keys & set(views["FF"]) & set(views["TT"])):
        axes, _ = views["SS"][key]
        points = [(x, y) for x in axes[0] for y in axes[1]]
        compared = 0
        for point in points:
            delays = [interpolate(*views[corner][key], point) for corner in CORNERS]
            if None in delays:
                continue
            compared += 1
            fast, typical, slow = delays
            if not fast < typical < slow:
                faults.append(f"{prefix}: {key[0]} {key[1]} {key[2]} at {point}: FF {fast:.2f} "
                              f"TT {typical:.2f} SS {slow:.2f} not in order FF < TT < SS")
                break
            ratios.append(fast / slow)
        if not compared:
            faults.append(f"{prefix}: {key[0]} {key[1]} {key[2]}: no point of the SS table "
                          "lies inside the FF and TT tables")
    if not ratios:
        return faults + [f"{prefix}: no table entry compared"], None
    first = sorted(k for k in keys if k[1] == "late" and k[2] == "cell_rise")[0]
    late = [views[corner][first][1][0][0] for corner in CORNERS]
    summary = (f"{prefix}: {len(keys)} tables, {len(ratios)} entries compared; FF/SS from "
               f"{min(ratios):.3f} to {max(ratios):.3f}; late clock-to-output rise of {first[0]} (first table entry) "
               + ", ".join(f"{corner} {value:.1f}" for corner, value in zip(CORNERS, late)))
    return faults, summary


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("prefixes", nargs="+",
                        help="path and name of a level's views, without _CORNER.lib")
    options = parser.parse_args()
    failed = False
    for prefix in options.prefixes:
        faults, summary = check_level(prefix)
        for fault in faults[:20]:
            print(f"FAIL {fault}")
        if len(faults) > 20:
            print(f"FAIL {prefix}: {len(faults) - 20} more")
        if summary:
            print(summary)
        failed = failed or bool(faults)
    print("view corners:", "FAIL" if failed else "PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
