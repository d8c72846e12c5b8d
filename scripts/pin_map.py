#!/usr/bin/env python3
import argparse
import hashlib
import re
import sys

EDGE_ORDER = ["north", "south", "west", "east"]

PIN_START = re.compile(r"^\s*-\s+(\S+)\s+\+\s+NET\s+(\S+)")
DIRECTION = re.compile(r"\+\s+DIRECTION\s+(\w+)")
LAYER = re.compile(r"\+\s+LAYER\s+(\w+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
PLACED = re.compile(r"\+\s+(PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)")
BIT = re.compile(r"^(\w+)\[(\d+)\]$")


def fail(message):
    print(f"pin_map: FAIL {message}", file=sys.stderr)
    sys.exit(1)


def read_def(path):
    units = None
    die = None
    declared = None
    entries = []
    in_pins = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                die = numbers
            elif line.startswith("PINS "):
                declared = int(line.split()[1])
                in_pins = True
            elif line.startswith("END PINS"):
                in_pins = False
            elif in_pins:
                if PIN_START.match(line):
                    entries.append(line)
                elif entries:
                    entries[-1] += line
                else:
                    fail(f"text before the first pin: {line.strip()}")
    if units is None or die is None or declared is None:
        fail(f"{path} has no UNITS, DIEAREA or PINS section")
    if len(die) != 4 or die[0] != 0 or die[1] != 0:
        fail(f"die area {die} is not a rectangle from the origin")
    if len(entries) != declared:
        fail(f"{len(entries)} pins read, the DEF declares {declared}")
    return units, die[2], die[3], entries


def parse_pin(entry, units, width, height):
    name = PIN_START.match(entry).group(1)
    direction = DIRECTION.search(entry)
    layers = LAYER.findall(entry)
    placed = PLACED.findall(entry)
    if not direction or len(layers) != 1 or len(placed) != 1:
        fail(f"pin {name} is not one placed shape on one layer")
    layer, left, bottom, right, top = layers[0]
    _, x, y, orientation = placed[0]
    x, y = int(x), int(y)
    if orientation != "N":
        fail(f"pin {name} has orientation {orientation}")
    touched = []
    if y + int(top) >= height:
        touched.append(("north", x))
    if y + int(bottom) <= 0:
        touched.append(("south", x))
    if x + int(left) <= 0:
        touched.append(("west", y))
    if x + int(right) >= width:
        touched.append(("east", y))
    if len(touched) != 1:
        fail(f"pin {name} at ({x}, {y}) touches {len(touched)} die edges, not one")
    edge, position = touched[0]
    return {
        "name": name,
        "direction": direction.group(1).lower(),
        "layer": layer,
        "edge": edge,
        "position": position / units,
    }


def group_buses(pins):
    rows = []
    buses = {}
    for pin in pins:
        match = BIT.match(pin["name"])
        if not match:
            rows.append(dict(pin, low=None, high=None, start=pin["position"], end=pin["position"]))
            continue
        key = (match.group(1), pin["direction"], pin["edge"], pin["layer"])
        buses.setdefault(key, []).append((int(match.group(2)), pin["position"]))
    for (base, direction, edge, layer), bits in buses.items():
        bits.sort()
        runs = [[bits[0]]]
        for bit in bits[1:]:
            if bit[0] == runs[-1][-1][0] + 1:
                runs[-1].append(bit)
            else:
                runs.append([bit])
        for run in runs:
            positions = [position for _, position in run]
            rows.append({
                "name": base,
                "direction": direction,
                "edge": edge,
                "layer": layer,
                "low": run[0][0],
                "high": run[-1][0],
                "start": min(positions),
                "end": max(positions),
            })
    return rows


def label(row):
    if row["low"] is None:
        return f"``{row['name']}``"
    if row["low"] == row["high"]:
        return f"``{row['name']}[{row['low']}]``"
    return f"``{row['name']}[{row['high']}:{row['low']}]``"


def span(row):
    if row["start"] == row["end"]:
        return f"{row['start']:.3f}"
    return f"{row['start']:.3f} to {row['end']:.3f}"


def simple_table(table):
    widths = [max(len(line[column]) for line in table) for column in range(len(table[0]))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule]
    for index, line in enumerate(table):
        lines.append("  ".join(cell.ljust(widths[column]) for column, cell in enumerate(line)).rstrip())
        if index == 0:
            lines.append(rule)
    lines.append(rule)
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("output")
    parser.add_argument("--layout", help="name of the layout for the first line, default the DEF's path")
    arguments = parser.parse_args()

    units, width, height, entries = read_def(arguments.def_file)
    pins = []
    for entry in entries:
        if re.search(r"\+\s+USE\s+(POWER|GROUND)", entry):
            continue
        pins.append(parse_pin(entry, units, width, height))
    if not pins:
        fail("no signal pins")

    names = [pin["name"] for pin in pins]
    if len(set(names)) != len(names):
        fail("a port has more than one pin")

    with open(arguments.def_file, "rb") as handle:
        digest = hashlib.sha256(handle.read()).hexdigest()[:12]
    rows = group_buses(pins)
    rows.sort(key=lambda row: (EDGE_ORDER.index(row["edge"]), row["start"], row["name"]))

    ports = {}
    for pin in pins:
        match = BIT.match(pin["name"])
        base = match.group(1) if match else pin["name"]
        port = ports.setdefault(base, {"direction": pin["direction"], "bits": [], "edges": set(), "layers": set(), "positions": []})
        if match:
            port["bits"].append(int(match.group(2)))
        port["edges"].add(pin["edge"])
        port["layers"].add(pin["layer"])
        port["positions"].append(pin["position"])
    summary = [("Port", "Direction", "Edge", "Layers", "Position (um)")]
    for base, port in sorted(ports.items(), key=lambda item: (EDGE_ORDER.index(min(item[1]["edges"], key=EDGE_ORDER.index)), min(item[1]["positions"]))):
        bits = port["bits"]
        name = f"``{base}[{max(bits)}:{min(bits)}]``" if bits else f"``{base}``"
        summary.append((name, port["direction"], ", ".join(sorted(port["edges"], key=EDGE_ORDER.index)),
                        ", ".join(sorted(port["layers"])), span({"start": min(port["positions"]), "end": max(port["positions"])})))
    detail = [("Port", "Direction", "Edge", "Layer", "Position (um)")]
    detail += [(label(row), row["direction"], row["edge"], row["layer"], span(row)) for row in rows]

    layout = arguments.layout or arguments.def_file
    lines = [
        f".. Generated by scripts/pin_map.py from {layout} (sha256 {digest}), do not edit.",
        "",
        f"The {width / units:.2f} x {height / units:.2f} um die has {len(pins)} signal pins. Positions are pin centres,",
        "x along the north and south edges and y along the west and east edges. The first table gives the span",
        "of each port, and the second every pin, with the bits of a bus joined where they are consecutive on one",
        "edge and layer.",
        "",
    ]
    lines += simple_table(summary)
    lines.append("")
    lines += simple_table(detail)
    with open(arguments.output, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"pin_map: {len(pins)} pins in {len(rows)} rows written to {arguments.output}")


if __name__ == "__main__":
    main()
