"""Reader for flat or hierarchical structural Verilog netlists, bit by bit."""

import gzip
import re

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<attribute>\(\*.*?\*\))
  | (?P<escaped>\\\S+)
  | (?P<constant>\d*'[sS]?[bBoOdDhH]\s*[0-9a-fA-FxXzZ_?]+)
  | (?P<number>\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<string>"[^"]*")
  | (?P<other>.)
""", re.VERBOSE | re.DOTALL)

DECLARATIONS = {"input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1", "logic", "wand", "wor"}
SKIPPED = {"parameter", "localparam", "defparam", "specify", "timeunit", "timeprecision", "genvar"}


class NetlistError(Exception):
    pass


def tokenize(text):
    tokens = []
    for match in TOKEN.finditer(text):
        kind = match.lastgroup
        if kind in ("space", "comment", "attribute"):
            continue
        value = match.group()
        if kind == "escaped":
            value = value + " "
        tokens.append(value)
    return tokens


def constant_bits(token, width=None):
    size, _, rest = token.partition("'")
    rest = rest.lstrip("sS")
    base, digits = rest[0].lower(), rest[1:].replace("_", "").strip()
    if base == "d":
        bits = bin(int(digits))[2:] if digits.isdigit() else "x"
    else:
        per_digit = {"b": 1, "o": 3, "h": 4}[base]
        bits = ""
        for digit in digits:
            if digit in "xXzZ?":
                bits += "x" * per_digit
            else:
                bits += format(int(digit, 16), f"0{per_digit}b")
    count = int(size) if size else (width or len(bits))
    bits = bits[-count:].rjust(count, "x" if bits[:1] == "x" else "0")
    return ["'" + bit for bit in bits]


class Module:
    def __init__(self, name):
        self.name = name
        self.port_order = []
        self.directions = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []

    def bits(self, name):
        if name in self.ranges:
            msb, lsb = self.ranges[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
        return [name]

    def port_bits(self, direction):
        result = []
        for port in self.port_order:
            if self.directions.get(port) == direction:
                result.extend(self.bits(port))
        return result


class Instance:
    __slots__ = ("master", "name", "pins")

    def __init__(self, master, name, pins):
        self.master = master
        self.name = name
        self.pins = pins


class Parser:
    def __init__(self, tokens, source):
        self.tokens = tokens
        self.position = 0
        self.source = source

    def peek(self, ahead=0):
        index = self.position + ahead
        return self.tokens[index] if index < len(self.tokens) else None

    def take(self, expected=None):
        token = self.peek()
        if token is None:
            raise NetlistError(f"{self.source}: unexpected end of file")
        if expected is not None and token != expected:
            raise NetlistError(f"{self.source}: expected '{expected}', found '{token}' at token {self.position}")
        self.position += 1
        return token

    def skip_to(self, token):
        while self.take() != token:
            pass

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

    def modules(self):
        result = {}
        while self.peek() is not None:
            token = self.take()
            if token in ("module", "macromodule"):
                module = self.module()
                result[module.name] = module
            elif token == "primitive":
                self.skip_to("endprimitive")
        return result

    def name(self):
        token = self.take()
        return token.strip() if token.startswith("\\") else token

    def number(self):
        sign = 1
        if self.peek() == "-":
            self.take()
            sign = -1
        return sign * int(self.take())

    def range(self):
        self.take("[")
        msb = self.number()
        self.take(":")
        lsb = self.number()
        self.take("]")
        return msb, lsb

    def module(self):
        module = Module(self.name())
        if self.peek() == "#":
            self.take()
            self.skip_balanced("(", ")")
        if self.peek() == "(":
            self.take()
            direction, width = None, None
            while self.peek() != ")":
                token = self.peek()
                if token == ",":
                    self.take()
                    continue
                if token in DECLARATIONS:
                    self.take()
                    if token in ("input", "output", "inout"):
                        direction, width = token, None
                    continue
                if token == "[":
                    width = self.range()
                    continue
                name = self.name()
                module.port_order.append(name)
                if direction:
                    module.directions[name] = direction
                    if width:
                        module.ranges[name] = width
            self.take(")")
        self.take(";")
        while True:
            token = self.peek()
            if token == "endmodule":
                self.take()
                return module
            if token in DECLARATIONS:
                self.declaration(module)
            elif token == "assign":
                self.assign(module)
            elif token in SKIPPED:
                self.skip_to("end" + token if token == "specify" else ";")
            elif token in ("initial", "always", "function", "task", "generate", "begin"):
                raise NetlistError(f"{self.source}: module {module.name} is not structural ('{token}')")
            else:
                self.instance(module)

    def declaration(self, module):
        kind = self.take()
        width = None
        while self.peek() != ";":
            token = self.peek()
            if token in ("signed", "wire", "reg", "logic"):
                self.take()
            elif token == "[":
                width = self.range()
            elif token == ",":
                self.take()
            else:
                name = self.name()
                if kind in ("input", "output", "inout"):
                    module.directions[name] = kind
                if width:
                    module.ranges[name] = width
                if self.peek() == "=":
                    raise NetlistError(f"{self.source}: declaration with a value in {module.name}")
        self.take(";")

    def assign(self, module):
        self.take("assign")
        while True:
            left = self.expression(module)
            self.take("=")
            right = self.expression(module)
            if len(left) != len(right):
                right = right[-len(left):] if len(right) > len(left) else ["'0"] * (len(left) - len(right)) + right
            module.assigns.extend(zip(left, right))
            if self.take() == ";":
                return

    def expression(self, module):
        token = self.peek()
        if token == "{":
            self.take()
            if self.peek(1) == "{" and self.peek().isdigit():
                count = int(self.take())
                self.take("{")
                bits = self.expression(module)
                self.take("}")
                self.take("}")
                return bits * count
            bits = []
            while True:
                bits.extend(self.expression(module))
                if self.take() == "}":
                    return bits
        if "'" in token:
            return constant_bits(self.take())
        if token.isdigit():
            return constant_bits("32'd" + self.take())
        name = self.name()
        if self.peek() == "[":
            self.take()
            first = self.number()
            if self.peek() == ":":
                self.take()
                last = self.number()
                self.take("]")
                step = -1 if first >= last else 1
                return [f"{name}[{index}]" for index in range(first, last + step, step)]
            self.take("]")
            return [f"{name}[{first}]"]
        return module.bits(name)

    def instance(self, module):
        master = self.name()
        if self.peek() == "#":
            self.take()
            self.skip_balanced("(", ")")
        while True:
            name = self.name()
            if self.peek() == "[":
                self.range()
            self.take("(")
            pins = {}
            while self.peek() != ")":
                if self.peek() == ",":
                    self.take()
                    continue
                if self.take() != ".":
                    raise NetlistError(f"{self.source}: positional connections on {master} {name}")
                pin = self.name()
                self.take("(")
                pins[pin] = [] if self.peek() == ")" else self.expression(module)
                self.take(")")
            self.take(")")
            module.instances.append(Instance(master, name, pins))
            if self.take() == ";":
                return


def is_box(module):
    return not module.instances and not module.assigns


def read(paths):
    """Modules of all the given files, by name."""
    modules = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for name, module in Parser(tokenize(text), path).modules().items():
            # A level's netlist may carry an empty box for each hardened block, which
            # gives way to the block's own netlist.
            if name in modules:
                if is_box(module):
                    continue
                if not is_box(modules[name]):
                    raise NetlistError(f"module {name} defined twice ({path})")
            modules[name] = module
    return modules


def masters(modules, top):
    """Every leaf master under top with its instance count."""
    counts = {}

    def walk(name, factor):
        for instance in modules[name].instances:
            if instance.master in modules:
                walk(instance.master, factor)
            else:
                counts[instance.master] = counts.get(instance.master, 0) + factor

    walk(top, 1)
    return counts
