#!/usr/bin/env python3
"""Static drop of the top's own nodes, from the sign-off's voltage files, apart from the
nodes where it lumps each hardened partition's current."""

import argparse
import csv
import sys


def worst(path, net, supply, partitions):
    own = None
    lumped = []
    with open(path, newline="") as handle:
        rows = list(csv.DictReader(handle))
    if not rows or "Voltage" not in rows[0] or "Instance" not in rows[0]:
        raise ValueError(f"{path}: no node rows")
    for row in rows:
        volts = float(row["Voltage"])
        drop = supply - volts if net == "VDD" else volts
        name = row["Instance"]
        place = f"{name} ({row['X location']}, {row['Y location']})"
        if any(name == partition for partition in partitions):
            lumped.append((drop, place))
        elif own is None or drop > own[0]:
            own = (drop, place)
    return own, lumped


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", help="the sign-off's ir folder")
    parser.add_argument("--supply", type=float, default=0.7)
    parser.add_argument("--limit-pct", type=float, default=1.6)
    parser.add_argument("--partition", action="append", default=[], help="instance whose node is a lump")
    arguments = parser.parse_args()

    passed = True
    for net in ("VDD", "VSS"):
        try:
            own, lumped = worst(f"{arguments.folder}/{net}.voltage.csv", net, arguments.supply, arguments.partition)
        except (OSError, ValueError, KeyError) as error:
            print(f"FAIL  {net}: {error}")
            passed = False
            continue
        if own is None or len(lumped) != len(arguments.partition):
            print(f"FAIL  {net}: {len(lumped)} partition nodes of {len(arguments.partition)}, own nodes {'none' if own is None else 'found'}")
            passed = False
            continue
        percent = 100.0 * own[0] / arguments.supply
        print(f"FIGURE ir_own_{net}_pct {percent:.3f}")
        for drop, place in sorted(lumped, reverse=True):
            print(f"  partition node {place}: {1000 * drop:.2f} mV, {100 * drop / arguments.supply:.3f}% (not judged here)")
        verdict = percent <= arguments.limit_pct
        passed = passed and verdict
        print(f"{'pass' if verdict else 'FAIL'}  {net}: {percent:.3f}% at {own[1]} (at most {arguments.limit_pct}%)")
    print("PASS  the top's own nodes stay within the limit" if passed else "FAIL  the top's own nodes")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
