import glob
import gzip
import os
import re


KIT_LEF_DIR = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
PHYSICAL_ONLY = ("TAPCELL", "FILLER", "DECAP")


class Netlist:

    def __init__(self):
        self.cells = {}       # instance: (master, {pin: net})
        self.ports = {}       # port bit: direction
        self.port_nets = {}   # port bit: net
        self.directions = {}  # master: {pin: direction}
        self.classes = {}     # master: LEF class
        self.name = None
        self._drivers = None
        self._loads = None

    def kit_cell(self, master):
        return "_ASAP7_75t_" in master

    def logic_cell(self, master):
        return self.kit_cell(master) and not master.startswith(PHYSICAL_ONLY)

    def direction(self, master, pin):
        pins = self.directions.get(master, {})
        if pin in pins:
            return pins[pin]
        return pins.get(re.sub(r"\[\d+\]$", "", pin), "INPUT")

    def index(self):
        if self._drivers is not None:
            return
        self._drivers = {}
        self._loads = {}
        for name, (master, pins) in self.cells.items():
            for pin, net in pins.items():
                if net is None:
                    continue
                if self.direction(master, pin) == "OUTPUT":
                    self._drivers.setdefault(net, []).append((name, pin))
                else:
                    self._loads.setdefault(net, []).append((name, pin))
        for port, net in self.port_nets.items():
            if self.ports[port] == "input":
                self._drivers.setdefault(net, []).append(("PIN", port))
            else:
                self._loads.setdefault(net, []).append(("PIN", port))

    def drivers(self, net):
        self.index()
        return self._drivers.get(net, [])

    def loads(self, net):
        self.index()
        return self._loads.get(net, [])


# LEF

def read_lef(netlist, paths):
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            master = None
            pin = None
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    master = words[1]
                    netlist.directions[master] = {}
                    netlist.classes[master] = ""
                elif master and pin is None and words[0] == "CLASS":
                    netlist.classes[master] = " ".join(words[1:]).rstrip(" ;")
                elif master and words[0] == "PIN":
                    pin = words[1]
                    netlist.directions[master][pin] = "INPUT"
                elif master and pin and words[0] == "DIRECTION":
                    netlist.directions[master][pin] = words[1]
                elif words[0] == "END" and len(words) > 1:
                    if pin and words[1] == pin:
                        pin = None
                    elif master and words[1] == master:
                        master = None


def kit_lefs(extra=()):
    return sorted(glob.glob(os.path.join(KIT_LEF_DIR, "*.lef"))) + list(extra)


# VERILOG

def _clean(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name.strip()


def _split_top(text, separator=","):
    parts = []
    depth = 0
    current = ""
    escaped = False
    for char in text:
        if escaped:
            current += char
            if char.isspace():
                escaped = False
            continue
        if char == "\\":
            escaped = True
        elif char in "({":
            depth += 1
        elif char in ")}":
            depth -= 1
        if char == separator and depth == 0:
            parts.append(current)
            current = ""
        else:
            current += char
    if current.strip():
        parts.append(current)
    return parts


def _expression_bits(text, buses):
    """Bits of a connection, most significant first."""
    text = text.strip()
    if not text:
        return []
    if text.startswith("{"):
        bits = []
        for part in _split_top(text[1:text.rindex("}")]):
            bits += _expression_bits(part, buses)
        return bits
    constant = re.fullmatch(r"(\d+)'[bB]([01xzXZ_]+)", text)
    if constant:
        return [f"1'b{bit}" for bit in constant.group(2).replace("_", "")]
    if not text.startswith("\\"):
        part = re.fullmatch(r"(\w+)\s*\[(\d+):(\d+)\]", text)
        if part:
            name, high, low = part.group(1), int(part.group(2)), int(part.group(3))
            step = -1 if high >= low else 1
            return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
        if text in buses:
            high, low = buses[text]
            step = -1 if high >= low else 1
            return [f"{text}[{bit}]" for bit in range(high, low + step, step)]
    return [_clean(text)]


def read_verilog(path, top=None):
    """Every module of the file as a Netlist, and the name of the top module."""
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    modules = {}
    order = []
    for match in re.finditer(r"\bmodule\s+(\S+)\s*\((.*?)\);(.*?)\bendmodule", text, flags=re.S):
        name = _clean(match.group(1))
        modules[name] = _read_module(match.group(3))
        order.append(name)
    if not modules:
        raise ValueError(f"{path}: no module")
    instantiated = {master for module in modules.values() for master, _ in module.cells.values()}
    if top is None:
        tops = [name for name in order if name not in instantiated]
        top = tops[-1] if tops else order[-1]
    return modules, top


def _read_module(body):
    netlist = Netlist()
    buses = {}
    statements = _split_top(body, ";")
    for statement in statements:
        statement = statement.strip()
        if not statement:
            continue
        declaration = re.match(r"(input|output|inout|wire)\s+(?:\[(\d+):(\d+)\]\s+)?(.*)$", statement, flags=re.S)
        if declaration:
            kind, high, low, names = declaration.groups()
            for name in _split_top(names):
                name = _clean(name)
                if high is not None:
                    buses[name] = (int(high), int(low))
                    step = -1 if int(high) >= int(low) else 1
                    bits = [f"{name}[{bit}]" for bit in range(int(high), int(low) + step, step)]
                else:
                    bits = [name]
                if kind in ("input", "output", "inout"):
                    for bit in bits:
                        netlist.ports[bit] = kind
                        netlist.port_nets[bit] = bit
            continue
        if statement.startswith("assign"):
            left, right = statement[len("assign"):].split("=", 1)
            left_bits = _expression_bits(left, buses)
            right_bits = _expression_bits(right, buses)
            for index, (target, source) in enumerate(zip(left_bits, right_bits)):
                netlist.cells[f"assign:{target}"] = ("ASSIGN", {"A": source, "Y": target})
            continue
        instance = re.match(r"(\S+)\s+(\\\S+\s|\S+)\s*\((.*)\)\s*$", statement, flags=re.S)
        if not instance:
            continue
        master = _clean(instance.group(1))
        name = _clean(instance.group(2))
        pins = {}
        for connection in _split_top(instance.group(3)):
            connection = connection.strip()
            pin_match = re.match(r"\.(\w+)\s*\((.*)\)\s*$", connection, flags=re.S)
            if not pin_match:
                continue
            pin, expression = pin_match.groups()
            bits = _expression_bits(expression, buses)
            if len(bits) == 1:
                pins[pin] = bits[0]
            else:
                for offset, bit in enumerate(bits):
                    pins[f"{pin}[{len(bits) - 1 - offset}]"] = bit
        netlist.cells[name] = (master, pins)
    netlist.directions["ASSIGN"] = {"A": "INPUT", "Y": "OUTPUT"}
    return netlist


# DEF

def _unescape(name):
    return name.replace("\\", "")


def read_def(path):
    netlist = Netlist()
    section = None
    statement = ""
    with open(path) as handle:
        for raw in handle:
            line = raw.strip()
            if not line or line.startswith("#"):
                continue
            words = line.split()
            if section is None:
                if words[0] in ("COMPONENTS", "PINS", "NETS"):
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
                parts = text.split()
                netlist.cells[_unescape(parts[1])] = (parts[2], {})
            elif section == "PINS":
                name = _unescape(text.split()[1])
                net = re.search(r"\+ NET (\S+)", text)
                direction = re.search(r"\+ DIRECTION (\S+)", text)
                use = re.search(r"\+ USE (\S+)", text)
                if use and use.group(1) in ("POWER", "GROUND"):
                    continue
                netlist.ports[name] = direction.group(1).lower() if direction else "input"
                netlist.port_nets[name] = _unescape(net.group(1)) if net else name
            elif section == "NETS":
                name = _unescape(text.split()[1])
                for inst, pin in re.findall(r"\( (\S+) (\S+) \)", text):
                    if inst == "PIN":
                        continue
                    cell = netlist.cells.get(_unescape(inst))
                    if cell is not None:
                        cell[1][pin] = name
    return netlist


def read_any(path, lefs=(), top=None):
    """The netlist of the top module of a Verilog or DEF file, and any other modules."""
    if path.endswith(".def"):
        netlist = read_def(path)
        modules = {}
    else:
        modules, top = read_verilog(path, top)
        netlist = modules.pop(top)
        netlist.name = top
    directions = Netlist()
    read_lef(directions, kit_lefs(lefs))
    for module in [netlist] + list(modules.values()):
        module.directions.update(directions.directions)
        module.classes.update(directions.classes)
    return netlist, modules
