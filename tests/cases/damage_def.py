#!/usr/bin/env python3
# Faults planted in a DEF copy

import argparse
import re
import sys


def section(lines, name):
    """Return the first and last line index of a DEF section's body."""
    start = next(index for index, line in enumerate(lines) if line.split()[:1] == [name])
    end = next(index for index in range(start, len(lines)) if lines[index].split()[:2] == ["END", name])
    return start + 1, end


def units(lines):
    return float(next(line.split()[3] for line in lines if line.startswith("UNITS")))


def main():
    parser = argparse.ArgumentParser(description="Write a copy of a DEF with one fault.")
    parser.add_argument("case", choices=["lane-moved", "pin-moved", "track-freed", "strap-on-track",
                                         "slvt-cells", "hold-buffers", "outline-grown"])
    parser.add_argument("source")
    parser.add_argument("output")
    arguments = parser.parse_args()
    with open(arguments.source) as handle:
        lines = handle.readlines()
    scale = units(lines)

    if arguments.case == "lane-moved":
        # Move the second lane of the south row 30 um east
        start, end = section(lines, "COMPONENTS")
        for index in range(start, end):
            if re.match(r"\s*- u_lane1 ", lines[index]):
                break
        else:
            raise SystemExit("damage: no u_lane1")
        while "PLACED" not in lines[index] and "FIXED" not in lines[index]:
            index += 1
        lines[index] = re.sub(r"\( (-?\d+) ", lambda match: f"( {int(match.group(1)) + int(30 * scale)} ",
                              lines[index], count=1)
    elif arguments.case == "pin-moved":
        # Put a pixel pin on the south edge
        start, end = section(lines, "PINS")
        index = next(index for index in range(start, end) if re.match(r"\s*- pix_valid ", lines[index]))
        while "PLACED" not in lines[index] and "FIXED" not in lines[index]:
            index += 1
        lines[index] = re.sub(r"\( (-?\d+) (-?\d+) \) \w+", r"( \1 0 ) N", lines[index], count=1)
    elif arguments.case == "track-freed":
        # Drop one blockage of a reserved track
        start, end = section(lines, "BLOCKAGES")
        index = next(index for index in range(start, end) if "LAYER M7" in lines[index])
        del lines[index + 10]
    elif arguments.case == "strap-on-track":
        # Lay a supply rectangle over the first reserved track
        start, end = section(lines, "BLOCKAGES")
        first = next(line for line in lines[start:end] if "LAYER M7" in line)
        x1, _, x2, _ = [int(value) for value in re.findall(r"-?\d+", first.split("RECT")[1])]
        start, end = section(lines, "SPECIALNETS")
        index = next(index for index in range(start, end) if lines[index].lstrip().startswith("- "))
        while not lines[index].rstrip().endswith(";"):
            index += 1
        lines[index] = lines[index].rstrip()[:-1] + f"\n      + RECT M7 ( {x1} 1000 ) ( {x2} 5000 ) ;\n"
    elif arguments.case in ("slvt-cells", "hold-buffers"):
        start, end = section(lines, "COMPONENTS")
        changed = 0
        for index in range(start, end):
            match = re.match(r"(\s*- )(\S+) (\S+_ASAP7_75t_)(L|SL)\b", lines[index])
            if not match or match.group(3).startswith(("TAPCELL", "FILLER", "DECAP")):
                continue
            if arguments.case == "slvt-cells" and changed % 2 == 0:
                # Turn every other LVT cell into its SLVT twin
                lines[index] = lines[index].replace(f"{match.group(3)}L ", f"{match.group(3)}SL ", 1)
            elif arguments.case == "hold-buffers" and changed % 6 == 0:
                # Name every sixth cell as a hold buffer
                lines[index] = f"{match.group(1)}hold{900000 + changed} " + lines[index][match.end(2) + 1:]
            changed += 1
        if not changed:
            raise SystemExit("damage: no cells changed")
    else:
        # Widen the rows by a tenth
        for index, line in enumerate(lines):
            if line.startswith("ROW "):
                words = line.split()
                words[7] = str(int(int(words[7]) * 1.1))
                lines[index] = " ".join(words) + "\n"
    with open(arguments.output, "w") as handle:
        handle.writelines(lines)
    print(f"damage: wrote {arguments.output} with {arguments.case}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
