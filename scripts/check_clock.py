#!/usr/bin/env python3
import argparse
import collections
import glob
import os
import re
import shutil
import subprocess
import sys
import tempfile

import layout
import netlist
from netlist import PORT

TITLE = "check_clock"
ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
LIBRARY_GROUPS = ("AO", "INVBUF", "OA", "SEQ", "SIMPLE")
FLAVORS = ("LVT", "RVT", "SLVT")
CORNER_VOLTAGE = {"SS": "0.63 V, 100 C", "FF": "0.77 V, 25 C"}


def parse_arguments(argv):
    parser = argparse.ArgumentParser(description="Clock insertion delay and skew over every sink, by clock gate.")
    parser.add_argument("design", help="routed netlist (.v) or routed DEF (.def)")
    parser.add_argument("--spef", nargs="+", default=[],
                        help="parasitics, one file for every corner or CORNER=FILE for each")
    parser.add_argument("--sdc", default=os.path.join("constraints", "func.sdc"))
    parser.add_argument("--top", default="precoder")
    parser.add_argument("--clock", default="core_clk")
    parser.add_argument("--corners", nargs="+", default=["SS", "FF"])
    parser.add_argument("--liberty", nargs="*", default=[], help="extra Liberty files, as CORNER=FILE or FILE for all")
    parser.add_argument("--lef", nargs="*", default=None, help="LEF files (default: every LEF of the kit)")
    parser.add_argument("--max-insertion-ps", type=float, default=380.0)
    parser.add_argument("--max-skew-ps", type=float, default=60.0)
    parser.add_argument("--clock-gate", default=r"^ICGx")
    parser.add_argument("--pass-cell", default=r"^(BUF|HB\d|INV|CKINV)")
    parser.add_argument("--derated", action="store_true", help="keep the SDC's timing derates in the arrivals")
    parser.add_argument("--work", default=None, help="folder for the timing scripts and logs")
    parser.add_argument("--show-gates", type=int, default=12, help="gates listed for each corner")
    return parser.parse_args(argv)


def kit_libraries(corner, masters):
    folder = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lib", "NLDM")
    files = []
    for group in LIBRARY_GROUPS:
        for flavor in FLAVORS:
            found = sorted(glob.glob(os.path.join(folder, f"asap7sc7p5t_{group}_{flavor}_{corner}_nldm_*.lib*")))
            if not found:
                raise layout.CheckError(f"no {group} {flavor} Liberty for corner {corner} in {folder}")
            files.append(found[0])
    for master in sorted(masters):
        if "_ASAP7_" in master:
            continue
        path = os.path.join(folder, f"{master}.lib")
        if not os.path.isfile(path):
            raise layout.CheckError(f"no Liberty for {master} in {folder}")
        files.append(path)
    return files


def by_corner(values, corners, what):
    table = {corner: [] for corner in corners}
    for value in values:
        corner, _, path = value.rpartition("=")
        for name in ([corner] if corner else corners):
            if name not in table:
                raise layout.CheckError(f"{what} {value} names a corner that is not timed")
            table[name].append(path)
    return table


def tree_state(design, library, options):
    gate_re = re.compile(options.clock_gate)
    pass_re = re.compile(options.pass_cell)
    sinks = {}
    for inst, master in design.masters.items():
        macro = library.macros.get(master)
        if macro is None or gate_re.search(master):
            continue
        for pin in macro.pins.values():
            if pin.use == "CLOCK" or (macro.is_block and pin.name in ("clk", "rclk", "wclk")):
                if (inst, pin.name) in design.pin_net:
                    sinks[f"{inst}/{pin.name}"] = (inst, pin.name)
    gate_of = {}
    buffered = {}
    for name, (inst, pin) in sinks.items():
        net = design.pin_net.get((inst, pin))
        stages = 0
        gate = "unknown"
        for _ in range(200):
            drivers = design.drivers(library, net) if net else []
            if len(drivers) != 1:
                gate = f"net {net} with {len(drivers)} drivers"
                break
            driver, driver_pin = drivers[0]
            if driver == PORT:
                gate = "no gate" if gate == "unknown" else gate
                break
            master = design.masters.get(driver, "")
            if gate_re.search(master):
                if gate == "unknown":
                    gate = driver
                net = design.pin_net.get((driver, "CLK"))
                continue
            if pass_re.search(master):
                stages += 1
                inputs = library.macros[master].inputs()
                net = design.pin_net.get((driver, inputs[0])) if inputs else None
                continue
            gate = f"{driver} ({master})"
            break
        gate_of[name] = gate
        buffered[name] = stages
    return sinks, gate_of, buffered


TCL = """\
set clock_tree_built 1
foreach file {{{libraries}}} {{ read_liberty $file }}
{read_design}
{read_spef}
read_sdc {sdc}
{derate}
set_propagated_clock [all_clocks]
report_worst_slack -max
set sinks [open {sinks}]
set out [open {output} w]
foreach name [split [string trim [read $sinks]] "\n"] {{
    set pin [get_pins -quiet $name]
    if {{[llength $pin] != 1}} {{
        puts $out "$name missing missing"
        continue
    }}
    puts $out "$name [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]"
}}
close $out
close $sinks
"""


def run_corner(options, corner, libraries, spef, work, sinks, sdc):
    output = os.path.join(work, f"arrivals_{corner}.txt")
    design = os.path.abspath(options.design)
    if design.endswith(".def") or design.endswith(".def.gz"):
        lefs = options.lef if options.lef else layout.kit_lef_files()
        read_design = "\n".join(f"read_lef {path}" for path in lefs) + f"\nread_def {design}"
        command = ["openroad", "-no_init", "-no_splash", "-threads", "1", "-exit"]
    else:
        read_design = f"read_verilog {design}\nlink_design {options.top}"
        command = ["sta", "-no_init", "-exit"]
    if shutil.which(command[0]) is None:
        raise layout.CheckError(f"{command[0]} is not on the PATH")
    script = TCL.format(libraries=" ".join(libraries), read_design=read_design,
                        read_spef="\n".join(f"read_spef {os.path.abspath(path)}" for path in spef),
                        sdc=sdc, output=output, sinks=sinks,
                        derate="" if options.derated else "unset_timing_derate")
    path = os.path.join(work, f"clock_{corner}.tcl")
    with open(path, "w") as stream:
        stream.write(script)
    log = os.path.join(work, f"clock_{corner}.log")
    with open(log, "w") as stream:
        process = subprocess.Popen(command + [path], stdout=stream, stderr=subprocess.STDOUT, cwd=ROOT)
    return process, output, log


def main(argv=None):
    options = parse_arguments(argv if argv is not None else sys.argv[1:])
    try:
        library = layout.read_lef(options.lef if options.lef else layout.kit_lef_files())
        design = netlist.load(options.design, options.top)
        sinks, gate_of, stages = tree_state(design, library, options)
    except (layout.CheckError, OSError) as error:
        return layout.cannot_run(TITLE, error)

    report = layout.Report(TITLE)
    macros = {name for name, (inst, _) in sinks.items() if library.macros[design.masters[inst]].is_block}
    gates = collections.Counter(gate_of.values())
    print(f"{options.design}: {len(sinks)} clock sinks ({len(macros)} on macros) under {len(gates)} gates")

    # tree present
    port_net = design.pin_net.get((PORT, options.clock))
    direct = [name for name in sinks if stages[name] == 0 and gate_of[name] == "no gate"]
    port_loads = len(design.loads(library, port_net)) if port_net else 0
    if not sinks:
        report.add("clock tree built", False, "no clock sink found", fatal=True)
        return report.finish()
    if port_net is None or direct or not any(stages.values()):
        detail = (f"no clock tree is built: {options.clock} drives {len(direct)} sinks without a buffer"
                  if port_net is not None else f"no clock tree is built: port {options.clock} not connected")
        report.add("clock tree built", False, detail)
        return report.finish()
    report.add("clock tree built", True,
               f"{options.clock} drives {port_loads} loads, {max(stages.values())} buffer stages at most")

    # timing sessions
    try:
        spef = by_corner(options.spef, options.corners, "parasitics")
        extra = by_corner(options.liberty, options.corners, "Liberty")
        missing = [corner for corner in options.corners if not spef[corner]]
        if missing:
            raise layout.CheckError(f"no parasitics for corner {', '.join(missing)}: the routed design "
                                    "must be timed with its SPEF")
        for paths in list(spef.values()) + list(extra.values()):
            for path in paths:
                if not os.path.isfile(path):
                    raise layout.CheckError(f"missing file {path}")
        if os.path.isfile(options.sdc):
            sdc = os.path.abspath(options.sdc)
        elif os.path.isfile(os.path.join(ROOT, options.sdc)):
            sdc = os.path.join(ROOT, options.sdc)
        else:
            raise layout.CheckError(f"missing file {options.sdc}")
        work = options.work or tempfile.mkdtemp(prefix="check_clock_")
        os.makedirs(work, exist_ok=True)
        masters = set(design.masters.values())
        sink_file = os.path.join(work, "sinks.txt")
        with open(sink_file, "w") as stream:
            stream.write("".join(f"{name}\n" for name in sorted(sinks)))
        runs = {}
        for corner in options.corners:
            libraries = kit_libraries(corner, masters) + extra[corner]
            runs[corner] = run_corner(options, corner, libraries, spef[corner], work, sink_file, sdc)
    except (layout.CheckError, OSError) as error:
        report.add("timing sessions", False, f"cannot run: {error}", fatal=True)
        return report.finish()

    for corner, (process, output, log) in runs.items():
        code = process.wait()
        arrivals = {}
        if code == 0 and os.path.isfile(output):
            with open(output) as stream:
                for line in stream:
                    words = line.split()
                    if len(words) == 3:
                        try:
                            arrivals[layout.unescape(words[0])] = (float(words[1]), float(words[2]))
                        except ValueError:
                            arrivals[layout.unescape(words[0])] = None
        if code != 0 or not arrivals:
            report.add(f"timing session {corner}", False, f"exit {code}, no arrivals read (log {log})", fatal=True)
            continue
        timed = {name: value for name, value in arrivals.items() if value is not None and abs(value[0]) < 1e6}
        untimed = [name for name in sinks if name not in timed]
        report.add(f"sinks timed {corner}", not untimed,
                   f"{len(sinks) - len(untimed)} of {len(sinks)} sinks have a clock arrival"
                   + (f", first without {untimed[0]}" if untimed else ""))
        if not timed:
            continue
        late = {name: value[0] for name, value in timed.items() if name in sinks}
        if not late:
            report.add(f"insertion {corner}", False, "no sink of the netlist among the timed pins")
            continue
        longest = max(late, key=late.get)
        shortest = min(late, key=late.get)
        groups = collections.defaultdict(list)
        for name, value in late.items():
            groups[gate_of.get(name, "unknown")].append(value)
        print(f"  {corner} ({CORNER_VOLTAGE.get(corner, corner)}): latency {late[shortest]:.1f} to {late[longest]:.1f} ps")
        ranked = sorted(groups.items(), key=lambda item: -max(item[1]))
        width = max(len(gate) for gate in groups) + 2
        table = [f"{'gate':<{width}} {'sinks':>6} {'min ps':>8} {'max ps':>8}"]
        table += [f"{gate:<{width}} {len(values):6d} {min(values):8.1f} {max(values):8.1f}" for gate, values in ranked]
        gate_file = os.path.join(work, f"clock_gates_{corner}.txt")
        with open(gate_file, "w") as stream:
            stream.write("\n".join(table) + "\n")
        for line in table[:options.show_gates + 1]:
            print(f"  {line}")
        if len(ranked) > options.show_gates:
            print(f"  ... {len(ranked) - options.show_gates} more gates in {gate_file}")
        macro_values = [late[name] for name in macros if name in late]
        if macro_values:
            print(f"  macros: {len(macro_values)} sinks, {min(macro_values):.1f} to {max(macro_values):.1f} ps")
        report.add(f"insertion {corner}", late[longest] <= options.max_insertion_ps,
                   f"{late[longest]:.1f} ps at {longest} (limit {options.max_insertion_ps:g})")
        # skew is the spread of the late arrivals, which carry no derate unless --derated keeps it
        skew = late[longest] - late[shortest]
        report.add(f"skew {corner}", skew <= options.max_skew_ps,
                   f"{skew:.1f} ps, {shortest} to {longest} (limit {options.max_skew_ps:g})")
    return report.finish()


if __name__ == "__main__":
    sys.exit(main())
