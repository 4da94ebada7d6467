#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter
from pathlib import Path

WITHDRAWN = {"fakeram_256x128"}
ALLOWED = {"fakeram_256x64", "fakeram7_256x32", "fakeregfile_64x64", "mvp_table"}

DECLARATIONS = {
    "input", "output", "inout", "wire", "reg", "logic", "tri", "wand", "wor",
    "supply0", "supply1", "parameter", "localparam", "genvar", "defparam", "assign",
}
TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<line>//[^\n]*)
  | (?P<block>/\*.*?\*/)
  | (?P<attribute>\(\*.*?\*\))
  | (?P<directive>`[^\n]*)
  | (?P<escaped>\\\S+)
  | (?P<name>[A-Za-z_][\w$]*)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d[\d_]*)
  | (?P<string>"(?:[^"\\]|\\.)*")
  | (?P<symbol>[()\[\]{};:,.#=+\-*/<>!~&|^?@])
""", re.VERBOSE | re.DOTALL)


class ParseError(Exception):
    pass


def tokens(text, path):
    position = 0
    line = 1
    found = []
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise ParseError(f"{path}:{line}: unreadable text {text[position:position + 20]!r}")
        kind = match.lastgroup
        if kind in ("name", "escaped", "number", "string", "symbol"):
            found.append((kind, match.group(kind), line))
        line += match.group(0).count("\n")
        position = match.end()
    return found


def skip_group(items, index, opening, closing):
    """Return the index after the group that opens at items[index]."""
    depth = 0
    while index < len(items):
        value = items[index][1]
        if value == opening:
            depth += 1
        elif value == closing:
            depth -= 1
            if depth == 0:
                return index + 1
        index += 1
    raise ParseError(f"unclosed {opening!r}")


def statement_end(items, index):
    while index < len(items) and items[index][1] != ";":
        index += 1
    if index == len(items):
        raise ParseError("statement without ';'")
    return index + 1


def parse(path):
    """Return {module: [(master, instance)]} for one netlist file."""
    items = tokens(Path(path).read_text(), path)
    modules = {}
    index = 0
    current = None
    while index < len(items):
        kind, value, line = items[index]
        where = f"{path}:{line}"
        try:
            if current is None:
                if value not in ("module", "macromodule"):
                    raise ParseError(f"expected 'module', found {value!r}")
                current = items[index + 1][1]
                if current in modules:
                    raise ParseError(f"module {current} is defined twice")
                modules[current] = []
                index = statement_end(items, index + 2)
            elif value == "endmodule":
                current = None
                index += 1
            elif value in DECLARATIONS:
                index = statement_end(items, index + 1)
            elif kind in ("name", "escaped"):
                master = value
                index += 1
                if items[index][1] == "#":
                    index = skip_group(items, index + 1, "(", ")")
                while True:
                    if items[index][0] not in ("name", "escaped"):
                        raise ParseError(f"instance of {master} has no name")
                    instance = items[index][1]
                    index += 1
                    if items[index][1] == "[":
                        index = skip_group(items, index, "[", "]")
                    if items[index][1] != "(":
                        raise ParseError(f"expected '(' after instance {instance}")
                    index = skip_group(items, index, "(", ")")
                    modules[current].append((master, instance))
                    if items[index][1] == ",":
                        index += 1
                        continue
                    if items[index][1] != ";":
                        raise ParseError(f"expected ';' after instance {instance}")
                    index += 1
                    break
            else:
                raise ParseError(f"unexpected {value!r}")
        except IndexError:
            raise ParseError(f"{where}: netlist ends inside a statement") from None
        except ParseError as error:
            if str(error).startswith(str(path)):
                raise
            raise ParseError(f"{where}: {error}") from None
    if current is not None:
        raise ParseError(f"{path}: module {current} has no endmodule")
    return modules


def liberty_cells(paths):
    pattern = re.compile(r"^\s*cell\s*\(\s*\"?([^\s\")]+)\"?\s*\)", re.MULTILINE)
    cells = set()
    files = []
    for path in paths:
        path = Path(path)
        files.extend(sorted(path.glob("*.lib")) if path.is_dir() else [path])
    for path in files:
        cells.update(pattern.findall(path.read_text(errors="replace")))
    return cells, files


def leaf_counts(modules, top):
    """Count leaf masters under top, multiplying through the hierarchy."""
    totals = Counter()
    places = {}

    def walk(module, factor, trail):
        if module in trail:
            raise ParseError(f"module {module} instantiates itself")
        for master, instance in modules[module]:
            if master in modules:
                walk(master, factor, trail + [module])
            else:
                totals[master] += factor
                places.setdefault(master, f"{module}/{instance}")

    walk(top, 1, [])
    return totals, places


def main():
    parser = argparse.ArgumentParser(description="Refuse a netlist with a withdrawn or unlisted macro.")
    parser.add_argument("netlists", nargs="+", type=Path)
    parser.add_argument("--top", help="top module (default: the one that nothing instantiates)")
    parser.add_argument("--cells", action="append", default=[],
                        help="Liberty file or folder of the standard cells (repeatable)")
    parser.add_argument("--allow", action="append",
                        help="allowed macro master (repeatable; replaces the default list)")
    parser.add_argument("--count", action="append", default=[], metavar="MASTER=N",
                        help="exact number of instances of a macro master")
    arguments = parser.parse_args()

    if not arguments.cells:
        sys.exit("check_macros: FAIL: no standard-cell Liberty given (--cells)")
    cells, files = liberty_cells(arguments.cells)
    if not cells:
        sys.exit(f"check_macros: FAIL: no cells found in {', '.join(arguments.cells)}")
    allowed = set(arguments.allow) if arguments.allow else set(ALLOWED)

    # READ THE NETLISTS
    modules = {}
    try:
        for path in arguments.netlists:
            if not path.is_file():
                raise ParseError(f"{path}: no such netlist")
            for name, instances in parse(path).items():
                if name in modules:
                    raise ParseError(f"{path}: module {name} is defined twice")
                modules[name] = instances
    except (ParseError, OSError) as error:
        sys.exit(f"check_macros: FAIL: {error}")

    used = {master for instances in modules.values() for master, _ in instances}
    if arguments.top:
        top = arguments.top
        if top not in modules:
            sys.exit(f"check_macros: FAIL: no module {top}")
    else:
        tops = sorted(set(modules) - used)
        if len(tops) != 1:
            sys.exit(f"check_macros: FAIL: cannot tell the top module among {tops}")
        top = tops[0]
    try:
        totals, places = leaf_counts(modules, top)
    except ParseError as error:
        sys.exit(f"check_macros: FAIL: {error}")

    # JUDGE EVERY LEAF MASTER
    faults = []
    macros = Counter()
    for master, number in sorted(totals.items()):
        if master in WITHDRAWN:
            faults.append(f"{master} is withdrawn ({number} instances, first {places[master]})")
        elif master in cells:
            continue
        elif master in allowed:
            macros[master] = number
        else:
            faults.append(f"{master} is no standard cell and no allowed macro "
                          f"({number} instances, first {places[master]})")

    for term in arguments.count:
        master, _, expected = term.partition("=")
        if not expected.isdigit():
            sys.exit(f"check_macros: FAIL: malformed --count {term!r}")
        if totals.get(master, 0) != int(expected):
            faults.append(f"{master}: {totals.get(master, 0)} instances, expected {expected}")

    names = ", ".join(str(path) for path in arguments.netlists)
    cell_count = sum(number for master, number in totals.items() if master in cells)
    summary = ", ".join(f"{number} x {master}" for master, number in sorted(macros.items())) or "none"
    if faults:
        for fault in faults:
            print(f"check_macros: FAIL {names} ({top}): {fault}", file=sys.stderr)
        sys.exit(1)
    print(f"check_macros: pass {names} ({top}): macros {summary}; {cell_count} standard cells")


if __name__ == "__main__":
    main()
