#!/usr/bin/env python3
"""Share of SLVT cells among the standard cells of a level, partition instances included."""

import argparse
import collections
import sys

from netlist import read_any


def count_cells(path, blocks, lefs):
    netlist, _ = read_any(path, lefs)
    counts = collections.Counter()
    for master, _ in netlist.cells.values():
        if master in blocks:
            counts.update(blocks[master])
        elif netlist.logic_cell(master):
            counts[master.rsplit("_", 1)[1]] += 1
    return counts


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("design", help="Verilog netlist or DEF of the level")
    parser.add_argument("--block", action="append", default=[], metavar="NAME=FILE",
                        help="netlist or DEF of a hardened partition, counted once an instance")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--limit", type=float, default=25.0)
    arguments = parser.parse_args()

    blocks = {}
    for entry in arguments.block:
        name, path = entry.split("=", 1)
        blocks[name] = count_cells(path, {}, arguments.lef)
        print(f"{name}: {sum(blocks[name].values())} cells from {path}")
    counts = count_cells(arguments.design, blocks, arguments.lef)

    total = sum(counts.values())
    if total == 0:
        print(f"FIGURE slvt_share_pct nan\nFAIL  no standard cells in {arguments.design}")
        return 1
    for flavour in sorted(counts):
        print(f"{flavour:4} {counts[flavour]:8d} {100.0 * counts[flavour] / total:6.2f}%")
    share = 100.0 * counts["SL"] / total
    print(f"FIGURE slvt_share_pct {share:.2f}")
    passed = share <= arguments.limit
    print(f"{'PASS' if passed else 'FAIL'}  SLVT share {share:.2f}% of {total} cells, limit {arguments.limit}%")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
