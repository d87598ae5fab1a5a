#!/usr/bin/env python3
"""Count the fates and stored polarity of a synthesis's registers, and fail on a joined one."""

import argparse
import collections
import sys

FATES = ("kept", "merged", "copied", "removed", "moved", "made", "unknown", "twin", "alike")
ALLOWED = ("kept", "removed", "twin")


def read_record(path):
    rows = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if line.startswith("#") or not line.strip():
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) < 5 or fields[1] not in FATES:
                sys.exit(f"register_fates.py: {path}:{number}: unread line: {line.strip()}")
            rows.append(fields)
    if not rows:
        sys.exit(f"register_fates.py: {path} holds no register")
    return rows


def stores_complement(row):
    # The polarity is that of the named output pin against the RTL value. A flop whose QN
    # gives the RTL value ("same") stores the complement, and so does one whose Q inverts.
    pin, polarity = row[3], row[4]
    return (polarity == "same") == pin.upper().endswith("QN")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("record", help="the register record by source value")
    parser.add_argument("stored", help="the register record by stored value")
    arguments = parser.parse_args()

    fates = collections.Counter(row[1] for row in read_record(arguments.record))
    stored = read_record(arguments.stored)
    kept = [row for row in stored if row[1] in ("kept", "alike")]
    complemented = sum(1 for row in kept if stores_complement(row))
    print("registers: " + ", ".join(f"{count} {fate}" for fate, count in sorted(fates.items())))
    print(f"FIGURE registers_kept {fates['kept']}")
    print(f"FIGURE registers_complemented {complemented}")
    print(f"stored values: {len(kept) - complemented} as in the RTL, {complemented} complemented")

    joined = [row for row in read_record(arguments.record) if row[1] not in ALLOWED]
    for row in joined[:20]:
        print(f"FAIL  {row[0]} is {row[1]} into {row[2]}")
    if joined:
        print(f"FAIL  {len(joined)} registers are not kept one to one")
        sys.exit(1)
    print("PASS  every register is kept one to one or removed")


if __name__ == "__main__":
    main()
