"""Structural Verilog and LEF readers for the netlist checks."""

import os
import re

TOKEN = re.compile(r"""
    \\(?P<escaped>\S+)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<mark>[()\[\]{},;:.=])
  | (?P<space>\s+)
  | (?P<other>.)
""", re.VERBOSE | re.DOTALL)

COMMENTS = re.compile(r"//[^\n]*|/\*.*?\*/", re.DOTALL)


class NetlistError(Exception):
    pass


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []

    def bits(self, name):
        """Bits of a net or port, most significant first."""
        if name not in self.ranges:
            return [name]
        msb, lsb = self.ranges[name]
        step = -1 if msb >= lsb else 1
        return ["%s[%d]" % (name, index) for index in range(msb, lsb + step, step)]


class Instance:
    def __init__(self, master, name, pins):
        self.master = master
        self.name = name
        self.pins = pins


def tokens(text):
    text = COMMENTS.sub(" ", text)
    for match in TOKEN.finditer(text):
        kind = match.lastgroup
        if kind == "space":
            continue
        if kind == "other":
            raise NetlistError("unexpected character %r" % match.group())
        if kind == "escaped":
            yield "name", match.group("escaped")
        else:
            yield kind, match.group()


class Reader:
    def __init__(self, path):
        with open(path) as source:
            self.items = list(tokens(source.read()))
        self.at = 0
        self.path = path

    def peek(self):
        return self.items[self.at] if self.at < len(self.items) else (None, None)

    def take(self, expected=None):
        if self.at >= len(self.items):
            raise NetlistError("%s: ends early" % self.path)
        kind, value = self.items[self.at]
        self.at += 1
        if expected is not None and value != expected:
            raise NetlistError("%s: %r where %r belongs" % (self.path, value, expected))
        return kind, value

    def name(self):
        kind, value = self.take()
        if kind != "name":
            raise NetlistError("%s: %r where a name belongs" % (self.path, value))
        return value

    def integer(self):
        kind, value = self.take()
        if kind != "number" or not value.isdigit():
            raise NetlistError("%s: %r where an index belongs" % (self.path, value))
        return int(value)

    def range(self):
        if self.peek()[1] != "[":
            return None
        self.take("[")
        msb = self.integer()
        self.take(":")
        lsb = self.integer()
        self.take("]")
        return msb, lsb

    def expression(self, module):
        """Net bits of a connection, most significant first; None for a constant bit."""
        kind, value = self.peek()
        if value == "{":
            self.take("{")
            bits = []
            while True:
                bits += self.expression(module)
                if self.take()[1] == "}":
                    return bits
        if kind == "number":
            self.take()
            width = value.split("'")[0]
            return [None] * (int(width) if width else 1)
        name = self.name()
        if self.peek()[1] != "[":
            return module.bits(name)
        self.take("[")
        msb = self.integer()
        if self.peek()[1] == ":":
            self.take(":")
            lsb = self.integer()
            self.take("]")
            step = -1 if msb >= lsb else 1
            return ["%s[%d]" % (name, index) for index in range(msb, lsb + step, step)]
        self.take("]")
        return ["%s[%d]" % (name, msb)]

    def module(self):
        module = Module(self.name())
        if self.peek()[1] == "(":
            self.take("(")
            while self.take()[1] != ")":
                pass
        self.take(";")
        while True:
            kind, value = self.take()
            if value == "endmodule":
                return module
            if value in ("input", "output", "inout", "wire"):
                span = self.range()
                while True:
                    name = self.name()
                    if span:
                        module.ranges[name] = span
                    if value != "wire":
                        module.ports[name] = value
                    if self.take()[1] == ";":
                        break
            elif value == "assign":
                left = self.expression(module)
                self.take("=")
                right = self.expression(module)
                self.take(";")
                if len(left) != len(right):
                    raise NetlistError("%s: assign of %d bits from %d" % (self.path, len(left), len(right)))
                module.assigns += zip(left, right)
            elif kind == "name":
                name = self.name()
                self.take("(")
                pins = {}
                while self.peek()[1] == ".":
                    self.take(".")
                    pin = self.name()
                    self.take("(")
                    pins[pin] = [] if self.peek()[1] == ")" else self.expression(module)
                    self.take(")")
                    if self.peek()[1] == ",":
                        self.take(",")
                self.take(")")
                self.take(";")
                module.instances.append(Instance(value, name, pins))
            else:
                raise NetlistError("%s: %r where a statement belongs" % (self.path, value))


def read_verilog(path):
    """Modules of a structural netlist, by name."""
    reader = Reader(path)
    modules = {}
    while reader.peek()[0] is not None:
        reader.take("module")
        module = reader.module()
        modules[module.name] = module
    return modules


class Macro:
    def __init__(self, name):
        self.name = name
        self.kind = ""
        self.width = 0.0
        self.height = 0.0
        self.pins = {}

    def pin_bits(self, pin):
        """LEF pin names of a port, most significant first."""
        if pin in self.pins:
            return [pin]
        indices = sorted((int(name[len(pin) + 1:-1]) for name in self.pins
                          if name.startswith(pin + "[") and name.endswith("]")), reverse=True)
        return ["%s[%d]" % (pin, index) for index in indices]


def read_lef(paths):
    """Macros of LEF files, by name, with class, size and pin direction and use."""
    macros = {}
    for path in paths:
        macro = None
        pin = None
        with open(path) as source:
            for line in source:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = macros[words[1]] = Macro(words[1])
                elif macro is None:
                    continue
                elif words[0] == "CLASS" and pin is None:
                    macro.kind = words[1]
                elif words[0] == "SIZE" and pin is None:
                    macro.width, macro.height = float(words[1]), float(words[3])
                elif words[0] == "PIN":
                    pin = words[1]
                    macro.pins[pin] = {"direction": "", "use": "SIGNAL"}
                elif words[0] == "DIRECTION" and pin is not None:
                    macro.pins[pin]["direction"] = words[1]
                elif words[0] == "USE" and pin is not None:
                    macro.pins[pin]["use"] = words[1]
                elif words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == macro.name:
                        macro = None
    return macros


def kit_lefs():
    lef = os.path.join(os.environ["PLATFORM_DIR"], "lef")
    return [os.path.join(lef, "asap7sc7p5t_28_%s_1x_220121a.lef" % vt) for vt in ("R", "L", "SL")] \
        + [os.path.join(lef, "fakeram_256x128.lef")]
