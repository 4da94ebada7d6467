#!/usr/bin/env python3
"""Holds a placed level and the flow's settings to the floorplan and scan targets."""

import argparse
import fnmatch
import glob
import math
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import utilization as layout

# TARGETS
UTILIZATION = 0.54
UTILIZATION_TOLERANCE = 0.02
TOP_ASPECT = 2.3
ASPECT_TOLERANCE = 0.01                  # share of the ratio
CHANNEL_MAX_UM = 12.0
TOP_SIGNAL_LAYER = {"mvp_table": 6, "mvp_top": 7}
TOP_SUPPLY_LAYER = {"mvp_table": 6, "mvp_top": 9}
PARTITION_PLACES = {"u_table0": ("NW", "R0"), "u_table1": ("SW", "MX"),
                    "u_table2": ("NE", "MY"), "u_table3": ("SE", "R180")}
SCAN_DOMAINS = {"mvp_table": {"core_clk": [0, 1, 2, 3]},
                "mvp_top": {"core_clk": [4, 5, 6], "ring_clk": [7]}}
PARTITION_CHAINS = {"mvp_table": [], "mvp_top": [0, 1, 2, 3]}
SCAN_ENABLE_FANOUT = 64
EPSILON = 0.005

CLOCK_PASSING = ("BUF", "INV", "HB", "CKINV")


def layer_number(name):
    match = re.fullmatch(r"M(\d+)", name)
    if not match:
        raise ValueError(f"layer {name} is not a metal layer")
    return int(match.group(1))


def read_settings(paths):
    """The 'set NAME VALUE' lines of the flow's settings files, braces taken off."""
    settings = {}
    for path in paths:
        with open(path) as source:
            for number, line in enumerate(source, 1):
                line = line.split(";#")[0].strip()
                if not line or line.startswith("#"):
                    continue
                match = re.fullmatch(r"set\s+(\w+)\s+(.+)", line)
                if not match:
                    raise ValueError(f"{path}:{number}: not a setting: {line}")
                value = match.group(2).strip()
                if value.startswith("{") and value.endswith("}"):
                    value = value[1:-1]
                settings[match.group(1)] = value
    return settings


def tcl_dict(text):
    """A flat Tcl list of key and value, where values may be braced lists."""
    words = re.findall(r"\{[^}]*\}|\S+", text)
    return {key: value.strip("{}").split() for key, value in zip(words[0::2], words[1::2])}


class Report:
    def __init__(self):
        self.failures = []

    def check(self, key, passed, message):
        print(f"{'PASS' if passed else 'FAIL'} {key}: {message}")
        if not passed:
            self.failures.append(key)


class Placed:
    """The placed design with its masters and connectivity."""

    def __init__(self, design, masters, sites):
        self.design = design
        self.masters = masters
        self.sites = sites
        for name, (master, status, *_) in design.components.items():
            if master not in masters:
                raise ValueError(f"component {name} has master {master}, which no LEF defines")
        self.pin_net = {}
        self.port_net = {}
        for net, connections in design.nets.items():
            for component, pin in connections:
                if component == "PIN":
                    self.port_net[pin] = net
                else:
                    self.pin_net[(component, pin)] = net
        self.driver = {}
        for net, connections in design.nets.items():
            for component, pin in connections:
                if component == "PIN":
                    if design.pins.get(pin, {}).get("direction") == "INPUT":
                        self.driver[net] = ("PIN", pin)
                elif self.direction(component, pin) == "OUTPUT":
                    self.driver[net] = (component, pin)

    def master(self, component):
        return self.masters[self.design.components[component][0]]

    def direction(self, component, pin):
        pins = self.master(component).pins
        if pin not in pins:
            raise ValueError(f"{component} has no pin {pin} in its LEF")
        return pins[pin]["direction"]

    def box(self, component):
        return layout.component_box(self.design, self.masters, component)

    def orientation(self, component):
        return layout.ORIENTATIONS[self.design.components[component][4]]

    def kind(self, component):
        return self.master(component).kind

    def inputs(self, component):
        return [pin for pin, data in self.master(component).pins.items()
                if data["direction"] == "INPUT" and data["use"] not in ("POWER", "GROUND")]

    def reach(self, net, scan_flops, partitions, chain):
        """Scan inputs and scan_out ports that a net reaches directly or through buffers and inverters."""
        nexts, ends, queue, visited = [], [], [net], set()
        while queue:
            net = queue.pop()
            if net in visited:
                continue
            visited.add(net)
            for component, pin in self.design.nets[net]:
                if component == "PIN":
                    if pin == f"scan_out[{chain}]":
                        ends.append(pin)
                elif (component in scan_flops and pin == "SI") or (component in partitions and pin == f"scan_in[{chain}]"):
                    nexts.append(component)
                elif self.master(component).name.startswith(("BUF", "INV", "HB")) and self.direction(component, pin) == "INPUT":
                    for out, data in self.master(component).pins.items():
                        if data["direction"] == "OUTPUT" and (component, out) in self.pin_net:
                            queue.append(self.pin_net[(component, out)])
        return nexts, ends

    def trace(self, component, pin, passing):
        """The port behind a pin, through cells whose master starts with one of passing; with
        the number of inverters on the way, or None where something else drives it."""
        inverters = 0
        for depth in range(64):
            net = self.pin_net.get((component, pin))
            if net is None or net not in self.driver:
                return None, inverters
            component, out = self.driver[net]
            if component == "PIN":
                return out, inverters
            name = self.master(component).name
            if name.startswith("ICG"):
                pin = "CLK"
                continue
            if not name.startswith(passing):
                return None, inverters
            if "INV" in name:
                inverters += 1
            ins = self.inputs(component)
            if len(ins) != 1:
                return None, inverters
            pin = ins[0]
        return None, inverters


def pin_edge_of_master(master):
    """Side of the master (left or right in its own frame) that holds its signal pins."""
    xs = [(shape[1] + shape[3]) / 2 for data in master.pins.values() if data["use"] not in ("POWER", "GROUND")
          for shape in data["shapes"]]
    if not xs:
        raise ValueError(f"{master.name} has no signal pin shapes")
    return "left" if sum(xs) / len(xs) < master.width / 2 else "right"


def pin_side(placed, component):
    side = pin_edge_of_master(placed.master(component))
    if placed.orientation(component) in ("MY", "R180"):
        side = "right" if side == "left" else "left"
    return side


# SETTINGS
def check_settings(report, level, settings, pins):
    report.check("settings/utilization", math.isclose(float(settings["utilization"]), UTILIZATION),
                 f"flow aims at {settings['utilization']}, target {UTILIZATION}")
    report.check("settings/aspect", math.isclose(float(settings["top_aspect"]), TOP_ASPECT),
                 f"flow sets {settings['top_aspect']}, target {TOP_ASPECT}")
    report.check("settings/channel", float(settings["channel_max"]) <= CHANNEL_MAX_UM,
                 f"flow allows {settings['channel_max']} um, target at most {CHANNEL_MAX_UM} um")
    for key in ("signal_layers", "clock_layers"):
        low, high = (layer_number(name) for name in settings[key].split("-"))
        report.check(f"settings/{key}", 1 <= low <= high <= TOP_SIGNAL_LAYER[level],
                     f"{settings[key]}, at most M{TOP_SIGNAL_LAYER[level]}")
    domains = {domain: [int(chain) for chain in chains] for domain, chains in tcl_dict(settings["scan_domains"]).items()}
    report.check("settings/scan_domains", domains == SCAN_DOMAINS[level], f"{domains}")
    chains = [int(chain) for chain in settings.get("partition_chains", "").split()]
    report.check("settings/partition_chains", chains == PARTITION_CHAINS[level], f"{chains}")
    if level == "mvp_table":
        report.check("settings/block_pin_layer", layer_number(settings["block_pin_layer"]) <= TOP_SIGNAL_LAYER[level],
                     settings["block_pin_layer"])
    else:
        layers = sorted({layer for edge, layer, port in pins})
        report.check("settings/pin_layers", all(layer_number(layer) <= TOP_SIGNAL_LAYER[level] for layer in layers),
                     f"pin file uses {', '.join(layers)}")


# UTILIZATION AND OUTLINE
def check_outline(report, level, settings, placed, partition):
    design = placed.design
    figures = layout.utilization(design, placed.masters, placed.sites, [partition] if partition else [])
    value = figures["utilization"]
    report.check("utilization", abs(value - UTILIZATION) <= UTILIZATION_TOLERANCE + 1e-9,
                 f"{100 * value:.1f}% (cells {figures['cells_um2']:.0f} um2, macros {figures['macros_um2']:.0f} um2, "
                 f"core {figures['core_um2']:.0f} um2 less partitions {figures['partitions_um2']:.0f} um2), "
                 f"target {100 * UTILIZATION:.0f} +- {100 * UTILIZATION_TOLERANCE:.0f}")
    x0, y0, x1, y1 = design.die
    core = layout.core_box(design, placed.sites)
    margins = (core[0] - x0, core[1] - y0, x1 - core[2], y1 - core[3])
    margin_x, margin_y = float(settings["core_margin_x"]), float(settings["core_margin_y"])
    site = max(width for width, height in placed.sites.values())
    report.check("outline/core", abs(margins[0] - margin_x) < EPSILON and abs(margins[1] - margin_y) < EPSILON
                 and margins[2] >= margin_x - EPSILON and margins[3] >= margin_y - EPSILON,
                 "core margins " + " ".join(f"{margin:.3f}" for margin in margins) + f" um, settings {margin_x} and {margin_y}")
    if level == "mvp_top":
        ratio = (x1 - x0) / (y1 - y0)
        report.check("outline/aspect", abs(ratio / TOP_ASPECT - 1) <= ASPECT_TOLERANCE,
                     f"die {x1 - x0:.3f} x {y1 - y0:.3f} um, {ratio:.3f} to 1 with the long edge north, target {TOP_ASPECT}")


def partition_corners(placed, partition):
    design = placed.design
    middle_x = (design.die[0] + design.die[2]) / 2
    middle_y = (design.die[1] + design.die[3]) / 2
    corners = {}
    for name, (master, *_) in design.components.items():
        if master == partition:
            box = placed.box(name)
            corner = ("N" if (box[1] + box[3]) / 2 > middle_y else "S") + ("W" if (box[0] + box[2]) / 2 < middle_x else "E")
            corners[name] = (corner, box)
    return corners


def spine_minimum(placed, settings):
    return placed.masters["fakeram_256x64"].height + 2 * float(settings["macro_halo"])


def check_partitions(report, settings, placed, partition):
    corners = partition_corners(placed, partition)
    report.check("partitions/count", sorted(corners) == sorted(PARTITION_PLACES),
                 f"{', '.join(sorted(corners))} of {partition}")
    for name, (corner, orientation) in PARTITION_PLACES.items():
        if name in corners:
            placed_corner = corners[name][0]
            placed_orientation = placed.orientation(name)
            report.check(f"partitions/{name}", placed_corner == corner and placed_orientation == orientation,
                         f"{placed_corner} {placed_orientation}, planned {corner} {orientation}")
    # Pins of every copy on the top's tracks, mirrored copies too.
    off_track = []
    for name in corners:
        master = placed.master(name)
        box = placed.box(name)
        mirrored = placed.orientation(name) in ("MY", "R180")
        for pin, data in master.pins.items():
            for layer, x0, y0, x1, y1 in data["shapes"]:
                if data["use"] in ("POWER", "GROUND") or (layer, "X") not in placed.design.tracks:
                    continue
                start, step = placed.design.tracks[(layer, "X")]
                center = box[2] - (x0 + x1) / 2 if mirrored else box[0] + (x0 + x1) / 2
                if abs((center - start) / step - round((center - start) / step)) * step > EPSILON:
                    off_track.append(f"{name}/{pin} at x {center:.3f} on {layer}")
    report.check("partitions/tracks", not off_track, f"{len(off_track)} partition pins off the top's tracks"
                 + (f", such as {off_track[0]}" if off_track else ""))

    by_corner = {corner: box for corner, box in corners.values()}
    if len(by_corner) != 4:
        report.check("partitions/channel", False, "partitions do not take the four corners")
        return
    for row in ("N", "S"):
        channel = by_corner[row + "E"][0] - by_corner[row + "W"][2]
        report.check(f"partitions/channel_{row.lower()}", float(settings["channel_min"]) - EPSILON <= channel <= CHANNEL_MAX_UM + EPSILON,
                     f"{channel:.3f} um, at most {CHANNEL_MAX_UM}")
    spine = min(by_corner["NW"][1], by_corner["NE"][1]) - max(by_corner["SW"][3], by_corner["SE"][3])
    report.check("partitions/spine", spine >= spine_minimum(placed, settings) - EPSILON,
                 f"{spine:.3f} um, at least {spine_minimum(placed, settings):.2f} for the macros")


# KEEP-OUTS AND MACROS
def check_macros(report, level, settings, placed, partition):
    design = placed.design
    halo = float(settings["macro_halo"])
    channel = float(settings["macro_pin_channel"])
    core = layout.core_box(design, placed.sites)
    blocks = [name for name in design.components if placed.kind(name) == "BLOCK"]
    macros = [name for name in blocks if design.components[name][0] != partition]

    fenced = [(name, placed.box(name)) for name in blocks]
    intruders = []
    for name, (master, status, x, y, orientation) in design.components.items():
        if placed.kind(name) == "BLOCK":
            continue
        cell = placed.box(name)
        for block, outline in fenced:
            keepout = (outline[0] - halo + EPSILON, outline[1] - halo + EPSILON,
                       outline[2] + halo - EPSILON, outline[3] + halo - EPSILON)
            if layout.overlap(cell, keepout) > 0:
                intruders.append(f"{name} by {block}")
    report.check("keepout/cells", not intruders,
                 f"{len(intruders)} cells within {halo} um of a macro or partition" + (f", such as {intruders[0]}" if intruders else ""))

    overlaps = [f"{a} and {b}" for index, (a, box_a) in enumerate(fenced) for b, box_b in fenced[index + 1:]
                if layout.overlap(box_a, box_b) > EPSILON]
    report.check("keepout/macros", not overlaps, f"{len(overlaps)} overlapping pairs" + (f", such as {overlaps[0]}" if overlaps else ""))

    outside = [name for name, box in fenced if box[0] < core[0] - EPSILON or box[2] > core[2] + EPSILON
               or box[1] < core[1] - EPSILON or box[3] > core[3] + EPSILON]
    report.check("macros/inside", not outside, f"{len(outside)} outside the core" + (f", such as {outside[0]}" if outside else ""))

    # Pins face a logic channel: no macro and no core edge closer than the channel on the pin side.
    blocked = []
    for name in macros:
        if placed.orientation(name) not in ("R0", "MY"):
            blocked.append(f"{name} is {placed.orientation(name)}")
            continue
        box = placed.box(name)
        side = pin_side(placed, name)
        if side == "left":
            reach = (box[0] - channel + EPSILON, box[1], box[0], box[3])
            edge_room = box[0] - core[0]
        else:
            reach = (box[2], box[1], box[2] + channel - EPSILON, box[3])
            edge_room = core[2] - box[2]
        neighbours = [other for other, outline in fenced if other != name and layout.overlap(reach, outline) > 0]
        if neighbours or edge_room < channel - EPSILON:
            blocked.append(f"{name} pins {side}, facing {neighbours[0] if neighbours else 'the core edge'}")
    report.check("macros/pins", not blocked, f"{len(macros) - len(blocked)} of {len(macros)} macros in R0 or MY with "
                 f"{channel} um of logic on their pin side" + (f"; {blocked[0]}" if blocked else ""))

    if level == "mvp_table":
        away = [name for name in macros if abs(placed.box(name)[3] - core[3]) > float(settings["track_grid"]) + EPSILON]
        report.check("macros/edge", not away, f"{len(macros) - len(away)} of {len(macros)} macros along the north edge")
    else:
        middle = (core[0] + core[2]) / 2
        trainer = middle + float(settings["trainer_width"])
        base = [name for name in macros if design.components[name][0] == "fakeram_256x64"]
        window = [name for name in macros if design.components[name][0] == "fakeregfile_64x64"]
        report.check("macros/base_table", base and all(placed.box(name)[2] <= middle + EPSILON for name in base),
                     f"{len(base)} base-table macros west of the middle at {middle:.2f} um")
        report.check("macros/window", window and all(placed.box(name)[0] >= trainer - EPSILON for name in window),
                     f"{len(window)} window macros east of {trainer:.2f} um, the middle and the trainer's room")
        between = [name for name in macros if placed.box(name)[2] > middle + EPSILON and placed.box(name)[0] < trainer - EPSILON]
        report.check("macros/trainer", not between, f"{len(between)} macros between the middle and the trainer")


# PINS
def pin_center(pin):
    shapes = pin["shapes"]
    if not shapes or pin["x"] is None:
        raise ValueError("pin without a shape or place")
    layer, x0, y0, x1, y1 = shapes[0]
    return layer, pin["x"] + (x0 + x1) / 2, pin["y"] + (y0 + y1) / 2


def on_edge(design, x, y, edge, tolerance=0.2):
    x0, y0, x1, y1 = design.die
    return {"north": abs(y - y1) < tolerance, "south": abs(y - y0) < tolerance,
            "west": abs(x - x0) < tolerance, "east": abs(x - x1) < tolerance}[edge]


def check_pins(report, level, settings, placed, pins, partition):
    design = placed.design
    supply = {name: pin for name, pin in design.pins.items() if pin["use"] in ("POWER", "GROUND")}
    signal = {name: pin for name, pin in design.pins.items() if name not in supply}
    supply_layers = {shape[0] for pin in supply.values() for shape in pin["shapes"]}
    wanted = {"mvp_table": {"M6"}, "mvp_top": {"M9"}}[level]
    report.check("pins/supply", bool(supply) and supply_layers == wanted, f"supply pins on {', '.join(sorted(supply_layers)) or 'nothing'}, planned {', '.join(wanted)}")

    if level == "mvp_table":
        edge, end, layer = settings["port_edge"], settings["port_end"], settings["block_pin_layer"]
        middle = (design.die[0] + design.die[2]) / 2
        wrong = []
        for name, pin in signal.items():
            pin_layer, x, y = pin_center(pin)
            if pin_layer != layer or not on_edge(design, x, y, edge) or ((x > middle) != (end == "east")):
                wrong.append(f"{name} on {pin_layer} at ({x:.2f}, {y:.2f})")
        report.check("pins/ports", not wrong, f"{len(signal) - len(wrong)} of {len(signal)} ports on {layer} at the {end} end of the {edge} edge"
                     + (f"; {wrong[0]}" if wrong else ""))
        return

    check_pin_order(report, design, pins)
    corners = partition_corners(placed, partition)
    boxes = {corner: box for corner, box in corners.values()}
    spine = (max(boxes["SW"][3], boxes["SE"][3]), min(boxes["NW"][1], boxes["NE"][1])) if len(boxes) == 4 else (0, 0)
    west = [port for edge, layer, port in pins if edge == "west" and port in signal]
    outside = [port for port in west if not spine[0] <= pin_center(signal[port])[2] <= spine[1]]
    report.check("pins/spine", bool(west) and not outside,
                 f"{len(west) - len(outside)} of {len(west)} west pins within the spine, y {spine[0]:.2f} to {spine[1]:.2f} um"
                 + (f"; not {outside[0]}" if outside else ""))


def check_pin_order(report, design, pins):
    """Top ports on the pin file's edge and layer, in its order: west to east, south to north."""
    signal = {name: pin for name, pin in design.pins.items() if pin["use"] not in ("POWER", "GROUND")}
    listed = [port for edge, layer, port in pins]
    missing = sorted(set(signal) - set(listed))
    unknown = sorted(set(listed) - set(signal))
    report.check("pins/listed", bool(listed) and not missing and not unknown,
                 f"{len(listed)} ports in the pin file, {len(signal)} in the design" + (f"; not listed: {missing[0]}" if missing else "")
                 + (f"; not in the design: {unknown[0]}" if unknown else ""))
    wrong = []
    previous = {}
    for edge, layer, port in pins:
        if port not in signal:
            continue
        pin_layer, x, y = pin_center(signal[port])
        along = x if edge in ("north", "south") else y
        if pin_layer != layer or not on_edge(design, x, y, edge):
            wrong.append(f"{port} on {pin_layer} at ({x:.3f}, {y:.3f}), listed {edge} {layer}")
        elif edge in previous and along <= previous[edge][1]:
            wrong.append(f"{port} at {along:.3f} um, not past {previous[edge][0]} at {previous[edge][1]:.3f} um on the {edge} edge")
        previous[edge] = (port, along)
    report.check("pins/order", bool(listed) and not wrong,
                 f"{len(listed) - len(wrong)} of {len(listed)} pins on their edge and layer, in the file's order"
                 + (f"; {wrong[0]}" if wrong else ""))


# ROUTING LAYERS
def check_layers(report, level, placed, partition):
    design = placed.design
    high = {net: max(layer_number(layer) for layer in layers if layer.startswith("M")) for net, layers in design.special.items() if layers}
    report.check("layers/supply", bool(high) and all(value <= TOP_SUPPLY_LAYER[level] for value in high.values()),
                 ", ".join(f"{net} up to M{value}" for net, value in sorted(high.items())) + f", at most M{TOP_SUPPLY_LAYER[level]}")
    pin_layers = {shape[0] for pin in design.pins.values() if pin["use"] not in ("POWER", "GROUND") for shape in pin["shapes"]}
    report.check("layers/pins", all(layer_number(layer) <= TOP_SIGNAL_LAYER[level] for layer in pin_layers),
                 f"signal pins on {', '.join(sorted(pin_layers))}")
    if partition:
        master = placed.masters[partition]
        layers = {shape[0] for data in master.pins.values() for shape in data["shapes"]}
        report.check("layers/partition", all(layer_number(layer) <= TOP_SIGNAL_LAYER["mvp_table"] for layer in layers),
                     f"{partition} pins on {', '.join(sorted(layers))}")


# SCAN
def check_scan(report, level, settings, placed, partition):
    design = placed.design
    sync_patterns = settings["sync_flop_masters"].split()
    scan_flops = set()
    unscanned = []
    for name, (master, *_) in design.components.items():
        if master.startswith("SDF"):
            scan_flops.add(name)
        elif re.match(r"(DFF|DHL|DLL)", master) and not any(fnmatch.fnmatch(master, pattern) for pattern in sync_patterns):
            unscanned.append(f"{name} ({master})")
    report.check("scan/flops", bool(scan_flops) and not unscanned,
                 f"{len(scan_flops)} scan flops, {len(unscanned)} flops without scan" + (f", such as {unscanned[0]}" if unscanned else ""))

    partitions = {name for name, (master, *_) in design.components.items() if master == partition}
    chains = {chain: domain for domain, numbers in SCAN_DOMAINS[level].items() for chain in numbers}
    chains.update({chain: "partitions" for chain in PARTITION_CHAINS[level]})
    seen = {}
    clocks = {}
    for chain in sorted(chains):
        elements = []
        net = placed.port_net.get(f"scan_in[{chain}]")
        problem = "" if net else "scan_in has no net"
        while net and not problem:
            nexts, ends = placed.reach(net, scan_flops, partitions, chain)
            if len(nexts) > 1:
                problem = f"net {net} forks into {len(nexts)} scan inputs"
            elif not nexts:
                if not ends:
                    problem = f"net {net} ends without scan_out[{chain}]"
                break
            else:
                component = nexts[0]
                key = (component, chain) if component in partitions else component
                if key in seen:
                    problem = f"{component} is in chains {seen[key]} and {chain}"
                    break
                seen[key] = chain
                elements.append(component)
                output = "QN" if component in scan_flops else f"scan_out[{chain}]"
                net = placed.pin_net.get((component, output))
                if net is None:
                    problem = f"{component} {output} is not connected"
        flops = [element for element in elements if element in scan_flops]
        blocks = [element for element in elements if element in partitions]
        sources = set()
        for flop in flops:
            if flop not in clocks:
                clocks[flop] = placed.trace(flop, "CLK", CLOCK_PASSING)[0]
            sources.add(clocks[flop])
        expected = chains[chain]
        if expected == "partitions":
            good = not problem and not flops and sorted(blocks) == sorted(partitions) and len(partitions) == 4
            detail = f"through {', '.join(blocks)}"
        else:
            good = not problem and not blocks and bool(flops) and sources == {expected}
            detail = f"{len(flops)} flops on {', '.join(str(source) for source in sorted(sources, key=str)) or 'no clock'}"
        report.check(f"scan/chain{chain}", good, detail + (f"; {problem}" if problem else "") + f", planned {expected}")
    missing = sorted(scan_flops - set(seen))
    report.check("scan/stitched", not missing, f"{len(scan_flops) - len(missing)} of {len(scan_flops)} scan flops in a chain"
                 + (f", not {missing[0]}" if missing else ""))

    # Scan enable reaches every SE pin through buffers alone, with no inversion.
    loads = [(name, "SE") for name in design.components if name in scan_flops or placed.master(name).name.startswith("ICG")]
    loads += [(name, "scan_en") for name in partitions]
    bad = []
    for component, pin in loads:
        source, inverters = placed.trace(component, pin, ("BUF", "INV", "HB"))
        if source != "scan_en" or inverters % 2:
            bad.append(f"{component}/{pin} from {source} through {inverters} inverters")
    fanout = len([connection for connection in design.nets.get(placed.port_net.get("scan_en", ""), []) if connection[0] != "PIN"])
    report.check("scan/enable", not bad and 0 < fanout <= SCAN_ENABLE_FANOUT,
                 f"{len(loads) - len(bad)} of {len(loads)} scan enables from scan_en, port fanout {fanout} (at most {SCAN_ENABLE_FANOUT})"
                 + (f"; {bad[0]}" if bad else ""))


# CLOCK GATES
def check_clock_gates(report, settings, placed):
    design = placed.design
    reach = float(settings["clock_gate_reach"])
    far = []
    gates = [name for name, (master, *_) in design.components.items() if fnmatch.fnmatch(master, settings["clock_gate_master"])]
    for gate in gates:
        net = placed.pin_net.get((gate, "GCLK"))
        loads = [component for component, pin in design.nets.get(net, []) if component not in ("PIN", gate)]
        if not loads:
            far.append(f"{gate} drives nothing")
            continue
        boxes = [placed.box(load) for load in loads]
        x0 = min(box[0] for box in boxes) - reach
        y0 = min(box[1] for box in boxes) - reach
        x1 = max(box[2] for box in boxes) + reach
        y1 = max(box[3] for box in boxes) + reach
        gate_box = placed.box(gate)
        if layout.overlap(gate_box, (x0, y0, x1, y1)) <= 0:
            far.append(f"{gate} lies over {reach} um from its registers")
    report.check("clock_gates", not far, f"{len(gates) - len(far)} of {len(gates)} clock gates within {reach} um of their registers"
                 + (f"; {far[0]}" if far else ""))


def read_pins(path):
    pins = []
    with open(path) as source:
        for number, line in enumerate(source, 1):
            if line.startswith("#") or not line.strip():
                continue
            words = line.split()
            if len(words) != 3 or words[0] not in ("north", "south", "east", "west"):
                raise ValueError(f"{path}:{number}: not a pin line: {line.strip()}")
            pins.append(tuple(words))
    return pins


def finish(report):
    if report.failures:
        print(f"check_placed: FAIL, {len(report.failures)} checks: {', '.join(report.failures)}")
        sys.exit(1)
    print("check_placed: PASS")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", choices=("mvp_table", "mvp_top"), required=True)
    parser.add_argument("--def", dest="def_file", required=True, help="placed DEF")
    parser.add_argument("--kit", help="kit folder, whose lef/ and macros/ LEF files are read")
    parser.add_argument("--lef", action="append", default=[], help="further LEF file (repeat)")
    parser.add_argument("--flow", default="flow", help="folder of the flow's settings")
    parser.add_argument("--pins", default="flow/pins/mvp_top.pins", help="pin file of the top")
    parser.add_argument("--pins-only", action="store_true", help="hold only the top's pins to the pin file")
    args = parser.parse_args()

    # The routed top's pins need neither LEF nor settings.
    if args.pins_only:
        if args.level != "mvp_top":
            sys.exit("check_placed: --pins-only checks the top")
        design = layout.read_def(args.def_file)
        if design.name != args.level:
            sys.exit(f"check_placed: {args.def_file} holds {design.name}, not {args.level}")
        report = Report()
        check_pin_order(report, design, read_pins(args.pins))
        finish(report)
        return

    lefs = list(args.lef)
    if args.kit:
        lefs = sorted(glob.glob(os.path.join(args.kit, "lef", "*.lef"))) + sorted(glob.glob(os.path.join(args.kit, "macros", "*.lef"))) + lefs
    if not lefs:
        sys.exit("check_placed: no LEF given")
    settings = read_settings([os.path.join(args.flow, "common", "settings.tcl"), os.path.join(args.flow, args.level, "settings.tcl")])
    pins = read_pins(args.pins) if args.level == "mvp_top" else []
    partition = settings.get("partition") if args.level == "mvp_top" else None

    masters, sites = layout.read_lef(lefs)
    placed = Placed(layout.read_def(args.def_file), masters, sites)
    if placed.design.name != args.level:
        sys.exit(f"check_placed: {args.def_file} holds {placed.design.name}, not {args.level}")
    unplaced = [name for name, (master, status, *_) in placed.design.components.items() if status == "UNPLACED"]
    report = Report()
    report.check("placed", not unplaced, f"{len(placed.design.components) - len(unplaced)} of {len(placed.design.components)} components placed")

    check_settings(report, args.level, settings, pins)
    check_outline(report, args.level, settings, placed, partition)
    if partition:
        check_partitions(report, settings, placed, partition)
    check_macros(report, args.level, settings, placed, partition)
    check_pins(report, args.level, settings, placed, pins, partition)
    check_layers(report, args.level, placed, partition)
    check_scan(report, args.level, settings, placed, partition)
    check_clock_gates(report, settings, placed)

    finish(report)


if __name__ == "__main__":
    main()
