#!/usr/bin/env python3
# Faults planted in a netlist or RTL copy

import argparse
import re
import sys


def scan_flops(text):
    """Return the spans of the scan flop instances, in file order."""
    return [match.span() for match in re.finditer(r"\n\s*SDFH\w+\s+\S+\s*\((.*?)\);", text, re.S)]


def tie_pin(text, span, pin, value):
    start, end = span
    statement = text[start:end]
    changed, count = re.subn(rf"\.{pin}\([^()]*\)", f".{pin}({value})", statement)
    if count != 1:
        raise SystemExit(f"damage: no single {pin} pin in {statement[:80]!r}")
    return text[:start] + changed + text[end:]


def main():
    parser = argparse.ArgumentParser(description="Write a copy of a netlist or RTL file with one fault.")
    parser.add_argument("case", choices=["scan-enable", "chain-cut", "lockup-bypassed", "netlist-reset", "rtl-reset"])
    parser.add_argument("source")
    parser.add_argument("output")
    arguments = parser.parse_args()
    text = open(arguments.source).read()

    if arguments.case in ("scan-enable", "chain-cut"):
        flops = scan_flops(text)
        if len(flops) < 200:
            raise SystemExit(f"damage: only {len(flops)} scan flops in {arguments.source}")
        # Hold one flop out of shift, or cut the chain at another
        if arguments.case == "scan-enable":
            text = tie_pin(text, flops[100], "SE", "1'b0")
        else:
            text = tie_pin(text, flops[150], "SI", "1'b0")
    elif arguments.case == "lockup-bypassed":
        # Put a buffer where the first lockup latch stands
        match = re.search(r"\n(\s*)(D[HL]Lx\d_ASAP7_75t_\w+)\s+(\S+)\s*\((.*?)\);", text, re.S)
        if not match:
            raise SystemExit(f"damage: no lockup latch in {arguments.source}")
        pins = dict(re.findall(r"\.(\w+)\(([^()]*)\)", match.group(4)))
        buffer = f"\n{match.group(1)}BUFx2_ASAP7_75t_L {match.group(3)} (.A({pins['D']}),\n    .Y({pins['Q']}));"
        text = text[:match.start()] + buffer + text[match.end():]
    elif arguments.case == "netlist-reset":
        # Tie every load of the reset port inactive
        text, count = re.subn(r"\(rst_n\)", "(1'b1)", text)
        if count == 0:
            raise SystemExit(f"damage: no load of rst_n in {arguments.source}")
    else:
        # Take the reset from every block that the module instantiates
        text, count = re.subn(r"\.rst_n(\s*)\(rst_n\)", r".rst_n\1(1'b1)", text)
        if count == 0:
            raise SystemExit(f"damage: no rst_n connection in {arguments.source}")

    with open(arguments.output, "w") as handle:
        handle.write(text)
    print(f"damage: wrote {arguments.output} with {arguments.case}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
