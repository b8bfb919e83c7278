#!/usr/bin/env python3
"""Scan chains traced back from each scan_out port through the netlist.

The layout stitches the chains by place and writes their order. Its later steps may reorder the
flops within a chain, so against that stitched order (--stitched) each chain must hold the same
flops and lockup latches, in any order, and --write-order writes the order of the netlist. With
--order the netlist must follow the order file exactly, as for an ECO's layout, which keeps the
order that it writes.
"""
import argparse
import pathlib
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("netlist", type=pathlib.Path)
parser.add_argument("--order", type=pathlib.Path, help="chain order that the netlist must follow exactly")
parser.add_argument("--stitched", type=pathlib.Path, help="stitched chain order: the same flops in each chain")
parser.add_argument("--write-order", type=pathlib.Path, help="chain order of the netlist, written out")
parser.add_argument("--chains", type=int, default=8)
parser.add_argument("--balance-pct", type=float, default=10.0)
parser.add_argument("--plusargs", type=pathlib.Path, help="lengths and polarities for the shift simulation")
arguments = parser.parse_args()


def fail(text):
    print(f"scan_balance: FAIL, {text}")
    sys.exit(1)


if not arguments.netlist.is_file():
    fail(f"no netlist {arguments.netlist}")

# Drivers of every net: (instance, cell, pins) by net name
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L"}
statement = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*$", re.S)
connection = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()]*?)\s*\)")
drivers = {}
aliases = {}
text = arguments.netlist.read_text()
for item in text.split(";"):
    item = item.strip()
    if item.startswith("assign "):
        left, _, right = item[len("assign "):].partition("=")
        aliases[left.strip()] = right.strip()
        continue
    match = statement.match(item)
    if not match or match.group(1) in ("module", "input", "output", "wire", "inout"):
        continue
    cell, instance, body = match.groups()
    pins = {pin: net.strip() for pin, net in connection.findall(body)}
    for pin, net in pins.items():
        if pin in OUTPUT_PINS:
            drivers[net] = (instance.lstrip("\\").strip(), cell, pins)


# Spare forms that a metal-only ECO may wire as a buffer or an inverter: every input either on
# one signal or on its group's tie cell (a net ending in _low, which holds 0)
SPARE_FUNCTIONS = {
    "AND2": lambda p: p["A"] & p["B"],
    "OR2": lambda p: p["A"] | p["B"],
    "AO21": lambda p: (p["A1"] & p["A2"]) | p["B"],
    "AO32": lambda p: (p["A1"] & p["A2"] & p["A3"]) | (p["B1"] & p["B2"]),
    "AO221": lambda p: (p["A1"] & p["A2"]) | (p["B1"] & p["B2"]) | p["C"],
    "NOR2": lambda p: 1 - (p["A"] | p["B"]),
    "NAND2": lambda p: 1 - (p["A"] & p["B"]),
    "AO22": lambda p: (p["A1"] & p["A2"]) | (p["B1"] & p["B2"]),
    "AOI21": lambda p: 1 - ((p["A1"] & p["A2"]) | p["B"]),
    "AOI22": lambda p: 1 - ((p["A1"] & p["A2"]) | (p["B1"] & p["B2"])),
    "OAI21": lambda p: 1 - ((p["A1"] | p["A2"]) & p["B"]),
    "OA211": lambda p: (p["A1"] | p["A2"]) & p["B"] & p["C"],
}


def spare_stage(cell, pins):
    """(signal, inverted) if the cell passes one signal through, else None."""
    form = next((name for name in SPARE_FUNCTIONS if re.match(rf"{name}x", cell)), None)
    if form is None:
        return None
    inputs = {pin: net for pin, net in pins.items() if pin not in OUTPUT_PINS}
    signals = {net for net in inputs.values() if not net.endswith("_low")}
    if len(signals) != 1:
        return None
    signal = signals.pop()
    try:
        low, high = (SPARE_FUNCTIONS[form]({pin: value if net == signal else 0 for pin, net in inputs.items()})
                     for value in (0, 1))
    except KeyError:
        return None
    if (low, high) == (0, 1):
        return signal, False
    if (low, high) == (1, 0):
        return signal, True
    return None


def buffered(net):
    """The net ahead of any buffers and inverter pairs that drive this one."""
    inverted = False
    for _ in range(1000):
        if net in aliases:
            net = aliases[net]
        elif net in drivers and drivers[net][1].startswith(("BUF", "HB")):
            net = drivers[net][2]["A"]
        elif net in drivers and drivers[net][1].startswith(("INV", "CKINV")):
            inverted = not inverted
            net = drivers[net][2]["A"]
        elif net in drivers and spare_stage(drivers[net][1], drivers[net][2]):
            # a spare wired as a buffer, or a NOR2 with its inputs joined as an inverter
            net, flip = spare_stage(drivers[net][1], drivers[net][2])
            inverted ^= flip
        else:
            break
    return f"!{net}" if inverted else net


def trace(chain):
    """Elements from scan_in to scan_out, and the number of inversions between them."""
    net = f"scan_out[{chain}]"
    flops = []
    inversions = 0
    for _ in range(1_000_000):
        if net == f"scan_in[{chain}]":
            return list(reversed(flops)), inversions
        if net in aliases:
            net = aliases[net]
            continue
        if net not in drivers:
            fail(f"chain {chain}: net {net} has no driver, after {len(flops)} flops")
        instance, cell, pins = drivers[net]
        if cell.startswith(("BUF", "HB")):
            net = pins["A"]
        elif cell.startswith(("INV", "CKINV")):
            inversions += 1
            net = pins["A"]
        elif cell.startswith("SDF"):
            flops.append(instance)
            inversions += 1
            net = pins["SI"]
        elif cell.startswith("DFFHQN"):
            # A spare flop that a metal-only ECO made a register. Its scan mux is an OA21 or
            # OA211 with the scan enable on A1, whose B (and C) come from an OR of the inverted
            # scan enable and the chain.
            mux = drivers.get(pins.get("D"))
            if not mux or not mux[1].startswith(("OA21x", "OA211x")) or buffered(mux[2].get("A1", "")) != "scan_en" \
                    or (mux[1].startswith("OA211") and mux[2].get("C") != mux[2].get("B")):
                fail(f"chain {chain}: flop {instance} has no scan mux on scan_en in front of D")
            chain_or = drivers.get(mux[2]["B"])
            inputs = set(net for pin, net in chain_or[2].items() if pin not in OUTPUT_PINS) if chain_or else set()
            inverted = [net for net in inputs if buffered(net) == "!scan_en"]
            others = [net for net in inputs - set(inverted) if not net.endswith("_low")]
            if not chain_or or not chain_or[1].startswith(("OR2", "AO21", "AO32", "AO221")) \
                    or len(inverted) != 1 or len(others) != 1:
                fail(f"chain {chain}: the scan mux of {instance} has no OR of the inverted scan enable and the chain")
            flops.append(instance)
            inversions += 1
            net = others[0]
        elif cell.startswith("DLL"):
            flops.append(instance)
            net = pins["D"]
        elif spare_stage(cell, pins):
            # a spare that the ECO's timing repair wired as a buffer (or an inverter)
            net, flip = spare_stage(cell, pins)
            inversions += flip
        elif cell.startswith("AND2") and "test_mode" in (buffered(pins["A"]), buffered(pins["B"])):
            net = pins["B"] if buffered(pins["A"]) == "test_mode" else pins["A"]
        else:
            fail(f"chain {chain}: passes through {cell} {instance}")
    fail(f"chain {chain}: no end found")


cells = {instance: cell for instance, cell, _ in drivers.values()}
elements = [trace(chain) for chain in range(arguments.chains)]
chains = [([name for name in names if not cells[name].startswith("DLL")], inversions)
          for names, inversions in elements]
lengths = [len(flops) for flops, _ in chains]


def read_order(path):
    """Elements of each chain in the file's order, lockup latches included, and their clocks"""
    if not path.is_file():
        fail(f"no chain order file {path}")
    ordered = {}
    clocks = {}
    for line in path.read_text().splitlines():
        fields = line.split("\t")
        if line.startswith("#") or len(fields) < 5:
            continue
        ordered.setdefault(int(fields[0]), []).append(fields[2])
        clocks[fields[2]] = fields[4]
    return ordered, clocks


# An exact order file must name the same elements in the same order
if arguments.order:
    ordered, _ = read_order(arguments.order)
    for chain, (names, _) in enumerate(elements):
        listed = ordered.get(chain, [])
        if listed != names:
            first = next((index for index, pair in enumerate(zip(listed, names)) if pair[0] != pair[1]),
                         min(len(listed), len(names)))
            fail(f"chain {chain}: the order file lists {len(listed)} elements and the netlist has "
                 f"{len(names)}, first difference at position {first + 1}")

# The stitched order must name the same elements in each chain, in any order
reordered = 0
if arguments.stitched:
    stitched, clocks = read_order(arguments.stitched)
    for chain, (names, _) in enumerate(elements):
        listed = stitched.get(chain, [])
        missing = sorted(set(listed) - set(names))
        extra = sorted(set(names) - set(listed))
        if missing or extra or len(names) != len(listed):
            fail(f"chain {chain}: {len(names)} elements in the netlist, {len(listed)} stitched; "
                 f"not in the netlist: {' '.join(missing[:3]) or 'none'}; not stitched: {' '.join(extra[:3]) or 'none'}")
        reordered += sum(a != b for a, b in zip(listed, names))
    if arguments.write_order:
        lines = ["# chain\tposition\tinstance\tcell\tclock"]
        for chain, (names, _) in enumerate(elements):
            position = 0
            for name in names:
                if cells[name].startswith("DLL"):
                    lines.append(f"{chain}\t-\t{name}\t{cells[name]}\t{clocks[name]}")
                else:
                    position += 1
                    lines.append(f"{chain}\t{position}\t{name}\t{cells[name]}\t{clocks[name]}")
        arguments.write_order.parent.mkdir(parents=True, exist_ok=True)
        arguments.write_order.write_text("\n".join(lines) + "\n")
elif arguments.write_order:
    fail("--write-order needs --stitched for the clocks of the elements")

if arguments.plusargs:
    words = [f"+chains={arguments.chains}"]
    for chain, (flops, inversions) in enumerate(chains):
        words += [f"+chain_length_{chain}={len(flops)}", f"+chain_invert_{chain}={inversions % 2}"]
    arguments.plusargs.parent.mkdir(parents=True, exist_ok=True)
    arguments.plusargs.write_text("\n".join(words) + "\n")

longest = max(lengths)
shortest = min(lengths)
spread = 100.0 * (longest - shortest) / longest if longest else 100.0
figure = f"{len(lengths)} chains of {shortest} to {longest} flops, {sum(lengths)} in all, spread {spread:.2f}%"
if arguments.stitched:
    figure += f", each as stitched ({reordered} places reordered by the layout)"
if shortest == 0 or spread > arguments.balance_pct:
    fail(f"{figure} (at most {arguments.balance_pct:g}%)")
print(f"scan_balance: PASS, {figure} (at most {arguments.balance_pct:g}%)")
