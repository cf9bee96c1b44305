#!/usr/bin/env python3
# Scan shift simulation

import argparse
import json
import os
import shutil
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from sim_common import SimulationError, defined_modules, run_simulator, write_file_list  # noqa: E402
from sim_netlist import NetlistError, flatten, read_netlists  # noqa: E402

CHAIN_MAX = 480
LANE_SPREAD = 8
SHIFT_PERIOD_NS = 10
SHIFT_CLOCKS = ("clk", "pclk")
HELD_INPUTS = {"test_mode": 1, "scan_en": 1, "rst_n": 1, "presetn": 1, "trst_n": 0}


def say(text):
    print(f"sim_scan_shift: {text}", flush=True)


class Graph:
    """Bit-level connectivity of a flattened netlist."""

    def __init__(self, leaves, assigns, cells, opaque):
        self.cells = cells
        self.leaves = leaves
        self.loads = {}
        self.unknown = set()
        for index, (cell, _, pins) in enumerate(leaves):
            summary = cells.get(cell)
            if summary is None:
                if cell not in opaque and any(pins.values()):
                    self.unknown.add(cell)
                continue
            for pin, bits in pins.items():
                if summary["pins"].get(pin) == "input":
                    for bit in bits:
                        self.loads.setdefault(bit, []).append((index, pin))
        self.assigned = {}
        self.source = {}
        for target, source in assigns:
            self.assigned.setdefault(source, []).append(target)
            self.source[target] = source
        self.driver = {}
        for index, (cell, _, pins) in enumerate(leaves):
            summary = cells.get(cell)
            if summary is None:
                continue
            for pin, bits in pins.items():
                if summary["pins"].get(pin) == "output":
                    for bit in bits:
                        self.driver[bit] = index

    def clock_root(self, index):
        """Follow a register's clock back through buffers and clock gates to a port or other driver."""
        cell, path, pins = self.leaves[index]
        bits = pins.get(self.cells[cell].get("clock"), [])
        net = bits[0] if len(bits) == 1 else None
        for _ in range(1000):
            if net is None:
                return "none"
            if net in self.source:
                net = self.source[net]
                continue
            if net not in self.driver:
                return net
            cell, path, pins = self.leaves[self.driver[net]]
            summary = self.cells[cell]
            follow = summary["input"] if summary["kind"] == "buffer" else \
                summary.get("clock") if summary["kind"] == "clock_gate" else None
            if follow is None:
                return path
            bits = pins.get(follow, [])
            net = bits[0] if len(bits) == 1 else None
        return "none"

    def scan_sinks(self, net, outputs):
        """Follow buffers and inverters from a net to the scan inputs and output ports it reaches."""
        found = []
        pending = [(net, False)]
        seen = set()
        while pending:
            current, inverted = pending.pop()
            if current in seen:
                continue
            seen.add(current)
            if current in outputs:
                found.append(("port", current, inverted))
            for target in self.assigned.get(current, []):
                pending.append((target, inverted))
            for index, pin in self.loads.get(current, []):
                cell, path, pins = self.leaves[index]
                summary = self.cells[cell]
                if summary["kind"] == "buffer" and pin == summary["input"]:
                    for bit in pins.get(summary["output"], []):
                        pending.append((bit, inverted ^ summary["inverting"]))
                elif summary["kind"] in ("scan_flop", "latch") and pin == summary["input"]:
                    found.append((summary["kind"], index, inverted))
        return found


def owner(path, top):
    return path.split("/", 1)[0] if "/" in path else top


def lockup_gaps(graph, elements, top):
    """Find each change of clock or partition between flops that has no latch between them."""
    gaps = []
    previous = None
    latched = False
    for kind, index in elements:
        if kind == "latch":
            latched = True
            continue
        _, path, _ = graph.leaves[index]
        here = (graph.clock_root(index), owner(path, top))
        if previous and not latched:
            if here[0] != previous[1][0]:
                gaps.append(f"changes clock from {previous[1][0]} to {here[0]} at {path} without a lockup latch")
            elif here[1] != previous[1][1]:
                gaps.append(f"crosses from {previous[1][1]} into {here[1]} at {path} without a lockup latch")
        previous = (path, here)
        latched = False
    return gaps


def partition_ends(graph, elements, top):
    """Find a partition's flop at either end of a chain with no latch between it and the port."""
    gaps = []
    flops = [(position, index) for position, (kind, index) in enumerate(elements) if kind == "scan_flop"]
    if not flops:
        return gaps
    for (position, index), span in ((flops[0], elements[:flops[0][0]]), (flops[-1], elements[flops[-1][0] + 1:])):
        inside = owner(graph.leaves[index][1], top)
        if inside != top and not any(kind == "latch" and owner(graph.leaves[other][1], top) == inside
                                     for kind, other in span):
            gaps.append(f"meets {graph.leaves[index][1]} in {inside} without a lockup latch at the port")
    return gaps


def trace_chain(graph, chain, outputs):
    """Return (flops, latches, inverting, end port, flop paths, elements) or raise ValueError."""
    flops = 0
    latches = 0
    inverting = False
    paths = []
    elements = []
    net = f"scan_in[{chain}]"
    visited = set()
    while True:
        sinks = graph.scan_sinks(net, outputs)
        if len(sinks) != 1:
            where = f"after {flops} flops" if flops else "at its input"
            raise ValueError(f"{'forks' if sinks else 'breaks'} {where}")
        kind, target, inverted = sinks[0]
        inverting ^= inverted
        if kind == "port":
            return flops, latches, inverting, target, paths, elements
        if target in visited:
            raise ValueError(f"loops after {flops} flops")
        visited.add(target)
        elements.append((kind, target))
        cell, path, pins = graph.leaves[target]
        summary = graph.cells[cell]
        if kind == "scan_flop":
            flops += 1
            paths.append(path)
        else:
            latches += 1
        inverting ^= summary["inverting"]
        bits = pins.get(summary["output"], [])
        if len(bits) != 1:
            raise ValueError(f"{path} drives no net")
        net = bits[0]


def chain_group(paths, top):
    """Name the partition instance that holds every flop of a chain, or the top module."""
    owners = {path.split("/", 1)[0] if "/" in path else top for path in paths}
    if len(owners) == 1:
        return owners.pop()
    return "mixed"


def pattern(chain, length):
    """Alternating bits, a walking one and a walking zero, then a pseudo-random tail that differs by chain."""
    bits = [index % 2 for index in range(32)]
    bits += [1] + [0] * 31 + [0] + [1] * 31
    state = (chain * 2654435761 + 12345) & 0xFFFF or 1
    while len(bits) < length:
        feedback = ((state >> 0) ^ (state >> 2) ^ (state >> 3) ^ (state >> 5)) & 1
        state = (state >> 1) | (feedback << 15)
        bits.append(state & 1)
    return bits[:length]


def write_bench(path, top, module, chains, stimulus_path, response_path, cycles):
    lines = ["`timescale 1ns/1ps", "module scan_shift_bench;"]
    connections = []
    for name in module.port_order:
        direction, msb, lsb = module.ports[name]
        vector = f"[{msb}:{lsb}] " if msb is not None else ""
        lines.append(f"  logic {vector}{name};")
        connections.append(f".{name}({name})")
    lines.append(f"  logic [{chains - 1}:0] stimulus [{cycles}];")
    lines.append("  integer response;")
    lines.append("  integer cycle;")
    lines.append("")
    lines.append(f"  {top} dut ({', '.join(connections)});")
    lines.append("")
    lines.append("  // Hold the test controls and quiet the other inputs")
    lines.append("  initial begin")
    for name in module.port_order:
        direction, msb, lsb = module.ports[name]
        if direction != "input" or name == "scan_in":
            continue
        if name in SHIFT_CLOCKS:
            lines.append(f"    {name} = 1'b0;")
        else:
            lines.append(f"    {name} = '{HELD_INPUTS.get(name, 0)};")
    lines.append("  end")
    lines.append("")
    half = SHIFT_PERIOD_NS / 2
    quarter = SHIFT_PERIOD_NS / 4
    clocks = [name for name in SHIFT_CLOCKS if name in module.ports]
    lines.append("  // Run the shift clocks in phase")
    lines.append(f"  always #{half} begin")
    for name in clocks:
        lines.append(f"    {name} = ~{name};")
    lines.append("  end")
    lines.append("")
    lines.append("  // Apply a bit in the high phase and sample in the low phase, clear of either latch's edge")
    lines.append("  initial begin")
    lines.append(f'    $readmemb("{stimulus_path}", stimulus);')
    lines.append(f'    response = $fopen("{response_path}", "w");')
    lines.append("    scan_in = '0;")
    lines.append(f"    #{half};")
    lines.append(f"    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin")
    lines.append(f"      #{quarter} scan_in = stimulus[cycle];")
    lines.append(f"      #{half} $fdisplay(response, \"%b\", scan_out);")
    lines.append(f"      #{quarter};")
    lines.append("    end")
    lines.append('    $fdisplay(response, "end");')
    lines.append("    $fclose(response);")
    lines.append("    $finish;")
    lines.append("  end")
    lines.append("endmodule")
    Path(path).write_text("\n".join(lines) + "\n")


def compare(sent, received, length, inverting):
    """Return the first mismatch of a chain's output against its input delayed by length, or None."""
    flip = 1 if inverting else 0
    for cycle in range(length, length + len(sent)):
        if cycle >= len(received):
            return f"no sample at cycle {cycle}"
        expected = sent[cycle - length] ^ flip
        if received[cycle] != str(expected):
            return f"cycle {cycle} shows {received[cycle]}, expected {expected}"
    return None


def arrival(sent, received):
    """Find the delay and polarity at which a chain's output repeats its input, or None."""
    for delay in range(0, len(received) - len(sent) + 1):
        window = received[delay:delay + len(sent)]
        if any(bit not in "01" for bit in window):
            continue
        for flip in (0, 1):
            if all(int(bit) == value ^ flip for bit, value in zip(window, sent)):
                return delay, bool(flip)
    return None


def main():
    parser = argparse.ArgumentParser(description="Shift a pattern through every scan chain of a netlist.")
    parser.add_argument("--top", required=True, help="module that holds the scan ports")
    parser.add_argument("--netlist", action="append", required=True, help="netlist file, once for each level")
    parser.add_argument("--cells", required=True, help="folder with the cell models and their summary")
    parser.add_argument("--model", action="append", default=[], help="macro model or package, in compile order")
    parser.add_argument("--work", required=True)
    parser.add_argument("--timeout", type=int, default=3600, help="seconds the simulation may take")
    arguments = parser.parse_args()

    simulator = os.environ.get("SIMULATOR", "")
    work = Path(arguments.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    misses = []

    # Read the netlists and the cells
    try:
        for path in arguments.netlist + arguments.model:
            if not Path(path).is_file():
                raise RuntimeError(f"{path} is missing")
        cells_path = Path(arguments.cells) / "cells.json"
        models_path = Path(arguments.cells) / "cells.v"
        if not cells_path.is_file() or not models_path.is_file():
            raise RuntimeError(f"no cell models in {arguments.cells}")
        if not simulator:
            raise RuntimeError("SIMULATOR is not set")
        cells = json.loads(cells_path.read_text())

        # Copy the netlists first, since a flow may rewrite them while this runs
        netlists = []
        for index, path in enumerate(arguments.netlist):
            copy = work / f"netlist{index}_{Path(path).name}"
            shutil.copyfile(path, copy)
            netlists.append(copy)
        modules = read_netlists(netlists)
        if arguments.top not in modules:
            raise RuntimeError(f"no module {arguments.top} in the netlists")
        top = modules[arguments.top]
        for port in ("scan_in", "scan_out", "scan_en", "test_mode"):
            if port not in top.ports:
                raise RuntimeError(f"{arguments.top} has no port {port}")
        leaves, assigns = flatten(modules, arguments.top)
    except (RuntimeError, NetlistError, OSError, ValueError) as error:
        say(f"MISS {error}")
        say("FAIL")
        return 1
    say(f"{arguments.top}: {len(leaves)} cells from {', '.join(arguments.netlist)}")

    # Trace every chain
    modeled = defined_modules(arguments.model)
    graph = Graph(leaves, assigns, cells, modeled)
    if graph.unknown:
        say(f"MISS cells without a model: {' '.join(sorted(graph.unknown))}")
        say("FAIL")
        return 1
    outputs = set(top.port_bits("scan_out"))
    chains = len(top.port_bits("scan_in"))
    if chains == 0:
        misses.append(f"{arguments.top} has no scan chain")
    traced = {}
    groups = {}
    for chain in range(chains):
        try:
            flops, latches, inverting, end, paths, elements = trace_chain(graph, chain, outputs)
        except ValueError as error:
            misses.append(f"chain {chain} {error}")
            say(f"chain {chain}: {error}")
            continue
        if end != f"scan_out[{chain}]":
            misses.append(f"chain {chain} ends on {end}")
            say(f"chain {chain}: ends on {end}")
            continue
        group = chain_group(paths, arguments.top)
        traced[chain] = (flops, inverting)
        groups.setdefault(group, []).append(chain)
        clocks = sorted({graph.clock_root(index) for kind, index in elements if kind == "scan_flop"})
        say(f"chain {chain}: {flops} flops and {latches} latches in {group} on {' '.join(clocks) or 'no clock'}, "
            f"{'inverting' if inverting else 'not inverting'}")
        for gap in lockup_gaps(graph, elements, arguments.top) + partition_ends(graph, elements, arguments.top):
            misses.append(f"chain {chain} {gap}")
            say(f"chain {chain}: {gap}")

    # Shift the patterns
    longest = max((flops for flops, _ in traced.values()), default=0)
    length = longest + 160
    cycles = length + longest + 4
    sent = [pattern(chain, length) for chain in range(chains)]
    stimulus = work / "stimulus.txt"
    response = work / "response.txt"
    with open(stimulus, "w") as handle:
        for cycle in range(cycles):
            bits = [sent[chain][cycle] if cycle < length else 0 for chain in range(chains)]
            handle.write("".join(str(bit) for bit in reversed(bits)) + "\n")
    bench = work / "scan_shift_bench.sv"
    write_bench(bench, arguments.top, top, chains, stimulus, response, cycles)
    empty = sorted({cell for cell, _, pins in leaves if cell not in cells and cell not in modeled})
    physical = work / "physical_cells.v"
    physical.write_text("".join(f"module {cell} ();\nendmodule\n" for cell in empty))
    files = work / "files.f"
    sources = [models_path, physical] + [Path(path) for path in arguments.model] + netlists + [bench]
    write_file_list(files, sources)
    say(f"shifting {length} bits through {chains} chains, {cycles} cycles at {SHIFT_PERIOD_NS} ns")
    if response.exists():
        response.unlink()
    try:
        run_simulator(simulator, files, "scan_shift_bench", work / "simulation.log", arguments.timeout, say)
        lines = response.read_text().split()
        if not lines or lines[-1] != "end" or len(lines) != cycles + 1:
            raise RuntimeError(f"the response holds {max(len(lines) - 1, 0)} of {cycles} samples")
        if any(len(line) != chains for line in lines[:-1]):
            raise RuntimeError("a sample has the wrong width")
    except (RuntimeError, SimulationError, OSError) as error:
        say(f"MISS {error}")
        say("FAIL")
        return 1

    # Compare each chain's output with its input
    for chain in range(chains):
        received = "".join(line[chains - 1 - chain] for line in lines[:-1])
        seen = arrival(sent[chain], received)
        seen_text = "never arrives" if seen is None else \
            f"arrives after {seen[0]} cycles{', inverted' if seen[1] else ''}"
        if chain not in traced:
            say(f"chain {chain}: {seen_text}")
            continue
        flops, inverting = traced[chain]
        problem = compare(sent[chain], received, flops, inverting)
        if problem:
            misses.append(f"chain {chain} of {flops} flops: {problem}, {seen_text}")
            say(f"chain {chain}: {flops} flops, {seen_text}, {problem}")
        else:
            say(f"chain {chain}: {flops} flops, {seen_text}")

    # Hold the lengths to the limits
    for chain, (flops, _) in sorted(traced.items()):
        if flops > CHAIN_MAX:
            misses.append(f"chain {chain} holds {flops} flops, over {CHAIN_MAX}")
        if flops == 0:
            misses.append(f"chain {chain} holds no flop")

    # A top's own chains may differ in length, a partition's may not
    hierarchical = any(cell in modules for cell, _, _ in top.instances)
    for group, members in sorted(groups.items()):
        lengths = [traced[chain][0] for chain in members]
        say(f"{group}: {len(members)} chains of {min(lengths)} to {max(lengths)} flops")
        bound = group != "mixed" and not (hierarchical and group == arguments.top)
        if bound and max(lengths) - min(lengths) > LANE_SPREAD:
            misses.append(f"the chains of {group} differ by {max(lengths) - min(lengths)} flops, over {LANE_SPREAD}")
    if "mixed" in groups:
        misses.append(f"chains {' '.join(map(str, groups['mixed']))} mix partitions")

    for miss in misses:
        say(f"MISS {miss}")
    if misses:
        say(f"FAIL, {len(misses)} misses")
        return 1
    say(f"PASS, {chains} chains")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:
        say(f"MISS the check crashed: {error!r}")
        say("FAIL")
        sys.exit(1)
