#!/usr/bin/env python3
"""Metal-only ECO: the patch's logic as a module for mapping onto the spare kinds, then the mapped
cells assigned to free spare cells of the routed layout."""
import argparse
import glob
import json
import pathlib
import re
import sys
from collections import defaultdict

sys.path.insert(0, str(pathlib.Path(__file__).parent))
import netlist_sim  # noqa: E402

parser = argparse.ArgumentParser()
parser.add_argument("step", choices=["logic", "assign"])
parser.add_argument("--patch", required=True, type=pathlib.Path, help="patch.json of the ECO patch")
parser.add_argument("--liberty", nargs="+", required=True, help="Liberty files or globs")
parser.add_argument("--out", required=True, type=pathlib.Path)
parser.add_argument("--mapped", type=pathlib.Path, help="the mapped module (assign)")
parser.add_argument("--netlist", type=pathlib.Path, help="routed netlist of the start layout (assign)")
parser.add_argument("--def-file", type=pathlib.Path, help="routed DEF of the start layout (assign)")
parser.add_argument("--chain-order", type=pathlib.Path, help="scan chain order of the start layout (assign)")
parser.add_argument("--name", required=True, help="the ECO's name, which prefixes new nets")
parser.add_argument("--spare-prefix", default="spare_")
parser.add_argument("--spare-kinds", nargs="*", default=[], help="the spare groups' gate kinds (logic)")
parser.add_argument("--bar", nargs="*", default=[], help="mapper cells not to use, such as forms of a scarce kind (logic)")
parser.add_argument("--flop", default="DFFHQNx1_ASAP7_75t_R",
                    help="the spare flop kind; a scan flop (SDF*) takes the chain on its own SI and SE")
parser.add_argument("--arrivals", type=pathlib.Path,
                    help="slow-corner arrivals of the start layout's nets that the patch reads (assign)")
arguments = parser.parse_args()


def fail(text):
    sys.exit(f"eco spares: {text}")


# What each cell of the mapper becomes on a spare: the spare's kind and, for each of its inputs,
# the mapper cell's pin that it takes, or 0 where it stays on the group's tie-low cell. Joined
# inputs make the wider cells serve as narrower ones, so the assignment can reach past a kind
# that runs short near the logic.
R = "_ASAP7_75t_R"
REALIZE = {
    "INVx1": [("INVx1", {"A": "A"}), ("NOR2x1", {"A": "A", "B": "A"}), ("NAND2x1", {"A": "A", "B": "A"})],
    "BUFx2": [("BUFx4f", {"A": "A"}), ("AND2x2", {"A": "A", "B": "A"}), ("OR2x2", {"A": "A", "B": "A"}),
              ("AO21x1", {"A1": "A", "A2": "A", "B": "0"}), ("AO22x1", {"A1": "A", "A2": "A", "B1": "0", "B2": "0"}),
              ("AO32x1", {"A1": "A", "A2": "A", "A3": "A", "B1": "0", "B2": "0"}),
              ("OA211x2", {"A1": "A", "A2": "A", "B": "A", "C": "A"})],
    "NAND2x1": [("NAND2x1", {"A": "A", "B": "B"}), ("AOI21x1", {"A1": "A", "A2": "B", "B": "0"}),
                ("AOI22x1", {"A1": "A", "A2": "B", "B1": "0", "B2": "0"})],
    "NOR2x1": [("NOR2x1", {"A": "A", "B": "B"}), ("AOI21x1", {"A1": "A", "A2": "A", "B": "B"}),
               ("AOI22x1", {"A1": "A", "A2": "A", "B1": "B", "B2": "B"})],
    "AOI21x1": [("AOI21x1", {"A1": "A1", "A2": "A2", "B": "B"}),
                ("AOI22x1", {"A1": "A1", "A2": "A2", "B1": "B", "B2": "B"})],
    "OAI21x1": [("OAI21x1", {"A1": "A1", "A2": "A2", "B": "B"})],
    "AOI22x1": [("AOI22x1", {"A1": "A1", "A2": "A2", "B1": "B1", "B2": "B2"})],
    "AND2x2": [("AND2x2", {"A": "A", "B": "B"}), ("AO21x1", {"A1": "A", "A2": "B", "B": "0"}),
               ("AO22x1", {"A1": "A", "A2": "B", "B1": "0", "B2": "0"}),
               ("AO32x1", {"A1": "A", "A2": "B", "A3": "B", "B1": "0", "B2": "0"}),
               ("OA21x2", {"A1": "A", "A2": "A", "B": "B"}), ("OA211x2", {"A1": "A", "A2": "A", "B": "B", "C": "B"})],
    "OR2x2": [("OR2x2", {"A": "A", "B": "B"}), ("AO21x1", {"A1": "A", "A2": "A", "B": "B"}),
              ("AO22x1", {"A1": "A", "A2": "A", "B1": "B", "B2": "B"}),
              ("AO221x1", {"A1": "A", "A2": "A", "B1": "B", "B2": "B", "C": "0"}),
              ("AO32x1", {"A1": "A", "A2": "A", "A3": "A", "B1": "B", "B2": "B"})],
    "AO21x1": [("AO21x1", {"A1": "A1", "A2": "A2", "B": "B"}),
               ("AO22x1", {"A1": "A1", "A2": "A2", "B1": "B", "B2": "B"}),
               ("AO32x1", {"A1": "A1", "A2": "A2", "A3": "A2", "B1": "B", "B2": "B"}),
               ("AO221x1", {"A1": "A1", "A2": "A2", "B1": "B", "B2": "B", "C": "0"})],
    "AO22x1": [("AO22x1", {"A1": "A1", "A2": "A2", "B1": "B1", "B2": "B2"}),
               ("AO32x1", {"A1": "A1", "A2": "A2", "A3": "A2", "B1": "B1", "B2": "B2"}),
               ("AO221x1", {"A1": "A1", "A2": "A2", "B1": "B1", "B2": "B2", "C": "0"})],
    "AO32x1": [("AO32x1", {"A1": "A1", "A2": "A2", "A3": "A3", "B1": "B1", "B2": "B2"})],
    "AO221x1": [("AO221x1", {"A1": "A1", "A2": "A2", "B1": "B1", "B2": "B2", "C": "C"})],
    "AND3x1": [("AO32x1", {"A1": "A", "A2": "B", "A3": "C", "B1": "0", "B2": "0"}),
               ("OA211x2", {"A1": "A", "A2": "A", "B": "B", "C": "C"})],
    "OR3x1": [("AO221x1", {"A1": "A", "A2": "A", "B1": "B", "B2": "B", "C": "C"})],
    "OA21x2": [("OA21x2", {"A1": "A1", "A2": "A2", "B": "B"}), ("OA211x2", {"A1": "A1", "A2": "A2", "B": "B", "C": "B"})],
    "OA211x2": [("OA211x2", {"A1": "A1", "A2": "A2", "B": "B", "C": "C"})],
}
# The scan mux is (scan_en | data) & (!scan_en | chain): an OA21 with the scan enable on A1 and
# the data on A2, so the data passes one level to the flop, and an OR of the inverted scan
# enable and the chain on B, off the functional path.
SCAN_MUX = [("OA21x2", {"A1": "se", "A2": "data", "B": "chain"}),
            ("OA211x2", {"A1": "se", "A2": "data", "B": "chain", "C": "chain"})]
SCAN_CHAIN_OR = [("OR2x2", {"A": "sen", "B": "si"}), ("AO21x1", {"A1": "sen", "A2": "sen", "B": "si"}),
                 ("AO32x1", {"A1": "sen", "A2": "sen", "A3": "sen", "B1": "si", "B2": "si"}),
                 ("AO221x1", {"A1": "sen", "A2": "sen", "B1": "si", "B2": "si", "C": "0"})]
SCAN_ENABLE_INVERTER = [("INVx1", {"A": "se"}), ("NOR2x1", {"A": "se", "B": "se"})]


if not re.fullmatch(r"[A-Za-z][A-Za-z0-9_]*", arguments.name):
    fail(f"the ECO's name {arguments.name!r} must be a letter followed by letters, digits or underscores")
PREFIX = arguments.name
arguments.out.mkdir(parents=True, exist_ok=True)
patch = json.loads(arguments.patch.read_text())

paths = []
for pattern in arguments.liberty:
    paths.extend(sorted(glob.glob(pattern)))
CELLS = netlist_sim.liberty_cells(paths)


def verilog_function(text, pins):
    """A Liberty function as a Verilog expression over the wires given for its pins."""
    parts = []
    for match in re.finditer(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[!*+^()]|\S", text):
        token = match.group(0)
        if token in ("!", "*", "+", "^", "(", ")"):
            parts.append({"!": "~", "*": "&", "+": "|"}.get(token, token))
        elif token in ("0", "1"):
            parts.append(f"1'b{token}")
        elif re.match(r"[A-Za-z_]", token):
            if parts and parts[-1] not in ("~", "&", "|", "^", "("):
                parts.append("&")
            parts.append(pins[token])
        else:
            fail(f"Liberty function {text!r}: unexpected {token!r}")
    return " ".join(parts)


# The module's ports stand for the layout's nets: old nets and the new registers' outputs in,
# the reconnected pins' and the new registers' data out. Every port is a plain wire name, and
# ports.json keeps what each stands for.
def logic_step():
    inputs = {}
    wires = {}

    def wire(reference):
        if "tie" in reference:
            return f"1'b{reference['tie']}"
        if "old" in reference:
            key = ("old", reference["old"])
        else:
            key = ("new", reference["new"])
            if key in wires:
                return wires[key]
            if key not in register_outputs:
                wires[key] = f"w{len(wires)}"
                return wires[key]
        if key not in inputs:
            inputs[key] = f"i{len(inputs)}"
        return inputs[key]

    register_outputs = set()
    for entry in patch["registers"]:
        if set(entry["output"]) != {"QN"}:
            fail(f"new register {entry['name']} has outputs {sorted(entry['output'])}, and the spare flops give QN")
        register_outputs.add(("new", entry["output"]["QN"]))

    body = []
    for entry in patch["cells"]:
        cell = entry["master"]
        if cell not in CELLS:
            fail(f"no Liberty for {cell}")
        pins = {pin: wire(reference) for pin, reference in entry["pins"].items()
                if pin in CELLS[cell]["inputs"]}
        for pin in CELLS[cell]["inputs"]:
            pins.setdefault(pin, "1'b0")
        for pin, function in CELLS[cell]["outputs"].items():
            if pin in entry["pins"]:
                body.append(f"  assign {wire(entry['pins'][pin])} = {verilog_function(function, pins)};")

    outputs = []
    ports = {"inputs": {}, "outputs": {}}
    for index, connection in enumerate(patch["connections"]):
        port = f"c{index}"
        outputs.append(port)
        body.append(f"  assign {port} = {wire(connection['net'])};")
        ports["outputs"][port] = {"connection": index}
    for index, entry in enumerate(patch["registers"]):
        # The spare flop's D takes the scan mux, which the assignment adds in front
        port = f"d{index}"
        outputs.append(port)
        data = wire(entry["data"])
        if entry["enable"]:
            held = f"~{wire({'new': entry['output']['QN']})}"
            data = f"({wire(entry['enable'])} ? {data} : {held})"
        body.append(f"  assign {port} = {data};")
        ports["outputs"][port] = {"register": index}
    for key, port in inputs.items():
        ports["inputs"][port] = {key[0]: key[1]}

    names = sorted(ports["inputs"]) + outputs
    lines = ["// Generated by scripts/eco_spares.py from the ECO patch; do not edit.",
             f"module patch_logic ({', '.join(names)});"]
    lines += [f"  input {port};" for port in sorted(ports["inputs"])]
    lines += [f"  output {port};" for port in outputs]
    lines += [f"  wire {name};" for name in sorted(wires.values())]
    lines += body
    lines.append("endmodule")
    (arguments.out / "patch_logic.v").write_text("\n".join(lines) + "\n")
    (arguments.out / "ports.json").write_text(json.dumps(ports, indent=1))
    old_nets = sorted({meaning["old"] for meaning in ports["inputs"].values() if "old" in meaning}
                      | {connection["old_net"] for connection in patch["connections"]})
    (arguments.out / "old_nets.txt").write_text("\n".join(old_nets) + "\n")
    spare_kinds = {kind.replace(R, "") for kind in arguments.spare_kinds}
    kinds = sorted(cell + R for cell, forms in REALIZE.items()
                   if any(form[0] in spare_kinds for form in forms) and cell not in arguments.bar)
    if not kinds:
        fail("no spare kinds given (--spare-kinds)")
    (arguments.out / "kinds.txt").write_text(" ".join(kinds) + "\n")
    print(f"patch logic: {len(patch['cells'])} gates, {len(patch['registers'])} registers, "
          f"{len(ports['inputs'])} inputs, {len(outputs)} outputs")


def read_components(path):
    component = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+.*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
    places = {}
    masters = {}
    inside = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if inside:
                match = component.match(line)
                if match:
                    name = match.group(1).replace("\\", "")
                    places[name] = (int(match.group(3)), int(match.group(4)))
                    masters[name] = match.group(2)
    return places, masters


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def mean(points):
    return (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))


def assign_step():
    ports = json.loads((arguments.out / "ports.json").read_text())
    mapped = netlist_sim.Netlist(str(arguments.mapped))
    old = netlist_sim.Netlist(str(arguments.netlist))
    places, masters = read_components(arguments.def_file)

    # old netlist: drivers and loads
    driver = {}
    loads = defaultdict(list)
    for name, (cell, pins) in old.instances.items():
        for pin, net in pins.items():
            if cell in CELLS and pin in CELLS[cell]["outputs"] or pin in ("QN", "Q", "GCLK", "Y", "L", "H"):
                driver[net] = (name, pin)
            else:
                loads[net].append((name, pin))

    def old_net_points(net):
        points = []
        if net in driver:
            points.append(places.get(driver[net][0]))
        for instance, _ in loads.get(net, [])[:16]:
            points.append(places.get(instance))
        return [p for p in points if p]

    # Free spares: every input on the group's tie net and the output on nothing
    spare = re.compile(rf"^{re.escape(arguments.spare_prefix)}(\d+_\d+)_(\d+)$")
    free = defaultdict(list)
    tie_net = {}
    for name, (cell, pins) in old.instances.items():
        match = spare.match(name)
        if not match:
            continue
        group = match.group(1)
        low = f"{arguments.spare_prefix}{group}_low"
        tie_net[name] = low
        outputs = [pin for pin in pins if pin in CELLS.get(cell, {}).get("outputs", {}) or pin == "QN"]
        if all(net == low for pin, net in pins.items() if pin not in outputs) and not outputs:
            free[cell].append(name)
    total_free = sum(len(names) for names in free.values())
    print(f"free spares: {total_free} of kinds {', '.join(f'{k} {len(v)}' for k, v in sorted(free.items()))}")

    # The mapped cells, each with the spare forms that can stand for it
    alias = {}
    for lhs, rhs in mapped.assigns:
        alias[lhs] = rhs

    def source(net):
        seen = 0
        while net in alias and seen < 100:
            net = alias[net]
            seen += 1
        return net

    cells = {}
    for name, (cell, pins) in mapped.instances.items():
        base = cell.replace(R, "")
        if base not in REALIZE:
            fail(f"the mapped logic uses {cell}, which no spare form stands for")
        pins = {pin: source(net) for pin, net in pins.items()}
        forms = [(kind + R, {spare_pin: ("0" if pin == "0" else pins[pin]) for spare_pin, pin in form.items()})
                 for kind, form in REALIZE[base] if free.get(kind + R)]
        if not forms:
            fail(f"no free spare can stand for {cell}")
        cells[name] = {"cell": cell, "forms": forms, "output": pins["Y"]}
    registers = patch["registers"]
    scan_flop = arguments.flop.startswith("SDF")
    if scan_flop and not free.get(arguments.flop):
        fail(f"no free spare {arguments.flop}")
    for index, entry in enumerate(registers):
        if scan_flop:
            # the spare scan flop's own mux takes the chain, so the data goes straight to D
            cells[f"reg{index}"] = {"cell": arguments.flop, "register": index,
                                    "forms": [(arguments.flop, {"D": source(f"d{index}"), "CLK": "@clock"})],
                                    "output": f"@q{index}"}
            continue
        cells[f"reg{index}"] = {"cell": arguments.flop, "register": index,
                                "forms": [(arguments.flop, {"D": f"@d{index}", "CLK": "@clock"})],
                                "output": f"@q{index}"}
        roles = {"se": "@se", "si": "@si", "data": source(f"d{index}"), "sen": f"@sen{index}", "chain": f"@or{index}"}
        cells[f"mux{index}"] = {"cell": "scan mux", "mux": index, "output": f"@d{index}",
                                "forms": [(kind + R, {pin: roles.get(role, role) for pin, role in form.items()})
                                          for kind, form in SCAN_MUX if free.get(kind + R)]}
        cells[f"or{index}"] = {"cell": "scan chain OR", "chain_or": index, "output": f"@or{index}",
                               "forms": [(kind + R, {pin: roles.get(role, role) for pin, role in form.items()})
                                         for kind, form in SCAN_CHAIN_OR if free.get(kind + R)]}
        cells[f"sen{index}"] = {"cell": "scan enable inverter", "sen": index, "output": f"@sen{index}",
                                "forms": [(kind + R, {pin: f"@se{index}" for pin in form})
                                          for kind, form in SCAN_ENABLE_INVERTER if free.get(kind + R)]}
    print("patch cells: " + ", ".join(f"{cell} {count}" for cell, count in
                                      sorted(defaultdict(int, {c: sum(1 for e in cells.values() if e["cell"] == c)
                                                               for c in {e["cell"] for e in cells.values()}}).items())))

    # Port meaning: a layout net, a new register's output, or a register's scan enable
    register_of_output = {entry["output"]["QN"]: index for index, entry in enumerate(registers)}
    port_old = {}
    port_register = {}
    port_scan_enable = {}
    for port, meaning in ports["inputs"].items():
        if "old" in meaning:
            port_old[port] = meaning["old"]
        elif "new" in meaning:
            port_register[port] = register_of_output[meaning["new"]]
        elif "scan_enable" in meaning:
            port_scan_enable[port] = meaning["scan_enable"]

    # Core flops on an ungated leaf of core_clk, chained from another flop: the new registers go
    # into the chain ahead of the nearest, and take that flop's clock net and scan enable.
    def clock_root(net):
        for _ in range(200):
            if net not in driver:
                return net, False
            instance, pin = driver[net]
            cell = old.instances[instance][0]
            if cell.startswith("ICG"):
                return None, True
            if cell.startswith(("BUF", "INV", "CKINV", "HB")):
                net = old.instances[instance][1]["A"]
                continue
            return None, False
        return None, False

    # A synchronizer's stages stay out of the chains' new places, since a new flop ahead of one
    # would take its scan input
    def chained(name):
        cell, pins = old.instances[name]
        return (cell.startswith("SDF") and name in places and "SI" in pins and "sync" not in name
                and pins["SI"] in driver and old.instances[driver[pins["SI"]][0]][0].startswith("SDF"))

    core_flops = []
    for name, (cell, pins) in old.instances.items():
        if not chained(name):
            continue
        root, gated = clock_root(pins["CLK"])
        if root != "core_clk" or gated:
            continue
        if pins["SI"] not in driver or not old.instances[driver[pins["SI"]][0]][0].startswith("SDF"):
            continue
        core_flops.append(name)

    # Nets between cells: each cell's fixed points (old nets' pins and reconnected pins) and its
    # neighbours among the patch's cells
    def cell_inputs(entry):
        return {net for _, form in entry["forms"] for net in form.values() if net != "0"}

    drivers_of = {entry["output"]: name for name, entry in cells.items()}
    output_port_of = {}
    for port, meaning in ports["outputs"].items():
        if "register" in meaning:
            output_port_of[port] = f"{'reg' if scan_flop else 'mux'}{meaning['register']}"
    net_cells = defaultdict(set)
    fixed = defaultdict(list)
    for name, entry in cells.items():
        for net in cell_inputs(entry) | {entry["output"]}:
            if net in port_old:
                fixed[name].extend(old_net_points(port_old[net]))
            elif net in port_register:
                net_cells[name].add(f"reg{port_register[net]}")
                net_cells[f"reg{port_register[net]}"].add(name)
            elif net in port_scan_enable:
                continue
            elif net in ports["outputs"]:
                meaning = ports["outputs"][net]
                if "connection" in meaning:
                    fixed[name].append(places[patch["connections"][meaning["connection"]]["instance"]])
                elif output_port_of[net] != name:
                    net_cells[name].add(output_port_of[net])
                    net_cells[output_port_of[net]].add(name)
            elif net.startswith("@d"):
                index = int(net[2:])
                net_cells[name].add(f"mux{index}" if name.startswith("reg") else f"reg{index}")
            elif net.startswith("@sen"):
                index = int(net[4:])
                net_cells[name].add(f"or{index}" if name.startswith("sen") else f"sen{index}")
            elif net.startswith("@or"):
                index = int(net[3:])
                net_cells[name].add(f"mux{index}" if name.startswith("or") else f"or{index}")
            elif net.startswith("@") or net in ("1'b0", "1'b1"):
                continue
            elif net in drivers_of and drivers_of[net] != name:
                net_cells[name].add(drivers_of[net])
                net_cells[drivers_of[net]].add(name)
    # A register on a gated leaf must stand near its gate, or the leaf's wire and slew grow for
    # every register on it, so the gate weighs as four fixed pins
    for index, entry in enumerate(registers):
        if entry.get("gate") and entry["gate"] in places:
            fixed[f"reg{index}"].extend([places[entry["gate"]]] * 4)
    centre = mean(list(places.values()))
    target = {name: (mean(fixed[name]) if fixed[name] else centre) for name in cells}
    for _ in range(40):
        for name in cells:
            points = list(fixed[name]) + [target[other] for other in net_cells[name]]
            if points:
                target[name] = mean(points)

    # Each cell takes the nearest free spare of any of its forms, registers first, then the
    # cells most tied to fixed places; native forms win a tie
    chosen = {}
    form_of = {}
    taken = set()

    def candidates(name):
        for rank, (kind, form) in enumerate(cells[name]["forms"]):
            for spare_name in free[kind]:
                if spare_name not in taken:
                    yield rank, kind, form, spare_name

    def cost(name, spare_name):
        place = places[spare_name]
        points = list(fixed[name]) + [places[chosen[o]] if o in chosen else target[o] for o in net_cells[name]]
        return sum(distance(place, p) for p in points)

    # Cells that drive a reconnected pin of the start layout come first, since their pin lies on
    # a path that met timing without them, then the registers, then the cells most tied to
    # fixed places
    drives_connection = {name for name, entry in cells.items()
                         if entry["output"] in ports["outputs"] and "connection" in ports["outputs"][entry["output"]]}
    order = sorted(cells, key=lambda n: (n not in drives_connection, not n.startswith("reg"), -len(fixed[n]), n))
    for name in order:
        options = list(candidates(name))
        if not options:
            fail(f"no free spare left for {name} ({cells[name]['cell']})")
        rank, kind, form, best = min(options, key=lambda option: (cost(name, option[3]), option[0], option[3]))
        chosen[name] = best
        form_of[name] = (kind, form)
        taken.add(best)

    # Moves to free spares and swaps between cells while they shorten the nets' half perimeters.
    # Each net is the set of patch cells on it with its fixed pins' box.
    nets = defaultdict(set)
    fixed_box = {}
    for name, entry in cells.items():
        for net in cell_inputs(entry) | {entry["output"]}:
            key = net
            if net.startswith(("@d", "@sen", "@or")):
                key = net
            elif net.startswith("@") or net in ("1'b0", "1'b1") or net in port_scan_enable:
                continue
            elif net in port_register:
                key = f"@q{port_register[net]}"
                nets[key].add(f"reg{port_register[net]}")
            nets[key].add(name)
            if net in port_old and key not in fixed_box:
                points = old_net_points(port_old[net])
                fixed_box[key] = (min(p[0] for p in points), min(p[1] for p in points),
                                  max(p[0] for p in points), max(p[1] for p in points)) if points else None
            elif net in ports["outputs"] and "connection" in ports["outputs"][net]:
                point = places[patch["connections"][ports["outputs"][net]["connection"]]["instance"]]
                fixed_box[key] = (*point, *point)
    nets_of = defaultdict(list)
    for key, members in nets.items():
        for member in members:
            nets_of[member].append(key)

    def net_length(key):
        weight = 4 if key.startswith("@d") else 1
        points = [places[chosen[member]] for member in nets[key]]
        box = fixed_box.get(key)
        if box:
            points += [(box[0], box[1]), (box[2], box[3])]
        if len(points) < 2:
            return 0
        return weight * (max(p[0] for p in points) - min(p[0] for p in points)
                         + max(p[1] for p in points) - min(p[1] for p in points))

    def local_length(names):
        return sum(net_length(key) for key in {key for name in names for key in nets_of[name]})

    def forms_for(name, spare_name):
        kind = masters[spare_name] if spare_name in masters else None
        return [form for form in cells[name]["forms"] if form[0] == kind]

    spare_owner = {chosen[name]: name for name in chosen}
    radius = 60000
    for _ in range(12):
        improved = 0
        for name in sorted(cells):
            here = places[chosen[name]]
            best = (500, None)
            kinds = {form[0] for form in cells[name]["forms"]}
            for kind in kinds:
                for spare_name in free[kind]:
                    if distance(places[spare_name], here) > radius:
                        continue
                    owner = spare_owner.get(spare_name)
                    if owner == name:
                        continue
                    if owner is not None and not forms_for(owner, chosen[name]):
                        continue
                    before = local_length([name] + ([owner] if owner else []))
                    previous = chosen[name]
                    chosen[name] = spare_name
                    if owner:
                        chosen[owner] = previous
                    after = local_length([name] + ([owner] if owner else []))
                    chosen[name] = previous
                    if owner:
                        chosen[owner] = spare_name
                    if before - after > best[0]:
                        best = (before - after, (spare_name, owner))
            if best[1]:
                spare_name, owner = best[1]
                previous = chosen[name]
                chosen[name] = spare_name
                form_of[name] = forms_for(name, spare_name)[0]
                spare_owner[spare_name] = name
                if owner:
                    chosen[owner] = previous
                    form_of[owner] = forms_for(owner, previous)[0]
                    spare_owner[previous] = owner
                else:
                    del spare_owner[previous]
                    taken.discard(previous)
                    taken.add(spare_name)
                improved += 1
        if not improved:
            break
    print(f"placement: {sum(net_length(key) for key in nets) / 1000:.0f} um of half perimeter over {len(nets)} nets")

    # Timing-driven moves. A simple model at the slow corner: each spare's delay is an intrinsic
    # figure of its kind plus 2.6 ps for every micron of its output net (1.4 ps for the x2
    # kinds), a start-layout net adds the same per micron from its driver, a new flop launches at
    # 400 ps and every endpoint must arrive by 880 ps. The figures come from the router's paths
    # of an earlier layout. The model only ranks placements; the router's timing decides.
    if arguments.arrivals:
        arrival_of = {}
        for line in arguments.arrivals.read_text().splitlines():
            if line.startswith("#") or not line.strip():
                continue
            net, value = line.split("\t")
            arrival_of[net] = float(value)
        intrinsic = {"INVx1": 18, "NOR2x1": 25, "NAND2x1": 22, "AOI21x1": 28, "OAI21x1": 28, "AOI22x1": 32,
                     "BUFx4f": 25, "AND2x2": 30, "OR2x2": 30, "AO21x1": 35, "AO22x1": 38, "AO32x1": 42,
                     "AO221x1": 42, "OA21x2": 35, "OA211x2": 40}
        per_um = 2.6e-3
        strong = {"BUFx4f", "AND2x2", "OR2x2", "OA21x2", "OA211x2"}
        launch, required = 400.0, 880.0
        inputs_of = {}
        order_timing = []
        for name, entry in cells.items():
            if "register" in entry:
                continue
            kind, form = form_of[name]
            inputs_of[name] = sorted({net for net in form.values() if net != "0" and not net.startswith(("@se", "@si"))})
        driver_cell = {cells[name]["output"]: name for name in cells}
        for name in cells:
            if "register" in cells[name]:
                driver_cell[f"@q{cells[name]['register']}"] = name
        for port, index in port_register.items():
            driver_cell[port] = f"reg{index}"
        sinks_of = defaultdict(list)
        for name, nets_in in inputs_of.items():
            for net in nets_in:
                if net in driver_cell:
                    sinks_of[driver_cell[net]].append(name)
        data_drivers = set()
        for index in range(len(registers)):
            if scan_flop:
                data = source(f"d{index}")
                if data in driver_cell and "register" not in cells[driver_cell[data]]:
                    sinks_of[driver_cell[data]].append(f"reg{index}")
                    data_drivers.add(driver_cell[data])
            else:
                sinks_of[f"mux{index}"].append(f"reg{index}")
        endpoint_place = {}
        for name, entry in cells.items():
            output = entry["output"]
            if output in ports["outputs"] and "connection" in ports["outputs"][output]:
                endpoint_place[name] = places[patch["connections"][ports["outputs"][output]["connection"]]["instance"]]
        old_driver_place = {}
        for port, net in port_old.items():
            if net in driver and driver[net][0] in places:
                old_driver_place[port] = places[driver[net][0]]
        seen = set()

        def visit(name):
            if name in seen or "register" in cells[name]:
                return
            seen.add(name)
            for net in inputs_of[name]:
                if net in driver_cell and "register" not in cells[driver_cell[net]]:
                    visit(driver_cell[net])
            order_timing.append(name)

        for name in cells:
            visit(name)

        def out_length(name):
            points = [places[chosen[name]]] + [places[chosen[sink]] for sink in sinks_of[name]]
            if name in endpoint_place:
                points.append(endpoint_place[name])
            return max(p[0] for p in points) - min(p[0] for p in points) + max(p[1] for p in points) - min(p[1] for p in points)

        def timing_cost():
            arrival = {}
            for index in range(len(registers)):
                arrival[f"reg{index}"] = launch + per_um * out_length(f"reg{index}")
            worst = 0.0
            total = 0.0
            for name in order_timing:
                place = places[chosen[name]]
                latest = launch
                for net in inputs_of[name]:
                    if net in driver_cell:
                        latest = max(latest, arrival[driver_cell[net]])
                    elif net in port_old:
                        source_place = old_driver_place.get(net, place)
                        latest = max(latest, arrival_of.get(port_old[net], launch) + per_um * distance(source_place, place))
                kind = form_of[name][0].replace(R, "")
                arrival[name] = latest + intrinsic.get(kind, 40) + per_um * (0.55 if kind in strong else 1.0) * out_length(name)
                if name.startswith("mux") or name in endpoint_place or name in data_drivers:
                    late = arrival[name] - required
                    worst = max(worst, late)
                    total += max(0.0, late + 20.0)
            return total, worst

        def sinks_and_self(name):
            return [name]

        for sweep in range(6):
            before_total, before_worst = timing_cost()
            moved = 0
            for name in order_timing + [f"reg{index}" for index in range(len(registers))]:
                here = places[chosen[name]]
                current = timing_cost()[0]
                best = (current - 1.0, None)
                for kind in {form[0] for form in cells[name]["forms"]}:
                    for spare_name in free[kind]:
                        if distance(places[spare_name], here) > 80000:
                            continue
                        owner = spare_owner.get(spare_name)
                        if owner == name or (owner is not None and (owner not in form_of or not forms_for(owner, chosen[name]))):
                            continue
                        previous = chosen[name]
                        previous_form = form_of[name]
                        chosen[name] = spare_name
                        form_of[name] = forms_for(name, spare_name)[0]
                        if owner:
                            owner_form = form_of[owner]
                            chosen[owner] = previous
                            form_of[owner] = forms_for(owner, previous)[0]
                        trial = timing_cost()[0]
                        chosen[name] = previous
                        form_of[name] = previous_form
                        if owner:
                            chosen[owner] = spare_name
                            form_of[owner] = owner_form
                        if trial < best[0]:
                            best = (trial, (spare_name, owner))
                if best[1]:
                    spare_name, owner = best[1]
                    previous = chosen[name]
                    chosen[name] = spare_name
                    form_of[name] = forms_for(name, spare_name)[0]
                    spare_owner[spare_name] = name
                    if owner:
                        chosen[owner] = previous
                        form_of[owner] = forms_for(owner, previous)[0]
                        spare_owner[previous] = owner
                    else:
                        del spare_owner[previous]
                        taken.discard(previous)
                        taken.add(spare_name)
                    moved += 1
            after_total, after_worst = timing_cost()
            print(f"timing sweep {sweep}: {moved} moves, estimated worst {before_worst:.0f} to {after_worst:.0f} ps past "
                  f"the endpoints' time, total {before_total:.0f} to {after_total:.0f} ps")
            if not moved:
                break

    # One scan-enable inverter serves every chain OR in its group: the others go back to the
    # free spares
    group_inverter = {}
    for index in range(0 if scan_flop else len(registers)):
        group = re.sub(r"_\d+$", "", chosen[f"or{index}"])
        if group not in group_inverter:
            group_inverter[group] = index
            continue
        keep = group_inverter[group]
        released = chosen.pop(f"sen{index}")
        taken.discard(released)
        del cells[f"sen{index}"]
        kind, form = form_of[f"or{index}"]
        form_of[f"or{index}"] = (kind, {pin: (f"@sen{keep}" if net == f"@sen{index}" else net)
                                        for pin, net in form.items()})
        cells[f"or{index}"]["forms"] = [form_of[f"or{index}"]]
    if not scan_flop:
        print(f"scan enable inverters: {len(group_inverter)} for {len(registers)} registers")

    # Scan neighbours: the nearest chained core flop to each new register
    used_neighbours = set()
    used_leaves = set()
    gated_uses = defaultdict(int)
    neighbour = {}
    for index in range(len(registers)):
        # The new flop hangs on its neighbour's clock leaf, so the leaf buffer must stand near it
        # and take no other new flop, or the leaf's slew passes the tree's limit. A flop of the
        # register's own unit is taken first, so the two share more of the tree.
        place = places[chosen[f"reg{index}"]]
        unit = registers[index]["name"].rsplit(".", 1)[0] + "."

        def leaf(flop):
            return old.instances[flop][1]["CLK"]

        def leaf_distance(flop):
            net = leaf(flop)
            if net in driver and driver[net][0] in places:
                return distance(places[driver[net][0]], place)
            return distance(places[flop], place)

        if registers[index].get("gate"):
            # a register behind a clock gate of the start layout joins the chain ahead of one of
            # the gate's own registers and takes the same gated leaf
            # a gate may hold fewer registers than the new ones, and then a neighbour takes
            # several, in a row ahead of it
            members = [n for n in registers[index]["gate_members"] if chained(n)]
            if not members:
                fail(f"gate {registers[index]['gate']} has no chained register for {registers[index]['name']}")
            best = min(members, key=lambda n: (gated_uses[n], distance(places[n], place), n))
            neighbour[index] = best
            gated_uses[best] += 1
            used_neighbours.add(best)
            continue
        options = [n for n in core_flops if n not in used_neighbours and leaf(n) not in used_leaves]
        own = [n for n in options if n.startswith(unit) and leaf_distance(n) < 30000]
        best = min(own or options, key=lambda n: (leaf_distance(n) + distance(places[n], place) // 2, n))
        neighbour[index] = best
        used_neighbours.add(best)
        used_leaves.add(leaf(best))

    # The patch script: nets, then each spare's pins, then the reconnected pins of the layout
    new_nets = {}

    def layout_net(net, spare_name, index=None):
        if net == "1'b0":
            return tie_net[spare_name]
        if net == "1'b1":
            fail(f"a constant 1 on {spare_name}, which the spare groups have no tie-high for")
        if net in port_old:
            return port_old[net]
        if net in port_register:
            return f"{PREFIX}_q{port_register[net]}"
        if net in port_scan_enable:
            return old.instances[neighbour[port_scan_enable[net]]][1]["SE"]
        if net.startswith("@sen"):
            return f"{PREFIX}_sen{net[4:]}"
        if net.startswith("@or"):
            return f"{PREFIX}_or{net[3:]}"
        if net.startswith("@se"):
            return old.instances[neighbour[int(net[3:])]][1]["SE"]
        if net.startswith("@d"):
            return f"{PREFIX}_d{net[2:]}"
        if net.startswith("@q"):
            return f"{PREFIX}_q{net[2:]}"
        if net in ports["outputs"]:
            meaning = ports["outputs"][net]
            if "connection" in meaning:
                return f"{PREFIX}_c{meaning['connection']}"
            return f"{PREFIX}_f{meaning['register']}"
        if net not in new_nets:
            new_nets[net] = f"{PREFIX}_n{len(new_nets)}"
        return new_nets[net]

    lines = ["# Generated by scripts/eco_spares.py from the ECO patch and the mapped logic; do not edit."]
    uses = []
    for name in sorted(cells, key=lambda n: chosen[n]):
        entry = cells[name]
        spare_name = chosen[name]
        kind, form = form_of[name]
        if "register" in entry:
            continue
        pins = {pin: net for pin, net in form.items() if net != "0"}
        pins["Y"] = entry["output"]
        if "mux" in entry or "chain_or" in entry:
            index = entry.get("mux", entry.get("chain_or"))
            words = " ".join(f"{pin} {{{net if net in ('@se', '@si') else layout_net(net, spare_name)}}}"
                             for pin, net in sorted(pins.items()))
            uses.append(f"spare_scan_mux {{{spare_name}}} {{{neighbour[index]}}} {{{words}}}")
            continue
        words = " ".join(f"{pin} {{{layout_net(net, spare_name)}}}" for pin, net in sorted(pins.items()))
        uses.append(f"spare_use {{{spare_name}}} {{{words}}}")
    for index, entry in enumerate(registers):
        if scan_flop:
            data = layout_net(source(f"d{index}"), chosen[f"reg{index}"])
            uses.append(f"spare_scan_register {{{chosen[f'reg{index}']}}} {{{data}}} {{{PREFIX}_q{index}}} "
                        f"{{{neighbour[index]}}}")
            continue
        uses.append(f"spare_register {{{chosen[f'reg{index}']}}} {{{PREFIX}_d{index}}} {{{PREFIX}_q{index}}} "
                    f"{{{neighbour[index]}}}")
    connections = [f"eco_connect {{{connection['instance']}}} {connection['pin']} {{{layout_net(source(f'c{index}'), None)}}}"
                   for index, connection in enumerate(patch["connections"])]
    nets = sorted({word for line in uses + connections for word in re.findall(r"\{(" + PREFIX + r"_[A-Za-z0-9_]+)\}", line)})
    lines += [f"eco_net {{{net}}}" for net in nets]
    lines += uses
    lines += connections
    (arguments.out / "spare_patch.tcl").write_text("\n".join(lines) + "\n")
    (arguments.out / "nets.json").write_text(json.dumps(new_nets, indent=1))

    # What each spare became, for the record
    used = defaultdict(int)
    with open(arguments.out / "spares_used.tsv", "w") as handle:
        handle.write("# spare\tcell\tstands for\tx_um\ty_um\trole\n")
        for name in sorted(cells, key=lambda n: chosen[n]):
            entry = cells[name]
            kind = form_of[name][0]
            used[kind] += 1
            if "register" in entry:
                role = f"register {registers[entry['register']]['name']}"
            elif "mux" in entry:
                role = f"scan mux of {registers[entry['mux']]['name']}"
            elif "chain_or" in entry:
                role = f"scan chain OR of {registers[entry['chain_or']]['name']}"
            elif "sen" in entry:
                role = f"scan enable inverter of {registers[entry['sen']]['name']}"
            else:
                role = "logic"
            x, y = places[chosen[name]]
            handle.write(f"{chosen[name]}\t{kind}\t{entry['cell']}\t{x / 1000:.3f}\t{y / 1000:.3f}\t{role}\n")
    groups = {re.sub(r"_\d+$", "", chosen[n]) for n in cells}
    worst = max(cells, key=lambda n: cost(n, chosen[n]) / max(len(fixed[n]) + len(net_cells[n]), 1))
    worst_mean = cost(worst, chosen[worst]) / max(len(fixed[worst]) + len(net_cells[worst]), 1)
    summary = {"spares": dict(used), "groups": sorted(groups), "registers": len(registers),
               "neighbours": {registers[i]["name"]: neighbour[i] for i in neighbour},
               "flops": {registers[i]["name"]: chosen[f"reg{i}"] for i in range(len(registers))}}
    (arguments.out / "spares.json").write_text(json.dumps(summary, indent=1))
    print("spares used: " + ", ".join(f"{kind} {count}" for kind, count in sorted(used.items())))
    print(f"spares: {len(cells)} cells in {len(groups)} groups; longest mean connection {worst_mean / 1000:.1f} um "
          f"({worst}, {chosen[worst]})")

    # Chain order with each new register ahead of its neighbour
    if arguments.chain_order:
        inserted = defaultdict(list)
        for i in sorted(neighbour):
            inserted[neighbour[i]].append(chosen[f"reg{i}"])
        rows = []
        chains = defaultdict(list)
        for row in arguments.chain_order.read_text().splitlines():
            if row.startswith("#"):
                rows.append(row)
                continue
            chain, position, instance, cell, clock = row.split("\t")
            for flop in inserted.get(instance, []):
                chains[chain].append((flop, arguments.flop, clock, True))
            chains[chain].append((instance, cell, clock, position != "-"))
        for chain in sorted(chains, key=int):
            position = 0
            for instance, cell, clock, counted in chains[chain]:
                position += counted
                rows.append(f"{chain}\t{position if counted else '-'}\t{instance}\t{cell}\t{clock}")
        (arguments.out / "scan_chains.tsv").write_text("\n".join(rows) + "\n")
        lengths = {chain: sum(1 for member in members if member[3]) for chain, members in chains.items()}
        print(f"scan chains: lengths {min(lengths.values())} to {max(lengths.values())}")


if arguments.step == "logic":
    logic_step()
else:
    assign_step()
