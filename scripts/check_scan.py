#!/usr/bin/env python3
import argparse
import os
import re
import sys

import layout
import netlist
from netlist import PORT

TITLE = "check_scan"


def parse_arguments(argv):
    parser = argparse.ArgumentParser(description="Trace the scan chains of a placed or routed design.")
    parser.add_argument("design", nargs="?", default=os.path.join("build", "precoder", "placed.def"),
                        help="netlist (.v) or DEF (.def) of the scan-inserted design (default: %(default)s)")
    parser.add_argument("--top", help="top module of a Verilog netlist (default: the one not instantiated)")
    parser.add_argument("--lef", nargs="*", default=None, help="LEF files (default: every LEF of the kit)")
    parser.add_argument("--chains", type=int, default=16)
    parser.add_argument("--balance-pct", type=float, default=5.0,
                        help="longest chain at most this much longer than the shortest")
    parser.add_argument("--scan-in", default="scan_in")
    parser.add_argument("--scan-out", default="scan_out")
    parser.add_argument("--scan-enable", default="scan_en")
    parser.add_argument("--scan-cell", default=r"^SDF[HL]x", help="masters of scan flops")
    parser.add_argument("--flop-cell", default=r"^(DFF|DFH|DFL|ASYNC_DFF)", help="masters of plain flops")
    parser.add_argument("--clock-gate", default=r"^ICGx", help="masters of clock gates with a test enable")
    parser.add_argument("--pass-cell", default=r"^(BUF|HB\d|INV|CKINV)",
                        help="buffers and inverters a chain may pass through")
    parser.add_argument("--exempt", default=None,
                        help="instances that may stay off the chains (regular expression)")
    parser.add_argument("--order", help="write each chain's flops, scan_in first, to this file")
    return parser.parse_args(argv)


class Tracer:
    def __init__(self, connectivity, library, options):
        self.design = connectivity
        self.library = library
        self.scan = re.compile(options.scan_cell)
        self.passing = re.compile(options.pass_cell)
        self.inverting = {}

    def pass_pins(self, master):
        macro = self.library.macros.get(master)
        if macro is None or not self.passing.search(master):
            return None
        inputs = macro.inputs()
        outputs = macro.outputs()
        if len(inputs) != 1 or len(outputs) != 1:
            return None
        return inputs[0], outputs[0], "INV" in master

    def source(self, inst, pin):
        net = self.design.pin_net.get((inst, pin))
        inverted = False
        path = []
        for _ in range(1000):
            if net is None or net.startswith("<const"):
                return ("constant", net or "unconnected", inverted, path)
            drivers = self.design.drivers(self.library, net)
            if len(drivers) != 1:
                return ("drivers", f"{len(drivers)} drivers on net {net}", inverted, path)
            driver, driver_pin = drivers[0]
            if driver == PORT:
                return ("port", driver_pin, inverted, path)
            master = self.design.masters.get(driver, "")
            stage = self.pass_pins(master)
            if stage is not None:
                path.append(driver)
                inverted ^= stage[2]
                net = self.design.pin_net.get((driver, stage[0]))
                continue
            if self.scan.search(master):
                return ("flop", driver, inverted, path)
            return ("logic", f"{driver} ({master})", inverted, path)
        return ("loop", net, inverted, path)


def main(argv=None):
    options = parse_arguments(argv if argv is not None else sys.argv[1:])
    try:
        library = layout.read_lef(options.lef if options.lef else layout.kit_lef_files())
        design = netlist.load(options.design, options.top)
    except (layout.CheckError, OSError) as error:
        return layout.cannot_run(TITLE, error)

    report = layout.Report(TITLE)
    tracer = Tracer(design, library, options)
    scan_re = re.compile(options.scan_cell)
    flop_re = re.compile(options.flop_cell)
    gate_re = re.compile(options.clock_gate)
    exempt_re = re.compile(options.exempt) if options.exempt else None
    scan_flops = sorted(inst for inst, master in design.masters.items() if scan_re.search(master))
    print(f"{options.design}: {len(design.masters)} instances, {len(scan_flops)} scan flops")
    if not scan_flops:
        report.add("scan flops", False, "no scan flop in the design")
        return report.finish()

    # predecessor of every scan input
    successor = {}
    problems = []
    for flop in scan_flops:
        kind, name, _, _ = tracer.source(flop, "SI")
        if kind == "flop":
            key = name
        elif kind == "port" and re.fullmatch(rf"{options.scan_in}\[\d+\]", name):
            key = name
        else:
            problems.append(f"{flop}/SI from {kind} {name}")
            continue
        successor.setdefault(key, []).append(flop)
    forks = {key: value for key, value in successor.items() if len(value) > 1}
    report.add("scan inputs driven", not problems,
               f"{len(problems)} scan inputs not fed by a scan flop or {options.scan_in}"
               + (f", first {problems[0]}" if problems else ""))
    report.add("no forks", not forks,
               f"{len(forks)} drivers feed more than one scan input"
               + (f", first {next(iter(forks))} feeds {', '.join(next(iter(forks.values()))[:3])}" if forks else ""))

    # chains
    lengths = {}
    order = {}
    placed = {}
    bad_chains = []
    for index in range(options.chains):
        start = f"{options.scan_in}[{index}]"
        end = f"{options.scan_out}[{index}]"
        if start not in design.ports or end not in design.ports:
            bad_chains.append(f"chain {index}: port {start if start not in design.ports else end} missing")
            continue
        kind, tail, _, _ = tracer.source(PORT, end)
        if kind != "flop":
            bad_chains.append(f"chain {index}: {end} driven by {kind} {tail}")
            continue
        chain = []
        current = start
        while current in successor and len(chain) <= len(scan_flops):
            current = successor[current][0]
            if current in placed or current in chain:
                bad_chains.append(f"chain {index}: {current} reached twice")
                break
            chain.append(current)
            if current == tail:
                break
        if not chain or chain[-1] != tail:
            bad_chains.append(f"chain {index}: {start} does not reach {end} "
                              f"(stops after {len(chain)} flops, {end} is driven by {tail})")
            continue
        for flop in chain:
            placed[flop] = index
        lengths[index] = len(chain)
        order[index] = chain
    for index in sorted(lengths):
        chain = order[index]
        print(f"  chain {index:2d}: {lengths[index]:6d} flops, {chain[0]} ... {chain[-1]}")
    report.add("chains traced", not bad_chains and len(lengths) == options.chains,
               f"{len(lengths)} of {options.chains} run from {options.scan_in}[i] to {options.scan_out}[i]"
               + (f", first fault: {bad_chains[0]}" if bad_chains else ""))

    # every scan flop on exactly one chain
    missing = [flop for flop in scan_flops if flop not in placed
               and not (exempt_re and exempt_re.search(flop))]
    report.add("every scan flop chained", not missing,
               f"{len(scan_flops) - len(missing)} of {len(scan_flops)} on a chain"
               + (f", first off-chain {missing[0]}" if missing else ""))

    # balance
    if lengths:
        shortest = min(lengths.values())
        longest = max(lengths.values())
        spread = 100.0 * (longest - shortest) / shortest if shortest else float("inf")
        report.add("chain balance", spread <= options.balance_pct,
                   f"{shortest} to {longest} flops, spread {spread:.1f}% (limit {options.balance_pct:g}%)")
    else:
        report.add("chain balance", False, "no chain traced")

    # scan enable on flops and clock gates
    wrong_enable = []
    enable_pins = [(flop, "SE") for flop in scan_flops]
    enable_pins += [(inst, "SE") for inst, master in design.masters.items()
                    if gate_re.search(master) and (inst, "SE") in design.pin_net]
    for inst, pin in enable_pins:
        kind, name, inverted, _ = tracer.source(inst, pin)
        if kind != "port" or name != options.scan_enable or inverted:
            wrong_enable.append(f"{inst}/{pin} from {kind} {name}{' inverted' if inverted else ''}")
    report.add("scan enable", not wrong_enable,
               f"{len(enable_pins) - len(wrong_enable)} of {len(enable_pins)} SE pins driven by {options.scan_enable}"
               + (f", first fault {wrong_enable[0]}" if wrong_enable else ""))

    # full scan
    plain = [inst for inst, master in design.masters.items()
             if flop_re.search(master) and not scan_re.search(master)
             and not (exempt_re and exempt_re.search(inst))]
    report.add("full scan", not plain,
               f"{len(plain)} flops without scan" + (f", first {plain[0]} ({design.masters[plain[0]]})" if plain else ""))

    if options.order:
        with open(options.order, "w") as stream:
            for index in sorted(order):
                stream.write(f"chain {index} " + " ".join(order[index]) + "\n")
    return report.finish()


if __name__ == "__main__":
    sys.exit(main())
