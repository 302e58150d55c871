#!/usr/bin/env python3
"""Slot of a layout and its abstract against a reference"""

import argparse
import bisect
import collections
import concurrent.futures
import re
import sys
from decimal import Decimal, InvalidOperation
from pathlib import Path

NAME = "check_abstract"
MACRO_MASTERS = ("fakeram7_256x256", "fakeram_256x128", "fakeram7_256x32", "fakeram7_128x64")
SUPPLY_NETS = ("VDD", "VSS")
REQUIRED = ("PINS", "COMPONENTS", "SPECIALNETS")
READ = REQUIRED + ("VIAS",)
SKIPPED = ("NETS", "NONDEFAULTRULES", "BLOCKAGES", "REGIONS", "GROUPS", "FILLS", "SCANCHAINS", "STYLES", "SLOTS",
           "PINPROPERTIES", "PROPERTYDEFINITIONS")
ORIENTATIONS = ("N", "S", "E", "W", "FN", "FS", "FE", "FW")
PLACEMENTS = ("PLACED", "FIXED", "COVER")

# Most components fit this line, so only the rest go through the full parser
COMMON_COMPONENT = re.compile(
    r"^\s*- \S+ (\S+)(?: \+ SOURCE [A-Z]+)? \+ (?:PLACED|FIXED) \( -?\d+ -?\d+ \) F?[NSEW] ;\s*$")


class Unparsed(Exception):
    pass


class Words:
    """Walk the words of one statement."""

    def __init__(self, words):
        self.words = words
        self.index = 0
        self.last = 0

    def peek(self, ahead=0):
        position = self.index + ahead
        return self.words[position] if position < len(self.words) else None

    def take(self, *expected):
        self.last = self.index
        word = self.peek()
        if word is None or (expected and word not in expected):
            wanted = " or ".join(expected) if expected else "a word"
            raise Unparsed(f"{wanted} expected, {word or 'end of statement'} found")
        self.index += 1
        return word

    def number(self, previous=None):
        word = self.take()
        if word == "*" and previous is not None:
            return previous
        try:
            return int(word)
        except ValueError:
            raise Unparsed(f"number expected, {word} found") from None

    def point(self, previous=None):
        self.take("(")
        x = self.number(previous[0] if previous else None)
        y = self.number(previous[1] if previous else None)
        extension = None
        if self.peek() != ")":
            extension = self.number()
        self.take(")")
        return x, y, extension

    def rectangle(self):
        first, second = self.point(), self.point()
        if first[2] is not None or second[2] is not None:
            raise Unparsed("rectangle corner with a third number")
        return (min(first[0], second[0]), min(first[1], second[1]), max(first[0], second[0]), max(first[1], second[1]))

    def points(self):
        found = []
        while self.peek() == "(":
            x, y, extension = self.point()
            if extension is not None:
                raise Unparsed("polygon point with a third number")
            found.append((x, y))
        if len(found) < 3:
            raise Unparsed("polygon with fewer than three points")
        return tuple(found)

    def end(self):
        self.take(";")
        if self.peek() is not None:
            raise Unparsed(f"{self.peek()} after the semicolon")

    def until_clause(self):
        found = []
        while self.peek() not in ("+", ";", None):
            found.append(self.take())
        return tuple(found)


class Layout:
    def __init__(self, path):
        self.path = str(path)
        self.error = None
        self.units = None
        self.diearea = None
        self.ended = False
        self.announced = {}
        self.counts = collections.Counter()
        self.problems = {}
        self.vias = {}
        self.pins = {}
        self.macros = {}
        self.special_nets = []
        self.supply = {net: collections.Counter() for net in SUPPLY_NETS}
        self.via_names = {}


# Pins

def parse_pin(walker):
    walker.take("-")
    name = walker.take()
    head = {"NET": "", "SPECIAL": False, "DIRECTION": "", "USE": ""}
    ports = []
    port = None
    while walker.peek() != ";":
        walker.take("+")
        key = walker.take()
        if key in ("NET", "DIRECTION", "USE"):
            head[key] = walker.take()
        elif key == "SPECIAL":
            head[key] = True
        elif key == "PORT":
            port = {"shapes": [], "place": ("UNPLACED", 0, 0, "")}
            ports.append(port)
        elif key in ("LAYER", "POLYGON", "VIA") or key in PLACEMENTS:
            # A pin without PORT keywords holds one port
            if port is None:
                port = {"shapes": [], "place": ("UNPLACED", 0, 0, "")}
                ports.append(port)
            if key == "LAYER":
                layer = walker.take()
                rule = ()
                if walker.peek() in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                    rule = (walker.take(), walker.number())
                port["shapes"].append(("LAYER", layer, rule) + walker.rectangle())
            elif key == "POLYGON":
                layer = walker.take()
                rule = ()
                if walker.peek() in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                    rule = (walker.take(), walker.number())
                port["shapes"].append(("POLYGON", layer, rule) + walker.points())
            elif key == "VIA":
                via = walker.take()
                x, y, extension = walker.point()
                if extension is not None:
                    raise Unparsed("via point with a third number")
                port["shapes"].append(("VIA", via, (), x, y))
            else:
                if port["place"][0] != "UNPLACED":
                    raise Unparsed(f"second placement of port {len(ports)} of {name}")
                x, y, extension = walker.point()
                orientation = walker.take(*ORIENTATIONS)
                if extension is not None:
                    raise Unparsed("placement point with a third number")
                port["place"] = (key, x, y, orientation)
        else:
            raise Unparsed(f"unknown pin keyword {key}")
    walker.end()
    if not ports or not any(port["shapes"] for port in ports):
        raise Unparsed(f"pin {name} without shapes")
    record = (head["NET"], head["SPECIAL"], head["DIRECTION"], head["USE"],
              tuple(sorted((tuple(sorted(port["shapes"])),) + port["place"] for port in ports)))
    return name, record


# Components

def parse_component(walker):
    walker.take("-")
    name = walker.take()
    master = walker.take()
    place = ("UNPLACED", 0, 0, "")
    halo = ()
    while walker.peek() != ";":
        walker.take("+")
        key = walker.take()
        if key in PLACEMENTS:
            x, y, extension = walker.point()
            if extension is not None:
                raise Unparsed("placement point with a third number")
            place = (key, x, y, walker.take(*ORIENTATIONS))
        elif key == "UNPLACED":
            place = ("UNPLACED", 0, 0, "")
        elif key in ("SOURCE", "WEIGHT", "REGION", "EEQMASTER", "MASKSHIFT"):
            walker.take()
        elif key == "HALO":
            soft = ("SOFT",) if walker.peek() == "SOFT" and walker.take() else ()
            halo += ("HALO",) + soft + tuple(walker.number() for _ in range(4))
        elif key == "ROUTEHALO":
            halo += ("ROUTEHALO", walker.number(), walker.take(), walker.take())
        elif key in ("PROPERTY", "GENERATE"):
            walker.until_clause()
        else:
            raise Unparsed(f"unknown component keyword {key}")
    walker.end()
    return name, master, place + (halo,)


# Special nets

def special_wiring(walker, status, shapes):
    """Read one ROUTED, FIXED, COVER or SHIELD block with its NEW segments into normalized shapes."""
    while True:
        layer = walker.take()
        width = walker.number()
        shape = style = ""
        while walker.peek() == "+" and walker.peek(1) in ("SHAPE", "STYLE"):
            walker.take("+")
            if walker.take() == "SHAPE":
                shape = walker.take()
            else:
                style = walker.take()
        if walker.peek() != "(":
            raise Unparsed(f"routing point expected after {layer} {width}, {walker.peek()} found")
        previous = None
        via_seen = False
        while walker.peek() not in ("+", ";", "NEW", None):
            mask = ""
            if walker.peek() == "MASK":
                walker.take()
                mask = walker.take()
            if walker.peek() == "(":
                point = walker.point(previous)
                if previous is not None:
                    if via_seen:
                        raise Unparsed("special wire that goes on after a via")
                    shapes.append(wire(status, layer, width, shape, style, mask, previous, point))
                previous = point
                continue
            if previous is None:
                raise Unparsed("via before the first routing point")
            via = walker.take()
            orientation = walker.take() if walker.peek() in ORIENTATIONS else ""
            array = ()
            if walker.peek() == "DO":
                walker.take()
                array = (walker.number(),)
                walker.take("BY")
                array += (walker.number(),)
                walker.take("STEP")
                array += (walker.number(), walker.number())
            shapes.append(("via", status, shape, mask, via, orientation, 2 * previous[0], 2 * previous[1], array))
            via_seen = True
        if walker.peek() != "NEW":
            return
        walker.take("NEW")


def wire(status, layer, width, shape, style, mask, start, end):
    """Turn one special wire segment into its rectangle, in half database units.
    Special wires end at their points unless a point gives an extension."""
    (x1, y1, extension1), (x2, y2, extension2) = start, end
    extension1, extension2 = extension1 or 0, extension2 or 0
    if x1 == x2:
        if y1 > y2:
            (y1, extension1), (y2, extension2) = (y2, extension2), (y1, extension1)
        box = (2 * x1 - width, 2 * (y1 - extension1), 2 * x1 + width, 2 * (y2 + extension2))
    elif y1 == y2:
        if x1 > x2:
            (x1, extension1), (x2, extension2) = (x2, extension2), (x1, extension1)
        box = (2 * (x1 - extension1), 2 * y1 - width, 2 * (x2 + extension2), 2 * y1 + width)
    else:
        raise Unparsed("diagonal special wire")
    return ("wire", status, layer, width, shape, style, mask) + box


def parse_special_net(walker):
    walker.take("-")
    name = walker.take()
    shapes = []

    # Skip the connections
    while walker.peek() == "(":
        walker.take("(")
        walker.take()
        walker.take()
        if walker.peek() == "+":
            walker.take("+")
            walker.take("SYNTHESIZED")
        walker.take(")")

    # Read the options and the wiring
    while walker.peek() != ";":
        walker.take("+")
        key = walker.take()
        if key in ("ROUTED", "FIXED", "COVER"):
            special_wiring(walker, key, shapes)
        elif key == "SHIELD":
            special_wiring(walker, f"SHIELD {walker.take()}", shapes)
        elif key == "RECT":
            layer = walker.take()
            mask = ""
            if walker.peek() == "+" and walker.peek(1) == "MASK":
                walker.take("+")
                walker.take("MASK")
                mask = walker.take()
            box = walker.rectangle()
            shapes.append(("rect", "", layer, mask) + tuple(2 * value for value in box))
        elif key == "POLYGON":
            layer = walker.take()
            mask = ""
            if walker.peek() == "+" and walker.peek(1) == "MASK":
                walker.take("+")
                walker.take("MASK")
                mask = walker.take()
            shapes.append(("polygon", "", layer, mask, tuple((2 * x, 2 * y) for x, y in walker.points())))
        elif key == "VIA":
            via = walker.take()
            mask = ""
            if walker.peek() == "+" and walker.peek(1) == "MASK":
                walker.take("+")
                walker.take("MASK")
                mask = walker.take()
            orientation = walker.take() if walker.peek() in ORIENTATIONS else ""
            while walker.peek() == "(":
                x, y, _ = walker.point()
                shapes.append(("via", "", "", mask, via, orientation, 2 * x, 2 * y, ()))
        elif key in ("USE", "SOURCE", "VOLTAGE", "ORIGINAL", "PATTERN", "ESTCAP", "WEIGHT"):
            walker.take()
        elif key in ("FIXEDBUMP",):
            pass
        elif key == "PROPERTY":
            walker.until_clause()
        else:
            raise Unparsed(f"unknown special net keyword {key}")
    walker.end()
    return name, shapes


# Layout reader

def handle(layout, section, walker):
    words = walker.words
    if section == "PINS":
        name, record = parse_pin(walker)
        if name in layout.pins:
            raise Unparsed(f"pin {name} given twice")
        layout.pins[name] = record
    elif section == "COMPONENTS":
        name, master, place = parse_component(walker)
        if master in MACRO_MASTERS:
            if name in layout.macros:
                raise Unparsed(f"component {name} given twice")
            layout.macros[name] = (master,) + place
    elif section == "SPECIALNETS":
        name, shapes = parse_special_net(walker)
        layout.special_nets.append(name)
        if name in layout.supply:
            layout.supply[name].update(shapes)
    elif section == "VIAS":
        if len(words) < 3 or words[0] != "-" or ";" in words[:-1]:
            raise Unparsed("via definition expected")
        layout.vias[words[1]] = ("VIAS",) + tuple(words[2:-1])


def top_statement(layout, words, number):
    keyword = words[0]
    if getattr(layout, keyword.lower()) is not None:
        layout.problems.setdefault(keyword, f"second {keyword} at line {number}")
        return
    if keyword == "UNITS":
        if len(words) != 5 or words[1:3] != ["DISTANCE", "MICRONS"] or not words[3].isdigit() or words[4] != ";":
            layout.problems.setdefault("UNITS", f"line {number} not understood: {' '.join(words)[:100]}")
            return
        layout.units = int(words[3])
    elif keyword == "DIEAREA":
        try:
            walker = Words(words)
            walker.take("DIEAREA")
            corners = []
            while walker.peek() == "(":
                x, y, extension = walker.point()
                if extension is not None:
                    raise Unparsed("corner with a third number")
                corners.append((x, y))
            walker.end()
            if len(corners) < 2:
                raise Unparsed("fewer than two corners")
        except Unparsed as reason:
            layout.problems.setdefault("DIEAREA", f"line {number} not understood, {reason}: {' '.join(words)[:100]}")
            return
        if len(corners) == 2:
            (x1, y1), (x2, y2) = corners
            corners = [(min(x1, x2), min(y1, y2)), (max(x1, x2), max(y1, y2))]
        layout.diearea = tuple(corners)


def read_layout(path):
    layout = Layout(path)
    try:
        stream = open(path, errors="replace")
    except OSError as error:
        layout.error = f"cannot read {path} ({error.strerror})"
        return layout
    section = skipping = None
    words = []
    offsets = []
    numbers = []
    top = []
    start = 0
    with stream:
        for number, line in enumerate(stream, 1):
            if skipping:
                if line.startswith("END") and line.split() == ["END", skipping]:
                    skipping = None
                continue

            # Statements inside a section that is read
            if section:
                if line.startswith("END"):
                    fields = line.split()
                    if fields == ["END", section]:
                        if words:
                            layout.problems.setdefault(section, f"statement at line {start} has no semicolon")
                        words, offsets, numbers = [], [], []
                        section = None
                        continue
                if section == "COMPONENTS" and not words:
                    match = COMMON_COMPONENT.match(line)
                    if match and match.group(1) not in MACRO_MASTERS:
                        layout.counts[section] += 1
                        continue
                fields = line.split()
                if not fields or fields[0].startswith("#"):
                    continue
                if not words:
                    start = number
                offsets.append(len(words))
                numbers.append(number)
                words.extend(fields)
                if words[-1] == ";":
                    layout.counts[section] += 1
                    if section not in layout.problems:
                        walker = Words(words)
                        try:
                            handle(layout, section, walker)
                        except Unparsed as reason:
                            # Name the line of the word that stopped the parser
                            position = max(bisect.bisect_right(offsets, min(walker.last, len(words) - 1)) - 1, 0)
                            end = offsets[position + 1] if position + 1 < len(offsets) else len(words)
                            text = " ".join(words[offsets[position]:end])
                            layout.problems[section] = f"line {numbers[position]} not understood, {reason}: {text[:100]}"
                    words, offsets, numbers = [], [], []
                continue

            # Statements between the sections
            fields = line.split()
            if not fields or fields[0].startswith("#"):
                continue
            if top:
                top.extend(fields)
                if top[-1] == ";":
                    top_statement(layout, top, start)
                    top = []
                continue
            keyword = fields[0]
            if keyword in READ:
                if len(fields) != 3 or not fields[1].isdigit() or fields[2] != ";":
                    layout.problems.setdefault(keyword, f"line {number} not understood: {line.strip()[:100]}")
                    skipping = keyword
                elif keyword in layout.announced:
                    layout.problems.setdefault(keyword, f"second {keyword} section at line {number}")
                    skipping = keyword
                else:
                    layout.announced[keyword] = int(fields[1])
                    section = keyword
            elif keyword in SKIPPED:
                skipping = keyword
            elif keyword in ("UNITS", "DIEAREA"):
                start = number
                if fields[-1] == ";":
                    top_statement(layout, fields, number)
                else:
                    top = fields
            elif fields == ["END", "DESIGN"]:
                layout.ended = True
    if section:
        layout.problems.setdefault(section, f"no END {section}")
    if skipping:
        layout.problems.setdefault(skipping, f"no END {skipping}")
    if top:
        layout.problems.setdefault(top[0], f"statement at line {start} has no semicolon")

    # Hold the counts to the headers
    for section in READ:
        if section not in layout.announced:
            continue
        if layout.counts[section] != layout.announced[section]:
            layout.problems.setdefault(section, f"{section} announces {layout.announced[section]} statements "
                                                f"and holds {layout.counts[section]}")
        elif layout.counts[section] == 0 and section in REQUIRED:
            layout.problems.setdefault(section, f"{section} is empty")

    # Put each via's definition in place of its name, so that a renamed via of the same shape compares equal
    for net, shapes in layout.supply.items():
        resolved = collections.Counter()
        for shape, count in shapes.items():
            if shape[0] == "via":
                definition = layout.vias.get(shape[4], ("LEF", shape[4]))
                layout.via_names.setdefault(definition, shape[4])
                shape = shape[:4] + (definition,) + shape[5:]
            resolved[shape] += count
        layout.supply[net] = resolved
    return layout


# Figures

def microns(value, units, scale=1):
    if not units:
        return str(value)
    return format((Decimal(value) / (units * scale)).normalize(), "f")


def point_text(x, y, units, scale=1):
    return f"( {microns(x, units, scale)} {microns(y, units, scale)} )"


def examples(names):
    names = sorted(names)
    return ", ".join(names[:3]) + (f" and {len(names) - 3} more" if len(names) > 3 else "")


def layout_problems(layout, sections):
    """Give the reasons why a layout cannot be compared in the given sections."""
    if layout.error:
        return [layout.error]
    found = [f"{layout.path}: {layout.problems[section]}" for section in sections if section in layout.problems]
    for section in sections:
        if section in REQUIRED and section not in layout.announced and section not in layout.problems:
            found.append(f"{layout.path}: no {section} section")
    if "UNITS" in sections and layout.units is None and "UNITS" not in layout.problems:
        found.append(f"{layout.path}: no UNITS")
    if "DIEAREA" in sections and layout.diearea is None and "DIEAREA" not in layout.problems:
        found.append(f"{layout.path}: no DIEAREA")
    if not layout.ended:
        found.append(f"{layout.path}: no END DESIGN, the file may be cut short")
    return found


def check_outline(reference, layout):
    problems = layout_problems(reference, ("UNITS", "DIEAREA")) + layout_problems(layout, ("UNITS", "DIEAREA"))
    if problems:
        return False, "; ".join(problems)
    units = reference.units
    die = " ".join(point_text(x, y, units) for x, y in reference.diearea)
    if reference.units != layout.units:
        return False, f"UNITS DISTANCE MICRONS reference {reference.units}, checked {layout.units}"
    if reference.diearea != layout.diearea:
        checked = " ".join(point_text(x, y, units) for x, y in layout.diearea)
        return False, f"DIEAREA reference {die}, checked {checked} um"
    return True, f"UNITS DISTANCE MICRONS {units}, DIEAREA {die} um in both"


def pin_text(record, units):
    """Describe a pin by its ports: shape or shape count and layers, placement point and orientation."""
    net, special, direction, use, ports = record
    parts = []
    for shapes, status, x, y, orientation in ports:
        layers = sorted({shape[1] for shape in shapes})
        if len(shapes) == 1 and shapes[0][0] == "LAYER":
            _, layer, rule, x1, y1, x2, y2 = shapes[0]
            what = f"{layer} {point_text(x1, y1, units)} {point_text(x2, y2, units)}"
        else:
            what = f"{len(shapes)} shapes on {' '.join(layers)}"
        parts.append(f"{what} {status} at {point_text(x, y, units)} {orientation}")
    return f"{direction} {use}{' SPECIAL' if special else ''}, " + " and ".join(parts)


def pin_field(reference, record):
    names = ("net", "SPECIAL", "direction", "use")
    for name, first, second in zip(names, reference, record):
        if first != second:
            return name
    if len(reference[4]) != len(record[4]):
        return "port count"
    for first, second in zip(reference[4], record[4]):
        if first[0] != second[0]:
            layers = {shape[1] for shape in first[0]} != {shape[1] for shape in second[0]}
            return "layer" if layers else "shapes"
        if first[1:] != second[1:]:
            return "placement"
    return "record"


def check_pins(reference, layout):
    problems = layout_problems(reference, ("PINS",)) + layout_problems(layout, ("PINS",))
    if problems:
        return False, "; ".join(problems)
    units = reference.units
    supply = sum(1 for record in reference.pins.values() if record[1])
    shapes = sum(len(port[0]) for record in reference.pins.values() for port in record[4])
    figures = f"{len(reference.pins)} pins compared ({supply} special), {shapes} shapes"
    missing = [name for name in reference.pins if name not in layout.pins]
    extra = [name for name in layout.pins if name not in reference.pins]
    differing = [name for name in reference.pins if name in layout.pins and reference.pins[name] != layout.pins[name]]
    if not missing and not extra and not differing:
        return True, f"{figures}, none differ"
    parts = []
    if differing:
        name = differing[0]
        parts.append(f"{len(differing)} differ, first {name} ({pin_field(reference.pins[name], layout.pins[name])}): "
                     f"reference {pin_text(reference.pins[name], units)}, "
                     f"checked {pin_text(layout.pins[name], layout.units)}")
    if missing:
        parts.append(f"{len(missing)} missing, such as {examples(missing)}")
    if extra:
        parts.append(f"{len(extra)} extra, such as {examples(extra)}")
    return False, f"{figures}, " + ", ".join(parts)


def macro_text(record, units):
    master, status, x, y, orientation, halo = record
    text = f"{master} {status} at {point_text(x, y, units)} {orientation}"
    return text + (f" {' '.join(str(value) for value in halo)}" if halo else "")


def check_macros(reference, layout):
    problems = layout_problems(reference, ("COMPONENTS",)) + layout_problems(layout, ("COMPONENTS",))
    if not problems and not reference.macros:
        problems.append(f"{reference.path}: no instance of {', '.join(MACRO_MASTERS)}")
    if problems:
        return False, "; ".join(problems)
    units = reference.units
    masters = collections.Counter(record[0] for record in reference.macros.values())
    figures = f"{len(reference.macros)} macros compared ({', '.join(f'{masters[name]} {name}' for name in MACRO_MASTERS)})"
    missing = [name for name in reference.macros if name not in layout.macros]
    extra = [name for name in layout.macros if name not in reference.macros]
    differing = [name for name in reference.macros if name in layout.macros and reference.macros[name] != layout.macros[name]]
    if not missing and not extra and not differing:
        return True, f"{figures}, none differ"
    parts = []
    if differing:
        name = differing[0]
        parts.append(f"{len(differing)} differ, first {name}: reference {macro_text(reference.macros[name], units)}, "
                     f"checked {macro_text(layout.macros[name], layout.units)}")
    if missing:
        parts.append(f"{len(missing)} missing, such as {examples(missing)}")
    if extra:
        parts.append(f"{len(extra)} extra, such as {examples(extra)}")
    return False, f"{figures}, " + ", ".join(parts)


def shape_text(net, shape, layout):
    units = layout.units
    kind = shape[0]
    if kind == "wire":
        _, status, layer, width, style_shape, style, mask, x1, y1, x2, y2 = shape
        return (f"{net} {status} {layer} {style_shape or 'wire'} {microns(width, units)} um wide, "
                f"{point_text(x1, y1, units, 2)} {point_text(x2, y2, units, 2)}")
    if kind == "via":
        _, status, style_shape, mask, definition, orientation, x, y, array = shape
        name = layout.via_names.get(definition, definition[-1])
        return f"{net} {status} {style_shape} via {name} at {point_text(x, y, units, 2)}".replace("  ", " ")
    if kind == "rect":
        _, _, layer, mask, x1, y1, x2, y2 = shape
        return f"{net} RECT {layer} {point_text(x1, y1, units, 2)} {point_text(x2, y2, units, 2)}"
    return f"{net} POLYGON {shape[2]} of {len(shape[4])} points"


def check_grid(reference, layout):
    problems = layout_problems(reference, ("SPECIALNETS", "VIAS")) + layout_problems(layout, ("SPECIALNETS", "VIAS"))
    for item in (reference, layout):
        if not item.error:
            empty = [net for net in SUPPLY_NETS if not item.supply[net]]
            if empty and "SPECIALNETS" in item.announced:
                problems.append(f"{item.path}: no wiring of {' '.join(empty)}")
    if problems:
        return False, "; ".join(problems)
    counts = []
    missing = []
    extra = []
    for net in SUPPLY_NETS:
        expected, found = reference.supply[net], layout.supply[net]
        wires = sum(count for shape, count in expected.items() if shape[0] != "via")
        vias = sum(count for shape, count in expected.items() if shape[0] == "via")
        counts.append(f"{net} {wires} wires and {vias} vias")
        missing += [(net, shape) for shape in sorted((expected - found).elements())]
        extra += [(net, shape) for shape in sorted((found - expected).elements())]
    figures = " and ".join(counts) + " compared"
    others = [name for name in reference.special_nets if name not in SUPPLY_NETS]
    if others:
        figures += f", other special nets not compared: {examples(others)}"
    if not missing and not extra:
        return True, f"{figures}, none missing or extra"
    parts = [f"{len(missing)} missing", f"{len(extra)} extra"]
    if missing:
        parts.append(f"first missing {shape_text(*missing[0], reference)}")
    if extra:
        parts.append(f"first extra {shape_text(*extra[0], layout)}")
    if missing and extra and parts[-1].endswith(parts[-2].removeprefix("first missing ")):
        parts.append("these two differ in the definition of their via")
    return False, f"{figures}, " + ", ".join(parts)


# Abstract reader

class Abstract:
    def __init__(self, path):
        self.path = str(path)
        self.error = None
        self.problem = None
        self.data = b""
        self.statements = []
        self.macros = []
        self.size = None
        self.pins = collections.OrderedDict()
        self.obs_layers = []

    def add(self, context, statement, line):
        self.statements.append((context, statement, line))
        for part in context:
            if part.startswith("PIN "):
                self.pins[part[4:]].append((context, statement))


def canonical(word):
    if re.fullmatch(r"-?\d+(\.\d*)?|-?\.\d+", word):
        try:
            return format(Decimal(word).normalize(), "f")
        except InvalidOperation:
            return word
    return word


class LefWords:
    def __init__(self, tokens):
        self.tokens = tokens
        self.index = 0

    def peek(self):
        return self.tokens[self.index][0] if self.index < len(self.tokens) else None

    def line(self):
        return self.tokens[min(self.index, len(self.tokens) - 1)][1] if self.tokens else 0

    def take(self, *expected):
        word = self.peek()
        if word is None or (expected and word not in expected):
            wanted = " or ".join(expected) if expected else "a word"
            raise Unparsed(f"{wanted} expected, {word or 'end of file'} found")
        self.index += 1
        return word

    def statement(self):
        """Read words up to the semicolon, with numbers in one form."""
        words = []
        while self.peek() != ";":
            words.append(canonical(self.take()))
        self.take(";")
        return tuple(words)


LIBRARY_STATEMENTS = ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE", "MANUFACTURINGGRID",
                      "CLEARANCEMEASURE", "USEMINSPACING")
MACRO_STATEMENTS = ("CLASS", "FOREIGN", "ORIGIN", "EEQ", "LEQ", "SIZE", "SYMMETRY", "SITE", "SOURCE", "PROPERTY",
                    "FIXEDMASK")
PIN_STATEMENTS = ("DIRECTION", "USE", "SHAPE", "MUSTJOIN", "NETEXPR", "SUPPLYSENSITIVITY", "GROUNDSENSITIVITY",
                  "TAPERRULE", "PROPERTY")
GEOMETRY_STATEMENTS = ("CLASS", "WIDTH", "RECT", "POLYGON", "PATH", "VIA")


def lef_geometry(walker, abstract, context):
    layer = ()
    shapes = 0
    while walker.peek() != "END":
        line = walker.line()
        word = walker.peek()
        if word == "LAYER":
            statement = walker.statement()
            layer = (f"LAYER {statement[1]}",)
            abstract.add(context, statement, line)
            if context[-1] == "OBS":
                abstract.obs_layers.append(statement[1])
        elif word in GEOMETRY_STATEMENTS:
            statement = walker.statement()
            if word == "RECT":
                numbers = statement[-4:]
                try:
                    x1, y1, x2, y2 = (Decimal(value) for value in numbers)
                except InvalidOperation:
                    raise Unparsed(f"RECT {' '.join(numbers)}") from None
                box = (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))
                statement = statement[:-4] + tuple(format(value.normalize(), "f") for value in box)
            abstract.add(context + layer, statement, line)
            shapes += word != "CLASS" and word != "WIDTH"
        else:
            raise Unparsed(f"unknown geometry statement {word}")
    if not shapes and not abstract.problem:
        abstract.problem = f"{abstract.path}: {' '.join(context)} ending at line {walker.line()} holds no shape"
    walker.take("END")


def lef_pin(walker, abstract, context, name, line):
    context = context + (f"PIN {name}",)
    abstract.pins[name] = []
    abstract.add(context, ("PIN", name), line)
    ports = 0
    while True:
        line = walker.line()
        word = walker.take()
        if word in PIN_STATEMENTS or word.startswith("ANTENNA"):
            walker.index -= 1
            abstract.add(context, walker.statement(), line)
        elif word == "PORT":
            ports += 1
            abstract.add(context, ("PORT",), line)
            lef_geometry(walker, abstract, context + (f"PORT {ports}",))
        elif word == "END":
            walker.take(name)
            return
        else:
            raise Unparsed(f"unknown pin statement {word}")


def lef_macro(walker, abstract, name, line):
    context = (f"MACRO {name}",)
    abstract.macros.append(name)
    abstract.add(context, ("MACRO", name), line)
    while True:
        line = walker.line()
        word = walker.take()
        if word in MACRO_STATEMENTS:
            walker.index -= 1
            statement = walker.statement()
            abstract.add(context, statement, line)
            if word == "SIZE":
                abstract.size = " ".join(statement)
        elif word == "PIN":
            lef_pin(walker, abstract, context, walker.take(), line)
        elif word == "OBS":
            abstract.add(context, ("OBS",), line)
            lef_geometry(walker, abstract, context + ("OBS",))
        elif word == "END":
            walker.take(name)
            return
        else:
            raise Unparsed(f"unknown macro statement {word}")


def read_abstract(path):
    abstract = Abstract(path)
    try:
        abstract.data = Path(path).read_bytes()
    except OSError as error:
        abstract.error = f"cannot read {path} ({error.strerror})"
        return abstract
    tokens = []
    for number, line in enumerate(abstract.data.decode(errors="replace").splitlines(), 1):
        tokens.extend((word, number) for word in line.split("#", 1)[0].split())
    walker = LefWords(tokens)
    try:
        while walker.peek() is not None:
            line = walker.line()
            word = walker.take()
            if word in LIBRARY_STATEMENTS:
                walker.index -= 1
                abstract.add((), walker.statement(), line)
            elif word in ("UNITS", "PROPERTYDEFINITIONS"):
                while walker.peek() != "END":
                    abstract.add((word,), walker.statement(), walker.line())
                walker.take("END")
                walker.take(word)
            elif word == "MACRO":
                lef_macro(walker, abstract, walker.take(), line)
            elif word == "END":
                walker.take("LIBRARY")
                if walker.peek() is not None:
                    raise Unparsed(f"{walker.peek()} after END LIBRARY")
            else:
                raise Unparsed(f"unknown statement {word}")
    except Unparsed as reason:
        abstract.problem = f"{path}: line {walker.line()} not understood, {reason}"
    if not abstract.problem:
        if not abstract.macros:
            abstract.problem = f"{path}: no MACRO"
        elif len(abstract.macros) > 1:
            abstract.problem = f"{path}: {len(abstract.macros)} macros, one expected"
        elif abstract.size is None:
            abstract.problem = f"{path}: no SIZE"
        elif not abstract.pins:
            abstract.problem = f"{path}: no PIN"
    return abstract


def statement_text(entry):
    context, statement, line = entry
    return f"line {line} {' '.join(statement)}"


def check_abstract(reference, abstract):
    problems = [item.error or item.problem for item in (reference, abstract) if item.error or item.problem]
    if problems:
        return False, "; ".join(problems)
    figures = (f"MACRO {reference.macros[0]}, {reference.size}, {len(reference.pins)} pins, "
               f"OBS on {len(reference.obs_layers)} layers")
    if reference.data == abstract.data:
        return True, f"byte-identical, {len(reference.data)} bytes, {figures}"

    # Find the first statement that differs
    pairs = zip(reference.statements, abstract.statements)
    first = next(((one, other) for one, other in pairs if one[:2] != other[:2]), None)
    if first is None and len(reference.statements) != len(abstract.statements):
        shorter = min(len(reference.statements), len(abstract.statements))
        longer = reference.statements if len(reference.statements) > shorter else abstract.statements
        side = "reference" if longer is reference.statements else "checked"
        where = " ".join(longer[shorter][0]) or "library"
        text = f"only the {side} goes on, at {where}: {statement_text(longer[shorter])}"
    elif first is None:
        lines = zip(reference.data.splitlines(), abstract.data.splitlines())
        number = next((index for index, (one, other) in enumerate(lines, 1) if one != other),
                      min(len(reference.data.splitlines()), len(abstract.data.splitlines())) + 1)
        text = f"same statements, text first differs at line {number} (comment, spacing or number format)"
    else:
        one, other = first
        where = " ".join(one[0]) or "library"
        if one[0] != other[0]:
            where = f"{where} against {' '.join(other[0]) or 'library'}"
        text = f"first differing statement in {where}: reference {statement_text(one)}, checked {statement_text(other)}"

    # Sum up the differences by statement group
    differing = [name for name in reference.pins if reference.pins[name] != abstract.pins.get(name)]
    extra = [name for name in abstract.pins if name not in reference.pins]
    summary = [f"{len(differing)} of {len(reference.pins)} pins differ or are missing"]
    if extra:
        summary.append(f"{len(extra)} extra pins")
    if reference.macros != abstract.macros:
        summary.append(f"MACRO {' '.join(abstract.macros)}")
    if reference.size != abstract.size:
        summary.append(f"{abstract.size} in place of {reference.size}")
    obs = [entry[1:2] for entry in reference.statements if "OBS" in entry[0]]
    if obs != [entry[1:2] for entry in abstract.statements if "OBS" in entry[0]]:
        summary.append(f"OBS differs, layers {' '.join(abstract.obs_layers)}")
    return False, f"not byte-identical, {text}; {', '.join(summary)}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--reference-def", required=True)
    parser.add_argument("--reference-lef")
    parser.add_argument("--def", dest="layout_def", required=True)
    parser.add_argument("--lef")
    args = parser.parse_args()

    # Compare the abstracts only where both are given, as for a placed layout that has none yet
    if (args.reference_lef is None) != (args.lef is None):
        parser.error("give both --reference-lef and --lef, or neither")
    print(f"{NAME}: reference {args.reference_def}" + (f" and {args.reference_lef}" if args.lef else ""))
    print(f"{NAME}: checked {args.layout_def}" + (f" and {args.lef}" if args.lef else ""))

    # Read both layouts at once
    with concurrent.futures.ProcessPoolExecutor(max_workers=2) as pool:
        reference, layout = pool.map(read_layout, (args.reference_def, args.layout_def))
    for item in (reference, layout):
        if not item.error:
            print(f"{NAME}: read {item.path}: {len(item.pins)} pins, {sum(item.counts.values())} statements in "
                  f"{', '.join(section for section in READ if section in item.announced)}")

    results = [
        ("outline", *check_outline(reference, layout)),
        ("pins", *check_pins(reference, layout)),
        ("macros", *check_macros(reference, layout)),
        ("grid", *check_grid(reference, layout)),
    ]
    if args.lef:
        results.append(("abstract", *check_abstract(read_abstract(args.reference_lef), read_abstract(args.lef))))
    for section, passed, figures in results:
        print(f"{NAME}: {'pass' if passed else 'fail'} {section}: {figures}")
    if not args.lef:
        print(f"{NAME}: abstract not compared, no LEF given")
    passed = all(result[1] for result in results)
    print(f"{NAME}: {'PASS' if passed else 'FAIL'}")
    return 0 if passed else 1


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:
        # A crash must end as a failure with its reason in the log
        print(f"{NAME}: fail crashed: {type(error).__name__}: {error}")
        print(f"{NAME}: FAIL")
        sys.exit(1)
