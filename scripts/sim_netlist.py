# Structural netlist reader

import re

TOKEN = re.compile(
    r"\\\S+"                                   # escaped identifier
    r"|[0-9]+'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_?]+"  # sized constant
    r"|[A-Za-z_][A-Za-z0-9_$]*"                # identifier
    r"|[0-9]+"                                 # integer
    r"|[(){}\[\]:;,.=#]"                       # punctuation
    r"|\S"
)
COMMENT = re.compile(r"//[^\n]*|/\*.*?\*/", re.S)


class NetlistError(Exception):
    pass


class Module:
    def __init__(self, name):
        self.name = name
        self.port_order = []
        self.ports = {}        # name -> (direction, msb, lsb) with msb/lsb None for a scalar
        self.wires = {}        # vector name -> (msb, lsb)
        self.instances = []    # (cell, name, {pin: [bit nets]})
        self.assigns = []      # (target bit, source bit)

    def port_bits(self, name):
        return bits_of(name, self.ports[name][1:])

    def vector(self, name):
        if name in self.ports and self.ports[name][1] is not None:
            return self.ports[name][1:]
        return self.wires.get(name)


def bits_of(name, vector):
    msb, lsb = vector if vector else (None, None)
    if msb is None:
        return [name]
    step = -1 if msb >= lsb else 1
    return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


def constant_bits(text):
    width, value = text.split("'")
    value = value.lstrip("sS")
    radix = value[0].lower()
    digits = value[1:].replace("_", "")
    width = int(width)
    if radix == "b":
        bits = digits
    elif radix == "h":
        bits = "".join(format(int(digit, 16), "04b") if digit not in "xXzZ" else digit * 4 for digit in digits)
    elif radix == "d" and digits.isdigit():
        bits = format(int(digits), "b")
    else:
        raise NetlistError(f"cannot read constant {text}")
    bits = bits.rjust(width, "0")[-width:]
    return [f"1'b{bit.lower()}" for bit in bits]


class Parser:
    def __init__(self, text, source):
        self.tokens = TOKEN.findall(COMMENT.sub(" ", text))
        self.position = 0
        self.source = source

    def peek(self, offset=0):
        index = self.position + offset
        return self.tokens[index] if index < len(self.tokens) else None

    def take(self, expected=None):
        token = self.peek()
        if token is None:
            raise NetlistError(f"{self.source}: unexpected end of file")
        if expected is not None and token != expected:
            raise NetlistError(f"{self.source}: expected {expected!r}, found {token!r} at token {self.position}")
        self.position += 1
        return token

    def name(self):
        token = self.take()
        if token.startswith("\\"):
            return token[1:]
        if not re.match(r"[A-Za-z_]", token):
            raise NetlistError(f"{self.source}: expected a name, found {token!r}")
        return token

    def range(self):
        if self.peek() != "[":
            return None
        self.take("[")
        msb = int(self.take())
        self.take(":")
        lsb = int(self.take())
        self.take("]")
        return (msb, lsb)

    def expression(self, module):
        token = self.peek()
        if token == "{":
            self.take("{")
            bits = []
            while True:
                bits.extend(self.expression(module))
                if self.peek() == ",":
                    self.take(",")
                    continue
                self.take("}")
                return bits
        if token is not None and "'" in token:
            return constant_bits(self.take())
        name = self.name()
        if self.peek() == "[":
            self.take("[")
            first = int(self.take())
            if self.peek() == ":":
                self.take(":")
                second = int(self.take())
                self.take("]")
                return bits_of(name, (first, second))
            self.take("]")
            return [f"{name}[{first}]"]
        return bits_of(name, module.vector(name))

    def module(self):
        self.take("module")
        module = Module(self.name())
        if self.peek() == "(":
            self.take("(")
            while self.peek() != ")":
                module.port_order.append(self.name())
                if self.peek() == ",":
                    self.take(",")
            self.take(")")
        self.take(";")
        while True:
            token = self.peek()
            if token == "endmodule":
                self.take()
                return module
            if token in ("input", "output", "inout"):
                self.take()
                vector = self.range()
                while True:
                    name = self.name()
                    module.ports[name] = (token,) + (vector if vector else (None, None))
                    if self.peek() == ",":
                        self.take(",")
                        continue
                    break
                self.take(";")
            elif token in ("wire", "tri", "supply0", "supply1"):
                self.take()
                vector = self.range()
                while True:
                    name = self.name()
                    if vector:
                        module.wires[name] = vector
                    if self.peek() == ",":
                        self.take(",")
                        continue
                    break
                self.take(";")
            elif token == "assign":
                self.take()
                targets = self.expression(module)
                self.take("=")
                sources = self.expression(module)
                self.take(";")
                if len(targets) != len(sources):
                    raise NetlistError(f"{self.source}: assignment of {len(sources)} bits to {len(targets)}")
                module.assigns.extend(zip(targets, sources))
            else:
                cell = self.name()
                if self.peek() == "#":
                    raise NetlistError(f"{self.source}: parameters on instance of {cell}")
                name = self.name()
                self.take("(")
                pins = {}
                while self.peek() != ")":
                    self.take(".")
                    pin = self.name()
                    self.take("(")
                    pins[pin] = [] if self.peek() == ")" else self.expression(module)
                    self.take(")")
                    if self.peek() == ",":
                        self.take(",")
                self.take(")")
                self.take(";")
                module.instances.append((cell, name, pins))

    def modules(self):
        found = {}
        while self.peek() is not None:
            if self.peek() != "module":
                raise NetlistError(f"{self.source}: expected module, found {self.peek()!r}")
            module = self.module()
            found[module.name] = module
        return found


def read_netlists(paths):
    modules = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for name, module in Parser(text, path).modules().items():
            if name in modules:
                raise NetlistError(f"{path}: module {name} is defined twice")
            modules[name] = module
    return modules


def flatten(modules, top):
    """Return the leaf instances of top as (cell, path, {pin: [bit nets]}) and the assigns, with nets named by path."""
    leaves = []
    assigns = []

    def walk(module, prefix, outer):
        def net(bit):
            if bit.startswith("1'b"):
                return bit
            base = bit.split("[")[0] if bit not in module.ports else bit
            if base in module.ports and bit in outer:
                return outer[bit]
            return prefix + bit

        for target, source in module.assigns:
            assigns.append((net(target), net(source)))
        for cell, name, pins in module.instances:
            if cell in modules:
                inner = modules[cell]
                mapping = {}
                for pin, bits in pins.items():
                    if pin not in inner.ports:
                        raise NetlistError(f"{prefix}{name}: {cell} has no port {pin}")
                    port_bits = inner.port_bits(pin)
                    if len(port_bits) != len(bits):
                        raise NetlistError(
                            f"{prefix}{name}: port {pin} of {cell} has {len(port_bits)} bits, connected to {len(bits)}")
                    for inner_bit, outer_bit in zip(port_bits, bits):
                        mapping[inner_bit] = net(outer_bit)
                walk(inner, f"{prefix}{name}/", mapping)
            else:
                leaves.append((cell, prefix + name, {pin: [net(bit) for bit in bits] for pin, bits in pins.items()}))

    walk(modules[top], "", {})
    return leaves, assigns
