#!/usr/bin/env python3
"""Metal-only patch: the changed registers' next-state functions built from spare gates and nets
that the routed base already has.

Every net is a BDD over the register outputs, ports and macro pins, which keep their names from the
base to the resynthesized RTL. A net of the base is used only where its function is exactly the one
needed, or its complement. A changed register keeps its old input and takes the difference on top of
it; an added register's function is split on the nets of the base. The result is a small tree of
AND and OR terms, mapped onto the spare kinds (NAND2, NOR2, INV, AOI22, OAI22) at the least count.
"""

import argparse
import gzip
import json
import os
import re
import sys
import threading

import eco_cones
import netlist

SOURCE = re.compile(r"^(DFF|SDF|DHL|DLL|ICG)")
TIE = re.compile(r"^TIE(HI|LO)")
FLAVOUR = re.compile(r"_ASAP7_75t_(R|L|SL)$")


class Bdd:
    """Reduced ordered BDD without complement edges; 0 and 1 are the terminals."""

    def __init__(self):
        self.var = [1 << 30, 1 << 30]
        self.low = [0, 1]
        self.high = [0, 1]
        self.unique = {}
        self.memo = {}
        self.implied = {}
        self.variables = 0

    def new_variable(self):
        self.variables += 1
        return self.node(self.variables - 1, 0, 1)

    def node(self, var, low, high):
        if low == high:
            return low
        key = (var, low, high)
        found = self.unique.get(key)
        if found is None:
            found = len(self.var)
            self.var.append(var)
            self.low.append(low)
            self.high.append(high)
            self.unique[key] = found
        return found

    def cofactors(self, node, var):
        if self.var[node] != var:
            return node, node
        return self.low[node], self.high[node]

    def apply(self, op, a, b):
        if op == "and":
            if a == 0 or b == 0:
                return 0
            if a == 1:
                return b
            if b == 1 or a == b:
                return a
        elif op == "or":
            if a == 1 or b == 1:
                return 1
            if a == 0:
                return b
            if b == 0 or a == b:
                return a
        else:
            if a == 0:
                return b
            if b == 0:
                return a
            if a == b:
                return 0
        if a > b:
            a, b = b, a
        key = (op, a, b)
        found = self.memo.get(key)
        if found is not None:
            return found
        var = min(self.var[a], self.var[b])
        a0, a1 = self.cofactors(a, var)
        b0, b1 = self.cofactors(b, var)
        found = self.node(var, self.apply(op, a0, b0), self.apply(op, a1, b1))
        self.memo[key] = found
        return found

    def negate(self, a):
        return self.apply("xor", a, 1)

    def implies(self, a, b):
        """a => b, without building a node."""
        if a == 0 or b == 1 or a == b:
            return True
        if a == 1 or b == 0:
            return False
        key = (a, b)
        found = self.implied.get(key)
        if found is None:
            var = min(self.var[a], self.var[b])
            a0, a1 = self.cofactors(a, var)
            b0, b1 = self.cofactors(b, var)
            found = self.implies(a0, b0) and self.implies(a1, b1)
            self.implied[key] = found
        return found

    def size(self, node, seen=None):
        seen = set() if seen is None else seen
        stack = [node]
        while stack:
            current = stack.pop()
            if current < 2 or current in seen:
                continue
            seen.add(current)
            stack += [self.low[current], self.high[current]]
        return len(seen)

    def count(self, node, memo=None):
        """Minterms over all variables."""
        memo = {} if memo is None else memo
        total = self.variables

        def walk(current):
            if current < 2:
                return current, total
            if current in memo:
                return memo[current], self.var[current]
            low, low_level = walk(self.low[current])
            high, high_level = walk(self.high[current])
            level = self.var[current]
            value = low * (1 << (low_level - level - 1)) + high * (1 << (high_level - level - 1))
            memo[current] = value
            return value, level

        value, level = walk(node)
        return value * (1 << level) if level < total else value


# Liberty functions
def read_functions(paths):
    functions = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as source:
            text = source.read()
        for cell in re.finditer(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)", text):
            name = FLAVOUR.sub("", cell.group(1))
            end = text.find("\n  cell (", cell.end())
            body = text[cell.end(): end if end > 0 else len(text)]
            for pin in re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
                tail = body[pin.end(): pin.end() + 400]
                direction = re.search(r"direction\s*:\s*(\w+)", tail)
                function = re.search(r"\bfunction\s*:\s*\"([^\"]+)\"", tail)
                if direction and direction.group(1) == "output" and function:
                    functions.setdefault(name, {})[pin.group(1)] = function.group(1)
    return functions


def parse_function(text, inputs, bdd):
    tokens = re.findall(r"[A-Za-z_]\w*|[!()*+^&|']", text)
    position = [0]

    def peek():
        return tokens[position[0]] if position[0] < len(tokens) else None

    def take():
        position[0] += 1
        return tokens[position[0] - 1]

    def unary():
        token = take()
        if token == "!":
            value = bdd.negate(unary())
        elif token == "(":
            value = either()
            if take() != ")":
                raise SystemExit("unbalanced function %r" % text)
        else:
            value = inputs[token]
        while peek() == "'":
            take()
            value = bdd.negate(value)
        return value

    def both():
        value = unary()
        while peek() is not None and peek() not in ("+", "|", "^", ")"):
            if peek() in ("*", "&"):
                take()
            value = bdd.apply("and", value, unary())
        return value

    def exclusive():
        value = both()
        while peek() == "^":
            take()
            value = bdd.apply("xor", value, both())
        return value

    def either():
        value = exclusive()
        while peek() in ("+", "|"):
            take()
            value = bdd.apply("or", value, exclusive())
        return value

    return either()


def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


class Functions:
    """BDDs of a netlist's nets, with sources shared by name between netlists."""

    def __init__(self, design, functions, bdd, variables, limit):
        self.design = design
        self.functions = functions
        self.bdd = bdd
        self.variables = variables
        self.limit = limit
        self.memo = {}
        self.too_large = set()

    def source_key(self, net):
        if net is None:
            return ("constant", 0)
        if net in self.design.inputs:
            return ("port", net)
        if net not in self.design.drivers:
            return ("undriven", net)
        instance, pin = self.design.drivers[net]
        master = self.design.instances[instance].master
        if TIE.match(master):
            return ("constant", 1 if master.startswith("TIEHI") else 0)
        if SOURCE.match(master) or self.design.macros[master].kind.startswith("BLOCK"):
            name = eco_cones.register_name(instance) if instance in self.design.register_instances else instance
            return ("pin", name, pin)
        return None

    def support(self, nets):
        """Source keys behind the nets, in the order first met."""
        found = []
        seen = set()
        stack = list(nets)
        visited = set()
        while stack:
            net = stack.pop()
            if net in visited:
                continue
            visited.add(net)
            key = self.source_key(net)
            if key is not None:
                if key not in seen:
                    seen.add(key)
                    found.append(key)
                continue
            instance = self.design.drivers[net][0]
            cell = self.design.instances[instance]
            for pin, bits in cell.pins.items():
                if self.design.direction(cell, pin) != "OUTPUT" and len(bits) == 1:
                    stack.append(self.design.resolve(bits[0]) if bits[0] is not None else None)
        return found

    def variable(self, key):
        if key[0] == "constant":
            return key[1]
        if key not in self.variables:
            self.variables[key] = self.bdd.new_variable()
        return self.variables[key]

    def of(self, net):
        """BDD of a net, or None where it grows past the limit."""
        if net in self.memo:
            return self.memo[net]
        order = []
        stack = [(net, False)]
        while stack:
            current, ready = stack.pop()
            if current in self.memo:
                continue
            key = self.source_key(current)
            if key is not None:
                self.memo[current] = self.variable(key)
                continue
            instance = self.design.drivers[current][0]
            cell = self.design.instances[instance]
            inputs = {pin: (self.design.resolve(bits[0]) if bits[0] is not None else None)
                      for pin, bits in cell.pins.items() if self.design.direction(cell, pin) != "OUTPUT"}
            if not ready:
                stack.append((current, True))
                for bit in inputs.values():
                    if bit not in self.memo:
                        stack.append((bit, False))
                continue
            if any(self.memo.get(bit) is None for bit in inputs.values()):
                self.memo[current] = None
                continue
            pin = self.design.drivers[current][1]
            kind = FLAVOUR.sub("", cell.master)
            text = self.functions.get(kind, {}).get(pin)
            if text is None:
                raise SystemExit("no function for %s/%s" % (cell.master, pin))
            value = parse_function(text, {name: self.memo[bit] for name, bit in inputs.items()}, self.bdd)
            if value > 1 and self.bdd.size(value) > self.limit:
                self.too_large.add(current)
                value = None
            self.memo[current] = value
        return self.memo[net]


# Split of a function interval into terms over known nets
class Splitter:
    """Finds a term tree whose function lies in [low, high]. Leaves are known nets or their
    complements; inner nodes are AND and OR of two terms. Products and sums of leaves are tried
    greedily first, so that a wide decode costs one gate a factor; mixed trees come from a small
    search over the tightest covers."""

    def __init__(self, bdd, leaves, depth, spare_variables):
        self.bdd = bdd
        self.leaves = leaves   # list of (function, label)
        self.depth = depth
        self.spare_variables = spare_variables
        self.memo = {}

    def leaf(self, low, high):
        for function, label in self.leaves:
            if self.bdd.implies(low, function) and self.bdd.implies(function, high):
                return ("leaf", function)
        return None

    def chain(self, low, high, op, limit=8):
        """Greedy product (op and) or sum (op or) of leaves within [low, high]."""
        bdd = self.bdd
        value = 1 if op == "and" else 0
        terms = []
        for _ in range(limit):
            if op == "and":
                pool = [(function, label) for function, label in self.leaves if bdd.implies(low, function)]
                scored = [(bdd.count(bdd.apply("and", bdd.apply("and", value, function), bdd.negate(high))), index)
                          for index, (function, label) in enumerate(pool)]
            else:
                pool = [(function, label) for function, label in self.leaves if bdd.implies(function, high)]
                scored = [(-bdd.count(bdd.apply("and", bdd.apply("or", value, function), low)), index)
                          for index, (function, label) in enumerate(pool)]
            if not scored:
                return None
            score, index = min(scored)
            function, label = pool[index]
            value = bdd.apply(op, value, function)
            terms.append(("leaf", function))
            if bdd.implies(low, value) and bdd.implies(value, high):
                tree = terms[-1]
                for term in reversed(terms[:-1]):
                    tree = (op, term, tree)
                return tree
        return None

    @staticmethod
    def size(term):
        if term[0] in ("leaf", "constant"):
            return 0
        return 1 + sum(Splitter.size(part) for part in term[1:])

    def split(self, low, high, depth=0):
        key = (low, high)
        if key in self.memo:
            return self.memo[key]
        bdd = self.bdd
        if low == 0:
            return ("constant", 0)
        if high == 1:
            return ("constant", 1)
        found = self.leaf(low, high)
        options = [found] if found is not None else []
        if not options:
            options += [term for term in (self.chain(low, high, "and"), self.chain(low, high, "or")) if term]
        if not options and depth < self.depth:
            # A spare flop's own output first: a set and clear register is f0 + s f1
            for variable in self.spare_variables:
                f0 = self.restrict(low, variable, 0), self.restrict(high, variable, 0)
                f1 = self.restrict(low, variable, 1), self.restrict(high, variable, 1)
                if f0 == f1:
                    continue
                leaf = self.leaf(variable, variable)
                inverse = self.leaf(bdd.negate(variable), bdd.negate(variable))
                if bdd.implies(f0[0], f1[1]):
                    zero = self.split(f0[0], bdd.apply("and", f0[1], f1[1]), depth + 1)
                    one = self.split(bdd.apply("and", f1[0], bdd.negate(f0[0])), f1[1], depth + 1)
                    if zero and one:
                        options.append(("or", zero, ("and", leaf, one)))
                if bdd.implies(f1[0], f0[1]):
                    one = self.split(f1[0], bdd.apply("and", f1[1], f0[1]), depth + 1)
                    zero = self.split(bdd.apply("and", f0[0], bdd.negate(f1[0])), f0[1], depth + 1)
                    if zero and one:
                        options.append(("or", one, ("and", inverse, zero)))
            for function, label in self.covers(low, high)[:3]:
                rest = self.split(low, bdd.apply("or", high, bdd.negate(function)), depth + 1)
                if rest:
                    options.append(("and", ("leaf", function), rest))
            for function, label in self.insides(low, high)[:3]:
                rest = self.split(bdd.apply("and", low, bdd.negate(function)), high, depth + 1)
                if rest:
                    options.append(("or", ("leaf", function), rest))
        best = min(options, key=self.size) if options else None
        self.memo[key] = best
        return best

    def restrict(self, function, variable, value):
        """Cofactor by a variable node's own variable."""
        var = self.bdd.var[variable]
        memo = {}

        def walk(node):
            if node < 2 or self.bdd.var[node] > var:
                return node
            if node in memo:
                return memo[node]
            if self.bdd.var[node] == var:
                result = self.bdd.high[node] if value else self.bdd.low[node]
            else:
                result = self.bdd.node(self.bdd.var[node], walk(self.bdd.low[node]), walk(self.bdd.high[node]))
            memo[node] = result
            return result

        return walk(function)

    def covers(self, low, high):
        bdd = self.bdd
        pool = [(function, label) for function, label in self.leaves if bdd.implies(low, function)]
        return sorted(pool, key=lambda item: bdd.count(bdd.apply("and", item[0], bdd.negate(high))))

    def insides(self, low, high):
        bdd = self.bdd
        pool = [(function, label) for function, label in self.leaves if bdd.implies(function, high) and function != 0]
        return sorted(pool, key=lambda item: -bdd.count(bdd.apply("and", item[0], low)))


# Mapping onto spare kinds
class Mapper:
    """Each kind has a weight, so that a kind that the nearby groups lack can be priced out."""

    def __init__(self, bdd, direct, weights):
        self.bdd = bdd
        self.direct = direct   # function -> nets that carry it
        self.weights = weights
        self.gates = []

    def emit(self, kind, inputs):
        gate = {"kind": kind, "inputs": inputs}
        if gate in self.gates:
            return {"gate": self.gates.index(gate)}
        self.gates.append(gate)
        return {"gate": len(self.gates) - 1}

    def options(self, term, positive):
        """(cost, builder) for the term in the wanted polarity."""
        kind = term[0]
        if kind == "constant":
            value = term[1] if positive else 1 - term[1]
            return [(0, lambda: {"tie": "high" if value else "low"})]
        if kind == "leaf":
            function = term[1] if positive else self.bdd.negate(term[1])
            if function in self.direct:
                return [(0, lambda: {"nets": self.direct[function]})]
            other = self.direct[self.bdd.negate(function)]
            return [(self.weights["INV"], lambda: self.emit("INV", {"A": {"nets": other}}))]
        left, right = term[1], term[2]
        result = []
        # NAND of positives is a negative AND, NOR of negatives a positive one, and dually for OR
        if kind == "and":
            plain = self.pair("NAND2", left, right, True)
            other = self.pair("NOR2", left, right, False)
            if positive:
                result += [(other[0], other[1])]
                result += [(plain[0] + self.weights["INV"], self.inverted(plain[1]))]
            else:
                result += [plain]
                result += [(other[0] + self.weights["INV"], self.inverted(other[1]))]
            # AND of an OR: OAI22 with a low tie
            if positive is False and left[0] == "or":
                result.append(self.complex("OAI22", left[1], left[2], right, ("constant", 0)))
            if positive is False and right[0] == "or":
                result.append(self.complex("OAI22", right[1], right[2], left, ("constant", 0)))
        else:
            plain = self.pair("NOR2", left, right, True)
            other = self.pair("NAND2", left, right, False)
            if positive:
                result += [(other[0], other[1])]
                result += [(plain[0] + self.weights["INV"], self.inverted(plain[1]))]
            else:
                result += [plain]
                result += [(other[0] + self.weights["INV"], self.inverted(other[1]))]
            # OR of an AND: AOI22 with a high tie
            if positive is False and left[0] == "and":
                result.append(self.complex("AOI22", left[1], left[2], right, ("constant", 1)))
            if positive is False and right[0] == "and":
                result.append(self.complex("AOI22", right[1], right[2], left, ("constant", 1)))
        return result

    def best(self, term, positive):
        return min(self.options(term, positive), key=lambda option: option[0])

    def pair(self, kind, left, right, positive_inputs):
        a = self.best(left, positive_inputs)
        b = self.best(right, positive_inputs)
        return (a[0] + b[0] + self.weights[kind], lambda: self.emit(kind, {"A": a[1](), "B": b[1]()}))

    def inverted(self, builder):
        return lambda: self.emit("INV", {"A": builder()})

    def complex(self, kind, a1, a2, b1, b2):
        parts = [self.best(term, True) for term in (a1, a2, b1, b2)]
        cost = sum(part[0] for part in parts) + self.weights[kind]
        return (cost, lambda: self.emit(kind, {"A1": parts[0][1](), "A2": parts[1][1](),
                                               "B1": parts[2][1](), "B2": parts[3][1]()}))

    def build(self, term, positive=True):
        return self.best(term, positive)[1]()


GROUP_KINDS = {"NAND2": 2, "NOR2": 2, "INV": 2, "AOI22": 1, "OAI22": 1, "XOR2": 1}


def spare_budget(path, region, reach):
    """Gates of the spare groups within reach of a region's own groups."""
    groups = []
    with open(path) as report:
        next(report)
        for line in report:
            fields = line.split()
            groups.append((fields[0], float(fields[2]), float(fields[3])))
    own = [(x, y) for name, x, y in groups if name == region]
    if not own:
        raise SystemExit("eco_spares: region %s has no spare group" % region)
    near = [group for group in groups
            if any(((group[1] - x) ** 2 + (group[2] - y) ** 2) ** 0.5 <= reach for x, y in own)]
    return {kind: count * len(near) for kind, count in GROUP_KINDS.items()}


def describe(term, direct, bdd):
    """A term tree with its leaves named by a net, for the report."""
    if term[0] == "leaf":
        if term[1] in direct:
            return direct[term[1]][0]
        return "!" + direct[bdd.negate(term[1])][0]
    if term[0] == "constant":
        return term[1]
    return [term[0]] + [describe(part, direct, bdd) for part in term[1:]]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("base", help="routed netlist of the base")
    parser.add_argument("new", help="synthesized netlist of the patched RTL")
    parser.add_argument("--patch", required=True, help="registers of the change, from eco_cones.py")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--liberty", action="append", default=[])
    parser.add_argument("--unit", required=True, help="instance prefix whose registers' cones give the candidate nets")
    parser.add_argument("--top", default="dtrig_top")
    parser.add_argument("--limit", type=int, default=20000, help="largest BDD of one net, in nodes")
    parser.add_argument("--depth", type=int, default=3)
    parser.add_argument("--spares", help="the base's spare group report, for the kinds within reach")
    parser.add_argument("--near", default="core", help="region whose groups the patch should use")
    parser.add_argument("--reach", type=float, default=40.0, help="um from that region's groups")
    parser.add_argument("--out", required=True, help="spare patch, as JSON")
    parser.add_argument("--tcl", help="the spare patch again, as a Tcl dict")
    args = parser.parse_args()
    sys.setrecursionlimit(1000000)
    threading.stack_size(1 << 29)
    result = []
    worker = threading.Thread(target=lambda: result.append(run(args)))
    worker.start()
    worker.join()
    return result[0] if result else 1


def run(args):
    macros = netlist.read_lef(netlist.kit_lefs() + args.lef)
    base = eco_cones.Netlist(args.base, macros, args.top)
    new = eco_cones.Netlist(args.new, macros, args.top)
    with open(args.patch) as source:
        change = json.load(source)
    functions = read_functions(args.liberty)
    bdd = Bdd()
    variables = {}

    # Variable order: the sources of the new cones, by name, then what the base adds
    targets = []
    for register in change["changed"] + change["added"]:
        instance = new.registers[register]
        targets.append((register, new.pin_net(instance, "D")))
    new_functions = Functions(new, functions, bdd, variables, args.limit)
    base_functions = Functions(base, functions, bdd, variables, args.limit)
    for key in sorted(new_functions.support([net for _, net in targets]), key=lambda key: natural(repr(key))):
        new_functions.variable(key)

    # Candidate nets: the cones of the unit's registers in the base, and its register outputs
    roots = []
    for name, instance in sorted(base.registers.items()):
        if name.startswith(args.unit):
            roots.append(base.pin_net(instance, "D"))
            roots.append(base.pin_net(instance, "QN"))
    candidates = set()
    stack = list(roots)
    while stack:
        net = stack.pop()
        if net is None or net in candidates:
            continue
        candidates.add(net)
        if base_functions.source_key(net) is not None:
            continue
        instance = base.drivers[net][0]
        cell = base.instances[instance]
        for pin, bits in cell.pins.items():
            if base.direction(cell, pin) != "OUTPUT" and len(bits) == 1 and bits[0] is not None:
                stack.append(base.resolve(bits[0]))
    # trig_valid and other ports that the cones read also come as sources
    direct = {}
    for net in sorted(candidates, key=natural):
        function = base_functions.of(net)
        if function is None or function < 2:
            continue
        direct.setdefault(function, []).append(net)
    # Outputs of the added registers are spare flops' QN pins
    added_outputs = {}
    for register in change["added"]:
        function = new_functions.variable(("pin", register, "QN"))
        added_outputs[register] = function
        direct[function] = ["spare:%s/QN" % register]
    labels = {}
    for function in direct:
        labels[function] = True
        labels.setdefault(bdd.negate(function), True)
    leaves = [(function, None) for function in labels]
    print("eco_spares: %d variables, %d candidate nets of the base, %d BDD nodes, %d nets over the limit"
          % (bdd.variables, len(candidates), len(bdd.var), len(base_functions.too_large)))

    # Terms of each register
    splitter = Splitter(bdd, leaves, args.depth, list(added_outputs.values()))
    terms = []
    failed = 0
    for register, net in targets:
        target = new_functions.of(net)
        if target is None:
            raise SystemExit("eco_spares: %s: the new function is over the BDD limit" % register)
        entry = {"register": register, "added": register in change["added"]}
        if register in change["added"]:
            term = splitter.split(target, target)
            how = "new"
        else:
            instance = base.registers[register]
            old_net = base.pin_net(instance, "D")
            old = base_functions.of(old_net)
            if old is None:
                raise SystemExit("eco_spares: %s: the base function is over the BDD limit" % register)
            old_leaf = ("leaf", old)
            if old == target:
                print("  %s: unchanged function" % register)
                continue
            if bdd.implies(old, target):
                rest = splitter.split(bdd.apply("and", target, bdd.negate(old)), target)
                term, how = ("or", old_leaf, rest), "base OR difference"
            elif bdd.implies(target, old):
                rest = splitter.split(target, bdd.apply("or", target, bdd.negate(old)))
                term, how = ("and", old_leaf, rest), "base AND difference"
            else:
                rest = splitter.split(*(2 * [bdd.apply("xor", target, old)]))
                term, how = ("xor", old_leaf, rest), "base XOR difference"
            if rest is None:
                term = None
            entry["base_input"] = old_net
            entry["instance"] = instance
        if term is None:
            print("  %s: no split within depth %d" % (register, args.depth))
            failed += 1
            continue
        entry["term"] = describe(term, direct, bdd)
        terms.append((entry, term, how))

    # Mapping within the kinds at hand
    # A kind that the patch needs more often than the groups near the unit hold is priced up and
    # the mapping done again, so that the patch uses the kinds it can find within reach.
    budget = spare_budget(args.spares, args.near, args.reach) if args.spares else {}
    weights = {kind: 1.0 for kind in ("NAND2", "NOR2", "INV", "AOI22", "OAI22", "XOR2")}
    best = None
    for attempt in range(12):
        mapper = Mapper(bdd, direct, weights)
        registers = []
        lines = []
        for entry, term, how in terms:
            entry = dict(entry)
            start = len(mapper.gates)
            if term[0] == "xor":
                entry["input"] = mapper.emit("XOR2", {"A": mapper.build(term[1]), "B": mapper.build(term[2])})
            else:
                entry["input"] = mapper.build(term)
            entry["gates"] = list(range(start, len(mapper.gates)))
            registers.append(entry)
            lines.append("  %s: %s, %d gates" % (entry["register"], how, len(mapper.gates) - start))
        counts = {}
        for gate in mapper.gates:
            counts[gate["kind"]] = counts.get(gate["kind"], 0) + 1
        over = {kind: count - budget.get(kind, 0) for kind, count in counts.items() if budget and count > budget.get(kind, 0)}
        score = (sum(over.values()), len(mapper.gates))
        if best is None or score < best[0]:
            best = (score, mapper, registers, lines, counts, over)
        if not over:
            break
        for kind in over:
            weights[kind] += 1.0
    score, mapper, registers, lines, counts, over = best
    for line in lines:
        print(line)
    if budget:
        print("eco_spares: kinds within %.0f um of region %s: %s" % (args.reach, args.near,
              ", ".join("%d %s" % (count, kind) for kind, count in sorted(budget.items()))))
    for kind, count in sorted(over.items()):
        print("eco_spares: %d %s more than the groups within reach hold" % (count, kind))

    # Clock peers of the added registers: registers of the base on the same synthesized clock net
    for entry in registers:
        if not entry["added"]:
            continue
        clock = new.pin_net(new.registers[entry["register"]], "CLK")
        peers = sorted(base.registers[name] for name, instance in new.registers.items()
                       if name in base.registers and name.startswith(args.unit) and new.pin_net(instance, "CLK") == clock)
        entry["clock_peers"] = peers[:8]

    counts = {}
    for gate in mapper.gates:
        counts[gate["kind"]] = counts.get(gate["kind"], 0) + 1
    patch = {"registers": registers, "gates": mapper.gates}
    with open(args.out, "w") as out:
        json.dump(patch, out, indent=1)
        out.write("\n")
    if args.tcl:
        with open(args.tcl, "w") as out:
            out.write("# generated by scripts/eco_spares.py\n")
            out.write("set spare_patch %s\n" % eco_cones.tcl_value(patch))
    print("eco_spares: %d registers, %d gates (%s)" % (len(registers), len(mapper.gates),
          ", ".join("%d %s" % (count, kind) for kind, count in sorted(counts.items()))))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
