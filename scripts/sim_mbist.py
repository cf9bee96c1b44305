#!/usr/bin/env python3
# Memory BIST simulation on the block netlists

import argparse
import os
import queue
import re
import shlex
import shutil
import signal
import subprocess
import sys
import threading
import time
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from sim_common import SimulationError, defined_modules, write_file_list  # noqa: E402
from sim_netlist import NetlistError, read_netlists  # noqa: E402

LANES = 8
LANE_MACROS = 10
MACRO_CELLS = {"fakeram_256x64": 8, "fakeregfile_64x64": 2}
CYCLE_LIMIT = 20_000
STATES = {0: "idle", 1: "waiting", 2: "running", 3: "done", 4: "aborted"}
DONE = 3
RUNS = (1, 2)
BENCH = Path(__file__).resolve().parent / "sim_mbist_bench.sv"

LINE = re.compile(r"mbist: (.*)")
PERIODS = re.compile(r"periods clk ([\d.]+) ns pclk ([\d.]+) ns tck ([\d.]+) ns")
IDCODE_LINE = re.compile(r"idcode 0x(\w+)")
BEFORE = re.compile(r"before response 0x(\w+)")
START = re.compile(r"start run (\d) cycle (\d+)")
POLL = re.compile(r"poll run (\d) cycle (\d+) response 0x(\w+)")
FAULT = re.compile(r"fault lane (\d+) macro (\d+) address (\d+) bit (\d+) value (\d)")
RECORD = re.compile(r"record run (\d) lane (\d+) macro (\d+) response 0x(\w+) expected 0x(\w+)")
END = re.compile(r"end cycle (\d+)")
ERROR = re.compile(r"error (.*)")

COMMENT = re.compile(r"//[^\n]*|/\*.*?\*/", re.S)
IDCODE_VALUE = re.compile(r"\b(?:localparam|parameter)\b[^;]*?\bIDCODE_VALUE\s*=\s*([^;]+);")
LITERAL = re.compile(r"(?:\d+)?\s*'[sS]?([hHdDbBoO])\s*([0-9a-fA-F_]+)|(\d[\d_]*)")


def say(text):
    print(f"sim_mbist: {text}", flush=True)


def value(text):
    """Read a hexadecimal field, or None where a bit is unknown."""
    return None if re.search(r"[^0-9a-fA-F]", text) else int(text, 16)


def decode(response):
    return {
        "state": response & 0x7,
        "select": (response >> 3) & 0x7F,
        "record": (response >> 10) & 0x1FFFF,
        "all_passed": (response >> 27) & 1,
        "spare": (response >> 28) & 0xF,
        "cycles": (response >> 32) & 0xFFFF,
    }


def describe(record):
    """Put a record into words: pass, fail at an address and bit, aborted or not done."""
    if record is None:
        return "unknown"
    done = (record >> 16) & 1
    aborted = (record >> 15) & 1
    failed = (record >> 14) & 1
    address = (record >> 6) & 0xFF
    bit = record & 0x3F
    if aborted:
        return "aborted"
    if not done:
        return "not done"
    if failed:
        return f"fail at address {address} (0x{address:02x}) bit {bit}"
    return "pass"


def package_idcode(paths):
    """Read IDCODE_VALUE from the design packages, which must agree on it."""
    found = {}
    for path in paths:
        text = COMMENT.sub("", Path(path).read_text())
        for match in IDCODE_VALUE.finditer(text):
            literal = LITERAL.fullmatch(match.group(1).strip())
            if not literal:
                raise ValueError(f"IDCODE_VALUE in {path} is not a number: {match.group(1).strip()}")
            if literal.group(3):
                found[path] = int(literal.group(3).replace("_", ""))
            else:
                base = {"h": 16, "d": 10, "b": 2, "o": 8}[literal.group(1).lower()]
                found[path] = int(literal.group(2).replace("_", ""), base)
    if not found:
        raise ValueError(f"no package gives IDCODE_VALUE ({', '.join(paths) or 'no --package given'})")
    if len(set(found.values())) > 1:
        raise ValueError("the packages disagree on IDCODE_VALUE: "
                         + ", ".join(f"0x{code:08x} in {path}" for path, code in found.items()))
    path, code = next(iter(found.items()))
    return code, path


def parse_fault(text):
    fields = [int(field, 0) for field in text.split(",")]
    if len(fields) != 5:
        raise argparse.ArgumentTypeError("give LANE,MACRO,ADDRESS,BIT,VALUE")
    lane, macro, address, bit, stuck = fields
    words = 256 if macro < 8 else 64
    if not (0 <= lane < LANES and 0 <= macro < LANE_MACROS and 0 <= address < words and 0 <= bit < 64
            and stuck in (0, 1)):
        raise argparse.ArgumentTypeError(f"no cell at {text}")
    return fields


def quiet_cpus(count):
    """Pick the allowed CPUs that were least busy over a short sample."""
    allowed = sorted(os.sched_getaffinity(0))

    def sample():
        busy = {}
        for line in Path("/proc/stat").read_text().splitlines():
            match = re.match(r"cpu(\d+) (.*)", line)
            if match:
                ticks = [int(field) for field in match.group(2).split()]
                busy[int(match.group(1))] = (sum(ticks) - ticks[3] - ticks[4], sum(ticks))
        return busy

    try:
        first = sample()
        time.sleep(0.5)
        second = sample()
        load = {cpu: (second[cpu][0] - first[cpu][0]) / max(second[cpu][1] - first[cpu][1], 1) for cpu in allowed}
        return sorted(sorted(allowed, key=lambda cpu: load[cpu])[:count])
    except (OSError, KeyError, ValueError):
        return allowed[:count]


def simulate(template, files, top, log, timeout, handle_line):
    """Run the simulator, hand each line of its output over as it comes, and stop it at the time limit."""
    if not template:
        raise SimulationError("SIMULATOR is not set")
    for field in ("%FILES%", "%TOP%", "%SEED%"):
        if field not in template:
            raise SimulationError(f"the simulator command lacks {field}")
    command = template.replace("%FILES%", shlex.quote(str(files))).replace("%TOP%", top).replace("%SEED%", "1")
    say(f"simulating: {command}")

    # Start it in its own process group, so that a time-out stops the simulator and not only its shell
    process = subprocess.Popen(command, shell=True, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                               errors="replace", start_new_session=True)
    lines = queue.Queue()

    def read():
        for line in process.stdout:
            lines.put(line)
        lines.put(None)

    reader = threading.Thread(target=read, daemon=True)
    reader.start()
    deadline = time.monotonic() + timeout
    with open(log, "w") as handle:
        while True:
            try:
                line = lines.get(timeout=max(deadline - time.monotonic(), 0.1))
            except queue.Empty:
                line = ""
            if line is None:
                break
            if line:
                handle.write(line)
                handle.flush()
                handle_line(line.rstrip("\n"))
            if time.monotonic() > deadline:
                os.killpg(process.pid, signal.SIGKILL)
                process.wait()
                raise SimulationError(f"the simulation ran past {timeout} s, see {log}")
    result = process.wait()
    if result != 0:
        raise SimulationError(f"the simulator exited with {result}, see {log}")


class Results:
    """What the bench printed, gathered as the simulation runs."""

    def __init__(self):
        self.periods = None
        self.idcode = None
        self.idcode_text = None
        self.before = None
        self.starts = {}
        self.polls = {run: [] for run in RUNS}
        self.fault = None
        self.records = {run: {} for run in RUNS}
        self.errors = []
        self.unparsed = []
        self.injection_off = []
        self.end = None

    def take(self, line):
        if "fault injection is off" in line:
            self.injection_off.append(line)
            return
        match = LINE.match(line)
        if not match:
            return
        text = match.group(1)
        if match := PERIODS.fullmatch(text):
            self.periods = [float(group) for group in match.groups()]
            say(f"periods: clk {self.periods[0]} ns (1.1 GHz), pclk {self.periods[1]} ns, "
                f"tck {self.periods[2]} ns, with zero-delay cells")
        elif match := IDCODE_LINE.fullmatch(text):
            self.idcode = value(match.group(1))
            self.idcode_text = match.group(1)
            say(f"IDCODE reads 0x{match.group(1)}")
        elif match := BEFORE.fullmatch(text):
            self.before = value(match.group(1))
        elif match := START.fullmatch(text):
            run = int(match.group(1))
            self.starts[run] = int(match.group(2))
            say(f"run {run}: MBIST_CMD start on all {LANES * LANE_MACROS} macros at core cycle {match.group(2)}")
        elif match := POLL.fullmatch(text):
            run = int(match.group(1))
            response = value(match.group(3))
            self.polls[run].append(response)
            if response is None:
                say(f"run {run}: poll {match.group(2)} cycles after the start reads 0x{match.group(3)}")
            else:
                fields = decode(response)
                say(f"run {run}: {STATES.get(fields['state'], fields['state'])}, "
                    f"{fields['cycles']} core cycles counted, {match.group(2)} since the start command")
        elif match := FAULT.fullmatch(text):
            self.fault = [int(group) for group in match.groups()]
            lane, macro, address, bit, stuck = self.fault
            say(f"run 2: stuck-at-{stuck} cell planted in lane {lane} macro {macro}, address {address} bit {bit}")
        elif match := RECORD.fullmatch(text):
            run, lane, macro = (int(group) for group in match.groups()[:3])
            self.records[run][(lane, macro)] = (value(match.group(4)), value(match.group(5)))
            count = len(self.records[run])
            if count % 20 == 0:
                say(f"run {run}: {count} of {LANES * LANE_MACROS} records read")
        elif match := END.fullmatch(text):
            self.end = int(match.group(1))
        elif match := ERROR.fullmatch(text):
            self.errors.append(match.group(1))
            say(f"bench: {match.group(1)}")
        else:
            self.unparsed.append(line)


def judge_run(run, results, fault, misses):
    """Check one run's end state, cycle count and every record against the model."""
    if not results.polls[run]:
        misses.append(f"run {run} was never polled")
        return
    last = results.polls[run][-1]
    if last is None:
        misses.append(f"run {run} ends with an unknown response")
        return
    fields = decode(last)
    if fields["state"] != DONE:
        misses.append(f"run {run} ends in state {STATES.get(fields['state'], fields['state'])}, not done")
        return
    cycles = fields["cycles"]
    if cycles >= CYCLE_LIMIT:
        misses.append(f"run {run} took {cycles:,} core cycles, under {CYCLE_LIMIT:,} allowed")
    say(f"run {run}: done in {cycles:,} core cycles (limit {CYCLE_LIMIT:,})")

    # Every record of every lane
    records = results.records[run]
    failing = []
    for lane in range(LANES):
        for macro in range(LANE_MACROS):
            where = f"run {run} lane {lane} macro {macro}"
            if (lane, macro) not in records:
                misses.append(f"{where}: record not read")
                continue
            response, expected = records[(lane, macro)]
            if response is None or expected is None:
                misses.append(f"{where}: unknown bits in the response or the expected record")
                continue
            answer = decode(response)
            planted = run == 2 and [lane, macro] == fault[:2]
            if answer["select"] != (lane << 4 | macro):
                misses.append(f"{where}: the response answers select 0x{answer['select']:02x}")
                continue
            if answer["state"] != DONE or answer["spare"] != 0:
                misses.append(f"{where}: the response shows state {answer['state']} "
                              f"and bits 31:28 0x{answer['spare']:x}")
            if describe(answer["record"]) != "pass":
                failing.append((lane, macro))
            if planted != describe(expected).startswith("fail"):
                misses.append(f"{where}: the model expects {describe(expected)}")
            if answer["record"] != expected:
                misses.append(f"{where}: {describe(answer['record'])}, the model gives {describe(expected)}")
            elif planted:
                say(f"{where}: {describe(answer['record'])}, as the model gives")
    passing = len(records) - len(failing)
    say(f"run {run}: {len(records)} records read, {passing} pass"
        + (f", failing: {' '.join(f'lane {lane} macro {macro}' for lane, macro in failing)}" if failing else ""))

    # The all-pass flag must agree with the records
    expected_all = run == 1
    if fields["all_passed"] != expected_all:
        misses.append(f"run {run}: the every-record-passed flag reads {fields['all_passed']}")


def main():
    parser = argparse.ArgumentParser(description="Run memory BIST on every macro of the block netlists.")
    parser.add_argument("--top", default="pss_top")
    parser.add_argument("--netlist", action="append", required=True, help="netlist file, once for each level")
    parser.add_argument("--cells", required=True, help="folder with the cell models")
    parser.add_argument("--package", action="append", default=[],
                        help="design package or reference model that the bench imports, in compile order")
    parser.add_argument("--model", action="append", default=[], help="macro model or package, in compile order")
    parser.add_argument("--bench", default=str(BENCH))
    parser.add_argument("--fault", type=parse_fault, default=[5, 7, 156, 37, 1],
                        help="stuck cell of the second run as LANE,MACRO,ADDRESS,BIT,VALUE")
    parser.add_argument("--threads", type=int, default=4, help="CPUs that the simulator may use")
    parser.add_argument("--work", required=True)
    parser.add_argument("--timeout", type=int, default=1800, help="seconds the simulation may take")
    arguments = parser.parse_args()

    simulator = os.environ.get("SIMULATOR", "")
    work = Path(arguments.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    misses = []

    # Read the netlists and check that every lane holds its ten macros
    try:
        for path in arguments.netlist + arguments.package + arguments.model + [arguments.bench]:
            if not Path(path).is_file():
                raise ValueError(f"{path} is missing")
        models = Path(arguments.cells) / "cells.v"
        if not models.is_file():
            raise ValueError(f"no cell models in {arguments.cells}")
        if not simulator:
            raise ValueError("SIMULATOR is not set")
        idcode, source = package_idcode(arguments.package)
        say(f"expecting IDCODE 0x{idcode:08x}, the IDCODE_VALUE of {source}")
        netlists = []
        for index, path in enumerate(arguments.netlist):
            copy = work / f"netlist{index}_{Path(path).name}"
            shutil.copyfile(path, copy)
            netlists.append(copy)
        modules = read_netlists(netlists)
        if arguments.top not in modules:
            raise ValueError(f"no module {arguments.top} in the netlists")
        lanes = sorted(name for cell, name, _ in modules[arguments.top].instances if cell == "pss_lane")
        if lanes != [f"u_lane{lane}" for lane in range(LANES)]:
            raise ValueError(f"{arguments.top} holds lanes {' '.join(lanes) or 'none'}, "
                             f"not u_lane0 to u_lane{LANES - 1}")
        if "pss_lane" not in modules:
            raise ValueError("no module pss_lane in the netlists")
        for cell, count in MACRO_CELLS.items():
            found = sum(1 for kind, _, _ in modules["pss_lane"].instances if kind == cell)
            if found != count:
                raise ValueError(f"pss_lane holds {found} {cell}, not {count}")

        # Give the cells without a model or a pin an empty module
        known = defined_modules([models] + arguments.model) | set(modules)
        empty = set()
        for module in modules.values():
            for cell, _, pins in module.instances:
                if cell not in known:
                    if any(pins.values()):
                        raise ValueError(f"cell {cell} has no model")
                    empty.add(cell)
        physical = work / "physical_cells.v"
        physical.write_text("".join(f"module {cell} ();\nendmodule\n" for cell in sorted(empty)))
    except (ValueError, NetlistError, OSError) as error:
        say(f"MISS {error}")
        say("FAIL")
        return 1
    say(f"{arguments.top} with {LANES} lanes and {LANES * LANE_MACROS} macros from {', '.join(arguments.netlist)}")

    # Write the fault of the second run for the bench
    lane, macro, address, bit, stuck = arguments.fault
    settings = work / "settings.sv"
    settings.write_text(
        "package mbist_bench_settings;\n"
        f"  localparam int FAULT_LANE = {lane};\n"
        f"  localparam int FAULT_MACRO = {macro};\n"
        f"  localparam int FAULT_ADDRESS = {address};\n"
        f"  localparam int FAULT_BIT = {bit};\n"
        f"  localparam bit FAULT_VALUE = 1'b{stuck};\n"
        "endpackage\n")
    files = work / "files.f"
    write_file_list(files, [models, physical] + [Path(path) for path in arguments.package + arguments.model]
                    + [settings] + netlists + [Path(arguments.bench)])

    # The simulator sizes its thread pool from the CPUs that it may use, so the affinity caps its threads
    cpus = quiet_cpus(max(arguments.threads, 1))
    os.sched_setaffinity(0, cpus)
    say(f"simulator limited to {len(cpus)} CPUs ({' '.join(map(str, cpus))})")

    # Simulate both runs
    results = Results()
    began = time.monotonic()
    try:
        simulate(simulator, files, "mbist_bench", work / "simulation.log", arguments.timeout, results.take)
    except (SimulationError, OSError) as error:
        say(f"MISS {error}")
        say("FAIL")
        return 1
    say(f"simulation took {time.monotonic() - began:.0f} s")

    # Check that the bench ran through and the TAP answered
    if results.end is None:
        misses.append("the bench did not reach its end")
    if results.periods is None:
        misses.append("the bench gave no clock periods")
    for line in results.unparsed:
        misses.append(f"unparsed line: {line}")
    for line in results.injection_off:
        misses.append(f"a macro model cannot take faults: {line}")
    for error in results.errors:
        misses.append(f"bench: {error}")
    if results.idcode_text is None:
        misses.append("the bench did not read IDCODE")
    elif results.idcode != idcode:
        misses.append(f"IDCODE reads 0x{results.idcode_text}, expected 0x{idcode:08x} from {source}")
    if results.before is None or decode(results.before)["state"] != 0:
        misses.append("MBIST is not idle after reset")
    if results.fault != arguments.fault:
        misses.append(f"the bench planted {results.fault}, not {arguments.fault}")

    # Check the records of both runs
    for run in RUNS:
        if run not in results.starts:
            misses.append(f"run {run} was never started")
            continue
        judge_run(run, results, arguments.fault, misses)

    for miss in misses:
        say(f"MISS {miss}")
    if misses:
        say(f"FAIL, {len(misses)} misses")
        return 1
    say(f"PASS, {LANES * LANE_MACROS} macros pass the clean run, and only lane {lane} macro {macro} fails "
        f"with its planted cell")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:
        say(f"MISS the check crashed: {error!r}")
        say("FAIL")
        sys.exit(1)
