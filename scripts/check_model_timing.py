#!/usr/bin/env python3
import argparse
import math
import os
import re
import sys

import layout

TITLE = "check_model_timing"

# port groups of the integration notes' table, first match wins
INTERFACES = (
    ("stream in", ("s_axis_tdata", "s_axis_tvalid", "s_axis_tlast", "s_axis_tuser", "m_axis_tready")),
    ("stream out", ("s_axis_tready", "frame_error", "m_axis_tdata", "m_axis_tvalid", "m_axis_tlast",
                    "m_axis_tuser")),
    ("test inputs", ("scan_en", "scan_in", "test_mode", "mbist_mode", "mbist_start")),
    ("test outputs", ("scan_out", "mbist_done", "mbist_fail")),
    ("reset", ("rst_n",)),
)
CHECK_ARCS = {"setup": ("setup_rising",), "hold": ("hold_rising",)}
DELAY_ARCS = ("rising_edge",)


def parse_arguments(argv):
    parser = argparse.ArgumentParser(
        description="Port slack of a chip top with the block as its timing model against the same top timed "
                    "flat, and the arcs of each model against the ports that its mode times.")
    parser.add_argument("work", nargs="?", default=os.path.join("build", "precoder", "model_check"),
                        help="folder of MODE_CORNER_model.tsv and MODE_CORNER_flat.tsv (default: %(default)s)")
    parser.add_argument("--models", default=os.path.join("build", "precoder", "handoff"),
                        help="folder of the models DESIGN_MODE_CORNER.lib (default: %(default)s)")
    parser.add_argument("--design", default="precoder")
    parser.add_argument("--clock", default="core_clk")
    parser.add_argument("--modes", nargs="+", default=["func", "mbist", "shift"])
    parser.add_argument("--setup-corner", default="SS")
    parser.add_argument("--hold-corner", default="FF")
    parser.add_argument("--tolerance-ps", type=float, default=3.0)
    parser.add_argument("--report", help="write the table and verdict here too")
    return parser.parse_args(argv)


def number(text):
    if text.upper() in ("INF", "+INF"):
        return math.inf
    if text.upper() == "-INF":
        return -math.inf
    return float(text)


def read_figures(path):
    ports = {}
    with layout.open_text(path) as stream:
        for line in stream:
            words = line.rstrip("\n").split("\t")
            if words[0] != "port":
                continue
            if len(words) != 5:
                raise layout.CheckError(f"{path}: cannot read the line {line.strip()!r}")
            ports[layout.unescape(words[1])] = (number(words[2]), number(words[3]), words[4] in ("0", "1"))
    if not ports:
        raise layout.CheckError(f"{path}: no port lines")
    return ports


def read_model(path, design):
    """Timing types of each pin of the model's cell, bus bits expanded."""
    with layout.open_text(path) as stream:
        text = stream.read()
    buses = {}
    for name, body in re.findall(r'type\s*\(\s*"?(\w+)"?\s*\)\s*\{(.*?)\}', text, re.S):
        width = re.search(r"bit_width\s*:\s*(\d+)", body)
        low = re.search(r"bit_to\s*:\s*(\d+)", body)
        high = re.search(r"bit_from\s*:\s*(\d+)", body)
        if width and low and high:
            buses[name] = (int(high.group(1)), int(low.group(1)))
    cell = re.search(rf'cell\s*\(\s*"?{re.escape(design)}"?\s*\)\s*\{{', text)
    if not cell:
        raise layout.CheckError(f"{path}: no cell {design}")
    arcs = {}
    depth = 0
    current = []
    position = cell.end()
    for match in re.finditer(r'(bus|pin)\s*\(\s*"?([\w\[\]]+)"?\s*\)\s*\{|timing_type\s*:\s*(\w+)|\{|\}', text[position:]):
        token = match.group(0)
        if match.group(1):
            current.append((depth, match.group(2), match.group(1)))
            arcs.setdefault(match.group(2), set())
            depth += 1
        elif match.group(3):
            if current:
                arcs[current[-1][1]].add(match.group(3))
        elif token == "{":
            depth += 1
        else:
            if depth == 0:
                break
            depth -= 1
            if current and current[-1][0] == depth:
                current.pop()
    expanded = {}
    for name, types in arcs.items():
        if name in buses:
            high, low = buses[name]
            for bit in range(min(high, low), max(high, low) + 1):
                expanded[f"{name}[{bit}]"] = expanded.get(f"{name}[{bit}]", set()) | types
        else:
            expanded[name] = expanded.get(name, set()) | types
    if not expanded:
        raise layout.CheckError(f"{path}: no pins in cell {design}")
    return expanded


def interface(port):
    base = port.split("[", 1)[0]
    for name, members in INTERFACES:
        if base in members:
            return name
    return None


def gap(model, flat):
    if math.isinf(model) or math.isinf(flat):
        return 0.0 if model == flat else math.inf
    return model - flat


def show(value):
    if value is None:
        return "untimed"
    if math.isinf(value):
        return "inf" if value > 0 else "-inf"
    return f"{value:+.2f}"


def compare(options, mode, side, corner):
    index = 0 if side == "setup" else 1
    model = read_figures(os.path.join(options.work, f"{mode}_{corner}_model.tsv"))
    flat = read_figures(os.path.join(options.work, f"{mode}_{corner}_flat.tsv"))
    worst = {name: (0.0, "-") for name, _ in INTERFACES}
    # ports with a figure on either side; an interface with none is untimed in both and shown so
    timed = {name: 0 for name, _ in INTERFACES}
    strays = []
    for port in sorted(set(model) | set(flat)):
        if port == options.clock:
            continue
        group = interface(port)
        if group is None:
            strays.append(port)
            continue
        if port not in model or port not in flat:
            worst[group] = (math.inf, port)
            continue
        if flat[port][2] and model[port][2]:
            continue
        if flat[port][2] != model[port][2]:
            worst[group] = (math.inf, port)
            continue
        if not (math.isinf(model[port][index]) and math.isinf(flat[port][index])):
            timed[group] += 1
        difference = gap(model[port][index], flat[port][index])
        if abs(difference) > abs(worst[group][0]):
            worst[group] = (difference, port)
    if strays:
        raise layout.CheckError(f"ports in no interface group: {', '.join(strays)}")
    for name in timed:
        if timed[name] == 0 and worst[name][1] == "-":
            worst[name] = (None, "-")
    return worst, flat


def check_arcs(options, mode, corner, flat):
    """Every port that the mode times has its arc in the model, and no port held constant has one."""
    arcs = read_model(os.path.join(options.models, f"{options.design}_{mode}_{corner}.lib"), options.design)
    missing = []
    stray = []
    for port, (setup, hold, held) in sorted(flat.items()):
        if port == options.clock:
            continue
        types = arcs.get(port)
        if types is None:
            missing.append(f"{port} (no pin)")
            continue
        if held:
            if types:
                stray.append(port)
            continue
        if interface(port) in ("stream out", "test outputs"):
            if (not math.isinf(setup) or not math.isinf(hold)) and not types & set(DELAY_ARCS):
                missing.append(port)
            continue
        for side, slack in (("setup", setup), ("hold", hold)):
            if not math.isinf(slack) and not types & set(CHECK_ARCS[side]):
                missing.append(f"{port} ({side})")
    return missing, stray


def main(argv=None):
    options = parse_arguments(argv if argv is not None else sys.argv[1:])
    rows = []
    arc_rows = []
    try:
        for mode in options.modes:
            for side, corner in (("setup", options.setup_corner), ("hold", options.hold_corner)):
                worst, flat = compare(options, mode, side, corner)
                rows.append((mode, side, corner, worst))
                arc_rows.append((mode, corner) + check_arcs(options, mode, corner, flat))
    except (layout.CheckError, OSError, ValueError) as error:
        return layout.cannot_run(TITLE, error)

    report = layout.Report(TITLE)
    names = [name for name, _ in INTERFACES]
    table = [f"{'mode':<6} {'check':<6} {'corner':<6} " + " ".join(f"{name:>12}" for name in names)]
    for mode, side, corner, worst in rows:
        table.append(f"{mode:<6} {side:<6} {corner:<6} " + " ".join(f"{show(worst[name][0]):>12}" for name in names))
        for name in names:
            difference, port = worst[name]
            if difference is None:
                report.add(f"{mode} {side} {name}", True,
                           "no port of the interface is timed, in the model or flat")
                continue
            report.add(f"{mode} {side} {name}", abs(difference) <= options.tolerance_ps,
                       f"model minus flat {show(difference)} ps" + (f" at {port}" if port != "-" else ""))
    for mode, corner, missing, stray in arc_rows:
        detail = "an arc for every timed port, none for a held one"
        if missing or stray:
            detail = "; ".join(part for part in (
                f"no arc for {', '.join(missing[:6])}" + (f" and {len(missing) - 6} more" if len(missing) > 6 else "")
                if missing else "",
                f"arcs on held ports {', '.join(stray)}" if stray else "") if part)
        report.add(f"{mode} {corner} arcs", not missing and not stray, detail)
    for line in table:
        report.note(line)
    status = report.finish()
    if options.report:
        failed = [name for name, passed, _ in report.items if not passed]
        verdict = "PASS" if not failed else "FAIL on " + ", ".join(failed)
        with open(options.report, "w") as stream:
            stream.write(f"{TITLE}: {verdict}, tolerance {options.tolerance_ps:g} ps\n")
            stream.write("worst difference of model slack minus flat slack by interface, in ps\n\n")
            stream.write("\n".join(table) + "\n")
    return status


if __name__ == "__main__":
    sys.exit(main())
