#!/usr/bin/env python3
"""Trace every scan chain of a netlist, and write the shift testbench's expected lengths and its DUT instance."""

import argparse
import re
import sys

from clock_gating import clock_path
from netlist import read_any


SCAN_FLOPS = ("SDF",)
LOCKUPS = ("DLL",)
PASS_THROUGH = {"BUF": False, "HB": False, "INV": True, "CKINV": True, "ASSIGN": False}


class Segment:

    def __init__(self):
        self.flops = 0
        self.inverted = False
        self.lockups = []     # (flops before it, instance, clock source)
        self.end = None
        self.error = None


def clock_name(netlist, pin_net):
    source, gates, stop = clock_path(netlist, pin_net)
    if source is None:
        return f"untraced ({stop})"
    return source + (f" via {gates[0]}" if gates else "")


def next_links(netlist, net, inverted):
    """Chain elements that the net reaches through buffers and inverters alone."""
    found = []
    frontier = [(net, inverted)]
    seen = {net}
    while frontier:
        current, parity = frontier.pop()
        for name, pin in netlist.loads(current):
            if name == "PIN":
                if pin.startswith("scan_out"):
                    found.append(("end", name, pin, parity))
                continue
            master = netlist.cells[name][0]
            if master.startswith(SCAN_FLOPS) and pin == "SI":
                found.append(("flop", name, pin, parity))
            elif master.startswith(LOCKUPS) and pin == "D":
                found.append(("lockup", name, pin, parity))
            elif pin.startswith("scan_in[") and not netlist.kit_cell(master):
                found.append(("block", name, pin, parity))
            else:
                inverting = next((value for prefix, value in PASS_THROUGH.items() if master.startswith(prefix)), None)
                if inverting is not None and pin == "A":
                    following = netlist.cells[name][1].get("Y")
                    if following and following not in seen:
                        seen.add(following)
                        frontier.append((following, parity ^ inverting))
    return found


def trace(netlist, start_port, blocks, limit=100000):
    segment = Segment()
    net = netlist.port_nets.get(start_port)
    parity = False
    if net is None:
        segment.error = f"no port {start_port}"
        return segment
    for _ in range(limit):
        links = next_links(netlist, net, parity)
        if len(links) != 1:
            where = f"after {segment.flops} flops"
            segment.error = (f"{start_port} forks {where}: {[link[1] for link in links[:3]]}" if links
                             else f"{start_port} stops {where} at net {net}")
            return segment
        kind, name, pin, parity = links[0]
        if kind == "end":
            segment.end = pin
            segment.inverted = parity
            return segment
        cell_pins = netlist.cells[name][1]
        if kind == "flop":
            segment.flops += 1
            parity = not parity
            net = cell_pins.get("QN")
        elif kind == "lockup":
            segment.lockups.append((segment.flops, name, clock_name(netlist, cell_pins.get("CLK"))))
            net = cell_pins.get("Q")
        else:
            master = netlist.cells[name][0]
            if master not in blocks:
                segment.error = f"{start_port} enters {name} ({master}), whose netlist was not given"
                return segment
            inner = trace(blocks[master], pin, {})
            if inner.error:
                segment.error = f"inside {name}: {inner.error}"
                return segment
            for before, lockup, clock in inner.lockups:
                segment.lockups.append((segment.flops + before, f"{name}/{lockup}", clock))
            segment.flops += inner.flops
            parity ^= inner.inverted
            net = cell_pins.get(inner.end)
        if net is None:
            segment.error = f"{start_port}: {name} has no output net"
            return segment
    segment.error = f"{start_port} runs past {limit} elements"
    return segment


def port_groups(netlist):
    groups = {}
    for port, direction in netlist.ports.items():
        match = re.fullmatch(r"(\w+)\[(\d+)\]", port)
        base, bit = (match.group(1), int(match.group(2))) if match else (port, None)
        entry = groups.setdefault(base, [direction, set()])
        if bit is not None:
            entry[1].add(bit)
    return groups


def write_bench_include(path, top, netlist, segments, clocks, held):
    groups = port_groups(netlist)
    connections = []
    for base, (direction, bits) in sorted(groups.items()):
        if base in clocks:
            value = "shift_clock"
        elif base == "scan_in":
            value = "scan_in"
        elif base == "scan_out":
            value = "scan_out"
        elif base in held:
            value = f"{max(bits) + 1 if bits else 1}'d{held[base]}" if direction == "input" else ""
        elif direction == "input":
            value = "'0"
        else:
            value = ""
        connections.append(f"    .{base}({value})")
    lengths = ", ".join(str(segment.flops) for segment in segments)
    inverted = ", ".join("1'b1" if segment.inverted else "1'b0" for segment in segments)
    with open(path, "w") as handle:
        handle.write(f"localparam int CHAINS = {len(segments)};\n")
        handle.write(f"localparam int TRACED_LENGTH [CHAINS] = '{{{lengths}}};\n")
        handle.write(f"localparam bit TRACED_INVERTED [CHAINS] = '{{{inverted}}};\n")
        handle.write(f"localparam int TRACED_LONGEST = {max(segment.flops for segment in segments)};\n")
        handle.write(f"logic [CHAINS-1:0] scan_in;\nwire [CHAINS-1:0] scan_out;\n")
        handle.write(f"{top} dut (\n" + ",\n".join(connections) + "\n);\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("design", help="Verilog netlist of the level")
    parser.add_argument("--block", action="append", default=[], metavar="NAME=FILE",
                        help="netlist of a hardened partition that the chains pass through")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--clock", action="append", default=[], help="clock ports driven by the shift clock")
    parser.add_argument("--hold", action="append", default=[], metavar="PORT=VALUE",
                        help="inputs held at a value other than 0 during shift")
    parser.add_argument("--include", help="write the testbench's include file here")
    arguments = parser.parse_args()

    netlist, modules = read_any(arguments.design, arguments.lef)
    blocks = {}
    for entry in arguments.block:
        name, path = entry.split("=", 1)
        blocks[name], _ = read_any(path, arguments.lef, top=name)

    chains = sorted((int(re.search(r"\d+", port).group()) for port in netlist.ports if port.startswith("scan_in[")))
    if not chains:
        print("FAIL  the netlist has no scan_in port")
        return 1
    segments = []
    failed = False
    for chain in chains:
        segment = trace(netlist, f"scan_in[{chain}]", blocks)
        segments.append(segment)
        if segment.error is None and segment.end != f"scan_out[{chain}]":
            segment.error = f"scan_in[{chain}] ends at {segment.end}"
        if segment.error:
            print(f"FAIL  chain {chain}: {segment.error}")
            failed = True
            continue
        print(f"chain {chain}: {segment.flops} flops, {len(segment.lockups)} lockup latches, "
              f"output {'inverted' if segment.inverted else 'true'}")
        for before, name, clock in segment.lockups:
            print(f"  lockup after flop {before}: {name} (clock {clock})")
    print(f"FIGURE scan_lockups {sum(len(segment.lockups) for segment in segments)}")
    if failed:
        print("FAIL  scan chains not traced")
        return 1
    if arguments.include:
        held = dict(entry.split("=", 1) for entry in arguments.hold)
        write_bench_include(arguments.include, netlist.name, netlist, segments, set(arguments.clock), held)
    print(f"PASS  {len(segments)} chains traced from scan_in to scan_out")
    return 0


if __name__ == "__main__":
    sys.exit(main())
