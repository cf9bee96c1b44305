#!/usr/bin/env python3
# Layout targets outside sign-off

import argparse
import bisect
import json
import re
import sys
from pathlib import Path

UTILIZATION_TARGET = 53.0
CHANNEL_MAX_UM = 12.0
HOLD_SHARE_MAX = 10.0
SLVT_SHARE_MAX = 35.0
RESERVED_LAYER = "M7"
RESERVED_EVERY = 3
LANE_COUNT = 8

# The levels' supply drops add: their sum at peak power, and at 1.25 times peak, where static drop scales
IR_SUM_MAX_PCT = 2.4
IR_MARGIN_FACTOR = 1.25
IR_MARGIN_MAX_PCT = 3.0
IR_ITEM = re.compile(r"([0-9.]+) % \(at most ([0-9.]+)\), ([0-9.]+) mV at (.+)")
POWER_ITEM = re.compile(r"([0-9.]+) mW on the run (.+), mode (\w+), corner (\w+)")

# Allow for the outline's snap to whole rows and sites
UTILIZATION_TOLERANCE = 0.5

# Name the cells that the timing repair inserts for hold, and the SLVT cells by their suffix
HOLD_BUFFER = re.compile(r"hold[0-9]+")
SLVT_CELL = re.compile(r".*_SL")


def say(text):
    print(f"check_targets: {text}", flush=True)


class ParseError(Exception):
    pass


# LEF: cell classes and sizes, routing layer widths, via shapes
class Library:
    def __init__(self):
        self.macros = {}      # name -> (class, subclass, width, height) in um
        self.sites = {}       # name -> (width, height) in um
        self.widths = {}      # routing layer -> default width in um
        self.vias = {}        # name -> {layer: [(x1, y1, x2, y2)]} in um

    def read(self, path):
        lines = Path(path).read_text().splitlines()
        index = 0
        while index < len(lines):
            words = lines[index].split("#")[0].split()
            index += 1
            if not words:
                continue
            if words[0] in ("PROPERTYDEFINITIONS", "UNITS", "SPACING", "NONDEFAULTRULE", "VIARULE") and \
                    not (words[0] == "NONDEFAULTRULE" and len(words) < 2):
                section = words[1] if words[0] in ("NONDEFAULTRULE", "VIARULE") else words[0]
                while index < len(lines) and lines[index].split("#")[0].split()[:2] != ["END", section]:
                    index += 1
                index += 1
                continue
            if words[0] == "MACRO" and len(words) > 1:
                name = words[1]
                kind, subclass, size = "", "", None
                while index < len(lines):
                    inner = lines[index].split("#")[0].split()
                    index += 1
                    if inner[:2] == ["END", name]:
                        break
                    if inner[:1] == ["CLASS"]:
                        kind = inner[1].rstrip(";")
                        subclass = inner[2].rstrip(";") if len(inner) > 2 and inner[2] != ";" else ""
                    elif inner[:1] == ["SIZE"] and len(inner) >= 4:
                        size = (float(inner[1]), float(inner[3]))
                    elif inner[:1] == ["PIN"] or inner[:1] == ["OBS"]:
                        depth_name = inner[1] if inner[0] == "PIN" else None
                        while index < len(lines):
                            deeper = lines[index].split("#")[0].split()
                            index += 1
                            if depth_name and deeper[:2] == ["END", depth_name]:
                                break
                            if not depth_name and deeper[:1] == ["END"] and len(deeper) == 1:
                                break
                if size is None:
                    raise ParseError(f"{path}: macro {name} has no size")
                self.macros[name] = (kind, subclass, size[0], size[1])
            elif words[0] == "SITE" and len(words) > 1:
                name = words[1]
                while index < len(lines):
                    inner = lines[index].split("#")[0].split()
                    index += 1
                    if inner[:2] == ["END", name]:
                        break
                    if inner[:1] == ["SIZE"]:
                        self.sites[name] = (float(inner[1]), float(inner[3]))
            elif words[0] == "LAYER" and len(words) > 1:
                name = words[1]
                routing = False
                while index < len(lines):
                    inner = lines[index].split("#")[0].split()
                    index += 1
                    if inner[:2] == ["END", name]:
                        break
                    if inner[:2] == ["TYPE", "ROUTING"]:
                        routing = True
                    if inner[:1] == ["WIDTH"] and routing and name not in self.widths:
                        self.widths[name] = float(inner[1])
            elif words[0] == "VIA" and len(words) > 1:
                name = words[1]
                shapes = {}
                layer = None
                while index < len(lines):
                    inner = lines[index].split("#")[0].split()
                    index += 1
                    if inner[:2] == ["END", name]:
                        break
                    if inner[:1] == ["LAYER"]:
                        layer = inner[1]
                    elif inner[:1] == ["RECT"] and layer:
                        shapes.setdefault(layer, []).append(tuple(float(value) for value in inner[1:5]))
                self.vias[name] = shapes


def transform(orient, x, y):
    """Turn a point by a DEF orientation about the origin."""
    return {
        "N": (x, y), "S": (-x, -y), "W": (-y, x), "E": (y, -x),
        "FN": (-x, y), "FS": (x, -y), "FW": (y, x), "FE": (-y, -x),
    }[orient]


class Design:
    """What the targets need of a DEF: outline, rows, components, pins, blockages and metal on one layer."""

    def __init__(self, path, library, metal_layer=None):
        self.path = path
        self.library = library
        self.metal_layer = metal_layer
        self.units = None
        self.die = None
        self.rows = []
        self.components = []      # (name, master, x, y, orient, placed) in um
        self.pins = []            # (name, use, centre x, centre y)
        self.blockages = []       # (layer, x1, y1, x2, y2) in um
        self.tracks = {}          # layer -> sorted x positions of its vertical tracks, in um
        self.vias = {}            # DEF via name -> {layer: [rect]}
        self.nondefault = {}      # rule -> {layer: width}
        self.metal = []           # (kind, net, x1, y1, x2, y2) on metal_layer, in um
        self.routed_nets = 0
        self.read()

    def um(self, value):
        return float(value) / self.units

    def statements(self, handle):
        """Yield the statements of a section, up to its END line."""
        buffer = []
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "END" and not buffer:
                return
            buffer.extend(words)
            if words[-1] == ";":
                yield buffer[:-1]
                buffer = []
        raise ParseError(f"{self.path}: a section does not end")

    def read(self):
        with open(self.path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                key = words[0]
                if key == "UNITS":
                    self.units = float(words[3])
                elif key == "DIEAREA":
                    numbers = [float(word) for word in words if re.fullmatch(r"-?[0-9.]+", word)]
                    xs, ys = numbers[0::2], numbers[1::2]
                    self.die = tuple(self.um(value) for value in (min(xs), min(ys), max(xs), max(ys)))
                elif key == "ROW":
                    self.row(words)
                elif key == "TRACKS":
                    self.track(words)
                elif key in ("COMPONENTS", "PINS", "BLOCKAGES", "NETS", "SPECIALNETS", "VIAS", "NONDEFAULTRULES"):
                    if self.units is None:
                        raise ParseError(f"{self.path}: {key} before UNITS")
                    handler = getattr(self, f"read_{key.lower()}")
                    for statement in self.statements(handle):
                        handler(statement)
        if self.units is None or self.die is None:
            raise ParseError(f"{self.path}: no UNITS or DIEAREA")

    def row(self, words):
        site = words[2]
        if site not in self.library.sites:
            raise ParseError(f"{self.path}: row of unknown site {site}")
        width, height = self.library.sites[site]
        x, y = self.um(words[3]), self.um(words[4])
        count_x = int(words[7]) if len(words) > 7 and words[6] == "DO" else 1
        count_y = int(words[9]) if len(words) > 9 and words[8] == "BY" else 1
        self.rows.append((x, y, x + count_x * width, y + count_y * height))

    def track(self, words):
        if words[1] != "X" or "LAYER" not in words:
            return
        start, count, step = float(words[2]), int(words[4]), float(words[6])
        for layer in words[words.index("LAYER") + 1:]:
            if layer == ";":
                break
            positions = self.tracks.setdefault(layer, set())
            positions.update(self.um(start + index * step) for index in range(count))

    def read_components(self, words):
        if words[0] != "-":
            raise ParseError(f"{self.path}: unparsed component {' '.join(words[:6])}")
        name, master = words[1], words[2]
        placed = False
        x = y = 0.0
        orient = "N"
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "COVER"):
                x, y, orient = self.um(words[index + 2]), self.um(words[index + 3]), words[index + 5]
                placed = True
        self.components.append((name, master, x, y, orient, placed))

    def read_pins(self, words):
        name = words[1]
        use = "SIGNAL"
        shape = None
        location = None
        for index, word in enumerate(words):
            if word == "USE":
                use = words[index + 1]
            elif word == "LAYER" and shape is None:
                numbers = [words[index + offset] for offset in (3, 4, 7, 8)]
                shape = [self.um(value) for value in numbers]
            elif word in ("PLACED", "FIXED", "COVER") and location is None:
                location = (self.um(words[index + 2]), self.um(words[index + 3]), words[index + 5])
        if shape is None or location is None:
            self.pins.append((name, use, None, None))
            return
        centre_x, centre_y = transform(location[2], (shape[0] + shape[2]) / 2, (shape[1] + shape[3]) / 2)
        self.pins.append((name, use, location[0] + centre_x, location[1] + centre_y))

    def read_blockages(self, words):
        if words[:2] != ["-", "LAYER"]:
            return
        layer = words[2]
        numbers = [self.um(word) for word in words if re.fullmatch(r"-?[0-9.]+", word)]
        for index in range(0, len(numbers) - 3, 4):
            x1, y1, x2, y2 = numbers[index:index + 4]
            self.blockages.append((layer, min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))

    def read_nondefaultrules(self, words):
        rule = words[1]
        for index, word in enumerate(words):
            if word == "LAYER" and index + 3 < len(words) and words[index + 2] == "WIDTH":
                self.nondefault.setdefault(rule, {})[words[index + 1]] = self.um(words[index + 3])

    def read_vias(self, words):
        name = words[1]
        shapes = {}
        fields = {}
        index = 2
        while index < len(words):
            if words[index] == "+" and index + 1 < len(words):
                key = words[index + 1]
                if key == "RECT":
                    numbers = [self.um(value) for value in words[index + 3:index + 11] if value not in "()"]
                    shapes.setdefault(words[index + 2], []).append(tuple(numbers[:4]))
                else:
                    values = []
                    cursor = index + 2
                    while cursor < len(words) and words[cursor] != "+":
                        values.append(words[cursor])
                        cursor += 1
                    fields[key] = values
            index += 1
        if "LAYERS" in fields:
            # A generated via: cut array plus the enclosure of each metal
            bottom, _, top = fields["LAYERS"]
            cut_x, cut_y = (self.um(value) for value in fields["CUTSIZE"])
            space_x, space_y = (self.um(value) for value in fields["CUTSPACING"])
            rows, columns = (int(value) for value in fields.get("ROWCOL", ["1", "1"]))
            enclosure = [self.um(value) for value in fields["ENCLOSURE"]]
            origin = [self.um(value) for value in fields.get("ORIGIN", ["0", "0"])]
            offset = [self.um(value) for value in fields.get("OFFSET", ["0", "0", "0", "0"])]
            array_x = columns * cut_x + (columns - 1) * space_x
            array_y = rows * cut_y + (rows - 1) * space_y
            for layer, (enclose_x, enclose_y), (shift_x, shift_y) in (
                    (bottom, enclosure[0:2], offset[0:2]), (top, enclosure[2:4], offset[2:4])):
                centre_x = origin[0] + shift_x
                centre_y = origin[1] + shift_y
                half_x = array_x / 2 + enclose_x
                half_y = array_y / 2 + enclose_y
                shapes.setdefault(layer, []).append(
                    (centre_x - half_x, centre_y - half_y, centre_x + half_x, centre_y + half_y))
        self.vias[name] = shapes

    def via_shapes(self, name):
        shapes = self.vias.get(name) or self.library.vias.get(name)
        if shapes is None:
            raise ParseError(f"{self.path}: unknown via {name}")
        return shapes

    def keep(self, kind, net, layer, box):
        if layer == self.metal_layer:
            self.metal.append((kind, net) + box)

    def read_nets(self, words, special=False):
        if words[0] != "-":
            raise ParseError(f"{self.path}: unparsed net {' '.join(words[:6])}")
        net = words[1]
        rule = None
        if "NONDEFAULTRULE" in words:
            rule = words[words.index("NONDEFAULTRULE") + 1]
        kind = "supply" if special else "signal"
        index = 2
        routed = False
        while index < len(words):
            word = words[index]
            starts = (word in ("ROUTED", "FIXED", "COVER", "NOSHIELD") and words[index - 1] == "+") or word == "NEW"
            if special and word == "+" and index + 1 < len(words) and words[index + 1] in ("RECT", "POLYGON"):
                layer = words[index + 2]
                numbers = []
                cursor = index + 3
                while cursor < len(words) and words[cursor] not in ("+", "NEW"):
                    if re.fullmatch(r"-?[0-9.]+", words[cursor]):
                        numbers.append(self.um(words[cursor]))
                    cursor += 1
                xs, ys = numbers[0::2], numbers[1::2]
                self.keep(kind, net, layer, (min(xs), min(ys), max(xs), max(ys)))
                index = cursor
                continue
            if not starts:
                index += 1
                continue
            routed = True
            layer = words[index + 1]
            index += 2
            width = None
            if special:
                width = self.um(words[index])
                index += 1
            elif rule and layer in self.nondefault.get(rule, {}):
                width = self.nondefault[rule][layer]
            while index < len(words) and words[index] == "+" and words[index + 1] in ("SHAPE", "STYLE", "MASK"):
                index += 3
            while index < len(words) and words[index] in ("TAPER", "TAPERRULE", "STYLE", "MASK"):
                index += 1 if words[index] == "TAPER" else 2
            point = None
            while index < len(words) and words[index] not in ("+", "NEW"):
                word = words[index]
                if word == "(":
                    close = words.index(")", index)
                    values = words[index + 1:close]
                    if point is None and "*" in values:
                        raise ParseError(f"{self.path}: net {net} starts with a repeated coordinate")
                    x = point[0] if values[0] == "*" else self.um(values[0])
                    y = point[1] if values[1] == "*" else self.um(values[1])
                    if point is not None:
                        half = (width if width is not None else self.library.widths.get(layer, 0.0)) / 2
                        self.keep(kind, net, layer, (min(point[0], x) - half, min(point[1], y) - half,
                                                     max(point[0], x) + half, max(point[1], y) + half))
                    point = (x, y)
                    index = close + 1
                elif word == "RECT":
                    close = words.index(")", index)
                    values = [self.um(value) for value in words[index + 2:close]]
                    self.keep(kind, net, layer, (point[0] + values[0], point[1] + values[1],
                                                 point[0] + values[2], point[1] + values[3]))
                    index = close + 1
                elif word == "VIRTUAL":
                    close = words.index(")", index)
                    values = words[index + 2:close]
                    point = (point[0] if values[0] == "*" else self.um(values[0]),
                             point[1] if values[1] == "*" else self.um(values[1]))
                    index = close + 1
                elif word == "MASK":
                    index += 2
                elif word in ("DO", "BY", "STEP"):
                    raise ParseError(f"{self.path}: net {net} has a via array")
                else:
                    if point is None:
                        raise ParseError(f"{self.path}: net {net} has a via before any point")
                    shapes = self.via_shapes(word)
                    for shape_layer, boxes in shapes.items():
                        for box in boxes:
                            self.keep(f"{kind} via", net, shape_layer,
                                      (point[0] + box[0], point[1] + box[1], point[0] + box[2], point[1] + box[3]))
                    others = [name for name in shapes if name in self.library.widths and name != layer]
                    if len(others) == 1:
                        layer = others[0]
                    index += 1
                    if index < len(words) and words[index] in ("N", "S", "E", "W", "FN", "FS", "FE", "FW"):
                        index += 1
        if routed and not special:
            self.routed_nets += 1

    def read_specialnets(self, words):
        self.read_nets(words, special=True)

    def core(self):
        if not self.rows:
            raise ParseError(f"{self.path}: no rows")
        return (min(row[0] for row in self.rows), min(row[1] for row in self.rows),
                max(row[2] for row in self.rows), max(row[3] for row in self.rows))

    def box(self, component):
        name, master, x, y, orient, placed = component
        _, _, width, height = self.library.macros[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        return (x, y, x + width, y + height)


def area(library, master):
    _, _, width, height = library.macros[master]
    return width * height


def logic_cells(design):
    """Cells that carry logic: no taps, fillers, decaps or macros."""
    cells = []
    for component in design.components:
        master = component[1]
        if master not in design.library.macros:
            raise ParseError(f"{design.path}: no LEF for {master}")
        kind, subclass, _, _ = design.library.macros[master]
        if kind == "CORE" and subclass not in ("WELLTAP", "SPACER"):
            cells.append(component)
    return cells


# Worst drop of each rail and the workload from a sign-off report
def supply_drops(path):
    report = json.loads(Path(path).read_text())
    checks = report.get("checks", {})
    for name in ("power", "ir"):
        if checks.get(name, {}).get("status") != "pass":
            raise ParseError(f"{path}: the {name} check did not pass ({checks.get(name, {}).get('status', 'not run')})")
    workload = None
    for item in checks["power"].get("items", []):
        if item.get("name") == "total":
            match = POWER_ITEM.match(item.get("text", ""))
            if not match:
                raise ParseError(f"{path}: unparsed power total '{item.get('text')}'")
            workload = (float(match.group(1)), match.group(2), match.group(3))
    if workload is None:
        raise ParseError(f"{path}: no power total")
    drops = {}
    for item in checks["ir"].get("items", []):
        if item.get("name", "").startswith("drop/"):
            match = IR_ITEM.match(item.get("text", ""))
            if not match:
                raise ParseError(f"{path}: unparsed drop '{item.get('text')}'")
            drops[item["name"][5:]] = (float(match.group(1)), float(match.group(3)), match.group(4))
    if not drops:
        raise ParseError(f"{path}: no supply drop")
    return report.get("name", path), workload, drops


def main():
    parser = argparse.ArgumentParser(description="Measure the layout targets that sign-off leaves to the project.")
    parser.add_argument("--lef", nargs="+", required=True, help="technology, cell, macro and lane LEF files")
    parser.add_argument("--lane-floorplan", required=True, help="the lane's floorplan DEF, as the outline was set")
    parser.add_argument("--lane", required=True, help="the lane's final DEF")
    parser.add_argument("--top", required=True, help="the top's final DEF")
    parser.add_argument("--lane-module", default="pss_lane")
    parser.add_argument("--routed", action="store_true", help="the final DEFs must hold routing")
    parser.add_argument("--lane-report", help="the lane's sign-off report, for the summed supply drop")
    parser.add_argument("--top-report", help="the top's sign-off report, for the summed supply drop")
    arguments = parser.parse_args()

    misses = []

    def miss(text):
        misses.append(text)
        say(f"MISS {text}")

    # Read the views
    try:
        library = Library()
        for path in arguments.lef:
            library.read(path)
        say(f"{len(library.macros)} LEF macros")
        floorplan = Design(arguments.lane_floorplan, library)
        lane = Design(arguments.lane, library)
        top = Design(arguments.top, library, RESERVED_LAYER)
    except (ParseError, OSError, ValueError, IndexError, KeyError) as error:
        say(f"MISS {error}")
        say("FAIL")
        return 1

    try:
        # Measure the lane's utilization as its outline was set, and as built
        core = floorplan.core()
        core_area = (core[2] - core[0]) * (core[3] - core[1])
        used = sum(area(library, component[1]) for component in floorplan.components)
        utilization = 100.0 * used / core_area
        say(f"lane utilization at the floorplan {utilization:.2f}% (cells, taps and macros over "
            f"{core_area:.1f} um2 of core)")
        if abs(utilization - UTILIZATION_TARGET) > UTILIZATION_TOLERANCE:
            miss(f"lane utilization {utilization:.2f}% is not within {UTILIZATION_TOLERANCE} of {UTILIZATION_TARGET}%")
        final_core = lane.core()
        final_used = sum(area(library, component[1]) for component in lane.components
                         if library.macros[component[1]][1] != "SPACER")
        final_area = (final_core[2] - final_core[0]) * (final_core[3] - final_core[1])
        say(f"lane utilization as built {100.0 * final_used / final_area:.2f}% (fillers and decaps aside)")
        if abs(final_area - core_area) > 0.01:
            miss(f"the lane core changed from {core_area:.2f} to {final_area:.2f} um2 since the floorplan")

        # Measure hold buffers and the SLVT share of each level
        totals = {}
        for label, design in (("lane", lane), ("top", top)):
            cells = logic_cells(design)
            if not cells:
                raise ParseError(f"{design.path}: no logic cells")
            cell_area = sum(area(library, cell[1]) for cell in cells)
            hold = [cell for cell in cells if HOLD_BUFFER.fullmatch(cell[0])]
            hold_area = sum(area(library, cell[1]) for cell in hold)
            fast = [cell for cell in cells if SLVT_CELL.fullmatch(cell[1])]
            weight = LANE_COUNT if label == "lane" else 1
            for key, value in (("cells", len(cells)), ("area", cell_area), ("hold", hold_area), ("fast", len(fast))):
                totals[key] = totals.get(key, 0) + weight * value
            hold_share = 100.0 * hold_area / cell_area
            fast_share = 100.0 * len(fast) / len(cells)
            say(f"{label}: {len(cells)} cells of {cell_area:.1f} um2, {len(hold)} hold buffers of {hold_area:.1f} um2 "
                f"({hold_share:.2f}%), {len(fast)} SLVT cells ({fast_share:.2f}%)")
            if hold_share >= HOLD_SHARE_MAX:
                miss(f"{label} hold buffers take {hold_share:.2f}% of cell area, not under {HOLD_SHARE_MAX:.0f}%")
            if fast_share > SLVT_SHARE_MAX:
                miss(f"{label} SLVT share {fast_share:.2f}% of cells, over {SLVT_SHARE_MAX:.0f}%")
        hold_share = 100.0 * totals["hold"] / totals["area"]
        fast_share = 100.0 * totals["fast"] / totals["cells"]
        say(f"block ({LANE_COUNT} lanes and the top): {totals['cells']} cells, hold buffers {hold_share:.2f}% "
            f"of cell area, SLVT {fast_share:.2f}% of cells")
        if hold_share >= HOLD_SHARE_MAX:
            miss(f"block hold buffers take {hold_share:.2f}% of cell area, not under {HOLD_SHARE_MAX:.0f}%")
        if fast_share > SLVT_SHARE_MAX:
            miss(f"block SLVT share {fast_share:.2f}% of cells, over {SLVT_SHARE_MAX:.0f}%")

        # Measure the channels between facing lanes
        lanes = [component for component in top.components if component[1] == arguments.lane_module]
        say(f"top: {len(lanes)} lanes")
        if len(lanes) != LANE_COUNT or not all(component[5] for component in lanes):
            miss(f"{len(lanes)} placed lanes, expected {LANE_COUNT}")
        boxes = {component[0]: top.box(component) for component in lanes}
        widest = 0.0
        for name, box in sorted(boxes.items()):
            for direction in ("east", "north"):
                nearest = None
                for other, other_box in boxes.items():
                    if other == name:
                        continue
                    if direction == "east":
                        facing = other_box[1] < box[3] and other_box[3] > box[1] and other_box[0] >= box[2] - 1e-6
                        gap = other_box[0] - box[2]
                    else:
                        facing = other_box[0] < box[2] and other_box[2] > box[0] and other_box[1] >= box[3] - 1e-6
                        gap = other_box[1] - box[3]
                    if facing and (nearest is None or gap < nearest[1]):
                        nearest = (other, gap)
                if nearest:
                    widest = max(widest, nearest[1])
                    say(f"channel {name} to {nearest[0]} ({direction}) {nearest[1]:.3f} um")
                    if nearest[1] > CHANNEL_MAX_UM + 1e-6:
                        miss(f"the channel from {name} to {nearest[0]} is {nearest[1]:.3f} um, over {CHANNEL_MAX_UM}")
        say(f"widest channel between lanes {widest:.3f} um")

        # Check the top's pin sides
        die = top.die
        wrong = 0
        signal_pins = 0
        for name, use, x, y in top.pins:
            if use not in ("SIGNAL", "CLOCK", "SCAN", "RESET", "TIEOFF", "ANALOG"):
                continue
            signal_pins += 1
            if x is None:
                wrong += 1
                say(f"pin {name} is not placed")
                continue
            gaps = {"south": y - die[1], "north": die[3] - y, "west": x - die[0], "east": die[2] - x}
            edge = min(gaps, key=gaps.get)
            expected = "west" if name.startswith("pix_") else "east" if name.startswith("beam") else "south"
            if edge != expected:
                wrong += 1
                if wrong <= 5:
                    say(f"pin {name} is on the {edge} edge, expected {expected}")
        say(f"top: {signal_pins} signal pins, {wrong} off their edge")
        if not signal_pins:
            miss("the top has no signal pins")
        if wrong:
            miss(f"{wrong} top pins off their edge (pixel west, beam east, the rest south)")

        # Check the reserved tracks of the return bus
        tracks = sorted(top.tracks.get(RESERVED_LAYER, ()))
        if not tracks:
            raise ParseError(f"{top.path}: no vertical {RESERVED_LAYER} tracks")
        bands = sorted((x1, x2) for layer, x1, y1, x2, y2 in top.blockages
                       if layer == RESERVED_LAYER and y1 <= die[1] + 1e-6 and y2 >= die[3] - 1e-6)
        starts = [band[0] for band in bands]
        blocked = []
        for index, x in enumerate(tracks):
            position = bisect.bisect_right(starts, x + 1e-9) - 1
            if position >= 0 and bands[position][0] <= x + 1e-9 and bands[position][1] >= x - 1e-9:
                blocked.append(index)
        phases = [phase for phase in range(RESERVED_EVERY)
                  if all(index in set(blocked) for index in range(phase, len(tracks), RESERVED_EVERY))]
        say(f"top: {len(tracks)} {RESERVED_LAYER} tracks, {len(blocked)} blocked over the whole height")
        if not phases:
            miss(f"no set of every {RESERVED_EVERY}rd {RESERVED_LAYER} track is blocked over the whole block")

        # Find metal on the reserved tracks
        for design in (lane, top):
            if arguments.routed and design.routed_nets == 0:
                miss(f"{design.path} holds no routing")
        say(f"top: {top.routed_nets} routed signal nets, {len(top.metal)} {RESERVED_LAYER} shapes")
        intruders = 0
        for kind, net, x1, y1, x2, y2 in top.metal:
            position = bisect.bisect_left(starts, x2) - 1
            while position >= 0 and bands[position][1] > x1:
                if bands[position][0] < x2 and bands[position][1] > x1:
                    intruders += 1
                    if intruders <= 5:
                        say(f"{kind} {net} on {RESERVED_LAYER} at x {x1:.3f} to {x2:.3f} lies on a reserved track")
                    break
                position -= 1
        if intruders:
            miss(f"{intruders} {RESERVED_LAYER} shapes lie on reserved tracks")
    except (ParseError, KeyError, ValueError, ZeroDivisionError) as error:
        miss(f"cannot measure: {error}")

    # Add the two levels' worst drops
    if arguments.lane_report or arguments.top_report:
        try:
            if not (arguments.lane_report and arguments.top_report):
                raise ParseError("the summed drop needs both levels' reports")
            worst = {}
            for label, path in (("lane", arguments.lane_report), ("top", arguments.top_report)):
                name, workload, drops = supply_drops(path)
                say(f"{label} ({name}): {workload[0]:.2f} mW on {workload[1]}, mode {workload[2]}")
                for net, (percent, millivolts, place) in sorted(drops.items()):
                    say(f"{label} {net} drop {percent:.3f}% ({millivolts:.2f} mV) at {place}")
                worst[label] = max(value[0] for value in drops.values())
            total = worst["lane"] + worst["top"]
            say(f"summed worst drop {total:.3f}% at peak (at most {IR_SUM_MAX_PCT}%), "
                f"{IR_MARGIN_FACTOR * total:.3f}% at {IR_MARGIN_FACTOR} times peak (at most {IR_MARGIN_MAX_PCT}%)")
            if total > IR_SUM_MAX_PCT + 1e-9:
                miss(f"the IR drop of both levels sums to {total:.3f}%, over {IR_SUM_MAX_PCT}% at peak")
            if IR_MARGIN_FACTOR * total > IR_MARGIN_MAX_PCT + 1e-9:
                miss(f"the IR drop of both levels sums to {IR_MARGIN_FACTOR * total:.3f}% at {IR_MARGIN_FACTOR} "
                     f"times peak, over {IR_MARGIN_MAX_PCT}%")
        except (ParseError, OSError, ValueError, KeyError, json.JSONDecodeError) as error:
            miss(f"cannot sum the supply drops: {error}")

    if misses:
        say(f"FAIL, {len(misses)} misses")
        return 1
    say("PASS")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:
        say(f"MISS the check crashed: {error!r}")
        say("FAIL")
        sys.exit(1)
