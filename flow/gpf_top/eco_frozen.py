#!/usr/bin/env python3
# Compares an ECO's final DEF with the DEF it started from and writes the [frozen] except list of the
# ECO's sign-off configuration from it: every start cell that the ECO removed or moved, and
# every flop, latch, clock gate and clock buffer that it added, each group under a comment
# that gives its reason. With --check it only fails when the list in the configuration differs.
import argparse
import re
import sys

SEQUENTIAL = re.compile(r"^(DFF|SDF|DLL|DHL|ICG)")
FILL = re.compile(r"^(FILLER|DECAP|TAPCELL)")


def components(path):
    cells = {}
    inside = False
    text = open(path).read()
    start = text.index("\nCOMPONENTS ")
    end = text.index("\nEND COMPONENTS", start)
    for statement in text[start:end].split(";")[1:]:
        words = statement.split()
        if len(words) < 3 or words[0] != "-":
            continue
        name = words[1].replace("\\", "")
        master = words[2]
        place = None
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "COVER") and words[index + 1] == "(":
                place = (words[index + 2], words[index + 3], words[index + 5])
        cells[name] = (master, place)
    return cells


def clock_cells(path):
    """Cells on the nets that the DEF marks as clock nets."""
    cells = set()
    text = open(path).read()
    start = text.index("\nNETS ")
    end = text.index("\nEND NETS", start)
    for statement in text[start:end].split(";")[1:]:
        connections = statement.split("+", 1)[0]
        if "+ USE CLOCK" not in statement:
            continue
        for inst, _pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", connections):
            cells.add(inst.replace("\\", ""))
    return cells


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("start", help="the final DEF that the ECO started from")
    parser.add_argument("final", help="the ECO's final DEF")
    parser.add_argument("config", help="the ECO's sign-off configuration")
    parser.add_argument("--check", action="store_true")
    parser.add_argument("--removed-reason",
                        default="gates of the old read data and error cones and of old scan links, left without a load")
    parser.add_argument("--added-reason",
                        default="flops and clock gates of the drain time-out, and the register port's write data bits 8 to 23")
    options = parser.parse_args()

    start = components(options.start)
    final = components(options.final)
    removed = sorted(name for name in start if name not in final)
    moved = sorted(name for name in start if name in final and start[name][1] != final[name][1])
    added_sequential = sorted(name for name in final if name not in start and SEQUENTIAL.match(final[name][0]))
    on_clock = clock_cells(options.final)
    added_clock = sorted(name for name in final if name not in start and name in on_clock
                         and not SEQUENTIAL.match(final[name][0]))
    # The sign-off's frozen check passes fillers and decaps by, so they are not listed.
    removed = [name for name in removed if not FILL.match(start[name][0])]
    moved = [name for name in moved if not FILL.match(start[name][0])]
    groups = [
        (options.removed_reason, [name for name in removed if not FILL.match(start[name][0])]),
        ("start cells that moved", moved),
        (options.added_reason, added_sequential),
        ("clock buffers between the new clock gates and their flops", added_clock),
    ]
    lines = ["except = ["]
    for reason, names in groups:
        if not names:
            continue
        lines.append(f"  # {reason} ({len(names)})")
        for name in names:
            lines.append(f"  \"{name}\",")
    lines.append("]")
    block = "\n".join(lines) + "\n"

    config = open(options.config).read()
    pattern = re.compile(r"^except = \[\n.*?^\]\n", re.M | re.S)
    if not pattern.search(config):
        sys.exit(f"eco_frozen.py: {options.config} has no except list under [frozen]")
    if options.check:
        if pattern.search(config).group(0) != block:
            sys.exit("FAIL  the [frozen] except list differs from the layouts (make eco-frozen-list writes it)")
        print(f"PASS  except list matches: {len(removed)} removed, {len(moved)} moved, {len(added_sequential)} sequential "
              f"and {len(added_clock)} clock buffers added")
        return
    open(options.config, "w").write(pattern.sub(block.replace("\\", "\\\\"), config, count=1))
    print(f"eco_frozen.py: {len(removed)} removed, {len(moved)} moved, {len(added_sequential)} flops and gates "
          f"and {len(added_clock)} clock buffers added")


if __name__ == "__main__":
    main()
