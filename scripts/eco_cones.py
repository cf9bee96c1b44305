#!/usr/bin/env python3
"""Compare two synthesized netlists register by register, and list the registers whose fan-in cone differs."""

import argparse
import hashlib
import re
import sys

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(\s*$")
PIN = re.compile(r"^\s*\.(\w+)\((.*)\)\s*,?\s*$")
ASSIGN = re.compile(r"^\s*assign\s+(\S+(?:\s*\[\d+\])?)\s*=\s*(\S+(?:\s*\[\d+\])?)\s*;\s*$")


def liberty_outputs(paths):
    """Output pins of every cell in the Liberty files, with their functions."""
    outputs = {}
    functions = {}
    for path in paths:
        opener = open
        if path.endswith(".gz"):
            import gzip
            opener = gzip.open
        cell = None
        pin = None
        with opener(path, "rt") as handle:
            for line in handle:
                found = re.match(r"\s*cell\s*\(\s*\"?([^\")]+)\"?\s*\)", line)
                if found:
                    cell = found.group(1)
                    outputs.setdefault(cell, set())
                    continue
                found = re.match(r"\s*(?:pin|bus)\s*\(\s*\"?([^\")]+)\"?\s*\)", line)
                if found:
                    pin = found.group(1)
                    continue
                if cell and pin and re.match(r"\s*direction\s*:\s*\"?output", line):
                    outputs[cell].add(pin)
                found = re.match(r"\s*function\s*:\s*\"([^\"]*)\"", line)
                if cell and pin and found:
                    functions[(cell, pin)] = found.group(1)
    return outputs, functions


def python_function(text):
    """A Liberty function as a Python expression over integers used as bit vectors."""
    text = text.replace("!", " ~").replace("*", " & ").replace("+", " | ")
    return re.sub(r"\b([A-Za-z_]\w*)\b", r"pins['\1']", text).strip()


def read_netlist(path, top):
    """Instances of the top module as {name: (cell, {pin: net})}, and net aliases from assigns."""
    instances = {}
    aliases = {}
    ports = set()
    in_top = False
    current = None
    with open(path) as handle:
        for line in plain_lines(handle):
            if line.startswith("module "):
                in_top = line.split()[1].split("(")[0] == top
                continue
            if not in_top:
                continue
            if line.startswith("endmodule"):
                break
            stripped = line.strip()
            if stripped.startswith(("input ", "output ", "inout ")):
                name = stripped.rstrip(";").split()[-1]
                width = re.search(r"\[(\d+):(\d+)\]", stripped)
                if width:
                    high, low = int(width.group(1)), int(width.group(2))
                    for bit in range(min(high, low), max(high, low) + 1):
                        ports.add(f"{name}[{bit}]")
                else:
                    ports.add(name)
                continue
            if current is None:
                found = INSTANCE.match(line)
                if found and found.group(1) not in ("wire", "input", "output", "module", "assign", "reg"):
                    current = (found.group(1), normal(found.group(2)), {})
                    continue
                found = ASSIGN.match(line)
                if found:
                    aliases[normal(found.group(1))] = normal(found.group(2))
                    continue
            else:
                found = PIN.match(line)
                if found:
                    value = found.group(2).strip()
                    if value.startswith("{"):
                        bits = [normal(bit) for bit in value.strip("{}").split(",")]
                        for index, bit in enumerate(bits):
                            current[2][f"{found.group(1)}[{len(bits) - 1 - index}]"] = bit
                    else:
                        current[2][found.group(1)] = normal(value)
                    continue
                if stripped.startswith(");"):
                    instances[current[1]] = (current[0], current[2])
                    current = None
                    continue
                sys.exit(f"eco_cones: unparsed line in {path}: {line.rstrip()}")
    if not instances:
        sys.exit(f"eco_cones: no instance of module {top} in {path}")
    return instances, aliases, ports


def plain_lines(handle):
    """The lines of a netlist with one pin a line, as synthesis writes it.

    The router writes an instance's first pin on its own line and closes it after the last; a physical cell
    without pins (filler, tap) is left out.
    """
    pending = ""
    for line in handle:
        # A bus pin's list can run over several lines
        if pending or (line.lstrip().startswith(".") and line.count("{") > line.count("}")):
            pending += line.strip() if pending else line.rstrip()
            if pending.count("{") > pending.count("}"):
                continue
            line = pending + "\n"
            pending = ""
        if re.match(r"^\s*[A-Za-z_][\w$]*\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(\s*\)\s*;\s*$", line):
            continue
        found = re.match(r"^(\s*[A-Za-z_][\w$]*\s+(?:\\\S+|[A-Za-z_][\w$]*)\s*\()\s*(\..*)$", line)
        if found and not line.lstrip().startswith(("module ", "input ", "output ", "inout ", "wire ", "assign ")):
            yield found.group(1) + "\n"
            line = found.group(2) + "\n"
        if line.rstrip().endswith("));") and line.lstrip().startswith("."):
            yield line.rstrip()[:-2] + "\n"
            yield ");\n"
            continue
        yield line


def normal(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return re.sub(r"\s+", "", name)


def is_output(outputs, cell, pin):
    return pin in outputs[cell] or pin.split("[")[0] in outputs[cell]


def is_register(cell):
    return re.match(r"^(DFF|SDF|DHL|DLL|ASYNC)", cell) is not None


def match_renamed(old_instances, instances):
    """Give each new register that replaces an old one of another type the old one's name.

    Synthesis names a flip-flop after its register and the type that it inferred ($_SDFF_PP0_, $_DFF_P_), so a
    register that loses its reset returns under a new name. The routed database keeps the old one.
    """
    def base(name):
        return name.split("$_")[0] if "$_" in name else None

    old_only = {}
    for name, (cell, _) in old_instances.items():
        if is_register(cell) and name not in instances and base(name):
            old_only.setdefault(base(name), []).append(name)
    renamed = {}
    for name, (cell, _) in instances.items():
        if is_register(cell) and name not in old_instances and base(name) in old_only:
            if len(old_only[base(name)]) != 1:
                sys.exit(f"eco_cones: {name} could replace any of {', '.join(old_only[base(name)])}")
            renamed[name] = old_only[base(name)][0]
    taken = sorted(renamed.values())
    if len(set(taken)) != len(taken):
        sys.exit(f"eco_cones: two new registers replace one old register among {', '.join(taken)}")
    return {renamed.get(name, name): value for name, value in instances.items()}, renamed


class Cones:
    """Values of the nets under random leaf values, cut at registers, ports, macros and constants.

    Two netlists evaluated with the same leaf values give the same value on a net whose function of those
    leaves is the same; any difference shows a changed cone.
    """

    def __init__(self, instances, aliases, ports, liberty, width, seed):
        self.instances = instances
        self.aliases = aliases
        self.ports = ports
        self.outputs, functions = liberty
        self.compiled = {key: compile(python_function(text), str(key), "eval") for key, text in functions.items()}
        self.mask = (1 << width) - 1
        self.width = width
        self.seed = seed
        self.driver = {}
        for name, (cell, pins) in instances.items():
            if cell not in self.outputs:
                sys.exit(f"eco_cones: cell {cell} of {name} is in no Liberty file")
            for pin, net in pins.items():
                if is_output(self.outputs, cell, pin):
                    self.driver[net] = (name, pin)
        self.memo = {}
        self.support = {}

    def leaf(self, key):
        digest = hashlib.sha256(f"{self.seed}:{key}".encode()).digest()
        value = 0
        counter = 0
        while value.bit_length() < self.width:
            value = (value << 256) | int.from_bytes(hashlib.sha256(digest + counter.to_bytes(4, "big")).digest(), "big")
            counter += 1
        return value & self.mask

    def resolve(self, net):
        seen = 0
        while net in self.aliases and net not in self.driver:
            net = self.aliases[net]
            seen += 1
            if seen > 100:
                sys.exit(f"eco_cones: assign loop at {net}")
        return net

    def value(self, start):
        """Evaluate a net without recursion, since cones can be deep."""
        stack = [(self.resolve(start), False)]
        visiting = set()
        while stack:
            net, expanded = stack.pop()
            if net in self.memo:
                continue
            constant = re.match(r"^\d+'([bh])([0-9a-fA-F]+)$", net)
            if constant:
                self.memo[net] = self.mask if int(constant.group(2), 16 if constant.group(1) == "h" else 2) else 0
                self.support[net] = frozenset()
                continue
            if net not in self.driver:
                key = "port:" + net if net in self.ports else "open:" + net
                self.memo[net] = self.leaf(key)
                self.support[net] = frozenset([key])
                continue
            name, pin = self.driver[net]
            cell, pins = self.instances[name]
            if is_register(cell) or cell.startswith("pss_lane") or cell.startswith("ICG"):
                self.memo[net] = self.leaf(f"leaf:{name}/{pin}")
                self.support[net] = frozenset([f"leaf:{name}/{pin}"])
                continue
            inputs = {p: self.resolve(n) for p, n in pins.items() if not is_output(self.outputs, cell, p)}
            if not expanded:
                if net in visiting:
                    sys.exit(f"eco_cones: combinational loop through {name}")
                visiting.add(net)
                stack.append((net, True))
                stack.extend((n, False) for n in inputs.values() if n not in self.memo)
                continue
            if (cell, pin) not in self.compiled:
                sys.exit(f"eco_cones: no function for {cell}/{pin}")
            values = {p: self.memo[n] for p, n in inputs.items()}
            self.memo[net] = eval(self.compiled[(cell, pin)], {}, {"pins": values}) & self.mask
            self.support[net] = frozenset().union(*(self.support[n] for n in inputs.values()))
            visiting.discard(net)
        return self.memo[self.resolve(start)]

    def register_inputs(self):
        registers = {}
        for name, (cell, pins) in self.instances.items():
            if is_register(cell) or cell.startswith("ICG"):
                registers[name] = {pin: (self.value(net), self.support[self.resolve(net)]) for pin, net in pins.items()
                                   if not is_output(self.outputs, cell, pin)}
        return registers


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True)
    parser.add_argument("--new", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=1 << 18, help="random patterns for each leaf")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    liberty = liberty_outputs(args.lib)
    old_instances, old_aliases, old_ports = read_netlist(args.old, args.top)
    instances, aliases, ports = read_netlist(args.new, args.top)
    instances, renamed = match_renamed(old_instances, instances)
    for name in sorted(renamed):
        print(f"eco_cones: {name} replaces {renamed[name]} and keeps its name")
    old = Cones(old_instances, old_aliases, old_ports, liberty, args.width, args.seed).register_inputs()
    new = Cones(instances, aliases, ports, liberty, args.width, args.seed).register_inputs()

    added = sorted(set(new) - set(old))
    removed = sorted(set(old) - set(new))
    changed = sorted(name for name in set(new) & set(old) if new[name] != old[name])
    with open(args.out, "w") as handle:
        for kind, names in (("added", added), ("changed", changed), ("removed", removed)):
            for name in names:
                handle.write(f"{kind}\t{name}\n")
    print(f"eco_cones: {len(old)} registers before, {len(new)} after: "
          f"{len(added)} added, {len(changed)} with a changed cone, {len(removed)} removed")
    for name in changed:
        print(f"eco_cones: changed {name}")


if __name__ == "__main__":
    main()
