#!/usr/bin/env python3
"""Set the activity of every net of a SAIF scope on the pins of that net, as Tcl for static timing."""

import argparse
import re
import sys


NET = re.compile(r"\((\S+) \(T0 (\d+)\) \(T1 (\d+)\) \(TX (\d+)\) \(TC (\d+)\)")


def sta_name(saif_name):
    # SAIF escapes dots inside a name, and the timer wants only the brackets escaped.
    return saif_name.replace("\\.", ".")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("saif")
    parser.add_argument("--scope", required=True, help="instance path of the design in the SAIF, such as gpf_tb/dut")
    parser.add_argument("--clock", required=True, help="clock whose period counts the activity")
    parser.add_argument("--period", type=float, required=True, help="that clock's period in ns")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    scope = arguments.scope.split("/")
    path = []
    duration = None
    unit_ns = 1.0
    nets = 0
    unknown = 0
    in_net = False
    with open(arguments.saif) as handle, open(arguments.output, "w") as output:
        for line in handle:
            line = line.strip()
            if line.startswith("(TIMESCALE"):
                value, unit = re.match(r"\(TIMESCALE (\d+) (\w+)\)", line).groups()
                unit_ns = int(value) * {"ns": 1.0, "ps": 1e-3, "fs": 1e-6, "us": 1e3}[unit]
            elif line.startswith("(DURATION"):
                duration = int(line.split()[1].rstrip(")")) * unit_ns
            elif line.startswith("(INSTANCE"):
                path.append(line.split(maxsplit=1)[1])
            elif line == "(NET":
                in_net = True
            elif line == ")" and in_net:
                in_net = False
            elif line == ")" and path:
                path.pop()
            else:
                match = NET.match(line)
                if not match or path[:len(scope)] != scope:
                    continue
                name, low, high, unknown_time, toggles = match.groups()
                low, high, unknown_time, toggles = int(low), int(high), int(unknown_time), int(toggles)
                if unknown_time > 0:
                    unknown += 1
                known = low + high
                duty = high / known if known else 0.5
                cycles = duration / arguments.period
                inner = "/".join(sta_name(part) for part in path[len(scope):] + [name])
                output.write(f"set_power_activity -pins [get_pins -quiet -of_objects [get_nets -quiet {{{inner}}}]] "
                             f"-activity {toggles / cycles:.6g} -duty {duty:.4f} -clock {arguments.clock}\n")
                nets += 1
    if duration is None or nets == 0:
        print(f"FAIL  no nets under {arguments.scope} in {arguments.saif}")
        return 1
    print(f"{nets} nets over {duration:.1f} ns, {unknown} of them unknown for part of it")
    return 0


if __name__ == "__main__":
    sys.exit(main())
