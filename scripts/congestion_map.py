#!/usr/bin/env python3
import argparse
import re
import sys

import klayout.db as db
import klayout.lay as lay

# LAYERS AND COLOURS
OUTLINE = (1, "#9a9a9a")
BLOCK = (2, "#3d5f8f")
MACRO = (3, "#6f8f3d")
CROWDED = [(10, 50, "#d9c94a"), (11, 200, "#e08a2e"), (12, 800, "#e0302e")]   # violations from


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as stream:
            for line in stream:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif macro and words[:2] == ["END", macro]:
                    macro = None
    return sizes


def def_blocks(path, sizes):
    die = None
    blocks = []
    units = 1000.0
    component = re.compile(r"^\s*-\s+(\S+)\s+(\S+).*\+\s+(?:FIXED|PLACED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
    with open(path) as stream:
        in_components = False
        for line in stream:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [float(value) / units for value in re.findall(r"-?\d+", line)]
                die = (numbers[0], numbers[1], numbers[2], numbers[3])
            elif line.startswith("COMPONENTS"):
                in_components = True
            elif line.startswith("END COMPONENTS"):
                break
            elif in_components:
                match = component.match(line)
                if match and match.group(2) in sizes:
                    width, height = sizes[match.group(2)]
                    if match.group(5) in ("E", "W", "FE", "FW"):
                        width, height = height, width
                    x = float(match.group(3)) / units
                    y = float(match.group(4)) / units
                    blocks.append((match.group(2), x, y, x + width, y + height))
    if die is None:
        raise ValueError(f"{path}: no DIEAREA")
    return die, blocks


def crowded_areas(path):
    areas = []
    count = None
    with open(path) as stream:
        for line in stream:
            match = re.search(r"comment:\s*(\d+) violations", line)
            if match:
                count = int(match.group(1))
            match = re.search(r"bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)", line)
            if match:
                if count is None:
                    raise ValueError(f"{path}: an area without a violation count")
                areas.append((count, *[float(value) for value in match.groups()]))
                count = None
    return areas


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", default=[], help="LEF with the SIZE of blocks and macros")
    parser.add_argument("--block", action="append", default=[], help="master drawn as a partition")
    parser.add_argument("--report", required=True, help="routability report of crowded areas")
    parser.add_argument("--width", type=int, default=1600)
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    try:
        sizes = lef_sizes(args.lef)
        die, blocks = def_blocks(args.def_file, sizes)
        areas = crowded_areas(args.report)
    except (OSError, ValueError) as error:
        print(f"congestion map: {error}")
        return 1
    if not areas:
        print(f"congestion map: no crowded area in {args.report}")

    layout = db.Layout()
    layout.dbu = 0.001
    cell = layout.create_cell("MAP")
    layers = {}
    for number, _colour in (OUTLINE, BLOCK, MACRO):
        layers[number] = layout.layer(number, 0)
    for number, _least, _colour in CROWDED:
        layers[number] = layout.layer(number, 0)

    cell.shapes(layers[OUTLINE[0]]).insert(db.DBox(*die))
    for master, *box in blocks:
        number = BLOCK[0] if master in args.block else MACRO[0]
        cell.shapes(layers[number]).insert(db.DBox(*box))
    for count, *box in areas:
        number = None
        for candidate, least, _colour in CROWDED:
            if count >= least:
                number = candidate
        if number is not None:
            cell.shapes(layers[number]).insert(db.DBox(*box))

    view = lay.LayoutView()
    view.set_config("background-color", "#000000")
    view.set_config("grid-visible", "false")
    index = view.create_layout(True)
    view.cellview(index).layout().assign(layout)
    view.cellview(index).cell = view.cellview(index).layout().top_cell()
    for number, colour in [OUTLINE, BLOCK, MACRO] + [(n, c) for n, _l, c in CROWDED]:
        properties = lay.LayerPropertiesNode()
        properties.source = f"{number}/0@{index + 1}"
        properties.fill_color = int(colour[1:], 16)
        properties.frame_color = int(colour[1:], 16)
        properties.dither_pattern = 5 if number == OUTLINE[0] else 0
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    view.zoom_box(db.DBox(*die).enlarged(2, 2))
    height = int(args.width * (die[3] - die[1] + 4) / (die[2] - die[0] + 4))
    view.save_image(args.output, args.width, height)
    print(f"congestion map: {len(areas)} crowded areas, {len(blocks)} blocks and macros, {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
