#!/usr/bin/env python3
import argparse
import json
import re
import sys

TOTAL_PCT = 2.5
RAILS = ("VDD", "VSS")
DROP = re.compile(r"^\s*([0-9.]+) %")


def rail_drops(path):
    with open(path) as stream:
        report = json.load(stream)
    checks = report.get("checks", {})
    if "ir" not in checks:
        raise ValueError(f"{path}: no ir check in the report")
    drops = {}
    for item in checks["ir"].get("items", []):
        name = item.get("name", "")
        if not name.startswith("drop/"):
            continue
        match = DROP.match(item.get("text", ""))
        if not match:
            raise ValueError(f"{path}: can't read the drop of {name}: {item.get('text')!r}")
        drops[name.split("/", 1)[1]] = float(match.group(1))
    missing = [rail for rail in RAILS if rail not in drops]
    if missing:
        raise ValueError(f"{path}: no drop for {', '.join(missing)}")
    return drops


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True, help="sign-off report.json of the top")
    parser.add_argument("--partition", required=True, help="sign-off report.json of the partition")
    args = parser.parse_args()

    try:
        top = rail_drops(args.top)
        partition = rail_drops(args.partition)
    except (OSError, ValueError) as error:
        print(f"FAIL {error}")
        return 1

    failed = False
    for rail in RAILS:
        total = top[rail] + partition[rail]
        verdict = "pass" if total <= TOTAL_PCT else "FAIL"
        failed |= verdict == "FAIL"
        print(f"{verdict} {rail}: top {top[rail]:.3f}% + partition {partition[rail]:.3f}% = {total:.3f}% "
              f"(at most {TOTAL_PCT}%)")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
