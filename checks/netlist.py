"""Reader for the flat structural Verilog that the router writes, and the pin directions of cell models."""

import re
from pathlib import Path

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|\S")


def tokens(text):
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    for token in TOKEN.findall(text):
        yield token[1:] if token.startswith("\\") else token


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []

    def bits(self, name):
        """Bit names of a declared signal, most significant first, as a concatenation lists them."""
        if name not in self.ranges:
            return [name]
        high, low = self.ranges[name]
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]


class Instance:
    def __init__(self, cell, name):
        self.cell = cell
        self.name = name
        self.pins = {}


def parse_expression(stream, module):
    """Bits of a connection: a net, a bit or part select, a constant or a concatenation."""
    token = next(stream)
    if token == ")":
        return [], token
    if token == "{":
        bits = []
        while True:
            part, token = parse_expression(stream, module)
            bits += part
            if token == "}":
                return bits, next(stream)
            if token != ",":
                raise ValueError(f"{module.name}: unexpected {token} in a concatenation")
    if re.match(r"\d+'[bB]", token):
        digits = token.split("'")[1][1:].replace("_", "")
        width = int(token.split("'")[0])
        return [f"1'b{digit.lower()}" for digit in digits.rjust(width, "0")], next(stream)
    name = token
    token = next(stream)
    if token == "[":
        high = int(next(stream))
        token = next(stream)
        if token == ":":
            low = int(next(stream))
            next(stream)
            step = -1 if high >= low else 1
            return [f"{name}[{index}]" for index in range(high, low + step, step)], next(stream)
        return [f"{name}[{high}]"], next(stream)
    return module.bits(name), token


def read_modules(path):
    modules = {}
    stream = tokens(Path(path).read_text())
    for token in stream:
        if token != "module":
            continue
        module = Module(next(stream))
        token = next(stream)
        if token == "(":
            while token != ")":
                token = next(stream)
                if token not in (",", ")"):
                    module.ports.append(token)
            token = next(stream)
        for token in stream:
            if token == "endmodule":
                break
            if token in ("input", "output", "inout", "wire"):
                kind = token
                span = None
                token = next(stream)
                if token == "[":
                    high = int(next(stream))
                    next(stream)
                    low = int(next(stream))
                    next(stream)
                    span = (high, low)
                    token = next(stream)
                while True:
                    if kind != "wire":
                        module.directions[token] = kind
                    if span:
                        module.ranges[token] = span
                    token = next(stream)
                    if token == ";":
                        break
                    token = next(stream)
            elif token == "assign":
                left, token = parse_expression(stream, module)
                right, token = parse_expression(stream, module)
                module.assigns += list(zip(left, right))
            elif token == ";":
                continue
            else:
                instance = Instance(token, next(stream))
                if next(stream) != "(":
                    raise ValueError(f"{module.name}: instance {instance.name} has no pin list")
                token = next(stream)
                while token == ".":
                    pin = next(stream)
                    next(stream)
                    bits, token = parse_expression(stream, module)
                    instance.pins[pin] = bits
                    token = next(stream)
                    if token == ",":
                        token = next(stream)
                if token != ")" or next(stream) != ";":
                    raise ValueError(f"{module.name}: instance {instance.name} is not closed")
                module.instances.append(instance)
        modules[module.name] = module
    return modules


def cell_outputs(path):
    """Output pins of every module or primitive in a model file."""
    outputs = {}
    name = None
    for line in Path(path).read_text().splitlines():
        match = re.match(r"\s*module\s+(\w+)", line)
        if match:
            name = match.group(1)
            outputs[name] = set()
            continue
        match = re.match(r"\s*output\s+(?:logic\s+|reg\s+|wire\s+)?(?:\[[^]]*\]\s*)?([\w\s,]+?)\s*[;,)]?\s*(//.*)?$", line)
        if name and match:
            outputs[name].update(part.strip() for part in match.group(1).split(",") if part.strip())
    return outputs
