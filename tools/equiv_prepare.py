#!/usr/bin/env python3
# Equivalence job set-up
"""Lay out an equivalence check of a layout netlist against the RTL reference."""

import argparse
import pathlib
import re
import shutil


# Make tied ports inner wires of the copy, since the reference is written without them
def drop_ports(text, top, ports):
    header = re.search(r"module\s+%s\s*\((.*?)\);" % re.escape(top), text, re.S)
    if not header:
        raise SystemExit(f"equiv_prepare: no module {top} in the netlist")
    names = [name.strip() for name in header.group(1).split(",")]
    kept = [name for name in names if name not in ports]
    if len(kept) + len(ports) != len(names):
        raise SystemExit(f"equiv_prepare: the netlist lacks one of the ports {' '.join(ports)}")
    text = text[:header.start(1)] + ",\n    ".join(kept) + text[header.end(1):]
    for port in ports:
        text, count = re.subn(r"\boutput(\s*\[[^\]]*\])?\s+%s\s*;" % re.escape(port), r"wire\1 %s;" % port, text)
        if count != 1:
            raise SystemExit(f"equiv_prepare: no single output declaration of {port}")
    return text


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--work", required=True, type=pathlib.Path)
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", required=True, type=pathlib.Path)
    parser.add_argument("--hints", required=True, type=pathlib.Path)
    parser.add_argument("--libs", nargs="+", required=True)
    parser.add_argument("--clock", required=True)
    parser.add_argument("--drop", nargs="*", default=[])
    parser.add_argument("--constant", nargs="*", default=[], help="NAME=VALUE")
    parser.add_argument("--lockups", action="store_true",
                        help="the netlist has scan lockup latches, which the RTL lacks")
    parser.add_argument("--budget", type=int, default=1800)
    parser.add_argument("--threads", type=int, default=8)
    args = parser.parse_args()

    # Resolve the folder and put the inputs one level below it, since the checker refuses links
    work = args.work.resolve()
    for folder in ("ref", "net", "hints"):
        (work / folder).mkdir(parents=True, exist_ok=True)
    netlist = drop_ports(args.netlist.read_text(), args.top, args.drop)
    (work / "net" / f"{args.top}.v").write_text(netlist)
    hints = work / "hints" / "stages"
    if hints.exists():
        shutil.rmtree(hints)
    shutil.copytree(args.hints.resolve(), hints)

    libs = ", ".join(f"'{pathlib.Path(lib).resolve()}'" for lib in args.libs)
    constants = ", ".join(f"{pair.split('=')[0]}: {pair.split('=')[1]}" for pair in args.constant)
    lines = [
        "input_paths:",
        f"  - ['ref/{args.top}.v', 'ref/{args.top}.v.boxes']",
        f"  - ['net/{args.top}.v', 'ref/{args.top}.v.boxes']",
        f"verilog_design1_top: '{args.top}'",
        f"verilog_design2_top: '{args.top}'",
        f"liberty_files: [{libs}]",
        "mode: replace",
        "golden_x: free",
        "coarse_cells: true",
        f"clock: ['{args.clock}']",
        "hints: ['hints/stages']",
        f"budget_wall_s: {args.budget}",
        f"threads: {args.threads}",
        "report_json: report.json",
    ]
    if constants:
        lines.append(f"constants: {{{constants}}}")
    if args.lockups:
        # The lockup latches have no partner in the RTL, and the pulse rule refuses them
        lines.append("control_rule: off")
    (work / "job.yaml").write_text("\n".join(lines) + "\n")
    print(f"equiv_prepare: job in {work}")


if __name__ == "__main__":
    main()
