#!/usr/bin/env python3
"""Count a netlist's cells, registers, INVx1 and cell area, and the inverters by what drives them."""

import argparse
import collections
import fnmatch
import glob
import gzip
import os
import sys

from netlist import KIT_LEF_DIR, read_any

REGISTERS = ("DFF", "SDF", "DLL", "DHL")


def cell_areas(paths):
    areas = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            master = None
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    master = words[1]
                elif master and words[0] == "SIZE":
                    areas[master] = float(words[1]) * float(words[3])
                elif words[0] == "END" and len(words) > 1 and words[1] == master:
                    master = None
    return areas


def cause(netlist, inverter, kept):
    net = netlist.cells[inverter][1].get("A")
    drivers = netlist.drivers(net)
    if len(drivers) != 1:
        return "undriven or several drivers"
    name, pin = drivers[0]
    if name == "PIN":
        return "behind a port"
    master = netlist.cells[name][0]
    if not netlist.kit_cell(master):
        return "behind a macro or partition"
    if master.startswith("TIE"):
        return "behind a tie cell"
    if master.startswith("INV"):
        return "behind another inverter"
    if not master.startswith(REGISTERS):
        return "inside logic"
    source = name.lstrip("\\")
    if any(fnmatch.fnmatchcase(source, pattern) for pattern in kept):
        return "register that keeps its polarity"
    # An inverter that feeds the gate ahead of the register's own D pin
    data = netlist.cells[name][1].get("D")
    following = netlist.cells[inverter][1].get("Y")
    for load, _ in netlist.loads(following):
        if load != "PIN" and data in netlist.cells[load][1].values() and load != name:
            return "register read by its own next-state logic"
    readers = [netlist.cells[load][0] for load, _ in netlist.loads(net) if load != "PIN"]
    if all(reader.startswith("INV") for reader in readers):
        return "register read only through inverters"
    return "register read in both polarities"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", help="a Verilog netlist or DEF")
    parser.add_argument("--keep", action="append", default=[], help="pattern of registers that keep their polarity")
    parser.add_argument("--lef", action="append", default=[], help="LEF of macros or partitions")
    arguments = parser.parse_args()

    netlist, _ = read_any(arguments.netlist, arguments.lef)
    if not netlist.cells:
        sys.exit(f"inverters.py: no cells in {arguments.netlist}")
    areas = cell_areas(sorted(glob.glob(os.path.join(KIT_LEF_DIR, "*.lef"))))
    cells = [name for name, (master, _) in netlist.cells.items() if netlist.logic_cell(master)]
    missing = sorted({netlist.cells[name][0] for name in cells if netlist.cells[name][0] not in areas})
    if missing:
        sys.exit(f"inverters.py: no LEF size for {missing[:5]}")
    registers = [name for name in cells if netlist.cells[name][0].startswith(REGISTERS)]
    inverters = [name for name in cells if netlist.cells[name][0].startswith("INV")]
    small = [name for name in inverters if netlist.cells[name][0].startswith("INVx1_")]
    area = sum(areas[netlist.cells[name][0]] for name in cells)

    print(f"cells {len(cells)}")
    print(f"registers {len(registers)}")
    print(f"INVx1 {len(small)}")
    print(f"inverters {len(inverters)}")
    print(f"cell area {area:.1f} um2")
    for label, group in (("INVx1", small), ("inverters", inverters)):
        causes = collections.Counter(cause(netlist, name, arguments.keep) for name in group)
        for reason, count in causes.most_common():
            print(f"{label} {reason}: {count}")


if __name__ == "__main__":
    main()
