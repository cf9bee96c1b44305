#!/usr/bin/env python3
"""Route an ECO's changed nets with every other wire held as it is.

The router of an incremental session rips up and reroutes the wires of untouched neighbours wherever a new wire
meets them. To keep those wires, a scratch design holds every net that is already routed as a special net, with
its wiring as special wires, so that the router sees it as fixed shapes and routes only the nets that have no
wiring. The routed nets' entries are then put back into the patched design.

  hold    write the scratch design: every routed net of --def moved to SPECIALNETS, and the list of the ordinary
          nets left to the router. A routed net stays ordinary, with its wiring, where the router must be free to
          move it: its M2 wiring comes within --margin of an M2 shape of a cell of --free-cells, or the free list
          names it, or its wiring on the pin layers lies over a pin that the list names as shut in or over the
          pins and obstructions of a cell of --free-cells near a violation that the list names, or, once a
          violation is listed twice, its wiring on any layer comes within --wide of it. A pin or
          violation listed again is freed wider. Clock nets are freed over a shut pin only once it is listed
          twice, and near a violation only where they lie on such a shape, since a clock wire moved by the
          router moves the arrival at every register behind it.
          Each held net with a non-default rule keeps its extra spacing on the --keepout-layer layers through
          blockages around its wires.
  loosen  add to the free list the pins that a failed route's log names as shut in (--pattern), and the
          violations with their nets from its violation report
  splice  put the routed entries of --routed into --def, and fail if a listed net has no wiring

A form of wiring that the conversion does not know stops it with an error, never with a guess.
"""

import argparse
import os
import re
import sys


class RouteError(Exception):
    pass


PIN_LAYERS = ('M1', 'M2')


def layer_spacings(tech_lef):
    """Plain minimum spacing of each routing layer, in microns, from the technology LEF."""
    spacings = {}
    name = None
    routing = False
    with open(tech_lef) as lef:
        for line in lef:
            words = line.split('#')[0].split()
            if not words:
                continue
            if words[0] == 'LAYER' and len(words) == 2:
                name = words[1]
                routing = False
            elif name and words[0] == 'END' and len(words) == 2 and words[1] == name:
                name = None
            elif name and words[:2] == ['TYPE', 'ROUTING']:
                routing = True
            elif name and routing and words[0] == 'SPACING' and len(words) == 3 and words[2] == ';' \
                    and name not in spacings:
                spacings[name] = float(words[1])
    return spacings


def layer_widths(tech_lef):
    """Default width of each routing layer, in microns, from the technology LEF."""
    widths = {}
    name = None
    routing = False
    with open(tech_lef) as lef:
        for line in lef:
            words = line.split('#')[0].split()
            if not words:
                continue
            if words[0] == 'LAYER' and len(words) == 2:
                name = words[1]
                routing = False
            elif name and words[0] == 'END' and len(words) == 2 and words[1] == name:
                name = None
            elif name and words[:2] == ['TYPE', 'ROUTING']:
                routing = True
            elif name and routing and words[0] == 'WIDTH' and name not in widths:
                widths[name] = float(words[1])
    if not widths:
        raise RouteError(f'{tech_lef} names no routing layer with a width')
    return widths


def macro_pins(lefs):
    """Size of each cell, and the rectangles of its signal pins and obstructions on the pin layers, in microns,
    from the cell LEFs."""
    macros = {}
    name = None
    pin = None
    signal = False
    layer = None
    for path in lefs:
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == 'MACRO' and len(words) >= 2:
                    name = words[1]
                    macros[name] = {'size': None, 'rects': []}
                elif name is None:
                    continue
                elif words[0] == 'SIZE' and len(words) >= 4 and pin is None:
                    macros[name]['size'] = (float(words[1]), float(words[3].rstrip(';')))
                elif words[0] == 'PIN' and len(words) >= 2:
                    pin = words[1]
                    signal = True
                elif words[0] == 'OBS':
                    pin = 'OBS'
                    signal = True
                elif pin and words[0] == 'USE' and len(words) >= 2:
                    signal = words[1].rstrip(';') in ('SIGNAL', 'CLOCK')
                elif pin and words[0] == 'LAYER' and len(words) >= 2:
                    layer = words[1]
                elif pin and words[0] == 'RECT' and signal and layer in PIN_LAYERS + ('V1',):
                    macros[name]['rects'].append((pin, layer, tuple(float(value) for value in words[1:5])))
                elif words[0] == 'END' and (pin == 'OBS' or (len(words) >= 2 and words[1] == pin)):
                    pin = None
                    layer = None
                elif words[0] == 'END' and len(words) >= 2 and words[1] == name:
                    name = None
    return macros


def pin_boxes(head_lines, pins, macros, units, margin, layers=PIN_LAYERS + ('V1',)):
    """Boxes of the named pins on the given layers, placed as the DEF's COMPONENTS place their cells and widened
    by a margin, in database units, each with its cell. pins maps each cell to the names of its pins, or to None
    for all its signal pins and obstructions."""
    boxes = []
    found = set()
    for line in head_lines:
        match = re.match(r'\s*-\s+(\S+)\s+(\S+)\s+(?:\+\s+SOURCE\s+\S+\s+)?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)', line)
        if not match or match.group(1) not in pins:
            continue
        name, master, x, y, orient = match.groups()
        if master not in macros or macros[master]['size'] is None:
            raise RouteError(f'no LEF for {master} of {name}')
        if orient not in ('N', 'S', 'FN', 'FS'):
            raise RouteError(f'{name} is placed {orient}, which the conversion does not turn')
        width, height = macros[master]['size']
        x, y = int(x), int(y)
        wanted = pins[name]
        shapes = [rect for pin, layer, rect in macros[master]['rects']
                  if (wanted is None or pin in wanted) and layer in layers]
        if wanted is not None:
            unknown = wanted - {pin for pin, _, _ in macros[master]['rects']}
            if unknown:
                raise RouteError(f'{master} of {name} has no signal pin {sorted(unknown)[0]} on the pin layers')
        for x0, y0, x1, y1 in shapes:
            if orient in ('FN', 'S'):
                x0, x1 = width - x1, width - x0
            if orient in ('FS', 'S'):
                y0, y1 = height - y1, height - y0
            boxes.append((name, (x + round(x0 * units) - margin, y + round(y0 * units) - margin,
                                 x + round(x1 * units) + margin, y + round(y1 * units) + margin)))
        found.add(name)
    missing = pins.keys() - found
    if missing:
        raise RouteError(f'{len(missing)} cells to free are not placed in the DEF, first {sorted(missing)[0]}')
    return boxes


def tokens(text):
    return re.findall(r'\(|\)|;|[^\s();]+', text)


def split_def(path):
    """The DEF's lines before NETS, the net entries (name, text), and the lines from END NETS on."""
    with open(path) as handle:
        lines = handle.readlines()
    start = next((i for i, line in enumerate(lines) if re.match(r'\s*NETS\s+\d+\s*;', line)), None)
    end = next((i for i, line in enumerate(lines) if re.match(r'\s*END\s+NETS\b', line)), None)
    if start is None or end is None or end < start:
        raise RouteError(f'{path} has no NETS section')
    entries = []
    current = None
    for line in lines[start + 1:end]:
        if current is None:
            if not line.strip():
                continue
            match = re.match(r'\s*-\s+(\S+)', line)
            if not match:
                raise RouteError(f'{path}: a net entry starts with "{line.strip()}"')
            current = [match.group(1), line]
        else:
            current[1] += line
        if line.rstrip().endswith(';'):
            entries.append((current[0], current[1]))
            current = None
    if current is not None:
        raise RouteError(f'{path}: net {current[0]} has no end')
    return lines[:start], entries, lines[end:]


def nondefault_widths(head_lines, units):
    """Width of each layer under each non-default rule, in database units."""
    rules = {}
    rule = None
    inside = False
    for line in head_lines:
        words = line.split()
        if not words:
            continue
        if words[0] == 'NONDEFAULTRULES':
            inside = True
            continue
        if inside and words[0] == 'END' and words[1:2] == ['NONDEFAULTRULES']:
            break
        if not inside:
            continue
        if words[0] == '-':
            rule = words[1]
            rules[rule] = {}
        elif rule and words[:2] == ['+', 'LAYER'] and 'WIDTH' in words:
            rules[rule][words[2]] = int(words[words.index('WIDTH') + 1])
            if 'SPACING' in words:
                rules[rule][words[2] + ':spacing'] = int(words[words.index('SPACING') + 1])
    return rules


def wiring_part(text):
    """Split a net entry into its head (connections and properties) and its wiring statements."""
    words = tokens(text)
    if words[-1] != ';':
        raise RouteError(f'entry does not end with ";": {text[:80]}')
    words = words[:-1]
    head = []
    wiring = []
    index = 0
    while index < len(words):
        word = words[index]
        if word == '+' and index + 1 < len(words) and words[index + 1] in ('ROUTED', 'FIXED', 'COVER', 'NOSHIELD'):
            index += 2
            statement = []
            while index < len(words) and words[index] != '+':
                if words[index] == 'NEW':
                    wiring.append(statement)
                    statement = []
                else:
                    statement.append(words[index])
                index += 1
            wiring.append(statement)
            continue
        head.append(word)
        index += 1
    return head, wiring


def convert_statement(statement, net, rule, widths, rules, units):
    """Special wiring for one regular wiring statement: paths with explicit ends, vias and rectangles."""
    layer = statement[0]
    index = 1
    width = None
    if index < len(statement) and statement[index] == 'TAPER':
        index += 1
        width = round(widths[layer] * units)
    elif index < len(statement) and statement[index] == 'TAPERRULE':
        width = rules[statement[index + 1]].get(layer)
        index += 2
    if index < len(statement) and statement[index] == 'STYLE':
        raise RouteError(f'net {net}: wiring with a STYLE is not converted')
    if width is None:
        if layer not in widths:
            raise RouteError(f'net {net}: no width for layer {layer}')
        width = rules.get(rule, {}).get(layer) if rule else None
        if width is None:
            width = round(widths[layer] * units)
    out = []
    points = []
    x = y = None
    after_via = False
    while index < len(statement):
        word = statement[index]
        if word == '(':
            close = statement.index(')', index)
            values = statement[index + 1:close]
            if len(values) not in (2, 3):
                raise RouteError(f'net {net}: point ( {" ".join(values)} )')
            if after_via:
                raise RouteError(f'net {net}: a path goes on after a via')
            x = x if values[0] == '*' else int(values[0])
            y = y if values[1] == '*' else int(values[1])
            if x is None or y is None:
                raise RouteError(f'net {net}: a path starts with "*"')
            extension = int(values[2]) if len(values) == 3 else width // 2
            points.append((x, y, extension))
            index = close + 1
        elif word == 'RECT':
            if statement[index + 1] != '(' or statement[index + 6] != ')' or x is None:
                raise RouteError(f'net {net}: rectangle {" ".join(statement[index:index + 7])}')
            dx0, dy0, dx1, dy1 = (int(value) for value in statement[index + 2:index + 6])
            out.append(f'+ RECT {layer} ( {x + dx0} {y + dy0} ) ( {x + dx1} {y + dy1} )')
            index += 7
        elif word in ('VIRTUAL', 'MASK'):
            raise RouteError(f'net {net}: wiring with {word} is not converted')
        else:
            if x is None:
                raise RouteError(f'net {net}: via {word} before any point')
            out.append(f'NEW {layer} 0 ( {x} {y} ) {word}')
            after_via = True
            index += 1
            if index < len(statement) and statement[index] in ('N', 'S', 'E', 'W', 'FN', 'FS', 'FE', 'FW'):
                raise RouteError(f'net {net}: via {word} with an orientation')
    for (x0, y0, e0), (x1, y1, e1) in zip(points, points[1:]):
        if x0 != x1 and y0 != y1:
            raise RouteError(f'net {net}: a diagonal segment')
        out.append(f'NEW {layer} {width} ( {x0} {y0} {e0} ) ( {x1} {y1} {e1} )')
    return out



def over_boxes(statements, boxes, grid, layers=PIN_LAYERS):
    """Whether a net's wiring on the given layers (all for None), or a via from them, comes over any of the
    boxes."""
    for statement in statements:
        if not statement or (layers and statement[0] not in layers):
            continue
        points = []
        x = y = None
        index = 1
        while index < len(statement):
            if statement[index] == 'RECT':
                dx0, dy0, dx1, dy1 = (int(value) for value in statement[index + 2:index + 6])
                points.extend([(x + dx0, y + dy0), (x + dx1, y + dy1)])
                index += 7
            elif statement[index] == '(':
                close = statement.index(')', index)
                values = statement[index + 1:close]
                x = x if values[0] == '*' else int(values[0])
                y = y if values[1] == '*' else int(values[1])
                points.append((x, y))
                index = close + 1
            else:
                index += 1
        if not points:
            continue
        x0 = min(point[0] for point in points)
        x1 = max(point[0] for point in points)
        y0 = min(point[1] for point in points)
        y1 = max(point[1] for point in points)
        for column in range(x0 // grid, x1 // grid + 1):
            for row in range(y0 // grid, y1 // grid + 1):
                for box in boxes.get((column, row), ()):
                    if x0 <= box[2] and x1 >= box[0] and y0 <= box[3] and y1 >= box[1]:
                        return True
    return False


def rule_keepouts(name, head, wiring, rules, spacings, units, layers):
    """Blockages that keep a non-default rule's extra spacing around a held net's wires on the given layers.

    Held as special wiring, a net's non-default spacing is lost to the router, which then routes new wires at
    the plain spacing beside clock trunks that the first route kept clear."""
    if 'NONDEFAULTRULE' not in head:
        return []
    rule = head[head.index('NONDEFAULTRULE') + 1]
    keepouts = []
    for statement in wiring:
        if not statement or statement[0] not in layers or statement[1:2] in (['TAPER'], ['TAPERRULE']):
            continue
        layer = statement[0]
        width = rules[rule].get(layer)
        spacing = rules[rule].get(layer + ':spacing')
        if width is None or spacing is None or layer not in spacings:
            continue
        extra = spacing - round(spacings[layer] * units)
        if extra <= 0:
            continue
        points = []
        x = y = None
        index = 1
        while index < len(statement):
            if statement[index] == 'RECT':
                index += 7
            elif statement[index] == '(':
                close = statement.index(')', index)
                values = statement[index + 1:close]
                x = x if values[0] == '*' else int(values[0])
                y = y if values[1] == '*' else int(values[1])
                points.append((x, y))
                index = close + 1
            else:
                index += 1
        reach = width // 2 + extra
        for (x0, y0), (x1, y1) in zip(points, points[1:]):
            keepouts.append(f'    - LAYER {layer} RECT ( {min(x0, x1) - reach} {min(y0, y1) - reach} ) '
                            f'( {max(x0, x1) + reach} {max(y0, y1) + reach} ) ;\n')
    return keepouts


def special_entry(name, head, wiring, widths, rules, units):
    rule = None
    kept = []
    index = 0
    while index < len(head):
        if head[index] == '+' and head[index + 1] == 'NONDEFAULTRULE':
            rule = head[index + 2]
            index += 3
            continue
        kept.append(head[index])
        index += 1
    if rule and rule not in rules:
        raise RouteError(f'net {name}: unknown non-default rule {rule}')
    shapes = []
    for statement in wiring:
        shapes.extend(convert_statement(statement, name, rule, widths, rules, units))
    paths = [shape for shape in shapes if shape.startswith('NEW')]
    rects = [shape for shape in shapes if shape.startswith('+ RECT')]
    lines = ['    ' + ' '.join(kept)]
    for number, path in enumerate(paths):
        lines.append('      ' + ('+ ROUTED ' + path[4:] if number == 0 else path))
    lines.extend('      ' + rect for rect in rects)
    return '\n'.join(lines) + ' ;\n'


def def_units(head_lines):
    for line in head_lines:
        match = re.match(r'\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;', line)
        if match:
            return int(match.group(1))
    raise RouteError('the DEF has no UNITS DISTANCE MICRONS')


def index_box(index, box, grid):
    for column in range(box[0] // grid, box[2] // grid + 1):
        for row in range(box[1] // grid, box[3] // grid + 1):
            index.setdefault((column, row), []).append(box)


def touches(box, index, grid):
    for column in range(box[0] // grid, box[2] // grid + 1):
        for row in range(box[1] // grid, box[3] // grid + 1):
            for other in index.get((column, row), ()):
                if box[0] <= other[2] and box[2] >= other[0] and box[1] <= other[3] and box[3] >= other[1]:
                    return True
    return False


def free_list(path):
    """The free list's shut pins and violation areas, each with the number of times it is listed, and its nets."""
    pins, boxes, nets = {}, {}, set()
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == 'pin' and len(words) == 2 and '/' in words[1]:
                key = tuple(words[1].rpartition('/')[::2])
                pins[key] = pins.get(key, 0) + 1
            elif words[0] == 'area' and len(words) == 5:
                key = tuple(int(value) for value in words[1:])
                boxes[key] = boxes.get(key, 0) + 1
            elif words[0] == 'net' and len(words) == 2:
                nets.add(words[1])
            else:
                raise RouteError(f'{path}: "{line.strip()}" is no pin, area or net')
    return pins, boxes, nets


def hold(args):
    head_lines, entries, tail_lines = split_def(args.def_file)
    units = def_units(head_lines)
    widths = layer_widths(args.tech_lef)
    rules = nondefault_widths(head_lines, units)
    grid = 5 * units
    signal_pins, clock_pins, obstructions, named, wide_areas = {}, {}, {}, set(), {}
    macros = macro_pins(args.cell_lef) if args.free_cells or args.free else {}
    added = {}
    if args.free_cells:
        with open(args.free_cells) as listed:
            added = {line.strip(): None for line in listed if line.strip()}
        for _, box in pin_boxes(head_lines, added, macros, units, round(args.margin * units), ('M2',)):
            index_box(obstructions, box, grid)
    if args.free:
        pins, boxes, named = free_list(args.free)
        for times in sorted(set(pins.values())):
            cells = {}
            for (cell, pin), count in pins.items():
                if count == times:
                    cells.setdefault(cell, set()).add(pin)
            for _, box in pin_boxes(head_lines, cells, macros, units, round((times - 1) * args.margin * units)):
                index_box(signal_pins, box, grid)
            if times > 1:
                for _, box in pin_boxes(head_lines, cells, macros, units, round((times - 2) * args.margin * units)):
                    index_box(clock_pins, box, grid)
        areas = {}
        for box, times in boxes.items():
            reach = round(times * args.near * units)
            index_box(areas, (box[0] - reach, box[1] - reach, box[2] + reach, box[3] + reach), grid)
            # A violation that stays between routed nets away from the new cells frees the held signal wires
            # around it on every layer
            if times > 1:
                reach = round((times - 1) * args.wide * units)
                index_box(wide_areas, (box[0] - reach, box[1] - reach, box[2] + reach, box[3] + reach), grid)
        crowded = {cell: None for cell, box in pin_boxes(head_lines, added, macros, units, 0)
                   if touches(box, areas, grid)}
        for margin, index in ((round(args.margin * units), signal_pins), (0, clock_pins)):
            for _, box in pin_boxes(head_lines, crowded, macros, units, margin):
                index_box(index, box, grid)
    spacings = layer_spacings(args.tech_lef)
    keep_layers = tuple(args.keepout_layer)
    held = []
    free = []
    keepouts = []
    near = 0
    for name, text in entries:
        head, wiring = wiring_part(text)
        if any(statement for statement in wiring):
            clock = 'CLOCK' in head[head.index('USE') + 1:head.index('USE') + 2] if 'USE' in head else False
            if name in named or over_boxes(wiring, clock_pins if clock else signal_pins, grid) \
                    or over_boxes(wiring, obstructions, grid, ('M2',)) \
                    or (not clock and over_boxes(wiring, wide_areas, grid, None)):
                free.append((name, text))
                near += 1
            else:
                held.append(special_entry(name, head, wiring, widths, rules, units))
                keepouts.extend(rule_keepouts(name, head, wiring, rules, spacings, units, keep_layers))
        else:
            free.append((name, text))
    if keepouts:
        blockages = next((i for i, line in enumerate(head_lines) if re.match(r'\s*BLOCKAGES\s+\d+\s*;', line)), None)
        if blockages is None:
            raise RouteError(f'{args.def_file} has no BLOCKAGES section for the non-default spacing')
        count = int(re.search(r'\d+', head_lines[blockages]).group(0))
        end = next(i for i in range(blockages, len(head_lines)) if re.match(r'\s*END\s+BLOCKAGES\b', head_lines[i]))
        head_lines[blockages] = f'BLOCKAGES {count + len(keepouts)} ;\n'
        head_lines[end:end] = keepouts
    special_start = next((i for i, line in enumerate(tail_lines) if re.match(r'\s*SPECIALNETS\s+\d+\s*;', line)), None)
    special_in_head = next((i for i, line in enumerate(head_lines) if re.match(r'\s*SPECIALNETS\s+\d+\s*;', line)), None)
    if special_in_head is not None:
        lines, where = head_lines, special_in_head
    elif special_start is not None:
        lines, where = tail_lines, special_start
    else:
        raise RouteError(f'{args.def_file} has no SPECIALNETS section')
    count = int(re.search(r'\d+', lines[where]).group(0))
    end = next(i for i in range(where, len(lines)) if re.match(r'\s*END\s+SPECIALNETS\b', lines[i]))
    lines[where] = f'SPECIALNETS {count + len(held)} ;\n'
    lines[end:end] = held
    with open(args.out, 'w') as out:
        out.writelines(head_lines)
        out.write(f'NETS {len(free)} ;\n')
        for name, text in free:
            out.write(text)
        out.writelines(tail_lines)
    with open(args.nets, 'w') as out:
        for name, text in free:
            out.write(f'{name}\n')
    print(f'eco_route: {len(held)} routed nets held as special wiring, with {len(keepouts)} blockages for their '
          f'non-default spacing; {near} routed nets freed and {len(free) - near} unrouted nets left to the router')


def loosen(args):
    with open(args.log) as log:
        pins = sorted(set(re.findall(args.pattern, log.read())))
    areas, nets = [], set()
    if os.path.exists(args.drc):
        with open(args.drc) as report:
            for marker in report.read().split('violation type:')[1:]:
                box = re.search(r'bbox\s*=\s*\(\s*(\S+),\s*(\S+)\s*\)\s*-\s*\(\s*(\S+),\s*(\S+)\s*\)', marker)
                if not box:
                    raise RouteError(f'{args.drc}: a violation without a box')
                areas.append(' '.join(str(round(float(value) * args.units)) for value in box.groups()))
                nets.update(re.findall(r'net:(\S+)', marker))
    if not pins and not areas:
        raise RouteError(f'{args.log} names no shut pin and {args.drc} no violation, so the route failed otherwise')
    with open(args.list, 'a') as out:
        out.writelines(f'pin {pin}\n' for pin in pins)
        out.writelines(f'area {area}\n' for area in sorted(set(areas)))
        out.writelines(f'net {net}\n' for net in sorted(nets))
    print(f'eco_route: {len(pins)} pins shut in and {len(areas)} violations on {len(nets)} nets added to {args.list}')


def splice(args):
    head_lines, entries, tail_lines = split_def(args.def_file)
    _, routed_entries, _ = split_def(args.routed)
    routed = {}
    for name, text in routed_entries:
        _, wiring = wiring_part(text)
        if any(statement for statement in wiring):
            routed[name] = text
    with open(args.nets) as listed:
        wanted = [line.strip() for line in listed if line.strip()]
    known = {name for name, _ in entries}
    unknown = [name for name in routed if name not in known]
    if unknown:
        raise RouteError(f'{len(unknown)} routed nets are not in {args.def_file}, first {unknown[0]}')
    connected = {}
    for name, text in entries:
        connected[name] = len(re.findall(r'\(\s*\S+\s+\S+\s*\)', wiring_text_head(text)))
    missing = [name for name in wanted if name not in routed and connected.get(name, 0) >= 2]
    if missing:
        raise RouteError(f'{len(missing)} nets to route have no wiring, first {missing[0]}')
    with open(args.out, 'w') as out:
        out.writelines(head_lines)
        out.write(f'NETS {len(entries)} ;\n')
        for name, text in entries:
            out.write(routed.get(name, text))
        out.writelines(tail_lines)
    with open(args.report, 'w') as out:
        out.write(f'nets routed: {len(routed)}\n')
    print(f'eco_route: {len(routed)} routed nets spliced into {args.out}')


def wiring_text_head(text):
    """The part of an entry before its wiring, which holds its connections."""
    match = re.search(r'\+\s+(ROUTED|FIXED|COVER|NOSHIELD)\b', text)
    return text[:match.start()] if match else text


def main():
    parser = argparse.ArgumentParser(description=__doc__.split('\n')[0])
    commands = parser.add_subparsers(dest='command', required=True)
    held = commands.add_parser('hold')
    held.add_argument('--def', dest='def_file', required=True)
    held.add_argument('--tech-lef', required=True)
    held.add_argument('--out', required=True)
    held.add_argument('--nets', required=True)
    held.add_argument('--free-cells', help='added cells, one name a line, whose M2 shapes no held wire may near')
    held.add_argument('--free', help='free list of shut pins, violation areas and nets, from the loosen command')
    held.add_argument('--cell-lef', action='append', default=[], help='cell LEF with the cells\' sizes')
    held.add_argument('--margin', type=float, default=0.05,
                      help='microns around an added cell\'s M2 shapes, and the step by which a shut pin listed '
                           'again is widened')
    held.add_argument('--near', type=float, default=5.0,
                      help='microns around a violation within which the nets over the added cells are freed, times '
                           'the number of times it is listed')
    held.add_argument('--wide', type=float, default=1.0,
                      help='microns around a violation listed twice or more within which held signal wires are '
                           'freed on every layer, times the number of times it is listed after the first')
    held.add_argument('--keepout-layer', action='append', default=[],
                      help='layer on which a held net keeps its non-default spacing by blockages')
    loosened = commands.add_parser('loosen')
    loosened.add_argument('--log', required=True, help='log of the route that failed')
    loosened.add_argument('--pattern', required=True, help='regular expression whose group is a shut "cell/pin"')
    loosened.add_argument('--drc', required=True, help='violation report of the route, if it routed')
    loosened.add_argument('--units', type=int, default=1000, help='database units of a micron')
    loosened.add_argument('--list', required=True, help='free list to add to')
    spliced = commands.add_parser('splice')
    spliced.add_argument('--def', dest='def_file', required=True)
    spliced.add_argument('--routed', required=True)
    spliced.add_argument('--nets', required=True)
    spliced.add_argument('--out', required=True)
    spliced.add_argument('--report', required=True)
    args = parser.parse_args()
    try:
        {'hold': hold, 'loosen': loosen, 'splice': splice}[args.command](args)
    except (RouteError, OSError, ValueError) as error:
        print(f'eco_route: FAIL {error}', file=sys.stderr)
        return 1
    return 0


if __name__ == '__main__':
    sys.exit(main())
