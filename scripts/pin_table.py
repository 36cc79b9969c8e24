#!/usr/bin/env python3
"""Outline and pin table of the abstract"""

import argparse
import re
import sys
from decimal import Decimal, InvalidOperation
from pathlib import Path

MACRO = "pimc"
PLACES = 3
STEP = Decimal(1).scaleb(-PLACES)
COLUMNS = ["pin", "direction", "layer", "x1", "y1", "x2", "y2"]

# Blocks at library level that close with END and their own name
NAMED_BLOCKS = {"UNITS": "UNITS", "PROPERTYDEFINITIONS": "PROPERTYDEFINITIONS", "SPACING": "SPACING",
                "SITE": None, "LAYER": None, "VIA": None, "VIARULE": None, "NONDEFAULTRULE": None}


class PinTableError(Exception):
    pass


class Outline:
    def __init__(self, size, origin, rectangles):
        self.size = size
        self.origin = origin
        self.rectangles = rectangles

    def pins(self):
        return {rectangle[0]: rectangle[1] for rectangle in self.rectangles}

    def summary(self):
        width, height = self.size
        return (f"{len(self.pins())} pins, {len(self.rectangles)} rectangles, "
                f"outline {text(width)} x {text(height)}")


def text(value):
    return f"{value:.{PLACES}f}"


def number(word, where):
    try:
        value = Decimal(word)
    except InvalidOperation:
        raise PinTableError(f"{where}: {word!r} is not a number") from None
    if not value.is_finite():
        raise PinTableError(f"{where}: {word!r} is not a number")
    rounded = value.quantize(STEP)
    # Refuse finer coordinates rather than round them, since rounding could hide a move
    if rounded != value:
        raise PinTableError(f"{where}: {word} is finer than {STEP} um")
    return rounded


def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


# LEF reading

def tokens(path):
    try:
        source = path.read_text()
    except OSError as error:
        raise PinTableError(f"cannot read {path}: {error.strerror}") from None
    for line_number, line in enumerate(source.splitlines(), 1):
        for match in re.finditer(r'"[^"]*"|;|[^\s;]+', line):
            word = match.group()
            if word.startswith("#"):
                break
            yield word, line_number


class Reader:
    def __init__(self, path):
        self.path = path
        self.stream = tokens(path)
        self.line = 0

    def next(self, context):
        try:
            word, self.line = next(self.stream)
        except StopIteration:
            raise PinTableError(f"{self.path}: file ends inside {context}") from None
        return word

    def statement(self, context):
        words = []
        while True:
            word = self.next(context)
            if word == ";":
                return words
            words.append(word)

    def where(self):
        return f"{self.path}:{self.line}"

    def skip_block(self, name, context):
        while True:
            word = self.next(context)
            while word == "END":
                word = self.next(context)
                if word == name:
                    return


def read_port(reader, pin):
    layer = None
    rectangles = []
    while True:
        word = reader.next(f"a PORT of pin {pin}")
        if word == "END":
            return rectangles
        words = reader.statement(f"a PORT of pin {pin}")
        if word == "LAYER":
            if not words:
                raise PinTableError(f"{reader.where()}: LAYER without a name in pin {pin}")
            layer = words[0]
        elif word == "RECT":
            if words and words[0] in ("MASK", "ITERATE"):
                raise PinTableError(f"{reader.where()}: RECT {words[0]} in pin {pin} is not handled")
            if len(words) != 4:
                raise PinTableError(f"{reader.where()}: RECT in pin {pin} does not have 4 coordinates")
            if layer is None:
                raise PinTableError(f"{reader.where()}: RECT in pin {pin} before any LAYER")
            x1, y1, x2, y2 = (number(value, reader.where()) for value in words)
            rectangles.append((layer, min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
        elif word in ("POLYGON", "VIA", "PATH"):
            raise PinTableError(f"{reader.where()}: {word} in pin {pin} is not handled")


def read_pin(reader, name):
    direction = None
    rectangles = []
    ports = 0
    while True:
        word = reader.next(f"pin {name}")
        if word == "END":
            closing = reader.next(f"pin {name}")
            if closing != name:
                raise PinTableError(f"{reader.where()}: pin {name} closed as {closing}")
            break
        if word == "PORT":
            ports += 1
            rectangles += read_port(reader, name)
            continue
        words = reader.statement(f"pin {name}")
        if word == "DIRECTION":
            direction = " ".join(words)
    if direction is None:
        raise PinTableError(f"{reader.where()}: pin {name} has no DIRECTION")
    if ports == 0:
        raise PinTableError(f"{reader.where()}: pin {name} has no PORT")
    if not rectangles:
        raise PinTableError(f"{reader.where()}: pin {name} has no RECT")
    return [(name, direction, *rectangle) for rectangle in rectangles]


def read_macro(reader):
    size = None
    origin = None
    pins = set()
    rectangles = []
    while True:
        word = reader.next(f"MACRO {MACRO}")
        if word == "END":
            if reader.next(f"MACRO {MACRO}") != MACRO:
                raise PinTableError(f"{reader.where()}: MACRO {MACRO} is not closed by END {MACRO}")
            break
        if word == "PIN":
            name = reader.next("a PIN")
            if name in pins:
                raise PinTableError(f"{reader.where()}: pin {name} is defined twice")
            pins.add(name)
            rectangles += read_pin(reader, name)
        elif word in ("OBS", "DENSITY"):
            while reader.next(word) != "END":
                reader.statement(word)
        else:
            words = reader.statement(f"MACRO {MACRO}")
            if word == "SIZE":
                if len(words) != 3 or words[1] != "BY":
                    raise PinTableError(f"{reader.where()}: SIZE is not 'SIZE width BY height'")
                size = (number(words[0], reader.where()), number(words[2], reader.where()))
            elif word == "ORIGIN":
                if len(words) != 2:
                    raise PinTableError(f"{reader.where()}: ORIGIN does not have 2 coordinates")
                origin = tuple(number(value, reader.where()) for value in words)
    if size is None:
        raise PinTableError(f"{reader.path}: MACRO {MACRO} has no SIZE")
    if not rectangles:
        raise PinTableError(f"{reader.path}: MACRO {MACRO} has no pins")
    return size, origin, rectangles


def read_lef(path):
    reader = Reader(path)
    macro = None
    while True:
        try:
            word, reader.line = next(reader.stream)
        except StopIteration:
            break
        if word == "MACRO":
            name = reader.next("MACRO")
            if name != MACRO:
                reader.skip_block(name, f"MACRO {name}")
                continue
            if macro is not None:
                raise PinTableError(f"{reader.where()}: MACRO {MACRO} is defined twice")
            macro = read_macro(reader)
        elif word == "END":
            if reader.next("END") == "LIBRARY":
                break
        elif word in NAMED_BLOCKS:
            name = NAMED_BLOCKS[word] or reader.next(word)
            reader.skip_block(name, f"{word} {name}")
        elif word != ";":
            reader.statement(word)
    if macro is None:
        raise PinTableError(f"{path}: no MACRO {MACRO}")
    size, origin, rectangles = macro

    # LEF places the origin at 0 0 when the macro gives none
    if origin is None:
        print(f"pin_table: {path.name} gives no ORIGIN, taken as 0 0")
        origin = (Decimal(0).quantize(STEP), Decimal(0).quantize(STEP))
    rectangles.sort(key=lambda row: (natural(row[0]), row[2:]))
    return Outline(size, origin, rectangles)


# Table reading and writing

def write_table(outline, path, source):
    lines = [f"# generated by scripts/pin_table.py from {source}; do not edit",
             f"macro\t{MACRO}",
             f"size\t{text(outline.size[0])}\t{text(outline.size[1])}",
             f"origin\t{text(outline.origin[0])}\t{text(outline.origin[1])}",
             "\t".join(COLUMNS)]
    for name, direction, layer, *corners in outline.rectangles:
        lines.append("\t".join([name, direction, layer] + [text(value) for value in corners]))
    path.write_text("\n".join(lines) + "\n")


def read_table(path):
    try:
        lines = path.read_text().splitlines()
    except OSError as error:
        raise PinTableError(f"cannot read {path}: {error.strerror}") from None
    if not lines or not lines[0].startswith("# generated by scripts/pin_table.py"):
        raise PinTableError(f"{path}: first line is not the pin_table.py header")
    heading = {}
    rectangles = []
    for line_number, line in enumerate(lines, 1):
        where = f"{path}:{line_number}"
        if line.startswith("#"):
            continue
        fields = line.split("\t")
        if fields[0] in ("macro", "size", "origin") and not rectangles:
            if fields[0] in heading:
                raise PinTableError(f"{where}: second {fields[0]} line")
            heading[fields[0]] = fields[1:]
        elif fields == COLUMNS:
            continue
        elif len(fields) == len(COLUMNS) and all(fields[:3]):
            rectangles.append((fields[0], fields[1], fields[2], *(number(value, where) for value in fields[3:])))
        else:
            raise PinTableError(f"{where}: unparsed line {line!r}")
    if heading.get("macro") != [MACRO]:
        raise PinTableError(f"{path}: no 'macro {MACRO}' line")
    for key in ("size", "origin"):
        if len(heading.get(key, [])) != 2:
            raise PinTableError(f"{path}: no {key} line with 2 values")
    if not rectangles:
        raise PinTableError(f"{path}: no pin rectangles")
    size = tuple(number(value, path) for value in heading["size"])
    origin = tuple(number(value, path) for value in heading["origin"])
    directions = {}
    for name, direction, *_ in rectangles:
        if directions.setdefault(name, direction) != direction:
            raise PinTableError(f"{path}: pin {name} has two directions")
    return Outline(size, origin, rectangles)


# Comparison

def describe(rectangle):
    layer, *corners = rectangle
    return f"{layer} ({' '.join(text(value) for value in corners)})"


def compare_rectangles(name, expected, found):
    differences = []
    unmatched = list(found)
    missing = []
    for rectangle in expected:
        if rectangle in unmatched:
            unmatched.remove(rectangle)
        else:
            missing.append(rectangle)

    # Pair what is left on the same layer first, then across layers
    pairs = []
    for same_layer in (True, False):
        for rectangle in list(missing):
            partner = next((other for other in unmatched if (other[0] == rectangle[0]) == same_layer), None)
            if partner is None:
                continue
            pairs.append((rectangle, partner))
            missing.remove(rectangle)
            unmatched.remove(partner)

    for old, new in pairs:
        old_width, old_height = old[3] - old[1], old[4] - old[2]
        new_width, new_height = new[3] - new[1], new[4] - new[2]
        if old[0] != new[0]:
            change = f"changed layer from {old[0]} to {new[0]}"
            if old[1:] != new[1:]:
                change += f", rectangle {describe(old)} is now {describe(new)}"
        elif (old_width, old_height) == (new_width, new_height):
            change = f"moved by {text(new[1] - old[1])} {text(new[2] - old[2])} um, {describe(old)} is now {describe(new)}"
        else:
            change = (f"resized from {text(old_width)} x {text(old_height)} to {text(new_width)} x {text(new_height)} um, "
                      f"{describe(old)} is now {describe(new)}")
        differences.append(f"pin {name}: {change}")
    for rectangle in missing:
        differences.append(f"pin {name}: rectangle {describe(rectangle)} missing")
    for rectangle in unmatched:
        differences.append(f"pin {name}: extra rectangle {describe(rectangle)}")
    return differences


def compare(lef_path, table_path):
    print(f"pin_table: reading {table_path}")
    table = read_table(Path(table_path))
    print(f"pin_table: table has {table.summary()}")
    print(f"pin_table: reading {lef_path}")
    lef = read_lef(Path(lef_path))
    print(f"pin_table: LEF has {lef.summary()}")
    differences = []

    # Compare the outline
    for key in ("size", "origin"):
        old, new = getattr(table, key), getattr(lef, key)
        if old != new:
            differences.append(f"outline: {key} changed from {text(old[0])} x {text(old[1])} "
                               f"to {text(new[0])} x {text(new[1])}")

    # Compare the pins and their directions
    expected, found = table.pins(), lef.pins()
    for name in sorted(set(expected) - set(found), key=natural):
        differences.append(f"pin {name}: missing")
    for name in sorted(set(found) - set(expected), key=natural):
        differences.append(f"pin {name}: extra pin, not in the table")
    for name in sorted(set(expected) & set(found), key=natural):
        if expected[name] != found[name]:
            differences.append(f"pin {name}: direction changed from {expected[name]} to {found[name]}")

    # Compare the rectangles of each pin
    for name in sorted(set(expected) & set(found), key=natural):
        differences += compare_rectangles(name,
                                          [row[2:] for row in table.rectangles if row[0] == name],
                                          [row[2:] for row in lef.rectangles if row[0] == name])
    return differences, lef.summary()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("lef", type=Path)
    action = parser.add_mutually_exclusive_group(required=True)
    action.add_argument("--write", type=Path, metavar="TABLE")
    action.add_argument("--compare", type=Path, metavar="TABLE")
    parser.add_argument("--source", help="origin of the LEF, for the table's first line")
    arguments = parser.parse_args()

    try:
        if arguments.write:
            print(f"pin_table: reading {arguments.lef}")
            outline = read_lef(arguments.lef)
            write_table(outline, arguments.write, arguments.source or arguments.lef)
            print(f"pin_table: wrote {arguments.write}, {outline.summary()}")
            return 0
        differences, summary = compare(arguments.lef, arguments.compare)
    except PinTableError as error:
        print(f"pin_table: FAIL, {error}")
        return 1

    for difference in differences:
        print(f"pin_table: {difference}")
    if differences:
        noun = "difference" if len(differences) == 1 else "differences"
        print(f"pin_table: FAIL, {len(differences)} {noun} from {arguments.compare}")
        return 1
    print(f"pin_table: pass, {summary}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
