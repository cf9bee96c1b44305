#!/usr/bin/env python3
# Plain hand-off constraints

import argparse
import re
import sys
from pathlib import Path

# Commands that a plain constraint file may hold
PLAIN_COMMANDS = {
    "create_clock", "create_generated_clock", "set_clock_uncertainty", "set_propagated_clock", "set_clock_latency",
    "set_clock_groups", "set_input_delay", "set_output_delay", "set_false_path", "set_max_delay", "set_min_delay",
    "set_multicycle_path", "set_case_analysis", "set_disable_timing", "set_timing_derate", "set_driving_cell",
    "set_input_transition", "set_load", "set_max_transition", "set_max_fanout", "set_max_capacitance", "set_units",
}
FORBIDDEN = ("/opt/signoff", "at_mean_arrival", "mean_clock_arrival", "-reference_pin", "[expr", "$::")
PORT_DELAY = re.compile(r"^(set_input_delay|set_output_delay) (-?[0-9.]+) (.*?) ?-reference_pin "
                        r"\[get_pins \{([^}]+)\}\] (.*)$")
LIBRARY_CELL = re.compile(r"\[get_lib_cells \{[^/}]+/([^}]+)\}\]")
SINGLE_OBJECT = re.compile(r"^(.*) \[(get_ports|get_pins) \{([^ }]+)\}\]$")
GROUP_WIDTH = 6
LINE_WIDTH = 110


def say(text):
    print(f"handoff_sdc: {text}", flush=True)


def commands(text):
    """Logical commands of an SDC text, continuation lines joined, comments dropped."""
    joined = []
    pending = ""
    for line in text.splitlines():
        if not pending and (not line.strip() or line.lstrip().startswith("#")):
            continue
        if line.endswith("\\"):
            pending += line[:-1].strip() + " "
            continue
        joined.append(pending + line.strip())
        pending = ""
    if pending:
        raise ValueError("the file ends inside a continued command")
    return joined


def read_facts(path, worst=True):
    """Reference arrivals, output offsets, worst slacks and path lists of one session."""
    facts = {"reference": {}, "offset": {}, "worst": {}, "endpoint": {}, "port": {}, "direction": {}}
    lines = Path(path).read_text().splitlines() if Path(path).is_file() else []
    if not lines or lines[-1] != "end ok":
        raise ValueError(f"{path} is missing or incomplete")
    for number, line in enumerate(lines[:-1], 1):
        fields = line.split("\t") if "\t" in line else line.split(" ")
        kind = fields[0]
        try:
            if kind == "reference" and len(fields) == 5:
                facts["reference"][fields[1]] = (fields[2], float(fields[3]), float(fields[4]))
            elif kind == "offset" and len(fields) == 5:
                facts["offset"][(fields[1], fields[2])] = float(fields[3]) + float(fields[4])
            elif kind == "worst" and len(fields) == 3:
                facts["worst"][fields[1]] = float(fields[2])
            elif kind == "endpoint" and len(fields) == 5:
                facts["endpoint"][(fields[1], fields[2])] = (float(fields[3]), float(fields[4]))
            elif kind == "port" and len(fields) == 5 and fields[4] == "none":
                facts["port"][(fields[1], fields[2])] = None
                facts["direction"][fields[2]] = fields[3]
            elif kind == "port" and len(fields) == 6:
                facts["port"][(fields[1], fields[2])] = (float(fields[4]), float(fields[5]))
                facts["direction"][fields[2]] = fields[3]
            else:
                raise ValueError
        except ValueError:
            raise ValueError(f"{path}:{number}: unparsed line: {line}")
    if worst and set(facts["worst"]) != {"max", "min"}:
        raise ValueError(f"{path} gives no worst slack for both sides")
    return facts


def side_of(options):
    if re.search(r"(^| )-max( |$)", options):
        return ["max"]
    if re.search(r"(^| )-min( |$)", options):
        return ["min"]
    return ["max", "min"]


def plain_delay(command, facts):
    """The port delay of a command with a reference register, as lines with plain values."""
    match = PORT_DELAY.match(command)
    kind, value, options, pin, objects = match.groups()
    if pin not in facts["reference"]:
        raise ValueError(f"no clock arrival was measured at {pin}")
    _, early, late = facts["reference"][pin]
    port = re.fullmatch(r"\[get_ports \{([^ }]+)\}\]", objects)
    lines = []
    for side in side_of(options):
        if kind == "set_input_delay":
            shift = late if side == "max" else early
            delay = float(value) + shift
        else:
            fallback = early if side == "max" else late
            offset = facts["offset"].get((port.group(1), side), fallback) if port else fallback
            delay = float(value) - offset
        words = options if len(side_of(options)) == 1 else f"{options} -{side}"
        lines.append(f"{kind} {delay:.4f} {words} {objects}")
    return lines


def grouped(lines):
    """Commands that differ only in their one port or pin, merged into one command each."""
    order = []
    groups = {}
    for line in lines:
        match = SINGLE_OBJECT.match(line)
        if not match:
            order.append(line)
            continue
        key = (match.group(1), match.group(2))
        if key not in groups:
            groups[key] = []
            order.append(key)
        groups[key].append(match.group(3))
    result = []
    for item in order:
        if isinstance(item, str):
            result.append(item)
            continue
        prefix, getter = item
        names = groups[item]
        if len(names) <= GROUP_WIDTH:
            result.append(f"{prefix} [{getter} {{{' '.join(names)}}}]")
            continue
        rows = [" ".join(names[start:start + GROUP_WIDTH]) for start in range(0, len(names), GROUP_WIDTH)]
        body = " \\\n    ".join(rows)
        result.append(f"{prefix} [{getter} {{\\\n    {body}}}]")
    return result


def wrapped(line):
    """A long command broken before its options and objects, with Tcl continuation lines."""
    if len(line) <= LINE_WIDTH or "\\\n" in line:
        return line
    pieces = re.split(r" (?=\[get_|-from |-to |-through )", line)
    rows = [pieces[0]]
    for piece in pieces[1:]:
        if len(rows[-1]) + 1 + len(piece) <= LINE_WIDTH:
            rows[-1] += " " + piece
        else:
            rows.append(piece)
    return " \\\n    ".join(rows)


def write(arguments):
    facts = read_facts(arguments.facts)
    body = []
    converted = 0
    for command in commands(Path(arguments.raw).read_text()):
        if command.startswith("current_design"):
            continue
        if PORT_DELAY.match(command):
            body.extend(plain_delay(command, facts))
            converted += 1
        else:
            body.append(LIBRARY_CELL.sub(r"[get_lib_cells {*/\1}]", command))
    clocks = {}
    for pin, (clock, early, late) in sorted(facts["reference"].items()):
        clocks.setdefault(clock, []).append((pin, early, late))
    header = [
        f"# {arguments.design} constraints, {arguments.mode} mode, {arguments.corner} corner",
        f"# Written by scripts/handoff_sdc.py from {arguments.source} on the final layout and the sign-off",
        "# parasitics of this corner. Times are in ps and loads in fF. It sources nothing.",
        "#",
        "# Port budgets count from the block's clock ports. Each input delay is the budget plus the clock",
        "# arrival at the register below (late for -max, early for -min). Each output delay is the budget less",
        "# the capture arrival of the port's worst path at that register (early for -max, late for -min) and",
        "# less the reconvergence credit of the clock tree that the path shares with it.",
    ]
    for clock in sorted(clocks):
        for pin, early, late in clocks[clock]:
            header.append(f"#   {clock}: {pin}, {early:.3f} ps early, {late:.3f} ps late")
    lines = header + ["", "set_units -time ps -capacitance fF"] + [wrapped(line) for line in grouped(body)]
    Path(arguments.out).write_text("\n".join(lines) + "\n")
    say(f"{arguments.design} {arguments.mode} {arguments.corner}: {converted} port delays made plain, "
        f"wrote {arguments.out}")
    return 0


def compare(name, before, after, tolerance, faults):
    """Largest difference between two path tables, with faults for keys or values that disagree."""
    largest = 0.0
    if set(before) != set(after):
        missing = sorted(set(before) ^ set(after))
        faults.append(f"{name}: {len(missing)} paths in one session only, first {missing[0]}")
    for key in set(before) & set(after):
        if (before[key] is None) != (after[key] is None):
            faults.append(f"{name}: {key[1]} {key[0]} is timed in one session only")
            continue
        if before[key] is None:
            continue
        for old, new in zip(before[key], after[key]):
            largest = max(largest, abs(new - old))
    if largest > tolerance:
        faults.append(f"{name}: differ by up to {largest:.4f} ps")
    return largest


def check(arguments):
    faults = []
    sdc = Path(arguments.sdc)
    try:
        plain = commands(sdc.read_text())
    except (OSError, ValueError) as error:
        say(f"FAIL {sdc}: {error}")
        return 1
    for command in plain:
        word = command.split()[0]
        if word not in PLAIN_COMMANDS:
            faults.append(f"{sdc.name}: command {word} is not a plain constraint")
        for text in FORBIDDEN:
            if text in command:
                faults.append(f"{sdc.name}: holds '{text}'")
    warnings = []
    for log in (Path(arguments.original_log), Path(arguments.log)):
        if not log.is_file():
            faults.append(f"{log} is missing")
            warnings.append(set())
            continue
        warnings.append({line.strip() for line in log.read_text(errors="replace").splitlines()
                         if re.search(r"\[(ERROR|WARNING) [A-Z]+-\d+\]", line)})
    for line in sorted(warnings[1] - warnings[0]):
        faults.append(f"only the fresh session says: {line}")
    try:
        original = read_facts(arguments.facts)
        fresh = read_facts(arguments.check)
    except ValueError as error:
        say(f"FAIL {error}")
        return 1
    worst = {}
    for side in ("max", "min"):
        worst[side] = (original["worst"][side], fresh["worst"][side])
        if abs(worst[side][1] - worst[side][0]) > arguments.tolerance:
            faults.append(f"worst {side} slack {worst[side][1]:.4f} ps against {worst[side][0]:.4f} ps")
    endpoints = compare("endpoints", original["endpoint"], fresh["endpoint"], arguments.tolerance, faults)
    ports = compare("ports", original["port"], fresh["port"], arguments.tolerance, faults)
    line = (f"{arguments.label}: setup WNS {worst['max'][0]:.3f} / {worst['max'][1]:.3f} ps, "
            f"hold WNS {worst['min'][0]:.3f} / {worst['min'][1]:.3f} ps, {len(original['endpoint'])} endpoints "
            f"and {len(original['port'])} port paths within {max(endpoints, ports):.4f} ps")
    if arguments.summary:
        with open(arguments.summary, "w") as handle:
            handle.write(line + ("" if not faults else " FAIL") + "\n")
    for fault in faults[:20]:
        say(f"FAIL {fault}")
    if faults:
        return 1
    say(f"PASS {line}")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Write and check plain hand-off constraints.")
    commands_parser = parser.add_subparsers(dest="command", required=True)
    writer = commands_parser.add_parser("write", help="write a plain SDC from the timer's own constraints")
    writer.add_argument("--raw", required=True, help="constraints as the timer wrote them")
    writer.add_argument("--facts", required=True, help="arrivals and slacks of the writing session")
    writer.add_argument("--out", required=True)
    writer.add_argument("--design", required=True)
    writer.add_argument("--mode", required=True)
    writer.add_argument("--corner", required=True)
    writer.add_argument("--source", required=True, help="the original constraint file")
    checker = commands_parser.add_parser("check", help="hold a plain SDC's timing to the original's")
    checker.add_argument("--sdc", required=True)
    checker.add_argument("--facts", required=True, help="timing with the original constraints")
    checker.add_argument("--check", required=True, help="timing of the fresh session with the plain SDC")
    checker.add_argument("--original-log", required=True, help="log of the session with the original constraints")
    checker.add_argument("--log", required=True, help="log of the fresh session")
    checker.add_argument("--tolerance", type=float, required=True, help="ps")
    checker.add_argument("--label", required=True)
    checker.add_argument("--summary", help="file for the check's one-line result")
    arguments = parser.parse_args()
    try:
        return write(arguments) if arguments.command == "write" else check(arguments)
    except (OSError, ValueError) as error:
        say(f"FAIL {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
