#!/usr/bin/env python3
"""Utilization of a placed level: its own cells and macros over its core less the partitions."""

import argparse
import re
import sys

ORIENTATIONS = {"N": "R0", "S": "R180", "FN": "MY", "FS": "MX",
                "W": "R90", "E": "R270", "FW": "MXR90", "FE": "MYR90"}


class Master:
    def __init__(self, name):
        self.name = name
        self.width = 0.0
        self.height = 0.0
        self.kind = "CORE"
        self.pins = {}           # name: {"direction", "use", "shapes": [(layer, x0, y0, x1, y1)]}


def read_lef(paths):
    """Masters and sites (name: (width, height)) of the given LEF files, in um."""
    masters = {}
    sites = {}
    for path in paths:
        master = pin = layer = site = None
        with open(path) as source:
            for line in source:
                words = line.replace(";", " ").split()
                if not words:
                    continue
                key = words[0]
                if key == "SITE" and master is None:
                    site = words[1]
                elif key == "MACRO":
                    master = masters.setdefault(words[1], Master(words[1]))
                elif key == "SIZE" and site is not None and master is None:
                    sites[site] = (float(words[1]), float(words[3]))
                elif key == "END" and site is not None and len(words) > 1 and words[1] == site:
                    site = None
                elif master is None:
                    continue
                elif key == "SIZE":
                    master.width, master.height = float(words[1]), float(words[3])
                elif key == "CLASS" and pin is None:
                    master.kind = words[1]
                elif key == "PIN":
                    pin = words[1]
                    master.pins[pin] = {"direction": "INPUT", "use": "SIGNAL", "shapes": []}
                elif key == "DIRECTION" and pin is not None:
                    master.pins[pin]["direction"] = words[1]
                elif key == "USE" and pin is not None:
                    master.pins[pin]["use"] = words[1]
                elif key == "LAYER":
                    layer = words[1]
                elif key == "RECT" and pin is not None:
                    master.pins[pin]["shapes"].append((layer, *[float(word) for word in words[1:5]]))
                elif key == "OBS":
                    pin = None
                elif key == "END" and len(words) > 1:
                    if pin is not None and words[1] == pin:
                        pin = None
                    elif words[1] == master.name:
                        master = None
    return masters, sites


class Design:
    def __init__(self):
        self.name = ""
        self.die = (0.0, 0.0, 0.0, 0.0)
        self.rows = []            # (site, x0, y0, x1)
        self.tracks = {}          # (layer, X or Y): (start, step) in um
        self.components = {}      # name: (master, status, x, y, orientation)
        self.pins = {}            # name: {"net", "direction", "use", "shapes", "x", "y"}
        self.nets = {}            # name: [(component or PIN, pin)]
        self.special = {}         # supply net: layers with wires or vias


def section(text, name):
    match = re.search(rf"^{name}\s+\d+\s*;(.*?)^END {name}", text, re.S | re.M)
    return match.group(1) if match else ""


def statements(text):
    for statement in text.split(";"):
        words = statement.split()
        if len(words) > 1 and words[0] == "-":
            yield words


def read_def(path):
    with open(path) as source:
        text = re.sub(r"^\s*#.*$", "", source.read(), flags=re.M)
    design = Design()
    match = re.search(r"^DESIGN\s+(\S+)\s*;", text, re.M)
    design.name = match.group(1) if match else ""
    match = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    unit = float(match.group(1)) if match else 1000.0
    match = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    if not match:
        sys.exit(f"{path}: no DIEAREA")
    design.die = tuple(float(value) / unit for value in match.groups())

    for match in re.finditer(r"^ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+\d+\s+STEP\s+(\d+)",
                             text, re.M):
        site, x, y, count, step = match.groups()
        x, y = float(x) / unit, float(y) / unit
        design.rows.append((site, x, y, x + int(count) * float(step) / unit))

    for match in re.finditer(r"^TRACKS\s+([XY])\s+(-?\d+)\s+DO\s+\d+\s+STEP\s+(\d+)\s+LAYER\s+(\S+)", text, re.M):
        axis, start, step, layer = match.groups()
        design.tracks.setdefault((layer, axis), (float(start) / unit, float(step) / unit))

    for words in statements(section(text, "COMPONENTS")):
        status, x, y, orientation = "UNPLACED", 0.0, 0.0, "N"
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "COVER") and index + 5 < len(words):
                status = word
                x, y = float(words[index + 2]) / unit, float(words[index + 3]) / unit
                orientation = words[index + 5]
        design.components[words[1]] = (words[2], status, x, y, orientation)

    for words in statements(section(text, "PINS")):
        pin = {"net": "", "direction": "", "use": "SIGNAL", "shapes": [], "x": None, "y": None}
        for index, word in enumerate(words):
            if word == "NET":
                pin["net"] = words[index + 1]
            elif word == "DIRECTION":
                pin["direction"] = words[index + 1]
            elif word == "USE":
                pin["use"] = words[index + 1]
            elif word == "LAYER":
                corners = [float(words[index + offset]) / unit for offset in (3, 4, 7, 8)]
                pin["shapes"].append((words[index + 1], *corners))
            elif word in ("PLACED", "FIXED") and index + 3 < len(words) and words[index + 1] == "(":
                pin["x"] = float(words[index + 2]) / unit
                pin["y"] = float(words[index + 3]) / unit
        design.pins[words[1]] = pin

    for words in statements(section(text, "SPECIALNETS")):
        layers = design.special.setdefault(words[1], set())
        for index, word in enumerate(words[:-1]):
            if word in ("ROUTED", "NEW", "FIXED", "COVER"):
                layers.add(words[index + 1])

    for words in statements(section(text, "NETS")):
        connections = []
        index = 2
        while index + 3 < len(words) and words[index] == "(":
            connections.append((words[index + 1], words[index + 2]))
            index += 4
        design.nets[words[1]] = connections
    return design


def component_box(design, masters, name):
    master, status, x, y, orientation = design.components[name]
    width, height = masters[master].width, masters[master].height
    if ORIENTATIONS.get(orientation, "R0").endswith("90") or orientation in ("W", "E"):
        width, height = height, width
    return (x, y, x + width, y + height)


# The core is the bounding box of the rows.
def core_box(design, sites):
    if not design.rows:
        raise ValueError("the design has no rows")
    height = max(sites[site][1] for site, *_ in design.rows)
    return (min(row[1] for row in design.rows), min(row[2] for row in design.rows),
            max(row[3] for row in design.rows), max(row[2] for row in design.rows) + height)


def overlap(first, second):
    width = min(first[2], second[2]) - max(first[0], second[0])
    height = min(first[3], second[3]) - max(first[1], second[1])
    return max(width, 0.0) * max(height, 0.0)


def area(box):
    return (box[2] - box[0]) * (box[3] - box[1])


def utilization(design, masters, sites, partitions=()):
    """Figures in um2 and the utilization as a share; partitions are master names."""
    core = core_box(design, sites)
    cells = macros = outlines = 0.0
    for name, (master, *_) in design.components.items():
        if master not in masters:
            raise ValueError(f"component {name} has master {master}, which no LEF defines")
        if master in partitions:
            outlines += overlap(component_box(design, masters, name), core)
        elif masters[master].kind == "BLOCK":
            macros += area(component_box(design, masters, name))
        else:
            cells += masters[master].width * masters[master].height
    free = area(core) - outlines
    return {"core_um2": area(core), "partitions_um2": outlines, "cells_um2": cells,
            "macros_um2": macros, "utilization": (cells + macros) / free}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", help="placed DEF")
    parser.add_argument("--lef", action="append", required=True, help="LEF file (repeat)")
    parser.add_argument("--partition", action="append", default=[], help="master of a hardened partition")
    args = parser.parse_args()
    masters, sites = read_lef(args.lef)
    figures = utilization(read_def(args.def_file), masters, sites, args.partition)
    for key, value in figures.items():
        print(f"{key} {value:.4f}" if key == "utilization" else f"{key} {value:.1f}")


if __name__ == "__main__":
    main()
