#!/usr/bin/env python3
"""Where the power of one sign-off run goes: by unit, by class, clock gating and the clock tree."""

import argparse
import collections
import glob
import gzip
import json
import os
import re
import sys


class InputError(Exception):
    pass


# Unit names

UNITS = [
    ("ingest and hit buffers", re.compile(r"g_plane\[\d+\]\.")),
    ("scheduler and lanes", re.compile(r"u_scheduler\.")),
    ("crossbar", re.compile(r"u_crossbar\.")),
    ("accumulator banks", re.compile(r"g_bank\[\d+\]\.")),
    ("readout", re.compile(r"u_readout\.")),
    ("control and MBIST", re.compile(
        r"(u_register_file|u_register_port|u_sequencer|u_mbist|u_\w+_reset)\.|(reset|close)_\w")),
]
SHARED_CLOCK = "clock tree, shared"
OWN_ROWS = [
    ("hold buffers", re.compile(r"hold\d+$")),
    ("repair buffers", re.compile(r"(rebuffer|load_slew|split|wire|max_length|repeater)\d+$")),
    ("port buffers", re.compile(r"(input|output)\d+$")),
    ("scan and test", re.compile(r"scan_")),
    ("spare cells", re.compile(r"spare_")),
]
OTHERS = "others"
PHYSICAL = "fill, decap and tap cells"
MACROS = "SRAM macros (assumed)"

PHYSICAL_CELL = re.compile(r"^(FILLER|DECAP|TAPCELL)")
BUFFER_CELL = re.compile(r"^(BUF|INV|HB|CKBUF|CKINV)")
VT_SUFFIX = re.compile(r"_(SL|L|R|SRAM)$")
VT_NAMES = {"L": "LVT", "R": "RVT", "SL": "SLVT", "SRAM": "SRAM"}
INDEX = re.compile(r"\[\d+\]")

DEFAULT_LIBERTY = "/opt/orfs/flow/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_*_TT_nldm_*.lib"


def open_text(path):
    if not os.path.isfile(path):
        raise InputError(f"{path}: no such file")
    if path.endswith(".gz"):
        return gzip.open(path, "rt")
    return open(path)


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


# Sign-off power table

def read_instances(path):
    rows = {}
    with open_text(path) as file:
        header = file.readline().rstrip("\n").split("\t")
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            raise InputError(f"{path}:1: unexpected header {header}")
        for number, line in enumerate(file, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                raise InputError(f"{path}:{number}: {len(fields)} fields, 6 expected")
            try:
                internal, switching, leakage, total = map(float, fields[2:])
            except ValueError:
                raise InputError(f"{path}:{number}: a power figure is not a number")
            if abs(internal + switching + leakage - total) > 1e-6 * abs(total) + 1e-15:
                raise InputError(f"{path}:{number}: total is not the sum of its parts")
            if fields[0] in rows:
                raise InputError(f"{path}:{number}: instance {fields[0]} listed twice")
            rows[fields[0]] = (fields[1], internal, switching, leakage)
    if not rows:
        raise InputError(f"{path}: no instances")
    return rows


def read_report(path):
    with open_text(path) as file:
        try:
            figures = json.load(file)["figures"]
        except (ValueError, KeyError):
            raise InputError(f"{path}: not a sign-off report with figures")
    for key in ("power_mw", "macro_power_mw"):
        if not isinstance(figures.get(key), (int, float)):
            raise InputError(f"{path}: figure {key} missing")
    return figures


# Activity: transitions per second and duty of every pin and port

ACTIVITY_LINE = re.compile(r'set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')


def read_activity(path):
    activity = {}
    with open_text(path) as file:
        for number, line in enumerate(file, 1):
            line = line.rstrip("\n")
            if not line.strip():
                continue
            if line.startswith("foreach "):
                # The file ends with the loop that hands the table to the timer.
                tail = line + file.read()
                if "::so::activity($name)" not in tail or ACTIVITY_LINE.search(tail):
                    raise InputError(f"{path}:{number}: unexpected Tcl after the activity table")
                break
            match = ACTIVITY_LINE.match(line)
            if not match:
                raise InputError(f"{path}:{number}: cannot parse {line[:80]!r}")
            try:
                activity[unescape(match.group(1))] = (float(match.group(2)), float(match.group(3)))
            except ValueError:
                raise InputError(f"{path}:{number}: rate or duty is not a number")
    if not activity:
        raise InputError(f"{path}: no activity")
    return activity


# Structural netlist

NET_REF = re.compile(r"^(\\\S+|[A-Za-z_][\w$]*)\s*(?:\[\s*(\d+)\s*(?::\s*(\d+)\s*)?\])?$")
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
RANGE = re.compile(r"\[\s*(\d+)\s*:\s*(\d+)\s*\]")


class Netlist:
    def __init__(self):
        self.ports = {}
        self.widths = {}
        self.cells = {}
        self.pins = {}
        self.aliases = {}

    def bits(self, text, where):
        text = text.strip()
        if not text:
            return []
        if text.startswith("{"):
            if not text.endswith("}"):
                raise InputError(f"{where}: unbalanced braces in {text[:60]!r}")
            result = []
            for part in split_top(text[1:-1]):
                result.extend(self.bits(part, where))
            return result
        if re.match(r"^\d*'[bBhHdDoO]", text):
            width = int(text.split("'")[0] or 1)
            return [None] * width
        match = NET_REF.match(text)
        if not match:
            raise InputError(f"{where}: cannot parse the connection {text[:60]!r}")
        name = match.group(1)[1:] if match.group(1).startswith("\\") else match.group(1)
        if match.group(2) is not None:
            high = int(match.group(2))
            low = int(match.group(3)) if match.group(3) is not None else high
            step = -1 if high >= low else 1
            return [f"{name}[{index}]" for index in range(high, low + step, step)]
        if name in self.widths:
            high, low = self.widths[name]
            step = -1 if high >= low else 1
            return [f"{name}[{index}]" for index in range(high, low + step, step)]
        return [name]


def split_top(text):
    parts, depth, start = [], 0, 0
    for index, char in enumerate(text):
        if char == "{":
            depth += 1
        elif char == "}":
            depth -= 1
        elif char == "," and depth == 0:
            parts.append(text[start:index])
            start = index + 1
    parts.append(text[start:])
    return [part for part in parts if part.strip()]


def read_netlist(path):
    with open_text(path) as file:
        text = file.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    netlist = Netlist()
    modules = 0
    for statement in text.split(";"):
        words = statement.split(None, 1)
        if not words:
            continue
        keyword = words[0]
        rest = words[1] if len(words) > 1 else ""
        if keyword == "module":
            modules += 1
            continue
        if keyword == "endmodule":
            continue
        if keyword in ("input", "output", "inout", "wire"):
            declared = RANGE.match(rest.strip())
            names = rest[declared.end():] if declared else rest
            for name in names.split(","):
                name = name.strip().lstrip("\\")
                if not name:
                    continue
                if declared:
                    netlist.widths[name] = (int(declared.group(1)), int(declared.group(2)))
                if keyword != "wire":
                    if declared:
                        for bit in netlist.bits(name, path):
                            netlist.ports[bit] = keyword
                    else:
                        netlist.ports[name] = keyword
            continue
        if keyword == "assign":
            left, _, right = rest.partition("=")
            left_bits = netlist.bits(left, path)
            right_bits = netlist.bits(right, path)
            if len(left_bits) != len(right_bits):
                raise InputError(f"{path}: assign of unequal widths: {statement.strip()[:80]}")
            for target, source in zip(left_bits, right_bits):
                netlist.aliases[target] = source
            continue
        match = re.match(r"\s*(\S+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", statement, re.S)
        if not match:
            raise InputError(f"{path}: cannot parse the statement {statement.strip()[:80]!r}")
        cell, name, body = match.group(1), match.group(2).lstrip("\\"), match.group(3)
        if name in netlist.cells:
            raise InputError(f"{path}: instance {name} appears twice")
        connections = []
        if body.strip() and not CONNECTION.search(body):
            raise InputError(f"{path}: cannot parse the pins of {name}")
        for pin, expression in CONNECTION.findall(body):
            nets = netlist.bits(expression, f"{path}: {name}")
            if len(nets) == 1:
                connections.append((pin, nets[0]))
            else:
                for index, net in enumerate(nets):
                    connections.append((f"{pin}[{len(nets) - 1 - index}]", net))
        netlist.cells[name] = cell
        netlist.pins[name] = [(pin, net) for pin, net in connections if net is not None]
    if modules != 1:
        raise InputError(f"{path}: {modules} modules, a flat netlist of one module expected")
    if not netlist.cells:
        raise InputError(f"{path}: no instances")
    return netlist


# Parasitics

def read_spef(path):
    names, caps, directions, cell_directions = {}, {}, {}, {}
    flags = {"divider": "/", "delimiter": ":", "unit": 1.0, "pin_cap": None}
    section = None
    with open_text(path) as file:
        for number, line in enumerate(file, 1):
            if not line.startswith("*"):
                if section in ("map", "ports") and line.strip() and len(line.split()) < 2:
                    raise InputError(f"{path}:{number}: cannot parse {line.strip()[:80]!r}")
                continue
            head = line.split(None, 1)[0]
            if head == "*NAME_MAP":
                section = "map"
            elif head == "*PORTS":
                section = "ports"
            elif section == "map" and head[1:].isdigit():
                names[head] = unescape(line.split(None, 1)[1].strip())
            elif head == "*D_NET":
                section = "nets"
                fields = line.split()
                if len(fields) != 3:
                    raise InputError(f"{path}:{number}: cannot parse {line.strip()[:80]!r}")
                net = names.get(fields[1], unescape(fields[1]))
                caps[net] = float(fields[2]) * flags["unit"]
            elif head == "*I":
                fields = line.split()
                instance, _, pin = fields[1].rpartition(flags["delimiter"])
                if not instance or len(fields) < 3:
                    raise InputError(f"{path}:{number}: cannot parse {line.strip()[:80]!r}")
                directions[(names.get(instance, unescape(instance)), unescape(pin))] = fields[2]
                if len(fields) >= 5 and fields[3] == "*D":
                    cell_directions[(fields[4], unescape(pin))] = fields[2]
            elif head == "*DIVIDER":
                flags["divider"] = line.split()[1]
            elif head == "*DELIMITER":
                flags["delimiter"] = line.split()[1]
            elif head == "*C_UNIT":
                value, unit = line.split()[1:3]
                scale = {"FF": 1e-3, "PF": 1.0, "NF": 1e3}.get(unit.upper())
                if scale is None:
                    raise InputError(f"{path}:{number}: unknown capacitance unit {unit}")
                flags["unit"] = float(value) * scale
            elif head == "*DESIGN_FLOW":
                found = re.search(r'"PIN_CAP\s+(\w+)"', line)
                if found:
                    flags["pin_cap"] = found.group(1).upper()
            elif head in ("*CONN", "*CAP", "*RES", "*END", "*P"):
                section = "nets"
    if not caps:
        raise InputError(f"{path}: no nets")
    return caps, directions, cell_directions, flags


# Liberty: sequential cells, their clock pins and pin capacitances

LIBERTY_TOKEN = re.compile(r'\s+|/\*.*?\*/|\\\n|("(?:[^"\\]|\\.)*")|([{}();:,])|([^\s{}();:,"\\]+)', re.S)


class Group:
    __slots__ = ("kind", "args", "attributes", "children")

    def __init__(self, kind, args):
        self.kind, self.args, self.attributes, self.children = kind, args, {}, []


def parse_liberty(path):
    with open_text(path) as file:
        text = file.read()
    tokens = []
    for match in LIBERTY_TOKEN.finditer(text):
        quoted, punctuation, word = match.groups()
        if quoted is not None:
            tokens.append(quoted[1:-1])
        elif punctuation is not None:
            tokens.append(punctuation)
        elif word is not None:
            tokens.append(word)
    root = Group("root", [])
    stack = [root]
    index, count = 0, len(tokens)
    try:
        while index < count:
            token = tokens[index]
            if token == "}":
                stack.pop()
                index += 1
                continue
            if token == ";":
                index += 1
                continue
            name = token
            index += 1
            if tokens[index] == ":":
                end = index + 1
                while tokens[end] not in (";", "}"):
                    end += 1
                stack[-1].attributes[name] = " ".join(tokens[index + 1:end])
                index = end
            elif tokens[index] == "(":
                end = index + 1
                args = []
                while tokens[end] != ")":
                    if tokens[end] != ",":
                        args.append(tokens[end])
                    end += 1
                end += 1
                if end < count and tokens[end] == "{":
                    group = Group(name, args)
                    stack[-1].children.append(group)
                    stack.append(group)
                    index = end + 1
                else:
                    stack[-1].attributes[name] = args
                    index = end
            else:
                raise InputError(f"{path}: unexpected {tokens[index]!r} after {name!r}")
    except IndexError:
        raise InputError(f"{path}: ends inside a group")
    libraries = [group for group in root.children if group.kind == "library"]
    if not libraries:
        raise InputError(f"{path}: no library group")
    return libraries[0]


def numbers(text):
    return [float(value) for value in str(text).replace("\\", " ").replace(",", " ").split()]


def table_value(group, slew):
    values = numbers(" ".join(group.attributes.get("values", [])))
    if len(values) == 1:
        return values[0]
    index = numbers(" ".join(group.attributes.get("index_1", [])))
    if len(index) != len(values) or len(index) < 2:
        raise InputError(f"internal power table of {len(values)} values on {len(index)} slews")
    position = 0
    while position < len(index) - 2 and slew > index[position + 1]:
        position += 1
    low, high = index[position], index[position + 1]
    fraction = (slew - low) / (high - low)
    return values[position] + fraction * (values[position + 1] - values[position])


def read_liberty(paths, slew_ps):
    cells = {}
    for path in paths:
        library = parse_liberty(path)
        units = library.attributes
        capacitance = units.get("capacitive_load_unit", ["1", "ff"])
        farads = float(capacitance[0]) * {"ff": 1e-15, "pf": 1e-12}[capacitance[1].lower()]
        volts = float(re.match(r"([\d.]+)", units.get("voltage_unit", "1V")).group(1))
        joules = farads * volts * volts
        seconds = float(re.match(r"([\d.]+)", units.get("time_unit", "1ns")).group(1)) * (
            1e-12 if "ps" in units.get("time_unit", "1ns") else 1e-9)
        for cell in library.children:
            if cell.kind != "cell":
                continue
            kinds = {group.kind for group in cell.children}
            kind = "register" if kinds & {"ff", "latch"} else None
            if "clock_gating_integrated_cell" in cell.attributes:
                kind = "gate"
            info = {"kind": kind, "directions": {}, "capacitance": {}, "clock_pins": {}}
            for pin in cell.children:
                if pin.kind != "pin":
                    continue
                name = pin.args[0]
                info["directions"][name] = pin.attributes.get("direction", "")
                if "capacitance" in pin.attributes:
                    info["capacitance"][name] = float(pin.attributes["capacitance"]) * farads
                if pin.attributes.get("clock") != "true":
                    continue
                groups = []
                for power in pin.children:
                    if power.kind != "internal_power" or power.attributes.get("related_pin"):
                        continue
                    energies = [table_value(table, slew_ps * 1e-12 / seconds)
                                for table in power.children if table.kind in ("rise_power", "fall_power")]
                    if not energies:
                        continue
                    groups.append((power.attributes.get("when", ""), sum(energies) / len(energies) * joules))
                info["clock_pins"][name] = groups
            cells[cell.args[0]] = info
    return cells


def when_probability(expression, duties, where):
    tokens = re.findall(r"[A-Za-z_]\w*|[!*&|+^()']|1|0", expression)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            return 1.0 - primary()
        if token == "(":
            value = either()
            if take() != ")":
                raise InputError(f"{where}: unbalanced when {expression!r}")
            return postfix(value)
        if token in ("1", "0"):
            return postfix(float(token))
        if token not in duties:
            raise InputError(f"{where}: no activity for pin {token} of when {expression!r}")
        return postfix(duties[token])

    def postfix(value):
        while peek() == "'":
            take()
            value = 1.0 - value
        return value

    def both():
        value = primary()
        while peek() in ("*", "&") or (peek() is not None and peek() not in ("+", "|", "^", ")")):
            if peek() in ("*", "&"):
                take()
            value *= primary()
        return value

    def either():
        value = both()
        while peek() in ("+", "|", "^"):
            operator = take()
            other = both()
            if operator == "^":
                value = value * (1 - other) + other * (1 - value)
            else:
                value = value + other - value * other
        return value

    if not expression.strip():
        return 1.0
    result = either()
    if position != len(tokens):
        raise InputError(f"{where}: cannot evaluate when {expression!r}")
    return result


# Tables

def rst_table(header, rows, title=None):
    cells = [[str(value) for value in header]] + [[format_cell(value) for value in row] for row in rows]
    widths = [max(len(row[column]) for row in cells) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = []
    if title:
        lines += [title, "-" * len(title), ""]
    lines.append(rule)
    lines.append("  ".join(cells[0][column].ljust(widths[column]) for column in range(len(header))).rstrip())
    lines.append(rule)
    for row, raw in zip(cells[1:], rows):
        parts = []
        for column, text in enumerate(row):
            numeric = isinstance(raw[column], (int, float)) and column > 0
            parts.append(text.rjust(widths[column]) if numeric else text.ljust(widths[column]))
        lines.append("  ".join(parts).rstrip())
    lines.append(rule)
    lines.append("")
    return "\n".join(lines)


def format_cell(value):
    if isinstance(value, int):
        return f"{value:,}"
    if isinstance(value, float):
        return f"{value:.2f}" if abs(value) >= 0.01 or value == 0 else f"{value:.3f}"
    return str(value)


def mw(watts):
    return watts * 1e3


# Connectivity and the clock network

class Design:
    def __init__(self, netlist, library, cell_directions, directions=None):
        self.netlist, self.library = netlist, library
        self.cell_directions, self.instance_directions = cell_directions, directions or {}
        self.unknown_directions = 0
        self.connect()
        self.trace_clocks()

    def direction(self, instance, pin):
        cell = self.netlist.cells[instance]
        found = self.instance_directions.get((instance, pin)) or self.cell_directions.get((cell, pin))
        if found:
            return found
        info = self.library.get(cell)
        if info and pin in info["directions"]:
            return {"output": "O", "input": "I"}.get(info["directions"][pin], "B")
        return None

    def connect(self):
        netlist = self.netlist
        self.drivers, self.loads = {}, collections.defaultdict(list)
        self.outputs, self.inputs = collections.defaultdict(list), collections.defaultdict(list)
        for port, kind in netlist.ports.items():
            if kind == "input":
                self.drivers[port] = (None, port)
        for target, source in netlist.aliases.items():
            if netlist.ports.get(target) == "output":
                self.loads[source].append((None, target))
        for instance, pins in netlist.pins.items():
            for pin, net in pins:
                net = netlist.aliases.get(net, net)
                kind = self.direction(instance, pin)
                if kind is None:
                    self.unknown_directions += 1
                    kind = "I"
                if kind == "O":
                    if self.drivers.get(net, (None, None))[0] is not None:
                        raise InputError(f"net {net} has two drivers")
                    self.drivers[net] = (instance, pin)
                    self.outputs[instance].append((pin, net))
                else:
                    self.loads[net].append((instance, pin))
                    self.inputs[instance].append((pin, net))

    def kind(self, instance):
        cell = self.netlist.cells[instance]
        info = self.library.get(cell)
        if info and info["kind"]:
            return info["kind"]
        if PHYSICAL_CELL.match(cell):
            return "physical"
        if not VT_SUFFIX.search(cell) and not BUFFER_CELL.match(cell):
            return "macro"
        return "logic"

    def trace_clocks(self):
        self.clock_buffers, self.gates, self.registers = {}, {}, {}
        self.macros_clocked, self.clock_nets, self.clock_roots = {}, {}, []
        for port, kind in self.netlist.ports.items():
            if kind == "input" and self.walk_clock(port):
                self.clock_roots.append(port)
        if not self.clock_roots:
            raise InputError("no input port reaches a register clock pin through buffers")

    def walk_clock(self, port):
        buffers, gates, registers, macros, nets = {}, {}, {}, {}, {}
        stack = [(port, 0, None, None)]
        while stack:
            net, level, gate, driver = stack.pop()
            nets[net] = {"root": port, "gate": gate, "driver": driver}
            for instance, pin in self.loads.get(net, []):
                if instance is None:
                    continue
                cell = self.netlist.cells[instance]
                kind = self.kind(instance)
                info = self.library.get(cell)
                outputs = self.outputs[instance]
                if kind == "gate" and pin in info["clock_pins"]:
                    gates[instance] = {"root": port, "level": level, "gate": gate}
                    for _, out in outputs:
                        stack.append((out, level, instance, instance))
                elif kind == "register" and pin in info["clock_pins"]:
                    registers[instance] = {"root": port, "gate": gate, "pin": pin}
                elif kind == "macro":
                    macros[instance] = {"root": port, "gate": gate}
                elif kind == "logic" and BUFFER_CELL.match(cell) and len(outputs) == 1:
                    buffers[instance] = {"root": port, "level": level + 1, "gate": gate, "net": outputs[0][1]}
                    stack.append((outputs[0][1], level + 1, gate, instance))
        if not registers and not gates:
            return False
        self.clock_buffers.update(buffers)
        self.gates.update(gates)
        self.registers.update(registers)
        self.macros_clocked.update(macros)
        self.clock_nets.update(nets)
        return True

    def clock_net_of(self, instance):
        for _, net in self.inputs[instance]:
            if net in self.clock_nets:
                return net
        return None


# The breakdown of one sign-off run

class Breakdown:
    def __init__(self, args):
        folder = args.signoff
        if not folder and not all((args.instances, args.activity, args.spef, args.netlist, args.report)):
            raise InputError("give --signoff, or each of --instances, --activity, --spef, --netlist and --report")
        self.paths = {
            "instances": args.instances or os.path.join(folder, "power/instances.tsv"),
            "activity": args.activity or os.path.join(folder, "activity/activity.tcl"),
            "spef": args.spef or os.path.join(folder, "parasitics/TT.spef"),
            "netlist": args.netlist or os.path.join(folder, "layout/final.v"),
            "report": args.report or os.path.join(folder, "report.json"),
        }
        for name, path in self.paths.items():
            if not os.path.isfile(path):
                raise InputError(f"the {name} file {path} is missing")
        liberty = args.liberty or sorted(glob.glob(DEFAULT_LIBERTY))
        if not liberty:
            raise InputError(f"no Liberty files match {DEFAULT_LIBERTY}")
        self.liberty = liberty
        self.slew = args.clock_slew

        self.power = read_instances(self.paths["instances"])
        self.figures = read_report(self.paths["report"])
        self.activity = read_activity(self.paths["activity"])
        self.netlist = read_netlist(self.paths["netlist"])
        self.caps, directions, self.cell_directions, self.spef_flags = read_spef(self.paths["spef"])
        self.library = read_liberty(liberty, args.clock_slew)
        self.design = Design(self.netlist, self.library, self.cell_directions, directions)
        self.tree = None
        if args.tree_netlist:
            self.tree = Design(read_netlist(args.tree_netlist), self.library, self.cell_directions)
            self.tree.path = args.tree_netlist

        self.checks = []
        self.match_rows()
        self.assign_units()
        self.classify()

    def __getattr__(self, name):
        if name == "design":
            raise AttributeError(name)
        return getattr(self.design, name)

    def pin_rate(self, instance, pin):
        key = f"{instance}.{pin}"
        if key not in self.activity:
            raise InputError(f"no activity for pin {key}")
        return self.activity[key][0]

    def match_rows(self):
        cells = self.netlist.cells
        missing = [name for name in cells if name not in self.power]
        if missing:
            raise InputError(f"{len(missing)} netlist instances have no power row, the first {missing[0]}")
        extra = [name for name, row in self.power.items()
                 if name not in cells and (not PHYSICAL_CELL.match(row[0]) or any(row[1:]))]
        if extra:
            raise InputError(f"{len(extra)} power rows with power are not in the netlist, the first {extra[0]}")
        changed = [name for name in cells if self.power[name][0] != cells[name]]
        if changed:
            raise InputError(f"{len(changed)} instances differ in cell from the netlist, the first {changed[0]}")
        if self.design.unknown_directions:
            raise InputError(f"{self.design.unknown_directions} pins have no direction in the SPEF or Liberty")
        for port in self.clock_roots:
            if self.activity.get(port, (0, 0))[0] <= 0:
                raise InputError(f"clock port {port} has no activity")
        self.checks.append(["netlist instances with a power row", f"{len(cells):,} of {len(cells):,}", "pass"])
        self.checks.append(["clock ports", ", ".join(self.clock_roots), "pass"])

    # Units

    def name_unit(self, instance):
        for label, pattern in UNITS:
            if pattern.match(instance):
                return label
        return None

    def own_row(self, instance):
        for label, pattern in OWN_ROWS:
            if pattern.match(instance):
                return label
        return None

    def traceable(self, instance):
        return (instance not in self.clock_buffers and instance not in self.gates
                and self.kind(instance) == "logic")

    def assign_units(self):
        named = {}
        for instance in self.netlist.cells:
            if instance not in self.clock_buffers and instance not in self.gates:
                unit = self.name_unit(instance)
                if unit:
                    named[instance] = unit

        # clock buffers and gates take the unit of every register and macro below them
        below = collections.defaultdict(set)
        for instance in list(self.registers) + list(self.macros_clocked):
            unit = named.get(instance, OTHERS)
            net = self.clock_net_of(instance)
            while net is not None:
                driver = self.clock_nets[net]["driver"]
                if driver is None:
                    break
                below[driver].add(unit)
                net = self.clock_net_of(driver)
        self.clock_units = {}
        for instance in list(self.clock_buffers) + list(self.gates):
            units = below.get(instance, set())
            self.clock_units[instance] = next(iter(units)) if len(units) == 1 else SHARED_CLOCK

        # unnamed logic goes with the logic that it feeds, else with the logic that feeds it
        traced = dict(named)
        frontier = set(named)
        while frontier:
            candidates = {driver for instance in frontier for _, net in self.inputs[instance]
                          for driver in [self.drivers.get(net, (None, None))[0]]
                          if driver and driver not in traced and self.traceable(driver)}
            chosen = {instance: majority(traced[load] for _, net in self.outputs[instance]
                                         for load, _ in self.loads.get(net, []) if load in traced)
                      for instance in candidates}
            frontier = {instance for instance, unit in chosen.items() if unit}
            traced.update((instance, chosen[instance]) for instance in frontier)
        frontier = set(traced)
        while frontier:
            candidates = {load for instance in frontier for _, net in self.outputs[instance]
                          for load, _ in self.loads.get(net, [])
                          if load and load not in traced and self.traceable(load)}
            chosen = {instance: majority(traced[driver] for _, net in self.inputs[instance]
                                         for driver in [self.drivers.get(net, (None, None))[0]] if driver in traced)
                      for instance in candidates}
            frontier = {instance for instance, unit in chosen.items() if unit}
            traced.update((instance, chosen[instance]) for instance in frontier)
        self.traced = traced

    def unit_of(self, instance):
        if instance not in self.netlist.cells:
            return PHYSICAL
        if instance in self.clock_units:
            return self.clock_units[instance]
        return (self.name_unit(instance) or self.own_row(instance)
                or (PHYSICAL if PHYSICAL_CELL.match(self.netlist.cells[instance]) else None)
                or self.traced.get(instance, OTHERS))

    # Classes

    def clock_pin_power(self, instance):
        info = self.library[self.netlist.cells[instance]]
        pin = self.registers[instance]["pin"]
        duties = {name: self.activity[f"{instance}.{name}"][1]
                  for name, _ in self.inputs[instance] + self.outputs[instance]
                  if f"{instance}.{name}" in self.activity}
        energy = sum(joules * when_probability(when, duties, instance) for when, joules in info["clock_pins"][pin])
        return energy * self.pin_rate(instance, pin)

    def idle(self, instance):
        pin = self.registers[instance]["pin"]
        for name, _ in self.inputs[instance] + self.outputs[instance]:
            key = f"{instance}.{name}"
            if name != pin and (key not in self.activity or self.activity[key][0] != 0):
                return False
        return True

    def class_of(self, instance):
        if instance not in self.netlist.cells:
            return PHYSICAL
        if self.own_row(instance) == "spare cells":
            return "spare cells"
        if instance in self.clock_buffers:
            gated = self.clock_buffers[instance]["gate"]
            return "clock-tree buffers, " + ("behind gates" if gated else "full rate")
        kind = self.kind(instance)
        if kind == "gate":
            return "clock gates"
        if kind in ("register", "macro", "physical"):
            return kind
        own = self.own_row(instance)
        if own in ("hold buffers", "repair buffers", "port buffers"):
            return own
        return "combinational logic"

    def classify(self):
        self.classes = collections.defaultdict(lambda: [0, 0.0])
        self.leakage = collections.defaultdict(lambda: [0, 0.0])
        self.clock_pin = {}
        idle = [0, 0.0, 0.0]
        for instance, (cell, internal, switching, leakage) in self.power.items():
            label = self.class_of(instance)
            if label == "macro":
                continue
            vt = VT_SUFFIX.search(cell)
            row = self.leakage[VT_NAMES.get(vt.group(1), vt.group(1)) if vt else "other"]
            row[0] += 1
            row[1] += leakage
            if label == "physical":
                label = PHYSICAL
            if label != "register":
                add(self.classes[label], internal + switching)
                continue
            if instance not in self.registers:
                raise InputError(f"register {instance} is reached by no clock port")
            clock = self.clock_pin_power(instance)
            self.clock_pin[instance] = clock
            gated = self.registers[instance]["gate"] is not None
            add(self.classes["register clock pins, " + ("gated" if gated else "ungated")], clock)
            add(self.classes["register data"], internal + switching - clock)
            if self.idle(instance):
                idle[0] += 1
                idle[1] += clock
                idle[2] += internal
        self.idle_registers = idle


def majority(units):
    votes = collections.Counter(units)
    if not votes:
        return None
    return min(votes, key=lambda unit: (-votes[unit], unit))


def add(row, watts):
    row[0] += 1
    row[1] += watts


# Report sections

CLASS_ORDER = ["clock-tree buffers, full rate", "clock-tree buffers, behind gates", "register clock pins, ungated",
               "register clock pins, gated", "clock gates", "register data", "combinational logic",
               "hold buffers", "repair buffers", "port buffers", "spare cells", PHYSICAL]


def section_classes(data):
    total = data.figures["power_mw"]
    rows, summed = [], 0.0
    for label in CLASS_ORDER + sorted(set(data.classes) - set(CLASS_ORDER)):
        count, watts = data.classes.get(label, [0, 0.0])
        summed += mw(watts)
        rows.append([label, count, mw(watts), percent(mw(watts), total)])
    for vt in sorted(data.leakage):
        count, watts = data.leakage[vt]
        summed += mw(watts)
        rows.append([f"leakage, {vt}", count, mw(watts), percent(mw(watts), total)])
    macros = data.figures["macro_power_mw"]
    summed += macros
    rows.append([MACROS, len(data.macros_clocked), macros, percent(macros, total)])
    rows.append(["sum of the classes", "", summed, percent(summed, total)])
    rows.append(["sign-off power_mw", "", total, 100.0])
    return rst_table(["class", "cells", "mW", "%"], rows, "Power by class"), summed


def section_units(data):
    rows = collections.defaultdict(lambda: [0, 0, 0.0, 0.0, 0.0, 0.0])
    for instance, (cell, internal, switching, leakage) in data.power.items():
        if data.class_of(instance) == "macro":
            continue
        row = rows[data.unit_of(instance)]
        row[0] += 1
        row[1] += instance in data.registers
        row[2] += internal
        row[3] += switching
        row[4] += leakage
        if instance in data.clock_buffers or instance in data.gates:
            row[5] += internal + switching + leakage
        elif instance in data.clock_pin:
            row[5] += data.clock_pin[instance]
    order = [label for label, _ in UNITS] + [SHARED_CLOCK] + [label for label, _ in OWN_ROWS] + [OTHERS, PHYSICAL]
    total = data.figures["power_mw"]
    table, summed = [], 0.0
    for label in order + sorted(set(rows) - set(order)):
        cells, registers, internal, switching, leakage, clock = rows.get(label, [0, 0, 0.0, 0.0, 0.0, 0.0])
        watts = internal + switching + leakage
        summed += mw(watts)
        table.append([label, cells, registers, mw(internal), mw(switching), mw(leakage), mw(clock), mw(watts),
                      percent(mw(watts), total)])
    macros = data.figures["macro_power_mw"]
    summed += macros
    table.append([MACROS, len(data.macros_clocked), 0, "", "", "", "", macros, percent(macros, total)])
    table.append(["sum", "", "", "", "", "", "", summed, percent(summed, total)])
    return rst_table(["unit", "cells", "registers", "internal mW", "switching mW", "leakage mW", "clock mW",
                      "total mW", "%"], table, "Power by unit"), summed


def percent(part, whole):
    return 100.0 * part / whole if whole else 0.0


def instance_mw(data, instance):
    return mw(sum(data.power[instance][1:]))


def open_share(data, gate):
    outputs = [pin for pin, _ in data.outputs[gate]]
    if len(outputs) != 1:
        raise InputError(f"clock gate {gate} has {len(outputs)} outputs")
    clock = data.pin_rate(gate, "CLK")
    return data.pin_rate(gate, outputs[0]) / clock if clock else 0.0


def output_changes(data, register):
    cycles = data.activity[data.registers[register]["root"]][0] / 2
    rates = [data.activity[f"{register}.{pin}"][0] for pin, _ in data.outputs[register]
             if f"{register}.{pin}" in data.activity]
    if not rates:
        raise InputError(f"no activity for the output of register {register}")
    return max(rates) / cycles


def section_gating(data):
    out = []
    gated = [name for name, record in data.registers.items() if record["gate"]]
    ungated = [name for name, record in data.registers.items() if not record["gate"]]
    rows = []
    for label, names in (("behind a clock gate", gated), ("not gated", ungated)):
        clock = sum(data.clock_pin[name] for name in names)
        total = sum(sum(data.power[name][1:]) for name in names)
        rows.append([label, len(names), mw(clock), mw(total - clock), mw(total),
                     sum(output_changes(data, name) for name in names) / max(len(names), 1)])
    out.append(rst_table(["registers", "count", "clock pin mW", "data and leakage mW", "total mW",
                          "output changes per cycle"], rows, "Registers behind clock gates"))

    registers_of, macros_of = collections.Counter(), collections.Counter()
    for record in data.registers.values():
        if record["gate"]:
            registers_of[record["gate"]] += 1
    for record in data.macros_clocked.values():
        if record["gate"]:
            macros_of[record["gate"]] += 1

    edges = [0.0, 0.01, 0.02, 0.05, 0.10, 0.20, 0.50, 1.0]
    histogram = [[0, 0, 0.0] for _ in edges]
    for gate in data.gates:
        share = open_share(data, gate)
        index = next((index for index, edge in enumerate(edges) if share <= edge + 1e-9), len(edges) - 1)
        histogram[index][0] += 1
        histogram[index][1] += registers_of[gate]
        histogram[index][2] += instance_mw(data, gate)
    rows = []
    for index, edge in enumerate(edges):
        label = "never" if index == 0 else f"{100 * edges[index - 1]:.0f} to {100 * edge:.0f}%"
        rows.append([label] + histogram[index])
    out.append(rst_table(["cycles open", "gates", "registers behind", "gates' own mW"], rows,
                         "Share of cycles each gate is open"))

    sizes = collections.defaultdict(lambda: [0, 0.0])
    for gate in data.gates:
        count = registers_of[gate]
        if count == 0:
            key = (0, "none, a macro" if macros_of[gate] else "none")
        else:
            key = (count, str(count)) if count <= 8 else ((9, "9 to 16") if count <= 16 else (17, "over 16"))
        sizes[key][0] += 1
        sizes[key][1] += instance_mw(data, gate)
    out.append(rst_table(["registers driven", "gates", "gates' own mW"],
                         [[label, gates, watts] for (_, label), (gates, watts) in sorted(sizes.items())],
                         "Clock gates by the registers they drive"))

    groups = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0])
    for name in ungated:
        row = groups[re.sub(r"\$.*$", "", INDEX.sub("[*]", name))]
        row[0] += 1
        row[1] += sum(data.power[name][1:])
        row[2] += data.clock_pin[name]
        row[3] += output_changes(data, name)
    rows = [[group, count, mw(watts), mw(clock), changes / count]
            for group, (count, watts, clock, changes) in sorted(groups.items(), key=lambda item: -item[1][1])[:20]]
    out.append(rst_table(["ungated group", "registers", "total mW", "clock pin mW", "output changes per cycle"],
                         rows, "Largest groups of ungated registers"))
    return "\n".join(out)


def sink_bin(count):
    for limit, label in ((1, "1"), (2, "2"), (3, "3"), (4, "4"), (8, "5 to 8"), (16, "9 to 16"), (32, "17 to 32")):
        if count <= limit:
            return label
    return "over 32"


def split_table(data, key, title, first, order=None):
    groups = collections.defaultdict(lambda: [0, 0.0, 0, 0.0])
    for name, record in data.clock_buffers.items():
        row = groups[key(name, record)]
        side = 2 if record["gate"] else 0
        row[side] += 1
        row[side + 1] += instance_mw(data, name)
    keys = order(groups) if order else sorted(groups)
    rows = [(list(group) if isinstance(group, tuple) else [group]) + groups[group] for group in keys]
    return rst_table(first + ["full-rate buffers", "mW", "behind gates", "mW"], rows, title)


def section_tree(data):
    out = [
        split_table(data, lambda name, record: (record["root"], record["level"]),
                    "Clock buffers by level from the port", ["clock", "level"]),
        split_table(data, lambda name, record: data.netlist.cells[name], "Clock buffers by cell", ["cell"]),
        split_table(data, lambda name, record: sink_bin(len(data.loads.get(record["net"], []))),
                    "Loads per clock buffer", ["loads on its net"],
                    lambda groups: sorted(groups, key=lambda label: int(re.search(r"\d+", label).group())
                                          + (0.5 if label.startswith("over") else 0))),
    ]

    wire_only = data.spef_flags["pin_cap"] == "NONE"
    wires, groups = {}, collections.defaultdict(lambda: [0, 0.0, 0.0])
    for net, record in data.clock_nets.items():
        if not data.loads.get(net):
            continue
        if net not in data.caps:
            raise InputError(f"clock net {net} has no parasitics")
        wires[net] = data.caps[net] if wire_only else data.caps[net] - pin_capacitance(data, net)
        label = "port" if record["driver"] is None else ("behind gates" if record["gate"] else "full-rate tree")
        row = groups[label]
        row[0] += 1
        row[1] += wires[net]
        row[2] = max(row[2], wires[net])
    rows = [[label] + [groups[label][0], groups[label][1], 1e3 * groups[label][1] / groups[label][0],
                       1e3 * groups[label][2]]
            for label in ("port", "full-rate tree", "behind gates") if label in groups]
    clock_wire = sum(wires.values())
    rows.append(["all clock nets", len(wires), clock_wire, 1e3 * clock_wire / len(wires), 1e3 * max(wires.values())])
    if wire_only:
        every = sum(data.caps.values())
        rows.append(["every net", len(data.caps), every, 1e3 * every / len(data.caps), ""])
    note = ("The SPEF holds wire capacitance alone (PIN_CAP NONE), so its net totals are taken as they are."
            if wire_only else "Wire capacitance is the SPEF's net total less the Liberty pin capacitances.")
    out.append(rst_table(["clock nets", "nets", "wire pF", "mean fF", "largest fF"], rows,
                         "Clock wire capacitance") + "\n" + note + "\n")

    rows = []
    for net in sorted(wires, key=lambda net: -wires[net])[:10]:
        record = data.clock_nets[net]
        driver = record["driver"]
        rows.append([net, data.netlist.cells[driver] if driver else "port", len(data.loads[net]),
                     1e3 * wires[net], mw(data.power[driver][2]) if driver else ""])
    out.append(rst_table(["net", "driver", "loads", "wire fF", "switching mW"], rows,
                         "Clock nets with the most wire"))
    out.append(section_added(data))
    return "\n".join(out)


def pin_capacitance(data, net):
    total = 0.0
    for instance, pin in data.loads.get(net, []) + [data.drivers.get(net, (None, None))]:
        if instance is None:
            continue
        info = data.library.get(data.netlist.cells[instance])
        if info is None or pin not in info["capacitance"]:
            raise InputError(f"no Liberty capacitance for {instance}/{pin}: give every library with --liberty")
        total += info["capacitance"][pin] * 1e12
    return total


def section_added(data):
    title = "Clock cells added after the tree was built"
    tree = data.tree
    if tree is None:
        return f"{title}\n{'-' * len(title)}\n\nNot compared, since no netlist of the tree stage was given.\n"
    rows, changes = [], []
    for label, now, before in (("clock buffers", data.clock_buffers, tree.clock_buffers),
                               ("clock gates", data.gates, tree.gates)):
        added = sorted(set(now) - set(before))
        removed = sorted(set(before) - set(now))
        resized = sorted(name for name in set(now) & set(before)
                         if data.netlist.cells[name] != tree.netlist.cells[name])
        rows.append([label, len(before), len(now), len(added), len(removed), len(resized)])
        changes += [["added", name, data.netlist.cells[name], instance_mw(data, name)] for name in added]
        changes += [["removed", name, tree.netlist.cells[name], ""] for name in removed]
        changes += [["resized", name, f"{tree.netlist.cells[name]} to {data.netlist.cells[name]}",
                     instance_mw(data, name)] for name in resized]
    text = rst_table(["cells on clock nets", "tree stage", "routed", "added", "removed", "resized"], rows, title)
    if changes:
        shown = changes[:30]
        text += "\n" + rst_table(["change", "instance", "cell", "mW now"], shown)
        if len(changes) > len(shown):
            text += f"\nand {len(changes) - len(shown)} more.\n"
    return text + f"\nTree stage: ``{os.path.basename(tree.path)}``.\n"


def section_checks(data, class_sum, unit_sum, tolerance):
    total = data.figures["power_mw"]
    failures = []
    rows = list(data.checks)
    for label, value in (("classes add up to power_mw", class_sum), ("units add up to power_mw", unit_sum)):
        verdict = "pass" if abs(value - total) <= tolerance else "FAIL"
        rows.append([label, f"{value:.3f} against {total:.3f} mW (within {tolerance} mW)", verdict])
        if verdict != "pass":
            failures.append(f"{label}: {value:.3f} against {total:.3f} mW")
    count, model, table = data.idle_registers
    ratio = model / table if table else 0.0
    verdict = "pass" if count >= 10 and abs(ratio - 1) <= 0.10 else "FAIL"
    rows.append(["clock pin model on idle registers", f"{count:,} registers, model {ratio:.3f} of their "
                 f"internal power at {data.slew:g} ps", verdict])
    if verdict != "pass":
        failures.append(f"clock pin model off on idle registers: {count} registers, ratio {ratio:.3f}")
    return rst_table(["check", "figure", "verdict"], rows, "Checks"), failures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--signoff", help="sign-off output folder of one configuration")
    parser.add_argument("--instances", help="instance power table (default power/instances.tsv)")
    parser.add_argument("--activity", help="pin activity (default activity/activity.tcl)")
    parser.add_argument("--spef", help="parasitics at TT (default parasitics/TT.spef)")
    parser.add_argument("--netlist", help="routed netlist (default layout/final.v)")
    parser.add_argument("--report", help="sign-off report (default report.json)")
    parser.add_argument("--tree-netlist", help="netlist written right after the clock tree was built")
    parser.add_argument("--liberty", nargs="+", help=f"TT Liberty of the sequential cells (default {DEFAULT_LIBERTY})")
    parser.add_argument("--clock-slew", type=float, default=20.0, help="slew at register clock pins, ps")
    parser.add_argument("--tolerance", type=float, default=0.1, help="allowed gap to power_mw, mW")
    parser.add_argument("--out", help="also write the tables to this file")
    args = parser.parse_args()

    try:
        data = Breakdown(args)
        classes, class_sum = section_classes(data)
        units, unit_sum = section_units(data)
        checks, failures = section_checks(data, class_sum, unit_sum, args.tolerance)
        text = "\n".join([units, classes, section_gating(data), section_tree(data), checks])
    except InputError as error:
        print(f"power_breakdown: {error}", file=sys.stderr)
        return 1
    except (ValueError, IndexError) as error:
        print(f"power_breakdown: an input could not be parsed ({error})", file=sys.stderr)
        return 1
    print(text)
    if args.out:
        with open(args.out, "w") as file:
            file.write(text)
    for failure in failures:
        print(f"power_breakdown: {failure}", file=sys.stderr)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
