#!/usr/bin/env python3
# Hand-off abstract of the top

import argparse
import fnmatch
import re
import sys
from pathlib import Path

METAL = re.compile(r"^M[0-9]+$")


def say(text):
    print(f"handoff_lef: {text}", flush=True)


def subtract(area, holes):
    """Rectangles that cover area less the holes, merged along x where their rows agree."""
    x1, y1, x2, y2 = area
    holes = [(max(a, x1), max(b, y1), min(c, x2), min(d, y2)) for a, b, c, d in holes]
    holes = [hole for hole in holes if hole[0] < hole[2] and hole[1] < hole[3]]
    edges = sorted({x1, x2, *[hole[0] for hole in holes], *[hole[2] for hole in holes]})
    starts = sorted(holes)
    active = []
    cursor = 0
    columns = []
    for left, right in zip(edges, edges[1:]):
        while cursor < len(starts) and starts[cursor][0] <= left:
            active.append(starts[cursor])
            cursor += 1
        active = [hole for hole in active if hole[2] > left]
        rows = []
        low = y1
        for bottom, top in sorted((hole[1], hole[3]) for hole in active):
            if bottom > low:
                rows.append((low, bottom))
            low = max(low, top)
        if low < y2:
            rows.append((low, y2))
        if columns and columns[-1][2] == left and columns[-1][3] == rows:
            columns[-1][2] = right
        else:
            columns.append([left, None, right, rows])
    return [(left, bottom, right, top) for left, _, right, rows in columns for bottom, top in rows]


def read_def(path):
    """Die, pins with their shapes in database units, and blockages by layer."""
    text = Path(path).read_text()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    pins_section = re.search(r"^PINS \d+ ;\n(.*?)^END PINS", text, re.M | re.S)
    if not units or not die or not pins_section:
        raise ValueError(f"{path} has no units, die area or pins")
    pins = {}
    for entry in re.split(r"\n(?=    - )", pins_section.group(1).strip("\n")):
        head = re.match(r"\s*- (\S+) \+ NET \S+(?: \+ SPECIAL)? \+ DIRECTION (\w+) \+ USE (\w+)", entry)
        if not head:
            raise ValueError(f"{path}: unparsed pin: {entry.splitlines()[0]}")
        shapes = []
        for port in entry.split("+ PORT")[1:]:
            place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", port)
            if not place:
                raise ValueError(f"{path}: pin {head.group(1)} has an unplaced port")
            x, y, orient = int(place.group(1)), int(place.group(2)), place.group(3)
            for layer, a, b, c, d in re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port):
                corners = [turn(int(a), int(b), orient), turn(int(c), int(d), orient)]
                xs = sorted(point[0] + x for point in corners)
                ys = sorted(point[1] + y for point in corners)
                shapes.append((layer, xs[0], ys[0], xs[1], ys[1]))
        pins[head.group(1)] = {"direction": head.group(2), "use": head.group(3), "shapes": sorted(shapes)}
    blockages = {}
    section = re.search(r"^BLOCKAGES \d+ ;\n(.*?)^END BLOCKAGES", text, re.M | re.S)
    for layer, a, b, c, d in re.findall(r"- LAYER (\S+)[^\n(]*RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)",
                                        section.group(1) if section else ""):
        blockages.setdefault(layer, []).append((int(a), int(b), int(c), int(d)))
    return int(units.group(1)), tuple(int(value) for value in die.groups()), pins, blockages


def turn(x, y, orient):
    return {"N": (x, y), "S": (-x, -y), "W": (-y, x), "E": (y, -x),
            "FN": (-x, y), "FS": (x, -y), "FW": (y, x), "FE": (-y, -x)}[orient]


def read_lef(path, dbu):
    """Macro outline, pins and obstructions of an abstract, in database units."""
    text = Path(path).read_text()
    macro = re.search(r"^MACRO (\S+)\n(.*?)^END \1\s*$", text, re.M | re.S)
    if not macro:
        raise ValueError(f"{path} holds no macro")
    body = macro.group(2)
    size = re.search(r"^\s*SIZE ([0-9.]+) BY ([0-9.]+) ;", body, re.M)
    foreign = re.search(r"^\s*FOREIGN (\S+) (-?[0-9.]+) (-?[0-9.]+) ;", body, re.M)
    origin = re.search(r"^\s*ORIGIN (-?[0-9.]+) (-?[0-9.]+) ;", body, re.M)
    if not size:
        raise ValueError(f"{path} gives no size")

    def units(value):
        return round(float(value) * dbu)

    def shapes(block):
        found = []
        layer = None
        for line in block.splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                found.append((layer, *[units(value) for value in words[1:5]]))
        return sorted(found)

    pins = {}
    for name, block in re.findall(r"^  PIN (\S+)\n(.*?)^  END \1$", body, re.M | re.S):
        direction = re.search(r"DIRECTION (\w+) ;", block)
        use = re.search(r"USE (\w+) ;", block)
        pins[name] = {"direction": direction.group(1) if direction else None, "use": use.group(1) if use else None,
                      "shapes": shapes(block)}
    obstruction = re.search(r"^  OBS\n(.*?)^  END$", body, re.M | re.S)
    return {
        "name": macro.group(1),
        "size": (units(size.group(1)), units(size.group(2))),
        "foreign": (foreign.group(1), units(foreign.group(2)), units(foreign.group(3))) if foreign else None,
        "origin": (units(origin.group(1)), units(origin.group(2))) if origin else (0, 0),
        "pins": pins,
        "obstructions": shapes(obstruction.group(1)) if obstruction else [],
    }


def read_facts(path):
    lines = Path(path).read_text().splitlines() if Path(path).is_file() else []
    if not lines or lines[-1] != "end ok":
        raise ValueError(f"{path} is missing or incomplete")
    facts = {"tracks": []}
    for line in lines[:-1]:
        fields = line.split("\t")
        if fields[0] == "dbu":
            facts["dbu"] = int(fields[1])
        elif fields[0] == "die":
            facts["die"] = tuple(int(value) for value in fields[1:5])
        elif fields[0] == "spacing":
            facts["layer"], facts["spacing"] = fields[1], int(fields[2])
        elif fields[0] == "track":
            facts["tracks"].append((int(fields[2]), int(fields[3])))
        else:
            raise ValueError(f"{path}: unparsed line: {line}")
    return facts


def corridors(die, tracks, spacing):
    """The return bus tracks, each widened by a spacing on both sides, over the die's height."""
    return [(low - spacing, die[1], high + spacing, die[3]) for low, high in tracks]


def supply_layer(pins):
    """The highest metal layer that carries supply pins."""
    layers = {shape[0] for pin in pins.values() if pin["use"] in ("POWER", "GROUND") for shape in pin["shapes"]}
    metals = sorted((int(layer[1:]), layer) for layer in layers if METAL.match(layer))
    return metals[-1][1] if metals else None


def obstruct(arguments):
    facts = read_facts(arguments.facts)
    dbu = facts["dbu"]
    raw = Path(arguments.lef).read_text()
    abstract = read_lef(arguments.lef, dbu)
    die = facts["die"]
    top_supply = supply_layer(abstract["pins"])
    supply_shapes = [shape[1:] for pin in abstract["pins"].values() if pin["use"] in ("POWER", "GROUND")
                     for shape in pin["shapes"] if shape[0] == top_supply]
    layers = []
    for layer, *_ in abstract["obstructions"]:
        if layer not in layers:
            layers.append(layer)

    def microns(value):
        return f"{value / dbu:.3f}".rstrip("0").rstrip(".")

    lines = ["  OBS"]
    counts = {}
    for layer in layers:
        if layer == facts["layer"]:
            rects = subtract(die, corridors(die, facts["tracks"], facts["spacing"]))
        elif layer == top_supply:
            rects = subtract(die, supply_shapes)
        else:
            rects = [die]
        counts[layer] = len(rects)
        lines.append(f"    LAYER {layer} ;")
        lines.extend(f"     RECT  {' '.join(microns(value) for value in rect)} ;" for rect in rects)
    lines.append("  END")
    body = re.sub(r"^  OBS\n.*?^  END\n", "\n".join(lines) + "\n", raw, count=1, flags=re.M | re.S)
    body = re.sub(r"\A# [^\n]*\n", "", body)
    header = f"# {abstract['name']} abstract, written by scripts/handoff_lef.py from the final layout\n"
    Path(arguments.out).write_text(header + body)
    say(f"{len(abstract['pins'])} pins, blockages on {len(layers)} layers, {facts['layer']} left open on "
        f"{len(facts['tracks'])} return bus tracks, {top_supply} open over its supply pins, wrote {arguments.out}")
    return 0


def check(arguments):
    faults = []
    dbu, die, def_pins, blockages = read_def(arguments.def_file)
    abstract = read_lef(arguments.lef, dbu)
    tech = Path(arguments.tech_lef).read_text()
    layer_block = re.search(rf"^LAYER {arguments.reserved_layer}\n(.*?)^END {arguments.reserved_layer}", tech,
                            re.M | re.S)
    spacing = re.search(r"^\s*SPACING ([0-9.]+) ;", layer_block.group(1), re.M) if layer_block else None
    if not spacing:
        raise ValueError(f"{arguments.tech_lef} gives no spacing for {arguments.reserved_layer}")
    spacing = round(float(spacing.group(1)) * dbu)

    # Outline
    width, height = die[2] - die[0], die[3] - die[1]
    if abstract["name"] != arguments.design:
        faults.append(f"the macro is {abstract['name']}, not {arguments.design}")
    if abstract["size"] != (width, height):
        faults.append(f"size {abstract['size']} differs from the die {width} x {height}")
    if abstract["origin"] != (0, 0) or (abstract["foreign"] and abstract["foreign"][1:] != (0, 0)):
        faults.append("the abstract's origin is not the die's corner")
    shift_x, shift_y = die[0], die[1]

    # Signal pins, their shapes and edges
    sides = [rule.split("=", 1) for rule in arguments.side]
    signals = {name for name, pin in def_pins.items() if pin["use"] not in ("POWER", "GROUND")}
    lef_signals = {name for name, pin in abstract["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    if signals != lef_signals:
        faults.append(f"{len(signals ^ lef_signals)} signal pins differ between the layout and the abstract, "
                      f"first {sorted(signals ^ lef_signals)[0]}")
    edges = {"west": 0, "east": 0, "south": 0, "north": 0}
    for name in sorted(signals & lef_signals):
        layout_pin, pin = def_pins[name], abstract["pins"][name]
        moved = [(layer, a - shift_x, b - shift_y, c - shift_x, d - shift_y)
                 for layer, a, b, c, d in layout_pin["shapes"]]
        if pin["direction"] != layout_pin["direction"]:
            faults.append(f"pin {name} is {pin['direction']} in the abstract, {layout_pin['direction']} in the layout")
        if pin["shapes"] != sorted(moved):
            faults.append(f"pin {name} has other shapes than in the layout")
        touched = set()
        for _, a, b, c, d in pin["shapes"]:
            touched |= {side for side, hit in (("west", a == 0), ("east", c == width), ("south", b == 0),
                                               ("north", d == height)) if hit}
        wanted = next((side for side, pattern in sides if fnmatch.fnmatchcase(name, pattern)), None)
        if len(touched) != 1:
            faults.append(f"pin {name} touches {len(touched)} edges")
        elif wanted and touched != {wanted}:
            faults.append(f"pin {name} is on the {touched.pop()} edge, not the {wanted}")
        else:
            edges[touched.pop()] += 1

    # Supply pins, with their straps on the top supply layer
    for name, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        pin = abstract["pins"].get(name)
        layout_shapes = sorted((layer, a - shift_x, b - shift_y, c - shift_x, d - shift_y)
                               for layer, a, b, c, d in def_pins.get(name, {"shapes": []})["shapes"])
        if pin and pin["shapes"] != layout_shapes:
            faults.append(f"supply pin {name} has other shapes than in the layout")
        layout_count = sum(1 for shape in def_pins.get(name, {"shapes": []})["shapes"]
                           if shape[0] == arguments.supply_layer)
        count = sum(1 for shape in pin["shapes"] if shape[0] == arguments.supply_layer) if pin else 0
        if not pin or pin["use"] != use:
            faults.append(f"supply pin {name} is missing or not of use {use}")
        elif count == 0 or count != layout_count:
            faults.append(f"{name} has {count} shapes on {arguments.supply_layer}, the layout {layout_count}")

    # Blockages: every metal layer closed, but for the return bus tracks and the supply pins
    obstructions = {}
    for layer, *rect in abstract["obstructions"]:
        obstructions.setdefault(layer, []).append(tuple(rect))
    outline = (0, 0, width, height)
    tracks = [(a - shift_x, c - shift_x) for a, _, c, _ in blockages.get(arguments.reserved_layer, [])]
    if not tracks:
        faults.append(f"the layout has no {arguments.reserved_layer} blockages for the return bus")
    supply = sorted(shape[1:] for pin_name in ("VDD", "VSS") for shape in abstract["pins"].get(
        pin_name, {"shapes": []})["shapes"] if shape[0] == arguments.supply_layer)
    for number in range(1, arguments.metals + 1):
        layer = f"M{number}"
        free = sorted(subtract(outline, obstructions.get(layer, [])))
        if layer == arguments.reserved_layer:
            expected = sorted(subtract(outline, subtract(outline, corridors(outline, tracks, spacing))))
        elif layer == arguments.supply_layer:
            expected = sorted(subtract(outline, subtract(outline, supply)))
        else:
            expected = []
        if layer not in obstructions:
            faults.append(f"{layer} has no blockage")
        elif free != expected:
            faults.append(f"{layer} is open on {len(free)} areas where {len(expected)} are expected")

    say(f"{arguments.design}: outline {width / dbu:.3f} x {height / dbu:.3f} um, {len(lef_signals)} signal pins "
        f"({', '.join(f'{count} {side}' for side, count in edges.items())}), "
        f"{len(supply)} supply shapes on {arguments.supply_layer}, "
        f"{len(tracks)} return bus tracks open on {arguments.reserved_layer}")
    for fault in faults[:20]:
        say(f"FAIL {fault}")
    if faults:
        return 1
    say(f"PASS {arguments.lef}")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Draw and check the blockages of the top's abstract.")
    commands = parser.add_subparsers(dest="command", required=True)
    drawer = commands.add_parser("obstruct", help="redraw the blockages of a raw abstract")
    drawer.add_argument("--lef", required=True, help="raw abstract with whole-die blockages")
    drawer.add_argument("--facts", required=True, help="die and return bus tracks of the layout")
    drawer.add_argument("--out", required=True)
    checker = commands.add_parser("check", help="hold an abstract to the layout's DEF")
    checker.add_argument("--lef", required=True)
    checker.add_argument("--def", dest="def_file", required=True)
    checker.add_argument("--tech-lef", required=True)
    checker.add_argument("--design", required=True)
    checker.add_argument("--reserved-layer", required=True)
    checker.add_argument("--supply-layer", required=True)
    checker.add_argument("--metals", type=int, required=True, help="metal layers that the block uses")
    checker.add_argument("--side", action="append", default=[], metavar="EDGE=PATTERN",
                         help="edge of the pins whose names match; the first match counts")
    arguments = parser.parse_args()
    try:
        return obstruct(arguments) if arguments.command == "obstruct" else check(arguments)
    except (OSError, ValueError, KeyError) as error:
        say(f"FAIL {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
