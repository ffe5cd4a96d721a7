# Gate netlist reader

import re
from pathlib import Path

TOKEN = re.compile(
    r"\s+|//[^\n]*|/\*.*?\*/|`[^\n]*"
    r"|(\\\S+)"
    r"|([A-Za-z_][\w$]*)"
    r"|(\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+)"
    r"|(\d+)"
    r"|(.)",
    re.S,
)

KEYWORDS = {"wire", "reg", "logic", "tri", "supply0", "supply1", "signed"}
DIRECTIONS = {"input", "output", "inout"}
PORT_NAME = re.compile(r"[A-Za-z_]")
FLAVOUR = re.compile(r"_ASAP7_75t_(R|L|SL)$")


def tokenize(text):
    tokens = []
    for match in TOKEN.finditer(text):
        escaped, name, constant, number, other = match.groups()
        if escaped:
            tokens.append(escaped)
        elif name:
            tokens.append(name)
        elif constant:
            tokens.append(constant)
        elif number:
            tokens.append(number)
        elif other:
            tokens.append(other)
    return tokens


def constant_bits(text):
    width, value = text.split("'")
    base = value[0].lower() if value[0] not in "sS" else value[1].lower()
    digits = value.lstrip("sS")[1:].replace("_", "").lower()
    bits_per_digit = {"b": 1, "o": 3, "h": 4}.get(base)
    if bits_per_digit is None:
        binary = format(int(digits), "b")
    else:
        binary = "".join(
            digit * bits_per_digit if digit in "xz?" else format(int(digit, 16), f"0{bits_per_digit}b")
            for digit in digits
        )
    width = int(width) if width else len(binary)
    binary = binary.rjust(width, "0")[-width:]
    return [f"1'b{bit}" for bit in binary]


def base_master(master):
    return FLAVOUR.sub("", master)


class Module:
    def __init__(self, name):
        self.name = name
        self.port_order = []
        self.ports = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []

    def bits(self, name):
        if name in self.ranges:
            msb, lsb = self.ranges[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
        return [name]


class Parser:
    def __init__(self, tokens):
        self.tokens = tokens
        self.pos = 0

    def peek(self):
        return self.tokens[self.pos] if self.pos < len(self.tokens) else None

    def take(self, expected=None):
        token = self.tokens[self.pos]
        if expected is not None and token != expected:
            context = " ".join(self.tokens[max(0, self.pos - 8):self.pos + 4])
            raise ValueError(f"netlist: expected '{expected}', found '{token}' near: {context}")
        self.pos += 1
        return token

    def skip_balanced(self, opening, closing):
        depth = 0
        while True:
            token = self.take()
            if token == opening:
                depth += 1
            elif token == closing:
                depth -= 1
                if depth == 0:
                    return

    def range(self):
        self.take("[")
        msb = int(self.take())
        self.take(":")
        lsb = int(self.take())
        self.take("]")
        return msb, lsb

    def expression(self, module):
        token = self.take()
        if token == "{":
            bits = []
            while True:
                bits += self.expression(module)
                if self.take() == "}":
                    return bits
        if "'" in token:
            return constant_bits(token)
        name = token
        if self.peek() == "[":
            self.take("[")
            first = int(self.take())
            if self.peek() == ":":
                self.take(":")
                second = int(self.take())
                self.take("]")
                step = -1 if first >= second else 1
                return [f"{name}[{index}]" for index in range(first, second + step, step)]
            self.take("]")
            return [f"{name}[{first}]"]
        return module.bits(name)

    def declaration(self, module, kind):
        span = None
        while self.peek() in KEYWORDS:
            self.take()
        if self.peek() == "[":
            span = self.range()
        while True:
            name = self.take()
            if span is not None:
                module.ranges[name] = span
            if kind in ("input", "output", "inout"):
                module.ports[name] = kind
            if self.take() == ";":
                return

    def instance(self, module, master):
        if self.peek() == "#":
            self.take("#")
            self.skip_balanced("(", ")")
        name = self.take()
        pins = {}
        self.take("(")
        while self.peek() != ")":
            self.take(".")
            pin = self.take()
            self.take("(")
            pins[pin] = self.expression(module) if self.peek() != ")" else []
            self.take(")")
            if self.peek() == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        module.instances.append((master, name, pins))

    def module(self):
        self.take("module")
        module = Module(self.take())
        if self.peek() == "(":
            self.take("(")
            while self.peek() != ")":
                token = self.take()
                if token != ",":
                    module.port_order.append(token)
            self.take(")")
        self.take(";")
        while True:
            token = self.take()
            if token == "endmodule":
                return module
            if token in ("input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1"):
                self.declaration(module, token)
            elif token == "assign":
                left = self.expression(module)
                self.take("=")
                right = self.expression(module)
                self.take(";")
                module.assigns += list(zip(left, right))
            else:
                self.instance(module, token)


def read_netlist(path, top):
    parser = Parser(tokenize(Path(path).read_text()))
    while parser.peek() is not None:
        if parser.peek() == "module":
            module = parser.module()
            if module.name == top:
                return module
        else:
            parser.take()
    raise ValueError(f"netlist: no module {top} in {path}")


def read_cell_ports(paths):
    """Ordered (pin, direction) lists of the scalar-port modules in model files"""
    cells = {}
    for path in paths:
        tokens = tokenize(Path(path).read_text())
        index = 0
        while index < len(tokens):
            if tokens[index] != "module":
                index += 1
                continue
            name = tokens[index + 1]
            start = index + 2
            end = tokens.index("endmodule", start)
            header = []
            if tokens[start] == "(":
                header = tokens[start + 1:tokens.index(")", start)]
            directions = {}
            order = []
            position = start
            while position < end:
                token = tokens[position]
                position += 1
                if token not in ("input", "output", "inout"):
                    continue
                while tokens[position] in KEYWORDS:
                    position += 1
                if tokens[position] == "[":
                    position = tokens.index("]", position) + 1
                while PORT_NAME.match(tokens[position]) and tokens[position] not in DIRECTIONS:
                    directions[tokens[position]] = token
                    order.append(tokens[position])
                    position += 1
                    if tokens[position] != ",":
                        break
                    position += 1
            named = [pin for pin in header if pin in directions]
            cells[name] = [(pin, directions[pin]) for pin in (named if len(named) == len(order) else order)]
            index = end + 1
    return cells
