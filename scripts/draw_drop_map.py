#!/usr/bin/env python3
import argparse
import csv
import re
import sys

import numpy
import klayout.db as db
import klayout.lay as lay

# blue to red, one colour a step of the scale
COLOURS = [0x2c3e9e, 0x2f6fc0, 0x2f9fd0, 0x3bbfb0, 0x6ccf70, 0xb0d848, 0xf0d030, 0xf5a028, 0xee6a22, 0xd42a20]


def fail(message):
    sys.exit(f"draw_drop_map: {message}")


def read_drops(path, net, supply):
    points = []
    with open(path) as handle:
        rows = csv.reader(handle)
        header = next(rows, None)
        if header is None or header[3:6] != ["X location", "Y location", "Voltage"]:
            fail(f"{path}: not a voltage file ({header})")
        for row in rows:
            volts = float(row[5])
            points.append((float(row[3]), float(row[4]), supply - volts if net == "VDD" else volts))
    if not points:
        fail(f"{path}: no nodes")
    return numpy.array(points)


def read_layout(def_path, lef_paths):
    sizes = {}
    for path in lef_paths:
        text = open(path).read()
        for name, width, height in re.findall(r"^MACRO (\S+).*?^\s*SIZE ([\d.]+) BY ([\d.]+)", text, re.S | re.M):
            sizes[name] = (float(width), float(height))
    die = None
    macros = []
    units = 1000.0
    with open(def_path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [float(value) / units for value in re.findall(r"-?\d+", line)]
                die = (numbers[0], numbers[1], numbers[2], numbers[3])
            elif line.startswith("END COMPONENTS"):
                break
            else:
                match = re.match(r"\s*- (\S+) (\S+) \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)", line)
                if match and match.group(2) in sizes:
                    width, height = sizes[match.group(2)]
                    if match.group(5) in ("E", "W", "FE", "FW"):
                        width, height = height, width
                    x, y = float(match.group(3)) / units, float(match.group(4)) / units
                    macros.append((x, y, x + width, y + height))
    if die is None:
        fail(f"{def_path}: no die area")
    return die, macros


def read_bumps(path):
    bumps = []
    for line in open(path):
        words = line.split()
        if len(words) == 5 and words[0] in ("VDD", "VSS"):
            bumps.append((words[0], float(words[3]), float(words[4])))
    if not bumps:
        fail(f"{path}: no bumps")
    return bumps


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--voltage", required=True)
    parser.add_argument("--net", choices=("VDD", "VSS"), required=True)
    parser.add_argument("--supply", type=float, required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--bumps", required=True)
    parser.add_argument("--pad", type=float, required=True)
    parser.add_argument("--title", required=True)
    parser.add_argument("--tile", type=float, default=1.5)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    points = read_drops(args.voltage, args.net, args.supply)
    die, macros = read_layout(args.def_file, args.lef)
    bumps = read_bumps(args.bumps)
    worst_index = int(numpy.argmax(points[:, 2]))
    worst_x, worst_y, worst = points[worst_index]
    if worst <= 0:
        fail(f"{args.voltage}: no drop")

    # worst drop of each tile, in steps of a tenth of the worst
    columns = int(numpy.ceil((die[2] - die[0]) / args.tile))
    rows = int(numpy.ceil((die[3] - die[1]) / args.tile))
    tiles = numpy.full((columns, rows), -1.0)
    column = numpy.clip(((points[:, 0] - die[0]) / args.tile).astype(int), 0, columns - 1)
    row = numpy.clip(((points[:, 1] - die[1]) / args.tile).astype(int), 0, rows - 1)
    numpy.maximum.at(tiles, (column, row), points[:, 2])
    steps = len(COLOURS)

    view = lay.LayoutView()
    index = view.create_layout(True)
    cellview = view.cellview(index)
    layout = cellview.layout()
    layout.dbu = 0.001
    top = layout.create_cell("drop_map")
    cellview.cell = top

    def add_layer(number, fill, frame, dither, width=1):
        layer = layout.layer(number, 0)
        properties = lay.LayerPropertiesNode()
        properties.source_layer_index = layer
        properties.source_cellview = index
        properties.fill_color = fill
        properties.frame_color = frame
        properties.dither_pattern = dither
        properties.width = width
        view.insert_layer(view.end_layers(), properties)
        return layer

    # solid tiles, then outlines and labels on top
    step_layers = [add_layer(step + 1, colour, colour, 0) for step, colour in enumerate(COLOURS)]
    outline = add_layer(20, 0x000000, 0x000000, 1, 2)
    macro_layer = add_layer(21, 0xd8d8d8, 0x404040, 0, 2)
    bump_layer = add_layer(22, 0x000000, 0x000000, 1, 2)
    text_layer = add_layer(23, 0x000000, 0x000000, 1)

    for i in range(columns):
        for j in range(rows):
            if tiles[i, j] < 0:
                continue
            step = min(int(tiles[i, j] / worst * steps), steps - 1)
            x, y = die[0] + i * args.tile, die[1] + j * args.tile
            top.shapes(step_layers[step]).insert(db.DBox(x, y, x + args.tile, y + args.tile))

    top.shapes(outline).insert(db.DPath([db.DPoint(die[0], die[1]), db.DPoint(die[2], die[1]), db.DPoint(die[2], die[3]),
                                         db.DPoint(die[0], die[3]), db.DPoint(die[0], die[1])], 0.3))
    for box in macros:
        top.shapes(macro_layer).insert(db.DBox(*box))
    half = args.pad / 2
    for name, x, y in bumps:
        top.shapes(bump_layer).insert(db.DPath([db.DPoint(x - half, y - half), db.DPoint(x + half, y - half),
                                                db.DPoint(x + half, y + half), db.DPoint(x - half, y + half),
                                                db.DPoint(x - half, y - half)], 0.25))
        top.shapes(text_layer).insert(db.DText(name, db.DTrans(db.DVector(x - half + 0.8, y + half - 3.0))))
    top.shapes(outline).insert(db.DBox(worst_x - 1.2, worst_y - 1.2, worst_x + 1.2, worst_y + 1.2))
    top.shapes(text_layer).insert(db.DText(f"worst {worst * 1e3:.2f} mV", db.DTrans(db.DVector(worst_x + 2.0, worst_y - 1.0))))

    # title and scale below the die
    width = die[2] - die[0]
    top.shapes(text_layer).insert(db.DText(args.title, db.DTrans(db.DVector(die[0], die[1] - 6.0))))
    key_width = width * 0.6 / steps
    for step in range(steps):
        x = die[0] + step * key_width
        top.shapes(step_layers[step]).insert(db.DBox(x, die[1] - 14.0, x + key_width, die[1] - 10.0))
        if step % 2 == 0:
            label = f"{step * worst / steps * 1e3:.1f}"
            top.shapes(text_layer).insert(db.DText(label, db.DTrans(db.DVector(x, die[1] - 18.0))))
    top.shapes(text_layer).insert(db.DText(f"{worst * 1e3:.1f} mV", db.DTrans(db.DVector(die[0] + steps * key_width, die[1] - 18.0))))
    top.shapes(text_layer).insert(db.DText("grey: macros, squares: bump pads", db.DTrans(db.DVector(die[0] + width * 0.68, die[1] - 14.0))))

    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-color", "#000000")
    view.set_config("default-text-size", "1.0")
    view.max_hier()
    margin = 3.0
    view.zoom_box(db.DBox(die[0] - margin, die[1] - 21.0, die[2] + margin, die[3] + margin))
    pixels_per_um = 4.5
    view.save_image(args.out, int((width + 2 * margin) * pixels_per_um), int((die[3] - die[1] + 24.0) * pixels_per_um))
    print(f"{args.out}: {args.net} worst {worst * 1e3:.2f} mV at ({worst_x:.2f}, {worst_y:.2f}) um, {len(points)} nodes")


if __name__ == "__main__":
    main()
