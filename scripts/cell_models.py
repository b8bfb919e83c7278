#!/usr/bin/env python3
"""Simulation models of every threshold-voltage flavour, made from the kit's RVT models."""
import argparse
import pathlib
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("kit_dir", type=pathlib.Path)
parser.add_argument("output", type=pathlib.Path)
parser.add_argument("--flavours", nargs="+", default=["R", "L", "SL"])
parser.add_argument("--register-delay", default="",
                    help="delay on flop and latch outputs, in the models' time unit")
arguments = parser.parse_args()

# The kit ships RVT models only. The other flavours have the same function and pins.
sources = sorted(arguments.kit_dir.glob("asap7sc7p5t_*_RVT_*.v")) + [arguments.kit_dir / "empty.v"]
missing = [str(path) for path in sources if not path.is_file()]
if missing or len(sources) < 6:
    sys.exit(f"cell models: kit files missing in {arguments.kit_dir}: {missing or 'RVT models'}")

text = "\n".join(path.read_text() for path in sources)

# A netlist with a clock tree has leaf clocks a few zero-delay gates apart. A small delay on
# every register output keeps a flop from taking its neighbour's new value on the same edge.
if arguments.register_delay:
    sequential = re.compile(r"(module\s+(?:DFF|SDF|DHL|DLL)\w*.*?endmodule)", re.S)
    output_buffer = re.compile(r"\bbuf\s*\((QN?|Q),")
    text = sequential.sub(
        lambda match: output_buffer.sub(rf"buf #({arguments.register_delay}) (\1,", match.group(1)),
        text)

models = []
for flavour in arguments.flavours:
    models.append(text.replace("_ASAP7_75t_R ", f"_ASAP7_75t_{flavour} ")
                  .replace("_ASAP7_75t_R(", f"_ASAP7_75t_{flavour}(")
                  .replace("_ASAP7_75t_R;", f"_ASAP7_75t_{flavour};"))

arguments.output.parent.mkdir(parents=True, exist_ok=True)
arguments.output.write_text("\n".join(models))
print(f"cell models: {len(arguments.flavours)} flavours of {len(sources)} files in {arguments.output}")
