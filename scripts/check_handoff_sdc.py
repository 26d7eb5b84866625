#!/usr/bin/env python3
import argparse
import math
import os
import sys

import layout

TITLE = "check_handoff_sdc"


def parse_arguments(argv):
    parser = argparse.ArgumentParser(
        description="Slack of the hand-off constraints against the flow's own, read back on the same layout.")
    parser.add_argument("work", nargs="?", default=os.path.join("build", "precoder", "handoff_check"),
                        help="folder of MODE_CORNER_flow.tsv and MODE_CORNER_handoff.tsv (default: %(default)s)")
    parser.add_argument("--modes", nargs="+", default=["func", "mbist", "shift"])
    parser.add_argument("--corners", nargs="+", default=["SS", "FF"],
                        help="corners of the read-back; setup and hold are judged at each")
    parser.add_argument("--tolerance-ps", type=float, default=1.0)
    parser.add_argument("--report", help="write the table and verdict here too")
    return parser.parse_args(argv)


def number(text):
    if text.upper() in ("INF", "+INF"):
        return math.inf
    if text.upper() == "-INF":
        return -math.inf
    return float(text)


def read_figures(path):
    figures = {"ports": {}}
    with layout.open_text(path) as stream:
        for line in stream:
            words = line.rstrip("\n").split("\t")
            if words[0] in ("setup", "hold"):
                figures[words[0]] = number(words[1])
            elif words[0] == "port" and len(words) >= 4:
                held = len(words) > 4 and words[4] in ("0", "1")
                figures["ports"][words[1]] = (number(words[2]), number(words[3]), held)
    for key in ("setup", "hold"):
        if key not in figures:
            raise layout.CheckError(f"{path}: no {key} line")
    if not figures["ports"]:
        raise layout.CheckError(f"{path}: no port lines")
    return figures


def gap(first, second):
    if math.isinf(first) or math.isinf(second):
        return 0.0 if first == second else math.inf
    return abs(first - second)


def port_gaps(flow, handoff, side):
    index = 0 if side == "setup" else 1
    gaps = []
    held_ports = 0
    for port in sorted(set(flow["ports"]) | set(handoff["ports"])):
        if port not in flow["ports"] or port not in handoff["ports"]:
            gaps.append((math.inf, port))
            continue
        held = flow["ports"][port][2], handoff["ports"][port][2]
        if all(held):
            held_ports += 1
            continue
        if any(held):
            gaps.append((math.inf, port))
            continue
        gaps.append((gap(flow["ports"][port][index], handoff["ports"][port][index]), port))
    worst = max(gaps) if gaps else (0.0, "-")
    return (worst if worst[0] > 0 else (0.0, "-")) + (held_ports,)


def show(value):
    return "inf" if math.isinf(value) else f"{value:.3f}"


def main(argv=None):
    options = parse_arguments(argv if argv is not None else sys.argv[1:])
    rows = []
    try:
        for mode in options.modes:
            for corner in options.corners:
                flow = read_figures(os.path.join(options.work, f"{mode}_{corner}_flow.tsv"))
                handoff = read_figures(os.path.join(options.work, f"{mode}_{corner}_handoff.tsv"))
                for side in ("setup", "hold"):
                    rows.append((mode, side, corner, flow[side], handoff[side], port_gaps(flow, handoff, side)))
    except (layout.CheckError, OSError, ValueError) as error:
        return layout.cannot_run(TITLE, error)

    report = layout.Report(TITLE)
    table = [f"{'mode':<6} {'check':<6} {'corner':<6} {'flow ps':>9} {'hand-off ps':>11} {'worst port gap ps':>18}  port"]
    for mode, side, corner, flow, handoff, (worst, port, held) in rows:
        table.append(f"{mode:<6} {side:<6} {corner:<6} {show(flow):>9} {show(handoff):>11} {show(worst):>18}  {port}")
        report.add(f"{mode} {side} {corner}", gap(flow, handoff) <= options.tolerance_ps,
                   f"worst slack {show(flow)} ps with the flow's constraints, {show(handoff)} with the hand-off's")
        report.add(f"{mode} {side} {corner} ports", worst <= options.tolerance_ps,
                   f"ports within {show(worst)} ps of each other" + (f" (widest at {port})" if worst else "")
                   + (f", {held} held by case analysis left out" if held else ""))
    for line in table:
        report.note(line)
    status = report.finish()
    if options.report:
        failed = [name for name, passed, _ in report.items if not passed]
        verdict = "PASS" if not failed else "FAIL on " + ", ".join(failed)
        with open(options.report, "w") as stream:
            stream.write(f"{TITLE}: {verdict}, tolerance {options.tolerance_ps:g} ps\n\n")
            stream.write("\n".join(table) + "\n")
    return status


if __name__ == "__main__":
    sys.exit(main())
