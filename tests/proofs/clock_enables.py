#!/usr/bin/env python3
"""Turn every flop behind a kit clock gate into a flop with an enable, in a flat RTLIL design."""

import re
import sys

GATE_CELL = "\\ICGx1_ASAP7_75t_R"
ENABLE_TYPES = {"$dff": "$dffe", "$adff": "$adffe", "$sdff": "$sdffe", "$dffe": "$dffe", "$adffe": "$adffe",
                "$sdffe": "$sdffe", "$sdffce": "$sdffce", "$aldff": "$aldffe", "$aldffe": "$aldffe"}


def parse_cells(lines):
    """Cells as (first line, last line, type, name, {port: signal}, {parameter: value})."""
    cells = []
    index = 0
    while index < len(lines):
        match = re.match(r"\s*cell (\S+) (\S+)$", lines[index])
        if not match:
            index += 1
            continue
        first = index
        ports = {}
        parameters = {}
        while not re.match(r"\s*end$", lines[index]):
            port = re.match(r"\s*connect (\S+) (.+)$", lines[index])
            if port:
                ports[port.group(1)] = port.group(2)
            parameter = re.match(r"\s*parameter (\S+) (.+)$", lines[index])
            if parameter:
                parameters[parameter.group(1)] = parameter.group(2)
            index += 1
        cells.append((first, index, match.group(1), match.group(2), ports, parameters))
        index += 1
    return cells


def main():
    source, target = sys.argv[1], sys.argv[2]
    with open(source) as handle:
        lines = handle.read().splitlines()
    cells = parse_cells(lines)

    # gated clock -> (source clock, enable terms); a gate on a gated clock adds its own term
    gates = {}
    for _, _, kind, name, ports, _ in cells:
        if kind == GATE_CELL:
            if ports.get("\\SE", "1'0") != "1'0":
                sys.exit(f"clock_enables.py: test enable of {name} is not tied to 0")
            gates[ports["\\GCLK"]] = (ports["\\CLK"], [ports["\\ENA"]])
    for clock in list(gates):
        root, terms = gates[clock]
        while root in gates:
            root, more = gates[root][0], gates[root][1]
            terms = terms + more
        gates[clock] = (root, terms)

    added = []
    added_wires = []
    replaced = {}
    count = 0
    for first, last, kind, name, ports, parameters in cells:
        clock = ports.get("\\CLK")
        if kind == GATE_CELL or clock not in gates:
            continue
        if kind not in ENABLE_TYPES:
            sys.exit(f"clock_enables.py: {kind} {name} sits behind a clock gate")
        root, terms = gates[clock]
        if kind in ("$dffe", "$adffe", "$sdffe", "$sdffce", "$aldffe"):
            polarity = parameters.get("\\EN_POLARITY", "1'1")
            own = ports["\\EN"] if polarity == "1'1" else None
            if own is None:
                sys.exit(f"clock_enables.py: {name} has a low-active enable")
            terms = terms + [own]

        # one AND chain per flop, so each keeps its own enable
        enable = terms[0]
        for term_index, term in enumerate(terms[1:]):
            wire = f"$clock_enable${count}${term_index}"
            added_wires.append(f"  wire {wire}")
            added.append(f"  cell $and $clock_enable_and${count}${term_index}")
            added.append("    parameter \\A_SIGNED 0")
            added.append("    parameter \\B_SIGNED 0")
            added.append("    parameter \\A_WIDTH 1")
            added.append("    parameter \\B_WIDTH 1")
            added.append("    parameter \\Y_WIDTH 1")
            added.append(f"    connect \\A {enable}")
            added.append(f"    connect \\B {term}")
            added.append(f"    connect \\Y {wire}")
            added.append("  end")
            enable = wire
        count += 1

        body = [f"  cell {ENABLE_TYPES[kind]} {name}"]
        for key, value in parameters.items():
            body.append(f"    parameter {key} {value}")
        if "\\EN_POLARITY" not in parameters:
            body.append("    parameter \\EN_POLARITY 1'1")
        for key, value in ports.items():
            if key == "\\CLK":
                value = root
            if key == "\\EN":
                continue
            body.append(f"    connect {key} {value}")
        body.append(f"    connect \\EN {enable}")
        body.append("  end")
        replaced[first] = (last, body)

    # new cells go at the end of the module that holds the first rewritten flop, and their
    # wires at its start, because the RTLIL reader needs a wire declared before its first use
    module_start = None
    module_end = None
    if replaced:
        module_start = max(index for index in range(min(replaced)) if lines[index].startswith("module "))
        module_end = next(index for index in range(min(replaced), len(lines)) if lines[index] == "end")

    output = []
    index = 0
    while index < len(lines):
        if index in replaced:
            last, body = replaced[index]
            output.extend(body)
            index = last + 1
            continue
        if index == module_end:
            output.extend(added)
        output.append(lines[index])
        if index == module_start:
            output.extend(added_wires)
        index += 1

    with open(target, "w") as handle:
        handle.write("\n".join(output) + "\n")
    print(f"clock_enables.py: {count} flop cells behind {len(gates)} clock gates now take enables")


if __name__ == "__main__":
    main()
