#!/usr/bin/env python3
"""Hold a placed DEF and its flow settings to the floorplan and scan targets of one level."""

import argparse
import fnmatch
import glob
import gzip
import os
import re
import sys
import tomllib


# LEF READING

def read_lef_macros(paths):
    macros = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            name = None
            pin = None
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    macros[name] = {"size": None, "class": "", "pins": {}}
                elif name and words[0] == "CLASS" and pin is None:
                    macros[name]["class"] = " ".join(words[1:]).rstrip(" ;")
                elif name and words[0] == "SIZE":
                    macros[name]["size"] = (float(words[1]), float(words[3]))
                elif name and words[0] == "PIN":
                    pin = words[1]
                    macros[name]["pins"][pin] = "INPUT"
                elif name and pin and words[0] == "DIRECTION":
                    macros[name]["pins"][pin] = words[1]
                elif name and pin and words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
                elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
                    name = None
    return macros


# DEF READING

def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    design = {"units": 1000, "die": None, "rows": [], "components": {}, "pins": {}, "nets": {}}
    section = None
    statement = ""
    with open(path) as handle:
        for raw in handle:
            line = raw.strip()
            if not line or line.startswith("#"):
                continue
            words = line.split()
            if section is None:
                if words[0] == "UNITS":
                    design["units"] = int(words[3])
                elif words[0] == "DIEAREA":
                    numbers = [int(word) for word in re.findall(r"-?\d+", line)]
                    design["die"] = numbers[:4]
                elif words[0] == "ROW":
                    x, y = int(words[3]), int(words[4])
                    count, step = int(words[7]), int(words[11])
                    design["rows"].append((x, y, x + count * step))
                elif words[0] in ("COMPONENTS", "PINS", "NETS"):
                    section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            statement += " " + line
            if not line.endswith(";"):
                continue
            text = statement.strip()
            statement = ""
            if section == "COMPONENTS":
                match = re.match(r"- (\S+) (\S+) .*?\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", text)
                if match:
                    name, master, _, x, y, orient = match.groups()
                    design["components"][unescape(name)] = {
                        "master": master, "x": int(x), "y": int(y), "orient": orient}
            elif section == "PINS":
                name = unescape(text.split()[1])
                layer = re.search(r"\+ LAYER (\S+)", text)
                place = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \)", text)
                use = re.search(r"\+ USE (\S+)", text)
                design["pins"][name] = {
                    "layer": layer.group(1) if layer else None,
                    "xy": (int(place.group(2)), int(place.group(3))) if place else None,
                    "use": use.group(1) if use else "SIGNAL"}
            elif section == "NETS":
                name = unescape(text.split()[1])
                pairs = re.findall(r"\( (\S+) (\S+) \)", text)
                design["nets"][name] = [(unescape(inst), pin) for inst, pin in pairs]
    return design


# FLOW SETTINGS

def read_make_variables(path):
    variables = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*(?:override\s+)?(?:export\s+)?(\w+)\s*[:?]?=\s*(.*)$", line)
            if match:
                variables[match.group(1)] = match.group(2).strip()
    return variables


# CHECKS

class Report:

    def __init__(self):
        self.failures = 0

    def item(self, passed, name, detail):
        print(f"{'pass' if passed else 'FAIL'}  {name}: {detail}")
        if not passed:
            self.failures += 1


def pin_edge(design, xy):
    x0, y0, x1, y1 = design["die"]
    distances = {"W": xy[0] - x0, "E": x1 - xy[0], "S": xy[1] - y0, "N": y1 - xy[1]}
    return min(distances, key=distances.get)


def check_outline(design, targets, report):
    x0, y0, x1, y1 = design["die"]
    width = (x1 - x0) / design["units"]
    height = (y1 - y0) / design["units"]
    if "aspect" in targets:
        aspect = width / height
        wanted = targets["aspect"]
        report.item(abs(aspect - wanted) <= targets.get("aspect_tolerance", 0.01) * wanted,
                    "outline aspect", f"{width:.2f} x {height:.2f} um, {aspect:.3f} against {wanted}")


def check_utilization(design, macros, targets, report):
    if "utilization_pct" not in targets:
        return
    units = design["units"]
    ys = sorted({y for _, y, _ in design["rows"]})
    row_height = ys[1] - ys[0]
    x_left = min(x for x, _, _ in design["rows"])
    x_right = max(x_end for _, _, x_end in design["rows"])
    core_area = (x_right - x_left) * (ys[-1] + row_height - ys[0]) / units / units
    cells = 0.0
    unknown = set()
    for component in design["components"].values():
        master = macros.get(component["master"])
        if master is None or master["size"] is None:
            unknown.add(component["master"])
            continue
        if "SPACER" in master["class"] or master["class"].startswith("CORE FILLER"):
            continue
        cells += master["size"][0] * master["size"][1]
    if unknown:
        report.item(False, "utilization", f"no LEF size for {sorted(unknown)[:5]}")
        return
    low, high = targets["utilization_pct"]
    percent = 100.0 * cells / core_area
    report.item(low <= percent <= high, "utilization",
                f"{percent:.1f}% of {core_area:.0f} um2 (cells, taps and macros), target {low} to {high}%")


def check_pins(design, targets, report):
    rules = targets.get("pin_edges", {})
    if not rules:
        return
    wrong = []
    unplaced = []
    for name, pin in design["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        edge_wanted = None
        for pattern, edge in rules.items():
            if fnmatch.fnmatchcase(name, pattern):
                edge_wanted = edge
                break
        if edge_wanted is None:
            wrong.append(f"{name} (no rule)")
            continue
        if pin["xy"] is None:
            unplaced.append(name)
            continue
        edge = pin_edge(design, pin["xy"])
        if edge != edge_wanted:
            wrong.append(f"{name} on {edge}, wanted {edge_wanted}")
    report.item(not wrong and not unplaced, "pin sides",
                f"{len(design['pins'])} pins; wrong {len(wrong)} {wrong[:4]}; unplaced {len(unplaced)} {unplaced[:4]}")
    span = targets.get("pin_span")
    if span:
        units = design["units"]
        x0, y0, x1, y1 = design["die"]
        low, high = span["from_um"], span["to_um"]
        axis = 0 if span["axis"] == "x" else 1
        outside = [name for name, pin in design["pins"].items()
                   if pin["use"] not in ("POWER", "GROUND") and pin["xy"] is not None
                   and not (low <= pin["xy"][axis] / units <= high)]
        report.item(not outside, "pin span",
                    f"signal pins within {low} to {high} um along {span['axis']}; outside {len(outside)} {outside[:4]}")
    layers = targets.get("pin_layers")
    if layers:
        other = sorted({pin["layer"] for pin in design["pins"].values()
                        if pin["use"] not in ("POWER", "GROUND") and pin["layer"] not in layers})
        report.item(not other, "pin layers", f"signal pins on {layers}; others seen {other}")


def check_macros(design, macros, targets, report):
    rules = targets.get("macro_orient", {})
    for pattern, allowed in rules.items():
        found = [(name, component) for name, component in design["components"].items()
                 if fnmatch.fnmatchcase(name, pattern)]
        if not found:
            report.item(False, f"macro {pattern}", "matches no instance")
            continue
        for name, component in found:
            report.item(component["orient"] in allowed, f"macro {name}",
                        f"{component['master']} {component['orient']} at "
                        f"({component['x'] / design['units']:.2f}, {component['y'] / design['units']:.2f}), allowed {allowed}")
    halo = targets.get("macro_keepout_um")
    if halo is None:
        return
    units = design["units"]
    blocks = []
    for name, component in design["components"].items():
        master = macros.get(component["master"])
        if master and master["class"].startswith("BLOCK"):
            width, height = master["size"]
            if component["orient"] in ("E", "W", "FE", "FW"):
                width, height = height, width
            x, y = component["x"] / units, component["y"] / units
            blocks.append((name, x, y, x + width, y + height))
    # Rows, not cells, are held to the keep-out, so that the check means the same at global placement.
    ys = sorted({y for _, y, _ in design["rows"]})
    row_height = (ys[1] - ys[0]) / units if len(ys) > 1 else 0.27
    intruders = []
    for x, y, x_end in design["rows"]:
        rx0, ry0, rx1, ry1 = x / units, y / units, x_end / units, y / units + row_height
        for block in blocks:
            _, bx0, by0, bx1, by1 = block
            if rx1 > bx0 - halo + 1e-3 and rx0 < bx1 + halo - 1e-3 and ry1 > by0 - halo + 1e-3 and ry0 < by1 + halo - 1e-3:
                intruders.append(f"row at y {ry0:.2f} x {rx0:.2f}..{rx1:.2f} near {block[0]}")
                break
    report.item(not intruders, "macro keep-outs",
                f"{len(blocks)} macros, rows kept {halo} um clear; rows inside {len(intruders)} {intruders[:2]}")
    gaps = targets.get("channel_max_um")
    if gaps is not None:
        pattern = targets.get("channel_macros", "*")
        row_blocks = [block for block in blocks if fnmatch.fnmatchcase(block[0], pattern)]
        widest = 0.0
        for first in row_blocks:
            for second in row_blocks:
                if first is second:
                    continue
                overlap_y = min(first[4], second[4]) - max(first[2], second[2])
                gap_x = second[1] - first[3]
                if overlap_y > 0 and gap_x > 0:
                    widest = max(widest, gap_x)
        report.item(0 < widest <= gaps, "channels", f"widest channel between {pattern} is {widest:.2f} um, limit {gaps}")


def check_layers(variables, targets, report):
    for name, wanted in targets.get("settings", {}).items():
        seen = variables.get(name)
        report.item(seen == str(wanted), f"setting {name}", f"{seen} against {wanted}")


def trace_chains(design, macros, targets, report, segment_lengths):
    chains = targets.get("scan_chains")
    if not chains:
        return None
    scan_cells = tuple(targets.get("scan_cells", ["SDFH"]))
    lockup_cells = tuple(targets.get("lockup_cells", ["DLL"]))
    buffer_pins = {"A": "Y"}
    loads = {}
    drivers = {}
    for net, pins in design["nets"].items():
        for inst, pin in pins:
            if inst == "PIN":
                loads.setdefault(net, []).append((inst, pin))
                continue
            component = design["components"].get(inst)
            if component is None:
                continue
            master = macros.get(component["master"], {"pins": {}})
            if master["pins"].get(pin, "INPUT") == "OUTPUT":
                drivers.setdefault(net, []).append((inst, pin))
            else:
                loads.setdefault(net, []).append((inst, pin))
    net_of = {}
    for net, pins in design["nets"].items():
        for inst, pin in pins:
            net_of[(inst, pin)] = net
    lengths = []
    lockups = []
    broken = []
    for index in range(chains):
        start = ("PIN", f"scan_in[{index}]")
        net = net_of.get(start)
        length = 0
        chain_lockups = 0
        visited = set()
        end = None
        while net is not None and net not in visited:
            visited.add(net)
            step = None
            frontier = [net]
            seen_nets = {net}
            candidates = []
            while frontier:
                current = frontier.pop()
                for inst, pin in loads.get(current, []):
                    if inst == "PIN":
                        if pin.startswith("scan_out"):
                            candidates.append(("end", pin))
                        continue
                    component = design["components"].get(inst)
                    if component is None:
                        continue
                    master = component["master"]
                    if master.startswith(scan_cells) and pin == "SI":
                        candidates.append(("flop", (inst, "QN")))
                    elif master.startswith(lockup_cells) and pin == "D":
                        candidates.append(("lockup", (inst, "Q")))
                    elif macros.get(master, {}).get("class", "").startswith("BLOCK") and pin.startswith("scan_in"):
                        candidates.append(("block", (inst, pin)))
                    elif master.startswith(("BUF", "HB", "INV")) and pin in buffer_pins:
                        following = net_of.get((inst, buffer_pins[pin]))
                        if following and following not in seen_nets:
                            seen_nets.add(following)
                            frontier.append(following)
            if len(candidates) != 1:
                if len(candidates) > 1:
                    broken.append(f"chain {index} forks after {length} flops: {candidates[:3]}")
                break
            kind, target = candidates[0]
            if kind == "end":
                end = target
                break
            if kind == "flop":
                length += 1
                step = target
            elif kind == "lockup":
                chain_lockups += 1
                step = target
            else:
                inst, pin = target
                inner = segment_lengths.get(pin) if segment_lengths else None
                if inner is None:
                    broken.append(f"chain {index}: no length for {inst}/{pin}")
                    inner = 0
                length += inner
                step = (inst, pin.replace("scan_in", "scan_out"))
            net = net_of.get(step)
        if end != f"scan_out[{index}]":
            broken.append(f"chain {index} ends at {end} after {length} flops")
        lengths.append(length)
        lockups.append(chain_lockups)
    report.item(not broken, "scan chains traced", f"{chains} chains; broken {broken[:4]}")
    if lengths and min(lengths) > 0:
        spread = 100.0 * (max(lengths) - min(lengths)) / min(lengths)
        limit = targets.get("chain_spread_pct", 3.0)
        report.item(spread <= limit, "chain balance",
                    f"lengths {min(lengths)} to {max(lengths)}, spread {spread:.2f}% (limit {limit}%)")
    else:
        report.item(False, "chain balance", f"lengths {lengths}")
    wanted_lockups = targets.get("lockups_per_chain")
    if wanted_lockups is not None:
        report.item(all(count >= wanted_lockups for count in lockups), "lockup latches",
                    f"per chain {lockups}, at least {wanted_lockups}")
    print("chain lengths " + " ".join(str(length) for length in lengths))
    return lengths


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--config", required=True, help="the level's flow config.mk")
    parser.add_argument("--targets", default=os.path.join(os.path.dirname(__file__), "floorplan_targets.toml"))
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--segments", help="file of 'scan_inN LENGTH' lines for a hardened block's chain segments")
    arguments = parser.parse_args()

    with open(arguments.targets, "rb") as handle:
        all_targets = tomllib.load(handle)
    if arguments.level not in all_targets:
        print(f"FAIL  no targets for {arguments.level}")
        return 1
    targets = all_targets[arguments.level]

    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
    lefs = sorted(glob.glob(os.path.join(platform, "*.lef"))) + arguments.lef
    macros = read_lef_macros(lefs)
    design = read_def(arguments.def_file)
    variables = read_make_variables(arguments.config)
    segments = {}
    if arguments.segments:
        with open(arguments.segments) as handle:
            for line in handle:
                words = line.split()
                if len(words) == 2:
                    segments[words[0]] = int(words[1])

    report = Report()
    if design["die"] is None or not design["components"]:
        report.item(False, "def", f"{arguments.def_file} has no die area or no components")
    else:
        check_outline(design, targets, report)
        check_utilization(design, macros, targets, report)
        check_pins(design, targets, report)
        check_macros(design, macros, targets, report)
        check_layers(variables, targets, report)
        trace_chains(design, macros, targets, report, segments)
    verdict = "FLOORPLAN CHECK PASS" if report.failures == 0 else f"FLOORPLAN CHECK FAIL ({report.failures})"
    print(verdict)
    return 0 if report.failures == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
