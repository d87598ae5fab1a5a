#!/usr/bin/env python3
"""Places the top's DRC markers of one rule inside the hardened partitions, and passes only
if each lies on a supply or signal pin of a black-box macro that the partition places."""

import argparse
import re
import sys

UNITS = re.compile(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;")
DIE = re.compile(r"^\s*DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*\+\s*(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")


def read_def(path):
    """(units, die size in um or None, [(instance, master, x um, y um, orientation)])."""
    units, die, placed = None, None, []
    with open(path) as handle:
        section = False
        for line in handle:
            if units is None and (found := UNITS.match(line)):
                units = int(found[1])
            elif die is None and (found := DIE.match(line)):
                die = [int(value) for value in found.groups()]
            elif line.startswith("COMPONENTS"):
                section = True
            elif line.startswith("END COMPONENTS"):
                break
            elif section and (found := COMPONENT.match(line)):
                placed.append((found[1].replace("\\", ""), found[2], int(found[3]), int(found[4]), found[5]))
    if units is None or not placed:
        raise ValueError(f"{path}: no UNITS or no placed components")
    size = None if die is None else ((die[2] - die[0]) / units, (die[3] - die[1]) / units)
    return units, size, [(name, master, x / units, y / units, orient) for name, master, x, y, orient in placed]


def read_lef(path):
    """(macro name, (width, height), {layer: [pin rectangles]})."""
    name, size, pins, layer, pin = None, None, {}, None, None
    with open(path) as handle:
        for line in handle:
            words = line.replace(";", " ").split()
            if not words:
                continue
            if line.startswith("MACRO ") and name is None:
                name = words[1]
            elif words[0] == "SIZE" and size is None:
                size = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = words[1]
            elif words[0] == "OBS":
                pin = None
            elif words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT" and pin is not None:
                pins.setdefault(layer, []).append(tuple(float(value) for value in words[1:5]))
    if name is None or size is None or not pins:
        raise ValueError(f"{path}: no macro, size or pin shapes")
    return name, size, pins


def into(point, origin, size, orient):
    """A point of the parent, in the placed cell's own coordinates."""
    x, y = point[0] - origin[0], point[1] - origin[1]
    if orient == "N":
        return x, y
    if orient == "FN":
        return size[0] - x, y
    if orient == "FS":
        return x, size[1] - y
    if orient == "S":
        return size[0] - x, size[1] - y
    raise ValueError(f"orientation {orient} is not handled")


def inside(point, box, size):
    return -1e-3 <= point[0] <= size[0] + 1e-3 and -1e-3 <= point[1] <= size[1] + 1e-3 if box is None else \
        box[0] - 1e-3 <= point[0] <= box[2] + 1e-3 and box[1] - 1e-3 <= point[1] <= box[3] + 1e-3


def explain(marker, partitions, partition_size, macros, layer):
    """Where the marker lies on a macro pin inside a partition, or None."""
    corners = [(marker[0], marker[1]), (marker[2], marker[3])]
    for name, _, x, y, orient in partitions:
        local = [into(corner, (x, y), partition_size, orient) for corner in corners]
        if not all(inside(point, None, partition_size) for point in local):
            continue
        for macro, master, mx, my, morient in macros:
            size, pins = master
            own = [into(point, (mx, my), size, morient) for point in local]
            for box in pins.get(layer, []):
                if all(inside(point, box, size) for point in own):
                    return f"{name}/{macro}"
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("violations", help="rule x1 y1 x2 y2 in um, one marker a line")
    parser.add_argument("--rule", required=True)
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--partition", required=True, help="MASTER=DEF of the hardened partition")
    parser.add_argument("--lef", action="append", default=[], help="LEF of a black-box macro inside it")
    arguments = parser.parse_args()

    try:
        block, block_def = arguments.partition.split("=", 1)
        layer = arguments.rule.split(".")[0]
        lefs = {name: (size, pins) for name, size, pins in map(read_lef, arguments.lef)}
        _, _, top_placed = read_def(arguments.top_def)
        _, block_size, block_placed = read_def(block_def)
        if block_size is None:
            raise ValueError(f"{block_def}: no DIEAREA")
        partitions = [entry for entry in top_placed if entry[1] == block]
        macros = [(name, lefs[master], x, y, orient) for name, master, x, y, orient in block_placed if master in lefs]
        markers = []
        with open(arguments.violations) as handle:
            for line in handle:
                words = line.split()
                if words and words[0] == arguments.rule:
                    markers.append(tuple(float(value) for value in words[1:5]))
        if not partitions or not macros:
            raise ValueError(f"{len(partitions)} partitions of {block} and {len(macros)} black-box macros in them")
        found = [(marker, explain(marker, partitions, block_size, macros, layer)) for marker in markers]
    except (OSError, ValueError, IndexError) as error:
        print(f"FAIL  {error}")
        return 1

    print(f"FIGURE drc_nested_markers {len(markers)}")
    if not markers:
        print(f"FAIL  no marker of {arguments.rule} to place")
        return 1
    where = {}
    for _, place in found:
        if place:
            where[place] = where.get(place, 0) + 1
    for place, count in sorted(where.items()):
        print(f"  {count:5d} on a {layer} pin of {place}")
    left = [marker for marker, place in found if place is None]
    for marker in left[:10]:
        print(f"  off every pin: {arguments.rule} at ({marker[0]:.3f}, {marker[1]:.3f})")
    print(f"FIGURE drc_nested_unexplained {len(left)}")
    if left:
        print(f"FAIL  {len(left)} of {len(markers)} markers of {arguments.rule} lie on no macro pin inside {block}")
        return 1
    print(f"PASS  {len(markers)} of {len(markers)} markers of {arguments.rule} lie on macro pins inside {block}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
