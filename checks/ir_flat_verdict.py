#!/usr/bin/env python3
"""Static IR drop of the flat analysis of both levels, judged per rail at a multiple of the
power that the cells were given."""

import argparse
import csv
import math
import re
import statistics
import sys


def read_powers(path):
    powers = {}
    with open(path, newline="") as handle:
        reader = csv.DictReader(handle, delimiter="\t")
        if reader.fieldnames != ["instance", "watts", "level"]:
            raise ValueError(f"{path}: columns are {reader.fieldnames}")
        for row in reader:
            powers[row["instance"]] = (float(row["watts"]), row["level"])
    if not powers:
        raise ValueError(f"{path}: no instances")
    return powers


def read_voltages(path, net, supply):
    """Worst drop of each instance on one net, with its place in um."""
    drops = {}
    with open(path, newline="") as handle:
        reader = csv.DictReader(handle)
        needed = {"Instance", "Voltage", "X location", "Y location"}
        if not reader.fieldnames or not needed <= set(reader.fieldnames):
            raise ValueError(f"{path}: columns are {reader.fieldnames}")
        for number, row in enumerate(reader, start=2):
            try:
                volts = float(row["Voltage"])
                place = (float(row["X location"]), float(row["Y location"]))
            except (TypeError, ValueError):
                raise ValueError(f"{path} line {number}: cannot read {row}")
            if not math.isfinite(volts):
                raise ValueError(f"{path} line {number}: voltage {row['Voltage']}")
            drop = supply - volts if net == "VDD" else volts
            name = row["Instance"].replace("\\", "")
            if name not in drops or drop > drops[name][0]:
                drops[name] = (drop, place)
    if not drops:
        raise ValueError(f"{path}: no instances")
    return drops


def read_junctions(path):
    with open(path, newline="") as handle:
        reader = csv.DictReader(handle, delimiter="\t")
        if reader.fieldnames != ["instance", "net", "partition"]:
            raise ValueError(f"{path}: columns are {reader.fieldnames}")
        return [(row["instance"], row["net"], row["partition"]) for row in reader]


def logged_power(path):
    """Total power of each net as the analysis reports it, in watts."""
    totals = {}
    net = None
    with open(path) as handle:
        for line in handle:
            found = re.match(r"Net\s*:\s*(\S+)", line)
            if found:
                net = found.group(1)
            found = re.match(r"Total power\s*:\s*(\S+)\s*W", line)
            if found and net:
                totals[net] = float(found.group(1))
    return totals


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--power", required=True, help="power.tsv of the flat design")
    parser.add_argument("--voltage", action="append", default=[], metavar="NET=CSV", required=True)
    parser.add_argument("--log", help="the analysis log, whose total power must match the list")
    parser.add_argument("--junctions", help="probes where the top's grid meets the partitions', reported only")
    parser.add_argument("--supply", type=float, default=0.7)
    parser.add_argument("--scale", type=float, default=1.25)
    parser.add_argument("--limit-pct", type=float, default=3.0)
    arguments = parser.parse_args()

    try:
        powers = read_powers(arguments.power)
    except (OSError, ValueError) as error:
        print(f"FAIL  power list: {error}")
        return 1
    listed = sum(watts for watts, _ in powers.values())
    print(f"power given: {1000 * listed:.3f} mW over {len(powers)} instances")

    junctions = []
    if arguments.junctions:
        try:
            junctions = read_junctions(arguments.junctions)
        except (OSError, ValueError) as error:
            print(f"FAIL  junctions: {error}")
            return 1

    totals = {}
    if arguments.log:
        try:
            totals = logged_power(arguments.log)
        except OSError as error:
            print(f"FAIL  analysis log: {error}")
            return 1

    passed = True
    figures = []
    for pair in arguments.voltage:
        net, _, path = pair.partition("=")
        if net not in ("VDD", "VSS") or not path:
            print(f"FAIL  --voltage {pair}: expected VDD=FILE or VSS=FILE")
            passed = False
            continue
        try:
            drops = read_voltages(path, net, arguments.supply)
        except (OSError, ValueError) as error:
            print(f"FAIL  {net}: {error}")
            passed = False
            continue

        # Every powered instance must have been solved, and the solver must have taken the power
        # that was listed, or a name that it did not find would draw nothing unseen.
        missing = [name for name in powers if name not in drops]
        if missing:
            print(f"FAIL  {net}: {len(missing)} instances with power have no voltage, first {missing[:3]}")
            passed = False
            continue
        if arguments.log:
            if net not in totals:
                print(f"FAIL  {net}: the analysis log reports no total power")
                passed = False
                continue
            if abs(totals[net] - listed) > 0.01 * listed:
                print(f"FAIL  {net}: the analysis took {1000 * totals[net]:.3f} mW, the list gives {1000 * listed:.3f} mW")
                passed = False
                continue

        levels = {}
        for name, (watts, level) in powers.items():
            levels.setdefault(level, []).append((drops[name][0], name, drops[name][1]))
        for level in sorted(levels, key=lambda name: (name != "top", name)):
            cells = levels[level]
            drop, name, place = max(cells)
            spread = [entry[0] for entry in cells]
            print(f"{net} {level}: worst {1000 * drop:.2f} mV ({100 * drop / arguments.supply:.3f}%) at {name} "
                  f"({place[0]:.3f}, {place[1]:.3f}), least {1000 * min(spread):.2f} mV, "
                  f"median {1000 * statistics.median(spread):.2f} mV")
        partition_cells = [entry for level, cells in levels.items() if level != "top" for entry in cells]
        if partition_cells:
            drop = max(partition_cells)[0]
            print(f"{net} partition cells: worst {1000 * drop:.2f} mV ({100 * drop / arguments.supply:.3f}%)")

        # JUNCTIONS
        probes = {}
        for name, probe_net, partition in junctions:
            if probe_net == net:
                probes.setdefault(partition, []).append(name)
        unsolved = [name for names in probes.values() for name in names if name not in drops]
        if unsolved:
            print(f"FAIL  {net}: {len(unsolved)} junction probes have no voltage, first {unsolved[:3]}")
            passed = False
            continue
        if probes:
            for partition, names in sorted(probes.items()):
                spread = [drops[name][0] for name in names]
                drop, place = max(drops[name] for name in names)
                print(f"{net} junctions {partition}: worst {1000 * drop:.2f} mV ({100 * drop / arguments.supply:.3f}%) "
                      f"at ({place[0]:.3f}, {place[1]:.3f}), median {1000 * statistics.median(spread):.2f} mV, "
                      f"{len(names)} vias")
            drop = max(drops[name][0] for names in probes.values() for name in names)
            figures.append(f"FIGURE ir_flat_junction_{net}_pct {100 * drop / arguments.supply:.3f}")

        worst = max(entry for cells in levels.values() for entry in cells)
        percent = 100 * worst[0] / arguments.supply
        scaled = arguments.scale * percent
        figures.append(f"FIGURE ir_flat_{net}_pct {percent:.3f}")
        figures.append(f"FIGURE ir_flat_{net}_125_pct {scaled:.3f}")
        verdict = round(scaled, 6) <= arguments.limit_pct
        passed = passed and verdict
        print(f"{'pass' if verdict else 'FAIL'}  {net}: {percent:.3f}% at {worst[1]}, x {arguments.scale} = {scaled:.3f}% "
              f"(at most {arguments.limit_pct}%)")

    nets = {pair.partition("=")[0] for pair in arguments.voltage}
    if nets != {"VDD", "VSS"}:
        print(f"FAIL  rails judged: {' '.join(sorted(nets))}, both VDD and VSS are needed")
        passed = False
    for line in figures:
        print(line)
    print(f"PASS  flat static drop within {arguments.limit_pct}% on each rail at {arguments.scale} x power" if passed
          else "FAIL  flat static drop")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
