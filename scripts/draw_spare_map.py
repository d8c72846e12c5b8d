#!/usr/bin/env python3
import argparse
import csv
import re
import sys

import klayout.db as db
import klayout.lay as lay

from draw_drop_map import read_layout


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="LEF files with the macros' sizes")
    parser.add_argument("--cell-lef", nargs="+", required=True, help="LEF files with the cells' sizes")
    parser.add_argument("--spares", required=True, help="the spare check's list")
    parser.add_argument("--tile", type=float, required=True)
    parser.add_argument("--title", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    die, macros = read_layout(args.def_file, args.lef)
    widths = {}
    for path in args.cell_lef:
        text = open(path).read()
        for name, width in re.findall(r"^MACRO (\S+).*?^\s*SIZE ([\d.]+) BY", text, re.S | re.M):
            widths[name] = float(width)
    with open(args.spares) as handle:
        rows = list(csv.DictReader(handle, delimiter="\t"))
    if not rows:
        sys.exit("draw_spare_map: the spare list is empty")

    view = lay.LayoutView()
    index = view.create_layout(True)
    cellview = view.cellview(index)
    layout = cellview.layout()
    layout.dbu = 0.001
    top = layout.create_cell("spare_map")
    cellview.cell = top

    def add_layer(number, fill, frame, dither, width=1):
        layer = layout.layer(number, 0)
        properties = lay.LayerPropertiesNode()
        properties.source_layer_index = layer
        properties.fill_color = fill
        properties.frame_color = frame
        properties.dither_pattern = dither
        properties.width = width
        view.insert_layer(view.end_layers(), properties)
        return layer

    outline = add_layer(1, 0x000000, 0x000000, 1, 2)
    grid = add_layer(2, 0xb0b0b0, 0xb0b0b0, 1, 1)
    macro_layer = add_layer(3, 0xd8d8d8, 0x404040, 0, 2)
    gate_layer = add_layer(4, 0xd02020, 0xd02020, 0, 1)
    flop_layer = add_layer(5, 0x208020, 0x208020, 0, 1)
    tie_layer = add_layer(6, 0x2050d0, 0x2050d0, 0, 1)
    text_layer = add_layer(7, 0x000000, 0x000000, 1)

    top.shapes(outline).insert(db.DBox(*die))
    x = die[0]
    while x < die[2]:
        top.shapes(grid).insert(db.DPath([db.DPoint(x, die[1]), db.DPoint(x, die[3])], 0.1))
        x += args.tile
    y = die[1]
    while y < die[3]:
        top.shapes(grid).insert(db.DPath([db.DPoint(die[0], y), db.DPoint(die[2], y)], 0.1))
        y += args.tile
    for box in macros:
        top.shapes(macro_layer).insert(db.DBox(*box))

    # cells are drawn at their width and 0.8 um high so that they show at the die's scale, flops last
    centres = {}
    for row in sorted(rows, key=lambda row: row["kind"].startswith("SDF")):
        name, kind = row["instance"], row["kind"]
        cx, cy = float(row["x_um"]), float(row["y_um"])
        layer = tie_layer if kind.startswith("TIE") else flop_layer if kind.startswith("SDF") else gate_layer
        if kind not in widths:
            sys.exit(f"draw_spare_map: no LEF size for {kind}")
        top.shapes(layer).insert(db.DBox(cx, cy, cx + max(widths[kind], 0.4), cy + 0.8))
        centres.setdefault(row["cluster"], []).append((cx, cy))
    for cluster, points in centres.items():
        cx = sum(point[0] for point in points) / len(points)
        cy = sum(point[1] for point in points) / len(points)
        top.shapes(text_layer).insert(db.DText(cluster, db.DTrans(db.DVector(cx + 1.5, cy + 1.0))))
    top.shapes(text_layer).insert(db.DText(args.title, db.DTrans(db.DVector(die[0], die[1] - 6.0))))
    top.shapes(text_layer).insert(db.DText(
        f"green: spare flops, red: spare gates, blue: tie cells, grey: macros; {args.tile:g} um tiles; numbers: clusters",
        db.DTrans(db.DVector(die[0], die[1] - 11.0))))

    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-color", "#000000")
    view.set_config("default-text-size", "1.2")
    view.max_hier()
    margin = 3.0
    pixels_per_um = 8.0
    view.zoom_box(db.DBox(die[0] - margin, die[1] - 14.0, die[2] + margin, die[3] + margin))
    view.save_image(args.out, int((die[2] - die[0] + 2 * margin) * pixels_per_um),
                    int((die[3] - die[1] + 14.0 + margin) * pixels_per_um))
    print(f"draw_spare_map: {len(rows)} spare cells in {len(centres)} clusters drawn into {args.out}")


if __name__ == "__main__":
    main()
