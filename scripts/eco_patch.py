#!/usr/bin/env python3
"""Functional ECO patch: compares a routed netlist with the resynthesized one and lists the logic
to copy into the routed layout."""
import argparse
import glob
import json
import os
import pathlib
import re
import sys
from collections import defaultdict

sys.path.insert(0, str(pathlib.Path(__file__).parent))
import netlist_sim  # noqa: E402

parser = argparse.ArgumentParser()
parser.add_argument("--old", required=True, help="routed netlist of the released layout")
parser.add_argument("--new", required=True, help="synthesized netlist of the changed RTL")
parser.add_argument("--liberty", nargs="+", required=True, help="Liberty files or globs")
parser.add_argument("--out", required=True, type=pathlib.Path)
parser.add_argument("--width", type=int, default=262144, help="random patterns")
parser.add_argument("--seeds", type=int, nargs="+", default=[1],
                    help="a simulation for each; a register that differs in any of them has changed")
parser.add_argument("--hold", nargs="*", default=["scan_en=0"], help="inputs held constant")
parser.add_argument("--def-file", help="the old layout, for choosing among equal nets by distance")
parser.add_argument("--chain-order", type=pathlib.Path, help="scan chain order of the old layout")
parser.add_argument("--resubstitute", action="store_true",
                    help="patch a changed register as its old data OR a new register's output ANDed with an "
                         "old net, where the simulations show that form, instead of copying its cone")
parser.add_argument("--rewire", action="store_true",
                    help="first look for one net of the old netlist that, driven by a net of the new one, gives "
                         "the changed registers their new next state, and patch there instead of copying their cones")
parser.add_argument("--name", default=os.environ.get("ECO_NAME", ""),
                    help="the ECO's name, which prefixes new cells and nets (default: $ECO_NAME)")
arguments = parser.parse_args()
if not re.fullmatch(r"[A-Za-z][A-Za-z0-9_]*", arguments.name):
    sys.exit(f"eco patch: the ECO's name {arguments.name!r} must be a letter followed by letters, digits or "
             f"underscores (--name or ECO_NAME)")
PREFIX = arguments.name

WIDTH = arguments.width
MASK = (1 << WIDTH) - 1
HOLD = {name: int(value) for name, value in (item.split("=") for item in arguments.hold)}

paths = []
for pattern in arguments.liberty:
    paths.extend(sorted(glob.glob(pattern)))
CELLS = netlist_sim.liberty_cells(paths)
FUNCTIONS = {}


def cell_kind(cell):
    if cell.startswith("ICG"):
        return "clock_gate"
    if cell.startswith(("DFF", "SDF")):
        return "flop"
    if cell.startswith(("DHL", "DLL")):
        return "latch"
    if cell.startswith("fakeram"):
        return "macro"
    if cell not in CELLS:
        return "unknown"
    if not CELLS[cell]["outputs"] and not CELLS[cell]["inputs"]:
        return "physical"
    return "logic"


def is_output(cell, pin):
    if cell.startswith("fakeram"):
        return pin.startswith("rd_out")
    return pin in CELLS[cell]["outputs"]


class Simulation:
    """Random simulation of one netlist with registers, macros and latches cut."""

    def __init__(self, netlist, seed):
        self.netlist = netlist
        self.seed = seed
        self.driver = {}
        self.loads = defaultdict(list)
        for name, (cell, pins) in netlist.instances.items():
            kind = cell_kind(cell)
            if kind == "unknown":
                sys.exit(f"eco patch: no Liberty for cell {cell} of {name}")
            for pin, net in pins.items():
                if is_output(cell, pin):
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        self.alias = {}
        for lhs, rhs in netlist.assigns:
            self.alias[lhs] = rhs
        self.values = {}

    def source(self, net):
        seen = 0
        while net in self.alias and seen < 100:
            net = self.alias[net]
            seen += 1
        return net

    def state(self, key):
        return netlist_sim.random_word(key, WIDTH, self.seed)

    def value(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            target = self.source(current)
            if target != current:
                if target in self.values:
                    self.values[current] = self.values[target]
                    stack.pop()
                else:
                    stack.append(target)
                continue
            if current in ("1'b0", "1'b1"):
                self.values[current] = MASK if current == "1'b1" else 0
                stack.pop()
                continue
            if current not in self.driver:
                if current in HOLD:
                    self.values[current] = MASK if HOLD[current] else 0
                elif current in self.netlist.inputs:
                    self.values[current] = self.state("port:" + current)
                else:
                    self.values[current] = self.state("undriven:" + current)
                stack.pop()
                continue
            instance, pin = self.driver[current]
            cell, pins = self.netlist.instances[instance]
            kind = cell_kind(cell)
            if kind == "flop":
                word = self.state("reg:" + instance)
                self.values[current] = (~word & MASK) if pin == "QN" else word
                stack.pop()
                continue
            if kind in ("latch", "macro", "clock_gate"):
                self.values[current] = self.state(f"{kind}:{instance}/{pin}")
                stack.pop()
                continue
            inputs = CELLS[cell]["inputs"]
            missing = [pins[p] for p in inputs if p in pins and pins[p] not in self.values]
            if missing:
                stack.extend(missing)
                continue
            function = FUNCTIONS.get((cell, pin))
            if function is None:
                function = netlist_sim.compile_function(CELLS[cell]["outputs"][pin])
                FUNCTIONS[(cell, pin)] = function
            values = {p: self.values[pins[p]] for p in inputs if p in pins}
            for p in inputs:
                values.setdefault(p, 0)
            self.values[current] = function(values) & MASK
            stack.pop()
        return self.values[net]

    def clock_path(self, net):
        """Clock gates between a clock pin and its root, and the root's name."""
        gates = []
        seen = 0
        while seen < 200:
            seen += 1
            net = self.source(net)
            if net not in self.driver:
                return gates, net
            instance, pin = self.driver[net]
            cell, pins = self.netlist.instances[instance]
            kind = cell_kind(cell)
            if kind == "clock_gate":
                gates.append(instance)
                net = pins["CLK"]
            elif kind == "logic" and len(CELLS[cell]["inputs"]) == 1:
                net = pins[CELLS[cell]["inputs"][0]]
            else:
                return gates, f"{instance}/{pin}"
        return gates, "loop"

    def gate_enable(self, instance):
        cell, pins = self.netlist.instances[instance]
        return self.value(pins["ENA"]) | (self.value(pins["SE"]) if "SE" in pins else 0)

    def next_state(self, instance):
        """Effective next state of a register: its data where its clock gates pass, else its state."""
        cell, pins = self.netlist.instances[instance]
        data = self.value(pins["D"])
        if "SE" in pins:
            select = self.value(pins["SE"])
            data = (select & self.value(pins["SI"])) | (~select & data)
        gates, root = self.clock_path(pins["CLK"])
        enable = MASK
        for gate in gates:
            enable &= self.gate_enable(gate)
        state = self.state("reg:" + instance)
        return ((enable & data) | (~enable & state)) & MASK, gates, root, enable


old_netlist = netlist_sim.Netlist(arguments.old)
new_netlist = netlist_sim.Netlist(arguments.new)

arguments.out.mkdir(parents=True, exist_ok=True)
report = []

# Registers whose next state differs in any of the simulations. A difference that needs many
# inputs at once can slip through one set of patterns, so each seed adds its own.
old_flops = {n for n, (c, _) in old_netlist.instances.items() if cell_kind(c) == "flop"}
new_flops = {n for n, (c, _) in new_netlist.instances.items() if cell_kind(c) == "flop"}
added = sorted(new_flops - old_flops)
removed = sorted(old_flops - new_flops)
changed_set = set()
enable_changed_set = set()
for seed in reversed(arguments.seeds):
    old = Simulation(old_netlist, seed)
    new = Simulation(new_netlist, seed)
    found = 0
    for name in sorted(new_flops & old_flops):
        old_next, old_gates, old_root, old_enable = old.next_state(name)
        new_next, new_gates, new_root, new_enable = new.next_state(name)
        if old_root != new_root:
            report.append(f"clock root differs: {name} {old_root} {new_root}")
        if old_next != new_next:
            found += 1
            changed_set.add(name)
            if old_enable != new_enable:
                enable_changed_set.add(name)
    print(f"seed {seed}: {found} registers with a changed next state")
changed = sorted(changed_set)
enable_changed = sorted(enable_changed_set)

# outputs and macro inputs
changed_outputs = [port for port in new.netlist.outputs
                   if port in old.netlist.outputs and old.value(port) != new.value(port)]
changed_macro_pins = []
for name, (cell, pins) in new.netlist.instances.items():
    if cell_kind(cell) != "macro":
        continue
    old_cell, old_pins = old.netlist.instances[name]
    for pin, net in pins.items():
        if not is_output(cell, pin) and pin != "clk" and old.value(old_pins[pin]) != new.value(net):
            changed_macro_pins.append(f"{name}/{pin}")

summary = {
    "registers_added": added,
    "registers_removed": removed,
    "registers_changed": changed,
    "registers_enable_changed": enable_changed,
    "outputs_changed": changed_outputs,
    "macro_pins_changed": changed_macro_pins,
}
(arguments.out / "compare.json").write_text(json.dumps(summary, indent=1))
print(f"registers: {len(added)} added, {len(removed)} removed, {len(changed)} changed "
      f"({len(enable_changed)} with a changed clock enable); outputs changed {len(changed_outputs)}; "
      f"macro pins changed {len(changed_macro_pins)}")
for line in report[:20]:
    print(line)

# Clock gates of the two netlists are paired by the registers that they gate.
def gate_groups(simulation, flops):
    groups = defaultdict(set)
    for name in flops:
        cell, pins = simulation.netlist.instances[name]
        gates, root = simulation.clock_path(pins["CLK"])
        groups[gates[0] if gates else None].add(name)
    return groups


common = old_flops & new_flops
old_group_of_set = {frozenset(members): gate for gate, members in gate_groups(old, common).items()}
gate_pairs = {}
for gate, members in gate_groups(new, common).items():
    if gate is not None and frozenset(members) in old_group_of_set:
        gate_pairs[gate] = old_group_of_set[frozenset(members)]

# Old nets by signature. Clock nets, the scan enable and constants are no candidates.
positions = {}
if arguments.def_file:
    component = re.compile(r"^\s*-\s+(\S+)\s+\S+.*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
    with open(arguments.def_file) as handle:
        inside = False
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if inside:
                match = component.match(line)
                if match:
                    positions[match.group(1).replace("\\", "")] = (int(match.group(2)), int(match.group(3)))

clock_like = set()
for name, (cell, pins) in old.netlist.instances.items():
    kind = cell_kind(cell)
    if kind in ("flop", "clock_gate", "latch"):
        clock_like.add(pins.get("CLK"))
    if kind == "flop" and "SE" in pins:
        clock_like.add(pins["SE"])
for net in list(clock_like):
    # the buffer trees behind them
    current = net
    while current in old.driver:
        instance, pin = old.driver[current]
        cell, pins = old.netlist.instances[instance]
        if cell_kind(cell) == "logic" and len(CELLS[cell]["inputs"]) == 1:
            current = pins[CELLS[cell]["inputs"][0]]
            clock_like.add(current)
        else:
            break

old_nets = set(old.driver) | set(old.netlist.inputs)
by_signature = defaultdict(list)
for net in old_nets:
    if net in clock_like or net in HOLD:
        continue
    value = old.value(net)
    if value in (0, MASK):
        continue
    by_signature[value].append(net)


def net_place(simulation, net):
    points = []
    if net in simulation.driver:
        points.append(positions.get(simulation.driver[net][0]))
    for instance, _ in simulation.loads.get(net, [])[:8]:
        points.append(positions.get(instance))
    points = [p for p in points if p]
    if not points:
        return None
    return (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))


def pick(candidates, near):
    # Ports reach logic only through their input buffers, so a buffered copy is preferred.
    buffered = [net for net in candidates if net not in old.netlist.inputs]
    candidates = buffered or candidates
    if near is None or not positions:
        return min(candidates, key=lambda n: (len(old.loads.get(n, [])), n))
    def distance(net):
        place = positions.get(old.driver[net][0]) if net in old.driver else None
        if place is None:
            return float("inf")
        return abs(place[0] - near[0]) + abs(place[1] - near[1])
    return min(candidates, key=lambda n: (distance(n), len(old.loads.get(n, [])), n))


# Patch: every endpoint of the new netlist whose net has no equal in the old one gets the new
# netlist's cone, cut at nets that the old netlist already has.
patch_cells = {}
patch_nets = {}
connections = []
added_set = set(added)


def patch_net(net, near):
    """Old net equal to a new one, or the new net built by copied gates."""
    net = new.source(net)
    if net in patch_nets:
        return patch_nets[net]
    if net in ("1'b0", "1'b1"):
        patch_nets[net] = {"tie": int(net[-1])}
        return patch_nets[net]
    value = new.value(net)
    if value in (0, MASK) and net not in new.driver:
        sys.exit(f"eco patch: constant net {net} has no driver")
    if net in new.driver:
        instance, pin = new.driver[net]
        if instance in added_set:
            patch_nets[net] = {"new": net}
            return patch_nets[net]
    candidates = [candidate for candidate in by_signature.get(value, []) if candidate not in changing_nets]
    if candidates:
        patch_nets[net] = {"old": pick(candidates, near)}
        return patch_nets[net]
    if net in new.driver:
        driver_cell = new.netlist.instances[new.driver[net][0]][0]
        if driver_cell.startswith("TIE"):
            patch_nets[net] = {"tie": 1 if driver_cell.startswith("TIEHI") else 0}
            return patch_nets[net]
    if net not in new.driver:
        sys.exit(f"eco patch: input {net} of the new netlist has no equal in the old one")
    instance, pin = new.driver[net]
    cell, pins = new.netlist.instances[instance]
    if cell_kind(cell) != "logic":
        sys.exit(f"eco patch: {net} comes from {cell} {instance}, which the old netlist lacks")
    patch_nets[net] = {"new": net}
    entry = {"name": instance, "master": cell, "pins": {}}
    patch_cells[instance] = entry
    for input_pin in CELLS[cell]["inputs"]:
        if input_pin in pins:
            entry["pins"][input_pin] = patch_net(pins[input_pin], near)
    for output_pin in CELLS[cell]["outputs"]:
        if output_pin in pins:
            entry["pins"][output_pin] = {"new": new.source(pins[output_pin])}
    return patch_nets[net]


# Rewiring: a change that enters the logic at one point (a new term ANDed into an existing
# condition, say) is patched at that point, where the old net's loads move to a new net, so the
# registers behind it keep their cones. The point is an old net N in the cones of most changed
# registers, and the new net M is one of the new netlist whose value contains N's or is contained
# in it. A pair is kept when driving N's loads with M gives every register behind N exactly its
# new next state in every simulation.
def cone_nets(simulation, net, limit=200000):
    seen = set()
    stack = [net]
    while stack and len(seen) < limit:
        current = simulation.source(stack.pop())
        if current in seen:
            continue
        seen.add(current)
        if current not in simulation.driver:
            continue
        instance, pin = simulation.driver[current]
        cell, pins = simulation.netlist.instances[instance]
        if cell_kind(cell) != "logic":
            continue
        stack.extend(pins[p] for p in CELLS[cell]["inputs"] if p in pins)
    return seen


def register_cone(simulation, name):
    cell, pins = simulation.netlist.instances[name]
    nets = cone_nets(simulation, pins["D"])
    gates, _ = simulation.clock_path(pins["CLK"])
    for gate in gates:
        nets |= cone_nets(simulation, simulation.netlist.instances[gate][1]["ENA"])
    return nets


def fanout(simulation, net):
    """Nets reached from a net through logic, and the registers whose next state reads them."""
    reverse_alias = defaultdict(list)
    for lhs, rhs in simulation.alias.items():
        reverse_alias[rhs].append(lhs)
    nets = set()
    registers = set()
    stack = [net]
    while stack:
        current = stack.pop()
        if current in nets:
            continue
        nets.add(current)
        stack.extend(reverse_alias.get(current, []))
        for instance, pin in simulation.loads.get(current, []):
            cell, pins = simulation.netlist.instances[instance]
            kind = cell_kind(cell)
            if kind == "logic":
                stack.extend(pins[p] for p in CELLS[cell]["outputs"] if p in pins)
            elif kind == "flop":
                registers.add(instance)
            elif kind == "clock_gate":
                for member in gated_by.get(instance, ()):
                    registers.add(member)
    return nets, registers


gated_by = defaultdict(set)
for name in old_flops:
    cell, pins = old.netlist.instances[name]
    for gate in old.clock_path(pins["CLK"])[0]:
        gated_by[gate].add(name)

rewired = set()
rewire = None
changing_nets = set()
if arguments.rewire and changed:
    # old and new hold the simulations of the first seed, whose values are mostly known by now
    simulations = {seed: (old, new) if seed == arguments.seeds[0] else (Simulation(old_netlist, seed), Simulation(new_netlist, seed))
                   for seed in arguments.seeds}
    first_old, first_new = simulations[arguments.seeds[0]]
    changed_here = [name for name in changed if name in new_flops]
    share = defaultdict(int)
    for name in changed_here:
        for net in register_cone(first_old, name):
            share[net] += 1
    points = [net for net, count in share.items() if count * 2 >= len(changed_here)
              and net in first_old.driver and cell_kind(first_old.netlist.instances[first_old.driver[net][0]][0]) == "logic"]
    new_nets = set()
    for name in changed_here:
        new_nets |= register_cone(first_new, name)
    fresh = sorted(net for net in new_nets if net in first_new.driver and first_new.value(net) not in by_signature
                   and first_new.value(net) not in (0, MASK))
    print(f"rewire: {len(points)} old nets in the cones of at least half of the {len(changed_here)} changed "
          f"registers, {len(fresh)} new nets with no equal")
    tried = []
    for point in sorted(points, key=lambda n: (-share[n], len(first_old.loads.get(n, [])), n)):
        value = first_old.value(point)
        for candidate in fresh:
            other = first_new.value(candidate)
            if other == value or (other & ~value & MASK and value & ~other & MASK):
                continue
            tried.append((point, candidate))
    print(f"rewire: {len(tried)} pairs where one net's value contains the other's")
    best = None
    reach = {}

    def rewire_fixes(point, drive):
        """Changed registers that take their new next state when the point's loads see drive(old, new)."""
        fixed = None
        for seed, (old_sim, new_sim) in simulations.items():
            if point not in reach:
                reach[point] = fanout(old_sim, point)
            nets, registers = reach[point]
            trial = Simulation.__new__(Simulation)
            trial.__dict__.update(old_sim.__dict__)
            old_sim.value(point)
            trial.values = {net: word for net, word in old_sim.values.items() if net not in nets}
            trial.values[point] = drive(old_sim, new_sim)
            matched = set()
            for name in registers:
                if name not in new_flops:
                    continue
                if trial.next_state(name)[0] != new_sim.next_state(name)[0]:
                    return None
                matched.add(name)
            fixed = (matched & changed_set) if fixed is None else (fixed & matched)
        return fixed

    for point, candidate in tried:
        fixed = rewire_fixes(point, lambda old_sim, new_sim, c=candidate: new_sim.value(c))
        if fixed:
            loads = len(first_old.loads.get(point, []))
            key = (-len(fixed), loads, point, candidate)
            if best is None or key < best[0]:
                best = (key, point, candidate, fixed)
    if best:
        _, point, candidate, fixed = best
        rewire = (point, candidate, None)
        rewired = fixed
        changing_nets = reach[point][0] - {point}
        # The new net may be built from nets behind the point, which the rewiring changes. The
        # point's own net ANDed or ORed with a net of the new net's cone is tried first, smallest
        # cone first, so the point's driver keeps its load and the patch stays small.
        combine = {"and": lambda a, b: a & b, "and_not": lambda a, b: a & ~b & MASK,
                   "or": lambda a, b: a | b, "or_not": lambda a, b: (a | ~b) & MASK}
        factors = sorted((net for net in cone_nets(first_new, candidate) - {candidate} if net in first_new.driver),
                         key=lambda net: (len(cone_nets(first_new, net)), net))
        for factor in factors:
            for operation, function in combine.items():
                drive = (lambda old_sim, new_sim, f=factor, g=function:
                         g(old_sim.value(point), new_sim.value(f)))
                if rewire_fixes(point, drive) == fixed:
                    rewire = (point, factor, operation)
                    break
            if rewire[2]:
                break
        print(f"rewire: old net {point} ({len(first_old.loads.get(point, []))} loads) driven by new net {candidate} "
              f"gives {len(fixed)} of the changed registers their new next state"
              + (f"; so does {point} {rewire[2]} new net {rewire[1]}" if rewire[2] else ""))
    else:
        print("rewire: no single net gives any changed register its new next state; the cones are copied")

# Registers whose next state changed. Where the paired clock gate's enable changed, the
# gate takes the new enable and every register behind it the new data; elsewhere a changed
# register takes the new data alone.
changed_set = set(changed) - rewired
new_groups = gate_groups(new, common)
old_gate_of = {}
for gate, members in gate_groups(old, common).items():
    for member in members:
        old_gate_of[member] = gate
patched_data = set()
for new_gate, members in sorted(new_groups.items(), key=lambda item: str(item[0])):
    if not members & changed_set:
        continue
    if new_gate is None:
        continue
    if new_gate not in gate_pairs:
        sys.exit(f"eco patch: changed registers behind clock gate {new_gate}, which has no pair in the old netlist")
    old_gate = gate_pairs[new_gate]
    old_cell, old_pins = old.netlist.instances[old_gate]
    new_cell, new_pins = new.netlist.instances[new_gate]
    if old.value(old_pins["ENA"]) != new.value(new_pins["ENA"]):
        connections.append({"instance": old_gate, "pin": "ENA",
                            "net": patch_net(new_pins["ENA"], positions.get(old_gate)),
                            "old_net": old_pins["ENA"]})
        patched_data |= members
for name in sorted(changed_set):
    patched_data.add(name)
    if old_gate_of.get(name) is None and new.clock_path(new.netlist.instances[name][1]["CLK"])[0]:
        sys.exit(f"eco patch: {name} is gated only in the new netlist")
# A register whose new data only adds terms to its old data, each a new register's output
# gated by a net that the old netlist has (a new bit in a read multiplexer, say), keeps its old
# cone and takes one AND-OR gate in front of D.
resubstituted = 0
decodes = {}


def resubstitute(name, old_data, new_data):
    global resubstituted
    old_value = old.value(old_data)
    new_value = new.value(new_data)
    if old_value & ~new_value & MASK:
        return None
    added_terms = new_value & ~old_value & MASK
    if not added_terms:
        return None
    for register in added:
        cell, pins = new.netlist.instances[register]
        for pin in ("QN", "Q"):
            if pin not in pins:
                continue
            output = new.source(pins[pin])
            state = new.value(output)
            for inverted in (True, False):
                flag = (~state & MASK) if inverted else state
                if added_terms & ~flag & MASK:
                    continue
                gates = [net for value, nets in by_signature.items() if value & flag == added_terms for net in nets]
                cube = None
                if not gates:
                    # the added terms as a new register's output ANDed with literals of old
                    # registers that are constant over every added term (an address decode, say)
                    literals = []
                    for register_name in old_flops:
                        register_cell, register_pins = old.netlist.instances[register_name]
                        if "QN" not in register_pins:
                            continue
                        register_state = old.state("reg:" + register_name)
                        if not added_terms & ~register_state & MASK:
                            literals.append((register_name, True))
                        elif not added_terms & register_state:
                            literals.append((register_name, False))
                    value = flag
                    for register_name, positive in literals:
                        register_state = old.state("reg:" + register_name)
                        value &= register_state if positive else ~register_state & MASK
                    if not literals or value != added_terms:
                        print(f"resubstitution of {name}: no single net and no cube of {len(literals)} literals")
                        continue
                    cube = sorted(literals)
                resubstituted += 1
                if cube and tuple(cube) in decodes:
                    gate_reference = decodes[tuple(cube)]
                    gate_net = "cube of " + " ".join(("" if positive else "!") + register_name
                                                     for register_name, positive in cube)
                elif cube:
                    # each literal from the register's QN, inverted where the state itself is wanted
                    terms = []
                    for register_name, positive in cube:
                        output_net = old.source(old.netlist.instances[register_name][1]["QN"])
                        if positive:
                            inverted_net = f"resub_lit_{resubstituted}_{len(terms)}"
                            patch_cells[f"resub_lit_inv_{resubstituted}_{len(terms)}"] = {
                                "name": f"resub_lit_inv_{resubstituted}_{len(terms)}", "master": "INVx1_ASAP7_75t_R",
                                "pins": {"A": {"old": output_net}, "Y": {"new": inverted_net}}}
                            terms.append({"new": inverted_net})
                        else:
                            terms.append({"old": output_net})
                    while len(terms) > 1:
                        joined = f"resub_and_{resubstituted}_{len(patch_cells)}"
                        patch_cells[joined] = {"name": joined, "master": "AND2x2_ASAP7_75t_R",
                                               "pins": {"A": terms[0], "B": terms[1], "Y": {"new": joined + "_y"}}}
                        terms = terms[2:] + [{"new": joined + "_y"}]
                    gate_reference = terms[0]
                    decodes[tuple(cube)] = gate_reference
                    gate_net = "cube of " + " ".join(("" if positive else "!") + register_name
                                                     for register_name, positive in cube)
                else:
                    gate_net = pick(gates, positions.get(name))
                    gate_reference = {"old": gate_net}
                flag_reference = {"new": output}
                if inverted:
                    flag_net = f"resub_flag_{resubstituted}"
                    patch_cells[f"resub_inv_{resubstituted}"] = {
                        "name": f"resub_inv_{resubstituted}", "master": "INVx1_ASAP7_75t_R",
                        "pins": {"A": flag_reference, "Y": {"new": flag_net}}}
                    flag_reference = {"new": flag_net}
                data_net = f"resub_data_{resubstituted}"
                patch_cells[f"resub_ao_{resubstituted}"] = {
                    "name": f"resub_ao_{resubstituted}", "master": "AO21x1_ASAP7_75t_R",
                    "pins": {"A1": gate_reference, "A2": flag_reference, "B": {"old": old_data},
                             "Y": {"new": data_net}}}
                print(f"resubstituted {name}: old data {old_data} OR {gate_net} AND "
                      f"{'NOT ' if inverted else ''}{register}/{pin}")
                return {"new": data_net}
    return None


for name in sorted(patched_data):
    old_cell, old_pins = old.netlist.instances[name]
    new_cell, new_pins = new.netlist.instances[name]
    if old.value(old_pins["D"]) != new.value(new_pins["D"]):
        reference = None
        if arguments.resubstitute:
            reference = resubstitute(name, old_pins["D"], new_pins["D"])
        if reference is None:
            reference = patch_net(new_pins["D"], positions.get(name))
        connections.append({"instance": name, "pin": "D", "net": reference, "old_net": old_pins["D"]})

# new registers: the data they would load through a clock gate of their own is muxed in front
new_registers = []
for name in added:
    cell, pins = new.netlist.instances[name]
    gates, root = new.clock_path(pins["CLK"])
    entry = {"name": name, "master": cell, "root": root, "output": {}, "enable": None, "gate": None}
    for pin in ("Q", "QN"):
        if pin in pins:
            entry["output"][pin] = new.source(pins[pin])
            patch_nets[new.source(pins[pin])] = {"new": new.source(pins[pin])}
    new_registers.append(entry)
for entry in new_registers:
    cell, pins = new.netlist.instances[entry["name"]]
    gates, root = new.clock_path(pins["CLK"])
    if len(gates) > 1:
        sys.exit(f"eco patch: new register {entry['name']} sits behind {len(gates)} clock gates")
    entry["data"] = patch_net(pins["D"], None)
    if gates and gates[0] in gate_pairs:
        # a register that loads with registers of the old netlist hangs on their gated leaf
        entry["gate"] = gate_pairs[gates[0]]
        entry["gate_members"] = sorted(gated_by[gate_pairs[gates[0]]])
    elif gates:
        gate_cell, gate_pins = new.netlist.instances[gates[0]]
        entry["enable"] = patch_net(gate_pins["ENA"], None)

if rewire:
    point, candidate, operation = rewire
    near = net_place(old, point)
    if operation:
        factor = patch_net(candidate, near)
        if operation.endswith("_not"):
            patch_cells["rewire_inv"] = {"name": "rewire_inv", "master": "INVx1_ASAP7_75t_R",
                                         "pins": {"A": factor, "Y": {"new": "rewire_factor"}}}
            factor = {"new": "rewire_factor"}
        patch_cells["rewire_gate"] = {"name": "rewire_gate",
                                      "master": "AND2x2_ASAP7_75t_R" if operation.startswith("and") else "OR2x2_ASAP7_75t_R",
                                      "pins": {"A": {"old": point}, "B": factor, "Y": {"new": "rewire_point"}}}
        patch_nets["rewire_point"] = {"new": "rewire_point"}
        reference = {"new": "rewire_point"}
    else:
        reference = patch_net(candidate, near)
    for instance, pin in sorted(old.loads.get(point, [])):
        connections.append({"instance": instance, "pin": pin, "net": reference, "old_net": point})

changed_ports = [port for port in changed_outputs if not port.startswith("scan_out")]
if changed_ports or changed_macro_pins:
    sys.exit(f"eco patch: outputs or macro pins changed, which this script does not patch: "
             f"{changed_ports[:5]} {changed_macro_pins[:5]}")

patch = {"cells": list(patch_cells.values()), "connections": connections, "registers": new_registers}
(arguments.out / "patch.json").write_text(json.dumps(patch, indent=1))
print(f"patch: {len(patch_cells)} gates copied, {len(connections)} pins reconnected "
      f"({sum(c['pin'] == 'ENA' for c in connections)} clock gate enables), "
      f"{len(new_registers)} new registers")

# Placement targets: copied gates sit at the mean of the pins that they connect to, found by
# relaxation, since gates of the patch also connect to each other.
def old_net_points(net):
    points = []
    if net in old.driver:
        points.append(positions.get(old.driver[net][0]))
    for instance, _ in old.loads.get(net, [])[:16]:
        points.append(positions.get(instance))
    return [p for p in points if p]


core_flops = []
for name, (cell, pins) in old.netlist.instances.items():
    if cell_kind(cell) != "flop" or name not in positions:
        continue
    gates, root = old.clock_path(pins["CLK"])
    if gates or root != "core_clk" or "SI" not in pins:
        continue
    source = old.source(pins["SI"])
    if source not in old.driver:
        continue
    driver_cell = old.netlist.instances[old.driver[source][0]][0]
    if cell_kind(driver_cell) != "flop":
        continue
    core_flops.append(name)

net_names = {}


def net_name(reference):
    if "old" in reference:
        return reference["old"]
    if "tie" in reference:
        return f"{PREFIX}_tie{reference['tie']}"
    key = reference["new"]
    if key not in net_names:
        net_names[key] = f"{PREFIX}_net" + "".join(c if c.isalnum() or c == "_" else "_" for c in key)
    return net_names[key]


members = {}
for entry in patch["cells"]:
    members[entry["name"]] = entry
for entry in new_registers:
    members[entry["name"]] = entry
fixed_points = defaultdict(list)
neighbours = defaultdict(set)
net_cells = defaultdict(set)
for entry in patch["cells"]:
    for pin, reference in entry["pins"].items():
        if "old" in reference:
            fixed_points[entry["name"]].extend(old_net_points(reference["old"]))
        elif "new" in reference:
            net_cells[reference["new"]].add(entry["name"])
for entry in new_registers:
    for reference in [entry["data"], entry["enable"]] + [{"new": n} for n in entry["output"].values()]:
        if reference and "new" in reference:
            net_cells[reference["new"]].add(entry["name"])
        elif reference and "old" in reference:
            fixed_points[entry["name"]].extend(old_net_points(reference["old"]))
for connection in connections:
    reference = connection["net"]
    if "new" in reference:
        net_cells[reference["new"]].add(("endpoint", connection["instance"]))
for net, cells in net_cells.items():
    for a in cells:
        for b in cells:
            if a != b and not isinstance(a, tuple):
                neighbours[a].add(b)
centre = (sum(p[0] for p in positions.values()) / max(len(positions), 1),
          sum(p[1] for p in positions.values()) / max(len(positions), 1))
place = {}
for name in members:
    points = fixed_points[name]
    place[name] = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points)) \
        if points else centre
for _ in range(30):
    for name in members:
        points = list(fixed_points[name])
        for other in neighbours[name]:
            points.append(positions.get(other[1]) if isinstance(other, tuple) else place[other])
        points = [p for p in points if p]
        if points:
            place[name] = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))


def nearest(point, names):
    return min(names, key=lambda n: abs(positions[n][0] - point[0]) + abs(positions[n][1] - point[1]))


lines = ["# Generated by scripts/eco_patch.py from the routed and the resynthesized netlists; do not edit."]
for reference in sorted({net_name(r) for e in patch["cells"] for r in e["pins"].values() if "new" in r}
                        | {net_name({"new": n}) for e in new_registers for n in e["output"].values()}):
    lines.append(f"eco_net {{{reference}}}")
for tie in sorted({r["tie"] for e in patch["cells"] for r in e["pins"].values() if "tie" in r}):
    lines.append(f"eco_tie {{{PREFIX}_tie{tie}}} {tie} {centre[0]} {centre[1]}")
for entry in patch["cells"]:
    x, y = place[entry["name"]]
    pins = " ".join(f"{pin} {{{net_name(reference)}}}" for pin, reference in entry["pins"].items())
    lines.append(f"eco_cell {{{PREFIX}{entry['name']}}} {entry['master']} {x:.0f} {y:.0f} {{{pins}}}")
used_scan = set()
for entry in new_registers:
    x, y = place[entry["name"]]
    # The flop that the new one precedes in the chain also lends it its clock leaf, so that the
    # scan path between them has no skew to repair.
    scan_before = nearest((x, y), [n for n in core_flops if n not in used_scan])
    clock_from = scan_before
    used_scan.add(scan_before)
    output = net_name({"new": entry["output"]["QN"]})
    data = net_name(entry["data"])
    enable = net_name(entry["enable"]) if entry["enable"] else ""
    lines.append(f"eco_register {{{entry['name']}}} {entry['master']} {x:.0f} {y:.0f} {{{data}}} "
                 f"{{{enable}}} {{{output}}} {{{clock_from}}} {{{scan_before}}}")
for connection in connections:
    lines.append(f"eco_connect {{{connection['instance']}}} {connection['pin']} {{{net_name(connection['net'])}}}")
(arguments.out / "patch.tcl").write_text("\n".join(lines) + "\n")
print(f"wrote {arguments.out / 'patch.tcl'}")

# Scan chain order with each new register ahead of the flop whose scan input it takes over
if arguments.chain_order:
    inserted = {}
    for line in lines:
        if line.startswith("eco_register "):
            fields = [field.strip("{}") for field in line.split()]
            inserted.setdefault(fields[9], []).append((fields[1], fields[2].replace("DFFHQN", "SDFH")))
    header = []
    chains = defaultdict(list)
    for row in arguments.chain_order.read_text().splitlines():
        if row.startswith("#"):
            header.append(row)
            continue
        chain, position, instance, cell, clock = row.split("\t")
        for name, master in inserted.pop(instance, []):
            chains[chain].append((name, master, clock, True))
        chains[chain].append((instance, cell, clock, position != "-"))
    if inserted:
        sys.exit(f"eco patch: scan neighbours not in the chain order: {sorted(inserted)[:3]}")
    rows = header[:]
    for chain in sorted(chains, key=int):
        position = 0
        for instance, cell, clock, counted in chains[chain]:
            # lockup latches keep their unnumbered place
            position += counted
            rows.append(f"{chain}\t{position if counted else '-'}\t{instance}\t{cell}\t{clock}")
    (arguments.out / "scan_chains.tsv").write_text("\n".join(rows) + "\n")
    lengths = {chain: sum(1 for member in members if member[3]) for chain, members in chains.items()}
    print(f"scan chains: lengths {min(lengths.values())} to {max(lengths.values())}")
