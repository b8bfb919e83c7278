"""Flat gate-level netlists: reading, cell functions from Liberty, and bit-parallel random simulation."""
import gzip
import hashlib
import pathlib
import random
import re

TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][A-Za-z0-9_$]*)|(\d+'[bBhHdD][0-9a-fA-FxXzZ_]+)|(\d+)|(\S)")


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    for match in TOKEN.finditer(text):
        escaped, name, constant, number, other = match.groups()
        if escaped is not None:
            yield ("name", escaped)
        elif name is not None:
            yield ("name", name)
        elif constant is not None:
            yield ("const", constant)
        elif number is not None:
            yield ("number", number)
        else:
            yield ("punct", other)


class Netlist:
    """One flat module: ports, instances with pin-to-net maps, and assigns."""

    def __init__(self, path):
        self.inputs = []
        self.outputs = []
        self.instances = {}          # name -> (cell, {pin: net})
        self.assigns = []            # (lhs net, rhs net)
        self.module = None
        self._read(pathlib.Path(path).read_text())

    def _read(self, text):
        stream = list(tokens(text))
        position = 0

        def peek(offset=0):
            return stream[position + offset] if position + offset < len(stream) else ("eof", "")

        def take():
            nonlocal position
            token = stream[position]
            position += 1
            return token

        def expression():
            # a net, a bit of a bus or a constant; concatenations are expanded
            kind, value = take()
            if kind == "punct" and value == "{":
                parts = []
                while not (peek()[0] == "punct" and peek()[1] == "}"):
                    parts.extend(expression())
                    if peek()[1] == ",":
                        take()
                take()
                return parts
            if kind == "const":
                width, _, digits = value.partition("'")
                base = digits[0].lower()
                bits = int(width)
                number = int(digits[1:].replace("_", ""), {"b": 2, "h": 16, "d": 10}[base])
                return [f"1'b{(number >> bit) & 1}" for bit in reversed(range(bits))]
            if kind == "name":
                if peek()[0] == "punct" and peek()[1] == "[":
                    take()
                    high = int(take()[1])
                    low = high
                    if peek()[1] == ":":
                        take()
                        low = int(take()[1])
                    take()
                    step = -1 if high >= low else 1
                    return [f"{value}[{bit}]" for bit in range(high, low + step, step)]
                return [value]
            raise ValueError(f"unexpected {value!r} near token {position}")

        buses = {}
        while position < len(stream):
            kind, value = take()
            if kind != "name":
                continue
            if value == "module":
                self.module = take()[1]
                while take()[1] != ";":
                    pass
            elif value in ("input", "output", "inout", "wire"):
                width = None
                if peek()[1] == "[":
                    take()
                    high = int(take()[1])
                    take()
                    low = int(take()[1])
                    take()
                    width = (high, low)
                while True:
                    name = take()[1]
                    if width:
                        high, low = width
                        step = -1 if high >= low else 1
                        bits = [f"{name}[{bit}]" for bit in range(high, low + step, step)]
                        buses[name] = bits
                    else:
                        bits = [name]
                    if value == "input":
                        self.inputs.extend(bits)
                    elif value == "output":
                        self.outputs.extend(bits)
                    separator = take()[1]
                    if separator == ";":
                        break
            elif value == "assign":
                left = expression()
                take()  # =
                right = expression()
                take()  # ;
                for lhs, rhs in zip(left, right):
                    self.assigns.append((lhs, rhs))
            elif value == "endmodule":
                break
            else:
                cell = value
                name = take()[1]
                if peek()[1] == "#":
                    raise ValueError("parameterized instance in a flat netlist")
                take()  # (
                pins = {}
                while not (peek()[0] == "punct" and peek()[1] == ")"):
                    if peek()[1] == ",":
                        take()
                        continue
                    take()  # .
                    pin = take()[1]
                    take()  # (
                    if peek()[1] == ")":
                        take()
                        continue
                    nets = expression()
                    take()  # )
                    if len(nets) == 1:
                        pins[pin] = nets[0]
                    else:
                        for index, net in enumerate(nets):
                            pins[f"{pin}[{len(nets) - 1 - index}]"] = net
                take()  # )
                take()  # ;
                self.instances[name] = (cell, pins)
        self.buses = buses


def liberty_cells(paths):
    """Cell name -> {'inputs': [...], 'outputs': {pin: function or None}, 'kind': ...}."""
    cells = {}
    for path in paths:
        opener = gzip.open if str(path).endswith(".gz") else open
        with opener(path, "rt") as handle:
            cell = None
            pin = None
            depth = 0
            pin_depth = None
            for line in handle:
                stripped = line.strip()
                match = re.match(r"cell\s*\(\s*\"?([^\s\")]+)\"?\s*\)", stripped)
                if match:
                    cell = cells.setdefault(match.group(1), {"inputs": [], "outputs": {}, "kind": "logic"})
                    pin = None
                match = re.match(r"pin\s*\(\s*\"?([^\s\")]+)\"?\s*\)", stripped)
                if match and cell is not None:
                    pin = match.group(1)
                    pin_depth = depth
                if cell is not None and pin is not None:
                    match = re.match(r"direction\s*:\s*\"?(\w+)", stripped)
                    if match:
                        if match.group(1) == "input" and pin not in cell["inputs"]:
                            cell["inputs"].append(pin)
                        elif match.group(1) == "output":
                            cell["outputs"].setdefault(pin, None)
                    match = re.match(r"function\s*:\s*\"([^\"]*)\"", stripped)
                    if match:
                        cell["outputs"][pin] = match.group(1)
                if cell is not None and re.match(r"(ff|latch|statetable)\s*\(", stripped):
                    cell["kind"] = "sequential"
                if cell is not None and re.match(r"clock_gating_integrated_cell", stripped):
                    cell["kind"] = "clock_gate"
                depth += line.count("{") - line.count("}")
                if pin is not None and depth <= pin_depth:
                    pin = None
    return cells


def compile_function(text):
    """A Liberty function as a Python lambda over a dict of pin values (bit-parallel ints)."""
    parts = []
    for match in re.finditer(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[!*+^()]|\S", text):
        token = match.group(0)
        if token == "!":
            parts.append("~")
        elif token == "*":
            parts.append("&")
        elif token == "+":
            parts.append("|")
        elif token in ("^", "(", ")"):
            parts.append(token)
        elif token == "1":
            parts.append("-1")
        elif token == "0":
            parts.append("0")
        elif re.match(r"[A-Za-z_]", token):
            if parts and parts[-1] not in ("~", "&", "|", "^", "("):
                parts.append("&")
            parts.append(f"v[{token!r}]")
        else:
            raise ValueError(f"Liberty function {text!r}: unexpected {token!r}")
    return eval("lambda v: (" + " ".join(parts) + ")")  # noqa: S307, functions come from the kit's Liberty


def random_word(key, width, seed):
    """Half the patterns even, a quarter with ones at 1/4 and a quarter at 3/4."""
    digest = hashlib.sha256(f"{seed}:{key}".encode()).digest()
    source = random.Random(digest)
    half = width // 2
    quarter = width // 4
    even = source.getrandbits(half)
    sparse = source.getrandbits(quarter) & source.getrandbits(quarter)
    dense = source.getrandbits(width - half - quarter) | source.getrandbits(width - half - quarter)
    return even | (sparse << half) | (dense << (half + quarter))
