#!/usr/bin/env python3
import argparse
import os
import re
import shutil
import signal
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SCRIPT = ROOT / "scripts" / "clock_arrivals.tcl"
CORNERS = ("SS", "TT", "FF")
SLEW_CORNER = "TT"
BOUND_PS = 30.0
CLOCK_NUMBERS = ("period_ps", "mean_ps", "worst_gap_ps", "bound_ps", "margin_ps")
CLOCK_COUNTS = ("sinks", "port_registers", "async_only", "skipped_ports", "no_arrival")
SLEW_NUMBERS = ("slew_ps", "slew_bound_ps")
SECTIONS = {"port_registers.rpt": "# {clock} AT {corner}", "clock_slew.rpt": "# {clock} CLOCK PIN SLEW AT TT"}


class CheckError(Exception):
    pass


# SESSIONS
def run(corner, args, reports):
    reports.mkdir(parents=True, exist_ok=True)
    (reports / "summary.txt").unlink(missing_ok=True)
    env = dict(os.environ)
    env.update({
        "CORNER": corner,
        "KIT_DIR": str(args.kit),
        "TOP_DESIGN": args.top,
        "TOP_NETLIST": str(args.top_netlist),
        "TOP_SPEF": str(args.top_spef),
        "SDC": str(args.sdc),
        "CLOCKS": " ".join(args.clocks),
        "PARTITION_LIBS": " ".join(pattern.format(corner=corner) for pattern in args.partition_lib),
        "REPORT_DIR": str(reports),
    })
    command = [args.sta, "-no_init", "-no_splash", "-threads", str(args.threads), "-exit", str(SCRIPT)]
    began = time.time()
    with open(reports / "sta.log", "w") as log:
        process = subprocess.Popen(command, cwd=ROOT, env=env, stdout=log, stderr=subprocess.STDOUT,
                                   start_new_session=True)
        try:
            status = process.wait(timeout=args.timeout)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            raise CheckError(f"sta timed out after {args.timeout} s")
    if status != 0:
        raise CheckError(f"sta exited with {status}, see {reports / 'sta.log'}")
    return time.time() - began


# RESULTS
def number(summary, key, path):
    try:
        return float(summary[key])
    except ValueError:
        raise CheckError(f"{key}={summary[key]} in {path} is not a number")


def parse_summary(reports, corner, clocks):
    path = reports / "summary.txt"
    if not path.is_file():
        raise CheckError(f"{path} is missing")
    lines = path.read_text().splitlines()
    if len(lines) != 1:
        raise CheckError(f"{path} holds {len(lines)} lines, not one")
    summary = {}
    for field in lines[0].split():
        key, equals, value = field.partition("=")
        if not equals or not key or not value:
            raise CheckError(f"unparsed field '{field}' in {path}")
        summary[key] = value
    if summary.get("corner") != corner:
        raise CheckError(f"{path} is for corner {summary.get('corner')}, not {corner}")
    if summary.get("clocks") != ",".join(clocks):
        raise CheckError(f"{path} is for clocks {summary.get('clocks')}, not {','.join(clocks)}")

    results = {}
    for clock in clocks:
        keys = [f"{clock}_{key}" for key in CLOCK_NUMBERS + CLOCK_COUNTS + ("worst_pin", "result")]
        if corner == SLEW_CORNER:
            keys += [f"{clock}_{key}" for key in SLEW_NUMBERS + ("slew_pin", "slew_pins", "slew_result")]
        missing = [key for key in keys if key not in summary]
        if missing:
            raise CheckError(f"{path} lacks {', '.join(missing)}")
        result = {key: number(summary, f"{clock}_{key}", path) for key in CLOCK_NUMBERS}
        for key in CLOCK_COUNTS:
            if not re.fullmatch(r"\d+", summary[f"{clock}_{key}"]):
                raise CheckError(f"{clock}_{key}={summary[f'{clock}_{key}']} in {path} is not a count")
            result[key] = int(summary[f"{clock}_{key}"])
        result["worst_pin"] = summary[f"{clock}_worst_pin"]
        result["result"] = summary[f"{clock}_result"]
        if corner == SLEW_CORNER:
            result.update({key: number(summary, f"{clock}_{key}", path) for key in SLEW_NUMBERS})
            result["slew_pin"] = summary[f"{clock}_slew_pin"]
            result["slew_result"] = summary[f"{clock}_slew_result"]
        results[clock] = result
    return results


def check_sections(reports, corner, clocks):
    for name, marker in SECTIONS.items():
        if name == "clock_slew.rpt" and corner != SLEW_CORNER:
            continue
        path = reports / name
        if not path.is_file():
            raise CheckError(f"{path} is missing")
        text = path.read_text()
        for clock in clocks:
            if marker.format(clock=clock, corner=corner) not in text:
                raise CheckError(f"{path} lacks the section '{marker.format(clock=clock, corner=corner)}'")


# The session's own verdicts are checked against the figures, so that neither can pass alone.
def judge(corner, clock, result):
    lines = []
    problems = []
    gap = abs(result["worst_gap_ps"])
    bound = BOUND_PS
    if abs(bound - result["bound_ps"]) > 0.01:
        problems.append(f"bound {result['bound_ps']:.2f} ps, expected {bound:.2f}")
    if result["port_registers"] == 0:
        problems.append("no port register")
    if result["no_arrival"]:
        problems.append(f"{result['no_arrival']} port registers without an arrival")
    arrival_ok = gap <= bound and result["result"] == "pass"
    if (gap <= bound) != (result["result"] == "pass"):
        problems.append(f"the session judged {result['result']} on a gap of {gap:.2f} ps")
    verdict = "PASS" if arrival_ok and not problems else "FAIL"
    lines.append(f"{verdict} {corner} {clock}: worst gap {result['worst_gap_ps']:+.2f} ps at {result['worst_pin']}, "
                 f"bound {bound:.2f} ps, margin {bound - gap:.2f} ps, mean {result['mean_ps']:.2f} ps, {result['port_registers']} port registers"
                 + "".join(f", {problem}" for problem in problems))
    if corner == SLEW_CORNER:
        slew_ok = result["slew_ps"] <= result["slew_bound_ps"] and result["slew_result"] == "pass"
        if (result["slew_ps"] <= result["slew_bound_ps"]) != (result["slew_result"] == "pass"):
            slew_ok = False
        lines.append(f"{'PASS' if slew_ok else 'FAIL'} {corner} {clock} clock pin slew: {result['slew_ps']:.2f} ps "
                     f"at {result['slew_pin']}, bound {result['slew_bound_ps']:.0f} ps")
    return lines


def main():
    parser = argparse.ArgumentParser(
        description="Clock arrival at the port registers against the mean, one sta session a corner.")
    parser.add_argument("--top-netlist", type=Path, required=True)
    parser.add_argument("--top-spef", type=Path, required=True)
    parser.add_argument("--sdc", type=Path, required=True)
    parser.add_argument("--kit", type=Path, required=True)
    parser.add_argument("--partition-lib", action="append", default=[],
                        help="a partition's timing view, with {corner} in its path")
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--top", default="mvp_top")
    parser.add_argument("--clocks", nargs="+", default=["core_clk", "ring_clk"])
    parser.add_argument("--corners", nargs="+", choices=CORNERS, default=list(CORNERS))
    parser.add_argument("--sta", default="sta")
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--timeout", type=int, default=3600, help="seconds for each session")
    args = parser.parse_args()

    # INPUTS
    inputs = [args.top_netlist, args.top_spef, args.sdc, SCRIPT]
    inputs += [Path(pattern.format(corner=corner)) for pattern in args.partition_lib for corner in args.corners]
    missing = [str(path) for path in inputs if not path.is_file() or path.stat().st_size == 0]
    missing += [str(args.kit / "lib" / corner) for corner in args.corners if not (args.kit / "lib" / corner).is_dir()]
    sta = shutil.which(args.sta)
    if sta is None:
        missing.append(f"{args.sta} on PATH")
    if SLEW_CORNER not in args.corners:
        missing.append(f"corner {SLEW_CORNER}, where the clock pin slew is judged")
    if missing:
        print(f"clock_arrivals: FAIL missing input: {', '.join(missing)}")
        sys.exit(1)
    args.sta = sta
    args.kit = args.kit.resolve()
    for name in ("top_netlist", "top_spef", "sdc", "out"):
        setattr(args, name, getattr(args, name).resolve())
    args.partition_lib = [str(Path(pattern).resolve()) for pattern in args.partition_lib]

    # CORNERS
    # One session after another, since a session with several corners mixes their views.
    lines = []
    failures = 0
    for corner in args.corners:
        reports = args.out / corner
        try:
            seconds = run(corner, args, reports)
            results = parse_summary(reports, corner, args.clocks)
            check_sections(reports, corner, args.clocks)
        except CheckError as error:
            lines.append(f"FAIL {corner}: {error}")
            failures += 1
            print(lines[-1], flush=True)
            continue
        for clock in args.clocks:
            for line in judge(corner, clock, results[clock]):
                lines.append(line)
                failures += line.startswith("FAIL")
                print(line, flush=True)
        print(f"clock_arrivals: {corner} took {seconds / 60:.1f} min", flush=True)

    verdict = "FAIL" if failures else "PASS"
    lines.append(f"clock_arrivals: {verdict}")
    print(lines[-1])
    (args.out / "clock_arrivals.txt").write_text("\n".join(lines) + "\n")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
