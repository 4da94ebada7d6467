#!/usr/bin/env python3
"""Streams a routed DEF to GDS with the standard cells' own layouts in place of their LEF views."""

import argparse
import os
import re
import sys

import klayout.db as db


def read_design(args):
    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    # The technology file names its LEF relative to the DEF's folder, so every LEF is given here by its
    # full path. The reader's settings come back as a copy, which is changed and handed back.
    config = options.lefdef_config
    config.lef_files = [os.path.abspath(path) for path in args.lef]
    options.lefdef_config = config
    layout = db.Layout()
    layout.read(args.def_file, options)
    return layout


def clear_cell_views(layout, top_name):
    """Empties every cell that a LEF view made, keeping the vias and the design itself."""
    top = layout.cell(top_name)
    if top is None:
        raise SystemExit(f"gds: no cell {top_name} in the DEF")
    for cell in layout.each_cell():
        if cell.cell_index() == top.cell_index():
            continue
        if cell.name.startswith("VIA_") or cell.name.endswith("_DEF_FILL"):
            continue
        cell.clear()
    return top


def copy_cell(layout, target, source, original, layers):
    for index, layer in layers.items():
        target.shapes(layer).insert(original.shapes(index))
    for instance in original.each_inst():
        name = source.cell(instance.cell_index).name
        child = layout.cell(name) or layout.create_cell(name)
        if child.is_empty():
            copy_cell(layout, child, source, source.cell(instance.cell_index), layers)
        array = instance.cell_inst.dup()
        array.cell_index = child.cell_index()
        target.insert(array)


def fill_cells(layout, paths):
    """Each empty cell takes the layout of the first file that holds a cell of its name.

    A file is never read into the design directly, because the reader would add a second copy of
    every cell that the design already holds, such as the vias and the cells of a hardened block.
    """
    for path in paths:
        source = db.Layout()
        source.read(path)
        if abs(source.dbu - layout.dbu) > 1e-12:
            raise SystemExit(f"gds: {path} has a database unit of {source.dbu}, the design {layout.dbu}")
        layers = {index: layout.layer(source.get_info(index)) for index in source.layer_indexes()}
        for cell in list(layout.each_cell()):
            if not cell.is_empty() or cell.name.startswith("VIA_"):
                continue
            original = source.cell(cell.name)
            if original is not None:
                copy_cell(layout, cell, source, original, layers)


def copy_design(layout, top):
    """The design's own tree alone, without the library cells that it doesn't use."""
    result = db.Layout()
    result.dbu = layout.dbu
    copy = result.create_cell(top.name)
    copy.copy_tree(top)
    return result, copy


def check(layout, top, allow_empty):
    errors = []
    allowed = re.compile(allow_empty) if allow_empty else None
    for cell in layout.each_cell():
        if cell.cell_index() == top.cell_index():
            continue
        if cell.is_empty() and not (allowed and allowed.fullmatch(cell.name)):
            errors.append(f"cell {cell.name} has no layout")
        if cell.parent_cells() == 0:
            errors.append(f"cell {cell.name} is not placed in {top.name}")
    if top.is_empty():
        errors.append(f"{top.name} is empty")
    return errors


def check_vias(layout, def_file):
    """A via that the reader can't resolve is left out with a warning alone, so every via of the DEF's
    wiring must have come through as a cell of its own."""
    used = set()
    with open(def_file) as stream:
        for line in stream:
            used.update(re.findall(r"\b(?:VIA|via)\w*", line))
    used -= {"VIAS", "VIARULE"}
    missing = []
    for name in sorted(used):
        cell = layout.cell("VIA_" + name)
        if cell is None or cell.is_empty():
            missing.append(name)
    return [f"via {name} of the DEF has no layout" for name in missing]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file with the DEF layer map")
    parser.add_argument("--lef", action="append", required=True, help="technology LEF first, then cell LEFs")
    parser.add_argument("--block", action="append", default=[], help="layouts of hardened blocks, read first")
    parser.add_argument("--gds", action="append", required=True, help="layouts of the standard cells")
    parser.add_argument("--allow-empty", default="", help="cells that may stay without a layout")
    parser.add_argument("-o", "--out", required=True)
    args = parser.parse_args()

    layout = read_design(args)
    top = clear_cell_views(layout, args.top)
    fill_cells(layout, args.block + args.gds)
    result, copy = copy_design(layout, top)
    errors = check(result, copy, args.allow_empty) + check_vias(result, args.def_file)
    for error in errors:
        print(f"gds: {error}", file=sys.stderr)
    if errors:
        return 1

    empty = sorted(cell.name for cell in result.each_cell() if cell.is_empty())
    # No dates in the library and cell headers, so that the same layout always gives the same bytes
    options = db.SaveLayoutOptions()
    options.gds2_write_timestamps = False
    result.write(args.out, options)
    print(f"gds: wrote {args.out} with {result.cells()} cells; without layout: {', '.join(empty) or 'none'}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
