#!/usr/bin/env python3
"""Functional patch of an ECO on a synthesized top.

A register is changed when its fan-in cone in the patched RTL differs from the frozen RTL's, each
read by Yosys into single-bit cells, which keeps unchanged logic the same in both. Registers that
only the patched netlist has are added. The patched netlist's cones of those registers are written
out as the patch, cut at registers, macros and ports, which keep their names from one netlist to
the other.
"""

import argparse
import hashlib
import json
import re
import sys
import threading

import netlist

SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ICG)")
DRIVE = re.compile(r"x\d+(p\d+)?_ASAP7_75t_(R|L|SL)$")
# Registers take the generic cell's kind after the name, which a change of reset or enable can alter.
KIND = re.compile(r"\$_[A-Z0-9_]+_$")


def function_of(master):
    """A kit cell's function, without drive strength and threshold flavour."""
    return DRIVE.sub("", master)


def register_name(instance):
    return KIND.sub("", instance)


class Netlist:
    def __init__(self, path, macros, top):
        modules = netlist.read_verilog(path)
        if top not in modules:
            raise SystemExit("%s: no module %s" % (path, top))
        self.module = modules[top]
        self.macros = macros
        self.instances = {}
        self.drivers = {}
        self.loads = {}
        self.alias = {}
        self.directions = {}
        for left, right in self.module.assigns:
            if left is not None:
                self.alias[left] = right
        for instance in self.module.instances:
            if instance.master not in macros:
                raise SystemExit("%s: cell %s of %s has no LEF" % (path, instance.master, instance.name))
            self.instances[instance.name] = instance
            for pin, bits in instance.pins.items():
                direction = self.direction(instance, pin)
                for index, bit in enumerate(bits):
                    if bit is None:
                        continue
                    bit = self.resolve(bit)
                    key = (instance.name, pin if len(bits) == 1 else "%s[%d]" % (pin, len(bits) - 1 - index))
                    if direction == "OUTPUT":
                        self.drivers[bit] = key
                    else:
                        self.loads.setdefault(bit, []).append(key)
        self.registers = {register_name(name): name for name, instance in self.instances.items()
                          if SEQUENTIAL.match(instance.master) and not instance.master.startswith("ICG")}
        self.register_instances = set(self.registers.values())
        self.inputs = set()
        for name, direction in self.module.ports.items():
            if direction == "input":
                self.inputs.update(self.module.bits(name))

    def resolve(self, bit):
        seen = set()
        while bit in self.alias and bit not in seen:
            seen.add(bit)
            bit = self.alias[bit]
        return bit

    def direction(self, instance, pin):
        key = (instance.master, pin)
        if key not in self.directions:
            self.directions[key] = self.lookup_direction(instance, pin)
        return self.directions[key]

    def lookup_direction(self, instance, pin):
        pins = self.macros[instance.master].pins
        entry = pins.get(pin) or pins.get(pin + "[0]")
        if entry is None:
            names = [name for name in pins if name.startswith(pin + "[")]
            entry = pins[names[0]] if names else None
        if entry is None:
            raise SystemExit("%s has no pin %s" % (instance.master, pin))
        return entry["direction"]

    def pin_net(self, instance, pin):
        bits = self.instances[instance].pins.get(pin, [])
        if len(bits) != 1:
            return None
        return None if bits[0] is None else self.resolve(bits[0])

    def is_boundary(self, instance):
        master = self.instances[instance].master
        return SEQUENTIAL.match(master) or self.macros[master].kind.startswith("BLOCK")

    def boundary_of(self, net):
        """What a cone reaches at a net that no gate of the cone drives, or None for a gate."""
        if net is None:
            return ("constant",)
        if net in self.inputs:
            return ("port", net)
        if net not in self.drivers:
            return ("undriven", net)
        instance, pin = self.drivers[net]
        if self.is_boundary(instance):
            master = self.instances[instance].master
            name = register_name(instance) if instance in self.register_instances else instance
            return ("pin", name, pin, function_of(master))
        return None


class RtlCells:
    """A Yosys JSON netlist of single-bit cells, with a structural hash of each bit's cone."""

    def __init__(self, path, top, registers):
        with open(path) as source:
            module = json.load(source)["modules"][top]
        self.cells = module["cells"]
        self.drivers = {}
        for name, cell in self.cells.items():
            for port, direction in cell["port_directions"].items():
                if direction == "output":
                    for index, bit in enumerate(cell["connections"][port]):
                        if isinstance(bit, int):
                            self.drivers[bit] = (name, port, index)
        # a register bit goes by the synthesized netlist's name, any other bit by its first name
        self.names = {}
        for name, entry in module["netnames"].items():
            width = len(entry["bits"])
            for index, bit in enumerate(entry["bits"]):
                if not isinstance(bit, int):
                    continue
                offset = entry.get("offset", 0)
                position = offset + (width - 1 - index if entry.get("upto") else index)
                bit_name = name if width == 1 else "%s[%d]" % (name, position)
                self.names.setdefault(bit, []).append(bit_name)
        self.inputs = set()
        self.outputs = {}
        for name, port in module["ports"].items():
            if port["direction"] == "input":
                self.inputs.update(bit for bit in port["bits"] if isinstance(bit, int))
            else:
                for index, bit in enumerate(port["bits"]):
                    self.outputs["%s[%d]" % (name, index)] = bit
        self.register_d = {}
        for name, cell in self.cells.items():
            if cell["type"].startswith("$_DFF") or cell["type"].startswith("$_SDFF"):
                q = cell["connections"]["Q"][0]
                matches = [bit_name for bit_name in self.names.get(q, []) if bit_name in registers]
                if matches:
                    self.register_d[matches[0]] = cell["connections"]["D"][0]
                    self.names[q] = [matches[0]]
        self.memories = {}
        for name, cell in self.cells.items():
            if cell["type"].startswith("$memwr"):
                memory = cell["parameters"]["MEMID"].lstrip("\\")
                self.memories.setdefault(memory, []).append(cell)
        self.memo = {}

    def memory_signature(self, memory):
        """Hash of every write port of an RTL memory, which the synthesis turns into registers."""
        writes = []
        for cell in self.memories.get(memory, []):
            writes.append(repr([(port, [self.of(bit) for bit in cell["connections"][port]])
                                for port in sorted(cell["connections"])]))
        if not writes:
            return None
        return hashlib.md5(repr(sorted(writes)).encode()).hexdigest()

    def label(self, bit):
        names = sorted(self.names.get(bit, ["?"]))
        return names[0]

    def of(self, bit, depth=0):
        if not isinstance(bit, int):
            return "constant " + bit
        if bit in self.memo:
            return self.memo[bit]
        if bit in self.inputs or bit not in self.drivers:
            text = "input " + self.label(bit)
        else:
            name, port, index = self.drivers[bit]
            cell = self.cells[name]
            kind = cell["type"]
            if kind.startswith("$_DFF") or kind.startswith("$_SDFF") or kind.startswith("$_DLATCH") \
                    or kind.startswith("$mem"):
                text = "register " + self.label(bit)
            else:
                inputs = []
                for input_port in sorted(cell["connections"]):
                    if cell["port_directions"][input_port] == "output":
                        continue
                    inputs.append((input_port, [self.of(input_bit, depth + 1)
                                                for input_bit in cell["connections"][input_port]]))
                text = repr((kind, sorted(cell.get("parameters", {}).items()), port, index, inputs))
        self.memo[bit] = hashlib.md5(text.encode()).hexdigest()
        return self.memo[bit]


def register_inputs(design, instance):
    cell = design.instances[instance]
    return {pin: design.pin_net(instance, pin) for pin in sorted(cell.pins)
            if design.direction(cell, pin) != "OUTPUT"}


def cone_gates(design, nets):
    """Gates of the cones behind the given nets, cut at boundaries."""
    gates = []
    seen = set()
    stack = list(nets)
    while stack:
        net = stack.pop()
        if net is None or design.boundary_of(net) is not None:
            continue
        instance = design.drivers[net][0]
        if instance in seen:
            continue
        seen.add(instance)
        gates.append(instance)
        for bit in register_inputs(design, instance).values():
            stack.append(bit)
    return sorted(gates)


def tcl_value(value):
    """A JSON value as a Tcl dict or list literal; names hold no braces."""
    if isinstance(value, dict):
        return "{" + " ".join("%s %s" % (tcl_value(key), tcl_value(item)) for key, item in value.items()) + "}"
    if isinstance(value, list):
        return "{" + " ".join(tcl_value(item) for item in value) + "}"
    if value is None:
        return "null"
    if isinstance(value, bool):
        return "1" if value else "0"
    text = str(value)
    if "{" in text or "}" in text or "\\" in text:
        raise SystemExit("a name holds a brace or backslash: %s" % text)
    return "{%s}" % text


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("old", help="synthesized netlist of the frozen release")
    parser.add_argument("new", help="synthesized netlist of the patched RTL")
    parser.add_argument("--old-rtl", required=True, help="frozen RTL as single-bit cells, Yosys JSON")
    parser.add_argument("--new-rtl", required=True, help="patched RTL as single-bit cells, Yosys JSON")
    parser.add_argument("--lef", action="append", default=[], help="LEF of a macro or block")
    parser.add_argument("--top", default="dtrig_top")
    parser.add_argument("--patch", required=True, help="patch to write, as JSON")
    parser.add_argument("--tcl", help="the patch again, as a Tcl dict for the layout step")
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
    old = Netlist(args.old, macros, args.top)
    new = Netlist(args.new, macros, args.top)
    old_rtl = RtlCells(args.old_rtl, args.top, set(old.registers))
    new_rtl = RtlCells(args.new_rtl, args.top, set(new.registers))

    # registers
    changed = []
    added = []
    unmatched = []
    for register in sorted(new.registers):
        if register not in old.registers:
            added.append(register)
            continue
        if register not in old_rtl.register_d or register not in new_rtl.register_d:
            memory = re.sub(r"(\[\d+\])+$", "", register)
            old_memory = old_rtl.memory_signature(memory)
            if old_memory is None:
                unmatched.append(register)
            elif old_memory != new_rtl.memory_signature(memory):
                changed.append(register)
            continue
        if old_rtl.of(old_rtl.register_d[register]) != new_rtl.of(new_rtl.register_d[register]):
            changed.append(register)
    removed = sorted(set(old.registers) - set(new.registers))

    # An output whose cone changed would need its own copy.
    other = []
    for name, bit in sorted(new_rtl.outputs.items()):
        if name not in old_rtl.outputs or old_rtl.of(old_rtl.outputs[name]) != new_rtl.of(bit):
            other.append("output %s" % name)
    for register in unmatched:
        other.append("register %s has no RTL twin" % register)

    # the patch: the new cones of changed and added registers
    roots = []
    for register in changed + added:
        roots += [bit for pin, bit in register_inputs(new, new.registers[register]).items() if pin != "CLK"]
    gates = cone_gates(new, roots)
    gate_set = set(gates)

    def reference(net):
        """A net of the patch: inside it, or a boundary that the frozen layout has by name."""
        if net is None:
            return {"kind": "constant"}
        boundary = new.boundary_of(net)
        if boundary is None:
            return {"kind": "new", "net": net}
        if boundary[0] == "port":
            return {"kind": "port", "port": net}
        if boundary[0] == "pin":
            name = boundary[1]
            if name in old.registers:
                return {"kind": "pin", "instance": old.registers[name], "pin": boundary[2]}
            if name in new.registers:
                return {"kind": "pin", "instance": new.registers[name], "pin": boundary[2], "added": True}
            return {"kind": "pin", "instance": name, "pin": boundary[2]}
        raise SystemExit("cone reaches %s at %s" % (boundary[0], net))

    cells = []
    for instance in gates:
        cell = new.instances[instance]
        pins = {}
        for pin in sorted(cell.pins):
            bits = cell.pins[pin]
            if len(bits) != 1:
                raise SystemExit("%s: bus pin %s" % (instance, pin))
            net = new.resolve(bits[0]) if bits[0] is not None else None
            if new.direction(cell, pin) == "OUTPUT":
                pins[pin] = {"kind": "new", "net": net} if net is not None else None
            else:
                pins[pin] = reference(net)
        cells.append({"name": instance, "master": cell.master, "pins": pins})

    registers = []
    for register in changed + added:
        instance = new.registers[register]
        cell = new.instances[instance]
        entry = {"register": register, "added": register in added, "master": cell.master,
                 "name": instance if register in added else old.registers[register], "pins": {}}
        for pin, bit in register_inputs(new, instance).items():
            if pin == "CLK":
                # the clock: registers of the frozen layout on the same clock net of the synthesis
                peers = sorted(old.registers[name] for name, other_instance in new.registers.items()
                               if name in old.registers and name not in changed
                               and new.pin_net(other_instance, "CLK") == bit)
                # a few suffice to find the branch in the layout
                entry["clock_peers"] = peers[:5]
            else:
                entry["pins"][pin] = reference(bit)
        registers.append(entry)

    patch = {"changed": changed, "added": added, "removed": removed, "other": other,
             "cells": cells, "registers": registers}
    with open(args.patch, "w") as out:
        json.dump(patch, out, indent=1)
        out.write("\n")
    if args.tcl:
        with open(args.tcl, "w") as out:
            out.write("# generated by scripts/eco_cones.py\n")
            out.write("set patch %s\n" % tcl_value(patch))

    print("eco_cones: %d changed registers, %d added, %d removed, %d patch gates, %d other cone changes"
          % (len(changed), len(added), len(removed), len(gates), len(other)))
    by_unit = {}
    for register in changed + added:
        unit = register.rsplit(".", 1)[0] if "." in register else "(top)"
        base = re.sub(r"\[\d+\]", "", register)
        key = (unit, base, "added" if register in added else "changed")
        by_unit[key] = by_unit.get(key, 0) + 1
    for (unit, base, state), count in sorted(by_unit.items()):
        print("  %-8s %4d  %s" % (state, count, base))
    for item in other:
        print("  other cone change: %s" % item)
    if removed or other:
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
