#!/usr/bin/env python3
"""Share of core_clk flops and SRAM clock pins behind a regional gate, from the netlists."""

import argparse
import collections
import sys

import netlist

SHARE_LIMIT = 90.0
CLOCK = "core_clk"
LATCHES = ("DLL", "DHL")


class Design:
    def __init__(self, modules, macros):
        self.modules = modules
        self.macros = macros
        self.loads = {}

    def loads_of(self, module):
        """Net bit to the (instance, pin bit) pairs on it, and the assigns that it drives."""
        if module.name not in self.loads:
            loads = collections.defaultdict(list)
            for instance in module.instances:
                for pin, bits in instance.pins.items():
                    for pin_bit, net in zip(self.pin_bits(instance, pin), bits):
                        if net is not None:
                            loads[net].append((instance, pin_bit))
            for left, right in module.assigns:
                if right is not None:
                    loads[right].append((None, left))
            self.loads[module.name] = loads
        return self.loads[module.name]

    def pin_bits(self, instance, pin):
        if instance.master in self.modules:
            return self.modules[instance.master].bits(pin)
        if instance.master in self.macros:
            return self.macros[instance.master].pin_bits(pin)
        raise netlist.NetlistError("%s (%s) is neither a module nor a LEF macro" % (instance.name, instance.master))

    def direction(self, instance, pin_bit):
        if instance.master in self.modules:
            return self.modules[instance.master].ports.get(pin_bit.split("[")[0], "").upper()
        pins = self.macros[instance.master].pins
        return pins[pin_bit]["direction"] if pin_bit in pins else ""

    def trace(self, top):
        """Every flop, latch, gate and SRAM clock pin that the clock reaches, with the last gate on the way."""
        found = collections.defaultdict(list)
        start = (self.modules[top], "", CLOCK, None)
        queue = collections.deque([start])
        seen = set()
        while queue:
            module, prefix, net, gate = queue.popleft()
            if (prefix, net) in seen:
                continue
            seen.add((prefix, net))
            if prefix and net in module.ports and module.ports[net] == "output":
                found["leaves"].append((prefix + net, gate))
            for instance, pin_bit in self.loads_of(module)[net]:
                if instance is None:
                    queue.append((module, prefix, pin_bit, gate))
                    continue
                path = prefix + instance.name
                if instance.master in self.modules:
                    if self.direction(instance, pin_bit) == "INPUT":
                        queue.append((self.modules[instance.master], path + "/", pin_bit, gate))
                    continue
                macro = self.macros[instance.master]
                use = macro.pins.get(pin_bit, {}).get("use", "")
                if self.direction(instance, pin_bit) != "INPUT":
                    continue
                if macro.kind == "BLOCK":
                    found["srams" if pin_bit == "clk" else "data"].append((path + "/" + pin_bit, gate))
                elif use == "CLOCK" and instance.master.startswith("ICG"):
                    found["gates"].append((path, gate))
                    for out in self.outputs(instance):
                        queue.append((module, prefix, out, path))
                elif use == "CLOCK" and instance.master.startswith(LATCHES):
                    found["latches"].append((path, gate))
                elif use == "CLOCK":
                    found["registers"].append((path, gate))
                elif any(pin["use"] == "CLOCK" for pin in macro.pins.values()):
                    found["data"].append((path + "/" + pin_bit, gate))
                else:
                    for out in self.outputs(instance):
                        queue.append((module, prefix, out, gate))
        return found

    def outputs(self, instance):
        nets = []
        for pin, bits in instance.pins.items():
            for pin_bit, net in zip(self.pin_bits(instance, pin), bits):
                if net is not None and self.direction(instance, pin_bit) == "OUTPUT":
                    nets.append(net)
        return nets


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True, help="netlist of dtrig_top")
    parser.add_argument("--port", required=True, help="netlist of dtrig_port")
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    lines = []
    faults = []
    try:
        modules = {}
        for path in (arguments.top, arguments.port):
            modules.update(netlist.read_verilog(path))
        design = Design(modules, netlist.read_lef(netlist.kit_lefs()))
        if "dtrig_top" not in modules or "dtrig_port" not in modules:
            raise netlist.NetlistError("the netlists lack dtrig_top or dtrig_port")
        found = design.trace("dtrig_top")
        srams = sum(1 for module in modules.values() for instance in module.instances
                    if design.macros.get(instance.master) and design.macros[instance.master].kind == "BLOCK")
        partitions = sum(1 for instance in modules["dtrig_top"].instances if instance.master == "dtrig_port")
    except (OSError, KeyError, netlist.NetlistError) as error:
        print("gated_share: %s" % error)
        print("gated_share: FAIL")
        return 1

    # Registers and SRAM clock pins by gate, with the partitions apart
    rows = collections.OrderedDict()
    for kind in ("registers", "srams"):
        for path, gate in found[kind]:
            place = path.split("/")[0] if "/" in path else "top"
            key = (gate or "not gated", place if place.startswith("u_port") else "top")
            rows.setdefault(key, {"registers": 0, "srams": 0})[kind] += 1
    lines.append("core_clk flops and SRAM clock pins by the regional gate that they are behind")
    lines.append("%-24s %-8s %10s %6s" % ("gate", "level", "flops", "SRAMs"))
    for (gate, place), counts in sorted(rows.items(), key=lambda item: (item[0][0] == "not gated", item[0])):
        lines.append("%-24s %-8s %10d %6d" % (gate, place, counts["registers"], counts["srams"]))

    registers = len(found["registers"])
    gated = sum(1 for path, gate in found["registers"] if gate)
    sram_pins = len(found["srams"])
    sram_gated = sum(1 for path, gate in found["srams"] if gate)
    share = 100.0 * gated / registers if registers else 0.0
    lines.append("")
    lines.append("partitions %d, regional gates reached %d" % (partitions, len(found["gates"])))
    lines.append("flops %d, behind a gate %d (%.2f%%, at least %.0f%%)" % (registers, gated, share, SHARE_LIMIT))
    lines.append("latches (scan lockup) %d, behind a gate %d, not in the share"
                 % (len(found["latches"]), sum(1 for path, gate in found["latches"] if gate)))
    lines.append("SRAM clock pins %d of %d SRAMs, behind a gate %d" % (sram_pins, srams, sram_gated))
    if found["data"]:
        lines.append("core_clk also reaches %d data pins, such as %s" % (len(found["data"]), found["data"][0][0]))

    if not registers:
        faults.append("core_clk reaches no flop")
    elif share < SHARE_LIMIT:
        faults.append("%.2f%% of core_clk flops are behind a gate, below %.0f%%" % (share, SHARE_LIMIT))
    if sram_pins != srams:
        faults.append("core_clk reaches %d of the %d SRAM clock pins" % (sram_pins, srams))
    if sram_gated != sram_pins:
        ungated = [path for path, gate in found["srams"] if not gate]
        faults.append("%d SRAM clock pins are not behind a gate, such as %s" % (len(ungated), ungated[0]))
    if found["leaves"]:
        faults.append("core_clk leaves a partition by %s" % found["leaves"][0][0])

    with open(arguments.report, "w") as report:
        for line in lines + ["fault: " + fault for fault in faults]:
            print(line)
            report.write(line + "\n")
        verdict = "gated_share: %s" % ("FAIL" if faults else "PASS")
        print(verdict)
        report.write(verdict + "\n")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
