#!/usr/bin/env python3
# Macro Liberty without power
"""Copy macro Liberty files without their power groups."""

import argparse
import pathlib
import re
import sys

# The kit's views charge energy on every clock edge and a leakage figure, both of which would add to the
# fixed power that the IR analysis carries for each macro. Everything else is copied byte for byte.
POWER_GROUPS = ("internal_power", "leakage_power", "power_lut_template")
POWER_ATTRIBUTES = ("cell_leakage_power",)


def skip_string(text, index):
    end = index + 1
    while end < len(text):
        if text[end] == "\\":
            end += 2
            continue
        if text[end] == '"':
            return end + 1
        end += 1
    raise ValueError("unterminated string")


def group_end(text, start):
    """Index just past the brace that closes the group opened at or after start."""
    depth = 0
    index = start
    while index < len(text):
        char = text[index]
        if char == '"':
            index = skip_string(text, index)
            continue
        if text.startswith("/*", index):
            index = text.index("*/", index) + 2
            continue
        if char == "{":
            depth += 1
        elif char == "}":
            depth -= 1
            if depth == 0:
                return index + 1
        index += 1
    raise ValueError("unbalanced braces")


def strip_power(text):
    group = re.compile(r"^[ \t]*(%s)\s*\([^)]*\)\s*\{" % "|".join(POWER_GROUPS), re.M)
    attribute = re.compile(r"^[ \t]*(%s)\s*:[^;\n]*;[ \t]*\n" % "|".join(POWER_ATTRIBUTES), re.M)
    removed = 0
    kept = []
    position = 0
    while True:
        found = group.search(text, position)
        if not found:
            break
        end = group_end(text, found.end() - 1)
        if end < len(text) and text[end] == "\n":
            end += 1
        kept.append(text[position:found.start()])
        position = end
        removed += 1
    kept.append(text[position:])
    text, count = attribute.subn("", "".join(kept))
    return text, removed + count


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("output", type=pathlib.Path, help="folder for the copies")
    parser.add_argument("libs", nargs="+", type=pathlib.Path, help="kit Liberty files")
    args = parser.parse_args()

    args.output.mkdir(parents=True, exist_ok=True)
    for lib in args.libs:
        text, removed = strip_power(lib.read_text())
        if removed == 0:
            sys.exit(f"macro_libs: {lib} has no power group, so the kit is not the one expected")
        target = args.output / lib.name
        temporary = target.with_suffix(".tmp")
        temporary.write_text(text)
        temporary.replace(target)
        print(f"macro_libs: {target} written, {removed} power entries removed")


if __name__ == "__main__":
    main()
