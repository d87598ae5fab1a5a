#!/usr/bin/env python3
"""Static IR drop of the top and a partition added up, at 1.25 times the workload's power."""

import argparse
import json
import re
import sys


def read_drops(path):
    """Drop of each supply net in percent, and the worst of them, from one level's sign-off report."""
    with open(path) as handle:
        report = json.load(handle)
    worst = report.get("figures", {}).get("ir_drop_pct")
    rails = {}
    for item in report.get("checks", {}).get("ir", {}).get("items", []):
        name = item.get("name", "")
        value = re.match(r"\s*(-?[\d.]+(?:[eE][-+]?\d+)?)\s*%", item.get("text", ""))
        if name.startswith("drop/") and value:
            rails[name[len("drop/"):]] = float(value.group(1))
    return worst, rails


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True, help="the top's report.json")
    parser.add_argument("--partition", required=True, help="the partition's report.json")
    parser.add_argument("--scale", type=float, default=1.25)
    parser.add_argument("--limit", type=float, default=3.0)
    arguments = parser.parse_args()

    levels = {}
    for level, path in (("top", arguments.top), ("partition", arguments.partition)):
        try:
            levels[level] = read_drops(path)
        except (OSError, ValueError) as error:
            print(f"FIGURE ir_drop_total_pct nan\nFAIL  {level} report unreadable: {error}")
            return 1
        worst, rails = levels[level]
        if not isinstance(worst, (int, float)):
            print(f"FIGURE ir_drop_total_pct nan\nFAIL  {path} has no ir_drop_pct figure")
            return 1
        print(f"{level}: worst {worst:.3f}%, " + (", ".join(f"{net} {drop:.3f}%" for net, drop in sorted(rails.items()))
                                                 or "no drop of each net"))

    # Rails are paired by name where both levels report them. Otherwise the worst rails are
    # added, which can only overstate the drop.
    top_rails = levels["top"][1]
    partition_rails = levels["partition"][1]
    shared = sorted(set(top_rails) & set(partition_rails))
    if shared:
        totals = {net: arguments.scale * (top_rails[net] + partition_rails[net]) for net in shared}
    else:
        totals = {"worst": arguments.scale * (levels["top"][0] + levels["partition"][0])}

    failed = False
    for net, total in totals.items():
        passed = round(total, 6) <= arguments.limit
        failed |= not passed
        print(f"{'pass' if passed else 'FAIL'}  {net}: {arguments.scale} x (top + partition) = {total:.3f}%, "
              f"limit {arguments.limit}%")
    worst = max(totals.values())
    print(f"FIGURE ir_drop_total_pct {worst:.3f}")
    print(f"{'FAIL' if failed else 'PASS'}  summed drop {worst:.3f}% on the worst rail, limit {arguments.limit}%")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
