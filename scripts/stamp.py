#!/usr/bin/env python3
# Stage content stamps
"""Usage: stamp.py STAMP --inputs FILE.. [--vars TEXT] [--outputs FILE..] -- COMMAND"""

import hashlib
import json
import pathlib
import subprocess
import sys


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


def parse(argv):
    if "--" not in argv:
        sys.exit("stamp: the command must follow --")
    split = argv.index("--")
    words, command = argv[:split], argv[split + 1:]
    if not words or not command:
        sys.exit(__doc__)
    options = {"stamp": pathlib.Path(words[0]), "--inputs": [], "--vars": [], "--outputs": []}
    current = None
    for word in words[1:]:
        if word in ("--inputs", "--vars", "--outputs"):
            current = word
        elif current is None:
            sys.exit(f"stamp: unexpected word {word!r}")
        else:
            options[current].append(word)
    return options, " ".join(command)


def main():
    # Hash the inputs' content, never their dates, since the build folder outlives checkouts
    options, command = parse(sys.argv[1:])
    stamp = options["stamp"]
    stage = stamp.name.removesuffix(".stamp")

    missing = [name for name in options["--inputs"] if not pathlib.Path(name).is_file()]
    if missing:
        sys.exit(f"stamp: {stage} is missing its inputs: {' '.join(missing)}")
    inputs = {name: digest(name) for name in sorted(set(options["--inputs"]))}
    variables = " ".join(options["--vars"])
    total = hashlib.sha256(json.dumps([inputs, variables], sort_keys=True).encode()).hexdigest()

    try:
        before = json.loads(stamp.read_text())
    except (OSError, ValueError):
        before = {}
    outputs_there = all(pathlib.Path(name).is_file() for name in options["--outputs"])
    if before.get("hash") == total and outputs_there:
        print(f"stamp: {stage} is up to date ({total[:12]})")
        return

    if not before:
        print(f"stamp: {stage} has no stamp, running")
    elif not outputs_there:
        print(f"stamp: {stage} lacks an output, running")
    else:
        changed = [name for name in inputs if before.get("inputs", {}).get(name) != inputs[name]]
        if before.get("vars") != variables:
            changed.append("settings")
        print(f"stamp: {stage} changed in {' '.join(changed) or 'its input list'}, running")

    # Drop the stamp first, so that a stage that stops half way is run again
    stamp.parent.mkdir(parents=True, exist_ok=True)
    stamp.unlink(missing_ok=True)
    result = subprocess.run(["bash", "-eo", "pipefail", "-c", command])
    if result.returncode != 0:
        sys.exit(f"stamp: {stage} failed with exit code {result.returncode}")
    absent = [name for name in options["--outputs"] if not pathlib.Path(name).is_file()]
    if absent:
        sys.exit(f"stamp: {stage} left no {' '.join(absent)}")
    record = {"hash": total, "inputs": inputs, "vars": variables}
    stamp.write_text(json.dumps(record, indent=1, sort_keys=True) + "\n")
    print(f"stamp: {stage} done ({total[:12]})")


if __name__ == "__main__":
    main()
