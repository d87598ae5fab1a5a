#!/usr/bin/env python3
"""Writes the bump feed points of the top's sign-off configuration from the routed DEF."""

import argparse
import re
import sys

BUMP_PITCH = 50.0
BUMP_FIRST = 25.0
PAD = 16.0
POINTS = 5


def read_straps(def_path):
    units = None
    die = None
    straps = {"VDD": [], "VSS": []}
    net = None
    in_special = False
    with open(def_path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [float(value) for value in re.findall(r"-?\d+", line)]
                die = numbers[2:4]
            elif line.startswith("SPECIALNETS"):
                in_special = True
            elif line.startswith("END SPECIALNETS"):
                in_special = False
            elif in_special:
                start = re.match(r"\s*- (\S+)", line)
                if start:
                    net = start[1]
                wire = re.search(r"(?:ROUTED|NEW) M9 (\d+) \+ SHAPE STRIPE \( (\d+) (\d+) \) \( (\S+) (\S+) \)", line)
                if wire and net in straps:
                    width, x1, y1, x2, y2 = wire.groups()
                    if x2 == "*" or x2 == x1:
                        straps[net].append((float(x1), float(width), float(y1), float(y1 if y2 == "*" else y2)))
    if units is None or die is None:
        sys.exit("bump_sources.py: the DEF has no units or die area")
    scale = 1.0 / units
    die = [value * scale for value in die]
    for name in straps:
        straps[name] = [(x * scale, width * scale, min(y1, y2) * scale, max(y1, y2) * scale)
                        for x, width, y1, y2 in straps[name]]
        if not straps[name]:
            sys.exit(f"bump_sources.py: no M9 strap of {name} in {def_path}")
    return die, straps


def feed_points(die, straps):
    points = {"VDD": [], "VSS": []}
    columns = int((die[0] - BUMP_FIRST) // BUMP_PITCH) + 1
    rows = int((die[1] - BUMP_FIRST) // BUMP_PITCH) + 1
    for column in range(columns):
        for row in range(rows):
            x = BUMP_FIRST + column * BUMP_PITCH
            y = BUMP_FIRST + row * BUMP_PITCH
            net = "VDD" if (column + row) % 2 == 0 else "VSS"
            under = sorted({round(centre, 3) for centre, width, low, high in straps[net]
                            if abs(centre - x) + width / 2 <= PAD / 2 and low <= y - PAD / 2 and high >= y + PAD / 2})
            if not under:
                sys.exit(f"bump_sources.py: the {net} bump at ({x}, {y}) lands on no strap of its net")
            step = PAD / (POINTS - 1)
            bump = [(centre, y - PAD / 2 + index * step) for centre in under for index in range(POINTS)]
            points[net].append(bump)
    return points


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_path")
    parser.add_argument("config", help="the sign-off configuration whose source lists are rewritten")
    parser.add_argument("--check", action="store_true", help="change nothing, and fail if the lists differ")
    arguments = parser.parse_args()

    die, straps = read_straps(arguments.def_path)
    points = feed_points(die, straps)
    with open(arguments.config) as handle:
        text = handle.read()
    for net in ("VDD", "VSS"):
        rows = "\n".join("  " + ", ".join(f'["M9", {round(x, 3)!r}, {round(y, 3)!r}]' for x, y in bump) + ","
                         for bump in points[net])
        block = f"sources.{net} = [\n{rows}\n]"
        text, count = re.subn(rf"sources\.{net} = \[\n.*?\n\]", lambda match: block, text, count=1, flags=re.S)
        if count != 1:
            sys.exit(f"bump_sources.py: {arguments.config} has no sources.{net} list")
        print(f"{net}: {len(points[net])} bumps, {sum(len(bump) for bump in points[net])} feed points")
    with open(arguments.config) as handle:
        unchanged = handle.read() == text
    if arguments.check:
        print("PASS  the feed points match the DEF" if unchanged else "FAIL  the feed points differ from the DEF's straps")
        return 0 if unchanged else 1
    with open(arguments.config, "w") as handle:
        handle.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
