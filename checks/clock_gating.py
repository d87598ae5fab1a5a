#!/usr/bin/env python3
"""Share of flops whose clock comes from a clock port only through buffers, inverters and clock gates, at least one gate among them."""

import argparse
import collections
import sys

from netlist import read_any


FLOPS = ("DFF", "SDF")
PASS_THROUGH = {"BUF": ("A", "Y"), "HB": ("A", "Y"), "INV": ("A", "Y"), "ASSIGN": ("A", "Y")}


def clock_path(netlist, net, limit=64):
    """Walk back from a clock pin's net. Gives the source, the gates passed and the first cell that is neither."""
    gates = []
    for _ in range(limit):
        drivers = netlist.drivers(net)
        if len(drivers) != 1:
            return None, gates, f"net {net} has {len(drivers)} drivers"
        name, pin = drivers[0]
        if name == "PIN":
            return pin, gates, None
        master = netlist.cells[name][0]
        if master.startswith("ICG") and pin == "GCLK":
            gates.append(name)
            net = netlist.cells[name][1].get("CLK")
            continue
        through = next((pins for prefix, pins in PASS_THROUGH.items() if master.startswith(prefix)), None)
        if through and pin == through[1]:
            net = netlist.cells[name][1].get(through[0])
            continue
        return None, gates, f"{name} ({master})"
    return None, gates, "clock path longer than the walk allows"


def constant_enable(netlist, gate):
    """A gate whose enable is tied high never stops its clock, so it gates nothing."""
    net = netlist.cells[gate][1].get("ENA")
    if net in (None, "1'b1"):
        return True
    drivers = netlist.drivers(net)
    return len(drivers) == 1 and drivers[0][0] != "PIN" and netlist.cells[drivers[0][0]][0].startswith("TIEHI")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("design", help="Verilog netlist or DEF of one level")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--limit", type=float, default=92.0)
    parser.add_argument("--list", type=int, default=8, help="ungated flops to name")
    arguments = parser.parse_args()

    netlist, _ = read_any(arguments.design, arguments.lef)
    flops = [name for name, (master, _) in netlist.cells.items()
             if master.startswith(FLOPS) and "_ASAP7_75t_" in master]
    if not flops:
        print("FIGURE gated_flops_pct nan")
        print(f"FAIL  no flops in {arguments.design}")
        return 1

    sources = collections.Counter()
    ungated = []
    unclear = []
    tied = set()
    gated = 0
    gate_loads = collections.Counter()
    depths = collections.Counter()
    for flop in flops:
        source, gates, stop = clock_path(netlist, netlist.cells[flop][1].get("CLK"))
        if source is None:
            unclear.append(f"{flop}: {stop}")
            continue
        sources[source] += 1
        working = [gate for gate in gates if not constant_enable(netlist, gate)]
        tied.update(set(gates) - set(working))
        depths[len(working)] += 1
        if working:
            gated += 1
            gate_loads[working[0]] += 1
        else:
            ungated.append(flop)

    for source, count in sorted(sources.items()):
        print(f"clock {source}: {count} flops")
    print(f"flops {len(flops)}, gated {gated}, ungated {len(ungated)}, clock not traced {len(unclear)}")
    print(f"clock gates driving flops: {len(gate_loads)}")
    for depth, count in sorted(depths.items()):
        print(f"flops behind {depth} gates: {count}")
    for gate in sorted(tied):
        print(f"gate with its enable tied high, not counted: {gate}")
    for flop in ungated[:arguments.list]:
        print(f"ungated: {flop}")
    for entry in unclear[:arguments.list]:
        print(f"not traced: {entry}")

    share = 100.0 * gated / len(flops)
    print(f"FIGURE gated_flops_pct {share:.2f}")
    passed = share >= arguments.limit
    print(f"{'PASS' if passed else 'FAIL'}  {gated} of {len(flops)} flops behind clock gates, "
          f"{share:.2f}% against at least {arguments.limit}%")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
