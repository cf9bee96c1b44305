#!/usr/bin/env python3
# Macro Liberty copy test
"""Check that each macro Liberty copy differs from the kit's file only in power."""

import argparse
import pathlib
import re
import sys
import tempfile

POWER_GROUPS = {"internal_power", "leakage_power", "power_lut_template"}
POWER_ATTRIBUTES = {"cell_leakage_power"}

TOKEN = re.compile(r'\s+|/\*.*?\*/|\\\n|"(?:\\.|[^"\\])*"|[{}();:,]|[^\s{}();:,"]+', re.S)


def tokens(text):
    for match in TOKEN.finditer(text):
        token = match.group(0)
        if token.isspace() or token.startswith("/*") or token == "\\\n":
            continue
        yield token
    yield None


class Parser:
    def __init__(self, text):
        self.stream = tokens(text)
        self.look = next(self.stream)

    def take(self, expected=None):
        token = self.look
        if expected is not None and token != expected:
            raise ValueError(f"expected {expected!r}, found {token!r}")
        self.look = next(self.stream)
        return token

    def statement(self):
        name = self.take()
        if self.look == ":":
            self.take(":")
            value = []
            while self.look not in (";", "}", None):
                value.append(self.take())
            if self.look == ";":
                self.take(";")
            return ("attribute", name, tuple(value))
        self.take("(")
        arguments = []
        while self.look != ")":
            arguments.append(self.take())
        self.take(")")
        if self.look == "{":
            self.take("{")
            body = []
            while self.look != "}":
                body.append(self.statement())
            self.take("}")
            return ("group", name, tuple(arguments), tuple(body))
        if self.look == ";":
            self.take(";")
        return ("complex", name, tuple(arguments))

    def library(self):
        tree = self.statement()
        if self.look is not None:
            raise ValueError(f"text after the library group: {self.look!r}")
        return tree


def without_power(node):
    if node[0] != "group":
        return node
    body = []
    for child in node[3]:
        if child[0] == "group" and child[1] in POWER_GROUPS:
            continue
        if child[0] == "attribute" and child[1] in POWER_ATTRIBUTES:
            continue
        body.append(without_power(child))
    return (node[0], node[1], node[2], tuple(body))


def power_left(node):
    if node[0] == "attribute" and node[1] in POWER_ATTRIBUTES:
        return 1
    if node[0] != "group":
        return 0
    own = 1 if node[1] in POWER_GROUPS else 0
    return own + sum(power_left(child) for child in node[3])


def first_difference(left, right, path="library"):
    if left[:2] != right[:2] or left[0] != "group":
        return None if left == right else f"{path}: {left[:3]} against {right[:3]}"
    if left[2] != right[2]:
        return f"{path}/{left[1]}: arguments {left[2]} against {right[2]}"
    here = f"{path}/{left[1]}({','.join(left[2])})"
    for index, (one, two) in enumerate(zip(left[3], right[3])):
        found = first_difference(one, two, here)
        if found:
            return found
    if len(left[3]) != len(right[3]):
        return f"{here}: {len(left[3])} entries against {len(right[3])}"
    return None


# Compare the parsed trees, the kit's without its power entries
def compare(kit_text, copy_text):
    kit = Parser(kit_text).library()
    copy = Parser(copy_text).library()
    left = power_left(copy)
    if left:
        return f"the copy still holds {left} power entries"
    if power_left(kit) == 0:
        return "the kit's file holds no power, so nothing was tested"
    return first_difference(without_power(kit), copy)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--kit", type=pathlib.Path, required=True, help="folder of the kit's Liberty files")
    parser.add_argument("copies", nargs="+", type=pathlib.Path)
    args = parser.parse_args()

    passed = 0
    failed = 0

    def result(name, fault, expect_fault):
        nonlocal passed, failed
        good = (fault is not None) == expect_fault
        if good:
            passed += 1
        else:
            failed += 1
        verdict = "ok" if good else "FAIL"
        print(f"{verdict:4}  {name}: {fault or 'no difference beyond power'}")

    for copy in args.copies:
        kit = args.kit / copy.name
        if not kit.is_file() or not copy.is_file():
            print(f"FAIL  {copy.name}: missing {kit if not kit.is_file() else copy}")
            failed += 1
            continue
        kit_text = kit.read_text()
        copy_text = copy.read_text()
        result(f"{copy.name} against the kit", compare(kit_text, copy_text), False)

        # Damage the timing of one arc
        slower = re.sub(r'"0\.218, 0\.218"|"0\.1[0-9]+, 0\.1[0-9]+"',
                        lambda m: m.group(0).replace("0.", "0.9", 1), copy_text, count=1)
        if slower == copy_text:
            slower = copy_text.replace("capacitance : 0.005", "capacitance : 0.006", 1)
        result(f"{copy.name} with a changed timing value", compare(kit_text, slower), True)

        # Keep one internal power group
        with tempfile.TemporaryDirectory() as folder:
            kept = pathlib.Path(folder) / copy.name
            marker = re.search(r"\n(\s*)direction : input;\n", copy_text)
            group = (f"\n{marker.group(1)}internal_power(){{\n{marker.group(1)}    rise_power(scalar) "
                     f"{{ values (\"1.0\"); }}\n{marker.group(1)}}}")
            kept.write_text(copy_text[:marker.end() - 1] + group + copy_text[marker.end() - 1:])
            result(f"{copy.name} with a power group left in", compare(kit_text, kept.read_text()), True)

    print(f"{passed} passed, {failed} failed")
    sys.exit(1 if failed or not passed else 0)


if __name__ == "__main__":
    main()
