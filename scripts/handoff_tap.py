#!/usr/bin/env python3
# Hand-off TAP instruction table

import argparse
import csv
import re
import sys
from pathlib import Path

# Instructions that the standard defines on a boundary-scan register
BOUNDARY_SCAN = ("EXTEST", "SAMPLE", "PRELOAD", "INTEST")


def say(text):
    print(f"handoff_tap: {text}", flush=True)


def number(literal):
    """Value of a SystemVerilog sized literal such as 4'b1000 or 32'h1505_3001."""
    match = re.fullmatch(r"(\d+)'([bdh])([0-9a-fA-F_]+)", literal.strip())
    if not match:
        raise ValueError(f"unparsed literal {literal}")
    base = {"b": 2, "d": 10, "h": 16}[match.group(2)]
    return int(match.group(1)), int(match.group(3).replace("_", ""), base)


def read_rtl(package_path, tap_path):
    """Instructions with code, data register length and capture value, from the package and the TAP."""
    package = Path(package_path).read_text()
    bits = re.search(r"localparam int IR_BITS\s*=\s*(\d+)\s*;", package)
    if not bits:
        raise ValueError(f"{package_path} has no IR_BITS")
    width = int(bits.group(1))
    codes = {}
    for name, literal in re.findall(r"localparam logic \[IR_BITS-1:0\] IR_(\w+)\s*=\s*([^;]+);", package):
        size, value = number(literal)
        if size != width:
            raise ValueError(f"IR_{name} is {size} bits wide, the register {width}")
        codes[name] = value
    constants = {name: number(literal)[1] for name, literal in
                 re.findall(r"localparam logic \[31:0\] (\w+)\s*=\s*([^;]+);", package)}
    tap = Path(tap_path).read_text()
    case = re.search(r"case \(instruction\)(.*?)endcase", tap, re.S)
    if not case:
        raise ValueError(f"{tap_path} has no case on the instruction")
    registers = {}
    for labels, body in re.findall(r"^\s*([\w, ]+):\s*begin(.*?)end", case.group(1), re.M | re.S):
        last = re.search(r"dr_last = \d+'d(\d+);", body)
        capture = re.search(r"dr_capture = ([^;]+);", body)
        if not last or not capture:
            raise ValueError(f"{tap_path}: the branch for {labels.strip()} sets no register")
        for label in (label.strip() for label in labels.split(",")):
            registers[label] = (int(last.group(1)) + 1, capture.group(1).strip())
    if "default" not in registers:
        raise ValueError(f"{tap_path} selects no register for unlisted codes")
    reset = re.search(r"if \(!trst_n\) begin\s*instruction <= IR_(\w+);", tap)
    ir_capture = re.search(r"state == CAPTURE_IR\) begin\s*ir_shift <= IR_BITS'\((\d+)\);", tap)
    if not reset or not ir_capture:
        raise ValueError(f"{tap_path}: no reset instruction or instruction capture value")
    rows = []
    for name, code in sorted(codes.items(), key=lambda item: item[1]):
        length, capture = registers.get(f"IR_{name}", registers["default"])
        literal = re.fullmatch(r"DR_BITS'\((\w+)\)", capture)
        if length == 1:
            register = "bypass"
        elif literal and literal.group(1) in constants:
            register = f"{name.lower()}, captures 0x{constants[literal.group(1)]:08x}"
        elif capture in ("'0", "0"):
            register = f"{name.lower()}, captures 0"
        else:
            register = f"{name.lower()}, captures {capture}"
        note = ""
        if name == reset.group(1):
            note = "selected after reset"
        elif register == "bypass" and name in BOUNDARY_SCAN:
            note = "no boundary-scan register"
        rows.append([name, format(code, f"0{width}b"), length, register, note])
    rows.append(["other", "", registers["default"][0], "bypass", "every unlisted code"])
    return width, rows, format(int(ir_capture.group(1)), f"0{width}b")


def read_document(path):
    """The TAP table of the interface description: instruction, code and length."""
    text = Path(path).read_text()
    section = re.search(r"^TAP\n---+\n(.*?)(?=^\S[^\n]*\n[-~=]{3,}\n)", text, re.M | re.S)
    if not section:
        raise ValueError(f"{path} has no TAP section")
    table = re.search(r"^(=+ +=+ +=+ +=+)\n.*?\n\1\n(.*?)\n\1$", section.group(1), re.M | re.S)
    if not table:
        raise ValueError(f"{path}: the TAP section has no instruction table")
    columns = [len(rule) for rule in table.group(1).split()]
    starts = [match.start() for match in re.finditer(r"=+", table.group(1))]
    rows = {}
    for line in table.group(2).splitlines():
        cells = [line[start:start + width].strip() for start, width in zip(starts, columns)]
        if cells[0]:
            rows[cells[0]] = (cells[1], int(cells[2]), line[starts[3]:].strip())
    capture = re.search(r"instruction register captures (\d+)", section.group(1))
    return rows, capture.group(1) if capture else None


def main():
    parser = argparse.ArgumentParser(description="Write the TAP instruction table from the RTL and check it.")
    parser.add_argument("--package", required=True)
    parser.add_argument("--tap", required=True)
    parser.add_argument("--document", required=True, help="interface description with the TAP table")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    try:
        width, rows, ir_capture = read_rtl(arguments.package, arguments.tap)
        documented, documented_capture = read_document(arguments.document)
    except (OSError, ValueError) as error:
        say(f"FAIL {error}")
        return 1

    # Hold the RTL's table to the document's
    faults = []
    for name, code, length, register, note in rows:
        if name not in documented:
            faults.append(f"{name} is not in the document's table")
            continue
        doc_code, doc_length, doc_register = documented[name]
        if doc_code != code or doc_length != length:
            faults.append(f"{name}: code {code} length {length} in the RTL, {doc_code} and {doc_length} "
                          "in the document")
        if register == "bypass" and not doc_register.lower().startswith("bypass"):
            faults.append(f"{name} selects the bypass register, the document says {doc_register}")
        if register.startswith(f"{name.lower()}, captures 0x") and register.split("0x")[1] not in \
                doc_register.lower().replace("_", ""):
            faults.append(f"{name} captures 0x{register.split('0x')[1]}, the document says {doc_register}")
        if note == "selected after reset" and "after reset" not in doc_register:
            faults.append(f"the document does not select {name} after reset")
    for name in sorted(set(documented) - {row[0] for row in rows}):
        faults.append(f"the document lists {name}, which the RTL lacks")
    if documented_capture != ir_capture:
        faults.append(f"the instruction register captures {ir_capture}, the document says {documented_capture}")
    for fault in faults:
        say(f"FAIL {fault}")
    if faults:
        return 1

    with open(arguments.out, "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["instruction", "code", "length", "data_register", "note"])
        writer.writerows(rows)
        writer.writerow(["(capture-IR)", ir_capture, width, "instruction register", "value loaded in Capture-IR"])
    say(f"PASS {len(rows)} rows of a {width}-bit instruction register agree with the document, wrote {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
