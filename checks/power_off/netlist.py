# Reader for the flat structural Verilog that OpenROAD writes

import re

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{}:;,.=])
""", re.VERBOSE | re.DOTALL)

DIRECTIONS = ("input", "output", "inout")


class NetlistError(Exception):
    pass


class Module:
    def __init__(self, name):
        self.name = name
        self.port_order = []
        self.ports = {}       # name -> (direction, msb, lsb) with msb/lsb None for a scalar
        self.wires = {}       # name -> (msb, lsb)
        self.instances = []   # Instance
        self.assigns = []     # (lhs bit, rhs bit)

    def bits(self, name):
        """Bit names of a declared net, most significant first"""
        if name in self.ports:
            msb, lsb = self.ports[name][1:]
        else:
            msb, lsb = self.wires.get(name, (None, None))
        if msb is None:
            return [name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]

    def port_bits(self):
        for name in self.port_order:
            for bit in self.bits(name):
                yield name, self.ports[name][0], bit


class Instance:
    def __init__(self, cell, name):
        self.cell = cell
        self.name = name
        self.pins = {}        # pin -> list of bit nets, most significant first

    def __repr__(self):
        return f"{self.cell} {self.name}"


def tokens(text):
    position = 0
    length = len(text)
    while position < length:
        match = TOKEN.match(text, position)
        if not match:
            line = text.count("\n", 0, position) + 1
            raise NetlistError(f"unexpected text at line {line}: {text[position:position + 40]!r}")
        position = match.end()
        kind = match.lastgroup
        if kind in ("space", "comment"):
            continue
        value = match.group()
        if kind == "escaped":
            # an escaped name is kept with its backslash, so it never meets a bit-select name
            yield "name", value
        else:
            yield kind, value


class Parser:
    def __init__(self, text):
        self.stream = list(tokens(text))
        self.index = 0

    def peek(self):
        return self.stream[self.index][1] if self.index < len(self.stream) else None

    def take(self, expected=None):
        if self.index >= len(self.stream):
            raise NetlistError("unexpected end of the netlist")
        kind, value = self.stream[self.index]
        if expected is not None and value != expected:
            raise NetlistError(f"expected {expected!r}, found {value!r} (token {self.index})")
        self.index += 1
        return value

    def number(self):
        value = self.take()
        if not value.isdigit():
            raise NetlistError(f"expected a number, found {value!r}")
        return int(value)

    def range(self):
        if self.peek() != "[":
            return None, None
        self.take("[")
        msb = self.number()
        self.take(":")
        lsb = self.number()
        self.take("]")
        return msb, lsb

    def modules(self):
        result = {}
        while self.peek() is not None:
            word = self.take()
            if word != "module":
                raise NetlistError(f"expected module, found {word!r}")
            module = self.module()
            result[module.name] = module
        return result

    def module(self):
        module = Module(self.take())
        if self.peek() == "(":
            self.take("(")
            while self.peek() != ")":
                module.port_order.append(self.take())
                if self.peek() == ",":
                    self.take(",")
            self.take(")")
        self.take(";")
        while True:
            word = self.take()
            if word == "endmodule":
                return module
            if word in DIRECTIONS or word == "wire":
                self.declaration(module, word)
            elif word == "assign":
                self.assign(module)
            else:
                self.instance(module, word)

    def declaration(self, module, word):
        if self.peek() == "wire":
            self.take()
        msb, lsb = self.range()
        while True:
            name = self.take()
            if word == "wire":
                if name not in module.ports:
                    module.wires[name] = (msb, lsb)
            else:
                module.ports[name] = (word, msb, lsb)
            if self.take() == ";":
                return

    def expression(self, module):
        """Bit nets of a connection, most significant first; constants become 1'b0 and 1'b1 bits"""
        if self.peek() == "{":
            self.take("{")
            bits = []
            while self.peek() != "}":
                bits.extend(self.expression(module))
                if self.peek() == ",":
                    self.take(",")
            self.take("}")
            return bits
        if self.peek() == ")":
            return []
        value = self.take()
        if "'" in value or value.isdigit():
            return constant_bits(value)
        if self.peek() == "[":
            self.take("[")
            high = self.number()
            low = high
            if self.peek() == ":":
                self.take(":")
                low = self.number()
            self.take("]")
            step = -1 if high >= low else 1
            return [f"{value}[{index}]" for index in range(high, low + step, step)]
        return module.bits(value)

    def assign(self, module):
        left = self.expression(module)
        self.take("=")
        right = self.expression(module)
        self.take(";")
        if len(left) != len(right):
            raise NetlistError(f"assign of {len(right)} bits to {len(left)} bits in {module.name}")
        module.assigns.extend(zip(left, right))

    def instance(self, module, cell):
        if self.peek() == "#":
            raise NetlistError(f"parameters on instance of {cell} are not supported")
        instance = Instance(cell, self.take())
        self.take("(")
        while self.peek() != ")":
            self.take(".")
            pin = self.take()
            self.take("(")
            instance.pins[pin] = self.expression(module)
            self.take(")")
            if self.peek() == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        module.instances.append(instance)


def constant_bits(value):
    if "'" not in value:
        width, digits, base = 32, value, "d"
    else:
        size, rest = value.split("'", 1)
        rest = rest.lstrip("sS")
        base, digits = rest[0].lower(), rest[1:].replace("_", "")
        width = int(size) if size else 32
    if base == "b":
        text = digits
    elif base == "h":
        text = "".join(format(int(digit, 16), "04b") if digit not in "xXzZ" else digit * 4 for digit in digits)
    elif base == "o":
        text = "".join(format(int(digit, 8), "03b") if digit not in "xXzZ" else digit * 3 for digit in digits)
    else:
        text = format(int(digits), "b")
    text = text[-width:].rjust(width, "0")
    return [f"1'b{digit.lower()}" for digit in text]


def read(path):
    with open(path) as handle:
        return Parser(handle.read()).modules()


def plain(name):
    """Instance or net name without the escape, as a simulator prints it"""
    return name[1:] if name.startswith("\\") else name


def reference(name):
    """A name as it must be written in a Verilog hierarchical reference"""
    return name + " " if name.startswith("\\") else name


def reconnect(text, instance, pin, net):
    """Netlist text with one pin of an instance moved to another net, and the
    number of connections of that pin that were changed"""
    start = text.index(f"{instance.cell} {reference(instance.name)}")
    end = text.index(";", start)
    block, count = re.subn(rf"\.{pin}\([^()]*\)", lambda _: f".{pin}({net})", text[start:end])
    return text[:start] + block + text[end:], count
