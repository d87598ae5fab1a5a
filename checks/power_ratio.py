#!/usr/bin/env python3
"""Idle standard-cell power as a share of the peak workload's, from two power reports of one netlist."""

import argparse
import re
import sys


GROUPS = ("Sequential", "Combinational", "Clock", "Macro", "Pad", "Total")


def read_report(path):
    """Power of each group in watts, and the pins counted by source of their activity."""
    groups = {}
    pins = {}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if len(words) >= 5 and words[0] in GROUPS:
                groups[words[0]] = float(words[4])
            match = re.fullmatch(r"(\w+)\s+(\d+)", line.strip())
            if match and not groups:
                pins[match.group(1)] = int(match.group(2))
    missing = [group for group in GROUPS if group not in groups]
    if missing:
        raise ValueError(f"{path} has no power of {', '.join(missing)}")
    if not pins:
        raise ValueError(f"{path} has no activity annotation")
    return groups, pins


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--peak", required=True)
    parser.add_argument("--idle", required=True)
    parser.add_argument("--limit", type=float, default=15.0)
    parser.add_argument("--unannotated", type=float, default=5.0, help="most pins without activity, in percent")
    arguments = parser.parse_args()

    cells = {}
    for name, path in (("peak", arguments.peak), ("idle", arguments.idle)):
        try:
            groups, pins = read_report(path)
        except (OSError, ValueError) as error:
            print(f"FIGURE idle_power_pct nan\nFAIL  {error}")
            return 1
        cells[name] = groups["Total"] - groups["Macro"] - groups["Pad"]
        unannotated = 100.0 * pins.get("unannotated", 0) / sum(pins.values())
        print(f"{name}: cells {1e3 * cells[name]:.3f} mW (clock {1e3 * groups['Clock']:.3f}, sequential "
              f"{1e3 * groups['Sequential']:.3f}, combinational {1e3 * groups['Combinational']:.3f}), "
              f"macros {1e3 * groups['Macro']:.3f} mW, {unannotated:.2f}% of pins without activity")
        print(f"FIGURE {name}_cell_power_mw {1e3 * cells[name]:.3f}")
        if unannotated > arguments.unannotated:
            print(f"FIGURE idle_power_pct nan\nFAIL  {name}: {unannotated:.2f}% of pins have no activity, "
                  f"limit {arguments.unannotated}%")
            return 1

    if cells["peak"] <= 0:
        print("FIGURE idle_power_pct nan\nFAIL  no standard-cell power at the peak")
        return 1
    share = 100.0 * cells["idle"] / cells["peak"]
    print(f"FIGURE idle_power_pct {share:.2f}")
    passed = share <= arguments.limit
    print(f"{'PASS' if passed else 'FAIL'}  idle standard-cell power is {share:.2f}% of the peak workload's, "
          f"limit {arguments.limit}%")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
