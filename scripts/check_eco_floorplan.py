#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter, defaultdict

SECTIONS = {"VIAS", "COMPONENTS", "PINS", "SPECIALNETS", "NETS", "BLOCKAGES", "REGIONS", "GROUPS",
            "NONDEFAULTRULES", "PROPERTYDEFINITIONS", "FILLS", "SCANCHAINS"}
PLACED = re.compile(r"^- (\S+) (\S+) .*\+ (?:FIXED|PLACED|COVER) \( (-?\d+) (-?\d+) \) (\S+)")


def read_def(path):
    """Top-level statements by keyword, and the items of each section, whitespace folded."""
    statements = defaultdict(list)
    items = defaultdict(list)
    section = None
    current = []
    with open(path) as stream:
        for line in stream:
            line = line.strip()
            if not line or line.startswith("#"):
                continue
            words = line.split()
            if section:
                if line == f"END {section}":
                    section = None
                    continue
                current.append(line)
                if line.endswith(";"):
                    items[section].append(" ".join(" ".join(current).split()))
                    current = []
                continue
            if words[0] in SECTIONS and len(words) == 3 and words[2] == ";":
                section = words[0]
                continue
            statements[words[0]].append(" ".join(words))
    if section or current:
        raise ValueError(f"{path}: section {section} does not end")
    return statements, items


def fixed_components(items, taps):
    """Name to master and place of the fixed components, split into taps and the rest."""
    found = {True: {}, False: {}}
    for item in items["COMPONENTS"]:
        if "+ FIXED" not in item:
            continue
        match = PLACED.match(item)
        if not match:
            raise ValueError(f"unparsed component: {item[:120]}")
        name, master = match.group(1), match.group(2)
        found[master.startswith(taps)][name] = " ".join(match.group(2, 3, 4, 5))
    return found[True], found[False]


def pins(items):
    """Pins without their net, which the scan stitch renames on the scan outputs."""
    return [re.sub(r" \+ NET \S+", "", item) for item in items["PINS"]]


def special_wires(items):
    """Each special net cut into its wire statements, each named by its net."""
    wires = []
    for item in items["SPECIALNETS"]:
        net = item.split()[1]
        wires.extend(f"{net}: {piece}" for piece in re.split(r" (?=NEW |\+ ROUTED |\+ FIXED |\+ COVER )", item))
    return wires


def compare_lists(name, frozen, eco, ordered):
    if not frozen and not eco:
        return False, f"{name}: nothing to compare in either DEF"
    if frozen == eco:
        return True, f"{name}: {len(frozen)} equal"
    if not ordered or Counter(frozen) != Counter(eco):
        lost = Counter(frozen) - Counter(eco)
        added = Counter(eco) - Counter(frozen)
        example = next(iter(lost or added))
        return False, (f"{name}: {sum(lost.values())} only in the frozen DEF, {sum(added.values())} only in "
                       f"the ECO DEF, such as '{example[:160]}'")
    index = next(number for number, (a, b) in enumerate(zip(frozen, eco)) if a != b)
    return False, f"{name}: same items in another order, from item {index} ('{eco[index][:120]}')"


def compare_places(name, frozen, eco):
    if not frozen and not eco:
        return False, f"{name}: nothing to compare in either DEF"
    changed = sorted(key for key in frozen.keys() & eco.keys() if frozen[key] != eco[key])
    lost = sorted(frozen.keys() - eco.keys())
    added = sorted(eco.keys() - frozen.keys())
    if not (changed or lost or added):
        return True, f"{name}: {len(frozen)} in place"
    example = (f"{changed[0]} at {eco[changed[0]]}, frozen {frozen[changed[0]]}" if changed
               else (lost or added)[0])
    return False, f"{name}: {len(changed)} moved, {len(lost)} missing, {len(added)} added, such as {example}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--frozen", required=True, help="DEF of the released layout")
    parser.add_argument("--def", dest="eco", required=True, help="DEF of the ECO layout at the same stage or later")
    parser.add_argument("--tap", default="TAPCELL", help="start of the tap cells' master name")
    args = parser.parse_args()

    frozen_statements, frozen_items = read_def(args.frozen)
    eco_statements, eco_items = read_def(args.eco)
    frozen_taps, frozen_fixed = fixed_components(frozen_items, args.tap)
    eco_taps, eco_fixed = fixed_components(eco_items, args.tap)

    results = [
        compare_lists("design", frozen_statements["DESIGN"] + frozen_statements["UNITS"],
                      eco_statements["DESIGN"] + eco_statements["UNITS"], True),
        compare_lists("diearea", frozen_statements["DIEAREA"], eco_statements["DIEAREA"], True),
        compare_lists("rows", sorted(frozen_statements["ROW"]), sorted(eco_statements["ROW"]), False),
        compare_lists("tracks", sorted(frozen_statements["TRACKS"]), sorted(eco_statements["TRACKS"]), False),
        compare_lists("pins", pins(frozen_items), pins(eco_items), True),
        compare_places("macros", frozen_fixed, eco_fixed),
        compare_places("taps", frozen_taps, eco_taps),
        compare_lists("vias", frozen_items["VIAS"], eco_items["VIAS"], False),
        compare_lists("specialnets", special_wires(frozen_items), special_wires(eco_items), False),
    ]
    for passed, message in results:
        print(f"{'PASS' if passed else 'FAIL'} {message}")
    failed = sum(not passed for passed, _ in results)
    print(f"check_eco_floorplan: {'FAIL' if failed else 'PASS'}, {failed} of {len(results)} checks differ "
          f"({args.eco} against {args.frozen})")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
