#!/usr/bin/env python3
# Flat timing across the hierarchy

import argparse
import os
import re
import shlex
import subprocess
import sys
from pathlib import Path

SKEW_LIMIT_PS = 100.0
MODES = ("func", "shift", "capture", "mbist")
SESSION = Path(__file__).resolve().parent / "flat_timing.tcl"


def say(text):
    print(f"flat_timing: {text}", flush=True)


def run_session(template, environment, log, timeout):
    for field in ("%SCRIPT%", "%LOG%"):
        if field not in template:
            raise RuntimeError(f"the timing command lacks {field}")
    command = template.replace("%SCRIPT%", shlex.quote(str(SESSION))).replace("%LOG%", shlex.quote(str(log)))
    with open(f"{log}.out", "w") as handle:
        try:
            result = subprocess.run(command, shell=True, env=environment, stdout=handle, stderr=subprocess.STDOUT,
                                    timeout=timeout)
        except subprocess.TimeoutExpired:
            raise RuntimeError(f"the session ran past {timeout} s")
    if result.returncode != 0:
        reasons = re.findall(r"^flat_timing: MISS (.*)$", Path(f"{log}.out").read_text(errors="replace"), re.M)
        reason = reasons[0] if reasons else f"see {log}.out"
        raise RuntimeError(f"the session exited with {result.returncode}: {reason}")


def read_results(path):
    results = {}
    skews = {}
    lines = Path(path).read_text().splitlines() if Path(path).is_file() else []
    if not lines or lines[-1] != "end ok":
        raise RuntimeError(f"{path} is incomplete")
    for line in lines[:-1]:
        match = re.fullmatch(r"skew_ps (\S+) (-?[0-9.]+) ([0-9]+) (\S+) (\S+)", line)
        if match:
            skews[match.group(1)] = (float(match.group(2)), int(match.group(3)), match.group(4), match.group(5))
            continue
        match = re.fullmatch(r"(\w+) (-?[0-9.]+|[-+]?inf)", line)
        if not match:
            raise RuntimeError(f"{path}: unparsed line: {line}")
        results[match.group(1)] = float(match.group(2))
    for key in ("lanes", "unannotated_drivers", "setup_wns_ps", "setup_tns_ps", "hold_wns_ps"):
        if key not in results:
            raise RuntimeError(f"{path} gives no {key}")
    return results, skews


def main():
    parser = argparse.ArgumentParser(description="Time the top with its lanes flat, in every mode at both corners.")
    parser.add_argument("--top", default="pss_top")
    parser.add_argument("--lane", default="pss_lane")
    parser.add_argument("--lanes", type=int, default=8, help="instances of the lane")
    parser.add_argument("--netlist", action="append", required=True, help="netlist of a level")
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--corner", action="append", nargs=4, required=True,
                        metavar=("NAME", "TOP_SPEF", "LANE_SPEF", "LIBERTY_LIST"),
                        help="a corner, its parasitics and a file that lists its Liberty files")
    parser.add_argument("--mode", action="append", choices=MODES, help="default: every mode")
    parser.add_argument("--work", required=True)
    parser.add_argument("--timeout", type=int, default=1800, help="seconds a session may take")
    arguments = parser.parse_args()

    template = os.environ.get("TIMER", "")
    modes = arguments.mode or list(MODES)
    work = Path(arguments.work).resolve()
    work.mkdir(parents=True, exist_ok=True)

    # Check the inputs before any session
    missing = []
    corners = []
    for name, top_spef, lane_spef, list_file in arguments.corner:
        libraries = Path(list_file).read_text().split() if Path(list_file).is_file() else []
        if not libraries:
            missing.append(f"{list_file} (no Liberty files)")
        corners.append((name, top_spef, lane_spef, libraries))
        missing += [path for path in [top_spef, lane_spef] + libraries if not Path(path).is_file()]
    missing += [path for path in arguments.netlist + [arguments.sdc] if not Path(path).is_file()]
    if not template:
        missing.append("TIMER (the timing command)")
    if missing:
        for path in missing:
            say(f"MISS {path} is missing")
        say("FAIL")
        return 1

    # Time each mode and corner in a session of its own
    misses = []
    table = []
    for mode in modes:
        for name, top_spef, lane_spef, libraries in corners:
            folder = work / f"{mode}_{name}"
            folder.mkdir(parents=True, exist_ok=True)
            results_path = folder / "results.txt"
            if results_path.exists():
                results_path.unlink()
            environment = dict(os.environ)
            environment.update({
                "FLAT_MODE": mode, "FLAT_CORNER": name, "FLAT_TOP": arguments.top, "FLAT_LANE": arguments.lane,
                "FLAT_LANE_COUNT": str(arguments.lanes), "FLAT_LIBS": " ".join(libraries),
                "FLAT_NETLISTS": " ".join(str(Path(path).resolve()) for path in arguments.netlist),
                "FLAT_TOP_SPEF": str(Path(top_spef).resolve()), "FLAT_LANE_SPEF": str(Path(lane_spef).resolve()),
                "FLAT_SDC": str(Path(arguments.sdc).resolve()), "FLAT_RESULTS": str(results_path),
                "FLAT_REPORTS": str(folder),
            })
            say(f"timing {mode} at {name}")
            try:
                run_session(template, environment, folder / "session.log", arguments.timeout)
                results, skews = read_results(results_path)
            except (RuntimeError, OSError) as error:
                misses.append(f"{mode} at {name}: {error}")
                say(f"{mode} at {name}: {error}")
                continue
            setup = results["setup_wns_ps"]
            hold = results["hold_wns_ps"]
            say(f"{mode} at {name}: setup WNS {setup:.1f} ps, TNS {results['setup_tns_ps']:.1f} ps, "
                f"hold WNS {hold:.1f} ps, {int(results['unannotated_drivers'])} drivers without parasitics")
            worst_skew = None
            for clock, (skew, count, earliest, latest) in sorted(skews.items()):
                say(f"{mode} at {name}: {clock} arrives over {skew:.1f} ps at {count} registers, "
                    f"earliest {earliest}, latest {latest}")
                worst_skew = skew if worst_skew is None else max(worst_skew, skew)
                if skew > SKEW_LIMIT_PS:
                    misses.append(f"{mode} at {name}: {clock} skew {skew:.1f} ps, over {SKEW_LIMIT_PS:.0f}")
            if not skews:
                misses.append(f"{mode} at {name}: no clock reaches a register")
            if setup < 0:
                misses.append(f"{mode} at {name}: setup WNS {setup:.1f} ps")
            if hold < 0:
                misses.append(f"{mode} at {name}: hold WNS {hold:.1f} ps")
            if results["unannotated_drivers"] > 0:
                misses.append(f"{mode} at {name}: {int(results['unannotated_drivers'])} drivers without parasitics")
            table.append((mode, name, setup, results["setup_tns_ps"], hold, worst_skew))

    # Print the table
    say(f"{'mode':8} {'corner':8} {'setup WNS':>10} {'setup TNS':>12} {'hold WNS':>10} {'skew':>8}")
    for mode, name, setup, tns, hold, skew in table:
        skew_text = "-" if skew is None else f"{skew:.1f}"
        say(f"{mode:8} {name:8} {setup:10.1f} {tns:12.1f} {hold:10.1f} {skew_text:>8}")
    for miss in misses:
        say(f"MISS {miss}")
    if misses:
        say(f"FAIL, {len(misses)} misses")
        return 1
    say(f"PASS, {len(table)} sessions")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:
        say(f"MISS the check crashed: {error!r}")
        say("FAIL")
        sys.exit(1)
