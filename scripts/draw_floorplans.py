#!/usr/bin/env python3
import argparse
import math
import re

import klayout.db as db
import klayout.lay as lay

from density_map import ROLES, boxes, fail, read_def, read_sizes
from draw_drop_map import read_bumps

PIN_GROUPS = [("lk_", 0x2050d0, "lk_"), ("po_", 0x9030b0, "po_"), ("rq_", 0xe07000, "rq_"), ("rr_", 0x108040, "rr_"),
              ("", 0x806040, "ahb_, clocks, resets, scan")]
GAP = 36.0
TICK = 2.5


def read_report(path):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    die = re.search(r"die ([\d.]+) x ([\d.]+) um, core ([\d.]+) x ([\d.]+) um", text)
    utilization = re.search(r"start utilization ([\d.]+)%", text)
    if die is None or utilization is None:
        fail(f"{path}: no die, core or start utilization")
    return [float(value) for value in die.groups()], utilization.group(1)


def group_of(name):
    for number, (prefix, _, _) in enumerate(PIN_GROUPS):
        if name.startswith(prefix):
            return number


def edge_of(x, y, die):
    distances = {"west": x - die[0], "south": y - die[1], "north": die[3] - y, "east": die[2] - x}
    return min(distances, key=distances.get)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--panel", nargs=4, action="append", required=True, metavar=("TITLE", "DEF", "BUMPS", "REPORT"),
                        help="one panel, drawn from west to east in the order given")
    parser.add_argument("--lef", nargs="+", required=True, help="LEF files with the site, the cells and the macros")
    parser.add_argument("--halo", type=float, required=True)
    parser.add_argument("--pad", type=float, required=True, help="bump pad size in um")
    parser.add_argument("--slot", nargs=2, type=float, metavar=("WIDTH", "HEIGHT"), help="slot drawn on the last panel")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    sizes, sites, blocks = read_sizes(args.lef)

    view = lay.LayoutView()
    index = view.create_layout(True)
    cellview = view.cellview(index)
    layout = cellview.layout()
    layout.dbu = 0.001
    top = layout.create_cell("floorplans")
    cellview.cell = top

    def add_layer(number, fill, frame, dither, width=1, style=0):
        layer = layout.layer(number, 0)
        properties = lay.LayerPropertiesNode()
        properties.source_layer_index = layer
        properties.source_cellview = index
        properties.fill_color = fill
        properties.frame_color = frame
        properties.dither_pattern = dither
        properties.width = width
        properties.line_style = style
        view.insert_layer(view.end_layers(), properties)
        return layer

    halo_layer = add_layer(1, 0xf2dfa0, 0xc8a040, 0)
    blockage_layer = add_layer(2, 0xd02020, 0xd02020, 5, 1)
    macro_layer = add_layer(3, 0xd8d8d8, 0x404040, 0, 2)
    core_layer = add_layer(4, 0x606060, 0x606060, 1, 1, 2)
    die_layer = add_layer(5, 0x000000, 0x000000, 1, 2)
    slot_layer = add_layer(6, 0xd02020, 0xd02020, 1, 2, 4)
    pin_layers = [add_layer(10 + number, colour, colour, 0) for number, (_, colour, _) in enumerate(PIN_GROUPS)]
    measure_layer = add_layer(20, 0x000000, 0x000000, 0)
    bump_layers = {"VDD": add_layer(21, 0xd02020, 0xd02020, 1, 2), "VSS": add_layer(22, 0x2050d0, 0x2050d0, 1, 2)}
    text_layer = add_layer(30, 0xffffff, 0xffffff, 1)

    def text(string, x, y, size, turned=False, align="left"):
        trans = db.DTrans(db.DTrans.R90 if turned else db.DTrans.R0, db.DVector(x, y))
        label = db.DText(string, trans, size, -1)
        label.halign = {"left": db.HAlign.HAlignLeft, "centre": db.HAlign.HAlignCenter,
                        "right": db.HAlign.HAlignRight}[align]
        label.valign = db.VAlign.VAlignCenter
        top.shapes(text_layer).insert(label)

    def outline(layer, x0, y0, x1, y1, width):
        top.shapes(layer).insert(db.DPath([db.DPoint(x0, y0), db.DPoint(x1, y0), db.DPoint(x1, y1), db.DPoint(x0, y1),
                                           db.DPoint(x0, y0)], width))

    def measure(x0, x1, y, label_y):
        """Dimension line across a channel, its width written outside the macros."""
        top.shapes(measure_layer).insert(db.DPath([db.DPoint(x0, y), db.DPoint(x1, y)], 0.25))
        for x in (x0, x1):
            top.shapes(measure_layer).insert(db.DPath([db.DPoint(x, y - 1.2), db.DPoint(x, y + 1.2)], 0.25))
        top.shapes(measure_layer).insert(db.DPath([db.DPoint((x0 + x1) / 2, y), db.DPoint((x0 + x1) / 2, label_y)], 0.1))
        text(f"{x1 - x0:.2f} um", (x0 + x1) / 2, label_y + (1.6 if label_y > y else -1.6), 2.4, align="centre")

    offset = 0.0
    tallest = 0.0
    panels = []
    slivers = 0
    for number, (title, def_path, bump_path, report_path) in enumerate(args.panel):
        placed = read_def(def_path)
        die = placed["die"]
        macros, _, rows = boxes(placed, sizes, sites, blocks)
        (die_width, die_height, core_width, core_height), utilization = read_report(report_path)
        core = (min(row[0] for row in rows), min(row[1] for row in rows), max(row[2] for row in rows),
                max(row[3] for row in rows))
        if abs(die[2] - die[0] - die_width) > 0.01 or abs(die[3] - die[1] - die_height) > 0.01:
            fail(f"{report_path} gives a die of {die_width} x {die_height} um, {def_path} one of "
                 f"{die[2] - die[0]:.3f} x {die[3] - die[1]:.3f} um")
        if abs(core[2] - core[0] - core_width) > 0.01 or abs(core[3] - core[1] - core_height) > 0.01:
            fail(f"{report_path} gives a core of {core_width} x {core_height} um, the rows of {def_path} span "
                 f"{core[2] - core[0]:.3f} x {core[3] - core[1]:.3f} um")
        dx = offset - die[0]
        panels.append((title, f"die {die_width:g} x {die_height:g} um, start utilization {utilization}%", dx + die[0]))
        shift = db.DCplxTrans(db.DVector(dx, 0))

        def box(x0, y0, x1, y1, grow=0.0):
            return db.DBox(x0 - grow, y0 - grow, x1 + grow, y1 + grow).transformed(shift)

        # macros on their halos, blocked gaps over both
        for _, _, (x0, y0, x1, y1) in macros:
            top.shapes(halo_layer).insert(box(x0, y0, x1, y1, args.halo))
        for _, _, macro in macros:
            top.shapes(macro_layer).insert(box(*macro))
        for blockage in placed["blockages"]:
            top.shapes(blockage_layer).insert(box(*blockage))
            slivers += min(blockage[2] - blockage[0], blockage[3] - blockage[1]) < 0.5
        for name, master, (x0, y0, x1, y1) in macros:
            bank = re.search(r"\[(\d+)\\?\]", name)
            label = ROLES.get(master, master) + (f" {bank.group(1)}" if bank else "")
            width, height = x1 - x0, y1 - y0
            if width >= 0.8 * 2.5 * len(label):
                text(label, dx + (x0 + x1) / 2, y0 + 4.0, 2.5, align="centre")
            elif height >= 0.8 * 2.5 * len(label):
                text(label, dx + (x0 + x1) / 2, (y0 + y1) / 2, 2.5, turned=True, align="centre")
            else:
                text(label, dx + x1 + args.halo + 0.8, (y0 + y1) / 2, 2.5)

        # channel widths between the facing macros
        by_role = {}
        for _, master, macro in macros:
            by_role.setdefault(ROLES.get(master), []).append(macro)
        row_buffer = sorted(by_role.get("row buffer", []))
        accumulator = sorted(by_role.get("accumulator", []))
        if len(row_buffer) != 4 or len(accumulator) != 2:
            fail(f"{def_path}: expected 4 row buffer and 2 accumulator macros")
        for left, right in ((row_buffer[0], row_buffer[1]), (row_buffer[2], row_buffer[3])):
            measure(dx + left[2], dx + right[0], left[1] + 0.75 * (left[3] - left[1]), left[3] + args.halo + 1.0)
        measure(dx + accumulator[0][2], dx + accumulator[1][0], accumulator[0][1] + 3.0,
                accumulator[0][1] - args.halo - 1.0)

        outline(core_layer, dx + core[0], core[1], dx + core[2], core[3], 0.25)
        outline(die_layer, dx + die[0], die[1], dx + die[2], die[3], 0.4)
        if args.slot and number == len(args.panel) - 1:
            width, height = args.slot
            outline(slot_layer, dx + die[0], die[1], dx + die[0] + width, die[1] + height, 0.3)
            text(f"slot {width:g} x {height:g} um (red dashes)", dx + die[0] + width, die[1] - 3.0, 2.4, align="right")

        # pins as ticks out of their edge, each group named once on its edge
        groups = {}
        for name, _, x, y in placed["pins"]:
            group = group_of(name)
            edge = edge_of(x, y, die)
            if edge == "west":
                path = [db.DPoint(dx + die[0], y), db.DPoint(dx + die[0] - TICK, y)]
            elif edge == "east":
                path = [db.DPoint(dx + die[2], y), db.DPoint(dx + die[2] + TICK, y)]
            elif edge == "south":
                path = [db.DPoint(dx + x, die[1]), db.DPoint(dx + x, die[1] - TICK)]
            else:
                path = [db.DPoint(dx + x, die[3]), db.DPoint(dx + x, die[3] + TICK)]
            top.shapes(pin_layers[group]).insert(db.DPath(path, 0.2))
            groups.setdefault((group, edge), []).append(y if edge in ("west", "east") else x)
        if not groups:
            fail(f"{def_path}: no signal pins")
        for (group, edge), positions in sorted(groups.items()):
            middle = (min(positions) + max(positions)) / 2
            label = f"{PIN_GROUPS[group][2]} {len(positions)}"
            if edge == "north":
                text(label, dx + middle, die[3] + TICK + 2.2, 2.4, align="centre")
            elif edge == "south":
                text(label, dx + middle, die[1] - TICK - 2.2, 2.4, align="centre")
            elif edge == "west":
                text(label, dx + die[0] - TICK - 2.2, middle, 2.4, turned=True, align="centre")
            else:
                text(label, dx + die[2] + TICK + 2.2, middle, 2.4, turned=True, align="centre")

        # bumps as pads of their size
        for net, x, y in read_bumps(bump_path):
            if net not in bump_layers:
                fail(f"{bump_path}: bump on {net}")
            circle = db.DPolygon.ellipse(db.DBox(x - args.pad / 2, y - args.pad / 2, x + args.pad / 2, y + args.pad / 2), 64)
            points = list(circle.each_point_hull())
            top.shapes(bump_layers[net]).insert(db.DPath([db.DPoint(dx + point.x, point.y) for point in points + points[:1]], 0.35))
            text(net, dx + x, y + args.pad / 2 + 1.6, 2.2, align="centre")

        offset += die[2] - die[0] + GAP
        tallest = max(tallest, die[3])

    # titles in one line over the tallest die
    for title, figures, x in panels:
        text(title, x, tallest + 15.0, 3.6)
        text(figures, x, tallest + 9.5, 3.0)

    # legend and scale
    y = -14.0
    x = 0.0
    entries = [(halo_layer, f"{args.halo:g} um halo"), (blockage_layer, "blocked gap"), (core_layer, "core"),
               (slot_layer, "slot")] + [(pin_layers[number], f"{prefix or 'other'} pins")
                                        for number, (prefix, _, _) in enumerate(PIN_GROUPS)]
    for layer, label in entries:
        top.shapes(layer).insert(db.DBox(x, y - 1.5, x + 4.0, y + 1.5))
        text(label, x + 5.5, y, 2.4)
        x += 6.5 + 0.8 * 2.4 * len(label) + 4.0
    for net, layer in bump_layers.items():
        circle = db.DPolygon.ellipse(db.DBox(x, y - 1.5, x + 3.0, y + 1.5), 32)
        points = list(circle.each_point_hull())
        top.shapes(layer).insert(db.DPath(points + points[:1], 0.3))
        text(f"{net} bump", x + 4.5, y, 2.4)
        x += 4.5 + 0.8 * 2.4 * 8 + 6.0
    top.shapes(measure_layer).insert(db.DBox(x, y - 0.4, x + 50.0, y + 0.4))
    text("50 um", x + 52.0, y, 2.4)
    note = f"channel widths measured between the facing macros; bumps drawn at their {args.pad:g} um pad size"
    if slivers:
        note += f"; {slivers} blocked gaps under 0.5 um wide are too thin to show"
    text(note, 0.0, y - 6.0, 2.4)

    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-color", "#000000")
    view.set_config("text-font", "2")
    view.set_config("apply-text-trans", "true")
    view.max_hier()
    margin = 9.0
    area = db.DBox(-margin, y - 10.0, offset - GAP + margin, tallest + 20.0)
    view.zoom_box(area)
    pixels_per_um = 5.0
    view.save_image(args.out, int(math.ceil(area.width() * pixels_per_um)), int(math.ceil(area.height() * pixels_per_um)))
    print(f"draw_floorplans: {len(panels)} floorplans drawn into {args.out}")


if __name__ == "__main__":
    main()
