#!/usr/bin/env python3
"""Flat timing across both levels: the worst setup and hold slack of every mode and corner
must be at least 0 ps."""

import argparse
import math
import re
import sys
from pathlib import Path

CHECKS = ("setup", "hold")
WORST = re.compile(r"flat (\S+) (\S+) (setup|hold) (-?\d+\.\d+) ps at (\S+) from (\S+)")
NONE = re.compile(r"flat (\S+) (\S+) (setup|hold) none")
SKEW = re.compile(r"core_clk both levels registers +(\d+) +insertion +(-?[\d.]+) \.\. +(-?[\d.]+) ps +skew +(-?[\d.]+) ps")


def read_report(path, mode, corner):
    """Worst slack, end and start of each check, and the skew line, from one session's report."""
    worst = {}
    skew = None
    problems = []
    with open(path) as handle:
        for number, line in enumerate(handle, start=1):
            line = line.rstrip("\n")
            if line.startswith("flat "):
                found = WORST.fullmatch(line)
                empty = NONE.fullmatch(line)
                if found and found.group(1, 2) == (mode, corner) and found.group(3) not in worst:
                    slack = float(found.group(4))
                    if math.isfinite(slack):
                        worst[found.group(3)] = (slack, found.group(5), found.group(6))
                        continue
                if empty and empty.group(1, 2) == (mode, corner):
                    problems.append(f"no constrained {empty.group(3)} path")
                    continue
                problems.append(f"line {number} unread: {line}")
            elif line.startswith("core_clk both levels"):
                found = SKEW.match(line)
                if found:
                    skew = float(found.group(4))
                else:
                    problems.append(f"line {number} unread: {line}")
    if skew is None:
        problems.append("no skew line of both levels")
    return worst, skew, problems


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--folder", required=True, help="holds flat_MODE_CORNER.txt for each session")
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--corners", nargs="+", required=True)
    arguments = parser.parse_args()

    judged = []
    missing = 0
    faults = 0
    for mode in arguments.modes:
        for corner in arguments.corners:
            path = Path(arguments.folder) / f"flat_{mode}_{corner}.txt"
            try:
                worst, skew, problems = read_report(path, mode, corner)
            except OSError as error:
                print(f"FAIL  {mode} {corner}: no report ({error.strerror}: {path})")
                worst, skew, problems = {}, None, []
                faults += 1
            for problem in problems:
                print(f"FAIL  {mode} {corner}: {problem} in {path}")
                faults += 1
            if skew is not None:
                print(f"FIGURE flat_skew_{mode}_{corner}_ps {skew:.1f}")
            for check in CHECKS:
                if check not in worst:
                    print(f"FAIL  {check} {mode} {corner}: no figure")
                    missing += 1
                    continue
                slack, end, start = worst[check]
                judged.append((slack, check, mode, corner))
                print(f"{'pass' if slack >= 0 else 'FAIL'}  {check} {mode} {corner}: {slack:+.1f} ps at {end} from {start}")
                print(f"FIGURE flat_{check}_{mode}_{corner}_ps {slack:.1f}")

    scope = f"modes {' '.join(arguments.modes)} at {' '.join(arguments.corners)}"
    below = sum(slack < 0 for slack, *_ in judged)
    if below or missing or faults:
        print(f"FAIL  flat timing over {scope}: {below} checks below 0 ps, {missing} without a figure, "
              f"{faults} report faults")
        return 1
    summary = []
    for check in CHECKS:
        slack, _, mode, corner = min(entry for entry in judged if entry[1] == check)
        summary.append(f"{check} {slack:+.1f} ps ({mode} {corner})")
    print(f"PASS  flat timing over {scope}, worst {', '.join(summary)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
