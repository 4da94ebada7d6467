#!/usr/bin/env python3
import argparse
import random
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<attribute>\(\*.*?\*\))
  | (?P<escaped>\\\S+)
  | (?P<name>[A-Za-z_][\w$]*)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d[\d_]*)
  | (?P<symbol>[()\[\]{};:,.=])
""", re.VERBOSE | re.DOTALL)
SIMPLE_NAME = re.compile(r"[A-Za-z_][\w$]*\Z")
LIBERTY = re.compile(r"""^[ \t]*(?:
    (?P<group>cell|pin)[ \t]*\([ \t]*"?(?P<name>[^")\s]+)"?[ \t]*\)
  | direction[ \t]*:[ \t]*"?(?P<direction>\w+)
  | function[ \t]*:[ \t]*"(?P<function>[^"]*)"
)""", re.VERBOSE | re.MULTILINE)
PHYSICAL_ONLY = ("TAPCELL", "FILLER", "DECAP")
CONSTANT_BITS = ("1'b0", "1'b1", "1'bx", "1'bz")


class NetlistError(Exception):
    pass


# NETLIST READER
# The placed netlists are flat structural Verilog: port and wire declarations, assigns of one
# net to another, and instances with named connections.

class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.port_order = []
        self.buses = {}
        self.instances = []
        self.assigns = []

    def port_bits(self, port):
        direction, bounds = self.ports[port]
        return [port] if bounds is None else [f"{port}[{index}]" for index in span(*bounds)]


def span(msb, lsb):
    step = -1 if msb >= lsb else 1
    return list(range(msb, lsb + step, step))


def net_name(kind, value):
    if kind == "escaped":
        plain = value[1:]
        return plain if SIMPLE_NAME.match(plain) else value
    return value


def instance_name(value):
    return value[1:] if value.startswith("\\") else value


def constant_bits(text):
    width, _, rest = text.partition("'")
    base, digits = rest[0].lower(), rest[1:].replace("_", "").lower()
    if not width:
        raise NetlistError(f"unsized constant {text}")
    width = int(width)
    if base == "b":
        bits = digits
    elif base == "h":
        bits = "".join(digit if digit in "xz" else format(int(digit, 16), "04b") for digit in digits)
    elif base == "d" and digits.isdigit():
        bits = format(int(digits), "b")
    else:
        raise NetlistError(f"unsupported constant {text}")
    bits = bits[-width:].rjust(width, "0")
    return [f"1'b{bit}" for bit in bits]


class Reader:
    def __init__(self, path):
        self.path = path
        text = path.read_text()
        self.items = []
        position = 0
        line = 1
        for match in TOKEN.finditer(text):
            if match.start() != position:
                raise NetlistError(f"{path}:{line}: unreadable text {text[position:position + 30]!r}")
            kind = match.lastgroup
            if kind in ("escaped", "name", "number", "symbol"):
                self.items.append((kind, match.group(kind), line))
            line += match.group(0).count("\n")
            position = match.end()
        if position != len(text):
            raise NetlistError(f"{path}:{line}: unreadable text {text[position:position + 30]!r}")
        self.index = 0

    def peek(self):
        if self.index >= len(self.items):
            raise NetlistError(f"{self.path}: the netlist ends inside a statement")
        return self.items[self.index]

    def take(self, expected=None):
        item = self.peek()
        if expected is not None and item[1] != expected:
            raise NetlistError(f"{self.path}:{item[2]}: expected {expected!r}, found {item[1]!r}")
        self.index += 1
        return item

    def number(self):
        kind, value, line = self.take()
        if kind != "number" or not value.isdigit():
            raise NetlistError(f"{self.path}:{line}: expected a number, found {value!r}")
        return int(value)

    def bounds(self):
        if self.peek()[1] != "[":
            return None
        self.take("[")
        msb = self.number()
        self.take(":")
        lsb = self.number()
        self.take("]")
        return msb, lsb

    def expression(self, module):
        kind, value, line = self.take()
        if value == "{":
            bits = self.expression(module)
            while self.peek()[1] == ",":
                self.take(",")
                bits += self.expression(module)
            self.take("}")
            return bits
        if kind == "number":
            return constant_bits(value)
        if kind not in ("name", "escaped"):
            raise NetlistError(f"{self.path}:{line}: unexpected {value!r} in a connection")
        name = net_name(kind, value)
        if self.peek()[1] == "[":
            self.take("[")
            msb = self.number()
            lsb = msb
            if self.peek()[1] == ":":
                self.take(":")
                lsb = self.number()
            self.take("]")
            return [f"{name}[{index}]" for index in span(msb, lsb)]
        if name in module.buses:
            return [f"{name}[{index}]" for index in span(*module.buses[name])]
        return [name]

    def declaration(self, module, keyword):
        bounds = self.bounds()
        while True:
            kind, value, line = self.take()
            if kind not in ("name", "escaped"):
                raise NetlistError(f"{self.path}:{line}: expected a name after {keyword}")
            name = net_name(kind, value)
            if bounds is not None:
                module.buses[name] = bounds
            if keyword in ("input", "output", "inout"):
                module.ports[name] = (keyword, bounds)
            if self.take()[1] == ";":
                return
            # a comma continues the list

    def instance(self, module, master):
        kind, value, line = self.take()
        if kind not in ("name", "escaped"):
            raise NetlistError(f"{self.path}:{line}: instance of {master} has no name")
        name = instance_name(value)
        self.take("(")
        pins = {}
        while self.peek()[1] != ")":
            self.take(".")
            pin = self.take()[1]
            self.take("(")
            pins[pin] = [] if self.peek()[1] == ")" else self.expression(module)
            self.take(")")
            if self.peek()[1] == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        module.instances.append((master, name, pins))

    def modules(self):
        found = {}
        while self.index < len(self.items):
            kind, value, line = self.take()
            if value != "module":
                raise NetlistError(f"{self.path}:{line}: expected 'module', found {value!r}")
            module = Module(self.take()[1])
            self.take("(")
            while self.peek()[1] != ")":
                module.port_order.append(net_name(*self.take()[:2]))
                if self.peek()[1] == ",":
                    self.take(",")
            self.take(")")
            self.take(";")
            while True:
                kind, value, line = self.take()
                if value == "endmodule":
                    break
                if value in ("input", "output", "inout", "wire"):
                    self.declaration(module, value)
                elif value == "assign":
                    left = self.expression(module)
                    self.take("=")
                    right = self.expression(module)
                    self.take(";")
                    if len(left) != len(right):
                        raise NetlistError(f"{self.path}:{line}: assign of unequal widths")
                    module.assigns.extend(zip(left, right))
                elif kind in ("name", "escaped"):
                    self.instance(module, value)
                else:
                    raise NetlistError(f"{self.path}:{line}: unexpected {value!r}")
            found[module.name] = module
        return found


def read_netlist(path):
    modules = Reader(path).modules()
    if len(modules) != 1:
        raise NetlistError(f"{path}: expected one flat module, found {len(modules)}")
    return next(iter(modules.values()))


# CELL PINS FROM THE LIBERTY

def liberty_pins(folder):
    cells = {}
    files = sorted(folder.glob("*.lib"))
    if not files:
        raise NetlistError(f"no Liberty files in {folder}")
    for path in files:
        cell = pin = None
        for match in LIBERTY.finditer(path.read_text(errors="replace")):
            if match.group("group") == "cell":
                cell = cells.setdefault(match.group("name"), {})
                pin = None
            elif match.group("group") == "pin" and cell is not None:
                pin = cell.setdefault(match.group("name"), {})
            elif pin is not None and match.group("direction"):
                pin["direction"] = match.group("direction")
            elif pin is not None and match.group("function") is not None:
                pin["function"] = match.group("function")
    return cells, files


def cell_kinds(cells):
    """Name the buffers and inverters, the only cells that a chain may pass between flops."""
    kinds = {}
    for name, pins in cells.items():
        inputs = [pin for pin, info in pins.items() if info.get("direction") == "input"]
        outputs = [pin for pin, info in pins.items() if info.get("direction") == "output"]
        if len(inputs) != 1 or len(outputs) != 1:
            continue
        function = pins[outputs[0]].get("function", "").replace(" ", "")
        while function.startswith("(") and function.endswith(")"):
            function = function[1:-1]
        if function == inputs[0]:
            kinds[name] = ("buffer", inputs[0], outputs[0])
        elif function in (f"!{inputs[0]}", f"{inputs[0]}'", f"!({inputs[0]})"):
            kinds[name] = ("inverter", inputs[0], outputs[0])
    return kinds


# CHAIN TRACE
# Each chain is followed back from its scan_out bit: through buffers and inverters, into a scan
# flop's QN and on from its SI, or into a partition's scan_out and on from its scan_in.

class Chain:
    def __init__(self):
        self.elements = []
        self.flops = 0
        self.inverted = False
        self.partitions = 0
        self.error = None


def output_pins(cells, partitions):
    outputs = {name: {pin for pin, info in pins.items() if info.get("direction") == "output"}
               for name, pins in cells.items()}
    for name, partition in partitions.items():
        module = partition["module"]
        outputs[name] = {bit for port, (direction, _) in module.ports.items() if direction == "output"
                         for bit in module.port_bits(port)}
    return outputs


def pin_bits(pins, master_ports, pin):
    """Map the bits of one pin's connection to the pin's own bit names."""
    bits = pins[pin]
    if master_ports is None or pin not in master_ports:
        return {pin: bits[0]} if len(bits) == 1 else {f"{pin}[{len(bits) - 1 - i}]": bit for i, bit in enumerate(bits)}
    direction, bounds = master_ports[pin]
    names = [pin] if bounds is None else [f"{pin}[{index}]" for index in span(*bounds)]
    if len(names) != len(bits):
        raise NetlistError(f"pin {pin} has {len(bits)} bits connected, expected {len(names)}")
    return dict(zip(names, bits))


def trace_chains(module, cells, kinds, partitions, chain_count):
    outputs = output_pins(cells, partitions)
    drivers = {}
    connected = {}
    for master, name, pins in module.instances:
        master_ports = partitions[master]["module"].ports if master in partitions else None
        bits = {}
        for pin in pins:
            if pins[pin]:
                bits.update(pin_bits(pins, master_ports, pin))
        connected[name] = (master, bits)
        for pin_bit, net in bits.items():
            if pin_bit in outputs.get(master, ()):
                if net in drivers and not net.startswith("1'b"):
                    raise NetlistError(f"net {net} has two drivers")
                drivers[net] = (name, pin_bit)
    aliases = dict(module.assigns)
    inputs = {bit for port, (direction, _) in module.ports.items() if direction == "input"
              for bit in module.port_bits(port)}

    chains = []
    for chain_index in range(chain_count):
        chain = Chain()
        net = f"scan_out[{chain_index}]"
        seen = set()
        reversed_elements = []
        while True:
            if net in seen:
                chain.error = f"the chain closes on itself at net {net}"
                break
            seen.add(net)
            if net in CONSTANT_BITS:
                where = reversed_elements[-1][0] if reversed_elements else f"scan_out[{chain_index}]"
                chain.error = f"the input of {where} is tied to {net}"
                break
            if net in aliases:
                net = aliases[net]
                continue
            if net in inputs:
                if net != f"scan_in[{chain_index}]":
                    chain.error = f"the chain starts at input {net}"
                break
            if net not in drivers:
                chain.error = f"net {net} has no driver"
                break
            name, pin = drivers[net]
            master, bits = connected[name]
            if master in kinds:
                kind, input_pin, _ = kinds[master]
                chain.inverted ^= kind == "inverter"
                net = bits.get(input_pin, "1'bz")
            elif master in partitions and pin.startswith("scan_out["):
                inner = int(pin[len("scan_out["):-1])
                traced = partitions[master]["chains"]
                if inner >= len(traced) or traced[inner].error:
                    chain.error = f"chain {inner} of partition {name} has no established length"
                    break
                reversed_elements.append((name, inner))
                chain.flops += traced[inner].flops
                chain.inverted ^= traced[inner].inverted
                chain.partitions += 1
                net = bits.get(f"scan_in[{inner}]", "1'bz")
            elif "SI" in bits or "SI" in cells.get(master, {}):
                if pin not in ("Q", "QN"):
                    chain.error = f"net {net} comes from pin {pin} of scan flop {name}"
                    break
                reversed_elements.append((name, None))
                chain.flops += 1
                chain.inverted ^= pin == "QN"
                net = bits.get("SI", "1'bz")
            else:
                chain.error = f"net {net} is driven by {master} {name} pin {pin}"
                break
        chain.elements = list(reversed(reversed_elements))
        chains.append(chain)
    return chains


# CHAIN LISTS

def read_chain_list(path, partition_masters):
    chains = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.strip():
            continue
        fields = line.split()
        if len(fields) != 3 or not fields[0].isdigit():
            raise NetlistError(f"{path}:{number}: unreadable line {line!r}")
        chain, domain, name = int(fields[0]), fields[1], fields[2].replace("\\", "")
        if domain in partition_masters:
            chains.setdefault(chain, []).append((name, chain, domain))
        else:
            chains.setdefault(chain, []).append((name, None, None))
    return chains


def compare_with_list(chain, listed):
    if listed is None:
        return "the chain list has no such chain"
    expected = [(name, inner) for name, inner, _ in listed]
    if chain.elements == expected:
        return None
    for position, (traced, named) in enumerate(zip(chain.elements, expected)):
        if traced != named:
            return f"element {position} is {traced[0]} in the netlist but {named[0]} in the list"
    return f"{len(chain.elements)} elements in the netlist, {len(expected)} in the list"


def listed_length(elements, partitions):
    """Count the flops of a listed chain, taking a partition's chain from its own list."""
    total = 0
    for name, inner, master in elements:
        total += 1 if master is None else len(partitions[master]["list"].get(inner, []))
    return total


# BAD INPUT
# A cut ties the SI pin of one listed flop low in the netlist copy, which breaks that chain there.

def cut_link(netlist, listed, chain, position):
    if chain not in listed or position >= len(listed[chain]) or listed[chain][position][2] is not None:
        raise NetlistError(f"chain {chain} has no flop at position {position}")
    name = listed[chain][position][0]
    text = netlist.read_text()
    escaped = re.escape(name) + r"\s*\(" if SIMPLE_NAME.match(name) else r"\\" + re.escape(name) + r"\s+\("
    match = re.search(r"^\s*\w+\s+" + escaped, text, re.MULTILINE)
    if not match:
        raise NetlistError(f"flop {name} not found in {netlist}")
    end = text.index(";", match.end())
    pin = re.compile(r"\.SI\(([^()]*)\)").search(text, match.end(), end)
    if not pin:
        raise NetlistError(f"flop {name} has no SI connection")
    netlist.write_text(text[:pin.start()] + ".SI(1'b0)" + text[pin.end():])
    return name


# SIMULATION

def cell_models(cells_folder, out, yosys):
    script = out / "cells.ys"
    lines = [f"read_liberty -ignore_miss_func {path.resolve()}" for path in sorted(cells_folder.glob("*.lib"))]
    # The Liberty gives the clock gates no function, so their own model stands in for them.
    lines += ["delete ICG*", f"write_verilog -noattr {(out / 'cells.v').resolve()}"]
    script.write_text("\n".join(lines) + "\n")
    result = subprocess.run([yosys, "-q", "-l", str(out / "cells.log"), str(script)],
                            capture_output=True, text=True)
    if result.returncode != 0:
        raise NetlistError(f"yosys could not write the cell models (see {out / 'cells.log'})")
    return out / "cells.v"


def physical_models(modules, known, out):
    """Write empty modules for physical-only cells, and refuse any other master without a model."""
    names = set()
    for module in modules:
        for master, name, pins in module.instances:
            if master in known or master in names:
                continue
            if master.startswith(PHYSICAL_ONLY) and not any(pins.values()):
                names.add(master)
            else:
                raise NetlistError(f"no simulation model for {master} (instance {name})")
    path = out / "physical.v"
    path.write_text("".join(f"module {name}();\nendmodule\n" for name in sorted(names)))
    return path


def write_harness(module, chain_count, cycles, clocks, out):
    lines = [
        "`timescale 1ns/1ps",
        "module scan_shift_harness;",
        "",
        "  logic clock = 1'b0;",
        f"  logic [{chain_count - 1}:0] pattern [{cycles}];",
        f"  logic [{chain_count - 1}:0] scan_in;",
        f"  wire [{chain_count - 1}:0] scan_out;",
        "  integer record;",
        "",
        f"  {module.name} dut (",
    ]
    connections = []
    for port in module.port_order:
        direction, bounds = module.ports[port]
        if port in ("scan_in", "scan_out"):
            connections.append(f"    .{port}({port})")
        elif direction != "input":
            connections.append(f"    .{port}()")
        elif port in clocks:
            connections.append(f"    .{port}(clock)")
        elif port == "scan_en" or port.endswith("_rst_n"):
            connections.append(f"    .{port}(1'b1)")
        else:
            connections.append(f"    .{port}('0)")
    lines.append(",\n".join(connections))
    lines += [
        "  );",
        "",
        "  initial begin",
        '    $readmemb("pattern.mem", pattern);',
        '    record = $fopen("scan_out.txt", "w");',
        f"    for (int cycle = 0; cycle < {cycles}; cycle++) begin",
        "      scan_in = pattern[cycle];",
        "      #5 clock = 1'b1;",
        "      #5 clock = 1'b0;",
        '      $fwrite(record, "%b\\n", scan_out);',
        "    end",
        "    $fclose(record);",
        "    $finish;",
        "  end",
        "",
        "endmodule",
    ]
    path = out / "harness.sv"
    path.write_text("\n".join(lines) + "\n")
    return path


def simulate(files, out, threads, seed, verilator):
    build = out / "obj"
    if build.exists():
        shutil.rmtree(build)
    # The model runs a few thousand cycles, so its C++ is built without optimization, which takes
    # most of the build time off a netlist of 100,000 cells.
    command = [verilator, "--binary", "--timing", "--timescale", "1ns/1ps", "--top-module", "scan_shift_harness",
               "--x-assign", "unique", "--x-initial", "unique", "-j", str(threads),
               "-MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN", "-Wno-UNOPTFLAT",
               "--Mdir", str(build)] + [str(path.resolve()) for path in files]
    start = time.time()
    with open(out / "compile.log", "w") as log:
        if subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode != 0:
            raise NetlistError(f"the simulation did not compile (see {out / 'compile.log'})")
    compiled = time.time()
    with open(out / "run.log", "w") as log:
        run = subprocess.run([str((build / "Vscan_shift_harness").resolve()), "+verilator+rand+reset+2",
                              f"+verilator+seed+{seed}"], cwd=out, stdout=log, stderr=subprocess.STDOUT)
    if run.returncode != 0:
        raise NetlistError(f"the simulation stopped with status {run.returncode} (see {out / 'run.log'})")
    return compiled - start, time.time() - compiled


def judge_shift(pattern, record, length, inverted):
    """Return (passed, what came out) for one chain's pattern and recorded output."""
    flip = {"0": "1", "1": "0"}
    expected = "".join(flip[bit] for bit in pattern) if inverted else pattern
    if length is not None and 0 < length <= len(record):
        tail = record[length - 1:]
        if tail == expected[:len(tail)]:
            return True, f"returned after {length} shifts"
    # Locate the last stretch of output in the pattern, either way up, to say what came out.
    window = record[-min(256, len(record) // 2):]
    for polarity, text in (("", pattern), ("inverted ", "".join(flip[bit] for bit in pattern))):
        start = text.find(window)
        if start >= 0:
            return False, f"the pattern came out {polarity}after {len(record) - len(window) - start + 1} shifts"
    return False, "the pattern never came out"


def main():
    parser = argparse.ArgumentParser(description="Shift a pattern through every scan chain of a placed netlist.")
    parser.add_argument("--netlist", type=Path, required=True, help="placed netlist of the level")
    parser.add_argument("--chains", type=Path, help="chain list written by the stitch step")
    parser.add_argument("--partition", action="append", default=[], metavar="MASTER=NETLIST:CHAINS",
                        help="netlist and chain list of a hardened partition (repeatable)")
    parser.add_argument("--cells", type=Path, required=True, help="folder of the standard cells' Liberty")
    parser.add_argument("--model", action="append", type=Path, default=[],
                        help="simulation model of a clock gate or macro (repeatable)")
    parser.add_argument("--clock", action="append", default=[], help="clock port (repeatable)")
    parser.add_argument("--out", type=Path, required=True, help="work folder")
    parser.add_argument("--threads", type=int, default=8)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--cut", metavar="CHAIN:POSITION", help="tie one listed flop's SI low in the netlist copy")
    parser.add_argument("--yosys", default="yosys")
    parser.add_argument("--verilator", default="verilator")
    arguments = parser.parse_args()
    clocks = set(arguments.clock or ["core_clk"])

    faults = []
    try:
        # INPUT COPIES
        out = arguments.out
        if out.exists():
            shutil.rmtree(out)
        out.mkdir(parents=True)
        netlist = out / arguments.netlist.name
        shutil.copyfile(arguments.netlist, netlist)
        partitions = {}
        for term in arguments.partition:
            master, _, paths = term.partition("=")
            partition_netlist, _, partition_chains = paths.partition(":")
            if not master or not partition_netlist or not partition_chains:
                raise NetlistError(f"malformed --partition {term!r}")
            copy = out / f"{master}.v"
            shutil.copyfile(partition_netlist, copy)
            partitions[master] = {"netlist": copy, "list": read_chain_list(Path(partition_chains), set())}
        listed = read_chain_list(arguments.chains, set(partitions)) if arguments.chains else None

        if arguments.cut:
            if listed is None:
                raise NetlistError("--cut needs the chain list")
            chain_text, _, position_text = arguments.cut.partition(":")
            name = cut_link(netlist, listed, int(chain_text), int(position_text))
            print(f"scan_shift: cut the link into {name} (chain {chain_text}, position {position_text})")

        # TRACE
        start = time.time()
        cells, liberty_files = liberty_pins(arguments.cells)
        kinds = cell_kinds(cells)
        for master, partition in partitions.items():
            partition["module"] = read_netlist(partition["netlist"])
            if partition["module"].name != master:
                raise NetlistError(f"{partition['netlist']} holds {partition['module'].name}, not {master}")
            count = len(partition["module"].port_bits("scan_in"))
            partition["chains"] = trace_chains(partition["module"], cells, kinds, {}, count)
            for index, chain in enumerate(partition["chains"]):
                problem = chain.error or compare_with_list(chain, partition["list"].get(index))
                if problem:
                    faults.append(f"partition {master} chain {index}: {problem}")
        module = read_netlist(netlist)
        if "scan_in" not in module.ports or "scan_out" not in module.ports:
            raise NetlistError(f"{netlist} has no scan_in or scan_out port")
        chain_count = len(module.port_bits("scan_in"))
        if len(module.port_bits("scan_out")) != chain_count:
            raise NetlistError("scan_in and scan_out differ in width")
        chains = trace_chains(module, cells, kinds, partitions, chain_count)
        traced = time.time() - start

        lengths = []
        for index, chain in enumerate(chains):
            problem = chain.error
            if problem is None and listed is not None:
                problem = compare_with_list(chain, listed.get(index))
            if problem is None:
                lengths.append((chain.flops, chain.inverted))
            else:
                lengths.append((None, None))
                chain.error = problem
        if listed is not None and set(listed) - set(range(chain_count)):
            faults.append(f"the chain list names chains {sorted(set(listed) - set(range(chain_count)))}, "
                          f"which have no port")

        # SHIFT
        longest = max([length for length, _ in lengths if length]
                      + [listed_length(elements, partitions) for elements in (listed or {}).values()])
        cycles = 2 * longest + 16
        generator = random.Random(arguments.seed)
        patterns = ["".join(generator.choice("01") for _ in range(cycles)) for _ in range(chain_count)]
        (out / "pattern.mem").write_text("".join(
            "".join(patterns[chain][cycle] for chain in reversed(range(chain_count))) + "\n"
            for cycle in range(cycles)))
        cell_file = cell_models(arguments.cells, out, arguments.yosys)
        known = set(cells) | set(partitions)
        for model in arguments.model:
            known |= set(re.findall(r"^\s*module\s+(\w+)", model.read_text(), re.MULTILINE))
        modules = [module] + [partition["module"] for partition in partitions.values()]
        files = [cell_file, physical_models(modules, known, out)] + arguments.model
        files += [partition["netlist"] for partition in partitions.values()] + [netlist]
        files.append(write_harness(module, chain_count, cycles, clocks, out))
        compile_time, run_time = simulate(files, out, arguments.threads, arguments.seed, arguments.verilator)
        records = (out / "scan_out.txt").read_text().split()
        if len(records) != cycles or any(len(line) != chain_count or set(line) - set("01") for line in records):
            raise NetlistError(f"{out / 'scan_out.txt'} does not hold {cycles} lines of {chain_count} bits")
    except (NetlistError, OSError, ValueError) as error:
        print(f"scan_shift: FAIL: {error}", file=sys.stderr)
        sys.exit(1)

    # VERDICT
    for index, chain in enumerate(chains):
        record = "".join(line[chain_count - 1 - index] for line in records)
        length, inverted = lengths[index]
        if length is None and listed is not None and index in listed:
            # Judge the shift against the list where the trace failed, so that both faults show.
            # Every scan flop drives the chain from QN, so the list gives the inversion too.
            length = listed_length(listed[index], partitions)
            inverted = length % 2 == 1
        passed, outcome = judge_shift(patterns[index], record, length, inverted)
        if length is None:
            description = "length not established"
        else:
            description = f"{length} flops" + (f" through {chain.partitions} partitions" if chain.partitions else "")
            description += ", inverting" if inverted else ", not inverting"
        if chain.error:
            print(f"FAIL chain {index}: {description}; {chain.error}; {outcome}")
        elif not passed:
            print(f"FAIL chain {index}: {description}; {outcome}")
        else:
            print(f"pass chain {index}: {description}; {outcome}")
        if chain.error or not passed:
            faults.append(f"chain {index}")
    for fault in faults:
        if not fault.startswith("chain "):
            print(f"FAIL {fault}")
    print(f"scan_shift: {netlist.name}, {chain_count} chains, {cycles} shifts; trace {traced:.1f} s, "
          f"compile {compile_time:.1f} s, run {run_time:.1f} s ({len(liberty_files)} Liberty files)")
    if faults:
        print(f"scan_shift: FAIL ({len(faults)} faults)")
        sys.exit(1)
    print("scan_shift: pass")


if __name__ == "__main__":
    main()
