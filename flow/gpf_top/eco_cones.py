#!/usr/bin/env python3
# Lists the cells that the ECO copies from the patched top's synthesized netlist into the
# routed database: the new registers and clock gates, the registers and clock gates whose
# function the patch changes, and the whole combinational fan-in of their data and enable pins. The cones end at
# registers, clock gates, macros, partitions, ports and tie cells, so every boundary net has
# a namesake in the routed database. The result is a Tcl file of lists for eco.tcl.
import argparse
import re
import sys

OUTPUTS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L"}
SEQUENTIAL = re.compile(r"^(DFF|SDF|DLL|DHL|ICG)")
DATA = ("D", "ENA")
TIE = re.compile(r"^TIE(HI|LO)")
CELL = re.compile(r"_ASAP7_75t_[RLS]+L?$")


def parse(path):
    """Instances as name -> (master, {pin: net}), and input and output ports."""
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    body = text[text.index(");") + 2:]
    inputs, outputs = set(), set()
    for kind, width, names in re.findall(r"^\s*(input|output)\s+(\[\d+:\d+\])?\s*([^;]+);", body, re.M):
        for name in names.split(","):
            name = name.strip()
            if width:
                high, low = map(int, width[1:-1].split(":"))
                bits = [f"{name}[{bit}]" for bit in range(min(high, low), max(high, low) + 1)]
            else:
                bits = [name]
            (inputs if kind == "input" else outputs).update(bits)
    instances = {}
    pattern = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.M | re.S)
    for master, name, pins in pattern.findall(body):
        if master in ("module", "input", "output", "wire", "assign"):
            continue
        connections = {}
        for pin, net in re.findall(r"\.(\w+)\(\s*([^()]*?)\s*\)", pins):
            bits = expand(net.replace("\\", "").strip())
            if len(bits) == 1 and not net.strip().startswith("{"):
                connections[pin] = bits[0]
            else:
                for index, bit in enumerate(reversed(bits)):
                    connections[f"{pin}[{index}]"] = bit
        instances[name.lstrip("\\")] = (master, connections)
    if re.search(r"^\s*assign\s", body, re.M):
        sys.exit("eco_cones.py: assign statements are not handled")
    return instances, inputs, outputs


def expand(value):
    """The bits of a connection, most significant first."""
    if value.startswith("{"):
        bits = []
        for part in value[1:-1].split(","):
            bits += expand(part.strip())
        return bits
    constant = re.fullmatch(r"(\d+)'([bh])([0-9a-fA-FxXzZ_]+)", value)
    if constant:
        width, base, digits = int(constant.group(1)), constant.group(2), constant.group(3).replace("_", "")
        number = int(digits, 2 if base == "b" else 16)
        return [f"1'b{(number >> bit) & 1}" for bit in reversed(range(width))]
    part = re.fullmatch(r"(.+)\[(\d+):(\d+)\]", value)
    if part:
        high, low = int(part.group(2)), int(part.group(3))
        step = -1 if high >= low else 1
        return [f"{part.group(1)}[{bit}]" for bit in range(high, low + step, step)]
    return [value]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("base", help="the synthesized top that the routed start database was made from")
    parser.add_argument("patched", help="the patched top's synthesized netlist")
    parser.add_argument("--changed", nargs="*", default=[], help="register name patterns whose function changed")
    parser.add_argument("--prefix", default="eco", help="name prefix of the copied gates and new nets")
    parser.add_argument("-o", "--out", required=True)
    options = parser.parse_args()

    base, _, _ = parse(options.base)
    patched, inputs, _ = parse(options.patched)

    # Kit cells drive from their output pins. A macro or partition pin is taken as the driver
    # of a net that no kit cell and no input port drives.
    drivers = {}
    for name, (master, pins) in patched.items():
        if CELL.search(master):
            for pin, net in pins.items():
                if pin in OUTPUTS:
                    drivers[net] = (name, pin)
    for name, (master, pins) in patched.items():
        if not CELL.search(master):
            for pin, net in pins.items():
                if net not in inputs and not net.startswith("1'b"):
                    drivers.setdefault(net, (name, pin))

    def is_register(name):
        return bool(SEQUENTIAL.match(patched[name][0]))

    # A register keeps its name from the RTL, but synthesis appends the kind of flop that it
    # inferred, which changes when the patch takes an enable off or puts one on. Such a
    # register is the base's own under the base's name.
    def stem(name):
        return name.split("$", 1)[0]

    base_registers = {stem(name): name for name in base if SEQUENTIAL.match(base[name][0])}
    renamed = {}
    for name in patched:
        if is_register(name) and name not in base and stem(name) in base_registers \
                and base_registers[stem(name)] not in patched:
            renamed[name] = base_registers[stem(name)]

    def routed(name):
        return renamed.get(name, name)

    new = sorted(name for name in patched if is_register(name) and routed(name) not in base)
    changed = sorted(name for name in patched if is_register(name) and routed(name) in base
                     and any(re.fullmatch(pattern.replace(".", r"\.").replace("*", ".*").replace("[", r"\[").replace("]", r"\]"), name)
                             for pattern in options.changed))
    kept = {routed(name) for name in patched}
    for name in base:
        if SEQUENTIAL.match(base[name][0]) and name not in kept:
            sys.exit(f"eco_cones.py: register {name} of the base is gone, which this ECO does not handle")
    for name in renamed:
        if name not in changed:
            sys.exit(f"eco_cones.py: {name} changed its kind of flop but is not listed as changed")

    # FAN-IN CONES
    cone = set()
    boundary = {}
    stack = []
    for name in new + changed:
        master, pins = patched[name]
        for pin, net in pins.items():
            if pin in OUTPUTS or pin in ("CLK", "SE", "SI") or (name in changed and pin not in DATA):
                continue
            stack.append(net)
    seen = set()
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        if net in inputs:
            boundary[net] = ("port", net)
            continue
        if net in ("1'b0", "1'b1") or net.startswith(("1'b", "'")):
            sys.exit(f"eco_cones.py: a constant ({net}) feeds the cone directly")
        if net not in drivers:
            sys.exit(f"eco_cones.py: net {net} has no driver")
        name, pin = drivers[net]
        master, pins = patched[name]
        if not CELL.search(master) or SEQUENTIAL.match(master):
            if routed(name) not in base and name not in new:
                sys.exit(f"eco_cones.py: {name} drives the cone and is in neither netlist")
            boundary[net] = ("pin", routed(name), pin)
            continue
        cone.add(name)
        if TIE.match(master):
            continue
        for input_pin, input_net in pins.items():
            if input_pin not in OUTPUTS:
                stack.append(input_net)

    # CLOCK AND SCAN PINS
    # A new flop or gate clocked like an existing one takes the net at that one's clock pin in
    # the routed database, which is a leaf of its tree. Siblings are sought among cells on the
    # same clock net, the one with the longest common name first.
    clock_loads = {}
    for name, (master, pins) in patched.items():
        if "CLK" in pins:
            clock_loads.setdefault(pins["CLK"], []).append(name)

    def sibling(name, net):
        existing = [other for other in clock_loads.get(net, []) if other in base and other != name]
        if not existing:
            return None
        return max(existing, key=lambda other: (len(common_prefix(other, name)), other))

    clocks = {}
    for name in new:
        net = patched[name][1]["CLK"]
        if net in drivers and drivers[net][0] in new:
            clocks[name] = ("pin", drivers[net][0], "GCLK")
        else:
            other = sibling(name, net)
            if other is None:
                sys.exit(f"eco_cones.py: no clocked cell of release 1.2 shares the clock of {name}")
            clocks[name] = ("pin", other, "CLK")

    with open(options.out, "w") as out:
        out.write("# Written by flow/gpf_top/eco_cones.py from the patched top's synthesized netlist\n")
        out.write(f"set eco_prefix {tcl_word(options.prefix)}\n")
        out.write(f"set eco_new_registers {{{tcl_list(new)}}}\n")
        out.write(f"set eco_changed_registers {{{tcl_list([routed(name) for name in changed])}}}\n")
        out.write("set eco_cells {\n")
        for name in sorted(new + changed) + sorted(cone):
            master, pins = patched[name]
            connections = []
            for pin, net in sorted(pins.items()):
                if name in changed and pin not in DATA:
                    kind = ("keep",)
                elif pin == "CLK" and name in clocks:
                    kind = clocks[name]
                elif pin in ("SE", "SI"):
                    kind = ("scan",)
                elif pin in OUTPUTS:
                    kind = ("new", net) if (name in new or name in cone) else ("keep",)
                elif net in boundary:
                    kind = boundary[net]
                    if kind[0] == "pin" and kind[1] in new:
                        kind = ("new", net)
                else:
                    kind = ("new", net)
                connections.append(f"{pin} {{{tcl_list(kind)}}}")
            role = "new" if name in new else ("changed" if name in changed else "cone")
            # Gate names of synthesis come again in every run, so the copied gates take a prefix.
            placed_name = f"{options.prefix}{name}" if role == "cone" else routed(name)
            out.write(f"  {{{tcl_word(placed_name)} {master} {role} {{{' '.join(connections)}}}}}\n")
        out.write("}\n")
    print(f"eco_cones.py: {len(new)} new and {len(changed)} changed registers and gates, {len(cone)} cone cells, "
          f"{len(boundary)} boundary nets")


def common_prefix(first, second):
    length = 0
    for a, b in zip(first, second):
        if a != b:
            break
        length += 1
    return first[:length]


def tcl_word(text):
    return re.sub(r"([\[\]$\\{}\" ])", r"\\\1", text)


def tcl_list(items):
    return " ".join(tcl_word(str(item)) for item in items)


if __name__ == "__main__":
    main()
