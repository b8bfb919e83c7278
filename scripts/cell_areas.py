#!/usr/bin/env python3
"""Cell area of a placed or routed DEF by class, with the share of the core.

Each instance goes to the first rule that matches its name and master. An instance that no rule
takes, or a master with no size in the LEFs, fails the script.
"""
import argparse
import collections
import re
import sys

# (class, kind, name rule, master rule). The names are those that synthesis, the layout hooks
# and the repairs give; the master rule keeps a known name on an unexpected cell from passing.
BUFFER = r"(BUFx\d+f?|INVx\d+|CKINVDCx\d+)_"
RULES = [
    ("fill", "filler cells", r"FILLER_\d+_\d+$", r"FILLER(xp5)?_"),
    ("decap", "decap cells", r"FILLER_\d+_\d+$", r"DECAPx\d+_"),
    ("taps", "tap cells", r"TAP_", r"TAPCELL_"),
    ("macros", "SRAM macros", r".*\.u_macro$", r"fakeram7?_\d+x\d+$"),
    ("spares", "spare cells", r"spare_\d+_\d+_(\d+|tie)$", r"."),
    ("hold buffers", "hold buffers", r"hold\d+$", r"BUFx\d+f?_"),
    ("clock tree", "tree buffers", r"clkbuf_", r"BUFx\d+f?_"),
    ("clock tree", "clock inverters", r"clkinv_", r"(INV|CKINVDC)x\d+_"),
    ("clock tree", "enable gates of the RTL", r"clockgate\$_\d+$", r"ICGx\d+_"),
    ("clock tree", "SRAM clock gates", r".*\.u_clock_gate\.u_icg$", r"ICGx\d+(p\d+)?(DC)?_"),
    ("scan", "scan_en tree", r"scan_en_buffer_\d+_\d+$", r"BUFx\d+f?_"),
    ("scan", "scan port buffers", r"scan_(in|out)_buffer_\d+$", r"BUFx\d+f?_"),
    ("scan", "scan_out gates", r"scan_out_gate_\d+$", r"AND2x\d+_"),
    ("repair buffers", "rebuffering", r"rebuffer\d+$", BUFFER),
    ("repair buffers", "net splits", r"split\d+$", BUFFER),
    ("repair buffers", "long wires", r"(wire|max_length)\d+$", BUFFER),
    ("repair buffers", "slew and load", r"load_slew\d+$", BUFFER),
    ("repair buffers", "port buffers", r"(input|output)\d+$", BUFFER),
    ("repair buffers", "buffers of rebuilt logic", r"remap\d+$", r"BUFx\d+f?_"),
    ("registers", "scan flops", r".*\$_", r"SDFHx\d+_"),
    ("registers", "synchronizer first stages", r".*\$_", r"DFFHQNx\d+_"),
    ("registers", "scan lockup latches", r"scan_lockup_\d+$", r"DLLx\d+_"),
    ("logic", "synthesized logic", r"_\d+_$", r"."),
    ("logic", "rebuilt logic", r"remap\d+$", r"."),
    ("logic", "tie cells", r"(_\d+__\d+|.*\$_.*_\d+)$", r"TIE(LO|HI)x\d+_"),
]
# Order of the table; fill and decap follow the cells below a line of their own.
CLASSES = ["logic", "registers", "clock tree", "scan", "repair buffers", "hold buffers", "spares",
           "taps", "macros"]
FILL_CLASSES = ["fill", "decap"]


def fail(message):
    sys.exit(f"cell areas: FAIL, {message}")


def read_sizes(paths):
    sizes = {}
    sites = {}
    for path in paths:
        block = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] in ("MACRO", "SITE"):
                block = (words[0], words[1])
            elif block and words[:1] == ["SIZE"] and len(words) >= 4:
                size = (float(words[1]), float(words[3]))
                table = sizes if block[0] == "MACRO" else sites
                if table.get(block[1], size) != size:
                    fail(f"{block[1]} has two sizes in the LEFs")
                table[block[1]] = size
            elif block and words == ["END", block[1]]:
                block = None
    return sizes, sites


def read_def(path):
    text = open(path).read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    if not units:
        fail(f"no UNITS in {path}")
    units = int(units.group(1))
    found = re.search(r"^COMPONENTS (\d+) ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not found:
        fail(f"no COMPONENTS section in {path}")
    declared = int(found.group(1))
    components = re.findall(r"^\s*-\s+(\S+)\s+(\S+)", found.group(2), re.M)
    if len(components) != declared:
        fail(f"{path} declares {declared} components and lists {len(components)}")
    rows = re.findall(r"^ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)",
                      text, re.M)
    if not rows:
        fail(f"no ROW statements in {path}")
    return units, components, rows


def core_area(rows, units, sites):
    # The core is the box around the rows, as the layout tool takes it.
    for row in rows:
        if row[0] not in sites:
            fail(f"no size for the row site {row[0]}")
    left = min(int(row[1]) for row in rows) / units
    bottom = min(int(row[2]) for row in rows) / units
    right = max((int(row[1]) + int(row[3]) * int(row[5])) / units for row in rows)
    top = max(int(row[2]) / units + int(row[4]) * sites[row[0]][1] for row in rows)
    return (right - left) * (top - bottom)


def classify(name, master):
    for rule in RULES:
        if re.match(rule[2], name) and re.match(rule[3], master):
            return rule[0], rule[1]
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--lef", action="append", required=True, help="LEF with cell sizes, once a file")
    parser.add_argument("--title", default="", help="a line above the tables")
    parser.add_argument("--tsv", help="the class of each instance, one a line")
    arguments = parser.parse_args()

    sizes, sites = read_sizes(arguments.lef)
    units, components, rows = read_def(arguments.def_file)
    core = core_area(rows, units, sites)

    count = collections.Counter()
    area = collections.Counter()
    unmatched = []
    unsized = set()
    listing = []
    for name, master in components:
        if master not in sizes:
            unsized.add(master)
            continue
        found = classify(name.replace("\\", ""), master)
        if found is None:
            unmatched.append(f"{name} ({master})")
            continue
        width, height = sizes[master]
        for key in (found[0], found):
            count[key] += 1
            area[key] += width * height
        listing.append(f"{name}\t{master}\t{found[0]}\t{found[1]}")
    if unsized:
        fail(f"no size for {len(unsized)} masters, such as {', '.join(sorted(unsized)[:5])}")
    if unmatched:
        fail(f"no rule takes {len(unmatched)} instances, such as {', '.join(unmatched[:5])}")

    if arguments.tsv:
        with open(arguments.tsv, "w") as out:
            out.write("instance\tmaster\tclass\tkind\n" + "\n".join(listing) + "\n")

    cells = sum(area[name] for name in CLASSES)
    lines = []
    if arguments.title:
        lines += [arguments.title, ""]
    lines += [f"Core {core:,.1f} um2 (box of the rows), {len(components):,} instances.", "",
              "| class | instances | area (um2) | share of the core | share of the cells |",
              "| --- | ---: | ---: | ---: | ---: |"]
    for name in CLASSES:
        lines.append(f"| {name} | {count[name]:,} | {area[name]:,.1f} | {100 * area[name] / core:.2f}% "
                     f"| {100 * area[name] / cells:.2f}% |")
    lines.append(f"| all cells | {sum(count[name] for name in CLASSES):,} | {cells:,.1f} | "
                 f"{100 * cells / core:.2f}% | 100.00% |")
    for name in FILL_CLASSES:
        lines.append(f"| {name} | {count[name]:,} | {area[name]:,.1f} | {100 * area[name] / core:.2f}% | |")

    lines += ["", "| class | kind | instances | area (um2) |", "| --- | --- | ---: | ---: |"]
    for name in CLASSES + FILL_CLASSES:
        for kind in dict.fromkeys(rule[1] for rule in RULES if rule[0] == name):
            if count[(name, kind)]:
                lines.append(f"| {name} | {kind} | {count[(name, kind)]:,} | {area[(name, kind)]:,.1f} |")
    print("\n".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
