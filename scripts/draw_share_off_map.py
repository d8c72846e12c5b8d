#!/usr/bin/env python3
import argparse
import csv
import re
import sys

import klayout.db as db
import klayout.lay as lay

from draw_drop_map import read_layout

GROUPS = [("write", 0xd02020, "CTRL write and reset"), ("ctrl", 0x208020, "CTRL flop"),
          ("read", 0xe08000, "read of CTRL"), ("share_clear", 0x2050d0, "reset or SHARE_OFF to the filter")]


def group_of(role):
    if role == "ctrl":
        return "ctrl"
    if role.startswith("read"):
        return "read"
    if role.startswith("share_clear"):
        return "share_clear"
    return "write"


def read_def(path, nets):
    """Places of the components and the routed segments of the nets named."""
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    places = {}
    components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    for name, x, y in re.findall(r"^\s*- (\S+) \S+.*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", components, re.M):
        places[name.replace("\\", "")] = (int(x) / units, int(y) / units)
    segments = {}
    section = text[text.index("\nNETS"):text.index("END NETS")]
    for entry in section.split(";"):
        match = re.match(r"\s*- (\S+)", entry)
        if not match or match.group(1) not in nets:
            continue
        paths = []
        for part in re.split(r"\+ ROUTED|\bNEW\b", entry)[1:]:
            points, last = [], None
            for x, y in re.findall(r"\( (\S+) (\S+)(?: \S+)? \)", part):
                px = last[0] if x == "*" else int(x) / units
                py = last[1] if y == "*" else int(y) / units
                last = (px, py)
                points.append(last)
            if len(points) > 1:
                paths.append(points)
        segments[match.group(1)] = paths
    return places, segments


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="LEF files with the macros' sizes")
    parser.add_argument("--used", required=True, help="the change stage's list of spares used")
    parser.add_argument("--nets", required=True, help="the change stage's list of changed nets")
    parser.add_argument("--title", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    die, macros = read_layout(args.def_file, args.lef)
    with open(args.used) as handle:
        used = list(csv.DictReader(handle, delimiter="\t"))
    nets = {line.strip() for line in open(args.nets) if line.strip()}
    if not used or not nets:
        sys.exit("draw_share_off_map: the lists of spares used and nets changed must not be empty")
    places, segments = read_def(args.def_file, nets)
    routed = sum(1 for paths in segments.values() if paths)
    if routed == 0:
        sys.exit(f"draw_share_off_map: no changed net is routed in {args.def_file}")

    view = lay.LayoutView()
    index = view.create_layout(True)
    cellview = view.cellview(index)
    layout = cellview.layout()
    layout.dbu = 0.001
    top = layout.create_cell("share_off_map")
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
    macro_layer = add_layer(2, 0xe8e8e8, 0x808080, 0, 1)
    wire_layer = add_layer(3, 0x606060, 0x606060, 0, 1)
    layers = {name: add_layer(10 + number, colour, colour, 0, 2) for number, (name, colour, _) in enumerate(GROUPS)}
    text_layer = add_layer(20, 0x000000, 0x000000, 1)

    top.shapes(outline).insert(db.DBox(*die))
    for box in macros:
        top.shapes(macro_layer).insert(db.DBox(*box))
    for paths in segments.values():
        for points in paths:
            top.shapes(wire_layer).insert(db.DPath([db.DPoint(*point) for point in points], 0.15))

    # spares are drawn as 2 um squares so that they show at the die's scale
    for row in used:
        name = row["instance"]
        if name not in places:
            sys.exit(f"draw_share_off_map: {name} is not in {args.def_file}")
        x, y = places[name]
        top.shapes(layers[group_of(row["role"])]).insert(db.DBox(x - 1.0, y - 1.0, x + 1.0, y + 1.0))

    top.shapes(text_layer).insert(db.DText(args.title, db.DTrans(db.DVector(die[0], die[1] - 6.0))))
    legend = ", ".join(f"{label}: {'red green orange blue'.split()[number]}" for number, (_, _, label) in enumerate(GROUPS))
    top.shapes(text_layer).insert(db.DText(f"{legend}; grey: wiring of the {routed} changed nets, light: macros",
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
    print(f"draw_share_off_map: {len(used)} spares and {routed} routed nets drawn into {args.out}")


if __name__ == "__main__":
    main()
