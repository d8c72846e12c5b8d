#!/usr/bin/env python3
import argparse
import re
import sys

import klayout.db as db
import klayout.lay as lay

from draw_drop_map import read_layout

COMPONENT = re.compile(r"\s*- (\S+) (\S+) .*?\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \)")


def main():
    parser = argparse.ArgumentParser(description="where a layout change put its cells")
    parser.add_argument("--def", dest="def_file", required=True, help="the changed layout")
    parser.add_argument("--lef", nargs="+", required=True, help="LEF files with the macros' sizes")
    parser.add_argument("--released", required=True, help="instance names of the released layout, one a line")
    parser.add_argument("--title", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    die, macros = read_layout(args.def_file, args.lef)
    released = set(line.strip() for line in open(args.released) if line.strip())
    cells = []
    units = 1000.0
    with open(args.def_file) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("END COMPONENTS"):
                break
            match = COMPONENT.match(line)
            if match and match.group(1) not in released and not match.group(1).startswith("FILLER_"):
                cells.append((match.group(1), match.group(2), float(match.group(3)) / units, float(match.group(4)) / units))
    if not cells:
        sys.exit("draw_change_map: the layout adds no cell to the released one")

    view = lay.LayoutView()
    index = view.create_layout(True)
    cellview = view.cellview(index)
    layout = cellview.layout()
    layout.dbu = 0.001
    top = layout.create_cell("change_map")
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
    macro_layer = add_layer(2, 0xd8d8d8, 0x404040, 0, 2)
    logic_layer = add_layer(3, 0xd02020, 0xd02020, 0, 2)
    buffer_layer = add_layer(4, 0x2050d0, 0x2050d0, 0, 2)
    text_layer = add_layer(5, 0x000000, 0x000000, 1)

    top.shapes(outline).insert(db.DBox(*die))
    for box in macros:
        top.shapes(macro_layer).insert(db.DBox(*box))
    # cells are drawn as 2 um squares so that they show at the die's scale
    for name, master, x, y in sorted(cells):
        layer = buffer_layer if name.startswith("hold") else logic_layer
        top.shapes(layer).insert(db.DBox(x - 1.0, y - 1.0, x + 1.0, y + 1.0))
        label = name.replace("\\", "").split("$")[0]
        top.shapes(text_layer).insert(db.DText(label, db.DTrans(db.DVector(x + 1.5, y - 0.5))))
    top.shapes(text_layer).insert(db.DText(args.title, db.DTrans(db.DVector(die[0], die[1] - 6.0))))
    top.shapes(text_layer).insert(db.DText("red: cells of the change list, blue: hold buffers, grey: macros",
                                           db.DTrans(db.DVector(die[0], die[1] - 11.0))))

    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-color", "#000000")
    view.set_config("default-text-size", "0.8")
    view.max_hier()
    margin = 3.0
    pixels_per_um = 8.0
    view.zoom_box(db.DBox(die[0] - margin, die[1] - 14.0, die[2] + margin, die[3] + margin))
    view.save_image(args.out, int((die[2] - die[0] + 2 * margin) * pixels_per_um),
                    int((die[3] - die[1] + 14.0 + margin) * pixels_per_um))
    print(f"draw_change_map: {len(cells)} cells drawn into {args.out}")


if __name__ == "__main__":
    main()
