#!/usr/bin/env python3
"""Write the edits that bring a new netlist's changes into a routed database.

An added register comes with a copy of its fan-in cone from the new netlist, in which a net that the routed
database already carries with the same function is read instead of copied, and the new netlist's buffers are
left out. A changed register keeps its old
cone and is patched as D = old D XOR delta, where delta = f_new XOR f_old over the same leaves (registers by
name, ports, lane pins, constants). The two cones are written out as one small module (--write-delta), which
synthesis makes small; the edits then bring in its gates and one XOR gate a register, each beside the register
that it serves, after a check by random simulation that old D XOR delta is the new cone's function. A
synchronizer stage instead takes a copy of its new cone, so that no patch logic stands in front of it, and a
register whose D gate has the same function in both netlists keeps that gate, whose changed inputs are taken
from copies of the new netlist's nets.
"""

import argparse
import re
import sys

import eco_cones

DELTA_TOP = "eco_delta"
XOR_CELL = "XOR2x1_ASAP7_75t_L"


def db_name(name):
    """Instance names as the database holds them, with the brackets of a register's name escaped."""
    return name.replace("[", "\\[").replace("]", "\\]")


def identifier(prefix, name, taken):
    """A plain Verilog name for a net or leaf, unique among those taken."""
    base = prefix + re.sub(r"[^A-Za-z0-9_]", "_", name)
    word = base
    count = 1
    while word in taken:
        word = f"{base}_{count}"
        count += 1
    taken.add(word)
    return word


def verilog_function(text, names):
    """A Liberty function as a Verilog expression over the given names for its pins."""
    text = text.replace("!", "~").replace("*", "&").replace("+", "|")
    return re.sub(r"\b([A-Za-z_]\w*)\b", lambda found: names[found.group(1)], text)


def leaf_key(cones, net):
    """The key under which eco_cones gives a leaf net its random value, or None for a gate's output."""
    if net not in cones.driver:
        if net not in cones.ports:
            sys.exit(f"eco_patch: net {net} has no driver and is no port")
        return "port:" + net
    name, pin = cones.driver[net]
    cell = cones.instances[name][0]
    if eco_cones.is_register(cell) or cell.startswith("pss_lane") or cell.startswith("ICG"):
        return f"leaf:{name}/{pin}"
    return None


def delta_module(changed, old_instances, old_cones, instances, new_cones, functions):
    """Verilog text of a module whose outputs are old D XOR new D of each changed register, over the leaves.

    Returns the text, the leaf key of each input and the output's name for each register."""
    taken = set()
    inputs = {}
    body = []

    def emit(cones, prefix, start, done):
        stack = [cones.resolve(start)]
        while stack:
            net = stack.pop()
            if net in done:
                continue
            constant = re.match(r"^\d+'([bh])([0-9a-fA-F]+)$", net)
            if constant:
                done[net] = "1'b1" if int(constant.group(2), 16 if constant.group(1) == "h" else 2) else "1'b0"
                continue
            key = leaf_key(cones, net)
            if key:
                if key not in inputs:
                    inputs[key] = None
                done[net] = key
                continue
            name, pin = cones.driver[net]
            cell, pins = cones.instances[name]
            operands = {p: cones.resolve(n) for p, n in pins.items() if not eco_cones.is_output(cones.outputs, cell, p)}
            waiting = [n for n in operands.values() if n not in done]
            if waiting:
                stack.append(net)
                stack.extend(waiting)
                continue
            if (cell, pin) not in functions:
                sys.exit(f"eco_patch: no function for {cell}/{pin}")
            wire = identifier(prefix, net, taken)
            body.append((wire, functions[(cell, pin)], {p: done[n] for p, n in operands.items()}))
            done[net] = wire
        return done[cones.resolve(start)]

    old_done = {}
    new_done = {}
    outputs = {}
    terms = {}
    for name in changed:
        terms[name] = (emit(old_cones, "old_", old_instances[name][1]["D"], old_done),
                       emit(new_cones, "new_", instances[name][1]["D"], new_done))
    # Inputs are named after their leaves, in a stable order
    for key in sorted(inputs):
        inputs[key] = identifier("in_", key.split(":", 1)[1], taken)
    for name in changed:
        outputs[name] = identifier("delta_", name, taken)

    def word(term):
        return inputs.get(term, term)

    lines = [f"// Old D XOR new D of the {len(changed)} changed registers, written by scripts/eco_patch.py",
             f"module {DELTA_TOP}("]
    ports = list(inputs.values()) + list(outputs.values())
    lines.append(",\n".join(f"  {port}" for port in ports) + ");")
    lines += [f"  input {port};" for port in inputs.values()]
    lines += [f"  output {port};" for port in outputs.values()]
    for wire, function, operands in body:
        lines.append(f"  wire {wire} = {verilog_function(function, {p: word(t) for p, t in operands.items()})};")
    for name in changed:
        old_term, new_term = terms[name]
        lines.append(f"  assign {outputs[name]} = {word(old_term)} ^ {word(new_term)};  // {name}")
    lines.append("endmodule")
    return "\n".join(lines) + "\n", {port: key for key, port in inputs.items()}, outputs


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, help="the new synthesized netlist")
    parser.add_argument("--old", required=True, help="the synthesized netlist of the routed database")
    parser.add_argument("--top", required=True)
    parser.add_argument("--cones", required=True, help="the register list that eco_cones.py wrote")
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--clock", action="append", default=[], help="clock port")
    parser.add_argument("--delta-module", required=True,
                        help="the module of old D XOR new D of the changed registers, written or read back")
    parser.add_argument("--write-delta", action="store_true", help="write the module for synthesis, and stop")
    parser.add_argument("--delta-netlist", help="the module as synthesis built it")
    parser.add_argument("--check-width", type=int, default=1 << 18, help="random patterns of the patch's check")
    parser.add_argument("--check-seed", type=int, default=2)
    parser.add_argument("--start-def", required=True,
                        help="the routed database as DEF, whose gates a reconnection must find as synthesized")
    parser.add_argument("--start-netlist", required=True,
                        help="the routed database as a netlist, whose nets stand for new ones by their function there")
    parser.add_argument("--out", help="the edits")
    args = parser.parse_args()

    liberty = eco_cones.liberty_outputs(args.lib)
    outputs, functions = liberty
    instances, aliases, ports = eco_cones.read_netlist(args.netlist, args.top)
    old_instances, old_aliases, old_ports = eco_cones.read_netlist(args.old, args.top)
    instances, _ = eco_cones.match_renamed(old_instances, instances)
    new_values = eco_cones.Cones(instances, aliases, ports, liberty, 1024, 1)
    old_values = eco_cones.Cones(old_instances, old_aliases, old_ports, liberty, 1024, 1)
    driver = {}
    for name, (cell, pins) in instances.items():
        if cell not in outputs:
            sys.exit(f"eco_patch: cell {cell} of {name} is in no Liberty file")
        for pin, net in pins.items():
            if eco_cones.is_output(outputs, cell, pin):
                driver[net] = (name, pin)

    def resolve(net):
        while net in aliases and net not in driver:
            net = aliases[net]
        return net

    kinds = {}
    with open(args.cones) as handle:
        for line in handle:
            kind, name = line.rstrip("\n").split("\t")
            kinds[name] = kind
    if any(kind == "removed" for kind in kinds.values()):
        sys.exit("eco_patch: the new netlist removes registers, which this script does not handle")
    added = sorted(name for name, kind in kinds.items() if kind == "added")
    changed = sorted(name for name, kind in kinds.items() if kind == "changed")
    for name in added + changed:
        if name not in instances:
            sys.exit(f"eco_patch: register {name} is not in {args.netlist}")
    for name in changed:
        if name not in old_instances or "D" not in old_instances[name][1] or "D" not in instances[name][1]:
            sys.exit(f"eco_patch: changed register {name} has no D pin in both netlists")

    # Rewire synchronizer stages to a copy of their new cone
    # No patch logic may stand between a synchronizer's input and its stages, so such a register takes its new
    # cone whole and the old gates in front of it are swept.
    rewired = [name for name in changed if re.search(r"\.stage[12]\$", name)]
    changed = [name for name in changed if name not in rewired]

    # Reconnect the D gate of a register that the new netlist drives by a gate of the same function
    # Where only some inputs of that gate changed (a capture enable, say), taking those inputs from the new
    # netlist's nets gives the new function with no patch logic at the register.
    def normal_net(net):
        return eco_cones.normal(net).replace("\\", "")

    def family(cell):
        return re.sub(r"_ASAP7_75t_[A-Z]+$", "", cell)

    # The routed database's input nets of each gate, by pin, and the buffers that the layout put in
    # The layout may swap like pins or rebuild a gate's inputs, so a gate is reconnected only where every input
    # pin still reads its synthesized net, directly or through buffers.
    start_pins = {}
    start_driver = {}
    start_masters = {}
    with open(args.start_def) as handle:
        section = None
        for line in handle:
            if line.startswith(("COMPONENTS ", "NETS ")):
                section = line.split()[0]
                continue
            if line.startswith("END "):
                section = None
                continue
            if section == "COMPONENTS":
                match = re.match(r"\s*-\s+(\S+)\s+(\S+)", line)
                if match:
                    start_masters[match.group(1).replace("\\", "")] = match.group(2)
            elif section == "NETS":
                match = re.match(r"\s*-\s+(\S+)", line)
                if match:
                    net = match.group(1).replace("\\", "")
                for cell, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", line):
                    cell = cell.replace("\\", "")
                    start_pins[(cell, pin)] = net
                    if pin == "Y" and re.match(r"^(BUF|HB)", start_masters.get(cell, "")):
                        start_driver[net] = cell
    if not start_pins or not start_masters:
        sys.exit(f"eco_patch: no cells or net connections read from {args.start_def}")

    def reads(cell, pin, net):
        """Whether a pin of the routed database reads a net of the synthesized netlist, through buffers or not."""
        found = start_pins.get((cell, pin))
        for _ in range(32):
            if found == net:
                return True
            if found not in start_driver:
                return False
            found = start_pins.get((start_driver[found], "A"))
        return False

    old_loads = {}
    for gate, (cell, pins) in old_instances.items():
        for pin, net in pins.items():
            if not eco_cones.is_output(outputs, cell, pin):
                key = old_values.resolve(net)
                old_loads[key] = old_loads.get(key, 0) + 1
    gate_edits = {}
    for name in changed:
        old_d = old_values.resolve(old_instances[name][1]["D"])
        new_d = new_values.resolve(instances[name][1]["D"])
        if old_d not in old_values.driver or new_d not in new_values.driver or old_loads.get(old_d) != 1:
            continue
        old_gate, old_pin = old_values.driver[old_d]
        new_gate, new_pin = new_values.driver[new_d]
        old_cell, old_pins = old_instances[old_gate]
        new_cell, new_pins = instances[new_gate]
        if eco_cones.is_register(old_cell) or family(old_cell) != family(new_cell) or old_pin != new_pin:
            continue
        inputs = [pin for pin in new_pins if not eco_cones.is_output(outputs, new_cell, pin)]
        if sorted(inputs) != sorted(pin for pin in old_pins if not eco_cones.is_output(outputs, old_cell, pin)):
            continue
        as_built = [reads(old_gate, pin, normal_net(old_pins[pin])) for pin in inputs]
        if not all(as_built):
            print(f"eco_patch: {name}: gate {old_gate} has other input nets in {args.start_def}, so it is patched")
            continue
        moved = [pin for pin in inputs
                 if old_values.value(old_pins[pin]) != new_values.value(new_pins[pin])]
        if moved:
            gate_edits[name] = (old_gate, moved, new_gate)
    changed = [name for name in changed if name not in gate_edits]

    # The module of old D XOR new D over the leaves, for synthesis to make small
    module, module_inputs, module_outputs = delta_module(changed, old_instances, old_values, instances, new_values,
                                                         functions)
    if args.write_delta:
        with open(args.delta_module, "w") as handle:
            handle.write(module)
        print(f"eco_patch: the delta of {len(changed)} changed registers over {len(module_inputs)} leaves, "
              f"written to {args.delta_module}")
        return
    if not args.delta_netlist or not args.out:
        sys.exit("eco_patch: --delta-netlist and --out are needed unless --write-delta is given")
    with open(args.delta_module) as handle:
        if handle.read() != module:
            sys.exit(f"eco_patch: {args.delta_module} is not the module of these netlists; write it again")

    # Name each net that the edits create
    new_nets = {}

    def new_net(net):
        if net not in new_nets:
            new_nets[net] = f"eco_net_{len(new_nets)}"
        return "new:" + new_nets[net]

    # Reset multiplexers stand for the reset trees that the database already has
    # The layout rebuilt each test bypass under the synthesized output net's name, so the new multiplexer maps to
    # the old netlist's multiplexer net of the same function.
    old_muxes = []
    for name, (cell, pins) in old_instances.items():
        if cell.startswith("OA222") and "test_mode" in [old_values.resolve(net) for net in pins.values()]:
            old_muxes.append(pins["Y"])

    inverters = {}

    def reset_source(name):
        cell, pins = instances[name]
        if not cell.startswith("OA222") or "test_mode" not in [resolve(net) for net in pins.values()]:
            return None
        value = new_values.value(pins["Y"])
        for net in old_muxes:
            if old_values.value(net) == value:
                return "net:" + old_values.resolve(net)
        # A multiplexer of the other polarity serves through an inverter of its own
        for net in old_muxes:
            if old_values.value(net) == ~value & old_values.mask:
                old = old_values.resolve(net)
                if old not in inverters:
                    inverters[old] = f"eco_reset_inv_{len(inverters)}"
                    lines.append(f"gate\t{inverters[old]}\tINVx2_ASAP7_75t_L")
                    lines.append(f"pin\t{inverters[old]}\tA\tnet:{old}")
                    lines.append(f"pin\t{inverters[old]}\tY\t{new_net(resolve(pins['Y']))}")
                return new_net(resolve(pins["Y"]))
        sys.exit(f"eco_patch: {name} muxes test_mode, and no multiplexer of the old netlist has its function")

    lines = []

    # The start nets by function, each a gate output of the routed database
    # Functions are taken from the routed netlist, since the layout's repairs keep a synthesized net's name but
    # not always its function: a rebuffered reset net there reads inverted. A constant is never read.
    start_instances, start_aliases, start_ports = eco_cones.read_netlist(args.start_netlist, args.top)
    start_values = eco_cones.Cones(start_instances, start_aliases, start_ports, liberty, 1024, 1)
    old_by_value = {}
    for net, (gate, _) in sorted(start_values.driver.items()):
        cell = start_instances[gate][0]
        if eco_cones.is_register(cell) or cell.startswith(("pss_lane", "ICG", "TIE")):
            continue
        value = start_values.value(net)
        if value in (0, start_values.mask):
            continue
        old_by_value.setdefault(value, []).append(net)
    reused = []

    # A start net stands for a new one only where the two agree on the check's wider random patterns as well
    check_new = eco_cones.Cones(instances, aliases, ports, liberty, args.check_width, args.check_seed)
    check_old = eco_cones.Cones(old_instances, old_aliases, old_ports, liberty, args.check_width, args.check_seed)
    check_start = eco_cones.Cones(start_instances, start_aliases, start_ports, liberty, args.check_width,
                                  args.check_seed)

    # A start net that a beam ready input reaches lies on the top's worst setup paths, where a new load costs
    # picoseconds, so such a net is copied and reads the input through a buffer of its own.
    def start_net(net):
        value = new_values.value(net)
        for key in new_values.support[new_values.resolve(net)]:
            if re.match(r"^port:beam\d+_ready$", key):
                return None
        return [old for old in old_by_value.get(value, []) if check_start.value(old) == check_new.value(net)]

    # Reference a net of the new netlist by what the database holds for it
    gates = []
    gate_set = set()

    def register_reference(name, pin):
        """A register's or lane's output pin, which an added register gives as a new net."""
        cell, pins = instances[name]
        if name in kinds and kinds[name] == "added":
            return new_net(resolve(pins[pin]))
        if eco_cones.is_register(cell):
            return f"flop:{db_name(name)}/{pin}"
        if cell.startswith("pss_lane"):
            return f"macro:{name}/{pin}"
        sys.exit(f"eco_patch: a cone reaches the clock gate {name}")

    def reference(net):
        net = resolve(net)
        constant = re.match(r"^\d+'[bh]([01])$", net)
        if constant:
            return "tie:" + constant.group(1)
        if net not in driver:
            if net in ports:
                return "port:" + net
            sys.exit(f"eco_patch: net {net} has no driver and is no port")
        name, pin = driver[net]
        cell, _ = instances[name]
        if (name in kinds and kinds[name] == "added") or eco_cones.is_register(cell) or cell.startswith(("pss_lane", "ICG")):
            return register_reference(name, pin)
        source = reset_source(name)
        if source:
            return source
        # Synthesis buffered the new netlist for its own loads, and the layout buffers the copies for theirs
        if functions.get((cell, pin)) == "A":
            return reference(instances[name][1]["A"])
        # A start net of the same function serves in place of a copy of the gate and its cone
        olds = start_net(net)
        if olds:
            reused.extend((old, net) for old in olds)
            return "net:" + ",".join(olds)
        if name not in gate_set:
            gate_set.add(name)
            gates.append(name)
        return new_net(net)

    for name in added:
        cell, pins = instances[name]
        lines.append(f"flop\t{db_name(name)}\t{cell}")
    for name in added:
        cell, pins = instances[name]
        for pin, net in sorted(pins.items()):
            if eco_cones.is_output(outputs, cell, pin):
                lines.append(f"pin\t{db_name(name)}\t{pin}\t{new_net(resolve(net))}")
                continue
            if pin == "CLK":
                clock = resolve(net)
                if clock not in args.clock:
                    sys.exit(f"eco_patch: {name} is clocked by {clock}, not by a clock port")
                lines.append(f"pin\t{db_name(name)}\tCLK\tclock:{clock}")
                continue
            lines.append(f"pin\t{db_name(name)}\t{pin}\t{reference(net)}")

    for name in rewired:
        lines.append(f"pin\t{db_name(name)}\tD\t{reference(instances[name][1]['D'])}")
    # Take a moved input from a start net of the same function where the database has one, else from a copy
    for name, (old_gate, moved, new_gate) in sorted(gate_edits.items()):
        for pin in moved:
            net = resolve(instances[new_gate][1][pin])
            olds = start_net(net) if net in driver else []
            if olds and not eco_cones.is_register(instances[driver[net][0]][0]):
                reused.extend((old, net) for old in olds)
                lines.append(f"pin\t{db_name(old_gate)}\t{pin}\tnet:{','.join(olds)}")
            else:
                lines.append(f"pin\t{db_name(old_gate)}\t{pin}\t{reference(net)}")

    # Copy every gate of the added and rewired registers' cones, each once
    done = 0
    while done < len(gates):
        name = gates[done]
        done += 1
        cell, pins = instances[name]
        lines.append(f"gate\teco_{name.strip('_')}\t{cell}")
        for pin, net in sorted(pins.items()):
            if eco_cones.is_output(outputs, cell, pin):
                lines.append(f"pin\teco_{name.strip('_')}\t{pin}\t{new_net(resolve(net))}")
            else:
                lines.append(f"pin\teco_{name.strip('_')}\t{pin}\t{reference(net)}")

    # The delta as synthesis built it, its inputs taken for the leaves that they stand for
    delta_instances, delta_aliases, delta_ports = eco_cones.read_netlist(args.delta_netlist, DELTA_TOP)
    delta_values = eco_cones.Cones(delta_instances, delta_aliases, delta_ports, liberty, 1, 1)
    for port in delta_ports:
        if port not in module_inputs and port not in module_outputs.values():
            sys.exit(f"eco_patch: {args.delta_netlist} has a port {port} that the module lacks")

    # Keep the D of a register whose delta synthesis made constant 0
    # eco_cones.py also flags a cone whose leaves differ while its function does not.
    for name in list(changed):
        net = delta_values.resolve(module_outputs[name])
        if delta_values.value(net) == 0 and not delta_values.support[net]:
            print(f"eco_patch: {name}: the delta is constant 0, so the register keeps its D")
            changed.remove(name)

    def leaf_reference(key):
        kind, what = key.split(":", 1)
        if kind == "port":
            return "port:" + what
        name, pin = what.rsplit("/", 1)
        if name not in instances:
            sys.exit(f"eco_patch: the delta reads {name}, which the new netlist lacks")
        return register_reference(name, pin)

    delta_gates = []
    delta_names = {}

    def delta_reference(net):
        """The reference of a net of the delta, which brings in the gates behind it; buffers are left out."""
        net = delta_values.resolve(net)
        constant = re.match(r"^\d+'[bh]([01])$", net)
        if constant:
            return "tie:" + constant.group(1)
        if net in module_inputs:
            return leaf_reference(module_inputs[net])
        if net not in delta_values.driver:
            sys.exit(f"eco_patch: net {net} of the delta has no driver")
        name, pin = delta_values.driver[net]
        cell, pins = delta_instances[name]
        if functions.get((cell, pin)) == "A":
            return delta_reference(pins["A"])
        if name not in delta_names:
            delta_names[name] = f"eco_delta_{len(delta_names)}"
            delta_gates.append(name)
        return new_net("delta:" + net)

    # Each changed register reads old D XOR delta; each gate is placed beside the registers that it serves
    served = {}
    xor_lines = []
    for index, name in enumerate(changed):
        xor = f"eco_xor_{index}"
        first = len(delta_gates)
        term = delta_reference(module_outputs[name])
        xor_lines += [f"gate\t{xor}\t{XOR_CELL}", f"pin\t{xor}\tA\tdnet:{db_name(name)}", f"pin\t{xor}\tB\t{term}",
                      f"pin\t{xor}\tY\t{new_net('xor:' + name)}", f"pin\t{db_name(name)}\tD\t{new_net('xor:' + name)}"]
        served.setdefault(xor, []).append(name)
    done = 0
    while done < len(delta_gates):
        gate = delta_gates[done]
        done += 1
        cell, pins = delta_instances[gate]
        xor_lines.append(f"gate\t{delta_names[gate]}\t{cell}")
        for pin, net in sorted(pins.items()):
            if eco_cones.is_output(outputs, cell, pin):
                xor_lines.append(f"pin\t{delta_names[gate]}\t{pin}\t{new_net('delta:' + delta_values.resolve(net))}")
            else:
                xor_lines.append(f"pin\t{delta_names[gate]}\t{pin}\t{delta_reference(net)}")

    def fan_in(net, seen):
        net = delta_values.resolve(net)
        if net in module_inputs or net not in delta_values.driver:
            return seen
        name, pin = delta_values.driver[net]
        if name in seen:
            return seen
        if name in delta_names:
            seen.add(name)
        cell, pins = delta_instances[name]
        for pin, operand in pins.items():
            if not eco_cones.is_output(outputs, cell, pin):
                fan_in(operand, seen)
        return seen

    cone_sizes = {}
    for name in changed:
        cone = fan_in(module_outputs[name], set())
        cone_sizes[name] = len(cone)
        for gate in sorted(cone):
            served.setdefault(delta_names[gate], []).append(name)
    lines += xor_lines

    # Check the patch by random simulation: old D XOR delta must be the new cone on every changed register
    # The same seed gives a leaf the same values in every netlist, so the delta's inputs take their leaves' values.
    check_delta = eco_cones.Cones(delta_instances, delta_aliases, delta_ports, liberty, args.check_width,
                                  args.check_seed)
    for port, key in module_inputs.items():
        check_delta.memo[port] = check_new.leaf(key)
        check_delta.support[port] = frozenset([key])
    failed = []
    for old, net in sorted(set(reused)):
        differ = bin(check_start.value(old) ^ check_new.value(net)).count("1")
        print(f"eco_patch: start net {old} stands for {net}, differing in {differ} patterns")
        if differ:
            failed.append(old)
    for name, (old_gate, moved, new_gate) in sorted(gate_edits.items()):
        old_pins = old_instances[old_gate][1]
        new_pins = instances[new_gate][1]
        kept = [pin for pin in new_pins if pin in old_pins and pin not in moved
                and not eco_cones.is_output(outputs, instances[new_gate][0], pin)]
        differ = sum(bin(check_old.value(old_pins[pin]) ^ check_new.value(new_pins[pin])).count("1") for pin in kept)
        print(f"eco_patch: {name}: gate {old_gate} takes {len(moved)} of its inputs from the new netlist, "
              f"the others differ from it in {differ} patterns")
        if differ or not moved:
            failed.append(name)
    for name in changed:
        old_d = check_old.value(old_instances[name][1]["D"])
        new_d = check_new.value(instances[name][1]["D"])
        delta = check_delta.value(module_outputs[name])
        differ = bin((old_d ^ delta) ^ new_d).count("1")
        active = bin(delta).count("1")
        print(f"eco_patch: {name}: delta of {cone_sizes[name]} gates, 1 in {active} of {args.check_width} patterns, "
              f"old D XOR delta differs from the new cone in {differ}")
        if differ or not active:
            failed.append(name)
    if failed:
        sys.exit(f"eco_patch: the patch is wrong or unchecked on {len(failed)} registers: {', '.join(failed)}")

    # Gates first, then flops, then the pins and the places
    ordered = [line for line in lines if line.startswith(("gate", "flop"))]
    ordered += [line for line in lines if line.startswith("pin")]
    ordered += [f"changed\t{db_name(name)}" for name in rewired + changed]
    for cell, names in served.items():
        ordered += [f"beside\t{cell}\t{db_name(name)}" for name in names]
    with open(args.out, "w") as handle:
        handle.write("\n".join(ordered) + "\n")
    print(f"eco_patch: {len(added)} added registers with {len(gates)} cone gates; {len(changed)} changed registers "
          f"patched by {len(changed)} XOR gates and a delta of {len(delta_gates)} gates; "
          f"{len(gate_edits)} registers' D gates reconnected; {len(rewired)} synchronizer stages rewired; "
          f"{len(new_nets)} new nets, written to {args.out}")


if __name__ == "__main__":
    main()
