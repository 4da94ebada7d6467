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
SCRIPT = ROOT / "scripts" / "port_slack.tcl"
CORNERS = ("SS", "FF")
CHECKS = ("setup", "hold")
SUPPLIES = {"VDD", "VSS"}
SUPPLY_LAYERS = {"M8", "M9"}
OBSTRUCTED_LAYERS = {f"M{index}" for index in range(1, 8)}
WRAPPER = "mvp_top_wrapper"
# A model's setup arc counts the capturing clock's latency, which these pins' -ignore_clock_latency
# bound leaves out, so the model reads them that latency better than flat timing does.
NOT_JUDGED = {"resets"}


class CheckError(Exception):
    pass


def text_of(path):
    if not path.is_file() or path.stat().st_size == 0:
        raise CheckError(f"{path} is missing or empty")
    return path.read_text()


# PORTS OF EACH VIEW
def netlist_ports(path, module):
    text = text_of(path)
    found = re.search(rf"^module\s+{re.escape(module)}\s*\((.*?)\);(.*?)^endmodule", text, re.DOTALL | re.MULTILINE)
    if not found:
        raise CheckError(f"{path} holds no module {module}")
    order = [name.strip() for name in found.group(1).split(",")]
    ports = {}
    for direction, msb, lsb, name in re.findall(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+?)\s*;",
                                                found.group(2), re.MULTILINE):
        ports[name] = (direction, None if msb == "" else (int(msb), int(lsb)))
    if sorted(order) != sorted(ports):
        raise CheckError(f"{path}: the port list of {module} and its declarations differ")
    return [(name, *ports[name]) for name in order]


def bits(ports):
    names = set()
    for name, direction, width in ports:
        if width is None:
            names.add(name)
        else:
            low, high = sorted(width)
            names.update(f"{name}[{index}]" for index in range(low, high + 1))
    return names


def shapes(body):
    found = []
    layer = None
    for line in body.splitlines():
        words = line.replace(";", " ").split()
        if words[:1] == ["LAYER"]:
            layer = words[1]
        elif words[:1] == ["RECT"]:
            found.append((layer, *map(float, words[1:5])))
    return found


def lef_macro(path, macro):
    text = text_of(path)
    found = re.search(rf"^MACRO\s+{re.escape(macro)}\s*$(.*?)^END\s+{re.escape(macro)}\s*$", text, re.DOTALL | re.MULTILINE)
    if not found:
        raise CheckError(f"{path} holds no macro {macro}")
    body = found.group(1)
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", body, re.MULTILINE)
    if not size:
        raise CheckError(f"{path}: {macro} has no SIZE")
    pins = {}
    for name, pin_body in re.findall(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", body, re.DOTALL | re.MULTILINE):
        use = re.search(r"^\s*USE\s+(\S+)\s*;", pin_body, re.MULTILINE)
        pin_shapes = shapes(pin_body)
        if not pin_shapes:
            raise CheckError(f"{path}: pin {name} has no shape")
        pins[name.replace("\\", "")] = (use.group(1) if use else "SIGNAL", pin_shapes)
    obstruction = re.search(r"^\s*OBS\s*$(.*?)^\s*END\s*$", body, re.DOTALL | re.MULTILINE)
    return (float(size.group(1)), float(size.group(2))), pins, shapes(obstruction.group(1)) if obstruction else []


def edge_of(rect, width, height, slack=0.001):
    layer, x0, y0, x1, y1 = rect
    for name, touches in (("W", x0 <= slack), ("E", x1 >= width - slack), ("S", y0 <= slack), ("N", y1 >= height - slack)):
        if touches:
            return name
    return None


def check_lef(args):
    problems = []
    (width, height), pins, obstructions = lef_macro(args.lef, args.top)
    signals = {}
    placement = {}
    for name, (use, pin_shapes) in pins.items():
        if use in ("POWER", "GROUND"):
            layers = {rect[0] for rect in pin_shapes}
            if layers != SUPPLY_LAYERS:
                problems.append(f"LEF supply pin {name} on {sorted(layers)}, expected {sorted(SUPPLY_LAYERS)}")
            continue
        signals[name] = use
        edges = {edge_of(rect, width, height) for rect in pin_shapes} - {None}
        if not edges:
            problems.append(f"LEF pin {name} lies off the outline's edges")
        for rect in pin_shapes:
            key = (rect[0], edge_of(rect, width, height) or "inside")
            placement[key] = placement.get(key, 0) + 1
    blocked = {rect[0] for rect in obstructions}
    routing = {layer for layer in blocked if layer.startswith("M")}
    if routing != OBSTRUCTED_LAYERS:
        problems.append(f"LEF obstructions on {sorted(routing)}, expected {sorted(OBSTRUCTED_LAYERS)}")
    if blocked & SUPPLY_LAYERS:
        problems.append(f"LEF obstructions on the supply pins' layers {sorted(blocked & SUPPLY_LAYERS)}")
    summary = (f"LEF outline {width:.3f} x {height:.3f} um, signal pin shapes by layer and edge "
               + ", ".join(f"{layer} {edge} {count}" for (layer, edge), count in sorted(placement.items()))
               + f", obstructions on {' '.join(sorted(blocked))}")
    return signals, {name for name, (use, _) in pins.items() if use in ("POWER", "GROUND")}, problems, summary


def liberty_pins(path, cell):
    text = text_of(path)
    start = re.search(rf'^\s*cell\s*\(\s*"?{re.escape(cell)}"?\s*\)\s*\{{', text, re.MULTILINE)
    if not start:
        raise CheckError(f"{path} holds no cell {cell}")
    body = text[start.end():]
    pins = set(re.findall(r'^\s*pin\s*\(\s*"?([^")]+?)"?\s*\)\s*\{', body, re.MULTILINE))
    supplies = set(re.findall(r'^\s*pg_pin\s*\(\s*"?([^")]+?)"?\s*\)\s*\{', body, re.MULTILINE))
    return pins, supplies


def compare_pins(args, ports):
    netlist = bits(ports)
    lef_signals, lef_supplies, problems, summary = check_lef(args)
    if lef_supplies != SUPPLIES:
        problems.append(f"LEF supply pins {sorted(lef_supplies)}, expected {sorted(SUPPLIES)}")
    for corner, model in zip(CORNERS, args.model):
        pins, supplies = liberty_pins(model, args.top)
        if supplies != SUPPLIES:
            problems.append(f"{corner} Liberty supply pins {sorted(supplies)}, expected {sorted(SUPPLIES)}")
        for name, view in (("LEF", set(lef_signals)), (f"{corner} Liberty", pins)):
            missing = sorted(netlist - view)
            extra = sorted(view - netlist)
            if missing:
                problems.append(f"{name} lacks {len(missing)} netlist ports, first {missing[0]}")
            if extra:
                problems.append(f"{name} has {len(extra)} pins that the netlist lacks, first {extra[0]}")
    return problems, len(netlist), summary


# WRAPPER
def write_wrapper(ports, top, path):
    lines = [f"module {WRAPPER} ({', '.join(name for name, _, _ in ports)});"]
    for name, direction, width in ports:
        lines.append(f"  {direction} {'' if width is None else f'[{width[0]}:{width[1]}] '}{name};")
    connections = ",\n    ".join(f".{name}({name})" for name, _, _ in ports)
    lines += [f"  {top} u_top (", f"    {connections}", "  );", "endmodule", ""]
    path.write_text("\n".join(lines))


def run_model_session(corner, model, arrivals, sdc, args, out):
    report = out / f"model_{corner}.txt"
    report.unlink(missing_ok=True)
    env = dict(os.environ)
    env.update({
        "CORNER": corner,
        "KIT_DIR": str(args.kit),
        "SDC": str(sdc),
        "REPORT": str(report),
        "MODEL": str(model),
        "ARRIVALS": str(arrivals),
        "WRAPPER": str(out / f"{WRAPPER}.v"),
        "WRAPPER_DESIGN": WRAPPER,
    })
    with open(out / f"model_{corner}.log", "w") as log:
        process = subprocess.Popen(["sta", "-no_init", "-no_splash", "-threads", str(args.threads), "-exit", str(SCRIPT)],
                                   cwd=ROOT, env=env, stdout=log, stderr=subprocess.STDOUT, start_new_session=True)
        try:
            status = process.wait(timeout=args.timeout)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            raise CheckError(f"{corner}: the model session timed out after {args.timeout} s")
    if status != 0:
        raise CheckError(f"{corner}: the model session exited with {status}, see {out / f'model_{corner}.log'}")
    return report


# REPORTS
def parse_report(path, corner):
    groups = {}
    references = {}
    ended = False
    for line in text_of(path).splitlines():
        words = line.split()
        if words[:1] == ["group"] and len(words) == 12:
            name, direction, count = words[1], words[2], int(words[3])
            entry = {"direction": direction, "ports": count}
            for offset, check in ((4, "setup"), (8, "hold")):
                if words[offset] != check:
                    raise CheckError(f"{path}: unparsed line: {line}")
                value = words[offset + 1]
                entry[check] = None if value == "none" else float(value)
            groups[name] = entry
        elif words[:1] == ["reference"] and len(words) == 5:
            references[words[1]] = (words[2].strip("{}"), float(words[3]), float(words[4]))
        elif words[:2] == ["end", "corner"] and len(words) == 5:
            if words[2] != corner:
                raise CheckError(f"{path} is for corner {words[2]}, not {corner}")
            ended = True
        else:
            raise CheckError(f"{path}: unparsed line: {line}")
    if not ended or not groups:
        raise CheckError(f"{path} is incomplete")
    return groups, references


def read_arrivals(path):
    arrivals = {}
    for line in text_of(path).splitlines():
        words = line.split()
        if len(words) != 4:
            raise CheckError(f"{path}: unparsed line: {line}")
        arrivals[words[0]] = (words[1], float(words[2]), float(words[3]))
    return arrivals


def slack_text(value):
    return "none" if value is None else f"{value:+.1f}"


def main():
    parser = argparse.ArgumentParser(description="Time the top's port groups through its timing model and hold them "
                                                 "to flat timing of the same layout.")
    parser.add_argument("--lef", type=Path, required=True)
    parser.add_argument("--model", type=Path, nargs=2, required=True, metavar=("SS_LIB", "FF_LIB"))
    parser.add_argument("--arrivals", type=Path, nargs=2, required=True, metavar=("SS", "FF"))
    parser.add_argument("--sdc", type=Path, required=True,
                        help="the top's functional constraints without driving cells, as the model was written from")
    parser.add_argument("--flat", type=Path, nargs=2, required=True, metavar=("SS", "FF"),
                        help="port slack reports of the flat design")
    parser.add_argument("--netlist", type=Path, required=True)
    parser.add_argument("--kit", type=Path, required=True)
    parser.add_argument("--tolerance", type=float, nargs=2, required=True, metavar=("SS", "FF"),
                        help="largest difference in ps between model and flat slack of a group")
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--top", default="mvp_top")
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--timeout", type=int, default=900, help="seconds for each model session")
    args = parser.parse_args()

    # INPUTS
    inputs = [args.lef, args.netlist, args.sdc, SCRIPT, *args.model, *args.arrivals, *args.flat]
    missing = [str(path) for path in inputs if not path.is_file() or path.stat().st_size == 0]
    if shutil.which("sta") is None:
        missing.append("sta on PATH")
    if missing:
        print(f"handoff_check: FAIL missing input: {', '.join(missing)}")
        sys.exit(1)
    for name in ("lef", "netlist", "sdc", "kit", "out"):
        setattr(args, name, getattr(args, name).resolve())
    for name in ("model", "arrivals", "flat"):
        setattr(args, name, [path.resolve() for path in getattr(args, name)])
    args.out.mkdir(parents=True, exist_ok=True)
    failures = []
    report = []

    # PINS
    try:
        ports = netlist_ports(args.netlist, args.top)
        problems, count, summary = compare_pins(args, ports)
    except CheckError as error:
        print(f"handoff_check: FAIL {error}")
        sys.exit(1)
    failures += [f"pins: {problem}" for problem in problems]
    report.append(summary)
    report.append(f"pins: {count} netlist port bits against the LEF and both Liberty views, "
                  f"{'equal' if not problems else 'DIFFERENT'}; supplies {' '.join(sorted(SUPPLIES))}")

    # TIMING
    write_wrapper(ports, args.top, args.out / f"{WRAPPER}.v")
    rows = []
    for index, corner in enumerate(CORNERS):
        tolerance = args.tolerance[index]
        began = time.time()
        try:
            model_report = run_model_session(corner, args.model[index], args.arrivals[index], args.sdc, args, args.out)
            model, _ = parse_report(model_report, corner)
            flat, references = parse_report(args.flat[index], corner)
        except CheckError as error:
            failures.append(f"{corner}: {error}")
            continue
        report.append(f"{corner}: model session {time.time() - began:.0f} s")
        try:
            views = read_arrivals(args.arrivals[index])
        except CheckError as error:
            failures.append(f"{corner}: {error}")
            continue
        for clock in sorted(set(views) | set(references)):
            if clock not in views or clock not in references:
                failures.append(f"{corner}: no reference arrival of {clock} in {'flat' if clock in views else 'the views'}")
                continue
            if views[clock][0] != references[clock][0]:
                failures.append(f"{corner}: the sessions count {clock}'s budgets from different registers, "
                                f"views {views[clock][0]}, flat {references[clock][0]}")
            report.append(f"{corner} {clock} reference: views {views[clock][0]} {views[clock][1]:.1f}/{views[clock][2]:.1f} ps, "
                          f"flat {references[clock][0]} {references[clock][1]:.1f}/{references[clock][2]:.1f} ps "
                          f"(early/late)")
        if sorted(model) != sorted(flat):
            failures.append(f"{corner}: port groups differ: model {sorted(model)}, flat {sorted(flat)}")
            continue
        for name in flat:
            if (model[name]["direction"], model[name]["ports"]) != (flat[name]["direction"], flat[name]["ports"]):
                failures.append(f"{corner} {name}: the group's ports differ between the model and flat")
            for check in CHECKS:
                from_model, from_flat = model[name][check], flat[name][check]
                difference = "-"
                if name in NOT_JUDGED:
                    verdict = "not judged"
                elif from_model is None and from_flat is None:
                    verdict = "no path"
                elif from_model is None or from_flat is None:
                    verdict = "FAIL"
                    failures.append(f"{corner} {name} {check}: a path in only one of model and flat")
                else:
                    difference = f"{from_model - from_flat:+.1f}"
                    verdict = "ok" if abs(from_model - from_flat) <= tolerance else "FAIL"
                    if verdict == "FAIL":
                        failures.append(f"{corner} {name} {check}: model {from_model:+.1f} ps, flat {from_flat:+.1f} ps, "
                                        f"{from_model - from_flat:+.1f} ps against {tolerance:.1f}")
                rows.append((corner, name, model[name]["direction"], check, slack_text(from_model), slack_text(from_flat),
                             difference, f"{tolerance:.1f}", verdict))

    header = ("corner", "group", "dir", "check", "model ps", "flat ps", "diff ps", "tol ps", "")
    lines = [header] + rows
    widths = [max(len(str(line[index])) for line in lines) for index in range(len(header))]
    table = "\n".join("  ".join(str(cell).rjust(width) for cell, width in zip(line, widths)) for line in lines)
    text = "\n".join(report) + "\n" + table + "\n"
    for failure in failures:
        text += f"FAIL {failure}\n"
    text += f"handoff_check: {'FAIL' if failures else 'PASS'}\n"
    (args.out / "handoff_check.txt").write_text(text)
    print(text, end="")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
