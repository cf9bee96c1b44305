#!/usr/bin/env python3
# Cell models from Liberty

import argparse
import gzip
import json
import re
import sys


def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


# Drop comments and timing tables
TABLE = re.compile(r"\b(values|index_[0-9])\s*\(.*?\)\s*;", re.S)
COMMENT = re.compile(r"/\*.*?\*/", re.S)
TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+')


class Group:
    def __init__(self, kind, names):
        self.kind = kind
        self.names = names
        self.attributes = {}
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


def parse_liberty(text):
    """Return the root group of a Liberty file."""
    text = COMMENT.sub(" ", TABLE.sub(" ", text.replace("\\\n", " ")))
    tokens = TOKEN.findall(text)
    root = Group("root", [])
    stack = [root]
    position = 0
    count = len(tokens)
    while position < count:
        token = tokens[position]
        if token == "}":
            stack.pop()
            if not stack:
                raise ValueError("unbalanced braces")
            position += 1
            continue
        if token == ";":
            position += 1
            continue
        following = tokens[position + 1] if position + 1 < count else ""
        if following == ":":
            value = tokens[position + 2]
            stack[-1].attributes[token] = value.strip('"')
            position += 3
            continue
        if following == "(":
            end = tokens.index(")", position)
            arguments = [item.strip('"') for item in tokens[position + 2:end] if item != ","]
            after = tokens[end + 1] if end + 1 < count else ""
            if after == "{":
                group = Group(token, arguments)
                stack[-1].groups.append(group)
                stack.append(group)
                position = end + 2
            else:
                stack[-1].attributes.setdefault(token, arguments)
                position = end + 1
            continue
        raise ValueError(f"unexpected token {token!r} near token {position}")
    if len(stack) != 1:
        raise ValueError("unbalanced braces at the end")
    return root


# Turn a Liberty function into a Verilog expression
EXPRESSION_TOKEN = re.compile(r"\s*([A-Za-z_][A-Za-z0-9_\[\]]*|[01]|[!'&*|+^()])")


def verilog_expression(function, python=False):
    """Return the function as Verilog, or as Python on 0 and 1 when python is set."""
    tokens = EXPRESSION_TOKEN.findall(function)
    if "".join(tokens) != re.sub(r"\s+", "", function):
        raise ValueError(f"cannot read function {function!r}")
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            return f"(1 ^ {primary()})" if python else f"~{primary()}"
        if token == "(":
            inner = either()
            if take() != ")":
                raise ValueError(f"unbalanced function {function!r}")
            value = f"({inner})"
        elif token in ("0", "1"):
            value = token if python else f"1'b{token}"
        elif token and re.match(r"[A-Za-z_]", token):
            value = token
        else:
            raise ValueError(f"cannot read function {function!r}")
        while peek() == "'":
            take()
            value = f"(1 ^ {value})" if python else f"~{value}"
        return value

    def both():
        terms = [primary()]
        while peek() is not None and peek() not in ("|", "+", "^", ")"):
            if peek() in ("&", "*"):
                take()
            terms.append(primary())
        return " & ".join(terms)

    def differ():
        terms = [both()]
        while peek() == "^":
            take()
            terms.append(both())
        return " ^ ".join(terms)

    def either():
        terms = [differ()]
        while peek() in ("|", "+"):
            take()
            terms.append(differ())
        return " | ".join(terms)

    result = either()
    if position != len(tokens):
        raise ValueError(f"cannot read function {function!r}")
    return result


def cell_model(cell):
    """Return the Verilog model of a cell, or raise ValueError."""
    name = cell.names[0]
    pins = []
    for pin in cell.find("pin"):
        direction = pin.attributes.get("direction")
        if direction in ("input", "output"):
            pins.append((pin.names[0], direction, pin))
    lines = [f"module {name} ({', '.join(pin for pin, _, _ in pins)});"]
    for pin, direction, _ in pins:
        lines.append(f"  {direction} {pin};")
    states = set()

    # Store flip-flop state
    for flop in cell.find("ff"):
        state, inverse = flop.names
        clock = verilog_expression(flop.attributes["clocked_on"])
        data = verilog_expression(flop.attributes["next_state"])
        clear = flop.attributes.get("clear")
        preset = flop.attributes.get("preset")
        lines.append(f"  reg {state};")
        lines.append(f"  wire {inverse} = ~{state};")
        lines.append(f"  wire {state}_clock = {clock};")
        events = [f"posedge {state}_clock"]
        body = []
        if clear:
            lines.append(f"  wire {state}_clear = {verilog_expression(clear)};")
            events.append(f"posedge {state}_clear")
            body.append(f"if ({state}_clear === 1'b1) {state} <= 1'b0;")
        if preset:
            lines.append(f"  wire {state}_preset = {verilog_expression(preset)};")
            events.append(f"posedge {state}_preset")
            body.append(f"if ({state}_preset === 1'b1) {state} <= 1'b1;")
        body.append(f"{state} <= {data};")
        if clear or preset:
            known = " || ".join(f"{state}_{kind} !== 1'b0" for kind, given in (("clear", clear), ("preset", preset)) if given)
            body.insert(len(body) - 1, f"if ({known}) {state} <= 1'bx;")
        lines.append(f"  always @({' or '.join(events)})")
        lines.append("    " + " else ".join(body))
        states.update((state, inverse))

    # Store latch state, unknown while the enable is unknown and the data differs
    for latch in cell.find("latch"):
        state, inverse = latch.names
        enable = verilog_expression(latch.attributes["enable"])
        data = verilog_expression(latch.attributes["data_in"])
        lines.append(f"  reg {state};")
        lines.append(f"  wire {inverse} = ~{state};")
        lines.append(f"  wire {state}_enable = {enable};")
        lines.append(f"  wire {state}_data = {data};")
        lines.append("  always @*")
        lines.append(f"    if ({state}_enable === 1'b1) {state} <= {state}_data;")
        lines.append(f"    else if ({state}_enable !== 1'b0 && {state} !== {state}_data) {state} <= 1'bx;")
        states.update((state, inverse))

    # Model a clock gate by its kind, not its state table
    if cell.find("statetable"):
        kind = cell.attributes.get("clock_gating_integrated_cell", "")
        if kind != "latch_posedge_precontrol":
            raise ValueError(f"{name}: state table of kind {kind or 'none'}")
        clock = [pin for pin, _, group in pins if group.attributes.get("clock_gate_clock_pin") == "true"]
        enable = [pin for pin, _, group in pins if group.attributes.get("clock_gate_enable_pin") == "true"]
        test = [pin for pin, _, group in pins if group.attributes.get("clock_gate_test_pin") == "true"]
        if len(clock) != 1 or len(enable) != 1 or len(test) != 1:
            raise ValueError(f"{name}: clock gate pins not found")
        lines.append("  reg IQ;")
        lines.append(f"  wire IQ_data = {enable[0]} | {test[0]};")
        lines.append("  always @*")
        lines.append(f"    if ({clock[0]} === 1'b0) IQ <= IQ_data;")
        lines.append(f"    else if ({clock[0]} !== 1'b1 && IQ !== IQ_data) IQ <= 1'bx;")
        states.add("IQ")

    # Drive the outputs
    for pin, direction, group in pins:
        if direction != "output":
            continue
        function = group.attributes.get("function") or group.attributes.get("state_function")
        if function is None:
            raise ValueError(f"{name}: output {pin} has no function")
        lines.append(f"  assign {pin} = {verilog_expression(function)};")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def evaluate(function, values):
    return eval(verilog_expression(function, python=True), {"__builtins__": {}}, dict(values))


def clock_pin(function):
    names = re.findall(r"[A-Za-z_][A-Za-z0-9_]*", function)
    return names[0] if len(names) == 1 else None


def cell_summary(cell):
    """Return the pins of a cell and what a scan trace needs to know of it."""
    pins = {}
    outputs = {}
    for pin in cell.find("pin"):
        direction = pin.attributes.get("direction")
        if direction in ("input", "output"):
            pins[pin.names[0]] = direction
            if direction == "output":
                outputs[pin.names[0]] = pin.attributes.get("function") or pin.attributes.get("state_function")
    inputs = [pin for pin, direction in pins.items() if direction == "input"]
    summary = {"pins": pins, "kind": "gate"}
    flops = cell.find("ff")
    latches = cell.find("latch")
    if not pins:
        summary["kind"] = "empty"
    elif cell.find("statetable"):
        clock = [pin.names[0] for pin in cell.find("pin") if pin.attributes.get("clock_gate_clock_pin") == "true"]
        summary.update(kind="clock_gate", clock=clock[0] if clock else None, output=next(iter(outputs), None))
    elif flops and "SI" in pins and "SE" in pins and len(outputs) == 1:
        # Find whether the output shows the shifted bit or its inverse
        state = flops[0].names[0]
        output, function = next(iter(outputs.items()))
        shifted = {}
        for bit in (0, 1):
            values = {pin: 0 for pin in inputs}
            values.update(SE=1, SI=bit)
            stored = evaluate(flops[0].attributes["next_state"], values)
            shifted[bit] = evaluate(function, {state: stored, flops[0].names[1]: 1 ^ stored})
        summary.update(kind="scan_flop", input="SI", output=output, inverting=shifted[1] == 0,
                       clock=clock_pin(flops[0].attributes["clocked_on"]))
    elif flops:
        summary["kind"] = "flop"
    elif latches and "D" in pins and len(outputs) == 1:
        summary.update(kind="latch", input="D", output=next(iter(outputs)), inverting=False,
                       clock=clock_pin(latches[0].attributes["enable"]))
    elif len(inputs) == 1 and len(outputs) == 1:
        output, function = next(iter(outputs.items()))
        if function is not None:
            low = evaluate(function, {inputs[0]: 0})
            high = evaluate(function, {inputs[0]: 1})
            if low != high:
                summary.update(kind="buffer", input=inputs[0], output=output, inverting=high == 0)
    return summary


def write_models(libraries, output, summary_path=None):
    written = set()
    skipped = []
    summaries = {}
    with open(output, "w") as handle:
        handle.write("`timescale 1ns/1ps\n")
        for path in libraries:
            root = parse_liberty(read_text(path))
            for library in root.find("library"):
                for cell in library.find("cell"):
                    name = cell.names[0]
                    if name in written:
                        continue
                    try:
                        handle.write(cell_model(cell))
                        summaries[name] = cell_summary(cell)
                    except (ValueError, KeyError) as error:
                        skipped.append(f"{name}: {error}")
                        continue
                    written.add(name)
    if summary_path:
        with open(summary_path, "w") as handle:
            json.dump(summaries, handle, indent=1, sort_keys=True)
    return written, skipped


def main():
    parser = argparse.ArgumentParser(description="Write simulation models of the cells in Liberty files.")
    parser.add_argument("--out", required=True)
    parser.add_argument("--summary", help="write each cell's pins and kind as JSON")
    parser.add_argument("libraries", nargs="+")
    arguments = parser.parse_args()
    written, skipped = write_models(arguments.libraries, arguments.out, arguments.summary)
    print(f"sim_cells: {len(written)} cell models in {arguments.out}, {len(skipped)} cells left out")
    for line in skipped:
        print(f"sim_cells: left out {line}")
    return 0 if written else 1


if __name__ == "__main__":
    sys.exit(main())
