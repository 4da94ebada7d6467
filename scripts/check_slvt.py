#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
FLAVOUR = re.compile(r"_ASAP7_75t_(R|L|SL|SRAM)$")


def masters(def_file):
    text = def_file.read_text()
    start = text.find("\nCOMPONENTS ")
    end = text.find("\nEND COMPONENTS")
    if start < 0 or end < 0:
        raise SystemExit(f"check_slvt: {def_file} has no COMPONENTS section")
    for line in text[start:end].splitlines()[1:]:
        match = re.match(r"\s*-\s+\S+\s+(\S+)", line)
        if match:
            yield match.group(1)


def main():
    parser = argparse.ArgumentParser(description="Hold a layout's SLVT share to its limit.")
    parser.add_argument("defs", nargs="+", type=Path)
    parser.add_argument("--max-pct", type=float, default=25.0)
    args = parser.parse_args()

    failed = False
    for def_file in args.defs:
        counts = {}
        for master in masters(def_file):
            flavour = FLAVOUR.search(master)
            if not flavour or PHYSICAL.match(master):
                continue
            counts[flavour.group(1)] = counts.get(flavour.group(1), 0) + 1
        total = sum(counts.values())
        if total == 0:
            print(f"check_slvt: FAIL {def_file}: no standard cells found")
            failed = True
            continue
        share = 100.0 * counts.get("SL", 0) / total
        verdict = "PASS" if share <= args.max_pct else "FAIL"
        failed |= verdict == "FAIL"
        print(f"check_slvt: {verdict} {def_file}: {counts.get('SL', 0)} of {total} logic cells SLVT, "
              f"{share:.1f}% (at most {args.max_pct:g}%)")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
