#!/usr/bin/env python3
import argparse
import gzip
import hashlib
import json
import os
import shutil
import sys
from pathlib import Path

FORMAT = 2                              # manifest layout
WITHDRAWN = ("fakeram_256x128",)

# FLAVOURS AND CORNERS
THRESHOLDS = ("LVT", "RVT", "SLVT")
LAYOUT_TAGS = ("L", "R", "SL")
CORNERS = ("SS", "TT", "FF")
LIBERTY_GROUPS = {
    "AO": "211120",
    "INVBUF": "220122",
    "OA": "211120",
    "SEQ": "220123",
    "SIMPLE": "211120",
}

# MACROS
MACROS = ("fakeram_256x64", "fakeram7_256x32", "fakeregfile_64x64")


def plan(platform):
    """Return (source, destination in the kit) pairs.

    Only these views are copied, so the withdrawn fakeram_256x128 never reaches the kit.
    """
    pairs = [(platform / "lef/asap7_tech_1x_201209.lef", "lef/asap7_tech_1x_201209.lef")]

    for tag in LAYOUT_TAGS:
        pairs.append((platform / f"lef/asap7sc7p5t_28_{tag}_1x_220121a.lef",
                      f"lef/asap7sc7p5t_28_{tag}_1x_220121a.lef"))
        pairs.append((platform / f"gds/asap7sc7p5t_28_{tag}_220121a.gds",
                      f"gds/asap7sc7p5t_28_{tag}_220121a.gds"))

    for corner in CORNERS:
        for threshold in THRESHOLDS:
            for group, date in LIBERTY_GROUPS.items():
                name = f"asap7sc7p5t_{group}_{threshold}_{corner}_nldm_{date}.lib"
                source = platform / "lib/NLDM" / name
                if not source.exists():
                    source = source.with_name(name + ".gz")
                pairs.append((source, f"lib/{corner}/{name}"))

    # The fakeram views are typical only, and the kit has no layout for them.
    for macro in MACROS:
        pairs.append((platform / f"lef/{macro}.lef", f"macros/{macro}.lef"))
        pairs.append((platform / f"lib/NLDM/{macro}.lib", f"macros/{macro}.lib"))

    return pairs


def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()


def source_digest(path, previous):
    """Hash a source, reusing the recorded hash while size and time are unchanged."""
    status = path.stat()
    stamp = [status.st_size, status.st_mtime_ns]
    if previous and previous.get("source_stamp") == stamp:
        return previous["source_sha256"], stamp
    return digest(path), stamp


def copy(source, destination):
    destination.parent.mkdir(parents=True, exist_ok=True)
    partial = destination.with_name(destination.name + ".partial")
    if source.suffix == ".gz":
        with gzip.open(source, "rb") as reader, open(partial, "wb") as writer:
            shutil.copyfileobj(reader, writer, 1 << 20)
    else:
        shutil.copyfile(source, partial)
    os.replace(partial, destination)


def withdrawn(name):
    return any(shape in name for shape in WITHDRAWN)


def main():
    parser = argparse.ArgumentParser(description="Copy the ASAP7 views of the flow into a run-time kit.")
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    parser.add_argument("--platform", type=Path, default=Path(flow_home) / "platforms/asap7")
    parser.add_argument("--out", type=Path, default=Path("build/kit"))
    arguments = parser.parse_args()

    kit = arguments.out
    manifest_path = kit / "manifest.json"
    script_sha = digest(Path(__file__))
    previous = {}
    previous_script = None
    if manifest_path.exists():
        try:
            recorded = json.loads(manifest_path.read_text())
            if recorded.get("format") == FORMAT:
                previous = recorded["files"]
                previous_script = recorded.get("script_sha256")
        except (ValueError, KeyError):
            previous = {}

    pairs = plan(arguments.platform)
    missing = [str(source) for source, _ in pairs if not source.exists()]
    if missing:
        sys.exit("kit_setup: missing platform files:\n  " + "\n  ".join(missing))
    refused = [target for _, target in pairs if withdrawn(target)]
    if refused:
        sys.exit("kit_setup: withdrawn views in the plan: " + ", ".join(refused))

    # COPY CHANGED FILES
    files = {}
    changed = []
    for source, target in pairs:
        record = previous.get(target)
        source_sha, stamp = source_digest(source, record)
        destination = kit / target
        current = (
            record is not None
            and record["source_sha256"] == source_sha
            and destination.exists()
            and [destination.stat().st_size, destination.stat().st_mtime_ns] == record["stamp"]
        )
        if not current:
            copy(source, destination)
            changed.append(target)
        status = destination.stat()
        files[target] = {
            "source": str(source),
            "source_sha256": source_sha,
            "source_stamp": stamp,
            "stamp": [status.st_size, status.st_mtime_ns],
        }

    # REMOVE STRAY FILES
    removed = []
    for path in sorted(kit.rglob("*")):
        if path.is_file() and path != manifest_path:
            target = path.relative_to(kit).as_posix()
            if target not in files:
                path.unlink()
                removed.append(target)
    stray = [path for path in kit.rglob("*") if withdrawn(path.name)]
    if stray:
        sys.exit("kit_setup: withdrawn views remain: " + ", ".join(map(str, stray)))

    if changed or removed or set(files) != set(previous) or script_sha != previous_script:
        manifest = {"format": FORMAT, "platform": str(arguments.platform),
                    "script_sha256": script_sha, "files": files}
        partial = manifest_path.with_name("manifest.json.partial")
        partial.write_text(json.dumps(manifest, indent=1, sort_keys=True) + "\n")
        os.replace(partial, manifest_path)
        print(f"kit_setup: {len(changed)} copied, {len(removed)} removed, "
              f"{len(files)} files in {kit}")
    else:
        print(f"kit_setup: {kit} is current ({len(files)} files)")


if __name__ == "__main__":
    main()
