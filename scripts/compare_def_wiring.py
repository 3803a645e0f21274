#!/usr/bin/env python3
import argparse
import collections
import sys

ORIENTS = ("N", "S", "E", "W", "FN", "FS", "FE", "FW")
DETAILED = 5
LISTED = 50


class Unread(Exception):
    pass


def transform(orient, x, y):
    if orient == "N":
        return x, y
    if orient == "S":
        return -x, -y
    if orient == "W":
        return -y, x
    if orient == "E":
        return y, -x
    if orient == "FN":
        return -x, y
    if orient == "FS":
        return x, -y
    if orient == "FW":
        return y, x
    if orient == "FE":
        return -y, -x
    raise Unread(f"orientation {orient}")


def moved(orient, rect, dx, dy):
    x1, y1 = transform(orient, rect[0], rect[1])
    x2, y2 = transform(orient, rect[2], rect[3])
    return (min(x1, x2) + dx, min(y1, y2) + dy, max(x1, x2) + dx, max(y1, y2) + dy)


# technology LEF

def lef_tokens(path):
    for number, line in enumerate(open(path, errors="replace"), 1):
        line = line.split("#", 1)[0]
        for token in line.split():
            if token.endswith(";") and token != ";":
                yield number, token[:-1]
                token = ";"
            yield number, token


def read_lef(path):
    """Routing and cut layers in order, the default width of each routing layer, and every fixed via."""
    tokens = list(lef_tokens(path))
    layers, widths, vias = [], {}, {}
    microns = None
    index = 0

    def statement():
        nonlocal index
        words = []
        while tokens[index][1] != ";":
            words.append(tokens[index][1])
            index += 1
        index += 1
        return words

    def block_end(name):
        return tokens[index][1].upper() == "END" and index + 1 < len(tokens) and tokens[index + 1][1] == name

    while index < len(tokens):
        number, word = tokens[index]
        keyword = word.upper()
        if keyword == "END" and tokens[index + 1][1].upper() == "LIBRARY":
            break
        if keyword == "LAYER":
            name = tokens[index + 1][1]
            index += 2
            kind = None
            while not block_end(name):
                words = statement()
                if words[0].upper() == "TYPE":
                    kind = words[1].upper()
                elif words[0].upper() == "WIDTH" and len(words) == 2:
                    widths[name] = float(words[1])
            index += 2
            if kind in ("ROUTING", "CUT"):
                layers.append((name, kind))
        elif keyword == "VIA":
            name = tokens[index + 1][1]
            index += 2
            if tokens[index][1].upper() in ("DEFAULT", "GENERATED"):
                index += 1
            shapes = collections.defaultdict(list)
            layer = None
            while not block_end(name):
                line = tokens[index][0]
                words = statement()
                head = words[0].upper()
                if head == "LAYER" and len(words) == 2:
                    layer = words[1]
                elif head == "RECT" and len(words) == 5 and layer:
                    shapes[layer].append(tuple(float(value) for value in words[1:]))
                elif head != "RESISTANCE":
                    raise Unread(f"{path}:{line}: via {name}: {' '.join(words)}")
            index += 2
            vias[name] = dict(shapes)
        elif keyword in ("UNITS", "PROPERTYDEFINITIONS", "VIARULE", "SITE", "MACRO", "SPACING", "NONDEFAULTRULE"):
            name = keyword if keyword in ("UNITS", "PROPERTYDEFINITIONS", "SPACING") else tokens[index + 1][1]
            index += 1 if keyword in ("UNITS", "PROPERTYDEFINITIONS", "SPACING") else 2
            while not (tokens[index][1].upper() == "END" and tokens[index + 1][1].upper() == name.upper()):
                if keyword == "UNITS" and tokens[index][1].upper() == "DATABASE":
                    microns = int(tokens[index + 2][1])
                index += 1
            index += 2
        else:
            statement()
    if microns is None:
        raise Unread(f"{path}: no DATABASE MICRONS")
    return layers, widths, vias


# DEF statements, each with the line it starts on

def def_statements(path):
    words, start = [], None
    for number, line in enumerate(open(path, errors="replace"), 1):
        if line.lstrip().startswith("#"):
            continue
        for token in line.split():
            if token.endswith(";") and token != ";":
                words.append(token[:-1])
                token = ";"
            if token == ";":
                yield start, words
                words, start = [], None
                continue
            if not words:
                start = number
            words.append(token)
        if len(words) == 2 and words[0] == "END":
            yield start, words
            words, start = [], None
        elif words == ["END", "DESIGN"]:
            yield start, words
            words, start = [], None
    if words:
        raise Unread(f"{path}:{start}: statement without its end: {' '.join(words[:12])}")


def point(words, index, previous):
    """A routing point '( x y [ext] )' at words[index], with '*' for the previous coordinate."""
    if words[index] != "(":
        raise Unread(f"a point expected at '{words[index]}'")
    close = words.index(")", index)
    values = words[index + 1:close]
    if len(values) not in (2, 3):
        raise Unread(f"a point of {len(values)} values")
    x = previous[0] if values[0] == "*" else int(values[0])
    y = previous[1] if values[1] == "*" else int(values[1])
    extension = int(values[2]) if len(values) == 3 else None
    return (x, y), extension, close + 1


class Layout:
    def __init__(self, path, technology):
        self.path = path
        self.layers, lef_widths, lef_vias = technology
        self.routing = [name for name, kind in self.layers if kind == "ROUTING"]
        self.header = collections.Counter()
        self.blockages = collections.Counter()
        self.components = {}
        self.pins = {}
        self.special = {}
        self.nets = {}
        self.units = None
        self.lef_widths = lef_widths
        self.lef_vias = lef_vias
        self.vias = {}
        self.defined_vias = 0
        self.read()

    def scale(self, microns):
        return int(round(microns * self.units))

    def via_shapes(self, name):
        if name in self.vias:
            return self.vias[name]
        if name in self.lef_vias:
            shapes = {layer: [tuple(self.scale(value) for value in rect) for rect in rects]
                      for layer, rects in self.lef_vias[name].items()}
            self.vias[name] = shapes
            return shapes
        raise Unread(f"via {name} is neither in the technology nor in the VIAS section")

    def via_layers(self, name):
        return [layer for layer in self.via_shapes(name) if layer in self.routing]

    def read(self):
        section, declared, items, ended = None, 0, 0, False
        for line, words in def_statements(self.path):
            try:
                if ended:
                    raise Unread("a statement after END DESIGN")
                if words[0] == "END":
                    if words[1] != (section or "DESIGN"):
                        raise Unread(f"END {words[1]} in section {section}")
                    if section and items != declared:
                        raise Unread(f"{items} items in {section}, {declared} declared")
                    ended = section is None
                    section = None
                    continue
                if section is None:
                    self.top(words)
                    if words[0] in ("VIAS", "COMPONENTS", "PINS", "BLOCKAGES", "SPECIALNETS", "NETS"):
                        section, declared, items = words[0], int(words[1]), 0
                    continue
                if words[0] != "-":
                    raise Unread("an item of the section must start with '-'")
                items += 1
                getattr(self, "read_" + section.lower())(words)
            except (Unread, ValueError, IndexError) as error:
                raise Unread(f"{self.path}:{line}: cannot read {' '.join(words[:16])}"
                             f"{' ...' if len(words) > 16 else ''}: {error}") from None
        if not ended or self.units is None:
            raise Unread(f"{self.path}: no END DESIGN or no UNITS")

    def top(self, words):
        keyword = words[0]
        if keyword == "UNITS":
            if words[1:3] != ["DISTANCE", "MICRONS"]:
                raise Unread("units")
            self.units = int(words[3])
        elif keyword not in ("VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "DIEAREA", "ROW", "TRACKS", "GCELLGRID",
                             "VIAS", "COMPONENTS", "PINS", "BLOCKAGES", "SPECIALNETS", "NETS"):
            raise Unread(f"statement {keyword}")
        if keyword not in ("VIAS", "COMPONENTS", "PINS", "BLOCKAGES", "SPECIALNETS", "NETS"):
            self.header[" ".join(words)] += 1

    def read_vias(self, words):
        name = words[1]
        self.unique(self.vias, name)
        options = {}
        shapes = collections.defaultdict(list)
        index = 2
        while index < len(words):
            if words[index] != "+":
                raise Unread(f"'{words[index]}' where '+' was expected")
            key = words[index + 1]
            index += 2
            if key == "RECT":
                layer = words[index]
                (x1, y1), _, index = point(words, index + 1, (0, 0))
                (x2, y2), _, index = point(words, index, (0, 0))
                shapes[layer].append((min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
                continue
            sizes = {"VIARULE": 1, "CUTSIZE": 2, "LAYERS": 3, "CUTSPACING": 2, "ENCLOSURE": 4, "ROWCOL": 2,
                     "ORIGIN": 2, "OFFSET": 4}
            if key not in sizes:
                raise Unread(f"via option {key}")
            options[key] = words[index:index + sizes[key]]
            index += sizes[key]
        if options:
            shapes = self.generated_via(options)
        self.vias[name] = dict(shapes)
        self.defined_vias += 1

    def generated_via(self, options):
        for key in ("CUTSIZE", "LAYERS", "CUTSPACING", "ENCLOSURE"):
            if key not in options:
                raise Unread(f"generated via without {key}")
        width, height = (int(value) for value in options["CUTSIZE"])
        bottom, cut, top = options["LAYERS"]
        space_x, space_y = (int(value) for value in options["CUTSPACING"])
        bottom_x, bottom_y, top_x, top_y = (int(value) for value in options["ENCLOSURE"])
        rows, columns = (int(value) for value in options.get("ROWCOL", ["1", "1"]))
        origin_x, origin_y = (int(value) for value in options.get("ORIGIN", ["0", "0"]))
        offsets = [int(value) for value in options.get("OFFSET", ["0", "0", "0", "0"])]
        span_x = columns * width + (columns - 1) * space_x
        span_y = rows * height + (rows - 1) * space_y
        left, low = origin_x - span_x // 2, origin_y - span_y // 2
        if span_x % 2 or span_y % 2:
            raise Unread("a cut array of odd size")
        shapes = {cut: [(left + column * (width + space_x), low + row * (height + space_y),
                         left + column * (width + space_x) + width, low + row * (height + space_y) + height)
                        for row in range(rows) for column in range(columns)]}
        for layer, (enclosure_x, enclosure_y), (offset_x, offset_y) in (
                (bottom, (bottom_x, bottom_y), offsets[0:2]), (top, (top_x, top_y), offsets[2:4])):
            shapes[layer] = [(left - enclosure_x + offset_x, low - enclosure_y + offset_y,
                              left + span_x + enclosure_x + offset_x, low + span_y + enclosure_y + offset_y)]
        return shapes

    def unique(self, table, name):
        if name in table:
            raise Unread(f"{name} twice")

    def read_components(self, words):
        name, master = words[1], words[2]
        self.unique(self.components, name)
        placement, source, rest = None, None, []
        index = 3
        while index < len(words):
            if words[index] != "+":
                raise Unread(f"'{words[index]}' where '+' was expected")
            key = words[index + 1]
            index += 2
            if key in ("PLACED", "FIXED", "COVER"):
                (x, y), _, index = point(words, index, (None, None))
                if words[index] not in ORIENTS:
                    raise Unread(f"orientation {words[index]}")
                placement = (key, x, y, words[index])
                index += 1
            elif key == "UNPLACED":
                placement = (key,)
            elif key == "SOURCE":
                source = words[index]
                index += 1
            elif key == "WEIGHT":
                rest.append(f"WEIGHT {words[index]}")
                index += 1
            else:
                raise Unread(f"component option {key}")
        self.components[name] = (master, placement, source, tuple(rest))

    def read_pins(self, words):
        name = words[1]
        self.unique(self.pins, name)
        attributes = {"special": False}
        shapes = collections.defaultdict(list)
        ports, port_shapes = [], []
        index = 2

        def close_port(placement):
            for layer, rect in port_shapes:
                status, x, y, orient = placement
                shapes[layer].append(moved(orient, rect, x, y))
            ports.append(placement[0])
            port_shapes.clear()

        while index < len(words):
            if words[index] != "+":
                raise Unread(f"'{words[index]}' where '+' was expected")
            key = words[index + 1]
            index += 2
            if key in ("NET", "DIRECTION", "USE"):
                attributes[key.lower()] = words[index]
                index += 1
            elif key == "SPECIAL":
                attributes["special"] = True
            elif key == "PORT":
                if port_shapes:
                    raise Unread("a port without placement")
            elif key == "LAYER":
                layer = words[index]
                (x1, y1), _, index = point(words, index + 1, (0, 0))
                (x2, y2), _, index = point(words, index, (0, 0))
                port_shapes.append((layer, (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))))
            elif key in ("PLACED", "FIXED", "COVER"):
                (x, y), _, index = point(words, index, (None, None))
                if words[index] not in ORIENTS:
                    raise Unread(f"orientation {words[index]}")
                close_port((key, x, y, words[index]))
                index += 1
            else:
                raise Unread(f"pin option {key}")
        if port_shapes:
            raise Unread("pin shapes without placement")
        self.pins[name] = (tuple(sorted(attributes.items())), tuple(ports),
                           {layer: region(rects) for layer, rects in shapes.items()})

    def read_blockages(self, words):
        self.blockages[" ".join(words)] += 1

    def connections(self, words):
        pairs, index = [], 2
        while index < len(words) and words[index] == "(":
            close = words.index(")", index)
            pairs.append(tuple(words[index + 1:close]))
            index = close + 1
        return tuple(sorted(pairs)), index

    def read_specialnets(self, words):
        name = words[1]
        self.unique(self.special, name)
        pairs, index = self.connections(words)
        attributes, shapes, elements = [], collections.defaultdict(list), []
        while index < len(words):
            if words[index] != "+":
                raise Unread(f"'{words[index]}' where '+' was expected")
            key = words[index + 1]
            index += 2
            if key in ("USE", "SOURCE", "WEIGHT", "VOLTAGE"):
                attributes.append((key, words[index]))
                index += 1
            elif key in ("ROUTED", "FIXED", "COVER"):
                index = self.special_wiring(words, index, key, shapes, elements)
            else:
                raise Unread(f"special net option {key}")
        self.special[name] = {"attributes": tuple(attributes), "connections": pairs, "elements": elements,
                              "shapes": shapes}

    def special_wiring(self, words, index, status, shapes, elements):
        while True:
            start = index
            layer, width = words[index], int(words[index + 1])
            index += 2
            while index < len(words) and words[index] == "+" and words[index + 1] in ("SHAPE", "MASK"):
                index += 3
            if words[index] == "+" and words[index + 1] == "STYLE":
                raise Unread("special wiring with a style")
            previous, current = None, layer
            while index < len(words) and words[index] not in ("NEW", "+"):
                if words[index] == "(":
                    at, extension, index = point(words, index, previous or (None, None))
                    if extension is not None:
                        raise Unread("special wiring point with an extension")
                    if previous is not None:
                        shapes[current].append(segment(previous, at, width, 0, 0))
                    previous = at
                elif words[index] == "MASK":
                    index += 2
                else:
                    via = words[index]
                    index += 1
                    columns, rows, step_x, step_y = 1, 1, 0, 0
                    if index < len(words) and words[index] == "DO":
                        columns, rows = int(words[index + 1]), int(words[index + 3])
                        step_x, step_y = int(words[index + 5]), int(words[index + 6])
                        if words[index + 2] != "BY" or words[index + 4] != "STEP":
                            raise Unread("via array")
                        index += 7
                    if previous is None:
                        raise Unread(f"via {via} without a point")
                    for column in range(columns):
                        for row in range(rows):
                            place_via(self.via_shapes(via), "N", previous[0] + column * step_x,
                                      previous[1] + row * step_y, shapes)
            elements.append(f"{status} " + " ".join(words[start:index]))
            if index < len(words) and words[index] == "NEW":
                index += 1
                continue
            return index

    def read_nets(self, words):
        name = words[1]
        self.unique(self.nets, name)
        pairs, index = self.connections(words)
        attributes, shapes, elements = [], collections.defaultdict(list), []
        while index < len(words):
            if words[index] != "+":
                raise Unread(f"'{words[index]}' where '+' was expected")
            key = words[index + 1]
            index += 2
            if key in ("USE", "SOURCE", "WEIGHT"):
                attributes.append((key, words[index]))
                index += 1
            elif key in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
                index = self.wiring(words, index, key, shapes, elements)
            else:
                raise Unread(f"net option {key}")
        self.nets[name] = {"attributes": tuple(attributes), "connections": pairs, "elements": elements,
                           "shapes": shapes}

    def wiring(self, words, index, status, shapes, elements):
        while True:
            start = index
            layer = words[index]
            if layer not in self.lef_widths or layer not in self.routing:
                raise Unread(f"routing layer {layer}")
            index += 1
            if words[index] in ("TAPER", "TAPERRULE", "STYLE"):
                raise Unread(f"wiring with {words[index]}")
            previous, previous_extension, current = None, None, layer
            while index < len(words) and words[index] not in ("NEW", "+"):
                word = words[index]
                if word == "(":
                    at, extension, index = point(words, index, previous or (None, None))
                    if previous is not None:
                        half = self.scale(self.lef_widths[current]) // 2
                        shapes[current].append(segment(previous, at, 2 * half,
                                                       half if previous_extension is None else previous_extension,
                                                       half if extension is None else extension))
                    previous, previous_extension = at, extension
                elif word == "MASK":
                    index += 2
                elif word == "RECT":
                    if previous is None:
                        raise Unread("RECT without a point")
                    if words[index + 1] != "(" or words[index + 6] != ")":
                        raise Unread("RECT of other than four values")
                    x1, y1, x2, y2 = (int(value) for value in words[index + 2:index + 6])
                    index += 7
                    shapes[current].append((previous[0] + min(x1, x2), previous[1] + min(y1, y2),
                                            previous[0] + max(x1, x2), previous[1] + max(y1, y2)))
                elif word == "VIRTUAL":
                    previous, _, index = point(words, index + 1, previous)
                    previous_extension = None
                else:
                    via = word
                    index += 1
                    orient = "N"
                    if index < len(words) and words[index] in ORIENTS:
                        orient = words[index]
                        index += 1
                    if previous is None:
                        raise Unread(f"via {via} without a point")
                    place_via(self.via_shapes(via), orient, previous[0], previous[1], shapes)
                    routing = self.via_layers(via)
                    if current not in routing or len(routing) != 2:
                        raise Unread(f"via {via} on {current}")
                    current = routing[1 - routing.index(current)]
                    previous_extension = None
            elements.append(f"{status} " + " ".join(words[start:index]))
            if index < len(words) and words[index] == "NEW":
                index += 1
                continue
            return index


def segment(start, end, width, start_extension, end_extension):
    (x1, y1), (x2, y2) = start, end
    half = width // 2
    if y1 == y2:
        if x1 > x2:
            (x1, start_extension), (x2, end_extension) = (x2, end_extension), (x1, start_extension)
        return (x1 - start_extension, y1 - half, x2 + end_extension, y1 + half)
    if x1 == x2:
        if y1 > y2:
            (y1, start_extension), (y2, end_extension) = (y2, end_extension), (y1, start_extension)
        return (x1 - half, y1 - start_extension, x1 + half, y2 + end_extension)
    raise Unread(f"a diagonal segment from {start} to {end}")


def place_via(via_shapes, orient, x, y, shapes):
    for layer, rects in via_shapes.items():
        for rect in rects:
            shapes[layer].append(moved(orient, rect, x, y))


# canonical geometry: the union of a layer's rectangles as vertical slabs, each slab as wide as the
# cross-section stays the same, so that two writings of one shape give equal slabs

def merged(intervals):
    result = []
    for low, high in sorted(intervals):
        if result and low <= result[-1][1]:
            if high > result[-1][1]:
                result[-1][1] = high
        else:
            result.append([low, high])
    return tuple((low, high) for low, high in result)


def region(rects):
    rects = sorted(rect for rect in rects if rect[2] > rect[0] and rect[3] > rect[1])
    edges = sorted({rect[0] for rect in rects} | {rect[2] for rect in rects})
    slabs, active, next_rect = [], [], 0
    for left, right in zip(edges, edges[1:]):
        while next_rect < len(rects) and rects[next_rect][0] <= left:
            active.append(rects[next_rect])
            next_rect += 1
        active = [rect for rect in active if rect[2] > left]
        section = merged((rect[1], rect[3]) for rect in active)
        if not section:
            continue
        if slabs and slabs[-1][1] == left and slabs[-1][2] == section:
            slabs[-1] = (slabs[-1][0], right, section)
        else:
            slabs.append((left, right, section))
    return tuple(slabs)


def minus(first, second):
    """Rectangles of the region first less the region second, each as (x1, y1, x2, y2)."""
    def sections(slabs, edges):
        index = 0
        for x in edges:
            while index < len(slabs) and slabs[index][1] <= x:
                index += 1
            yield slabs[index][2] if index < len(slabs) and slabs[index][0] <= x else ()

    edges = sorted({slab[0] for slab in first + second} | {slab[1] for slab in first + second})
    rects = []
    for left, right, ours, theirs in zip(edges, edges[1:], sections(first, edges), sections(second, edges)):
        keep = list(ours)
        for low, high in theirs:
            pieces = []
            for a, b in keep:
                if high <= a or low >= b:
                    pieces.append((a, b))
                    continue
                if a < low:
                    pieces.append((a, low))
                if high < b:
                    pieces.append((high, b))
            keep = pieces
        rects.extend((left, a, right, b) for a, b in keep)
    joined = []
    for rect in sorted(rects, key=lambda rect: (rect[1], rect[3], rect[0])):
        if joined and joined[-1][1] == rect[1] and joined[-1][3] == rect[3] and joined[-1][2] == rect[0]:
            joined[-1] = (joined[-1][0], rect[1], rect[2], rect[3])
        else:
            joined.append(rect)
    return sorted(joined)


def micron(value, units):
    return f"{value / units:.3f}"


def shown_rect(rect, units):
    return f"({micron(rect[0], units)}, {micron(rect[1], units)}) to ({micron(rect[2], units)}, {micron(rect[3], units)})"


def rectangles(count):
    return f"{count} rectangle{'' if count == 1 else 's'}"


class Findings:
    def __init__(self, names, units):
        self.names = names
        self.units = units
        self.count = 0
        self.lines = []

    def add(self, text, detail=()):
        self.count += 1
        if self.count <= LISTED:
            self.lines.append(f"difference {self.count}: {text}")
        if self.count <= DETAILED:
            self.lines.extend(f"  {line}" for line in detail)


def compare_wired(kind, first, second, findings, layer_order, counts):
    """Nets or special nets, net by net and layer by layer."""
    names = sorted(set(first) | set(second))
    alike = same_geometry = 0
    for name in names:
        if name not in first or name not in second:
            where = findings.names[0] if name in first else findings.names[1]
            findings.add(f"{kind} {name}: only in the {where}")
            counts["only"] += 1
            continue
        one, other = first[name], second[name]
        if one["connections"] != other["connections"] or one["attributes"] != other["attributes"]:
            counts["connections"] += 1
            findings.add(f"{kind} {name}: other connections or attributes:",
                         [f"{findings.names[0]}: {one['connections']} {one['attributes']}",
                          f"{findings.names[1]}: {other['connections']} {other['attributes']}"])
        differing = []
        for layer in sorted(set(one["shapes"]) | set(other["shapes"]), key=layer_order):
            ours, theirs = region(one["shapes"].get(layer, ())), region(other["shapes"].get(layer, ()))
            if ours or theirs:
                counts["layer", layer, "nets"] += 1
            if ours != theirs:
                counts["layer", layer, "differing"] += 1
                differing.append((layer, ours, theirs))
        if not differing:
            if one["elements"] == other["elements"]:
                alike += 1
            else:
                same_geometry += 1
            continue
        counts["wiring"] += 1
        for layer, ours, theirs in differing:
            only_ours, only_theirs = minus(ours, theirs), minus(theirs, ours)
            detail = [f"only in the {findings.names[0]}: {shown_rect(rect, findings.units)}" for rect in only_ours[:4]]
            detail += [f"only in the {findings.names[1]}: {shown_rect(rect, findings.units)}" for rect in only_theirs[:4]]
            elements_one = collections.Counter(one["elements"])
            elements_other = collections.Counter(other["elements"])
            detail += [f"{findings.names[0]} wiring: {text}" for text in (elements_one - elements_other)][:6]
            detail += [f"{findings.names[1]} wiring: {text}" for text in (elements_other - elements_one)][:6]
            findings.add(f"{kind} {name} layer {layer}: {rectangles(len(only_ours))} only in the {findings.names[0]}, "
                         f"{rectangles(len(only_theirs))} only in the {findings.names[1]}", detail)
    return len(names), alike, same_geometry


def main():
    parser = argparse.ArgumentParser(description="compare the wiring, components, pins and special nets of two DEF files")
    parser.add_argument("--lef", required=True, help="technology LEF, for layer widths and vias")
    parser.add_argument("--label", required=True)
    parser.add_argument("--names", nargs=2, default=("export", "layout"))
    parser.add_argument("first")
    parser.add_argument("second")
    arguments = parser.parse_args()

    try:
        technology = read_lef(arguments.lef)
        layouts = [Layout(path, technology) for path in (arguments.first, arguments.second)]
    except (Unread, OSError) as error:
        print(f"problem: {error}")
        print(f"EXPORT WIRING FAIL: {arguments.label}: a file could not be read")
        sys.exit(1)
    first, second = layouts
    names = arguments.names
    print(f"{arguments.label}: {names[0]} {first.path} against {names[1]} {second.path}")
    if first.units != second.units:
        print(f"problem: units {first.units} and {second.units}")
        print(f"EXPORT WIRING FAIL: {arguments.label}: other units")
        sys.exit(1)
    findings = Findings(names, first.units)
    order = {name: index for index, (name, _kind) in enumerate(first.layers)}
    layer_order = lambda layer: (order.get(layer, len(order)), layer)

    # header, rows, tracks and blockages
    for kind, ours, theirs in (("header statement", first.header, second.header),
                               ("blockage", first.blockages, second.blockages)):
        for text in sorted((ours - theirs) + (theirs - ours)):
            findings.add(f"{kind} only in the {names[0] if ours[text] > theirs[text] else names[1]}: {text}")
    print(f"header: {sum(first.header.values())} and {sum(second.header.values())} statements, "
          f"blockages: {sum(first.blockages.values())} and {sum(second.blockages.values())}")

    # vias in use are compared by their shapes where the wiring uses them, so only the definitions
    # of the VIAS section are listed here
    print(f"vias: {first.defined_vias} and {second.defined_vias} definitions read")

    # components
    moved_count = 0
    for name in sorted(set(first.components) | set(second.components)):
        ours, theirs = first.components.get(name), second.components.get(name)
        if ours != theirs:
            moved_count += 1
            findings.add(f"component {name}: other master, placement, orientation or source",
                         [f"{names[0]}: {ours}", f"{names[1]}: {theirs}"])
    print(f"components: {len(first.components)} and {len(second.components)}, {moved_count} differing "
          f"in master, placement, orientation or source")

    # pins
    pin_count = 0
    for name in sorted(set(first.pins) | set(second.pins)):
        ours, theirs = first.pins.get(name), second.pins.get(name)
        if ours != theirs:
            pin_count += 1
            detail = []
            for label, pin in zip(names, (ours, theirs)):
                if pin is None:
                    detail.append(f"{label}: none")
                    continue
                shapes = "; ".join(f"{layer} " + ", ".join(shown_rect((left, section[0][0], right, section[-1][1]), first.units)
                                                         for left, right, section in slabs)
                                   for layer, slabs in sorted(pin[2].items()))
                detail.append(f"{label}: {dict(pin[0])} {pin[1]} {shapes}")
            findings.add(f"pin {name}: other net, direction, use, placement or shapes", detail)
    print(f"pins: {len(first.pins)} and {len(second.pins)}, {pin_count} differing")

    # special nets, then nets
    results = {}
    for kind, ours, theirs in (("special net", first.special, second.special), ("net", first.nets, second.nets)):
        counts = collections.Counter()
        compared, alike, same_geometry = compare_wired(kind, ours, theirs, findings, layer_order, counts)
        results[kind] = counts
        print(f"{kind}s: {len(ours)} and {len(theirs)}, {compared} compared: {alike} written alike, "
              f"{same_geometry} written otherwise with the same wiring, {counts['wiring']} with other wiring, "
              f"{counts['connections']} with other connections or attributes, {counts['only']} in one file only")
        layers = sorted({key[1] for key in counts if isinstance(key, tuple)}, key=layer_order)
        for layer in layers:
            print(f"  {kind} layer {layer:10s} {counts['layer', layer, 'nets']:6d} nets, "
                  f"{counts['layer', layer, 'differing']} differing")

    for line in findings.lines:
        print(line)
    if findings.count > LISTED:
        print(f"... and {findings.count - LISTED} more differences")
    if findings.count:
        print(f"EXPORT WIRING FAIL: {arguments.label}: {findings.count} differences")
        sys.exit(1)
    print(f"EXPORT WIRING PASS: {arguments.label}: the same components, pins, special wiring and wiring")


if __name__ == "__main__":
    main()
