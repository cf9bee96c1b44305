#!/usr/bin/env python3
"""Write the edits that bring the changed registers' fan-in cones of a new netlist into a routed database."""

import argparse
import re
import sys

import eco_cones


def db_name(name):
    """Instance names as the database holds them, with the brackets of a register's name escaped."""
    return name.replace("[", "\\[").replace("]", "\\]")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, help="the new synthesized netlist")
    parser.add_argument("--old", required=True, help="the synthesized netlist of the routed database")
    parser.add_argument("--top", required=True)
    parser.add_argument("--cones", required=True, help="the register list that eco_cones.py wrote")
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--clock", action="append", default=[], help="clock port")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    liberty = eco_cones.liberty_outputs(args.lib)
    outputs = liberty[0]
    instances, aliases, ports = eco_cones.read_netlist(args.netlist, args.top)
    new_values = eco_cones.Cones(instances, aliases, ports, liberty, 1024, 1)
    old_instances, old_aliases, old_ports = eco_cones.read_netlist(args.old, args.top)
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

    # Reference a net of the new netlist by what the database holds for it
    gates = []
    gate_set = set()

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
        if name in kinds and kinds[name] == "added":
            return new_net(net)
        if eco_cones.is_register(cell):
            return f"flop:{db_name(name)}/{pin}"
        if cell.startswith("pss_lane"):
            return f"macro:{name}/{pin}"
        if cell.startswith("ICG"):
            sys.exit(f"eco_patch: a cone reaches the clock gate {name}")
        source = reset_source(name)
        if source:
            return source
        if name not in gate_set:
            gate_set.add(name)
            gates.append(name)
        return new_net(net)

    for name in added:
        cell, pins = instances[name]
        lines.append(f"flop\t{db_name(name)}\t{cell}")
    for name in added + changed:
        cell, pins = instances[name]
        for pin, net in sorted(pins.items()):
            if eco_cones.is_output(outputs, cell, pin):
                if name in kinds and kinds[name] == "added":
                    lines.append(f"pin\t{db_name(name)}\t{pin}\t{new_net(resolve(net))}")
                continue
            if name in kinds and kinds[name] == "changed" and pin != "D":
                continue
            if pin == "CLK":
                clock = resolve(net)
                if clock not in args.clock:
                    sys.exit(f"eco_patch: {name} is clocked by {clock}, not by a clock port")
                lines.append(f"pin\t{db_name(name)}\tCLK\tclock:{clock}")
                continue
            lines.append(f"pin\t{db_name(name)}\t{pin}\t{reference(net)}")

    # Copy every gate of the cones, each once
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

    # Gates first, then flops, then the pins
    ordered = [line for line in lines if line.startswith(("gate", "flop"))]
    ordered += [line for line in lines if line.startswith("pin")]
    ordered += [f"changed\t{db_name(name)}" for name in changed]
    with open(args.out, "w") as handle:
        handle.write("\n".join(ordered) + "\n")
    print(f"eco_patch: {len(added)} added and {len(changed)} changed registers, {len(gates)} gates, "
          f"{len(new_nets)} new nets, written to {args.out}")


if __name__ == "__main__":
    main()
