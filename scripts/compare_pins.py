#!/usr/bin/env python3
import argparse
import gzip
import os
import re
import sys
import traceback
from decimal import Decimal, InvalidOperation

SHOWN_DIFFERENCES = 20

DEF_DIRECTIONS = {"INPUT", "OUTPUT", "INOUT", "FEEDTHRU"}
DEF_USES = {"SIGNAL", "POWER", "GROUND", "CLOCK", "TIEOFF", "ANALOG", "SCAN", "RESET"}
DEF_STATUSES = {"PLACED", "FIXED", "COVER"}
ORIENTATIONS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
LEF_DIRECTIONS = {"INPUT", "OUTPUT", "INOUT", "FEEDTHRU"}
LEF_USES = {"SIGNAL", "ANALOG", "POWER", "GROUND", "CLOCK"}

TOKEN = re.compile(r'"[^"]*"|;|[^\s;]+')
POINT = re.compile(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)")
PLACEMENT_X = re.compile(r"(\+\s*(?:PLACED|FIXED|COVER)\s*\(\s*)(-?\d+)")


class InputError(Exception):
    pass


def open_text(path):
    try:
        if path.endswith(".gz"):
            return gzip.open(path, "rt")
        return open(path)
    except OSError as error:
        raise InputError(f"cannot read {path}: {error.strerror}")


def tokenize(lines):
    tokens = []
    for number, line in lines:
        for match in TOKEN.finditer(line):
            token = match.group(0)
            if token.startswith("#"):
                break
            tokens.append((token, number))
    return tokens


class Cursor:
    def __init__(self, path, tokens, end_line):
        self.path = path
        self.tokens = tokens
        self.index = 0
        self.end_line = end_line

    def at_end(self):
        return self.index >= len(self.tokens)

    def line(self):
        if self.at_end():
            return self.end_line
        return self.tokens[self.index][1]

    def error(self, message):
        return InputError(f"{self.path} line {self.line()}: {message}")

    def peek(self):
        return None if self.at_end() else self.tokens[self.index][0]

    def take(self, what):
        if self.at_end():
            raise self.error(f"file ends where {what} was expected")
        token = self.tokens[self.index][0]
        self.index += 1
        return token

    def expect(self, expected):
        if self.peek() != expected:
            raise self.error(f"'{expected}' expected, found '{self.peek()}'")
        self.index += 1

    def choice(self, what, allowed):
        token = self.take(what)
        if token not in allowed:
            self.index -= 1
            raise self.error(f"{what} '{token}' is not understood")
        return token

    def integer(self, what):
        token = self.take(what)
        try:
            return int(token)
        except ValueError:
            self.index -= 1
            raise self.error(f"{what} '{token}' is not an integer")

    def number(self, what):
        token = self.take(what)
        try:
            value = Decimal(token)
        except InvalidOperation:
            value = None
        if value is None or not value.is_finite():
            self.index -= 1
            raise self.error(f"{what} '{token}' is not a number")
        return value


def show_number(value):
    return format(value.normalize(), "f")


def show_point(point):
    return f"({show_number(point[0])} {show_number(point[1])})"


def show_shapes(shapes):
    if not shapes:
        return "no shapes"
    texts = []
    for layer, options, rect in shapes:
        words = [layer] + [f"{key} {show_number(value)}" for key, value in options]
        words += [show_point(rect[:2]), show_point(rect[2:])]
        texts.append(" ".join(words))
    return ", ".join(texts)


def normal_rect(x1, y1, x2, y2):
    return (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))


# layout
def def_point(cursor, units):
    cursor.expect("(")
    x = cursor.integer("x coordinate")
    y = cursor.integer("y coordinate")
    cursor.expect(")")
    return Decimal(x) / units, Decimal(y) / units


def new_port():
    return {"shapes": [], "status": None, "location": None, "orientation": None}


def read_def_pin(cursor, units):
    cursor.expect("-")
    name = cursor.take("pin name")
    pin = {"net": None, "special": False, "direction": None, "use": None}
    ports = []
    while True:
        token = cursor.take("'+' or ';'")
        if token == ";":
            break
        if token != "+":
            cursor.index -= 1
            raise cursor.error(f"pin {name}: '{token}' is not understood")
        keyword = cursor.take("keyword")
        if keyword in ("NET", "DIRECTION", "USE") and pin[keyword.lower()] is not None:
            raise cursor.error(f"pin {name}: {keyword} given twice")
        if keyword == "NET":
            pin["net"] = cursor.take("net name")
        elif keyword == "SPECIAL":
            pin["special"] = True
        elif keyword == "DIRECTION":
            pin["direction"] = cursor.choice("direction", DEF_DIRECTIONS)
        elif keyword == "USE":
            pin["use"] = cursor.choice("use", DEF_USES)
        elif keyword == "PORT":
            ports.append(new_port())
        elif keyword == "LAYER":
            if not ports:
                ports.append(new_port())
            layer = cursor.take("layer name")
            options = []
            while cursor.peek() in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                option = cursor.take("layer option")
                value = cursor.integer(f"{option} value")
                options.append((option, Decimal(value) / units if option != "MASK" else Decimal(value)))
            low = def_point(cursor, units)
            high = def_point(cursor, units)
            ports[-1]["shapes"].append((layer, tuple(options), normal_rect(*low, *high)))
        elif keyword in DEF_STATUSES:
            if not ports:
                ports.append(new_port())
            if ports[-1]["status"] is not None:
                raise cursor.error(f"pin {name}: a port is placed twice")
            ports[-1]["status"] = keyword
            ports[-1]["location"] = def_point(cursor, units)
            ports[-1]["orientation"] = cursor.choice("orientation", ORIENTATIONS)
        else:
            cursor.index -= 1
            raise cursor.error(f"pin {name}: '+ {keyword}' is not understood")
    if pin["net"] is None:
        raise cursor.error(f"pin {name} has no NET")
    for port in ports:
        port["shapes"] = tuple(sorted(port["shapes"]))
    pin["ports"] = ports
    return name, pin


def read_def(path):
    layout = {"design": None, "units": None, "die": None, "pins": None}
    declared = None
    section = []
    number = 0
    with open_text(path) as handle:
        lines = iter(handle)
        in_properties = False
        for line in lines:
            number += 1
            words = line.split()
            if declared is not None:
                section.append((number, line))
                if words[:2] == ["END", "PINS"]:
                    break
                continue
            if not words:
                continue
            if in_properties:
                in_properties = words[:2] != ["END", "PROPERTYDEFINITIONS"]
            elif words[0] == "PROPERTYDEFINITIONS":
                in_properties = True
            elif words[0] == "DESIGN" and len(words) >= 2:
                layout["design"] = words[1]
            elif words[0] == "UNITS":
                if words[:3] != ["UNITS", "DISTANCE", "MICRONS"] or len(words) < 4 or not words[3].isdigit():
                    raise InputError(f"{path} line {number}: UNITS line is not understood")
                layout["units"] = Decimal(int(words[3]))
            elif words[0] == "DIEAREA":
                if layout["die"] is not None:
                    raise InputError(f"{path} line {number}: second DIEAREA")
                text = line
                while ";" not in text:
                    text += next(lines, ";")
                    number += 1
                points = POINT.findall(text)
                if POINT.sub(" ", text).split() != ["DIEAREA", ";"] or len(points) < 2:
                    raise InputError(f"{path} line {number}: DIEAREA is not understood")
                layout["die"] = points
            elif words[0] == "PINS":
                if layout["units"] is None:
                    raise InputError(f"{path} line {number}: PINS come before UNITS")
                if len(words) != 3 or not words[1].isdigit() or words[2] != ";":
                    raise InputError(f"{path} line {number}: PINS line is not understood")
                declared = int(words[1])
    if layout["die"] is None:
        raise InputError(f"{path} has no DIEAREA before its PINS")
    if declared is None:
        raise InputError(f"{path} has no PINS section")
    if not section or section[-1][1].split()[:2] != ["END", "PINS"]:
        raise InputError(f"{path} ends inside its PINS section")

    units = layout["units"]
    layout["die"] = tuple((Decimal(int(x)) / units, Decimal(int(y)) / units) for x, y in layout["die"])
    cursor = Cursor(path, tokenize(section[:-1]), section[-1][0])
    pins = {}
    while not cursor.at_end():
        line = cursor.line()
        name, pin = read_def_pin(cursor, units)
        if name in pins:
            raise InputError(f"{path} line {line}: pin {name} appears twice")
        pins[name] = pin
    if len(pins) != declared:
        raise InputError(f"{path}: {len(pins)} pins read, the PINS line declares {declared}")
    layout["pins"] = pins
    return layout


# abstract view
def skip_statement(cursor):
    while cursor.take("';'") != ";":
        pass


def skip_block(cursor, closing):
    while True:
        if cursor.take(f"END {closing}".strip()) == "END":
            if not closing:
                return
            if cursor.peek() == closing:
                cursor.index += 1
                return


def read_lef_pin(cursor, name):
    pin = {"direction": None, "use": None, "ports": []}
    while True:
        keyword = cursor.take(f"END {name}")
        if keyword in ("DIRECTION", "USE") and pin[keyword.lower()] is not None:
            raise cursor.error(f"pin {name}: {keyword} given twice")
        if keyword == "DIRECTION":
            direction = cursor.choice("direction", LEF_DIRECTIONS)
            if direction == "OUTPUT" and cursor.peek() == "TRISTATE":
                cursor.index += 1
                direction = "OUTPUT TRISTATE"
            cursor.expect(";")
            pin["direction"] = direction
        elif keyword == "USE":
            pin["use"] = cursor.choice("use", LEF_USES)
            cursor.expect(";")
        elif keyword == "PORT":
            pin["ports"].append({"shapes": read_lef_port(cursor, name)})
        elif keyword == "END":
            closing = cursor.take("pin name")
            if closing != name:
                cursor.index -= 1
                raise cursor.error(f"pin {name} is closed as {closing}")
            return pin
        else:
            cursor.index -= 1
            raise cursor.error(f"pin {name}: '{keyword}' is not understood")


def read_lef_port(cursor, name):
    shapes = []
    layer = None
    while True:
        keyword = cursor.take("END")
        if keyword == "END":
            return tuple(sorted(shapes))
        if keyword == "LAYER":
            layer_name = cursor.take("layer name")
            options = []
            if cursor.peek() in ("SPACING", "DESIGNRULEWIDTH"):
                option = cursor.take("layer option")
                options.append((option, cursor.number(f"{option} value")))
            cursor.expect(";")
            layer = (layer_name, tuple(options))
        elif keyword == "RECT":
            if layer is None:
                cursor.index -= 1
                raise cursor.error(f"pin {name}: RECT before any LAYER")
            options = list(layer[1])
            if cursor.peek() == "MASK":
                cursor.index += 1
                options.append(("MASK", cursor.number("mask")))
            values = [cursor.number("rectangle coordinate") for _ in range(4)]
            cursor.expect(";")
            shapes.append((layer[0], tuple(options), normal_rect(*values)))
        else:
            cursor.index -= 1
            raise cursor.error(f"pin {name}: '{keyword}' in a PORT is not understood")


def read_lef_macro(cursor, name):
    macro = {"name": name, "size": None, "origin": (Decimal(0), Decimal(0)), "pins": {}}
    while True:
        keyword = cursor.take(f"END {name}")
        if keyword == "SIZE":
            width = cursor.number("width")
            cursor.expect("BY")
            height = cursor.number("height")
            cursor.expect(";")
            macro["size"] = (width, height)
        elif keyword == "ORIGIN":
            macro["origin"] = (cursor.number("x"), cursor.number("y"))
            cursor.expect(";")
        elif keyword == "PIN":
            line = cursor.line()
            pin_name = cursor.take("pin name")
            if pin_name in macro["pins"]:
                raise InputError(f"{cursor.path} line {line}: pin {pin_name} appears twice")
            macro["pins"][pin_name] = read_lef_pin(cursor, pin_name)
        elif keyword in ("OBS", "DENSITY"):
            skip_block(cursor, "")
        elif keyword == "END":
            closing = cursor.take("macro name")
            if closing != name:
                cursor.index -= 1
                raise cursor.error(f"macro {name} is closed as {closing}")
            break
        else:
            skip_statement(cursor)
    if macro["size"] is None:
        raise cursor.error(f"macro {name} has no SIZE")
    return macro


def read_lef(path):
    with open_text(path) as handle:
        lines = list(enumerate(handle, 1))
    cursor = Cursor(path, tokenize(lines), len(lines))
    macros = []
    while not cursor.at_end():
        keyword = cursor.take("keyword")
        if keyword == "MACRO":
            macros.append(read_lef_macro(cursor, cursor.take("macro name")))
        elif keyword == "UNITS":
            skip_block(cursor, "UNITS")
        elif keyword == "PROPERTYDEFINITIONS":
            skip_block(cursor, "PROPERTYDEFINITIONS")
        elif keyword == "END":
            cursor.expect("LIBRARY")
            break
        elif keyword in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE", "MANUFACTURINGGRID"):
            skip_statement(cursor)
        else:
            cursor.index -= 1
            raise cursor.error(f"'{keyword}' is not expected in a block view")
    if len(macros) != 1:
        raise InputError(f"{path} holds {len(macros)} macros, not one")
    return macros[0]


# comparison
def compare_ports(label, reference, other, fields, side):
    unmatched = []
    remaining = list(other)
    for index, port in enumerate(reference, 1):
        key = [port[field] for field, _ in fields]
        for candidate in remaining:
            if [candidate[field] for field, _ in fields] == key:
                remaining.remove(candidate)
                break
        else:
            unmatched.append((index, port))
    if not unmatched and not remaining:
        return []
    differences = []
    if len(unmatched) == len(remaining):
        for (index, port), candidate in zip(unmatched, remaining):
            where = f"{label} port {index}" if len(reference) > 1 else label
            for field, show in fields:
                if port[field] != candidate[field]:
                    differences.append(f"{where}: {field} {show(port[field])} in the reference, "
                                       f"{show(candidate[field])} in the {side}")
        return differences
    def describe(port):
        return "; ".join(f"{field} {show(port[field])}" for field, show in fields)

    differences.append(f"{label}: {len(reference)} ports in the reference, {len(other)} in the {side}")
    for index, port in unmatched:
        differences.append(f"{label}: reference port {index} ({describe(port)}) is not in the {side}")
    for port in remaining:
        differences.append(f"{label}: {side} port ({describe(port)}) is not in the reference")
    return differences


def compare_fields(label, reference, other, fields, side):
    differences = []
    for field, show in fields:
        if reference[field] != other[field]:
            differences.append(f"{label}: {field} {show(reference[field])} in the reference, {show(other[field])} in the {side}")
    return differences


def compare_pin_sets(prefix, reference, other, pin_fields, port_fields, side):
    differences = []
    for name, pin in reference.items():
        if name not in other:
            differences.append(f"{prefix}pin {name}: missing from the {side}")
            continue
        differences += compare_fields(f"{prefix}pin {name}", pin, other[name], pin_fields, side)
        differences += compare_ports(f"{prefix}pin {name}", pin["ports"], other[name]["ports"], port_fields, side)
    for name in other:
        if name not in reference:
            differences.append(f"{prefix}pin {name}: not in the reference")
    return differences


def plain(value):
    return "none" if value is None else str(value)


def compare_layouts(reference, layout):
    differences = compare_fields("layout", reference, layout, [("design", plain)], "layout")
    if reference["die"] != layout["die"]:
        differences.append(f"die area {' '.join(map(show_point, reference['die']))} in the reference, "
                           f"{' '.join(map(show_point, layout['die']))} in the layout")
    pin_fields = [("net", plain), ("special", lambda value: "SPECIAL" if value else "not SPECIAL"),
                  ("direction", plain), ("use", plain)]
    port_fields = [("shapes", show_shapes), ("status", plain),
                   ("location", lambda point: "none" if point is None else show_point(point)), ("orientation", plain)]
    return differences + compare_pin_sets("", reference["pins"], layout["pins"], pin_fields, port_fields, "layout")


def compare_views(reference, view):
    size = lambda value: f"{show_number(value[0])} x {show_number(value[1])}"
    differences = compare_fields("view", reference, view, [("name", plain), ("size", size), ("origin", show_point)], "view")
    pin_fields = [("direction", plain), ("use", plain)]
    port_fields = [("shapes", show_shapes)]
    return differences + compare_pin_sets("view ", reference["pins"], view["pins"], pin_fields, port_fields, "view")


# copies with a known change, for the check's own test
def mutate_def(source, target, spec):
    words = spec.split(":")
    try:
        if words[0] == "pin" and len(words) == 3:
            kind, pin_name, step = "pin", words[1], Decimal(words[2])
        elif words[0] == "diearea" and len(words) == 2:
            kind, pin_name, step = "diearea", None, Decimal(words[1])
        else:
            raise InvalidOperation
    except InvalidOperation:
        raise InputError(f"--mutate {spec} is not pin:NAME:DX or diearea:DX (DX in um)")
    units = offset = None
    found = moved = 0
    in_pins = in_target = False
    with open_text(source) as handle, open(target, "w") as output:
        for line in handle:
            words = line.split()
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"] and len(words) > 3 and words[3].isdigit():
                units = Decimal(int(words[3]))
                offset = step * units
                if offset != offset.to_integral_value():
                    raise InputError(f"{step} um is not a whole number of DEF units")
                offset = int(offset)
            if words[:1] in (["DIEAREA"], ["PINS"]) and units is None:
                raise InputError(f"{source}: {words[0]} comes before UNITS")
            if kind == "diearea" and words[:1] == ["DIEAREA"]:
                if ";" not in line:
                    raise InputError(f"{source}: DIEAREA spans lines")
                right = max(int(x) for x, _ in POINT.findall(line))

                def widen(match):
                    x = int(match.group(1))
                    return f"( {x + offset if x == right else x} {match.group(2)} )"

                line, moved = POINT.subn(widen, line)
                found += 1
            elif words[:1] == ["PINS"]:
                in_pins = True
            elif words[:2] == ["END", "PINS"]:
                in_pins = False
            elif kind == "pin" and in_pins:
                if words[:2] == ["-", pin_name]:
                    in_target = True
                    found += 1
                if in_target:
                    line, count = PLACEMENT_X.subn(lambda match: f"{match.group(1)}{int(match.group(2)) + offset}", line)
                    moved += count
                    in_target = ";" not in line
            output.write(line)
    what = f"pin {pin_name}" if kind == "pin" else "DIEAREA"
    if found != 1 or not moved:
        raise InputError(f"{source}: {what} found {found} times with {moved} placements, not once and placed")
    return offset


def report(label, path, pins, extra=""):
    print(f"{label}: {path}{extra}, {len(pins)} pins")


def main():
    parser = argparse.ArgumentParser(description="compare a layout's outline and pins, and its block view, with a reference")
    parser.add_argument("--reference-def")
    parser.add_argument("--def", dest="def_file")
    parser.add_argument("--reference-lef")
    parser.add_argument("--lef")
    parser.add_argument("--mutate", help="write a copy of --def to --output with pin:NAME:DX or diearea:DX (um) applied")
    parser.add_argument("--output")
    arguments = parser.parse_args()

    if arguments.mutate:
        if not arguments.def_file or not arguments.output or arguments.reference_def or arguments.reference_lef or arguments.lef:
            parser.error("--mutate takes --def and --output alone")
    else:
        if not arguments.reference_def or not arguments.def_file:
            parser.error("--reference-def and --def are required")
        if bool(arguments.reference_lef) != bool(arguments.lef):
            parser.error("--reference-lef and --lef go together")
        if arguments.output:
            parser.error("--output goes with --mutate")

    try:
        if arguments.mutate:
            try:
                offset = mutate_def(arguments.def_file, arguments.output, arguments.mutate)
            except (InputError, OSError, ValueError):
                if os.path.exists(arguments.output):
                    os.remove(arguments.output)
                raise
            print(f"compare_pins: wrote {arguments.output}, {arguments.mutate} ({offset} DEF units)")
            return 0

        reference = read_def(arguments.reference_def)
        layout = read_def(arguments.def_file)
        report("reference layout", arguments.reference_def, reference["pins"])
        report("layout", arguments.def_file, layout["pins"])
        differences = compare_layouts(reference, layout)
        if arguments.lef:
            reference_view = read_lef(arguments.reference_lef)
            view = read_lef(arguments.lef)
            report("reference view", arguments.reference_lef, reference_view["pins"], f", macro {reference_view['name']}")
            report("view", arguments.lef, view["pins"], f", macro {view['name']}")
            differences += compare_views(reference_view, view)
    except InputError as error:
        print(f"compare_pins: ERROR {error}", file=sys.stderr)
        return 2
    except OSError as error:
        print(f"compare_pins: ERROR {error.filename}: {error.strerror}", file=sys.stderr)
        return 2
    except UnicodeDecodeError as error:
        print(f"compare_pins: ERROR an input is not text: {error}", file=sys.stderr)
        return 2

    for line in differences[:SHOWN_DIFFERENCES]:
        print(line)
    if len(differences) > SHOWN_DIFFERENCES:
        print(f"... {len(differences) - SHOWN_DIFFERENCES} more differences")
    if differences:
        plural = "difference" if len(differences) == 1 else "differences"
        print(f"compare_pins: FAIL {len(differences)} {plural} from the reference")
        return 1
    view = " and the block view" if arguments.lef else ""
    print(f"compare_pins: PASS the outline, {len(reference['pins'])} pins{view} agree with the reference")
    return 0


if __name__ == "__main__":
    # An uncaught error would exit 1 and read as a difference, so it leaves with the usage code instead.
    try:
        sys.exit(main())
    except Exception:
        traceback.print_exc()
        print("compare_pins: ERROR internal error", file=sys.stderr)
        sys.exit(2)
