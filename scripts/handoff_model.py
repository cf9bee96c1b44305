#!/usr/bin/env python3
# Hand-off timing model checks

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from handoff_sdc import commands, read_facts  # noqa: E402

# Constraints that the model session takes from the netlist session; the model holds the rest
MODEL_COMMANDS = ("create_clock", "set_clock_uncertainty", "set_propagated_clock", "set_input_delay",
                  "set_output_delay", "set_load", "set_timing_derate")


def say(text):
    print(f"handoff_model: {text}", flush=True)


def model_ports(path):
    """Ports of the model's cell, buses with their ranges, in the order of the file."""
    text = Path(path).read_text()
    cell = re.search(r"^\s*cell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text, re.M)
    if not cell:
        raise ValueError(f"{path} holds no cell")
    types = {name: (int(high), int(low)) for name, high, low in re.findall(
        r"type \(\"?(\w+)\"?\) \{[^}]*?bit_from : (\d+);\s*bit_to : (\d+);", text)}
    ports = []
    for kind, name, bus_type, direction in re.findall(
            r"^\s*(bus|pin)\(\"([^\"]+)\"\) \{\s*(?:bus_type : (\w+);\s*)?direction : (\w+);", text[cell.end():],
            re.M):
        if kind == "pin" and "[" in name:
            continue
        if kind == "bus" and bus_type not in types:
            raise ValueError(f"{path}: bus {name} has no type")
        ports.append((name, direction, types.get(bus_type)))
    return cell.group(1), ports


def wrapper(arguments):
    cell, ports = model_ports(arguments.lib)
    if cell != arguments.design:
        raise ValueError(f"{arguments.lib} describes {cell}, not {arguments.design}")
    lines = [f"module {arguments.design}_check ("]
    lines.append(",\n".join(f"  {name}" for name, _, _ in ports) + ");")
    for name, direction, bits in ports:
        width = f" [{bits[0]}:{bits[1]}]" if bits else ""
        lines.append(f"  {direction}{width} {name};")
    lines.append(f"  {arguments.design} u_model (")
    lines.append(",\n".join(f"    .{name}({name})" for name, _, _ in ports))
    lines.append("  );")
    lines.append("endmodule")
    Path(arguments.out).write_text("\n".join(lines) + "\n")
    say(f"{len(ports)} ports of {cell}, wrote {arguments.out}")
    return 0


def constraints(arguments):
    kept = [command for command in commands(Path(arguments.sdc).read_text()) if command.startswith(MODEL_COMMANDS)]
    if not any(command.startswith("create_clock") for command in kept):
        raise ValueError(f"{arguments.sdc} creates no clock")
    Path(arguments.out).write_text("\n".join(["set_units -time ps -capacitance fF"] + kept) + "\n")
    say(f"{len(kept)} clock, port and derate constraints, wrote {arguments.out}")
    return 0


def delayed_ports(path):
    """Ports that a port delay constrains."""
    names = set()
    for command in commands(Path(path).read_text()):
        if command.startswith(("set_input_delay", "set_output_delay")):
            for group in re.findall(r"\[get_ports \{([^}]+)\}\]", command):
                names.update(group.split())
    return names


def compare(arguments):
    netlist_facts = read_facts(arguments.netlist, worst=False)
    netlist = netlist_facts["port"]
    model = read_facts(arguments.model, worst=False)["port"]
    delayed = delayed_ports(arguments.sdc)
    faults = []
    classes = {}
    for (side, name), timing in sorted(netlist.items()):
        if name not in delayed:
            continue
        other = model.get((side, name), "missing")
        if other == "missing":
            faults.append(f"the model session has no {side} path at {name}")
            continue
        if (timing is None) != (other is None):
            where = "in the model only" if timing is None else "in the netlist only"
            faults.append(f"{name} {side} is timed {where}")
            continue
        if timing is None:
            continue
        difference = other[0] - timing[0]
        key = f"{netlist_facts['direction'][name]} {side}"
        count, largest, worst = classes.get(key, (0, 0.0, ""))
        if abs(difference) >= abs(largest):
            largest, worst = difference, name
        classes[key] = (count + 1, largest, worst)
        if abs(difference) > arguments.tolerance:
            faults.append(f"{name} {side}: slack {other[0]:.3f} ps in the model, {timing[0]:.3f} ps in the netlist")
    for side, name in sorted(set(model) - set(netlist)):
        faults.append(f"the model session times {name} {side}, which the netlist lacks")
    left_out = sorted({name for _, name in netlist} - delayed)
    if not classes:
        faults.append("no port was compared")
    names = {"input max": "input setup", "input min": "input hold", "output max": "output max",
             "output min": "output min"}
    figures = ", ".join(f"{names.get(key, key)} {count} ports, largest {largest:+.2f} ps ({worst})"
                        for key, (count, largest, worst) in sorted(classes.items()))
    line = (f"{arguments.label}: model less netlist slack, {figures}; not compared (no port delay): "
            f"{' '.join(left_out) or 'none'}")
    if arguments.summary:
        with open(arguments.summary, "w") as handle:
            handle.write(line + ("" if not faults else " FAIL") + "\n")
    for fault in faults[:20]:
        say(f"FAIL {fault}")
    if faults:
        say(f"FAIL {len(faults)} faults at a tolerance of {arguments.tolerance} ps")
        return 1
    say(f"PASS {line}")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Check a timing model against its netlist at the ports.")
    commands_parser = parser.add_subparsers(dest="command", required=True)
    maker = commands_parser.add_parser("wrapper", help="write a netlist that holds one instance of the model")
    maker.add_argument("--lib", required=True)
    maker.add_argument("--design", required=True)
    maker.add_argument("--out", required=True)
    filt = commands_parser.add_parser("constraints", help="keep the clock, port and derate constraints")
    filt.add_argument("--sdc", required=True, help="constraints written by the netlist session")
    filt.add_argument("--out", required=True)
    checker = commands_parser.add_parser("compare", help="compare the port slacks of the two sessions")
    checker.add_argument("--netlist", required=True)
    checker.add_argument("--model", required=True)
    checker.add_argument("--sdc", required=True, help="port constraints that both sessions used")
    checker.add_argument("--tolerance", type=float, required=True, help="ps")
    checker.add_argument("--label", required=True)
    checker.add_argument("--summary", help="file for the check's one-line result")
    arguments = parser.parse_args()
    try:
        if arguments.command == "wrapper":
            return wrapper(arguments)
        if arguments.command == "constraints":
            return constraints(arguments)
        return compare(arguments)
    except (OSError, ValueError) as error:
        say(f"FAIL {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
