#!/usr/bin/env python3
"""Read-back of a hand-off GDS."""

import argparse
import re
import sys

import klayout.db as kdb


def say(label, text):
    print(f"handoff_read: {label} {text}", flush=True)


def die_area(def_file):
    units = None
    with open(def_file) as stream:
        for line in stream:
            match = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
            if match:
                units = int(match.group(1))
            match = re.match(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
            if match and units:
                x0, y0, x1, y1 = (int(value) / units for value in match.groups())
                return x0, y0, x1, y1
    return None


def check(arguments):
    label = arguments.label
    layout = kdb.Layout()
    try:
        layout.read(arguments.gds)
    except Exception as error:
        return f"cannot read: {str(error).splitlines()[0]}"

    # Find exactly one top cell, named as the design
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [arguments.design]:
        return f"top cells {tops}, expected [{arguments.design}]"
    top = layout.top_cell()

    # Compare the outline with the DEF's die area
    die = die_area(arguments.def_file)
    if die is None:
        return f"no die area in {arguments.def_file}"
    box = top.dbbox()
    outline = (box.left, box.bottom, box.right, box.top)
    tolerance = layout.dbu
    if any(abs(found - expected) > tolerance for found, expected in zip(outline, die)):
        return f"outline {outline} um, the DEF's die {die} um"
    say(label, f"outline {box.width():.3f} x {box.height():.3f} um, as the DEF's die")

    # Look for referenced cells that hold nothing
    empty = []
    referenced = 0
    for cell in layout.each_cell():
        if cell.cell_index() == top.cell_index():
            continue
        referenced += 1
        if cell.is_ghost_cell() or cell.is_empty():
            empty.append(cell.name)
    if empty:
        return f"{len(empty)} referenced cells are empty, first {sorted(empty)[:5]}"
    say(label, f"{referenced} cells under {arguments.design}, none empty")
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--design", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--label", required=True)
    arguments = parser.parse_args()
    try:
        problem = check(arguments)
    except Exception as error:
        problem = f"check stopped: {error}"
    if problem:
        say(arguments.label, problem)
        print(f"handoff_read: FAIL {arguments.label}", flush=True)
        return 1
    print(f"handoff_read: PASS {arguments.label}", flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
