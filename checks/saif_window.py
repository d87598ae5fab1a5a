#!/usr/bin/env python3
"""Activity of a window, from two SAIF files of one run that start at the window's ends."""

import argparse
import re
import sys


FIELD = re.compile(r"\((T0|T1|TX|TZ|TC|IG) (\d+)\)")


def read(path):
    with open(path) as handle:
        return handle.read().splitlines()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("from_start", help="SAIF from the window's start to the end of the run")
    parser.add_argument("from_end", help="SAIF from the window's end to the end of the run")
    parser.add_argument("output")
    arguments = parser.parse_args()

    early = read(arguments.from_start)
    late = read(arguments.from_end)
    if len(early) != len(late):
        print(f"FAIL  the two files differ in shape: {len(early)} and {len(late)} lines")
        return 1

    lines = []
    for number, (first, second) in enumerate(zip(early, late), 1):
        if first.startswith("(DURATION"):
            duration = int(first.split()[1].rstrip(")")) - int(second.split()[1].rstrip(")"))
            if duration <= 0:
                print(f"FAIL  the window lasts {duration} time units")
                return 1
            lines.append(f"(DURATION {duration})")
            continue
        fields_early = FIELD.findall(first)
        if not fields_early:
            lines.append(first)
            continue
        fields_late = dict(FIELD.findall(second))
        if FIELD.sub("", first) != FIELD.sub("", second):
            print(f"FAIL  line {number} names another net in each file")
            return 1
        window = {name: int(value) - int(fields_late.get(name, 0)) for name, value in fields_early}
        lines.append(FIELD.sub(lambda match: f"({match.group(1)} {window[match.group(1)]})", first))
    with open(arguments.output, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"window of {duration} time units written to {arguments.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
