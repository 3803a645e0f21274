#!/usr/bin/env python3
import argparse
import sys
from collections import Counter

PLACEMENTS = ("PLACED", "FIXED", "COVER")
SHAPE_RULES = ("MASK", "SPACING", "DESIGNRULEWIDTH")


class Unreadable(Exception):
    pass


class Statement:
    def __init__(self, tokens, name):
        self.tokens = tokens
        self.name = name
        self.position = 0

    def done(self):
        return self.position >= len(self.tokens)

    def peek(self):
        return None if self.done() else self.tokens[self.position]

    def take(self, what="a word"):
        if self.done():
            raise Unreadable(f"{self.name} ends where it should give {what}")
        self.position += 1
        return self.tokens[self.position - 1]

    def expect(self, word):
        found = self.take(word)
        if found != word:
            raise Unreadable(f"{self.name} has {found} where {word} belongs")

    def number(self):
        word = self.take("a number")
        try:
            return int(word)
        except ValueError:
            raise Unreadable(f"{self.name} has {word} where a number belongs") from None

    def point(self):
        self.expect("(")
        point = (self.number(), self.number())
        self.expect(")")
        return point

    def rules(self):
        rules = []
        while self.peek() in SHAPE_RULES:
            rules.append((self.take(), self.number()))
        return tuple(rules)


def new_port():
    return {"shapes": [], "status": "UNPLACED", "location": None, "orientation": None}


def read_pin(statement):
    statement.expect("-")
    name = statement.take("a pin name")
    statement.name = f"pin {name}"
    pin = {"direction": None, "use": None, "ports": []}
    port = None
    while not statement.done():
        statement.expect("+")
        keyword = statement.take("a keyword")
        if keyword == "NET":
            statement.take("a net")
        elif keyword in ("DIRECTION", "USE"):
            pin[keyword.lower()] = statement.take(keyword.lower())
        elif keyword == "SPECIAL":
            continue
        elif keyword == "PORT":
            port = new_port()
            pin["ports"].append(port)
        elif keyword in ("LAYER", "POLYGON", "VIA") or keyword in PLACEMENTS:
            if port is None:
                port = new_port()
                pin["ports"].append(port)
            if keyword == "LAYER":
                layer = statement.take("a layer")
                rules = statement.rules()
                port["shapes"].append((layer, "RECT", rules, statement.point() + statement.point()))
            elif keyword == "POLYGON":
                layer = statement.take("a layer")
                rules = statement.rules()
                points = []
                while statement.peek() == "(":
                    points.extend(statement.point())
                if len(points) < 6:
                    raise Unreadable(f"{statement.name} has a polygon of fewer than three points")
                port["shapes"].append((layer, "POLYGON", rules, tuple(points)))
            elif keyword == "VIA":
                via = statement.take("a via")
                rules = statement.rules()
                port["shapes"].append((via, "VIA", rules, statement.point()))
            else:
                port["status"] = keyword
                port["location"] = statement.point()
                port["orientation"] = statement.take("an orientation")
        else:
            raise Unreadable(f"{statement.name} has the keyword {keyword}, which this comparison does not read")
    if not pin["ports"]:
        raise Unreadable(f"{statement.name} has no shape")
    return name, pin


def read_def(path):
    units, die, pin_count, pin_words = None, None, None, None
    with open(path) as def_file:
        for line in def_file:
            words = line.split()
            if not words:
                continue
            if pin_words is not None:
                if words[:2] == ["END", "PINS"]:
                    break
                pin_words.extend(words)
            elif words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = words[3]
            elif words[0] == "DIEAREA":
                statement = Statement(words[1:-1] if words[-1] == ";" else [], "DIEAREA")
                points = []
                while not statement.done():
                    points.append(statement.point())
                if len(points) < 2:
                    raise Unreadable("DIEAREA is not one line of two points or more")
                die = tuple(points)
            elif words[0] == "PINS":
                if len(words) != 3 or words[2] != ";" or not words[1].isdigit():
                    raise Unreadable(f"the PINS line reads {line.strip()}")
                pin_count = int(words[1])
                pin_words = []
        else:
            raise Unreadable("no PINS section closed by END PINS")
    if units is None or die is None:
        raise Unreadable("no UNITS or no DIEAREA ahead of the PINS section")

    pins = {}
    last_name = "the PINS line"
    tokens = []
    for word in pin_words:
        if word != ";":
            tokens.append(word)
            continue
        name, pin = read_pin(Statement(tokens, f"the statement after {last_name}"))
        if name in pins:
            raise Unreadable(f"pin {name} appears twice")
        pins[name] = pin
        last_name = f"pin {name}"
        tokens = []
    if tokens:
        raise Unreadable(f"the PINS section ends inside the statement after {last_name}")
    if len(pins) != pin_count:
        raise Unreadable(f"the PINS line announces {pin_count} pins and the section holds {len(pins)}")
    return units, die, pins


def points_text(numbers):
    return " ".join(f"( {numbers[i]} {numbers[i + 1]} )" for i in range(0, len(numbers), 2))


def shape_text(shape):
    layer, kind, rules, numbers = shape
    text = f"{kind} {layer} "
    text += "".join(f"{rule} {value} " for rule, value in rules)
    return text + points_text(numbers)


def shapes_text(shapes):
    if len(shapes) > 2:
        return f"{len(shapes)} shapes from {shape_text(shapes[0])}"
    return " and ".join(shape_text(shape) for shape in shapes) or "none"


def differences(reference, candidate):
    found = []
    for field in ("direction", "use"):
        if reference[field] != candidate[field]:
            found.append(f"{field}: {reference[field]} in the reference, {candidate[field]} in the candidate")
    if len(reference["ports"]) != len(candidate["ports"]):
        found.append(f"ports: {len(reference['ports'])} in the reference, {len(candidate['ports'])} in the candidate")
        return found

    several = len(reference["ports"]) > 1
    for number, (ours, theirs) in enumerate(zip(reference["ports"], candidate["ports"])):
        port = f" of port {number + 1}" if several else ""
        ours_layers = " ".join(sorted({shape[0] for shape in ours["shapes"]}))
        theirs_layers = " ".join(sorted({shape[0] for shape in theirs["shapes"]}))
        if ours_layers != theirs_layers:
            found.append(f"layer{port}: {ours_layers} in the reference, {theirs_layers} in the candidate")
        missing = sorted((Counter(ours["shapes"]) - Counter(theirs["shapes"])).elements())
        added = sorted((Counter(theirs["shapes"]) - Counter(ours["shapes"])).elements())
        if missing or added:
            found.append(f"shape{port}: {shapes_text(missing)} in the reference alone, {shapes_text(added)} in the candidate alone")
        if ours["status"] != theirs["status"]:
            found.append(f"placement status{port}: {ours['status']} in the reference, {theirs['status']} in the candidate")
        if ours["location"] != theirs["location"]:
            found.append(f"location{port}: {points_text(ours['location'] or ())} in the reference, "
                         f"{points_text(theirs['location'] or ())} in the candidate")
        if ours["orientation"] != theirs["orientation"]:
            found.append(f"orientation{port}: {ours['orientation']} in the reference, "
                         f"{theirs['orientation']} in the candidate")
    return found


def main():
    parser = argparse.ArgumentParser(description="compare the die area and every pin of two DEF files")
    parser.add_argument("reference")
    parser.add_argument("candidate")
    arguments = parser.parse_args()

    layouts = []
    for path in (arguments.reference, arguments.candidate):
        try:
            layouts.append(read_def(path))
        except (OSError, UnicodeDecodeError, Unreadable) as problem:
            print(f"PINS FAIL: cannot read {path}: {problem}")
            return 1
    (reference_units, reference_die, reference_pins), (candidate_units, candidate_die, candidate_pins) = layouts

    lines = []
    if reference_units != candidate_units:
        lines.append(f"UNITS: {reference_units} per micron in the reference, {candidate_units} in the candidate")
    die_alike = reference_die == candidate_die
    if not die_alike:
        lines.append(f"DIEAREA: {points_text(sum(reference_die, ()))} in the reference, "
                     f"{points_text(sum(candidate_die, ()))} in the candidate")

    only_reference = sorted(set(reference_pins) - set(candidate_pins))
    only_candidate = sorted(set(candidate_pins) - set(reference_pins))
    shared = sorted(set(reference_pins) & set(candidate_pins))
    for name in only_reference:
        lines.append(f"PIN {name} only in the reference")
    for name in only_candidate:
        lines.append(f"PIN {name} only in the candidate")
    differing = 0
    for name in shared:
        found = differences(reference_pins[name], candidate_pins[name])
        differing += bool(found)
        lines.extend(f"PIN {name} {text}" for text in found)

    for line in lines:
        print(line)
    counts = (f"{len(shared)} pins in both, {differing} of them differing, "
              f"{len(only_reference)} only in the reference, {len(only_candidate)} only in the candidate, "
              f"die area {'alike' if die_alike else 'different'}")
    print(f"PINS {'FAIL' if lines else 'PASS'}: {counts}")
    return 1 if lines else 0


if __name__ == "__main__":
    sys.exit(main())
