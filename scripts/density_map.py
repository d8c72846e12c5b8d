#!/usr/bin/env python3
import argparse
import math
import re
import sys

import klayout.db as db
import klayout.lay as lay

from draw_drop_map import COLOURS

ROLES = {"fakeregfile_128x64": "row buffer", "fakeram7_64x256": "accumulator", "fakeram_32x46": "descriptor",
         "fakeregfile_64x64": "order queue"}
TURNED = {"E", "W", "FE", "FW"}


def fail(message):
    sys.exit(f"{sys.argv[0].split('/')[-1]}: {message}")


def read_sizes(paths):
    """Sizes of the sites and masters in the LEF files, and the names of the block masters."""
    sizes, sites, blocks = {}, {}, set()
    for path in paths:
        try:
            text = open(path).read()
        except OSError as error:
            fail(f"cannot read {path}: {error.strerror}")
        for name, width, height in re.findall(r"^SITE (\S+).*?^\s*SIZE ([\d.]+) BY ([\d.]+)", text, re.S | re.M):
            sites[name] = (float(width), float(height))
        for chunk in re.split(r"^MACRO ", text, flags=re.M)[1:]:
            name = chunk.split(None, 1)[0]
            size = re.search(r"^\s*SIZE ([\d.]+) BY ([\d.]+)", chunk, re.M)
            if size is None:
                fail(f"{path}: {name} has no size")
            sizes[name] = (float(size.group(1)), float(size.group(2)))
            if re.search(r"^\s*CLASS BLOCK", chunk, re.M):
                blocks.add(name)
    return sizes, sites, blocks


def read_def(path):
    """Die, rows, placement blockages, placed components and signal pins of a DEF, in um."""
    layout = {"die": None, "rows": [], "blockages": [], "components": [], "pins": []}
    declared = None
    complete = False
    units = 1000.0
    section = None
    kind = None
    pin = None
    try:
        handle = open(path)
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    with handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] in ("COMPONENTS", "PINS", "BLOCKAGES"):
                section = words[0]
                if section == "COMPONENTS":
                    declared = int(words[1])
                continue
            if words[0] == "END":
                if len(words) > 1 and words[1] == "DESIGN":
                    complete = True
                    break
                section = None
                continue
            if section is None:
                if line.startswith("UNITS DISTANCE MICRONS"):
                    units = float(words[3])
                elif words[0] == "DIEAREA":
                    numbers = [float(value) / units for value in re.findall(r"-?\d+", line)]
                    layout["die"] = (numbers[0], numbers[1], numbers[2], numbers[3])
                elif words[0] == "ROW":
                    layout["rows"].append((words[2], float(words[3]) / units, float(words[4]) / units,
                                           int(words[7]), int(words[9])))
            elif section == "COMPONENTS":
                match = re.match(r"\s*- (\S+) (\S+) .*\+ (PLACED|FIXED|UNPLACED|COVER)(?: \( (-?\d+) (-?\d+) \) (\S+))?", line)
                if match is None:
                    if words[0] == "-":
                        fail(f"{path}: component {words[1]} has no place on its line")
                    continue
                if match.group(3) == "UNPLACED":
                    fail(f"{path}: component {match.group(1)} is not placed")
                layout["components"].append((match.group(1), match.group(2), float(match.group(4)) / units,
                                             float(match.group(5)) / units, match.group(6)))
            elif section == "BLOCKAGES":
                if words[0] == "-":
                    kind = words[1]
                if kind == "PLACEMENT" and "RECT" in words:
                    numbers = [float(value) / units for value in re.findall(r"-?\d+", line.split("RECT", 1)[1])]
                    layout["blockages"].append(tuple(numbers[:4]))
            elif section == "PINS":
                if words[0] == "-":
                    pin = None if "SPECIAL" in words else {"name": words[1]}
                elif pin is not None and words[:2] == ["+", "LAYER"]:
                    pin["layer"] = words[2]
                elif pin is not None and words[1] in ("PLACED", "FIXED"):
                    layout["pins"].append((pin["name"], pin.get("layer", ""), float(words[3]) / units,
                                           float(words[4]) / units))
    if not complete:
        fail(f"{path}: no END DESIGN, the file is cut short")
    if declared != len(layout["components"]):
        fail(f"{path}: {len(layout['components'])} components read, {declared} declared")
    if layout["die"] is None:
        fail(f"{path}: no die area")
    if not layout["components"] or not layout["rows"]:
        fail(f"{path}: no placed components or no rows")
    return layout


def boxes(layout, sizes, sites, blocks):
    """Macro and cell boxes with their names and masters, and row boxes."""
    macros, cells = [], []
    for name, master, x, y, orientation in layout["components"]:
        if master not in sizes:
            fail(f"no LEF size for {master} ({name})")
        width, height = sizes[master]
        if orientation in TURNED:
            width, height = height, width
        box = (x, y, x + width, y + height)
        (macros if master in blocks else cells).append((name, master, box))
    rows = []
    for site, x, y, count, lines in layout["rows"]:
        if site not in sites:
            fail(f"no LEF site {site}")
        width, height = sites[site]
        rows.append((x, y, x + count * width, y + lines * height))
    return macros, cells, rows


def free_spans(rows, obstacles):
    """Row pieces left outside the obstacles."""
    for x0, y0, x1, y1 in rows:
        cuts = sorted((max(bx0, x0), min(bx1, x1)) for bx0, by0, bx1, by1 in obstacles
                      if by0 < y1 - 1e-6 and by1 > y0 + 1e-6 and bx0 < x1 and bx1 > x0)
        cursor = x0
        for start, end in cuts:
            if start > cursor:
                yield (cursor, y0, start, y1)
            cursor = max(cursor, end)
        if cursor < x1:
            yield (cursor, y0, x1, y1)


def bin_pieces(box, size, columns, lines):
    """Pieces of a box cut at the bin edges, with the bin's indices."""
    x0, y0, x1, y1 = box
    for i in range(max(int(x0 // size), 0), min(int(math.ceil(x1 / size)), columns)):
        for j in range(max(int(y0 // size), 0), min(int(math.ceil(y1 / size)), lines)):
            piece = (max(x0, i * size), max(y0, j * size), min(x1, (i + 1) * size), min(y1, (j + 1) * size))
            if piece[2] > piece[0] and piece[3] > piece[1]:
                yield i, j, piece


def unit_of(name):
    """Unit of a named cell, with the lane or other sub-unit where there is one."""
    parts = re.sub(r"\\?\[\d+\\?\]", "", name).split(".")
    if len(parts) > 2 and parts[1].startswith("u_") and not parts[1].startswith("u_cg"):
        return f"{parts[0]}.{parts[1]}"
    return parts[0]


def region_finder(macros, die, halo):
    """Name of the floorplan region at a point, from the macros' places."""
    by_role = {}
    for _, master, box in macros:
        by_role.setdefault(ROLES.get(master, master), []).append(box)
    row_buffer = sorted(by_role.get("row buffer", []))
    accumulator = sorted(by_role.get("accumulator", []))
    if len(row_buffer) != 4 or len(accumulator) != 2:
        fail(f"expected 4 row buffer and 2 accumulator macros, found {len(row_buffer)} and {len(accumulator)}")
    buffer_top = max(box[3] for box in row_buffer) + halo
    accumulator_bottom = min(box[1] for box in accumulator) - halo
    channels = [(row_buffer[0][2], row_buffer[1][0]), (row_buffer[2][2], row_buffer[3][0])]

    def region(x, y):
        for number, (left, right) in enumerate(channels):
            if left <= x <= right and y < buffer_top:
                return f"row-buffer channel {number + 1}"
        if accumulator[0][2] <= x <= accumulator[1][0] and y > accumulator_bottom:
            return "accumulator channel"
        if x < (die[2] - die[0]) / 3.0:
            return "control column"
        if x >= row_buffer[3][2] and y < accumulator_bottom:
            return "lanes under the accumulator"
        if y >= buffer_top and x < accumulator[0][0]:
            return "above the row buffer"
        return "beside the macros"

    return region


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="LEF files with the site, the cells and the macros")
    parser.add_argument("--halo", type=float, required=True)
    parser.add_argument("--bin", type=float, default=10.0)
    parser.add_argument("--min-free", type=float, default=20.0, help="um2 of free rows a bin needs to be ranked")
    parser.add_argument("--title", required=True)
    parser.add_argument("--table", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    sizes, sites, blocks = read_sizes(args.lef)
    layout = read_def(args.def_file)
    die = layout["die"]
    macros, cells, rows = boxes(layout, sizes, sites, blocks)
    halo = args.halo
    kept_out = [(x0 - halo, y0 - halo, x1 + halo, y1 + halo) for _, _, (x0, y0, x1, y1) in macros] + layout["blockages"]
    region = region_finder(macros, die, halo)

    columns = int(math.ceil((die[2] - die[0]) / args.bin))
    lines = int(math.ceil((die[3] - die[1]) / args.bin))
    free = [[0.0] * lines for _ in range(columns)]
    free_x = [[0.0] * lines for _ in range(columns)]
    free_y = [[0.0] * lines for _ in range(columns)]
    regions = [[{} for _ in range(lines)] for _ in range(columns)]
    used = [[0.0] * lines for _ in range(columns)]
    units = [[{} for _ in range(lines)] for _ in range(columns)]
    for span in free_spans(rows, kept_out):
        for i, j, (x0, y0, x1, y1) in bin_pieces(span, args.bin, columns, lines):
            area = (x1 - x0) * (y1 - y0)
            free[i][j] += area
            free_x[i][j] += area * (x0 + x1) / 2
            free_y[i][j] += area * (y0 + y1) / 2
            name = region((x0 + x1) / 2, (y0 + y1) / 2)
            regions[i][j][name] = regions[i][j].get(name, 0.0) + area
    for name, _, box in cells:
        for i, j, (x0, y0, x1, y1) in bin_pieces(box, args.bin, columns, lines):
            area = (x1 - x0) * (y1 - y0)
            used[i][j] += area
            if "." in name:
                unit = unit_of(name)
                units[i][j][unit] = units[i][j].get(unit, 0.0) + area
    free_total = sum(map(sum, free))
    used_total = sum(map(sum, used))
    if free_total <= 0:
        fail(f"{args.def_file}: no free row area")

    # bins with little free row area are drawn but not ranked
    bins = []
    for i in range(columns):
        for j in range(lines):
            if free[i][j] >= args.min_free:
                # a bin can straddle a macro edge, so it takes the region that holds most of its free rows
                name = max(regions[i][j], key=regions[i][j].get)
                named = sorted(units[i][j].items(), key=lambda item: -item[1])[:2]
                bins.append((used[i][j] / free[i][j], (i + 0.5) * args.bin, (j + 0.5) * args.bin, free[i][j], used[i][j],
                             name, " ".join(unit for unit, _ in named)))
    bins.sort(reverse=True)
    covered = sum(max(0.0, min(x1, bx1) - max(x0, bx0)) * max(0.0, min(y1, by1) - max(y0, by0))
                  for _, _, (x0, y0, x1, y1) in cells for bx0, by0, bx1, by1 in kept_out)

    report = [f"placement density of {args.def_file}",
              f"standard cells (taps included) over free rows, {args.bin:g} x {args.bin:g} um bins from (0, 0)",
              f"free rows {free_total:.0f} um2 (rows outside macros, {halo:g} um halos and placement blockages)",
              f"cells {used_total:.0f} um2, mean fill of the free rows {100 * used_total / free_total:.1f}%",
              f"bins ranked {len(bins)} (at least {args.min_free:g} um2 of free rows)"]
    if covered > 0.01:
        report.append(f"cells on macros, halos or blockages {covered:.1f} um2, counted as if on free rows")
    report.append("bins above 70%, 80%, 90%: " + ", ".join(str(sum(1 for entry in bins if entry[0] > limit))
                                                           for limit in (0.7, 0.8, 0.9)))
    report.append("")
    report.append("densest bins")
    report.append(f"{'x um':>6} {'y um':>6} {'fill':>6} {'free um2':>9} {'cells um2':>9}  {'region':<28} units of named cells")
    for fill, x, y, free_area, used_area, name, named in bins[:10]:
        report.append(f"{x:6.1f} {y:6.1f} {100 * fill:5.1f}% {free_area:9.1f} {used_area:9.1f}  {name:<28} {named}")
    report.append("")
    report.append("mean fill by region")
    totals = {}
    for _, _, _, free_area, used_area, name, _ in bins:
        total = totals.setdefault(name, [0.0, 0.0, 0])
        total[0] += free_area
        total[1] += used_area
        total[2] += 1
    for name, (free_area, used_area, count) in sorted(totals.items(), key=lambda item: -item[1][1] / item[1][0]):
        report.append(f"  {name:<30} {100 * used_area / free_area:5.1f}% in {count} bins, {free_area:.0f} um2 of free rows")
    with open(args.table, "w") as handle:
        handle.write("\n".join(report) + "\n")
    print("\n".join(report))

    view = lay.LayoutView()
    index = view.create_layout(True)
    cellview = view.cellview(index)
    top = cellview.layout().create_cell("density_map")
    cellview.layout().dbu = 0.001
    cellview.cell = top

    def add_layer(number, fill, frame, dither, width=1):
        layer = cellview.layout().layer(number, 0)
        properties = lay.LayerPropertiesNode()
        properties.source_layer_index = layer
        properties.source_cellview = index
        properties.fill_color = fill
        properties.frame_color = frame
        properties.dither_pattern = dither
        properties.width = width
        view.insert_layer(view.end_layers(), properties)
        return layer

    step_layers = [add_layer(step + 1, colour, colour, 0) for step, colour in enumerate(COLOURS)]
    thin_layer = add_layer(15, 0x909090, 0x909090, 3)
    halo_layer = add_layer(20, 0xffffff, 0x808080, 1)
    macro_layer = add_layer(21, 0xd8d8d8, 0x404040, 0, 2)
    blockage_layer = add_layer(22, 0x000000, 0x000000, 5)
    outline = add_layer(23, 0x000000, 0x000000, 1, 2)
    text_layer = add_layer(24, 0xffffff, 0xffffff, 1)

    steps = len(COLOURS)
    for i in range(columns):
        for j in range(lines):
            if free[i][j] <= 0:
                continue
            x0, y0 = i * args.bin, j * args.bin
            box = db.DBox(x0, y0, min(x0 + args.bin, die[2]), min(y0 + args.bin, die[3]))
            fill = used[i][j] / free[i][j]
            if free[i][j] < args.min_free:
                top.shapes(thin_layer).insert(box)
                continue
            top.shapes(step_layers[min(int(fill * steps), steps - 1)]).insert(box)
            # the figure goes where the bin's free rows are, off the macros
            label = db.DText(f"{100 * fill:.0f}", db.DTrans(db.DVector(free_x[i][j] / free[i][j], free_y[i][j] / free[i][j])))
            label.halign = db.HAlign.HAlignCenter
            label.valign = db.VAlign.VAlignCenter
            top.shapes(text_layer).insert(label)
    for _, _, (x0, y0, x1, y1) in macros:
        top.shapes(halo_layer).insert(db.DBox(x0 - halo, y0 - halo, x1 + halo, y1 + halo))
    for name, master, box in macros:
        top.shapes(macro_layer).insert(db.DBox(*box))
    for box in layout["blockages"]:
        top.shapes(blockage_layer).insert(db.DBox(*box))
    top.shapes(outline).insert(db.DPath([db.DPoint(die[0], die[1]), db.DPoint(die[2], die[1]), db.DPoint(die[2], die[3]),
                                         db.DPoint(die[0], die[3]), db.DPoint(die[0], die[1])], 0.3))

    # title and scale below the die
    top.shapes(text_layer).insert(db.DText(args.title, db.DTrans(db.DVector(die[0], die[1] - 6.0))))
    key_width = (die[2] - die[0]) * 0.5 / steps
    for step in range(steps):
        x = die[0] + step * key_width
        top.shapes(step_layers[step]).insert(db.DBox(x, die[1] - 14.0, x + key_width, die[1] - 10.0))
        top.shapes(text_layer).insert(db.DText(f"{100 * step // steps}", db.DTrans(db.DVector(x, die[1] - 18.0))))
    top.shapes(text_layer).insert(db.DText("100%", db.DTrans(db.DVector(die[0] + steps * key_width, die[1] - 18.0))))
    top.shapes(text_layer).insert(db.DText(
        f"% of free rows filled per {args.bin:g} um bin; grey: macros in their {halo:g} um halos; hatched: blocked gaps;"
        f" dotted: under {args.min_free:g} um2 of rows, not ranked", db.DTrans(db.DVector(die[0], die[1] - 23.0))))

    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-color", "#000000")
    view.set_config("default-text-size", "1.0")
    view.max_hier()
    margin = 3.0
    pixels_per_um = 6.0
    view.zoom_box(db.DBox(die[0] - margin, die[1] - 27.0, die[2] + margin, die[3] + margin))
    view.save_image(args.out, int((die[2] - die[0] + 2 * margin) * pixels_per_um),
                    int((die[3] - die[1] + 27.0 + margin) * pixels_per_um))
    print(f"{args.out}: {len(bins)} bins, mean fill {100 * used_total / free_total:.1f}%")


if __name__ == "__main__":
    main()
