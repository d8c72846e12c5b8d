#!/usr/bin/env python3
import argparse
import math
import os
import re
import sys
import traceback
from collections import defaultdict

SHOWN_REACH_FAULTS = 20

TOKEN = re.compile(r'"[^"]*"|;|[^\s;]+')
SPARE_NAME = re.compile(r"spare_(\d+)_([a-z0-9]+)_(\d+)")
TIE_NET_NAME = re.compile(r"spare_tie_(\d+)_(\d+)")
TIE_KIND = "tie"
USED_COLUMNS = ["role", "instance", "kind", "x_um", "y_um"]
FREE = "free"

ORIENTATIONS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
TURNED = {"E", "W", "FE", "FW"}
SUPPLY_USES = {"POWER", "GROUND"}
SPACER_CLASSES = {"CORE SPACER", "CORE WELLTAP"}
TIE_CLASSES = {"CORE TIEHIGH", "CORE TIELOW"}
SKIPPED_DEF_SECTIONS = {"VIAS", "PINS", "BLOCKAGES", "NONDEFAULTRULES", "PROPERTYDEFINITIONS", "REGIONS", "GROUPS",
                        "FILLS", "SCANCHAINS", "PINPROPERTIES", "STYLES", "SLOTS", "BEGINEXT"}
PLAN_SETTINGS = {"spare_tile": float, "spare_control_column_end": float, "spare_clusters_per_tile": int,
                 "spare_clusters_per_control_tile": int, "spare_tie_cell": str,
                 "spare_tie_max_pins": int, "spare_reach": float, "spare_macro_halo": float, "spare_cluster": str}


class InputError(Exception):
    pass


def open_text(path):
    try:
        return open(path)
    except OSError as error:
        raise InputError(f"cannot read {path}: {error.strerror}")


def tokens_of(line):
    words = []
    for match in TOKEN.finditer(line):
        token = match.group(0)
        if token.startswith("#"):
            break
        words.append(token)
    return words


def show(value):
    return f"{value:.3f}"


# spare plan
def read_settings(path):
    with open_text(path) as handle:
        lines = handle.read().splitlines()
    settings = {}
    index = 0
    while index < len(lines):
        number = index + 1
        text = lines[index].strip()
        index += 1
        if not text or text.startswith("#"):
            continue
        words = text.split(None, 2)
        if len(words) != 3 or words[0] != "set":
            raise InputError(f"{path} line {number}: '{text}' is not a set command")
        name, value = words[1], words[2]
        if value.startswith("{"):
            depth = value.count("{") - value.count("}")
            while depth > 0:
                if index >= len(lines):
                    raise InputError(f"{path} line {number}: the list of {name} is not closed")
                value += "\n" + lines[index]
                depth += lines[index].count("{") - lines[index].count("}")
                index += 1
            if depth != 0 or not value.endswith("}"):
                raise InputError(f"{path} line {number}: the list of {name} is not understood")
            value = value[1:-1]
        elif len(value.split()) != 1 or '"' in value or ";" in value:
            raise InputError(f"{path} line {number}: the value of {name} is not one word")
        if name in settings:
            raise InputError(f"{path} line {number}: {name} is set twice")
        settings[name] = value
    return settings


# A plan may come in several files, read in order, in which a later setting replaces an earlier one. Names that
# the check does not use are the flow's own and are left alone.
def read_plan(paths):
    settings = {}
    for path in paths:
        settings.update(read_settings(path))
    path = " + ".join(paths)

    plan = {}
    for name, kind in PLAN_SETTINGS.items():
        if name not in settings:
            raise InputError(f"{path} does not set {name}")
        try:
            plan[name] = kind(settings[name])
        except ValueError:
            raise InputError(f"{path}: {name} '{settings[name]}' is not a {kind.__name__}")
    words = plan["spare_cluster"].split()
    if not words or len(words) % 3:
        raise InputError(f"{path}: spare_cluster is not a list of master, kind and count")
    kinds = []
    for master, kind, count in zip(words[0::3], words[1::3], words[2::3]):
        if not re.fullmatch(r"[a-z0-9]+", kind) or kind == TIE_KIND or kind in [entry[1] for entry in kinds]:
            raise InputError(f"{path}: spare kind '{kind}' is not a new lower-case name")
        if not count.isdigit() or int(count) == 0:
            raise InputError(f"{path}: count '{count}' of {kind} is not a positive integer")
        kinds.append((master, kind, int(count)))
    plan["spare_cluster"] = kinds
    for name in ("spare_tile", "spare_reach", "spare_clusters_per_tile", "spare_clusters_per_control_tile",
                 "spare_tie_max_pins"):
        if plan[name] <= 0:
            raise InputError(f"{path}: {name} must be positive")
    return plan


# spares that a metal-only change has put to use
def read_used(path):
    with open_text(path) as handle:
        lines = handle.read().splitlines()
    if not lines or lines[0].split("\t") != USED_COLUMNS:
        raise InputError(f"{path} line 1: the header is not {' '.join(USED_COLUMNS)}")
    used = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != len(USED_COLUMNS) or not all(fields):
            raise InputError(f"{path} line {number}: '{line}' is not understood")
        role, instance, master, x, y = fields
        if role == FREE:
            raise InputError(f"{path} line {number}: role '{FREE}' would read as a spare left free")
        if instance in used:
            raise InputError(f"{path} line {number}: {instance} is listed twice")
        try:
            used[instance] = {"role": role, "master": master, "x": float(x), "y": float(y)}
        except ValueError:
            raise InputError(f"{path} line {number}: place ({x}, {y}) is not a pair of numbers")
    return used


# abstract views
class Cursor:
    def __init__(self, path):
        self.path = path
        self.tokens = []
        with open_text(path) as handle:
            for number, line in enumerate(handle, 1):
                self.tokens.extend((token, number) for token in tokens_of(line))
        self.index = 0

    def at_end(self):
        return self.index >= len(self.tokens)

    def error(self, message):
        line = self.tokens[min(self.index, len(self.tokens) - 1)][1] if self.tokens else 0
        return InputError(f"{self.path} line {line}: {message}")

    def peek(self):
        return None if self.at_end() else self.tokens[self.index][0]

    def take(self, what):
        if self.at_end():
            raise self.error(f"file ends where {what} was expected")
        self.index += 1
        return self.tokens[self.index - 1][0]

    def expect(self, expected):
        if self.take(f"'{expected}'") != expected:
            self.index -= 1
            raise self.error(f"'{expected}' expected, found '{self.peek()}'")

    def number(self, what):
        token = self.take(what)
        try:
            return float(token)
        except ValueError:
            self.index -= 1
            raise self.error(f"{what} '{token}' is not a number")

    def statement(self):
        words = []
        while True:
            token = self.take("';'")
            if token == ";":
                return words
            words.append(token)

    def block(self, name):
        words = []
        while True:
            token = self.take(f"END {name}")
            if token == "END" and self.peek() == name:
                self.index += 1
                return words
            words.append(token)


def read_lef_pin(cursor, name):
    pin = {"direction": None, "use": "SIGNAL"}
    while True:
        keyword = cursor.take(f"END {name}")
        if keyword == "DIRECTION":
            pin["direction"] = " ".join(cursor.statement())
        elif keyword == "USE":
            pin["use"] = " ".join(cursor.statement())
        elif keyword == "PORT":
            while cursor.take("END") != "END":
                pass
        elif keyword == "END":
            if cursor.take("pin name") != name:
                cursor.index -= 1
                raise cursor.error(f"pin {name} is not closed by END {name}")
            return pin
        else:
            cursor.statement()


def read_lef_macro(cursor, name):
    macro = {"class": None, "size": None, "pins": {}, "file": cursor.path}
    while True:
        keyword = cursor.take(f"END {name}")
        if keyword == "CLASS":
            macro["class"] = " ".join(cursor.statement())
        elif keyword == "SIZE":
            width = cursor.number("width")
            cursor.expect("BY")
            height = cursor.number("height")
            cursor.expect(";")
            macro["size"] = (width, height)
        elif keyword == "PIN":
            pin_name = cursor.take("pin name")
            if pin_name in macro["pins"]:
                raise cursor.error(f"macro {name}: pin {pin_name} appears twice")
            macro["pins"][pin_name] = read_lef_pin(cursor, pin_name)
        elif keyword in ("OBS", "DENSITY"):
            while cursor.take("END") != "END":
                pass
        elif keyword == "END":
            if cursor.take("macro name") != name:
                cursor.index -= 1
                raise cursor.error(f"macro {name} is not closed by END {name}")
            break
        else:
            cursor.statement()
    if macro["size"] is None or macro["class"] is None:
        raise cursor.error(f"macro {name} has no SIZE or no CLASS")
    return macro


def read_lefs(paths):
    library = {"macros": {}, "units": None}
    for path in paths:
        cursor = Cursor(path)
        while not cursor.at_end():
            keyword = cursor.take("keyword")
            if keyword == "MACRO":
                name = cursor.take("macro name")
                if name in library["macros"]:
                    raise cursor.error(f"macro {name} is also in {library['macros'][name]['file']}")
                library["macros"][name] = read_lef_macro(cursor, name)
            elif keyword in ("LAYER", "VIA", "VIARULE", "SITE", "NONDEFAULTRULE"):
                cursor.block(cursor.take(f"{keyword} name"))
            elif keyword in ("UNITS", "PROPERTYDEFINITIONS", "SPACING"):
                words = cursor.block(keyword)
                if keyword == "UNITS" and words[:2] == ["DATABASE", "MICRONS"]:
                    library["units"] = int(float(words[2]))
            elif keyword == "END":
                cursor.expect("LIBRARY")
                break
            elif keyword in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE", "MANUFACTURINGGRID",
                             "CLEARANCEMEASURE", "USEMINSPACING", "FIXEDMASK"):
                cursor.statement()
            else:
                cursor.index -= 1
                raise cursor.error(f"'{keyword}' is not understood")
    if library["units"] is None:
        raise InputError("no LEF file gives the database units (the technology LEF is missing)")
    return library


# layout
def read_component(words, path, number):
    if len(words) < 3 or words[0] != "-":
        raise InputError(f"{path} line {number}: component is not understood")
    component = {"master": words[2], "status": "UNPLACED", "x": None, "y": None, "orientation": None}
    index = 3
    while index < len(words):
        if words[index] != "+" or index + 1 >= len(words):
            raise InputError(f"{path} line {number}: component {words[1]}: '{words[index]}' is not understood")
        keyword = words[index + 1]
        index += 2
        arguments = {"SOURCE": 1, "WEIGHT": 1, "EEQMASTER": 1, "REGION": 1, "MASKSHIFT": 1, "ROUTEHALO": 3}
        if keyword in ("PLACED", "FIXED", "COVER"):
            place = words[index:index + 5]
            if len(place) != 5 or place[0] != "(" or place[3] != ")" or place[4] not in ORIENTATIONS:
                raise InputError(f"{path} line {number}: component {words[1]}: placement is not understood")
            try:
                component["x"], component["y"] = int(place[1]), int(place[2])
            except ValueError:
                raise InputError(f"{path} line {number}: component {words[1]}: placement is not understood")
            component["status"] = keyword
            component["orientation"] = place[4]
            index += 5
        elif keyword == "UNPLACED":
            pass
        elif keyword == "HALO":
            index += 5 if index < len(words) and words[index] == "SOFT" else 4
        elif keyword == "PROPERTY":
            while index + 1 < len(words) and words[index] != "+":
                index += 2
        elif keyword in arguments:
            index += arguments[keyword]
        else:
            raise InputError(f"{path} line {number}: component {words[1]}: '+ {keyword}' is not understood")
    if index != len(words):
        raise InputError(f"{path} line {number}: component {words[1]} ends early")
    return words[1], component


class NetReader:
    def __init__(self, path, nets):
        self.path = path
        self.nets = nets
        self.state = "start"
        self.name = None
        self.group = None
        self.count = 0

    def feed(self, words, number):
        for token in words:
            if self.state == "skip":
                if token == ";":
                    self.state = "start"
            elif self.state == "start":
                if token != "-":
                    raise InputError(f"{self.path} line {number}: '-' expected, found '{token}'")
                self.state = "name"
            elif self.state == "name":
                self.name = token
                self.nets.setdefault(token, [])
                self.count += 1
                self.state = "connections"
            elif self.group is not None:
                if token == ")":
                    if len(self.group) == 4 and self.group[2:] == ["+", "SYNTHESIZED"]:
                        self.group = self.group[:2]
                    if len(self.group) != 2:
                        raise InputError(f"{self.path} line {number}: net {self.name}: connection is not understood")
                    self.nets[self.name].append(tuple(self.group))
                    self.group = None
                else:
                    self.group.append(token)
            elif token == "(":
                self.group = []
            elif token == "+":
                self.state = "skip"
            elif token == ";":
                self.state = "start"
            else:
                raise InputError(f"{self.path} line {number}: net {self.name}: '{token}' is not understood")

    def finish(self, number):
        if self.state != "start":
            raise InputError(f"{self.path} line {number}: section ends inside net {self.name}")


def read_def(path, with_nets):
    layout = {"path": path, "units": None, "die": None, "components": {}, "nets": {}, "special_nets": {}}
    declared = {}
    section = None
    statement = []
    nets = None
    number = 0
    with open_text(path) as handle:
        for number, line in enumerate(handle, 1):
            if section is None:
                words = line.split()
                if not words:
                    continue
                if words[0] == "UNITS":
                    if words[:3] != ["UNITS", "DISTANCE", "MICRONS"] or len(words) < 4 or not words[3].isdigit():
                        raise InputError(f"{path} line {number}: UNITS is not understood")
                    layout["units"] = int(words[3])
                elif words[0] == "DIEAREA":
                    points = re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
                    if ";" not in line or len(points) < 2:
                        raise InputError(f"{path} line {number}: DIEAREA is not understood")
                    xs = [int(x) for x, _ in points]
                    ys = [int(y) for _, y in points]
                    layout["die"] = (min(xs), min(ys), max(xs), max(ys))
                elif words[0] in ("COMPONENTS", "NETS", "SPECIALNETS"):
                    if len(words) != 3 or not words[1].isdigit() or words[2] != ";":
                        raise InputError(f"{path} line {number}: {words[0]} line is not understood")
                    if words[0] in declared:
                        raise InputError(f"{path} line {number}: second {words[0]} section")
                    if words[0] == "COMPONENTS" and layout["units"] is None:
                        raise InputError(f"{path} line {number}: COMPONENTS come before UNITS")
                    section = words[0]
                    declared[section] = int(words[1])
                    if section != "COMPONENTS":
                        nets = NetReader(path, layout["nets" if section == "NETS" else "special_nets"])
                elif words[0] in SKIPPED_DEF_SECTIONS:
                    section = words[0]
                elif words[:2] == ["END", "DESIGN"]:
                    section = "END DESIGN"
                    break
                continue

            if line.split()[:2] == ["END", section]:
                if section == "COMPONENTS":
                    if statement:
                        raise InputError(f"{path} line {number}: section ends inside a component")
                    if len(layout["components"]) != declared[section]:
                        raise InputError(f"{path}: {len(layout['components'])} components read, "
                                         f"the section declares {declared[section]}")
                    if not with_nets:
                        section = None
                        break
                elif section in ("NETS", "SPECIALNETS"):
                    nets.finish(number)
                    if nets.count != declared[section]:
                        raise InputError(f"{path}: {nets.count} nets read in {section}, the section declares "
                                         f"{declared[section]}")
                    nets = None
                section = None
            elif section == "COMPONENTS":
                statement.extend(tokens_of(line))
                if statement and statement[-1] == ";":
                    if ";" in statement[:-1]:
                        raise InputError(f"{path} line {number}: two components on one line")
                    name, component = read_component(statement[:-1], path, number)
                    if name in layout["components"]:
                        raise InputError(f"{path} line {number}: component {name} appears twice")
                    layout["components"][name] = component
                    statement = []
            elif section in ("NETS", "SPECIALNETS"):
                if nets.state == "skip" and ";" not in line and '"' not in line:
                    continue
                nets.feed(tokens_of(line), number)

    if layout["units"] is None or layout["die"] is None:
        raise InputError(f"{path} has no UNITS or no DIEAREA")
    if section not in (None, "END DESIGN"):
        raise InputError(f"{path} ends inside its {section} section")
    if "COMPONENTS" not in declared or with_nets and "NETS" not in declared:
        raise InputError(f"{path} has no COMPONENTS or no NETS section")
    return layout


def check_masters(layout, library):
    unknown = sorted({component["master"] for component in layout["components"].values()} - set(library["macros"]))
    if unknown:
        raise InputError(f"{layout['path']}: masters not in the LEF files: {', '.join(unknown[:5])}"
                         f"{' ...' if len(unknown) > 5 else ''}")
    for component in layout["components"].values():
        master = library["macros"][component["master"]]
        if master["class"] != "BLOCK" and not master["class"].startswith("CORE"):
            raise InputError(f"{layout['path']}: master {component['master']} has class {master['class']}")


def outline(component, library, units):
    width, height = library["macros"][component["master"]]["size"]
    width, height = round(width * units), round(height * units)
    if component["orientation"] in TURNED:
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


def centre(component, library, units):
    left, bottom, right, top = outline(component, library, units)
    return (left + right) / 2 / units, (bottom + top) / 2 / units


def is_placed(component):
    return component["status"] in ("PLACED", "FIXED", "COVER")


# clusters from the reference layout's tiles
def plan_clusters(reference, library, plan):
    units = reference["units"]
    tile = round(plan["spare_tile"] * units)
    origin_x, origin_y = reference["die"][:2]
    tiles = set()
    core_cells = []
    for name, component in reference["components"].items():
        cell_class = library["macros"][component["master"]]["class"]
        if cell_class == "BLOCK" or cell_class in SPACER_CLASSES:
            continue
        if not is_placed(component):
            raise InputError(f"{reference['path']}: standard cell {name} is not placed")
        left, bottom, right, top = outline(component, library, units)
        tiles.add(((bottom + top - 2 * origin_y) // (2 * tile), (left + right - 2 * origin_x) // (2 * tile)))
        if cell_class not in TIE_CLASSES:
            core_cells.append((name, component["master"], (left + right) / 2 / units, (bottom + top) / 2 / units))
    clusters = []
    for row, column in sorted(tiles):
        control = origin_x / units + (column + 0.5) * plan["spare_tile"] < plan["spare_control_column_end"]
        count = plan["spare_clusters_per_control_tile" if control else "spare_clusters_per_tile"]
        for _ in range(count):
            clusters.append({"tile": (column, row), "control": control})
    return clusters, tiles, core_cells


def check(layout, reference, library, plan, out_path, used=None, marked_path=None):
    units = layout["units"]
    macros = library["macros"]
    faults = []
    fault_counts = defaultdict(int)

    def fault(category, message, shown=True):
        fault_counts[category] += 1
        if shown:
            faults.append(message)

    clusters, tiles, core_cells = plan_clusters(reference, library, plan)
    kind_order = {kind: index for index, (_, kind, _) in enumerate(plan["spare_cluster"])}
    kind_order[TIE_KIND] = len(kind_order)
    master_of_kind = {kind: master for master, kind, _ in plan["spare_cluster"]}
    master_of_kind[TIE_KIND] = plan["spare_tie_cell"]
    count_of_kind = {kind: count for _, kind, count in plan["spare_cluster"]}
    cluster_cells = sum(count_of_kind.values())
    if plan["spare_tie_cell"] not in macros:
        raise InputError(f"tie cell {plan['spare_tie_cell']} is not in the LEF files")
    tie_outputs = [pin for pin, data in macros[plan["spare_tie_cell"]]["pins"].items() if data["direction"] == "OUTPUT"]
    if len(tie_outputs) != 1:
        raise InputError(f"tie cell {plan['spare_tie_cell']} has {len(tie_outputs)} outputs, not one")
    tie_output = tie_outputs[0]
    components = layout["components"]

    # spares by name
    spares = {}
    ties = defaultdict(dict)
    for name, component in components.items():
        if not name.startswith("spare_"):
            continue
        match = SPARE_NAME.fullmatch(name)
        if not match:
            fault("unexpected spares", f"{name} ({component['master']}) is not named as a spare of the plan")
            continue
        cluster, kind, index = int(match.group(1)), match.group(2), int(match.group(3))
        known = cluster < len(clusters) and kind in kind_order and (kind == TIE_KIND or index < count_of_kind[kind])
        spares[name] = (cluster, kind, index, known)
        if not known:
            fault("unexpected spares", f"{name} ({component['master']}) is not in the plan of {len(clusters)} clusters")
        elif component["master"] != master_of_kind[kind]:
            fault("wrong masters", f"{name} is {component['master']}, the plan has {master_of_kind[kind]}")
        if not is_placed(component):
            fault("unplaced spares", f"{name} is not placed")
        if known and kind == TIE_KIND:
            ties[cluster][index] = name
    if not spares:
        raise InputError(f"{layout['path']} holds no spare cell, the plan has {len(clusters)} clusters of "
                         f"{cluster_cells} cells and their tie cells")

    # used list against the layout
    used = used or {}
    for name, entry in used.items():
        label = f"{name} ({entry['role']})"
        if name not in spares:
            what = f"not a spare ({components[name]['master']})" if name in components else "not in the layout"
            fault("used list faults", f"{label} of the used list is {what}")
            continue
        master = components[name]["master"]
        if spares[name][1] == TIE_KIND:
            fault("used list faults", f"{label} of the used list is a tie cell, not a spare for use")
        if master != entry["master"]:
            fault("used list faults", f"{label} is {master} in the layout, the used list has {entry['master']}")
        # the list gives centres rounded to 1 nm
        if is_placed(components[name]):
            x, y = centre(components[name], library, units)
            if abs(x - entry["x"]) > 0.0015 or abs(y - entry["y"]) > 0.0015:
                fault("used list faults", f"{label} has its centre at ({show(x)}, {show(y)}) um, the used list has "
                                          f"({show(entry['x'])}, {show(entry['y'])})")
    in_use = {name: entry["role"] for name, entry in used.items() if name in spares}

    # nets of each pin, both sections
    nets = defaultdict(set)
    for section in ("nets", "special_nets"):
        for net, pins in layout[section].items():
            nets[net].update(pins)
    pin_nets = defaultdict(list)
    for net, pins in nets.items():
        for instance, pin in pins:
            if instance in ("PIN", "*"):
                continue
            component = components.get(instance)
            if component is None:
                raise InputError(f"{layout['path']}: net {net} connects {instance}, which is not a component")
            if pin not in macros[component["master"]]["pins"]:
                raise InputError(f"{layout['path']}: net {net} connects {instance}/{pin}, "
                                 f"which {component['master']} does not have")
            pin_nets[(instance, pin)].append(net)
    tie_nets = defaultdict(list)
    for net in nets:
        match = TIE_NET_NAME.fullmatch(net)
        if match:
            tie_nets[int(match.group(1))].append(net)

    def pin_direction(instance, pin):
        data = macros[components[instance]["master"]]["pins"][pin]
        return "SUPPLY" if data["use"] in SUPPLY_USES else (data["direction"] or "").split(" ")[0]

    def row(name):
        return show(components[name]["y"] / units) if is_placed(components[name]) else "unplaced"

    # missing spares and tie cells
    for cluster, data in enumerate(clusters):
        missing = [(f"spare_{cluster}_{kind}_{n}", master) for master, kind, count in plan["spare_cluster"]
                   for n in range(count) if f"spare_{cluster}_{kind}_{n}" not in spares]
        if len(missing) == cluster_cells and not ties[cluster] and not tie_nets[cluster]:
            fault("missing clusters", f"cluster {cluster}: missing, none of its {cluster_cells} cells, tie cells or "
                                      f"tie nets (tile {data['tile'][0]},{data['tile'][1]}) is in the layout")
            continue
        for name, master in missing:
            fault("missing spares", f"cluster {cluster}: {name} ({master}) is missing")
        if not ties[cluster]:
            fault("missing tie cells", f"cluster {cluster}: no tie cell spare_{cluster}_{TIE_KIND}_<n>")

    # pins of every spare
    used_loads = {}
    for name, (cluster, kind, index, known) in sorted(spares.items()):
        if not known:
            continue
        master = components[name]["master"]
        if name in in_use and kind != TIE_KIND:
            role = in_use[name]
            driven = []
            for pin in macros[master]["pins"]:
                direction = pin_direction(name, pin)
                if direction == "SUPPLY":
                    continue
                on_nets = pin_nets.get((name, pin), [])
                if len(on_nets) > 1:
                    fault("pins on two nets", f"{name}/{pin} is on {len(on_nets)} nets: {', '.join(sorted(on_nets))}")
                if direction == "INPUT":
                    if not on_nets:
                        fault("used spares with open inputs", f"{name}/{pin} ({role}) is not connected")
                    for net in on_nets:
                        if net.startswith("spare_tie_"):
                            fault("used spares still tied", f"{name}/{pin} ({role}) is still on tie net {net}")
                elif direction == "OUTPUT":
                    for net in on_nets:
                        loads = [pins for pins in nets[net] if pins != (name, pin)]
                        if loads:
                            driven.append((net, len(loads)))
                else:
                    fault("pins not judged", f"{name}/{pin} of {master} has direction {direction or 'none'}, "
                                             f"which the check cannot judge")
            if not driven:
                fault("used spares without a load", f"{name} ({role}) drives no pin, so the change does not use it")
            used_loads[name] = driven
            continue
        for pin in macros[master]["pins"]:
            direction = pin_direction(name, pin)
            if direction == "SUPPLY":
                continue
            on_nets = pin_nets.get((name, pin), [])
            if len(on_nets) > 1:
                fault("pins on two nets", f"{name}/{pin} is on {len(on_nets)} nets: {', '.join(sorted(on_nets))}")
            if kind == TIE_KIND and pin == tie_output:
                expected = f"spare_tie_{cluster}_{index}"
                if on_nets != [expected]:
                    fault("tie net faults", f"{name}/{pin} is on {', '.join(on_nets) or 'no net'}, not on {expected}")
            elif direction == "INPUT":
                if not on_nets:
                    fault("inputs off their tie nets", f"{name}/{pin} is not connected, it must be on a tie net of "
                                                       f"cluster {cluster}")
                for net in on_nets:
                    match = TIE_NET_NAME.fullmatch(net)
                    tie = f"spare_{cluster}_{TIE_KIND}_{match.group(2)}" if match else None
                    if not match or int(match.group(1)) != cluster:
                        fault("inputs off their tie nets", f"{name}/{pin} is on {net}, not on a tie net of "
                                                           f"cluster {cluster}")
                    elif tie in spares and row(tie) != row(name):
                        fault("inputs off their tie nets", f"{name}/{pin} in the row at y {row(name)} um is on {net}, "
                                                           f"whose tie cell {tie} is in the row at y {row(tie)} um")
            elif direction == "OUTPUT":
                for net in on_nets:
                    loads = sorted(f"{instance}/{other}" for instance, other in nets[net] if (instance, other) != (name, pin))
                    if loads:
                        fault("loaded outputs", f"{name}/{pin} drives {net} with {len(loads)} other pins "
                                                f"({', '.join(loads[:3])}{' ...' if len(loads) > 3 else ''})")
            else:
                fault("pins not judged", f"{name}/{pin} of {master} has direction {direction or 'none'}, "
                                         f"which the check cannot judge")

    # tie nets
    tie_loads = {}
    for net in sorted(nets):
        if not net.startswith("spare_tie_"):
            continue
        match = TIE_NET_NAME.fullmatch(net)
        if not match or int(match.group(1)) >= len(clusters):
            fault("tie net faults", f"net {net} is not a tie net of the plan")
            continue
        cluster, index = int(match.group(1)), int(match.group(2))
        driver = (f"spare_{cluster}_{TIE_KIND}_{index}", tie_output)
        loads = 0
        for instance, pin in sorted(nets[net]):
            if (instance, pin) == driver:
                continue
            if instance in ("PIN", "*") or instance not in spares:
                fault("tie net faults", f"{net} carries {instance}/{pin}, which is not a spare pin")
            elif pin_direction(instance, pin) == "INPUT":
                loads += 1
            elif pin_direction(instance, pin) == "OUTPUT":
                fault("tie net faults", f"{net} is driven by {instance}/{pin}, not only by {driver[0]}/{tie_output}")
        if driver not in nets[net]:
            fault("tie net faults", f"{net} is not driven by {driver[0]}/{tie_output}")
        if loads > plan["spare_tie_max_pins"]:
            fault("tie net faults", f"{net} carries {loads} loads, more than {plan['spare_tie_max_pins']}")
        tie_loads[net] = loads

    # macro halo
    halo = round(plan["spare_macro_halo"] * units)
    blocks = [(name, outline(component, library, units)) for name, component in components.items()
              if macros[component["master"]]["class"] == "BLOCK" and is_placed(component)]
    for name in sorted(spares):
        if not is_placed(components[name]):
            continue
        left, bottom, right, top = outline(components[name], library, units)
        for block, (block_left, block_bottom, block_right, block_top) in blocks:
            if left < block_right + halo and right > block_left - halo and bottom < block_top + halo and top > block_bottom - halo:
                gap = max(block_left - right, left - block_right, block_bottom - top, bottom - block_top)
                if gap < 0:
                    fault("spares at macros", f"{name} overlaps macro {block}")
                else:
                    fault("spares at macros", f"{name} lies {show(gap / units)} um from macro {block}, within the "
                                              f"halo of {plan['spare_macro_halo']} um")

    # clusters and their centroids
    members = defaultdict(list)
    for name, (cluster, kind, index, known) in spares.items():
        if known and is_placed(components[name]):
            members[cluster].append(name)
    centroids = []
    for cluster in sorted(members):
        points = [centre(components[name], library, units) for name in members[cluster]]
        centroids.append((cluster, sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points)))

    # reach of every core logic cell
    reach = plan["spare_reach"]
    control_end = plan["spare_control_column_end"]
    worst_first = (-1.0, None)
    worst_second = (-1.0, None)
    beyond_first = []
    beyond_second = []
    control_cells = 0
    for name, master, x, y in core_cells:
        first = second = math.inf
        first_cluster = None
        for cluster, centre_x, centre_y in centroids:
            distance = math.hypot(x - centre_x, y - centre_y)
            if distance < first:
                first, second, first_cluster = distance, first, cluster
            elif distance < second:
                second = distance
        cell = (name, master, x, y, first_cluster)
        if first > worst_first[0]:
            worst_first = (first, cell)
        if first > reach:
            beyond_first.append((first, cell))
        if x < control_end:
            control_cells += 1
            if second > worst_second[0]:
                worst_second = (second, cell)
            if second > reach:
                beyond_second.append((second, cell))

    # Only the farthest cells are shown, since a layout without most clusters would list every cell.
    for rank, (distance, (name, master, x, y, cluster)) in enumerate(sorted(beyond_first, reverse=True)):
        nearest = f"{show(distance)} um from its nearest cluster {cluster}" if cluster is not None else "without a cluster"
        fault("cells beyond reach", f"cell {name} ({master}) at ({show(x)}, {show(y)}) is {nearest}, "
                                    f"more than {reach} um", rank < SHOWN_REACH_FAULTS)
    for rank, (distance, (name, master, x, y, _)) in enumerate(sorted(beyond_second, reverse=True)):
        second = f"{show(distance)} um away" if distance < math.inf else "nowhere"
        fault("control cells short of a second cluster",
              f"cell {name} ({master}) at ({show(x)}, {show(y)}) in the control column has its second nearest "
              f"cluster {second}, more than {reach} um", rank < SHOWN_REACH_FAULTS)
    for beyond, what in ((beyond_first, "cells beyond reach"),
                         (beyond_second, "control column cells without a second cluster in reach")):
        if len(beyond) > SHOWN_REACH_FAULTS:
            faults.append(f"... and {len(beyond) - SHOWN_REACH_FAULTS} more {what}, {len(beyond)} in all")

    # spare list of the free spares, and every spare marked with its use
    rows = []
    for name, (cluster, kind, index, known) in spares.items():
        component = components[name]
        master = component["master"]
        if kind == TIE_KIND:
            on_nets = set(pin_nets.get((name, tie_output), []))
        else:
            on_nets = {net for pin in macros[master]["pins"] if pin_direction(name, pin) == "INPUT"
                       for net in pin_nets.get((name, pin), [])}
        if name in in_use:
            on_nets = {net for net in on_nets if net.startswith("spare_tie_")}
        x = show(component["x"] / units) if is_placed(component) else "-"
        y = show(component["y"] / units) if is_placed(component) else "-"
        rows.append(((cluster, kind_order.get(kind, len(kind_order)), kind, index),
                     [name, master, str(cluster), x, y, ",".join(sorted(on_nets)) or "-"]))
    rows.sort()
    free_rows = [fields for _, fields in rows if fields[0] not in in_use]
    os.makedirs(os.path.dirname(os.path.abspath(out_path)), exist_ok=True)
    with open(out_path, "w") as handle:
        handle.write("instance\tkind\tcluster\tx_um\ty_um\ttie_net\n")
        for fields in free_rows:
            handle.write("\t".join(fields) + "\n")
    if marked_path:
        os.makedirs(os.path.dirname(os.path.abspath(marked_path)), exist_ok=True)
        with open(marked_path, "w") as handle:
            handle.write("instance\tkind\tcluster\tx_um\ty_um\ttie_net\tuse\n")
            for _, fields in rows:
                handle.write("\t".join(fields + [in_use.get(fields[0], FREE)]) + "\n")

    # summary
    control_tiles = len({cluster["tile"] for cluster in clusters if cluster["control"]})
    tie_count = sum(len(cells) for cells in ties.values())
    print(f"layout: {layout['path']}, {len(components)} components, {len(nets)} nets")
    print(f"reference: {reference['path']}, {len(tiles)} tiles of {plan['spare_tile']} um hold standard cells, "
          f"{control_tiles} of them in the control column (tile centre x < {control_end} um)")
    print(f"plan: {len(clusters)} clusters of {cluster_cells} cells and their tie cells, "
          f"{len(clusters) * cluster_cells} cells besides the tie cells")
    # The centroid's tile is shown beside the tile of the cluster's id, since a cluster packed at the edge of a
    # sparse tile may spill into the next one.
    print("cluster  tile  control  centroid_tile  centroid_um         cells  ties  tie_loads")
    centroid_of = {cluster: (x, y) for cluster, x, y in centroids}
    origin_x, origin_y = (value / reference["units"] for value in reference["die"][:2])
    elsewhere = 0
    for cluster, data in enumerate(clusters):
        cells = sum(1 for name in members.get(cluster, []) if spares[name][1] != TIE_KIND)
        loads = "+".join(str(tie_loads.get(f"spare_tie_{cluster}_{index}", "-")) for index in sorted(ties[cluster])) or "-"
        point = centroid_of.get(cluster)
        place = f"({show(point[0])}, {show(point[1])})" if point else "-"
        landed = "-"
        if point:
            column = int((point[0] - origin_x) // plan["spare_tile"])
            row = int((point[1] - origin_y) // plan["spare_tile"])
            landed = f"{column},{row}"
            elsewhere += (column, row) != data["tile"]
        print(f"{cluster:7d}  {data['tile'][0]},{data['tile'][1]:<3d} {'yes' if data['control'] else 'no':7s}  "
              f"{landed:13s}  {place:18s}  {cells:2d}/{cluster_cells:<2d}  {len(ties[cluster]):4d}  {loads}")
    kinds = defaultdict(int)
    for name in spares:
        kinds[components[name]["master"]] += 1
    print("spares by master: " + ", ".join(f"{master} {count}" for master, count in sorted(kinds.items())))
    complete = sum(1 for cluster in range(len(clusters)) if ties[cluster] and
                   sum(1 for name in members.get(cluster, []) if spares[name][1] != TIE_KIND) == cluster_cells)
    print(f"total: {len(spares)} spare cells ({tie_count} of them tie cells) in {len(members)} of {len(clusters)} "
          f"clusters, {complete} complete, {len(tie_loads)} tie nets")
    print(f"spare list: {out_path}, {len(free_rows)} rows")
    if marked_path:
        print(f"marked list: {marked_path}, {len(rows)} rows, {len(in_use)} of them used")
    print(f"tiles: {elsewhere} of {len(centroids)} clusters have their centroid outside the tile of their id "
          f"(ids in tile rows from south to north, each row west to east)")
    if worst_first[1]:
        name, master, x, y, cluster = worst_first[1]
        distance = f"{show(worst_first[0])} um" if worst_first[0] < math.inf else "none"
        print(f"reach: {len(core_cells)} core logic cells, nearest cluster at most {distance} (cell {name}, {master}, "
              f"at ({show(x)}, {show(y)}), cluster {cluster}), limit {reach} um")
    if worst_second[1]:
        name, master, x, y, _ = worst_second[1]
        distance = f"{show(worst_second[0])} um" if worst_second[0] < math.inf else "none"
        print(f"reach: {control_cells} cells in the control column, second nearest cluster at most {distance} "
              f"(cell {name}, {master}, at ({show(x)}, {show(y)})), limit {reach} um")
    summary = f"{len(spares)} spare cells in {len(members)} clusters, inputs tied in their rows, outputs open, " \
              f"nearest cluster at most {show(worst_first[0])} um and second nearest in the control column at most " \
              f"{show(worst_second[0])} um, limit {reach} um"

    # spares in use
    if used:
        print(f"used: {len(in_use)} of the {len(used)} listed spares in use, {len(free_rows)} spares left free in the "
              f"spare list")
        print("role                instance            master                cluster  centre_um          drives")
        for name, entry in used.items():
            if name not in spares:
                continue
            point = centre(components[name], library, units) if is_placed(components[name]) else None
            place = f"({show(point[0])}, {show(point[1])})" if point else "-"
            driven = ", ".join(f"{net} ({count} pin{'s' if count > 1 else ''})"
                               for net, count in used_loads.get(name, [])) or "-"
            print(f"{entry['role']:18s}  {name:18s}  {components[name]['master']:20s}  {spares[name][0]:7d}  "
                  f"{place:17s}  {driven}")
        for cluster in sorted({spares[name][0] for name in in_use}):
            free = defaultdict(int)
            for name in members.get(cluster, []):
                if name not in in_use:
                    free[spares[name][1]] += 1
            taken = sum(1 for name in members.get(cluster, []) if name in in_use)
            left = ", ".join(f"{kind} {free[kind]}" for _, kind, _ in plan["spare_cluster"])
            print(f"cluster {cluster}: {taken} of {cluster_cells} cells in use, left free: {left}")
        print("reach: counted as for the base layers, from the centroid of all cells of each cluster, used ones "
              "included, because a used spare stays in its cluster. The cells left free are counted per cluster above.")
        summary = f"{len(spares)} spare cells in {len(members)} clusters, {len(in_use)} of them in use with every " \
                  f"input off the tie nets and an output loaded, the others with inputs tied in their rows and " \
                  f"outputs open, nearest cluster at most {show(worst_first[0])} um and second nearest in the " \
                  f"control column at most {show(worst_second[0])} um, limit {reach} um"
    return faults, fault_counts, summary


# copies with a known fault, for the check's own test
def mutate_def(source, target, spec):
    words = spec.split(":")
    if len(words) == 2 and words[0] == "remove-cluster" and words[1].isdigit():
        cluster = int(words[1])
        component_name = re.compile(rf"spare_{cluster}_[a-z0-9]+_\d+")
        net_name = re.compile(rf"spare_tie_{cluster}_\d+")
        connection = re.compile(rf"\(\s*spare_{cluster}_[a-z0-9]+_\d+\s+\S+\s*\)")
        joined = None
    elif len(words) == 2 and words[0] in ("load-output", "tie-pin") and words[1].count("/") == 1:
        instance, pin = words[1].split("/")
        component_name = net_name = None
        connection = re.compile(rf"\(\s*{re.escape(instance)}\s+{re.escape(pin)}\s*\)")
        joined = (instance, pin)
    else:
        raise InputError(f"--mutate {spec} is not remove-cluster:N, load-output:INSTANCE/PIN or tie-pin:INSTANCE/PIN")
    tie_net = None
    if words[0] == "tie-pin":
        match = SPARE_NAME.fullmatch(joined[0])
        if not match:
            raise InputError(f"--mutate {spec}: {joined[0]} is not named as a spare")
        tie_net = re.compile(rf"spare_tie_{match.group(1)}_\d+")

    with open_text(source) as handle:
        lines = handle.readlines()
    removed = {"COMPONENTS": 0, "NETS": 0, "SPECIALNETS": 0}
    headers = {}
    section = None
    dropping = False
    found = False
    target_net = None
    for number, line in enumerate(lines):
        words = line.split()
        if section is None:
            if words[:1] in (["COMPONENTS"], ["NETS"], ["SPECIALNETS"]) and len(words) == 3:
                section = words[0]
                headers[section] = number
            continue
        if words[:2] == ["END", section]:
            section = None
            continue
        if dropping:
            lines[number] = None
            dropping = ";" not in line
            continue
        if words[:1] == ["-"] and len(words) > 1:
            name = words[1]
            drop = False
            if section == "COMPONENTS":
                drop = component_name is not None and component_name.fullmatch(name)
                found = found or joined is not None and name == joined[0]
            else:
                drop = net_name is not None and net_name.fullmatch(name)
                if tie_net:
                    if section == "NETS" and target_net is None and tie_net.fullmatch(name):
                        target_net = (number, name)
                elif joined and section == "NETS" and target_net is None and not name.startswith("spare_") \
                        and "+ USE SIGNAL" in line and len(re.findall(r"\(\s*(?!PIN\s)\S+\s+\S+\s*\)", line)) >= 2:
                    target_net = (number, name)
            if drop:
                removed[section] += 1
                lines[number] = None
                dropping = ";" not in line
                continue
        if section != "COMPONENTS" and "(" in line and (connection.search(line)):
            line = connection.sub("", line)
            lines[number] = line

    if joined:
        if not found:
            raise InputError(f"{source}: component {joined[0]} is not in the layout")
        if target_net is None:
            wanted = "tie net of its cluster" if tie_net else "functional net"
            raise InputError(f"{source}: no {wanted} to join {joined[0]}/{joined[1]} to")
        number, name = target_net
        lines[number] = re.sub(r"^(\s*-\s+\S+)", lambda match: f"{match.group(1)} ( {joined[0]} {joined[1]} )",
                               lines[number], count=1)
        message = f"{'moved' if tie_net else 'joined'} {joined[0]}/{joined[1]} to net {name}"
    else:
        if not removed["COMPONENTS"]:
            raise InputError(f"{source}: no component of cluster {cluster}")
        for section, count in removed.items():
            if count:
                declared = int(lines[headers[section]].split()[1])
                lines[headers[section]] = f"{section} {declared - count} ;\n"
        message = f"removed cluster {cluster}: {removed['COMPONENTS']} components, " \
                  f"{removed['NETS'] + removed['SPECIALNETS']} tie nets"
    with open(target, "w") as handle:
        handle.writelines(line for line in lines if line is not None)
    return message


def main():
    parser = argparse.ArgumentParser(description="check the spare cells of a routed layout against the spare plan")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+")
    parser.add_argument("--plan", nargs="+", help="settings files of the spare plan, a later one overriding")
    parser.add_argument("--reference")
    parser.add_argument("--out")
    parser.add_argument("--used", help="spares in use by a metal-only change: role, instance, kind, x_um, y_um")
    parser.add_argument("--marked", help="every spare with a column use, free or its role")
    parser.add_argument("--mutate", help="write a copy of --def to --output with remove-cluster:N, "
                                         "load-output:INSTANCE/PIN or tie-pin:INSTANCE/PIN applied")
    parser.add_argument("--output")
    arguments = parser.parse_args()
    if arguments.mutate:
        if not arguments.output:
            parser.error("--mutate needs --output")
    elif not (arguments.lef and arguments.plan and arguments.reference and arguments.out):
        parser.error("--lef, --plan, --reference and --out are required")

    try:
        if arguments.mutate:
            print(f"check_spares: wrote {arguments.output}, "
                  f"{mutate_def(arguments.def_file, arguments.output, arguments.mutate)}")
            return 0
        plan = read_plan(arguments.plan)
        used = read_used(arguments.used) if arguments.used else None
        library = read_lefs(arguments.lef)
        reference = read_def(arguments.reference, with_nets=False)
        layout = read_def(arguments.def_file, with_nets=True)
        check_masters(reference, library)
        check_masters(layout, library)
        faults, fault_counts, summary = check(layout, reference, library, plan, arguments.out, used, arguments.marked)
    except (InputError, OSError, UnicodeDecodeError) as error:
        print(f"check_spares: FAIL cannot run: {error}")
        return 2

    for message in faults:
        print(f"check_spares: FAIL {message}")
    if fault_counts:
        print("check_spares: FAIL " + ", ".join(f"{count} {category}" for category, count in fault_counts.items()))
        return 1
    print(f"check_spares: PASS {summary}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception:
        traceback.print_exc()
        print("check_spares: FAIL cannot run: internal error")
        sys.exit(2)
