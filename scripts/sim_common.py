# Simulation support

import os
import re
import shlex
import signal
import subprocess
from pathlib import Path


class SimulationError(Exception):
    pass


def defined_modules(paths):
    """Return the names of the modules that the given source files define."""
    names = set()
    for path in paths:
        names.update(re.findall(r"^\s*module\s+(\w+)", Path(path).read_text(), re.M))
    return names


def write_file_list(path, sources):
    Path(path).write_text("".join(f"{Path(source).resolve()}\n" for source in sources))


def run_simulator(template, files, top, log, timeout, report):
    """Run the simulator command, whose %FILES%, %TOP% and %SEED% are filled in here."""
    if not template:
        raise SimulationError("SIMULATOR is not set")
    for field in ("%FILES%", "%TOP%", "%SEED%"):
        if field not in template:
            raise SimulationError(f"the simulator command lacks {field}")
    command = template.replace("%FILES%", shlex.quote(str(files))).replace("%TOP%", top).replace("%SEED%", "1")
    report(f"simulating: {command}")
    # Run it in a group of its own, so that a time-out stops the simulator and not only the shell
    with open(log, "w") as handle:
        process = subprocess.Popen(command, shell=True, stdout=handle, stderr=subprocess.STDOUT,
                                   start_new_session=True)
        try:
            returncode = process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            raise SimulationError(f"the simulation ran past {timeout} s, see {log}")
    if returncode != 0:
        raise SimulationError(f"the simulator exited with {returncode}, see {log}")
