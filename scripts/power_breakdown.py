#!/usr/bin/env python3
"""Where the cells' power goes, from the sign-off power check's per-instance table and the routed DEF."""
import argparse
import math
import re
import sys
from collections import defaultdict

TABLE_HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
CLOCK_PORTS = ("core_clk", "fabric_clk")

# the only pins that drive, in the ASAP7 cells and the fakeram and fakeregfile macros
OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L", "rd_out", "rdata_out"}
WRITE_DATA_PINS = {"wd_in", "wdata_in"}
MACRO_CLOCK_PINS = {"clk", "rclk", "wclk"}

# hold repair names its buffers hold<n>
HOLD_BUFFER_NAME = re.compile(r"^hold\d+$")
HOLD_ENDS = ["SRAM write data", "flop D", "scan in (SI)", "other"]

POWER_COLUMNS = ["internal mW", "switching mW", "leakage mW", "total mW"]
KINDS = ["scan flops", "clock tree buffers", "clock gates", "hold buffers", "other logic", "fill, decap and tap"]
FANOUT_BANDS = [(1, 4), (5, 8), (9, 16), (17, 64), (65, None)]
SHOWN_GROUPS = 50
TOLERANCE = 1e-3


class BreakdownError(Exception):
    pass


def is_standard_cell(master):
    return "_ASAP7_" in master


def is_physical(master):
    return master.startswith(("FILLER", "DECAP", "TAPCELL"))


def is_flop(master):
    return master.startswith(("DFF", "SDF"))


def is_clock_gate(master):
    return master.startswith("ICG")


def is_buffer(master):
    return master.startswith(("BUF", "HB"))


def is_inverter(master):
    return master.startswith("INV")


def base_pin(pin):
    return pin.split("[")[0]


def unit_of(name):
    head = name.split(".")[0]
    return head if head.startswith("u_") and "." in name else None


def register_group(name):
    return re.sub(r"\[\d+\]", "", re.sub(r"\$_.*$", "", name))


def cell_size(master):
    return master.split("_")[0]


class Power:
    def __init__(self):
        self.count = 0
        self.values = [0.0, 0.0, 0.0, 0.0]

    def add(self, values, count=1, share=1.0):
        self.count += count
        for index, value in enumerate(values):
            self.values[index] += value * share

    @property
    def total(self):
        return self.values[3]

    @staticmethod
    def of(parts):
        joined = Power()
        for part in parts:
            joined.add(part.values, part.count)
        return joined


def read_table(path):
    try:
        handle = open(path)
    except OSError as error:
        raise BreakdownError(f"cannot read {path}: {error.strerror}")
    rows = {}
    with handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != TABLE_HEADER:
            raise BreakdownError(f"{path}:1: the header is not {' '.join(TABLE_HEADER)}")
        for number, line in enumerate(handle, start=2):
            shown = line.strip()[:100]
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                raise BreakdownError(f"{path}:{number}: {len(fields)} fields where 6 are expected: {shown}")
            name, cell = fields[0], fields[1]
            try:
                values = tuple(float(field) for field in fields[2:])
            except ValueError:
                raise BreakdownError(f"{path}:{number}: unreadable figure: {shown}")
            if not name or not cell or not all(math.isfinite(value) and value >= 0 for value in values):
                raise BreakdownError(f"{path}:{number}: empty name or a figure that is not a power: {shown}")
            internal, switching, leakage, total = values
            if abs(internal + switching + leakage - total) > TOLERANCE * total + 1e-15:
                raise BreakdownError(f"{path}:{number}: total_w is not the sum of its parts: {shown}")
            if name in rows:
                raise BreakdownError(f"{path}:{number}: instance {name} is listed twice")
            rows[name] = (cell, values)
    if not rows:
        raise BreakdownError(f"{path}: no instance rows")
    return rows


def unescape(name):
    return name.replace("\\", "")


def connections(tokens):
    """The ( instance pin ) pairs ahead of a net's first option, and whether that option was reached."""
    pairs = []
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token in ("+", ";"):
            return pairs, True
        if token == "(" and index + 3 < len(tokens) and tokens[index + 3] == ")":
            pairs.append((unescape(tokens[index + 1]), unescape(tokens[index + 2])))
            index += 4
        else:
            index += 1
    return pairs, False


def read_def(path):
    try:
        handle = open(path)
    except OSError as error:
        raise BreakdownError(f"cannot read {path}: {error.strerror}")
    cells, ports, nets = {}, {}, {}
    section = port = net = None
    in_head = False
    with handle:
        for line in handle:
            text = line.strip()
            if text.startswith(("COMPONENTS ", "PINS ", "NETS ")):
                section = text.split()[0]
                continue
            if text.startswith("END "):
                section = None
                continue

            if section == "COMPONENTS" and text.startswith("- "):
                tokens = text.split()
                cells[unescape(tokens[1])] = tokens[2]
            elif section == "PINS":
                if text.startswith("- "):
                    port = unescape(text.split()[1])
                    ports[port] = None
                direction = re.search(r"\+ DIRECTION (\w+)", text)
                if direction and port is not None:
                    ports[port] = direction.group(1)
            elif section == "NETS":
                if text.startswith("- "):
                    tokens = text.split()
                    net = unescape(tokens[1])
                    pairs, done = connections(tokens[2:])
                    nets[net] = pairs
                    in_head = not done
                elif in_head:
                    pairs, done = connections(text.split())
                    nets[net].extend(pairs)
                    in_head = not done
    if not cells or not nets:
        raise BreakdownError(f"{path}: no COMPONENTS or no NETS")
    return cells, ports, nets


class Design:
    def __init__(self, cells, ports, nets):
        self.cells = cells
        self.ports = ports
        self.driver = {}
        self.loads = defaultdict(list)
        self.outputs = defaultdict(list)
        self.undriven = []
        for net, pairs in nets.items():
            for instance, pin in pairs:
                if instance == "PIN":
                    drives = ports.get(pin) == "INPUT"
                elif instance not in cells:
                    raise BreakdownError(f"net {net} names {instance}, which is not a component")
                else:
                    drives = base_pin(pin) in OUTPUT_PINS
                if not drives:
                    self.loads[net].append((instance, pin))
                    continue
                if net in self.driver:
                    raise BreakdownError(f"net {net} has two drivers, {self.driver[net]} and {(instance, pin)}")
                self.driver[net] = (instance, pin)
                if instance != "PIN":
                    self.outputs[instance].append(net)
            if net not in self.driver and self.loads[net]:
                self.undriven.append(net)

    def fanout(self, instance):
        for net in self.outputs.get(instance, ()):
            yield from self.loads.get(net, ())


def trace_clocks(design):
    """Each clock port's network through buffers, inverters and clock gates, with the gate above each pin."""
    tree, gates, flops, macro_pins, strays = {}, {}, {}, [], []
    for port in CLOCK_PORTS:
        if design.ports.get(port) != "INPUT":
            raise BreakdownError(f"clock port {port} is not an input of the DEF")
        stack = [(port, None)]
        seen = set()
        while stack:
            net, gate = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            for instance, pin in design.loads.get(net, ()):
                master = design.cells.get(instance, "")
                if instance == "PIN":
                    strays.append(f"{net}: port {pin}")
                elif is_buffer(master) or is_inverter(master):
                    tree[instance] = (port, gate)
                    stack.extend((output, gate) for output in design.outputs[instance])
                elif is_clock_gate(master) and pin == "CLK":
                    gates[instance] = (port, gate)
                    stack.extend((output, instance) for output in design.outputs[instance])
                elif is_flop(master) and pin == "CLK":
                    flops[instance] = (port, gate)
                elif not is_standard_cell(master) and base_pin(pin) in MACRO_CLOCK_PINS:
                    macro_pins.append((instance, pin))
                else:
                    strays.append(f"{net}: {instance}/{pin} ({master})")
    return tree, gates, flops, macro_pins, strays


def hold_end(design, instance):
    """The kind of pin that a hold buffer's chain ends at, followed through buffers and inverters."""
    ends = set()
    stack = list(design.outputs[instance])
    seen = set()
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        for load, pin in design.loads.get(net, ()):
            if load == "PIN":
                ends.add("output port")
                continue
            master = design.cells[load]
            name = base_pin(pin)
            if is_buffer(master) or is_inverter(master):
                stack.extend(design.outputs[load])
            elif not is_standard_cell(master):
                ends.add("SRAM write data" if name in WRITE_DATA_PINS else f"SRAM {name}")
            elif is_flop(master) and name == "D":
                ends.add("flop D")
            elif is_flop(master) and name == "SI":
                ends.add("scan in (SI)")
            elif is_flop(master):
                ends.add(f"flop {name}")
            else:
                ends.add("logic")
    if len(ends) == 1:
        end = ends.pop()
        return (end if end in HOLD_ENDS else "other"), end
    if not ends:
        return "other", "drives nothing"
    return "other", "mixed: " + ", ".join(sorted(ends))


def reach_by_unit(design, names):
    """For each cell without a unit, the named pins that it reaches through other such cells, counted by unit
    along every path. An output port counts as a unit of its own."""
    reached = {}
    for start in names:
        if start in reached:
            continue
        stack = [(start, False)]
        while stack:
            name, expanded = stack.pop()
            if reached.get(name) is not None:
                continue
            if not expanded:
                reached[name] = None
                stack.append((name, True))
                stack.extend((load, False) for load, _ in design.fanout(name)
                             if load != "PIN" and unit_of(load) is None and load not in reached)
                continue
            counts = defaultdict(float)
            for load, _ in design.fanout(name):
                if load == "PIN":
                    counts["(output ports)"] += 1
                elif unit_of(load) is not None:
                    counts[unit_of(load)] += 1
                else:
                    # a loop through cells without a unit leaves the later visit empty
                    for unit, count in (reached.get(load) or {}).items():
                        counts[unit] += count
            reached[name] = dict(counts)
    return reached


def power_row(label, power, per_cell=False):
    row = [label, f"{power.count:,}"] + [f"{value * 1e3:.3f}" for value in power.values]
    if per_cell:
        row.append(f"{power.total * 1e6 / power.count:.3f}" if power.count else "-")
    return row


def render(header, rows, rules=()):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    rule = "  ".join("-" * width for width in widths)

    def line(row):
        return "  ".join([str(row[0]).ljust(widths[0])] +
                         [str(value).rjust(width) for value, width in zip(row[1:], widths[1:])]).rstrip()

    lines = [line(header), rule]
    for index, row in enumerate(rows):
        if index in rules:
            lines.append(rule)
        lines.append(line(row))
    lines.append("")
    return lines



def check_sum(label, power, reference, counted=True):
    for index, column in enumerate(TABLE_HEADER[2:]):
        expected = reference.values[index]
        if abs(power.values[index] - expected) > TOLERANCE * expected + 1e-12:
            raise BreakdownError(f"{label}: {column} adds up to {power.values[index]:.6e} W against {expected:.6e} W")
    if counted and power.count != reference.count:
        raise BreakdownError(f"{label}: {power.count} instances against {reference.count}")


def breakdown(table_path, def_path):
    rows = read_table(table_path)
    cells, ports, nets = read_def(def_path)

    missing = [name for name in rows if name not in cells]
    if missing:
        raise BreakdownError(f"{len(missing)} instances of {table_path} are not in {def_path}, the first {missing[0]}")
    unlisted = [name for name in cells if name not in rows]
    if unlisted:
        raise BreakdownError(f"{len(unlisted)} components of {def_path} are not in {table_path}, the first {unlisted[0]}")
    changed = [name for name, (cell, _) in rows.items() if cells[name] != cell]
    if changed:
        raise BreakdownError(f"{len(changed)} instances have another cell in {def_path}, the first {changed[0]}")

    design = Design(cells, ports, nets)
    tree, gates, clocked, macro_clock_pins, strays = trace_clocks(design)
    power = {name: values for name, (_, values) in rows.items()}
    table_total = Power()
    for values in power.values():
        table_total.add(values)
    unclassified = []
    out = [f"made by scripts/power_breakdown.py from {table_path} and {def_path}", ""]

    # by kind
    kinds = {kind: Power() for kind in KINDS}
    hold_groups = {end: Power() for end in HOLD_ENDS}
    hold_details = defaultdict(Power)
    macros = Power()
    kind_of = {}
    for name, (cell, values) in rows.items():
        if not is_standard_cell(cell):
            kind = "macro"
            macros.add(values)
        else:
            if is_physical(cell):
                kind = "fill, decap and tap"
            elif is_flop(cell):
                kind = "scan flops"
            elif is_clock_gate(cell):
                kind = "clock gates"
            elif name in tree:
                kind = "clock tree buffers"
            elif HOLD_BUFFER_NAME.match(name) and is_buffer(cell):
                kind = "hold buffers"
                group, detail = hold_end(design, name)
                hold_groups[group].add(values)
                hold_details[detail].add(values)
            else:
                kind = "other logic"
                if HOLD_BUFFER_NAME.match(name) or name.startswith("clkbuf"):
                    unclassified.append(f"{name} ({cell}) is named like a hold or tree buffer and is counted as logic")
            kinds[kind].add(values)
        kind_of[name] = kind
    cells_total = Power.of(kinds.values())
    check_sum("by kind", Power.of([cells_total, macros]), table_total)

    out.append("Power by kind")
    table = []
    for kind, part in kinds.items():
        table.append(power_row(kind, part))
        if kind == "hold buffers":
            table += [power_row(f"  to {end}", hold_groups[end]) for end in HOLD_ENDS]
    rule = len(table)
    table.append(power_row("cells, macros apart", cells_total))
    table.append(power_row("macros", macros))
    table.append(power_row("whole table", table_total))
    out += render(["kind", "cells"] + POWER_COLUMNS, table, rules=(rule,))

    out.append("Hold buffers by the pins that their chain ends at, followed through buffers and inverters")
    details = sorted(hold_details.items(), key=lambda item: -item[1].total)
    out += render(["end of chain", "buffers"] + POWER_COLUMNS, [power_row(detail, part) for detail, part in details])

    sizes = defaultdict(int)
    for name in tree:
        sizes[cell_size(cells[name])] += 1
    out.append("Clock tree buffers by cell: " + ", ".join(f"{count} {size}" for size, count in sorted(sizes.items())))
    out.append(f"The macro rows carry only the switching of the nets that the macros drive ({macros.total * 1e3:.3f} mW).")
    out.append("The macros' own figures are not in the table.")
    out.append("")

    # by unit
    units = defaultdict(Power)
    for name, (cell, values) in rows.items():
        kind = kind_of[name]
        unit = unit_of(name)
        if kind == "macro":
            unit = "macros"
        elif kind == "fill, decap and tap":
            unit = "(fill, decap and tap)"
        elif unit is None and kind in ("clock tree buffers", "hold buffers"):
            unit = f"({kind}, no unit)"
        elif unit is None and is_buffer(cell):
            unit = "(other buffers, no unit)"
        elif unit is None:
            unit = "(logic, no unit)"
        units[unit].add(values)
    check_sum("by unit", Power.of(units.values()), table_total)

    out.append("Power by unit, the first level of the instance name")
    ordered = sorted((unit for unit in units if unit != "macros"), key=lambda unit: -units[unit].total)
    table = [power_row(unit, units[unit]) for unit in ordered]
    rule = len(table)
    table.append(power_row("cells, macros apart", Power.of(units[unit] for unit in ordered)))
    table.append(power_row("macros", units["macros"]))
    out += render(["unit", "cells"] + POWER_COLUMNS, table, rules=(rule,))

    unnamed = [name for name in rows if unit_of(name) is None and kind_of[name] not in ("macro", "fill, decap and tap")]
    reached = reach_by_unit(design, unnamed)
    named, shared = defaultdict(Power), defaultdict(Power)
    for name in rows:
        if kind_of[name] in ("macro", "fill, decap and tap"):
            continue
        if unit_of(name) is not None:
            named[unit_of(name)].add(power[name])
            continue
        counts = reached.get(name) or {"(reaches no unit)": 1.0}
        whole = sum(counts.values())
        for unit, count in counts.items():
            shared[unit].add(power[name], count=0, share=count / whole)
    check_sum("by unit, shared", Power.of(list(named.values()) + list(shared.values())), cells_total, counted=False)
    out.append("Power by unit with the cells that have no unit shared out. Each such cell's power is split among the")
    out.append("units in proportion to the pins of named cells that it reaches, on every path through cells without a")
    out.append("unit, so a tree buffer goes to the units of the flops and gates below it.")
    table = []
    for unit in sorted(set(named) | set(shared), key=lambda unit: -(named[unit].total + shared[unit].total)):
        table.append([unit, f"{named[unit].count:,}", f"{named[unit].total * 1e3:.3f}", f"{shared[unit].total * 1e3:.3f}",
                      f"{(named[unit].total + shared[unit].total) * 1e3:.3f}"])
    out += render(["unit", "named cells", "named mW", "shared mW", "total mW"], table)

    # flops by clock
    by_clock = defaultdict(Power)
    every_cycle = []
    for name in rows:
        if kind_of[name] != "scan flops":
            continue
        if name not in clocked:
            by_clock[("none", "unreached")].add(power[name])
            unclassified.append(f"flop {name} is not reached from a clock port")
            continue
        port, gate = clocked[name]
        by_clock[(port, "every cycle" if gate is None else "gated")].add(power[name])
        if gate is None:
            every_cycle.append(name)
    check_sum("flops by clock", Power.of(by_clock.values()), kinds["scan flops"])

    out.append("Flops by clock, reached from the port through buffers only (every cycle) or through a clock gate")
    table = [power_row(f"{port}, {mode}", part, per_cell=True) for (port, mode), part in sorted(by_clock.items())]
    rule = len(table)
    for mode in ("every cycle", "gated"):
        table.append(power_row(f"all, {mode}", Power.of(part for key, part in by_clock.items() if key[1] == mode), per_cell=True))
    table.append(power_row("all flops", kinds["scan flops"], per_cell=True))
    out += render(["clock", "flops"] + POWER_COLUMNS + ["uW per flop"], table, rules=(rule,))

    # register groups clocked every cycle
    groups = defaultdict(Power)
    for name in every_cycle:
        groups[register_group(name)].add(power[name])
    ordered = sorted(groups.items(), key=lambda item: (-item[1].total, item[0]))
    table = [power_row(group, part, per_cell=True) for group, part in ordered[:SHOWN_GROUPS]]
    rest = Power.of(part for _, part in ordered[SHOWN_GROUPS:])
    if rest.count:
        table.append(power_row(f"{len(ordered) - SHOWN_GROUPS} other groups", rest, per_cell=True))
    rule = len(table)
    all_groups = Power.of(groups.values())
    check_sum("register groups", all_groups, Power.of(part for key, part in by_clock.items() if key[1] == "every cycle"))
    table.append(power_row("all flops clocked every cycle", all_groups, per_cell=True))
    out.append(f"Flops clocked every cycle by register group, the name without indices and $_ suffix ({len(groups)} groups)")
    out += render(["register group", "flops"] + POWER_COLUMNS + ["uW per flop"], table, rules=(rule,))

    # clock gates and their fanout
    fanout = defaultdict(int)
    inner_gates = defaultdict(int)
    below = defaultdict(Power)
    gated_flops = defaultdict(Power)
    for name, (_, gate) in clocked.items():
        if gate is not None:
            fanout[gate] += 1
            gated_flops[gate].add(power[name])
    for name, (_, gate) in gates.items():
        if gate is not None:
            inner_gates[gate] += 1
    for name, (_, gate) in tree.items():
        if gate is not None:
            below[gate].add(power[name])
    all_gates = [name for name in rows if kind_of[name] == "clock gates"]
    for name in all_gates:
        if name not in gates:
            unclassified.append(f"clock gate {name} is not reached from a clock port")

    out.append("Clock gates, with their flops (through buffers) and the tree buffers between gate and flops")
    table = []
    for name in sorted(all_gates, key=lambda gate: (fanout[gate], gate)):
        table.append([name, cell_size(cells[name]), f"{fanout[name]}", f"{inner_gates[name]}", f"{power[name][3] * 1e6:.3f}",
                      f"{below[name].count}", f"{below[name].total * 1e6:.3f}", f"{gated_flops[name].total * 1e6:.3f}"])
    out += render(["clock gate", "cell", "flops", "gates", "gate uW", "buffers", "buffers uW", "flops uW"], table)

    table = []
    for low, high in FANOUT_BANDS:
        members = [name for name in all_gates if fanout[name] >= low and (high is None or fanout[name] <= high)]
        if not members:
            table.append([f"{low}-{high}" if high else f">{low - 1}", "0"] + ["-"] * 7)
            continue
        gate_power = [power[name][3] for name in members]
        flops = sum(fanout[name] for name in members)
        table.append([f"{low}-{high}" if high else f">{low - 1}", f"{len(members)}", f"{flops / len(members):.1f}",
                      f"{sum(gate_power) / len(members) * 1e6:.3f}", f"{min(gate_power) * 1e6:.3f}",
                      f"{max(gate_power) * 1e6:.3f}", f"{sum(gate_power) / flops * 1e6:.3f}",
                      f"{sum(below[name].total for name in members) / len(members) * 1e6:.3f}",
                      f"{sum(gated_flops[name].total for name in members) / flops * 1e6:.3f}"])
    idle = [name for name in all_gates if fanout[name] == 0]
    if idle:
        table.append(["no flop", f"{len(idle)}"] + ["-"] * 7)
    out.append("Clock gates by flop fanout")
    out += render(["flops", "gates", "mean flops", "mean gate uW", "least uW", "most uW", "gate uW per flop",
                   "buffers uW per gate", "uW per gated flop"], table)

    # leaf clock nets
    leaves = defaultdict(list)
    for name, (_, gate) in tree.items():
        for net in design.outputs[name]:
            loads = design.loads.get(net, [])
            sinks = set()
            for load, _ in loads:
                if load in tree:
                    sinks.add("buffers")
                elif load in clocked:
                    sinks.add("flops")
                elif load in gates:
                    sinks.add("gates")
                else:
                    sinks.add("macros")
            if sinks - {"buffers"}:
                mode = "every cycle" if gate is None else "gated"
                leaves[(mode, " and ".join(sorted(sinks)))].append((name, len(loads)))
    table = []
    for mode in ("every cycle", "gated"):
        kinds_here = sorted(key for key in leaves if key[0] == mode)
        groups = [(f"{mode}, to {key[1]}", leaves[key]) for key in kinds_here]
        if len(groups) > 1:
            groups.append((f"{mode}, all", sum((leaves[key] for key in kinds_here), [])))
        for label, members in groups:
            pins = sum(count for _, count in members)
            switching = sum(power[name][1] for name, _ in members)
            internal = sum(power[name][0] for name, _ in members)
            ratios = sorted(power[name][1] / count for name, count in members)
            table.append([label, f"{len(members)}", f"{pins:,}", f"{switching * 1e3:.3f}", f"{switching / pins * 1e6:.3f}",
                          f"{ratios[len(ratios) // 2] * 1e6:.3f}", f"{internal / pins * 1e6:.3f}"])
    out.append("Leaf clock nets by the clock above them and what they drive")
    out += render(["leaves", "buffers", "load pins", "switching mW", "switching uW per pin", "median per leaf",
                   "buffer internal uW per pin"], table)

    out.append("How the gate and leaf figures are computed:")
    out.append("  A gate's power is its own row of the table. Its switching is that of its GCLK net, so the wire from")
    out.append("  the gate to its flops or first buffers is inside it, and the buffers below it are listed apart.")
    out.append("  A band's mean is over the gates whose flop count (flop CLK pins reached from GCLK through")
    out.append("  buffers) lies in it, and its power per flop is the band's gate power over its flops.")
    out.append("  A leaf is a tree buffer whose output net has a load other than a tree buffer. The switching per pin")
    out.append("  is the sum of the leaves' switching power (that of their output nets) over the sum of the load pins")
    out.append("  of those nets. The median is over each leaf's own ratio.")
    out.append("")

    out.append(f"Clock networks: {len(tree)} tree buffers, {len(gates)} gates, {len(clocked)} flop clock pins, "
               f"{len(macro_clock_pins)} macro clock pins and {len(strays)} other loads")
    out += [f"  other clock load {stray}" for stray in strays[:20]]
    out.append(f"Nets with loads and no driver: {len(design.undriven)}"
               + (f", the first {design.undriven[0]}" if design.undriven else ""))
    out.append(f"Not classified: {len(unclassified)}")
    out += [f"  {text}" for text in unclassified[:20]]
    return out


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("table", help="instances.tsv of the sign-off power check")
    parser.add_argument("def_file", help="routed DEF of the same layout")
    parser.add_argument("--output", help="report file, else standard output")
    args = parser.parse_args()
    try:
        lines = breakdown(args.table, args.def_file)
    except BreakdownError as error:
        sys.exit(f"power_breakdown: FAIL: {error}")
    text = "\n".join(lines) + "\n"
    if args.output:
        with open(args.output, "w") as handle:
            handle.write(text)
    else:
        sys.stdout.write(text)


if __name__ == "__main__":
    main()
