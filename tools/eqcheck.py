#!/usr/bin/env python3
import argparse
import json
import re
import shutil
import subprocess
import sys
from pathlib import Path

# Findings after which an x of the reference may matter to the proof.
X_KINDS = {"x", "z", "undriven", "full_case", "parallel_case"}


def internalize(text, top, ports):
    """Turn output ports of the top module into plain wires."""
    header = re.search(rf"\bmodule\s+{re.escape(top)}\s*\((.*?)\)\s*;", text, re.DOTALL)
    if not header:
        sys.exit(f"eqcheck.py: no module {top} in the netlist")
    names = [name.strip() for name in header.group(1).split(",")]
    kept = [name for name in names if name not in ports]
    if len(kept) + len(ports) != len(names):
        sys.exit(f"eqcheck.py: ports {ports} are not all in the header of {top}")
    start, end = header.span(1)
    text = text[:start] + ", ".join(kept) + text[end:]
    for port in ports:
        declaration = re.compile(rf"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?){re.escape(port)}\s*;", re.MULTILINE)
        text, count = declaration.subn(rf"\1wire\2{port};", text, count=1)
        if count != 1:
            sys.exit(f"eqcheck.py: no output declaration of {port}")
    return text


def quoted(items):
    return "[" + ", ".join(f"'{item}'" for item in items) + "]"


def main():
    parser = argparse.ArgumentParser(description="Prove a synthesized netlist equal to its RTL.")
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", type=Path, required=True)
    parser.add_argument("--stages", type=Path, required=True)
    parser.add_argument("--files", type=Path, required=True, help="list of RTL sources, one a line")
    parser.add_argument("--lib", type=Path, action="append", required=True,
                        help="Liberty file, or a folder of them (repeatable)")
    parser.add_argument("--work", type=Path, required=True)
    parser.add_argument("--clock", action="append", required=True)
    parser.add_argument("--constant", action="append", default=[], metavar="PORT=VALUE")
    parser.add_argument("--remove-port", action="append", default=[])
    parser.add_argument("--blackbox", action="append", default=[])
    parser.add_argument("--threads", type=int, default=8)
    parser.add_argument("--wall", type=int, default=3600)
    arguments = parser.parse_args()

    for path in [arguments.netlist, arguments.stages, arguments.files, *arguments.lib]:
        if not path.exists():
            sys.exit(f"eqcheck.py: missing input {path}")
    sources = [line.strip() for line in arguments.files.read_text().splitlines() if line.strip()]
    libraries = []
    for path in arguments.lib:
        found = sorted(path.glob("*.lib")) if path.is_dir() else [path]
        if not found:
            sys.exit(f"eqcheck.py: no Liberty files in {path}")
        libraries += [str(item.resolve()) for item in found]

    # WORK FOLDER
    # eqcheck refuses a path through a symbolic link and inputs in its own folder, so the job runs
    # in the real path of the work folder with every input copied into in/.
    arguments.work.mkdir(parents=True, exist_ok=True)
    work = arguments.work.resolve()
    inputs = work / "in"
    shutil.rmtree(inputs, ignore_errors=True)
    for stale in ("report.json", "eqcheck.log", "job.yaml"):
        (work / stale).unlink(missing_ok=True)
    inputs.mkdir()
    shutil.copytree(arguments.stages, inputs / "stages")
    netlist = arguments.netlist.read_text()
    if arguments.remove_port:
        netlist = internalize(netlist, arguments.top, arguments.remove_port)
    (inputs / "netlist.v").write_text(netlist)

    # REFERENCE
    command = ["gatesyn", "ref", "--top", arguments.top, "-o", str(inputs / "ref.v"),
               "--findings", str(inputs / "findings.txt"), "--threads", str(arguments.threads)]
    for library in libraries:
        command += ["--lib", library]
    for module in arguments.blackbox:
        command += ["--blackbox", module]
    for port in arguments.remove_port:
        command += ["--remove-port", port]
    command += [str(Path(source).resolve()) for source in sources]
    result = subprocess.run(command)
    if result.returncode != 0:
        sys.exit(f"eqcheck.py: gatesyn ref stopped with exit {result.returncode}")

    findings = (inputs / "findings.txt").read_text().splitlines()
    noted = [line for line in findings if line.split(" ", 1)[0] in X_KINDS]
    for line in noted:
        print(f"eqcheck.py: reference finding: {line}")

    # JOB
    constants = dict(term.split("=", 1) for term in arguments.constant)
    lines = [
        "input_paths:",
        "  - ['in/ref.v', 'in/ref.v.boxes']",
        "  - ['in/netlist.v', 'in/ref.v.boxes']",
        f"verilog_design1_top: '{arguments.top}'",
        f"verilog_design2_top: '{arguments.top}'",
        f"liberty_files: {quoted(libraries)}",
        "mode: replace",
        "golden_x: free",
        "coarse_cells: true",
        f"clock: {quoted(arguments.clock)}",
        "hints: ['in/stages']",
        f"threads: {arguments.threads}",
        f"budget_wall_s: {arguments.wall}",
        "report_json: 'report.json'",
        "log_file: 'eqcheck.log'",
    ]
    if constants:
        lines.append("constants: {" + ", ".join(f"{port}: {value}" for port, value in constants.items()) + "}")
    # Several clocks leave glitches and crossings to the clock-domain check.
    if len(arguments.clock) > 1:
        lines.append("control_rule: off")
    (work / "job.yaml").write_text("\n".join(lines) + "\n")

    # PROOF
    result = subprocess.run(["eqcheck", "--config", "job.yaml"], cwd=work)
    verdict = "unknown"
    report = work / "report.json"
    if report.exists():
        try:
            verdict = json.loads(report.read_text()).get("verdict", verdict)
        except ValueError:
            pass
    print(f"eqcheck.py: {arguments.top}: exit {result.returncode}, verdict {verdict}, folder {work}")
    sys.exit(0 if result.returncode == 0 else max(result.returncode, 1))


if __name__ == "__main__":
    main()
