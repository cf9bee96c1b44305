#!/usr/bin/env python3
# Four-state reset check

import argparse
import os
import re
import shutil
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from sim_common import SimulationError, defined_modules, run_simulator, write_file_list  # noqa: E402
from sim_netlist import NetlistError, read_netlists  # noqa: E402

# Control outputs that must be known once a reset has been applied
CONTROLS = {
    "pss_top": ["pix_ready"] + [f"beam{link}_valid" for link in range(8)] + ["apb_ready", "apb_slverr", "tdo_en"],
    "pss_lane": ["in_hold", "out_valid", "out_idle", "bist_done"],
}

# Clocks with their periods in ns, and the resets that the clocks run under
CLOCKS = {"clk": 0.909, "pclk": 10.0, "tck": 40.0}
RESETS = ("rst_n", "presetn", "trst_n")

# Hold the links ready and TMS high, so the TAP stays in Test-Logic-Reset
HIGH_INPUTS = re.compile(r"beam[0-9]+_ready|tms")

# Reset, settle and run lengths in cycles of the slowest clock
RESET_CYCLES = 20
SETTLE_CYCLES = 8
RUN_CYCLES = 50

# Reset and run for at least this many cycles of the fastest clock
MINIMUM_CYCLES = 200


def say(text):
    print(f"sim_reset: {text}", flush=True)


def rtl_ports(sources, top):
    """Return (name, direction, range text) of the module's ports from its RTL header."""
    for source in sources:
        text = Path(source).read_text()
        match = re.search(rf"^\s*module\s+{top}\b(.*?)\);", text, re.S | re.M)
        if not match:
            continue
        header = re.sub(r"//[^\n]*|/\*.*?\*/", " ", match.group(1), flags=re.S)
        ports = re.findall(r"\b(input|output)\s+(?:logic|wire)?\s*(\[[^\]]+\])?\s*(\w+)", header)
        if not ports:
            raise ValueError(f"{source}: no ports read from module {top}")
        return [(name, direction, width) for direction, width, name in ports]
    raise ValueError(f"no RTL source defines module {top}")


def netlist_ports(module):
    ports = []
    for name in module.port_order:
        direction, msb, lsb = module.ports[name]
        ports.append((name, direction, f"[{msb}:{lsb}]" if msb is not None else ""))
    return ports


def write_bench(path, top, ports, controls, samples_path, package):
    clocks = {name: period for name, period in CLOCKS.items() if any(port == name for port, _, _ in ports)}
    resets = [name for name in RESETS if any(port == name for port, _, _ in ports)]
    slowest = max(clocks.values())
    fastest = min(clocks, key=clocks.get)
    reset_ns = max(RESET_CYCLES * slowest, MINIMUM_CYCLES * clocks[fastest])
    settle_ns = SETTLE_CYCLES * slowest
    run_ns = max(RUN_CYCLES * slowest, MINIMUM_CYCLES * clocks[fastest])

    lines = ["`timescale 1ns/1ps", "module reset_bench;"]
    if package:
        lines.append(f"  import {package}::*;")
    for name, direction, width in ports:
        lines.append(f"  logic {width + ' ' if width else ''}{name};")
    lines.append("  integer samples;")
    lines.append("  bit checking = 1'b0;")
    lines.append("")
    lines.append(f"  {top} dut ({', '.join(f'.{name}({name})' for name, _, _ in ports)});")
    lines.append("")
    lines.append("  // Quiet the inputs, with every reset asserted from the start")
    lines.append("  initial begin")
    for name, direction, _ in ports:
        if direction != "input" or name in clocks:
            continue
        value = "'1" if HIGH_INPUTS.fullmatch(name) else "'0"
        lines.append(f"    {name} = {value};")
    for name in clocks:
        lines.append(f"    {name} = 1'b0;")
    lines.append("  end")
    lines.append("")
    lines.append("  // Run every clock, unrelated to the others")
    for name, period in clocks.items():
        lines.append(f"  always #{period / 2:.4f} {name} = ~{name};")
    lines.append("")
    lines.append("  // Release the resets apart from every clock edge, then run on")
    lines.append("  initial begin")
    lines.append("    $timeformat(-12, 0, \"\", 0);")
    lines.append(f'    samples = $fopen("{samples_path}", "w");')
    lines.append(f"    #{settle_ns:.3f} checking = 1'b1;")
    lines.append('    $fdisplay(samples, "checking from %0t", $realtime);')
    lines.append(f"    #{reset_ns - settle_ns + 0.123:.3f};")
    for name in resets:
        lines.append(f"    {name} = 1'b1;")
    lines.append('    $fdisplay(samples, "released at %0t", $realtime);')
    lines.append(f"    #{run_ns:.3f};")
    lines.append('    $fdisplay(samples, "end at %0t", $realtime);')
    lines.append("    $finish;")
    lines.append("  end")
    lines.append("")
    lines.append("  // Sample the control outputs once each time step has settled")
    lines.append(f"  always @(negedge {fastest}) if (checking)")
    lines.append(f'    $fstrobe(samples, "sample %0t {"%b" * len(controls)}", $realtime, {", ".join(controls)});')
    lines.append("endmodule")
    Path(path).write_text("\n".join(lines) + "\n")
    return reset_ns, settle_ns, run_ns


def main():
    parser = argparse.ArgumentParser(description="Check that no control output is unknown once reset is applied.")
    parser.add_argument("--top", required=True, choices=sorted(CONTROLS))
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--rtl", nargs="+", help="RTL sources, the package first")
    source.add_argument("--netlist", action="append", help="netlist file, once for each level")
    parser.add_argument("--cells", required=True, help="folder with the cell models")
    parser.add_argument("--model", action="append", default=[], help="macro model or package, in compile order")
    parser.add_argument("--work", required=True)
    parser.add_argument("--timeout", type=int, default=3600, help="seconds the simulation may take")
    arguments = parser.parse_args()

    work = Path(arguments.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    controls = CONTROLS[arguments.top]
    kind = "RTL" if arguments.rtl else "netlist"

    # Read the design's ports, from a copy of any netlist
    try:
        inputs = arguments.rtl or arguments.netlist
        for path in inputs + arguments.model:
            if not Path(path).is_file():
                raise ValueError(f"{path} is missing")
        models = Path(arguments.cells) / "cells.v"
        if not models.is_file():
            raise ValueError(f"no cell models in {arguments.cells}")
        if arguments.rtl:
            sources = [Path(path) for path in arguments.rtl]
            ports = rtl_ports(sources, arguments.top)
            package = re.search(r"^\s*package\s+(\w+)", sources[0].read_text(), re.M)
            package = package.group(1) if package else None
            physical = []
        else:
            sources = []
            for index, path in enumerate(arguments.netlist):
                copy = work / f"netlist{index}_{Path(path).name}"
                shutil.copyfile(path, copy)
                sources.append(copy)
            modules = read_netlists(sources)
            if arguments.top not in modules:
                raise ValueError(f"no module {arguments.top} in the netlists")
            ports = netlist_ports(modules[arguments.top])
            package = None

            # Give the cells without a model or a pin an empty module
            known = defined_modules([models] + arguments.model) | set(modules)
            empty = set()
            for module in modules.values():
                for cell, _, pins in module.instances:
                    if cell not in known:
                        if any(pins.values()):
                            raise ValueError(f"cell {cell} has no model")
                        empty.add(cell)
            physical = [work / "physical_cells.v"]
            physical[0].write_text("".join(f"module {cell} ();\nendmodule\n" for cell in sorted(empty)))
        missing = [name for name in controls if name not in [port for port, _, _ in ports]]
        if missing:
            raise ValueError(f"{arguments.top} has no output {' '.join(missing)}")
    except (ValueError, NetlistError, OSError) as error:
        say(f"MISS {error}")
        say("FAIL")
        return 1

    # Simulate from an unknown state
    samples = work / "samples.txt"
    bench = work / "reset_bench.sv"
    reset_ns, settle_ns, run_ns = write_bench(bench, arguments.top, ports, controls, samples, package)
    say(f"{arguments.top} {kind}: resets held {reset_ns:.0f} ns with the clocks running, outputs checked from "
        f"{settle_ns:.0f} ns into reset to {run_ns:.0f} ns after release")
    say(f"control outputs: {' '.join(controls)}")
    files = work / "files.f"
    write_file_list(files, [models] + physical + [Path(path) for path in arguments.model] + sources + [bench])
    if samples.exists():
        samples.unlink()
    try:
        run_simulator(os.environ.get("SIMULATOR", ""), files, "reset_bench", work / "simulation.log",
                      arguments.timeout, say)
        lines = samples.read_text().splitlines()
        if not lines or not lines[-1].startswith("end at"):
            raise SimulationError("the simulation did not reach its end")
    except (SimulationError, OSError) as error:
        say(f"MISS {error}")
        say("FAIL")
        return 1

    # Report the first unknown value of each output
    released = None
    first = {}
    checked = 0
    for line in lines:
        match = re.fullmatch(r"released at (\d+)", line)
        if match:
            released = int(match.group(1))
            continue
        match = re.fullmatch(r"sample (\d+) ([01xzXZ]+)", line)
        if match and len(match.group(2)) == len(controls):
            checked += 1
            for name, value in zip(controls, match.group(2)):
                if value not in "01":
                    first.setdefault(name, int(match.group(1)))
            continue
        if not re.fullmatch(r"(checking from|end at) \d+", line):
            say(f"MISS unparsed line: {line}")
            say("FAIL")
            return 1
    say(f"{checked} samples")
    if not checked:
        say("MISS no sample was taken")
        say("FAIL")
        return 1
    if released is None:
        say("MISS the resets were never released")
        say("FAIL")
        return 1
    for name in controls:
        if name in first:
            phase = "in reset" if first[name] < released else "after release"
            say(f"MISS {name} is unknown {phase}, first at {first[name] / 1000:.3f} ns")
        else:
            say(f"{name} known throughout")
    if first:
        say(f"FAIL, {len(first)} of {len(controls)} control outputs unknown")
        return 1
    say(f"PASS, {len(controls)} control outputs known")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:
        say(f"MISS the check crashed: {error!r}")
        say("FAIL")
        sys.exit(1)
