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


def liberty_cell(text, path):
    """The one cell of a Liberty file, with the span of its area value."""
    cells = list(re.finditer(r"^\s*cell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text, re.M))
    if len(cells) != 1:
        raise ValueError(f"{path} holds {len(cells)} cells where one is expected")
    cell = cells[0]
    group = text.find("{", cell.end())
    head = text[cell.end():group if group >= 0 else len(text)]
    area = re.search(r"^\s*area\s*:\s*([-+0-9.eE]+)\s*;", head, re.M)
    if not area:
        raise ValueError(f"{path}: cell {cell.group(1)} gives no area")
    start = cell.end() + area.start(1)
    return cell.group(1), float(area.group(1)), (start, start + len(area.group(1)))


def die_outline(path):
    """Die width and height of a DEF in microns, from its header."""
    units = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = int(words[3])
            elif words[:1] == ["DIEAREA"]:
                corners = re.findall(r"\( (-?\d+) (-?\d+) \)", line)
                if units is None or len(corners) != 2:
                    raise ValueError(f"{path}: the die is not a rectangle after the units")
                (x1, y1), (x2, y2) = [(int(x), int(y)) for x, y in corners]
                return (x2 - x1) / units, (y2 - y1) / units
            elif words[:1] == ["COMPONENTS"]:
                break
    raise ValueError(f"{path} gives no die area")


def lef_sizes(paths):
    """Outline of every macro in the abstracts, by cell name."""
    sizes = {}
    for path in paths:
        found = re.findall(r"^MACRO (\S+)\n(.*?)^END \1\s*$", Path(path).read_text(), re.M | re.S)
        if not found:
            raise ValueError(f"{path} holds no macro")
        for name, body in found:
            size = re.search(r"^\s*SIZE ([0-9.]+) BY ([0-9.]+) ;", body, re.M)
            if not size:
                raise ValueError(f"{path}: macro {name} gives no size")
            if name in sizes:
                raise ValueError(f"macro {name} is given twice")
            sizes[name] = (float(size.group(1)), float(size.group(2)), path)
    return sizes


def outline(arguments):
    text = Path(arguments.lib).read_text()
    cell, cells_area, (start, end) = liberty_cell(text, arguments.lib)
    width, height = die_outline(arguments.def_file)
    area = width * height
    line_start = text.rfind("\n", 0, start) + 1
    indent = re.match(r"\s*", text[line_start:]).group(0)
    note = f"{indent}/* Die outline {width:.3f} x {height:.3f} um; the cells take {cells_area:.3f} um2 */\n"
    Path(arguments.out).write_text(text[:line_start] + note + text[line_start:start] + f"{area:.6f}" + text[end:])
    say(f"{cell}: area {cells_area:.3f} um2 of cells replaced by the outline {width:.3f} x {height:.3f} = "
        f"{area:.3f} um2, wrote {arguments.out}")
    return 0


def area(arguments):
    sizes = lef_sizes(arguments.lef)
    faults = []
    if arguments.folder:
        named = {Path(path).resolve() for path in arguments.lib}
        for path in sorted(Path(arguments.folder).glob("*.lib")):
            if path.resolve() not in named:
                faults.append(f"{path.name} is no view of this hand-off; remove it")
    for path in arguments.lib:
        try:
            cell, value, _ = liberty_cell(Path(path).read_text(), path)
        except (OSError, ValueError) as error:
            faults.append(str(error))
            continue
        if cell not in sizes:
            faults.append(f"{Path(path).name}: no abstract describes {cell}")
            continue
        width, height, lef = sizes[cell]
        difference = round(value - width * height, 6) + 0.0
        say(f"{Path(path).name}: {cell} area {value:.3f} um2, {Path(lef).name} SIZE {width:.3f} x {height:.3f} = "
            f"{width * height:.3f} um2, difference {difference:+.4f} um2")
        if abs(difference) > arguments.tolerance:
            faults.append(f"{Path(path).name}: area {value:.3f} um2 is not the outline of {cell}, "
                          f"{width * height:.3f} um2")
    for fault in faults:
        say(f"FAIL {fault}")
    if faults:
        say(f"FAIL {len(faults)} faults in {len(arguments.lib)} Liberty files at a tolerance of "
            f"{arguments.tolerance} um2")
        return 1
    say(f"PASS {len(arguments.lib)} Liberty files give the outline of their abstract within "
        f"{arguments.tolerance} um2")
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
    untimed = set()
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
            untimed.add(name)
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
    listed = sorted(untimed)
    untimed_names = " ".join(listed[:12]) + (f" and {len(listed) - 12} more" if len(listed) > 12 else "")
    line = (f"{arguments.label}: model less netlist slack, {figures}; timed in neither session: "
            f"{untimed_names or 'none'}; not compared (no port delay): {' '.join(left_out) or 'none'}")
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
    writer = commands_parser.add_parser("outline", help="give a model the die outline as its area")
    writer.add_argument("--lib", required=True)
    writer.add_argument("--def", dest="def_file", required=True, help="final layout of the same cell")
    writer.add_argument("--out", required=True)
    sizer = commands_parser.add_parser("area", help="hold each model's area to its abstract's outline")
    sizer.add_argument("--lib", nargs="+", required=True)
    sizer.add_argument("--lef", nargs="+", required=True)
    sizer.add_argument("--folder", help="hand-off folder, which must hold no other Liberty file")
    sizer.add_argument("--tolerance", type=float, default=0.01, help="um2")
    arguments = parser.parse_args()
    try:
        if arguments.command == "wrapper":
            return wrapper(arguments)
        if arguments.command == "constraints":
            return constraints(arguments)
        if arguments.command == "outline":
            return outline(arguments)
        if arguments.command == "area":
            return area(arguments)
        return compare(arguments)
    except (OSError, ValueError) as error:
        say(f"FAIL {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
