#!/usr/bin/env python3
import json
import sys
from pathlib import Path


def main():
    if len(sys.argv) not in (2, 3):
        sys.exit("usage: design_files.py LEVEL [DESIGN FILE]")
    level = sys.argv[1]
    # Until the design file exists, every RTL file goes in and synthesis keeps what the top needs.
    # A design file that is named must exist.
    design = Path(sys.argv[2]) if len(sys.argv) == 3 else Path("designs") / f"{level}.json"
    if len(sys.argv) == 3 and not design.is_file():
        sys.exit(f"design_files: no design file {design}")
    if design.exists():
        files = json.loads(design.read_text())["files"]
    else:
        files = sorted(str(path) for path in Path("rtl").glob("*.sv"))

    # The simulation models stand in for the macros and must never reach synthesis.
    models = [name for name in files if Path(name).parts[:2] == ("rtl", "models")]
    if models:
        sys.exit(f"design_files: simulation models in the synthesis list: {', '.join(models)}")
    missing = [name for name in files if not Path(name).is_file()]
    if missing:
        sys.exit(f"design_files: missing sources: {', '.join(missing)}")
    if not files:
        sys.exit(f"design_files: no sources for {level}")
    print("\n".join(files))


if __name__ == "__main__":
    main()
