#!/usr/bin/env python3
"""Runs scripts/compare_abstract.py on small made-up LEF pairs, good and bad."""

import subprocess
import sys
import tempfile
from pathlib import Path

SCRIPT = Path(__file__).resolve().parent.parent / "scripts" / "compare_abstract.py"

# M5 pins are 0.024 wide and 0.084 deep on north and south, M4 pins the other way on east and west
VERTICAL = (0.024, 0.084)
HORIZONTAL = (0.084, 0.024)


def pin_on(edge, position, size, shape=None):
    """Box of a pin whose centre is at position along the given edge."""
    width, height = shape or (VERTICAL if edge in ("north", "south") else HORIZONTAL)
    if edge == "north":
        return (position - width / 2, size[1] - height, position + width / 2, size[1])
    if edge == "south":
        return (position - width / 2, 0, position + width / 2, height)
    if edge == "east":
        return (size[0] - width, position - height / 2, size[0], position + height / 2)
    return (0, position - height / 2, width, position + height / 2)


def number(value):
    return f"{value:.3f}".rstrip("0").rstrip(".")


def write_lef(path, size, pins, supply):
    """pins: name to (direction, layer, box); supply: name to (use, layer, boxes)."""
    lines = ["VERSION 5.8 ;", 'BUSBITCHARS "[]" ;', 'DIVIDERCHAR "/" ;', "UNITS", "    DATABASE MICRONS 1000 ;",
             "END UNITS", "", "MACRO spv_slice", "  FOREIGN spv_slice 0 0 ;", "  CLASS BLOCK ;",
             f"  SIZE {number(size[0])} BY {number(size[1])} ;"]
    for name, (direction, layer, box) in pins.items():
        lines += [f"  PIN {name}", f"    DIRECTION {direction} ;", "    USE SIGNAL ;", "    PORT",
                  f"      LAYER {layer} ;", f"        RECT  {' '.join(number(value) for value in box)} ;",
                  "    END", f"  END {name}"]
    for name, (use, layer, boxes) in supply.items():
        lines += [f"  PIN {name}", "    DIRECTION INOUT ;", f"    USE {use} ;"]
        for box in boxes:
            lines += ["    PORT", f"      LAYER {layer} ;",
                      f"        RECT  {' '.join(number(value) for value in box)} ;", "    END"]
        lines += [f"  END {name}"]
    lines += ["  OBS", "    LAYER M1 ;", f"     RECT  0 0 {number(size[0])} {number(size[1])} ;", "  END",
              "END spv_slice", "END LIBRARY"]
    Path(path).write_text("\n".join(lines) + "\n")


# Reference and derivative
REFERENCE_SIZE = (40.0, 10.0)
DERIVATIVE_SIZE = (36.0, 9.0)

# name, direction, edge, position along the edge in the reference and in the derivative
PLAN = [
    ("hit_data[0]", "INPUT", "north", 10.008, 8.208),
    ("hit_data[1]", "INPUT", "north", 10.296, 8.496),
    ("hit_ready", "OUTPUT", "north", 12.0, 9.12),
    ("sp_data[0]", "OUTPUT", "south", 20.016, 18.0),
    ("sp_data[1]", "OUTPUT", "south", 20.4, 18.384),
    ("sp_ready", "INPUT", "south", 22.008, 19.008),
    ("reg_addr[0]", "INPUT", "east", 4.2, 3.6),
    ("reg_rdata[0]", "OUTPUT", "east", 5.4, 4.8),
    ("scan_in[0]", "INPUT", "west", 3.0, 2.4),
    ("scan_out[0]", "OUTPUT", "west", 6.0, 5.4),
]


def reference_pins():
    return {name: (direction, "M5" if edge in ("north", "south") else "M4", pin_on(edge, old, REFERENCE_SIZE))
            for name, direction, edge, old, new in PLAN}


def derivative_pins():
    return {name: (direction, "M5" if edge in ("north", "south") else "M4", pin_on(edge, new, DERIVATIVE_SIZE))
            for name, direction, edge, old, new in PLAN}


def reference_supply():
    return {"VDD": ("POWER", "M9", [(3, 1, 4.5, 4), (23, 1, 24.5, 4), (3, 6, 4.5, 9)]),
            "VSS": ("GROUND", "M9", [(5.5, 1, 7, 4), (25.5, 1, 27, 4), (5.5, 6, 7, 9)])}


def derivative_supply():
    return {"VDD": ("POWER", "M9", [(3, 1, 4.5, 4), (21, 1, 22.5, 4)]),
            "VSS": ("GROUND", "M9", [(5.5, 1, 7, 4), (23.5, 1, 25, 4)])}


# Bad derivatives, each giving the pins that the report must name and the words of its message

def moved_to_other_edge(pins, supply):
    direction, layer, _ = pins["reg_rdata[0]"]
    pins["reg_rdata[0]"] = (direction, layer, pin_on("north", 20.0, DERIVATIVE_SIZE, HORIZONTAL))
    return ["reg_rdata[0]"], "moved from the east edge to the north edge"


def swapped_on_edge(pins, supply):
    first, second = pins["sp_data[0]"], pins["sp_data[1]"]
    pins["sp_data[0]"] = (first[0], first[1], second[2])
    pins["sp_data[1]"] = (second[0], second[1], first[2])
    return ["sp_data[0]", "sp_data[1]"], "on the south edge"


def changed_layer(pins, supply):
    direction, _, box = pins["hit_ready"]
    pins["hit_ready"] = (direction, "M7", box)
    return ["hit_ready"], "layer M5 / M7"


def changed_size(pins, supply):
    direction, layer, _ = pins["scan_in[0]"]
    pins["scan_in[0]"] = (direction, layer, pin_on("west", 2.4, DERIVATIVE_SIZE, (0.084, 0.048)))
    return ["scan_in[0]"], "shape 0.084 x 0.024 um / 0.084 x 0.048 um"


def changed_direction(pins, supply):
    _, layer, box = pins["sp_ready"]
    pins["sp_ready"] = ("OUTPUT", layer, box)
    return ["sp_ready"], "direction INPUT / OUTPUT"


def missing_pin(pins, supply):
    del pins["hit_data[1]"]
    return ["hit_data[1]"], "missing"


def extra_pin(pins, supply):
    pins["reg_addr[1]"] = ("INPUT", "M4", pin_on("east", 6.0, DERIVATIVE_SIZE))
    return ["reg_addr[1]"], "extra"


def tied_in_position(pins, supply):
    direction, layer, _ = pins["hit_data[1]"]
    pins["hit_data[1]"] = (direction, layer, pin_on("north", 8.208, DERIVATIVE_SIZE))
    return ["hit_data[0]", "hit_data[1]"], "tie"


def pin_off_edge(pins, supply):
    direction, layer, box = pins["scan_out[0]"]
    pins["scan_out[0]"] = (direction, layer, (box[0] + 1.0, box[1], box[2] + 1.0, box[3]))
    return ["scan_out[0]"], "no edge"


def missing_supply(pins, supply):
    del supply["VSS"]
    return ["VSS"], "only in the reference"


def supply_on_other_layer(pins, supply):
    use, _, boxes = supply["VDD"]
    supply["VDD"] = (use, "M8", boxes)
    return ["VDD"], "layers M9 / M8"


BAD = [moved_to_other_edge, swapped_on_edge, changed_layer, changed_size, changed_direction, missing_pin,
       extra_pin, tied_in_position, pin_off_edge, missing_supply, supply_on_other_layer]


def run(*arguments):
    result = subprocess.run([sys.executable, str(SCRIPT), *map(str, arguments)], capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


def main():
    failures = []

    def expect(case, condition, output):
        if condition:
            print(f"PASS {case}")
        else:
            print(f"FAIL {case}")
            print("\n".join("    " + line for line in output.splitlines()[-15:]))
            failures.append(case)

    with tempfile.TemporaryDirectory() as folder:
        folder = Path(folder)
        reference = folder / "reference.lef"
        write_lef(reference, REFERENCE_SIZE, reference_pins(), reference_supply())

        # The good derivative passes, and the report file holds the same lines
        derivative = folder / "derivative.lef"
        write_lef(derivative, DERIVATIVE_SIZE, derivative_pins(), derivative_supply())
        report = folder / "report.txt"
        status, output = run("--mode", "edge-order", reference, derivative, "--report", report)
        last = output.strip().splitlines()[-1] if output.strip() else ""
        expect("good derivative passes", status == 0 and last == "compare_abstract: PASS", output)
        written = report.read_text() if report.exists() else ""
        expect("report file written", written.startswith("# scripts/compare_abstract.py --mode edge-order")
               and written.rstrip().endswith("compare_abstract: PASS") and "changed  outline 40 x 10 um / 36 x 9 um"
               in written, written)

        status, output = run("--mode", "edge-order", reference, reference)
        expect("reference against itself passes", status == 0 and "compare_abstract: PASS" in output, output)

        # Exact mode stays as it was
        status, output = run(reference, reference)
        expect("exact mode passes on equal LEFs",
               status == 0 and "compare_abstract: PASS, the abstracts are the same" in output, output)
        status, output = run(reference, derivative)
        expect("exact mode fails on the derivative",
               status == 1 and "DIFFERS  size 40.0 x 10.0 um / 36.0 x 9.0 um" in output, output)

        # Every bad derivative fails and names its pins
        for change in BAD:
            pins, supply = derivative_pins(), derivative_supply()
            named, phrase = change(pins, supply)
            bad = folder / f"{change.__name__}.lef"
            write_lef(bad, DERIVATIVE_SIZE, pins, supply)
            status, output = run("--mode", "edge-order", reference, bad)
            details = [line for line in output.splitlines() if line.startswith("         ")]
            named_in_details = all(any(name in line and phrase in line for line in details) for name in named)
            expect(f"{change.__name__.replace('_', ' ')} fails naming {' and '.join(named)}",
                   status == 1 and named_in_details and "compare_abstract: FAIL (" in output, output)

        # A file that cannot be read fails
        broken = folder / "broken.lef"
        broken.write_text(derivative.read_text().replace("RECT ", "RECT MASK 1 ", 1))
        status, output = run("--mode", "edge-order", reference, broken)
        expect("unreadable shape fails", status == 1 and "cannot read" in output, output)
        status, output = run("--mode", "edge-order", reference, folder / "absent.lef")
        expect("absent file fails", status == 1 and "cannot open" in output, output)

    if failures:
        print(f"test_compare_abstract: FAIL, {len(failures)} cases")
        return 1
    print("test_compare_abstract: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
