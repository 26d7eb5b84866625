#!/usr/bin/env python3
import argparse
import re
import sys

import layout

TITLE = "model_arcs"
SIDES = {"setup_rising": "setup", "hold_rising": "hold", "rising_edge": "delay"}
EDGES = {"rise_constraint": "rise", "fall_constraint": "fall", "cell_rise": "rise", "cell_fall": "fall"}


def parse_arguments(argv):
    parser = argparse.ArgumentParser(
        description="Puts the measured setup and hold checks of each input, and the measured shift of each "
                    "output's delay arc, into a timing model, less the chip's driver delays on the model's pins.")
    parser.add_argument("model", help="the model as the timer wrote it")
    parser.add_argument("checks", help="PORT SIDE EDGE PS CLOCKED lines, tab-separated, SIDE one of setup, hold "
                                       "(the check behind the chip's drivers) and delay (the shift of the output's "
                                       "arc), CLOCKED 0 for a check against no clock latency")
    parser.add_argument("drivers", help="PORT LATE_RISE LATE_FALL EARLY_RISE EARLY_FALL lines, tab-separated: the "
                                        "arrival at each input pin of the model behind the chip's driver")
    parser.add_argument("--clock", default="core_clk")
    parser.add_argument("-o", "--output", required=True)
    return parser.parse_args(argv)


def number(text, path):
    try:
        return float(text)
    except ValueError:
        raise layout.CheckError(f"{path}: {text!r} is not a number")


def read_checks(path):
    checks = {}
    with layout.open_text(path) as stream:
        for line in stream:
            words = line.rstrip("\n").split("\t")
            if len(words) != 5 or words[1] not in ("setup", "hold", "delay") or words[2] not in ("rise", "fall") \
                    or words[4] not in ("0", "1"):
                raise layout.CheckError(f"{path}: cannot read the line {line.strip()!r}")
            checks[(layout.unescape(words[0]), words[1], words[2])] = (number(words[3], path), words[4] == "1")
    if not checks:
        raise layout.CheckError(f"{path}: no checks")
    return checks


def read_drivers(path):
    drivers = {}
    with layout.open_text(path) as stream:
        for line in stream:
            words = line.rstrip("\n").split("\t")
            if len(words) != 5:
                raise layout.CheckError(f"{path}: cannot read the line {line.strip()!r}")
            drivers[layout.unescape(words[0])] = words[1:]
    return drivers


def driver_delay(drivers, port, corner_side, edge, path):
    """Late or early delay of the chip's driver into the model's pin, for a rising or falling edge."""
    if port not in drivers:
        raise layout.CheckError(f"{path}: no driver delay for {port}")
    column = {"late": 0, "early": 2}[corner_side] + {"rise": 0, "fall": 1}[edge]
    return number(drivers[port][column], path)


def adjusted(checks, drivers, clock, path):
    """Each measured figure less the driver delays that the chip's timer adds on the model's pins."""
    values = {}
    clock_late = driver_delay(drivers, clock, "late", "rise", path)
    clock_early = driver_delay(drivers, clock, "early", "rise", path)
    for (port, side, edge), (value, clocked) in checks.items():
        if side == "delay":
            # the chip derates its driver and the arc alike, so the nominal delay comes off
            value -= (clock_late + clock_early) / 2
        elif side == "setup":
            value -= driver_delay(drivers, port, "late", edge, path)
            if clocked:
                value += clock_early
        else:
            value += driver_delay(drivers, port, "early", edge, path)
            if clocked:
                value -= clock_late
        values[(port, side, edge)] = value
    return values


def rewrite(text, checks):
    """Each scalar check of an input pin gets its measured value, and each delay arc of an output its
    measured shift; every measured value must land."""
    used = set()
    output = []
    pin = None
    side = None
    edge = None
    for line in text.splitlines(keepends=True):
        match = re.match(r'\s*pin\s*\(\s*"?([^")]+)"?\s*\)', line)
        if match:
            pin = match.group(1)
            side = None
        match = re.match(r"\s*timing_type\s*:\s*(\w+)\s*;", line)
        if match:
            side = SIDES.get(match.group(1))
        match = re.match(r"\s*(rise_constraint|fall_constraint|cell_rise|cell_fall)\s*\(\s*(\w+)\s*\)", line)
        if match:
            edge = EDGES[match.group(1)]
            if side in ("setup", "hold") and match.group(2) != "scalar":
                raise layout.CheckError(f"{pin}: {side} {edge} is a table, not a scalar")
        match = re.match(r'(\s*values\s*\(\s*")([-\d.eE+, ]+)("\s*\)\s*;.*)', line, re.S)
        if match and side and edge:
            key = (pin, side, edge)
            if key not in checks:
                raise layout.CheckError(f"no measured {side} for {pin} {edge}")
            if side == "delay":
                values = [float(value) + checks[key] for value in match.group(2).split(",")]
                line = f"{match.group(1)}{','.join(f'{value:.5f}' for value in values)}{match.group(3)}"
            else:
                line = f"{match.group(1)}{checks[key]:.5f}{match.group(3)}"
            used.add(key)
            edge = None
        output.append(line)
    unused = sorted(set(checks) - used)
    if unused:
        raise layout.CheckError("measured checks with no arc in the model: "
                                + ", ".join(" ".join(key) for key in unused[:6]))
    return "".join(output), len(used)


def main(argv=None):
    options = parse_arguments(argv if argv is not None else sys.argv[1:])
    try:
        checks = read_checks(options.checks)
        drivers = read_drivers(options.drivers)
        values = adjusted(checks, drivers, options.clock, options.drivers)
        with layout.open_text(options.model) as stream:
            text = stream.read()
        text, count = rewrite(text, values)
        text, notes = re.subn(r'comment\s*:\s*"[^"]*"\s*;',
                              'comment : "written by the timer, with the checks of each input and the delay of each '
                              'output measured under the mode\'s constraints behind the chip\'s drivers, less '
                              'their own delays, by scripts/model_arcs.py";', text, count=1)
        if notes != 1:
            raise layout.CheckError(f"{options.model}: no library comment")
    except (layout.CheckError, OSError) as error:
        return layout.cannot_run(TITLE, error)
    with open(options.output, "w") as stream:
        stream.write(text)
    print(f"{options.output}: {count} arcs measured behind the chip's drivers")
    return 0


if __name__ == "__main__":
    sys.exit(main())
