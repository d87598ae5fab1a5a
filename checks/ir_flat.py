#!/usr/bin/env python3
"""One flat DEF of the routed hierarchy's supply grid and cells, with the power of every cell
and the bump sources, for a static IR-drop analysis of both levels at once."""

import argparse
import csv
import os
import re
import sys
import tomllib

# DEF orientations as mirror flags (x, y)
MIRRORS = {"N": (0, 0), "FN": (1, 0), "FS": (0, 1), "S": (1, 1)}
NAMES = {flags: name for name, flags in MIRRORS.items()}
LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"]
PROBE_SIZE = 100  # DEF units
TOKEN = re.compile(r"\(|\)|[^\s()]+")


class DefError(Exception):
    pass


def statements(lines, end):
    """Statements of a DEF section, each from its '-' to its ';', as token lists."""
    current = []
    for line in lines:
        if line.strip() == end:
            if current:
                raise DefError(f"statement left open before {end}")
            return
        current.extend(TOKEN.findall(line))
        if current and current[-1] == ";":
            if current[0] != "-":
                raise DefError(f"unexpected statement: {' '.join(current[:8])}")
            yield current
            current = []
    raise DefError(f"no {end}")


def read_def(path, keep_nets):
    design = {"vias": {}, "components": [], "nets": {}, "header": []}
    with open(path) as handle:
        lines = iter(handle)
        for line in lines:
            words = line.split()
            if not words:
                continue
            key = words[0]
            if key in ("VERSION", "DIVIDERCHAR", "BUSBITCHARS", "UNITS"):
                design["header"].append(line.strip())
            elif key == "DESIGN":
                design["name"] = words[1]
            elif key == "DIEAREA":
                numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
                if len(numbers) != 4:
                    raise DefError(f"{path}: die area is not a rectangle")
                design["die"] = numbers
            elif key == "VIAS":
                for tokens in statements(lines, "END VIAS"):
                    design["vias"][tokens[1]] = tokens
            elif key == "COMPONENTS":
                for tokens in statements(lines, "END COMPONENTS"):
                    design["components"].append(component(tokens, path))
            elif key == "SPECIALNETS":
                for tokens in statements(lines, "END SPECIALNETS"):
                    if tokens[1] in keep_nets:
                        design["nets"][tokens[1]] = special_wires(tokens, path)
    for part in ("name", "die"):
        if part not in design:
            raise DefError(f"{path}: no {part}")
    if not any(line.startswith("UNITS") for line in design["header"]):
        raise DefError(f"{path}: no UNITS")
    missing = [net for net in keep_nets if net not in design["nets"]]
    if missing:
        raise DefError(f"{path}: no special net {' '.join(missing)}")
    return design


def component(tokens, path):
    name, master = tokens[1], tokens[2]
    for index, token in enumerate(tokens):
        if token in ("PLACED", "FIXED", "COVER") and tokens[index - 1] == "+":
            if tokens[index + 1] != "(" or tokens[index + 4] != ")":
                break
            return {"name": name, "master": master, "status": token,
                    "x": int(tokens[index + 2]), "y": int(tokens[index + 3]), "orient": tokens[index + 5]}
    raise DefError(f"{path}: component {name} is not placed")


def special_wires(tokens, path):
    """Wire pieces of one special net: layer, width, shape, kind and a list of points and vias."""
    wires = []
    index = 2
    kind = None
    while index < len(tokens) and tokens[index] != "+":
        index += 1
    while index < len(tokens) and tokens[index] != ";":
        token = tokens[index]
        if token == "+" and tokens[index + 1] == "USE":
            index += 3
            continue
        if token == "+" and tokens[index + 1] in ("ROUTED", "FIXED", "COVER"):
            kind = tokens[index + 1]
            index += 2
        elif token == "NEW" and kind:
            index += 1
        else:
            raise DefError(f"{path}: net {tokens[1]}: cannot read '{' '.join(tokens[index:index + 6])}'")
        wire = {"kind": kind, "layer": tokens[index], "width": int(tokens[index + 1]), "shape": None, "items": []}
        index += 2
        if tokens[index] == "+" and tokens[index + 1] == "SHAPE":
            wire["shape"] = tokens[index + 2]
            index += 3
        if tokens[index] == "+":
            raise DefError(f"{path}: net {tokens[1]}: cannot read '{' '.join(tokens[index:index + 6])}'")
        last = None
        while tokens[index] not in ("NEW", "+", ";"):
            if tokens[index] == "(":
                if tokens[index + 3] != ")":
                    raise DefError(f"{path}: net {tokens[1]}: point with an extension or mask")
                x, y = tokens[index + 1], tokens[index + 2]
                x = last[0] if x == "*" else int(x)
                y = last[1] if y == "*" else int(y)
                last = (x, y)
                wire["items"].append(("point", x, y))
                index += 4
            elif re.fullmatch(r"[A-Za-z_][\w.\[\]]*", tokens[index]) and tokens[index] not in ("MASK", "DO"):
                wire["items"].append(("via", tokens[index]))
                index += 1
            else:
                raise DefError(f"{path}: net {tokens[1]}: cannot read '{' '.join(tokens[index:index + 6])}'")
        if not wire["items"]:
            raise DefError(f"{path}: net {tokens[1]}: empty wire")
        wires.append(wire)
    return wires


def via_is_symmetric(tokens):
    """True where a via looks the same mirrored in x and in y about its origin."""
    if "VIARULE" in tokens:
        return not any(word in tokens for word in ("ORIGIN", "OFFSET", "PATTERN"))
    if "POLYGON" in tokens:
        return False
    rects = {}
    for index, token in enumerate(tokens):
        if token == "RECT":
            layer = tokens[index + 1]
            x1, y1, x2, y2 = (int(tokens[index + offset]) for offset in (3, 4, 7, 8))
            rects.setdefault(layer, set()).add((min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
    if not rects:
        return False
    for shapes in rects.values():
        mirrored_x = {(-x2, y1, -x1, y2) for x1, y1, x2, y2 in shapes}
        mirrored_y = {(x1, -y2, x2, -y1) for x1, y1, x2, y2 in shapes}
        if mirrored_x != shapes or mirrored_y != shapes:
            return False
    return True


def via_layers(tokens):
    if "LAYERS" in tokens:
        index = tokens.index("LAYERS")
        return set(tokens[index + 1:index + 4])
    return {tokens[index + 1] for index, token in enumerate(tokens) if token == "RECT"}


def rank(layer):
    return LAYERS.index(layer) if layer in LAYERS else -1


def probe_lef(layer, size):
    text = ["VERSION 5.8 ;", 'BUSBITCHARS "[]" ;', 'DIVIDERCHAR "/" ;']
    for net, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        text += [f"MACRO IR_PROBE_{net}", "  CLASS BLOCK ;", "  ORIGIN 0 0 ;", f"  SIZE {size} BY {size} ;",
                 f"  PIN {net}", "    DIRECTION INOUT ;", f"    USE {use} ;", "    PORT", f"      LAYER {layer} ;",
                 f"        RECT 0 0 {size} {size} ;", "    END", f"  END {net}", f"END IR_PROBE_{net}"]
    return "\n".join(text + ["END LIBRARY", ""])


def read_sizes(lefs):
    sizes = {}
    for path in lefs:
        macro = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    macro = words[1]
                elif words[:1] == ["SIZE"] and macro:
                    sizes[macro] = (round(float(words[1]) * 1000), round(float(words[3]) * 1000))
                elif words[:1] == ["END"] and len(words) > 1 and words[1] == macro:
                    macro = None
    return sizes


def read_power(path):
    powers = {}
    with open(path, newline="") as handle:
        reader = csv.DictReader(handle, delimiter="\t")
        if not reader.fieldnames or "instance" not in reader.fieldnames or "total_w" not in reader.fieldnames:
            raise ValueError(f"{path}: no instance and total_w columns")
        for row in reader:
            powers[row["instance"]] = (row["cell"], float(row["total_w"]))
    if not powers:
        raise ValueError(f"{path}: no rows")
    return powers


def read_config(paths):
    """SRAM powers in watts by cell, from the [power] macro_mw tables."""
    macros = {}
    for path in paths:
        with open(path, "rb") as handle:
            power = tomllib.load(handle).get("power", {})
        for cell, milliwatts in power.get("macro_mw", {}).items():
            macros[cell] = float(milliwatts) * 1e-3
    return macros


def read_sources(path):
    with open(path, "rb") as handle:
        sources = tomllib.load(handle).get("power", {}).get("sources", {})
    if not sources.get("VDD") or not sources.get("VSS"):
        raise ValueError(f"{path}: no [power] sources.VDD and sources.VSS")
    return sources


def plain(name):
    return name.replace("\\", "")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--partition-def", required=True)
    parser.add_argument("--partition-master", default="gpf_bank")
    parser.add_argument("--lef", action="append", default=[], help="LEF whose MACRO sizes place the cells")
    parser.add_argument("--top-power", help="the top's instances.tsv; without it the top's cells draw nothing")
    parser.add_argument("--partition-power", required=True)
    parser.add_argument("--config", action="append", default=[], help="sign-off configuration with [power] macro_mw")
    parser.add_argument("--sources", required=True, help="TOML file with [power] sources.VDD and sources.VSS")
    parser.add_argument("--source-size", type=float, default=2.0, help="side of each source square in um")
    parser.add_argument("--supply", type=float, default=0.7)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    nets = ("VDD", "VSS")
    try:
        top = read_def(arguments.top_def, nets)
        bank = read_def(arguments.partition_def, nets)
        sizes = read_sizes(arguments.lef)
        macros = read_config(arguments.config)
        sources = read_sources(arguments.sources)
        bank_power = read_power(arguments.partition_power)
        top_power = read_power(arguments.top_power) if arguments.top_power else None
    except (OSError, ValueError, DefError, KeyError, IndexError, tomllib.TOMLDecodeError) as error:
        print(f"FAIL  inputs: {error}")
        return 1

    placed = [item for item in top["components"] if item["master"] == arguments.partition_master]
    if not placed:
        print(f"FAIL  the top places no {arguments.partition_master}")
        return 1
    x0, y0, x1, y1 = bank["die"]
    width, height = x1 - x0, y1 - y0

    # VIAS
    # A partition via whose name the top already gives to another shape is renamed.
    vias = dict(top["vias"])
    via_names = {}
    for name, tokens in bank["vias"].items():
        if name in vias and vias[name] != tokens:
            new = f"{arguments.partition_master}_{name}"
            via_names[name] = new
            vias[new] = [tokens[0], new] + tokens[2:]
        else:
            via_names[name] = name
            vias[name] = tokens
    mirrored = any(MIRRORS.get(item["orient"]) != (0, 0) for item in placed)
    used = {entry[1] for net in nets for wire in bank["nets"][net] for entry in wire["items"] if entry[0] == "via"}
    for name in sorted(used):
        if name not in bank["vias"]:
            print(f"FAIL  partition via {name} is not in its VIAS section, so it cannot be mirrored")
            return 1
        if mirrored and not via_is_symmetric(bank["vias"][name]):
            print(f"FAIL  partition via {name} is not symmetric and would need a mirrored copy")
            return 1

    # COMPONENTS
    # The partitions' own cells take the place of the four blocks, named under each instance.
    components = []
    powers = []
    unpowered = []
    partition_names = {item["name"] for item in placed}
    for item in top["components"]:
        if item["name"] in partition_names:
            continue
        components.append(item)
        if top_power is not None:
            entry = top_power.get(plain(item["name"]))
            if entry is None:
                unpowered.append(item["name"])
                continue
            watts = entry[1] + macros.get(item["master"], 0.0)
        else:
            watts = 0.0
        powers.append((plain(item["name"]), watts, "top"))

    for instance in placed:
        flags = MIRRORS.get(instance["orient"])
        if flags is None:
            print(f"FAIL  {instance['name']} has orientation {instance['orient']}, not one of {' '.join(MIRRORS)}")
            return 1
        for item in bank["components"]:
            cell_flags = MIRRORS.get(item["orient"])
            size = sizes.get(item["master"])
            if cell_flags is None or size is None:
                print(f"FAIL  {item['name']}: orientation {item['orient']}, size {'known' if size else 'not in the LEFs'}")
                return 1
            x = item["x"] - x0
            y = item["y"] - y0
            if flags[0]:
                x = width - x - size[0]
            if flags[1]:
                y = height - y - size[1]
            # A mirrored partition mirrors each of its cells again, so the flags add.
            orient = NAMES[(flags[0] ^ cell_flags[0], flags[1] ^ cell_flags[1])]
            name = f"{instance['name']}/{item['name']}"
            components.append({"name": name, "master": item["master"], "status": item["status"],
                               "x": instance["x"] + x, "y": instance["y"] + y, "orient": orient})
            entry = bank_power.get(plain(item["name"]))
            if entry is None:
                unpowered.append(name)
                continue
            powers.append((plain(name), entry[1] + macros.get(item["master"], 0.0), instance["name"]))

    listed = {plain(item["name"]) for item in bank["components"]}
    stray = [name for name in bank_power if name not in listed]
    if top_power is not None:
        listed = {plain(item["name"]) for item in top["components"]}
        stray += [name for name in top_power if name not in listed]
    if unpowered or stray:
        print(f"FAIL  {len(unpowered)} cells have no power row (first {unpowered[:3]}), "
              f"{len(stray)} power rows name no cell (first {stray[:3]})")
        return 1

    # JUNCTIONS
    # A probe without power, with one pin on the partitions' top layer, stands on each of the
    # top's vias down to that layer, so that the analysis reports the voltage where the levels meet.
    bank_top = max((wire["layer"] for net in nets for wire in bank["nets"][net]), key=rank)
    if rank(bank_top) < 0 or rank(bank_top) + 1 >= len(LAYERS):
        print(f"FAIL  the partition's grid ends on {bank_top}")
        return 1
    meeting = {bank_top, LAYERS[rank(bank_top) + 1]}
    junctions = []
    for net in nets:
        for wire in top["nets"][net]:
            point = None
            for entry in wire["items"]:
                if entry[0] == "point":
                    point = entry[1:]
                    continue
                if point is None or meeting - via_layers(top["vias"].get(entry[1], [])):
                    continue
                for instance in placed:
                    if instance["x"] <= point[0] <= instance["x"] + width and instance["y"] <= point[1] <= instance["y"] + height:
                        junctions.append((f"ir_junction_{net}_{instance['name']}_{len(junctions)}", net, instance["name"], point))
    for partition in partition_names:
        for net in nets:
            if not any(entry[1] == net and entry[2] == partition for entry in junctions):
                print(f"FAIL  no via of the top's {net} reaches {bank_top} over {partition}")
                return 1
    half = PROBE_SIZE // 2
    for name, net, _, (x, y) in junctions:
        components.append({"name": name, "master": f"IR_PROBE_{net}", "status": "FIXED",
                           "x": x - half, "y": y - half, "orient": "N"})

    # SUPPLY NETS
    def place(instance, x, y):
        flags = MIRRORS[instance["orient"]]
        x -= x0
        y -= y0
        if flags[0]:
            x = width - x
        if flags[1]:
            y = height - y
        return instance["x"] + x, instance["y"] + y

    os.makedirs(arguments.out, exist_ok=True)
    with open(os.path.join(arguments.out, "flat.def"), "w") as out:
        for line in top["header"]:
            if line.startswith("UNITS"):
                out.write(f"DESIGN {top['name']} ;\n")
            out.write(line + "\n")
        out.write("DIEAREA ( {} {} ) ( {} {} ) ;\n".format(*top["die"]))
        out.write(f"VIAS {len(vias)} ;\n")
        for tokens in vias.values():
            out.write("    " + " ".join(tokens) + "\n")
        out.write("END VIAS\n")
        out.write(f"COMPONENTS {len(components)} ;\n")
        for item in components:
            out.write(f"    - {item['name']} {item['master']} + {item['status']} ( {item['x']} {item['y']} ) {item['orient']} ;\n")
        out.write("END COMPONENTS\n")
        out.write(f"SPECIALNETS {len(nets)} ;\n")
        for net in nets:
            out.write(f"    - {net} ( * {net} ) + USE {'POWER' if net == 'VDD' else 'GROUND'}\n")
            kind = None
            pieces = [(None, wire) for wire in top["nets"][net]]
            pieces += [(instance, wire) for instance in placed for wire in bank["nets"][net]]
            for instance, wire in pieces:
                lead = "NEW" if wire["kind"] == kind else f"+ {wire['kind']}"
                kind = wire["kind"]
                text = [lead, wire["layer"], str(wire["width"])]
                if wire["shape"]:
                    text += ["+ SHAPE", wire["shape"]]
                for entry in wire["items"]:
                    if entry[0] == "via":
                        text.append(entry[1] if instance is None else via_names[entry[1]])
                    else:
                        x, y = (entry[1], entry[2]) if instance is None else place(instance, entry[1], entry[2])
                        text.append(f"( {x} {y} )")
                out.write("      " + " ".join(text) + "\n")
            out.write("    ;\n")
        out.write("END SPECIALNETS\n")
        out.write("END DESIGN\n")

    with open(os.path.join(arguments.out, "junctions.lef"), "w") as out:
        out.write(probe_lef(bank_top, PROBE_SIZE / 1000))
    with open(os.path.join(arguments.out, "junctions.tsv"), "w") as out:
        out.write("instance\tnet\tpartition\n")
        for name, net, partition, _ in junctions:
            out.write(f"{name}\t{net}\t{partition}\n")

    with open(os.path.join(arguments.out, "power.tsv"), "w") as out:
        out.write("instance\twatts\tlevel\n")
        for name, watts, level in powers:
            out.write(f"{name}\t{watts:.6e}\t{level}\n")

    # SOURCES
    # The analysis feeds each net at its top layer, so every source must lie on that layer.
    for net in nets:
        highest = max((wire["layer"] for wire in top["nets"][net]), key=rank)
        layers = {source[0] for source in sources[net]}
        if layers != {highest}:
            print(f"FAIL  {net} sources lie on {' '.join(sorted(layers))}, the grid's top layer is {highest}")
            return 1
        volts = arguments.supply if net == "VDD" else 0.0
        with open(os.path.join(arguments.out, f"{net}.vsrc"), "w") as out:
            for _, x, y in sources[net]:
                out.write(f"{x},{y},{arguments.source_size},{volts}\n")

    by_level = {}
    for _, watts, level in powers:
        by_level[level] = by_level.get(level, 0.0) + watts
    print(f"flat design: {len(components) - len(junctions)} cells, {len(placed)} partitions, {len(vias)} vias, "
          f"{sum(len(top['nets'][net]) + len(placed) * len(bank['nets'][net]) for net in nets)} supply wires")
    for level, watts in sorted(by_level.items()):
        print(f"power {level}: {1000 * watts:.3f} mW")
    print(f"sources: {len(sources['VDD'])} VDD, {len(sources['VSS'])} VSS, {arguments.source_size} um squares")
    print(f"junction probes: {len(junctions)} on {bank_top}")
    if top_power is None:
        print("note: no power file of the top, so its cells draw nothing")
    return 0


if __name__ == "__main__":
    sys.exit(main())
