#!/usr/bin/env python3
"""Mark the port groups of a routed DEF along the die edges of its picture."""
import argparse
import re
import subprocess
import sys

# PORT GROUPS
# The pins are far thinner than a pixel of the small picture, so each group is drawn as
# a bar just outside the die edge over the span that its pins take.
GROUPS = [
    ("host", re.compile(r"^host_"), "#ffd200"),
    ("media", re.compile(r"^media_"), "#ff4040"),
    ("south", re.compile(r"^(cfg_|tap_|scan_|test_mode|core_|reg_|tck|trst_n)"), "#40ff40"),
]


def read_pins(def_path):
    die = None
    pins = []
    name = None
    in_pins = False
    with open(def_path) as handle:
        for line in handle:
            if line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                die = (numbers[0], numbers[1], numbers[2], numbers[3])
            elif line.startswith("PINS"):
                in_pins = True
            elif line.startswith("END PINS"):
                in_pins = False
            elif in_pins:
                start = re.match(r"\s*-\s+(\S+)", line)
                if start:
                    name = start.group(1)
                place = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \)", line)
                if place and name is not None:
                    pins.append((name, int(place.group(2)), int(place.group(3))))
                    name = None
    if die is None or not pins:
        sys.exit(f"port_marks.py: no DIEAREA or no placed pins in {def_path}")
    return die, pins


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_path")
    parser.add_argument("png")
    parser.add_argument("--width", type=int, default=5)
    args = parser.parse_args()

    die, pins = read_pins(args.def_path)
    geometry = subprocess.run(["convert", args.png, "-trim", "-format", "%w %h %X %Y", "info:"],
                              check=True, capture_output=True, text=True).stdout.split()
    width, height, left, top = (int(value.lstrip("+")) for value in geometry)
    scale_x = width / (die[2] - die[0])
    scale_y = height / (die[3] - die[1])

    draws = []
    for group, pattern, colour in GROUPS:
        members = [(x, y) for name, x, y in pins if pattern.match(name)]
        if not members:
            sys.exit(f"port_marks.py: no pin of group {group}")
        xs = [x for x, _ in members]
        ys = [y for _, y in members]
        if max(xs) - min(xs) < max(ys) - min(ys):
            edge_x = left - args.width if min(xs) < (die[2] - die[0]) / 2 else left + width
            y0 = top + (die[3] - max(ys)) * scale_y
            y1 = top + (die[3] - min(ys)) * scale_y
            draws.append(f"fill {colour} rectangle {edge_x},{y0:.0f} {edge_x + args.width - 1},{y1:.0f}")
        else:
            edge_y = top + height if min(ys) < (die[3] - die[1]) / 2 else top - args.width
            x0 = left + (min(xs) - die[0]) * scale_x
            x1 = left + (max(xs) - die[0]) * scale_x
            draws.append(f"fill {colour} rectangle {x0:.0f},{edge_y} {x1:.0f},{edge_y + args.width - 1}")
        print(f"{group}: {len(members)} pins")

    command = ["convert", args.png]
    for draw in draws:
        command += ["-draw", draw]
    command.append(args.png)
    subprocess.run(command, check=True)


if __name__ == "__main__":
    main()
