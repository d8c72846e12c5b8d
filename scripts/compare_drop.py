#!/usr/bin/env python3
"""Compare the static drop of two layouts around their worst points, from the drop report's own outputs."""
import argparse
import csv
import math
import re
import sys

POWER_HEADER = ["instance", "cell", "peak_w", "scaled_w"]
VOLTAGE_HEADER = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]
NETS = ("VDD", "VSS")
ORIENTATIONS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
SIMPLE_STATEMENTS = {"VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "UNITS", "DIEAREA", "ROW", "TRACKS",
                     "GCELLGRID", "HISTORY", "TECHNOLOGY"}
SKIPPED_SECTIONS = {"VIAS", "NONDEFAULTRULES", "PINS", "BLOCKAGES", "PROPERTYDEFINITIONS", "REGIONS", "GROUPS",
                    "FILLS", "SCANCHAINS", "STYLES", "PINPROPERTIES"}
CLOCK_OUTPUT_PINS = {"Y", "GCLK"}
MACRO_PREFIX = "fake"
NEAREST_SHOWN = 8
SHOWN_POWER_FLOOR = 0.01e-6
SEGMENT_SHOWN = 10

COMPONENT = re.compile(r"^- (\S+) (\S+)(?: \+ SOURCE \w+)? \+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+) ;$")
SPECIAL_SHAPE = re.compile(r"^(?:\+ ROUTED|NEW) (\w+) (\d+) \+ SHAPE (\w+) \( (-?\d+) (-?\d+) \)"
                           r"(?: \( (-?\d+|\*) (-?\d+|\*) \)| (\w+))( ;)?$")
ROUTE_SEGMENT = re.compile(r"^(?:\+ ROUTED|NEW) \w+(?: TAPER)? \( -?\d+ -?\d+(?: -?\d+)? \)"
                           r"(?: \( (?:-?\d+|\*) (?:-?\d+|\*)(?: -?\d+)? \)| RECT \( -?\d+ -?\d+ -?\d+ -?\d+ \)| \w+)*"
                           r"(?: ;)?$")
FLOP_CELL = re.compile(r"^(DFF|SDF|DHL|DLL|ASYNC)")
IDLE_CELL = re.compile(r"^(FILLER|TAPCELL|DECAP)")


class InputError(Exception):
    pass


def is_macro(cell):
    return cell.startswith(MACRO_PREFIX)


def layer_order(layer):
    digits = re.sub(r"\D", "", layer)
    return int(digits) if digits else 0


def bare(name):
    return name.replace("\\", "")


def number(text, path, line_number, what):
    try:
        value = float(text)
    except ValueError:
        raise InputError(f"{path}:{line_number}: {what} '{text}' is not a number")
    if not math.isfinite(value):
        raise InputError(f"{path}:{line_number}: {what} '{text}' is not finite")
    return value


def open_input(path):
    try:
        return open(path, newline="")
    except FileNotFoundError:
        raise InputError(f"{path}: missing file")
    except OSError as error:
        raise InputError(f"{path}: cannot read ({error.strerror})")


def read_power(path):
    power = {}
    with open_input(path) as handle:
        lines = handle.read().splitlines()
    if not lines or lines[0].split("\t") != POWER_HEADER:
        raise InputError(f"{path}:1: header is not {' '.join(POWER_HEADER)}")
    for line_number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != 4 or not fields[0] or not fields[1]:
            raise InputError(f"{path}:{line_number}: not understood: {line!r}")
        name = bare(fields[0])
        peak = number(fields[2], path, line_number, "peak power")
        scaled = number(fields[3], path, line_number, "scaled power")
        if peak < 0 or scaled < 0:
            raise InputError(f"{path}:{line_number}: negative power")
        if name in power:
            raise InputError(f"{path}:{line_number}: instance {name} appears twice")
        power[name] = (fields[1], peak, scaled)
    if not power:
        raise InputError(f"{path}: holds no instance")
    return power


def read_voltage(path, net):
    nodes = {}
    with open_input(path) as handle:
        rows = list(csv.reader(handle))
    if not rows or rows[0] != VOLTAGE_HEADER:
        raise InputError(f"{path}:1: header is not {','.join(VOLTAGE_HEADER)}")
    for line_number, row in enumerate(rows[1:], start=2):
        if len(row) != 6 or not row[0] or row[1] != net or not row[2]:
            raise InputError(f"{path}:{line_number}: not understood as a {net} node: {','.join(row)!r}")
        name = bare(row[0])
        x = number(row[3], path, line_number, "x")
        y = number(row[4], path, line_number, "y")
        volts = number(row[5], path, line_number, "voltage")
        if name in nodes:
            raise InputError(f"{path}:{line_number}: instance {name} appears twice")
        nodes[name] = (x, y, volts)
    if not nodes:
        raise InputError(f"{path}: holds no node")
    return nodes


class Layout:
    def __init__(self):
        self.units = None
        self.components = {}
        self.rails = {net: [] for net in NETS}
        self.vias = {net: [] for net in NETS}
        self.clock_drivers = {}
        self.macro_clock_nets = set()


def read_def(path):
    layout = Layout()
    with open_input(path) as handle:
        lines = handle.read().splitlines()
    section = None
    declared = 0
    special_net = None
    net_name = None
    net_use = None
    net_pins = []
    in_statement = False
    in_routing = False

    def fail(line_number, line):
        raise InputError(f"{path}:{line_number}: not understood in {section or 'the top level'}: {line.strip()!r}")

    def scale(text):
        return int(text) / layout.units

    def close_net():
        if net_use == "CLOCK":
            for instance, pin in net_pins:
                if pin in CLOCK_OUTPUT_PINS:
                    layout.clock_drivers[instance] = net_name
            if any(is_macro(layout.components.get(instance, ("",))[0]) for instance, _ in net_pins):
                layout.macro_clock_nets.add(net_name)

    for line_number, raw in enumerate(lines, start=1):
        words = raw.split()
        if not words or words[0].startswith("#"):
            continue
        line = " ".join(words)

        if section is None:
            keyword = words[0]
            if keyword == "END" and words[1:] == ["DESIGN"]:
                section = "done"
            elif keyword in SIMPLE_STATEMENTS and line.endswith(";"):
                if keyword == "UNITS":
                    if words[1:3] != ["DISTANCE", "MICRONS"] or not words[3].isdigit():
                        fail(line_number, raw)
                    layout.units = int(words[3])
            elif keyword in SKIPPED_SECTIONS or keyword in ("COMPONENTS", "SPECIALNETS", "NETS"):
                if keyword in ("COMPONENTS", "SPECIALNETS", "NETS") and layout.units is None:
                    raise InputError(f"{path}:{line_number}: {keyword} comes before UNITS")
                if len(words) != 3 or not words[1].isdigit() or words[2] != ";":
                    fail(line_number, raw)
                section = keyword
                declared = int(words[1])
            else:
                fail(line_number, raw)
            continue

        if section == "done":
            fail(line_number, raw)

        if words[0] == "END" and len(words) == 2:
            if words[1] != section or in_statement:
                fail(line_number, raw)
            if section == "COMPONENTS" and len(layout.components) != declared:
                raise InputError(f"{path}:{line_number}: {len(layout.components)} components read, "
                                 f"the section declares {declared}")
            section = None
            continue

        if section in SKIPPED_SECTIONS:
            continue

        if section == "COMPONENTS":
            match = COMPONENT.match(line)
            if not match or match.group(6) not in ORIENTATIONS:
                fail(line_number, raw)
            name, cell, status, x, y, orient = match.groups()
            name = bare(name)
            if name in layout.components:
                raise InputError(f"{path}:{line_number}: component {name} appears twice")
            layout.components[name] = (cell, scale(x), scale(y), orient, status)

        elif section == "SPECIALNETS":
            if line.startswith("- "):
                special_net = words[1]
                continue
            match = SPECIAL_SHAPE.match(line)
            if not match or special_net is None:
                fail(line_number, raw)
            layer, width, shape, x1, y1, x2, y2, via, _ = match.groups()
            if special_net not in NETS:
                continue
            if via:
                layout.vias[special_net].append((layer, via, scale(x1), scale(y1)))
            elif shape == "FOLLOWPIN":
                x2 = x1 if x2 == "*" else x2
                y2 = y1 if y2 == "*" else y2
                if y1 != y2:
                    fail(line_number, raw)
                left, right = sorted((scale(x1), scale(x2)))
                layout.rails[special_net].append((layer, scale(y1), left, right))

        elif section == "NETS":
            if in_routing:
                if not ROUTE_SEGMENT.match(line):
                    fail(line_number, raw)
                if line.endswith(";"):
                    close_net()
                    in_statement = in_routing = False
                continue
            index = 0
            if words[0] == "-":
                if in_statement or len(words) < 2:
                    fail(line_number, raw)
                in_statement = True
                net_name, net_use, net_pins = bare(words[1]), None, []
                index = 2
            elif not in_statement:
                fail(line_number, raw)
            while index < len(words):
                word = words[index]
                if word == "(":
                    if index + 3 >= len(words) or words[index + 3] != ")":
                        fail(line_number, raw)
                    net_pins.append((bare(words[index + 1]), words[index + 2]))
                    index += 4
                elif word == "+":
                    if index + 1 >= len(words):
                        fail(line_number, raw)
                    key = words[index + 1]
                    if key in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
                        if not ROUTE_SEGMENT.match("+ ROUTED " + " ".join(words[index + 2:])):
                            fail(line_number, raw)
                        in_routing = True
                        index = len(words)
                        if line.endswith(";"):
                            close_net()
                            in_statement = in_routing = False
                        break
                    if index + 2 >= len(words):
                        fail(line_number, raw)
                    if key == "USE":
                        net_use = words[index + 2]
                    index += 3
                elif word == ";" and index == len(words) - 1:
                    close_net()
                    in_statement = False
                    index += 1
                else:
                    fail(line_number, raw)

    if section != "done":
        raise InputError(f"{path}: ends without END DESIGN")
    if not layout.components:
        raise InputError(f"{path}: holds no component")
    for net in NETS:
        if not layout.rails[net]:
            raise InputError(f"{path}: {net} has no followpin rail")
    return layout


class Side:
    def __init__(self, label, power, voltages, layout, supply):
        self.label = label
        self.power = power
        self.voltages = voltages
        self.layout = layout
        self.supply = supply
        names = set(power)
        for source, table in [("DEF", layout.components)] + [(f"{net} voltages", voltages[net]) for net in NETS]:
            missing = names - set(table)
            extra = set(table) - names
            if missing or extra:
                example = sorted(missing or extra)[0]
                raise InputError(f"{label}: the power table and the {source} differ in {len(missing)} missing and "
                                 f"{len(extra)} extra instances, such as {example}")
        self.macro_drivers = {name for name, net in layout.clock_drivers.items() if net in layout.macro_clock_nets}

    def drop(self, net, name):
        volts = self.voltages[net][name][2]
        return self.supply - volts if net == "VDD" else volts

    def current(self, name):
        return self.power[name][2] / self.supply

    def kind(self, name):
        cell = self.power[name][0]
        if is_macro(cell):
            return "macro"
        if name in self.macro_drivers:
            return f"SRAM clock buffer {short(cell)}"
        if cell.startswith("ICG"):
            return "clock gate"
        if name in self.layout.clock_drivers:
            return f"clock buffer {short(cell)}"
        if FLOP_CELL.match(cell):
            return "flop"
        if name.startswith("hold"):
            return "hold buffer"
        if IDLE_CELL.match(cell):
            return "fill and taps"
        return "other logic"

    def worst(self, net):
        name = max(self.voltages[net], key=lambda instance: self.drop(net, instance))
        return name, self.drop(net, name)

    def average(self, net):
        return sum(self.drop(net, name) for name in self.voltages[net]) / len(self.voltages[net])

    def within(self, net, x, y, radius):
        found = []
        for name, (node_x, node_y, _) in self.voltages[net].items():
            distance = math.hypot(node_x - x, node_y - y)
            if distance <= radius and self.power[name][2] > 0:
                found.append((distance, name))
        return sorted(found)

    def rail_at(self, net, x, y):
        tolerance = 0.5 / self.layout.units
        rails = [rail for rail in self.layout.rails[net]
                 if abs(rail[1] - y) <= tolerance and rail[2] - tolerance <= x <= rail[3] + tolerance]
        if not rails:
            return None
        top_layer = max((rail[0] for rail in rails), key=layer_order)
        left = min(rail[2] for rail in rails)
        right = max(rail[3] for rail in rails)
        feeds = sorted({via_x for layer, _, via_x, via_y in self.layout.vias[net]
                        if layer == top_layer and abs(via_y - y) <= tolerance and left <= via_x <= right})
        return left, right, top_layer, feeds


def short(cell):
    return cell.split("_ASAP7")[0]


def segment_model(side, net, name):
    """Local drop of the rail piece around an instance, fed from the strap vias on it."""
    x, y, _ = side.voltages[net][name]
    rail = side.rail_at(net, x, y)
    if rail is None:
        return None
    left, right, _, feeds = rail
    if not feeds:
        return None
    tolerance = 0.5 / side.layout.units
    on_rail = [(node_x, other) for other, (node_x, node_y, _) in side.voltages[net].items()
               if abs(node_y - y) <= tolerance and left - tolerance <= node_x <= right + tolerance]
    below = [feed for feed in feeds if feed <= x]
    above = [feed for feed in feeds if feed > x]
    low = below[-1] if below else None
    high = above[0] if above else None

    def feed_drop(feed):
        node_x, other = min(on_rail, key=lambda item: abs(item[0] - feed))
        return side.drop(net, other), abs(node_x - feed)

    # Each piece is a uniform rail. A piece open at one end is fed from one via, so a load at q raises the
    # drop at p by r * min(|p - feed|, |q - feed|); a piece between two vias has the two-ended form.
    if low is not None and high is not None:
        span = high - low

        def reach(q):
            inner, outer = min(q, x), max(q, x)
            return (inner - low) * (high - outer) / span

        members = [(node_x, other) for node_x, other in on_rail if low <= node_x <= high]
        (drop_low, offset_low), (drop_high, offset_high) = feed_drop(low), feed_drop(high)
        base = drop_low + (drop_high - drop_low) * (x - low) / span
        shape = f"between the vias at {low:.3f} and {high:.3f} um"
        offset = max(offset_low, offset_high)
        distance = min(x - low, high - x)
    else:
        feed = low if low is not None else high
        end = right if low is not None else left

        def reach(q):
            return min(abs(q - feed), abs(x - feed))

        members = [(node_x, other) for node_x, other in on_rail if min(feed, end) <= node_x <= max(feed, end)]
        base, offset = feed_drop(feed)
        shape = f"open piece from the via at {feed:.3f} um to the rail end at {end:.3f} um ({abs(end - feed):.2f} um)"
        distance = abs(x - feed)
    loads = [(side.current(other) * reach(node_x), node_x, other) for node_x, other in members
             if side.power[other][2] > 0]
    moment = sum(load for load, _, _ in loads)
    local = side.drop(net, name) - base
    resistance = local / moment if moment > 0 else float("nan")
    return {"shape": shape, "distance": distance, "base": base, "offset": offset, "local": local,
            "moment": moment, "resistance": resistance, "loads": sorted(loads, reverse=True), "rail_y": y}


def ratio(after, before, floor=0.0):
    return f"{after / before:6.3f}" if before > floor else "     -"


def report(before, after, radii):
    sides = (before, after)
    width = max(len(side.label) for side in sides)
    print("static drop, two layouts")
    print()
    for side in sides:
        peak = sum(entry[1] for entry in side.power.values())
        scaled = sum(entry[2] for entry in side.power.values())
        print(f"{side.label:{width}}  {len(side.power)} instances, peak {peak * 1e3:.3f} mW, "
              f"given to the grid {scaled * 1e3:.3f} mW")
    peak_ratio = sum(e[1] for e in after.power.values()) / sum(e[1] for e in before.power.values())
    print(f"power ratio {peak_ratio:.3f}")

    for net in NETS:
        print()
        print(f"== {net}")
        print(f"{'':{width}}  {'worst_mV':>9} {'worst_%':>8} {'average_mV':>10}  worst point")
        worst = {}
        for side in sides:
            name, drop = side.worst(net)
            worst[side.label] = name
            x, y, _ = side.voltages[net][name]
            cell = side.power[name][0]
            print(f"{side.label:{width}}  {drop * 1e3:9.3f} {100 * drop / side.supply:8.3f} "
                  f"{side.average(net) * 1e3:10.3f}  ({x:.3f}, {y:.3f}) {name} {cell}")
        first, second = (side.worst(net)[1] for side in sides)
        averages = [side.average(net) for side in sides]
        print(f"{'ratio':{width}}  {ratio(second, first):>9} {'':8} {ratio(averages[1], averages[0]):>10}")

        for side in sides:
            name = worst[side.label]
            x, y, _ = side.voltages[net][name]
            print()
            print(f"{side.label}: nearest loads to ({x:.3f}, {y:.3f})")
            print(f"  {'um':>6} {'uW':>8} {'mV':>7}  {'class':26} {'cell':22} instance")
            for distance, other in side.within(net, x, y, max(radii))[:NEAREST_SHOWN]:
                print(f"  {distance:6.2f} {side.power[other][2] * 1e6:8.2f} {side.drop(net, other) * 1e3:7.3f}  "
                      f"{side.kind(other):26} {short(side.power[other][0]):22} {other}")

        for radius in radii:
            print()
            print(f"power given to the grid within {radius:g} um of the worst point (uW, instances)")
            groups = {}
            for index, side in enumerate(sides):
                name = worst[side.label]
                x, y, _ = side.voltages[net][name]
                for _, other in side.within(net, x, y, radius):
                    entry = groups.setdefault(side.kind(other), [[0.0, 0], [0.0, 0]])
                    entry[index][0] += side.power[other][2]
                    entry[index][1] += 1
            totals = [[sum(entry[index][0] for entry in groups.values()),
                       sum(entry[index][1] for entry in groups.values())] for index in range(2)]
            print(f"  {'class':28} {before.label:>18} {after.label:>18} {'ratio':>6}")
            for kind in sorted(groups, key=lambda item: -max(groups[item][0][0], groups[item][1][0])) + ["all"]:
                entry = totals if kind == "all" else groups[kind]
                print(f"  {kind:28} {entry[0][0] * 1e6:11.2f} {entry[0][1]:6d} {entry[1][0] * 1e6:11.2f} "
                      f"{entry[1][1]:6d} {ratio(entry[1][0], entry[0][0], SHOWN_POWER_FLOOR)}")

        models = {}
        for side in sides:
            name = worst[side.label]
            model = segment_model(side, net, name)
            models[side.label] = model
            print()
            if model is None:
                print(f"{side.label}: the worst point lies on no {net} rail with a strap via")
                continue
            print(f"{side.label}: {net} rail at y = {model['rail_y']:.3f} um, {model['shape']}")
            print(f"  worst point {model['distance']:.3f} um from the nearest via")
            print(f"  drop at the via {model['base'] * 1e3:.3f} mV (node {model['offset']:.3f} um from it), "
                  f"local rail drop {model['local'] * 1e3:.3f} mV")
            print(f"  current times shared length {model['moment'] * 1e6:.1f} uA um, "
                  f"so {model['resistance']:.1f} ohm per um of rail")
            print(f"  {'uA':>7} {'x_um':>8} {'uA_um':>8} {'mV':>7}  {'class':26} instance")
            for load, node_x, other in model["loads"][:SEGMENT_SHOWN]:
                print(f"  {side.current(other) * 1e6:7.2f} {node_x:8.3f} {load * 1e6:8.1f} "
                      f"{load * model['resistance'] * 1e3:7.3f}  {side.kind(other):26} {other}")
            if len(model["loads"]) > SEGMENT_SHOWN:
                rest = sum(load for load, _, _ in model["loads"][SEGMENT_SHOWN:])
                print(f"  {'':7} {'':8} {rest * 1e6:8.1f} {rest * model['resistance'] * 1e3:7.3f}  "
                      f"{len(model['loads']) - SEGMENT_SHOWN} more loads")

        first, second = (models[side.label] for side in sides)
        if first and second:
            rise = second["base"] + second["local"] - first["base"] - first["local"]
            at_first_resistance = first["resistance"] * (second["moment"] - first["moment"])
            print()
            print(f"rise of the worst drop {rise * 1e3:.3f} mV: {(second['base'] - first['base']) * 1e3:.3f} mV at "
                  f"the via ({ratio(second['base'], first['base']).strip()} times), "
                  f"{(second['local'] - first['local']) * 1e3:.3f} mV on the rail "
                  f"({ratio(second['local'], first['local']).strip()} times)")
            print(f"  of the rail's rise, {at_first_resistance * 1e3:.3f} mV follows from the loads at "
                  f"{before.label}'s {first['resistance']:.1f} ohm per um:")
            moments = {}
            for index, model in enumerate((first, second)):
                for load, _, other in model["loads"]:
                    moments.setdefault(other, [0.0, 0.0])[index] += load
            changes = sorted(moments.items(), key=lambda item: -abs(item[1][1] - item[1][0]))
            print(f"  {'uA_um':>8} {'uA_um':>8} {'mV':>7}  instance")
            for other, (was, now) in changes[:SEGMENT_SHOWN]:
                if abs(now - was) * first["resistance"] < 1e-6:
                    break
                print(f"  {was * 1e6:8.1f} {now * 1e6:8.1f} {(now - was) * first['resistance'] * 1e3:+7.3f}  {other}")

    print()
    print("clock buffers of the macros (power given to the grid, drop, VDD via distance)")
    print(f"  {'layout':{width}} {'cell':10} {'x_um':>8} {'y_um':>8} {'or':3} {'uW':>7} {'VDD_mV':>7} "
          f"{'VSS_mV':>7} {'via_um':>7} {'open':>5}  instance")
    names = sorted(set(before.macro_drivers) | set(after.macro_drivers))
    for name in names:
        for side in sides:
            if name not in side.power:
                print(f"  {side.label:{width}} absent")
                continue
            cell, x, y, orient, _ = side.layout.components[name]
            node_x, node_y, _ = side.voltages["VDD"][name]
            rail = side.rail_at("VDD", node_x, node_y)
            via = "-"
            open_end = "-"
            if rail and rail[3]:
                left, right, _, feeds = rail
                via = f"{min(abs(feed - node_x) for feed in feeds):.2f}"
                open_end = "yes" if node_x < feeds[0] or node_x > feeds[-1] else "no"
            print(f"  {side.label:{width}} {short(cell):10} {x:8.3f} {y:8.3f} {orient:3} "
                  f"{side.power[name][2] * 1e6:7.2f} {side.drop('VDD', name) * 1e3:7.3f} "
                  f"{side.drop('VSS', name) * 1e3:7.3f} {via:>7} {open_end:>5}  {name}")


def load_side(label, power_path, vdd_path, vss_path, def_path, supply):
    power = read_power(power_path)
    voltages = {"VDD": read_voltage(vdd_path, "VDD"), "VSS": read_voltage(vss_path, "VSS")}
    layout = read_def(def_path)
    return Side(label, power, voltages, layout, supply)


def main():
    parser = argparse.ArgumentParser(description="compare two layouts' static drop around their worst points")
    for side in ("before", "after"):
        parser.add_argument(f"--{side}-label", default=side)
        parser.add_argument(f"--{side}-power", required=True, help="instance_power.tsv of the drop report")
        parser.add_argument(f"--{side}-vdd", required=True, help="VDD_voltage.csv of the drop report")
        parser.add_argument(f"--{side}-vss", required=True, help="VSS_voltage.csv of the drop report")
        parser.add_argument(f"--{side}-def", required=True, help="the routed DEF that the report solved")
    parser.add_argument("--supply", type=float, required=True, help="supply voltage of the report, V")
    parser.add_argument("--radius", type=float, nargs="+", default=[5.0, 10.0], help="neighbourhood radii, um")
    arguments = parser.parse_args()
    try:
        sides = [load_side(getattr(arguments, f"{side}_label"), getattr(arguments, f"{side}_power"),
                           getattr(arguments, f"{side}_vdd"), getattr(arguments, f"{side}_vss"),
                           getattr(arguments, f"{side}_def"), arguments.supply)
                 for side in ("before", "after")]
    except InputError as error:
        print(f"compare_drop: ERROR {error}", file=sys.stderr)
        return 1
    except UnicodeDecodeError as error:
        print(f"compare_drop: ERROR an input is not text: {error}", file=sys.stderr)
        return 1
    report(*sides, sorted(arguments.radius))
    return 0


if __name__ == "__main__":
    sys.exit(main())
