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
SCRIPT = ROOT / "scripts" / "flat_timing.tcl"
CHECKS = {"SS": "setup", "FF": "hold"}
SLACKS = ("worst_ps", "tns_ps", "into_partition_ps", "out_of_partition_ps")
COUNTS = ("worst_paths", "unconstrained", "black_boxes", "unloaded_drivers", "seconds")
TOP_ANNOTATION = ("unannotated_drivers_top", "unannotated_loads_top", "unannotated_loads_boundary")
PARTITION_ANNOTATION = ("unannotated_drivers_partition", "unannotated_loads_partition")
SUMMARY_KEYS = ("corner", "check", "partitions", "top_spef") + SLACKS + COUNTS + TOP_ANNOTATION \
    + PARTITION_ANNOTATION
SECTIONS = {
    "worst_paths.rpt": ["# WORST {check} PATHS"],
    "boundary.rpt": ["# WORST {check} PATH INTO A PARTITION", "# WORST {check} PATH OUT OF A PARTITION"],
    "unconstrained.rpt": ["# UNCONSTRAINED ENDPOINTS"],
    "annotation.rpt": ["unannotated drivers.", "partially unannotated drivers.", "# UNLOADED DRIVERS"],
}
SPEF_MISMATCH = re.compile(r"\.spef line \d+, .*not found", re.IGNORECASE)


class CheckError(Exception):
    pass


# SESSIONS
def start(corner, args, reports):
    reports.mkdir(parents=True, exist_ok=True)
    (reports / "summary.txt").unlink(missing_ok=True)
    env = dict(os.environ)
    env.update({
        "CORNER": corner,
        "KIT_DIR": str(args.kit),
        "TOP_DESIGN": args.top,
        "TOP_NETLIST": str(args.top_netlist),
        "TOP_SPEF": "" if args.bare_top else str(args.top_spef),
        "BARE_TOP": "1" if args.bare_top else "0",
        "PARTITION_NETLIST": str(args.partition_netlist),
        "PARTITION_SPEF": str(args.partition_spef),
        "SDC": str(args.sdc),
        "REPORT_DIR": str(reports),
    })
    log = open(reports / "sta.log", "w")
    command = ["sta", "-no_init", "-no_splash", "-threads", str(args.threads), "-exit", str(SCRIPT)]
    process = subprocess.Popen(command, cwd=ROOT, env=env, stdout=log, stderr=subprocess.STDOUT,
                               start_new_session=True)
    return {"corner": corner, "process": process, "log": log, "reports": reports, "began": time.time()}


def wait(sessions, timeout):
    running = {session["process"].pid: session for session in sessions}
    while running:
        for pid, session in list(running.items()):
            done, status, usage = os.wait4(pid, os.WNOHANG)
            if done:
                session["status"] = os.waitstatus_to_exitcode(status)
                session["wall"] = time.time() - session["began"]
                session["rss_gb"] = usage.ru_maxrss / 2**20
                session["log"].close()
                del running[pid]
            elif time.time() - session["began"] > timeout:
                os.killpg(pid, signal.SIGKILL)
                session["timed_out"] = True
        time.sleep(1)


# RESULTS
def parse_summary(reports, corner):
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
    missing = [key for key in SUMMARY_KEYS if key not in summary]
    if missing:
        raise CheckError(f"{path} lacks {', '.join(missing)}")
    if summary["corner"] != corner or summary["check"] != CHECKS[corner]:
        raise CheckError(f"{path} is for {summary['corner']} {summary['check']}, not {corner} {CHECKS[corner]}")
    for key in SLACKS:
        if key.startswith(("into", "out_of")) and summary[key] == "none":
            summary[key] = None
            continue
        try:
            summary[key] = float(summary[key])
        except ValueError:
            raise CheckError(f"{key}={summary[key]} in {path} is not a number")
    for key in COUNTS + TOP_ANNOTATION + PARTITION_ANNOTATION:
        if not re.fullmatch(r"\d+", summary[key]):
            raise CheckError(f"{key}={summary[key]} in {path} is not a count")
        summary[key] = int(summary[key])
    return summary


def check_sections(reports, check, worst_paths):
    for name, markers in SECTIONS.items():
        path = reports / name
        if not path.is_file():
            raise CheckError(f"{path} is missing")
        text = path.read_text()
        for marker in markers:
            if marker.format(check=check) not in text:
                raise CheckError(f"{path} lacks the section '{marker.format(check=check)}'")
    listed = re.findall(r"^path \S+ \S+ \S+$", (reports / "worst_paths.rpt").read_text(), re.MULTILINE)
    if len(listed) != worst_paths or worst_paths == 0:
        raise CheckError(f"{reports / 'worst_paths.rpt'} lists {len(listed)} paths, the summary {worst_paths}")


def judge(summary, args):
    problems = []
    if summary["worst_ps"] < 0:
        problems.append(f"worst {summary['check']} slack {summary['worst_ps']:.1f} ps")
    for key, name in (("into_partition_ps", "into"), ("out_of_partition_ps", "out of")):
        if summary[key] is None:
            problems.append(f"no {summary['check']} path found {name} a partition")
    if sorted(summary["partitions"].split(",")) != sorted(args.instances):
        problems.append(f"partition instances {summary['partitions']}, expected {','.join(args.instances)}")
    if summary["black_boxes"]:
        problems.append(f"{summary['black_boxes']} instances without a timing view")
    if summary["unconstrained"]:
        problems.append(f"{summary['unconstrained']} unconstrained endpoints")
    if summary["unannotated_drivers_partition"] or summary["unannotated_loads_partition"]:
        problems.append("partition parasitics incomplete: "
                        f"{summary['unannotated_drivers_partition']} drivers, "
                        f"{summary['unannotated_loads_partition']} loads")
    if summary["top_spef"] != ("none" if args.bare_top else "read"):
        problems.append(f"top SPEF {summary['top_spef']}")
    if not args.bare_top and any(summary[key] for key in TOP_ANNOTATION):
        problems.append("top or boundary parasitics incomplete: "
                        f"{summary['unannotated_drivers_top']} top drivers, {summary['unannotated_loads_top']} top loads, "
                        f"{summary['unannotated_loads_boundary']} loads across the boundary")
    return problems


def slack_text(value):
    return "none" if value is None else f"{value:.1f}"


def table(rows):
    header = ("corner", "check", "worst ps", "TNS ps", "into ps", "out of ps", "unconstr",
              "unannot top", "unannot part", "unloaded", "minutes", "GB")
    lines = [header] + rows
    widths = [max(len(str(line[index])) for line in lines) for index in range(len(header))]
    return "\n".join("  ".join(str(cell).rjust(width) for cell, width in zip(line, widths)) for line in lines)


def main():
    parser = argparse.ArgumentParser(description="Time the top and its partitions flat, setup at SS and hold at FF.")
    parser.add_argument("--top-netlist", type=Path, required=True)
    spef = parser.add_mutually_exclusive_group(required=True)
    spef.add_argument("--top-spef", type=Path)
    spef.add_argument("--bare-top", action="store_true",
                      help="time the top without its SPEF; for development only, never a pass")
    parser.add_argument("--partition-netlist", type=Path, required=True)
    parser.add_argument("--partition-spef", type=Path, required=True)
    parser.add_argument("--sdc", type=Path, required=True)
    parser.add_argument("--kit", type=Path, required=True)
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--top", default="mvp_top")
    parser.add_argument("--instances", nargs="+", default=[f"u_table{index}" for index in range(4)])
    parser.add_argument("--corners", nargs="+", choices=sorted(CHECKS), default=["SS", "FF"])
    parser.add_argument("--threads", type=int, default=2, help="sta threads in each of the two sessions")
    parser.add_argument("--timeout", type=int, default=5400, help="seconds for each session")
    args = parser.parse_args()

    # INPUTS
    inputs = [args.top_netlist, args.partition_netlist, args.partition_spef, args.sdc, SCRIPT]
    if not args.bare_top:
        inputs.append(args.top_spef)
    missing = [str(path) for path in inputs if not path.is_file() or path.stat().st_size == 0]
    missing += [str(args.kit / "lib" / corner) for corner in args.corners if not (args.kit / "lib" / corner).is_dir()]
    if shutil.which("sta") is None:
        missing.append("sta on PATH")
    if missing:
        print(f"flat_timing: FAIL missing input: {', '.join(missing)}")
        sys.exit(1)
    args.kit = args.kit.resolve()
    for name in ("top_netlist", "top_spef", "partition_netlist", "partition_spef", "sdc", "out"):
        if getattr(args, name) is not None:
            setattr(args, name, getattr(args, name).resolve())

    # TIMING
    # Two sessions at a time at most, one a corner.
    sessions = [start(corner, args, args.out / corner) for corner in args.corners]
    wait(sessions, args.timeout)

    rows = []
    failures = []
    for session in sessions:
        corner = session["corner"]
        reports = session["reports"]
        row = [corner, CHECKS[corner]] + ["-"] * 8 + [f"{session['wall'] / 60:.1f}", f"{session['rss_gb']:.1f}"]
        if session.get("timed_out"):
            failures.append(f"{corner}: sta timed out after {args.timeout} s")
        elif session["status"] != 0:
            failures.append(f"{corner}: sta exited with {session['status']}, see {reports / 'sta.log'}")
        else:
            try:
                summary = parse_summary(reports, corner)
                check_sections(reports, summary["check"], summary["worst_paths"])
            except CheckError as error:
                failures.append(f"{corner}: {error}")
            else:
                failures += [f"{corner}: {problem}" for problem in judge(summary, args)]
                mismatches = len(SPEF_MISMATCH.findall((reports / "sta.log").read_text()))
                if mismatches:
                    failures.append(f"{corner}: {mismatches} SPEF names not in the netlist, see {reports / 'sta.log'}")
                row[2:10] = [slack_text(summary[key]) for key in SLACKS] + [
                    summary["unconstrained"],
                    f"{summary['unannotated_drivers_top']}/{summary['unannotated_loads_top']}"
                    f"/{summary['unannotated_loads_boundary']}",
                    f"{summary['unannotated_drivers_partition']}/{summary['unannotated_loads_partition']}",
                    summary["unloaded_drivers"]]
        rows.append(row)

    report = table(rows) + "\n"
    report += ("Into and out of give the worst path through a partition's input and output pins. Unannotated\n"
               "counts are drivers/loads, and at the top also loads across the boundary. Unloaded drivers have\n"
               "no parasitics and drive nothing; they are listed in annotation.rpt and fail nothing.\n")
    if args.bare_top:
        report += "DEVELOPMENT RUN: the top was timed without its SPEF, so these figures are no measurement.\n"
    for failure in failures:
        report += f"FAIL {failure}\n"
    if failures:
        verdict = "FAIL"
    elif args.bare_top:
        verdict = "NOT A MEASUREMENT"
    else:
        verdict = "PASS"
    report += f"flat_timing: {verdict}\n"
    (args.out / "flat_timing.txt").write_text(report)
    print(report, end="")
    sys.exit(1 if failures else 2 if args.bare_top else 0)


if __name__ == "__main__":
    main()
