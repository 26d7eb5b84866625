#!/usr/bin/env python3
import argparse
import os
import re
import sys

import check_scan
import layout
import netlist
from netlist import PORT

TITLE = "scan_access"

MODES = ("func", "mbist", "shift")
TEST_CONTROLS = ("scan_en", "test_mode", "mbist_mode")
MBIST_LIMIT_CYCLES = 20000

# memory groups in test order, and the mbist_fail bit of a macro from the indexes in its name
MBIST_GROUPS = (
    ("channel", r"u_channel_(\d+)_(\d+)", lambda bank, macro: 4 * bank + macro),
    ("factor", r"u_factor_(\d+)_(\d+)", lambda bank, slice_: 8 + 8 * bank + slice_),
    ("solve", r"u_solve_(\d+)", lambda slice_: 24 + slice_),
    ("beam", r"u_beam_(\d+)_(\d+)", lambda bank, macro: 32 + 2 * bank + macro),
)
MACROS = 36


def parse_arguments(argv):
    parser = argparse.ArgumentParser(description="Write the scan and BIST access description of a stitched design.")
    parser.add_argument("design", help="scan-stitched netlist (.v) or DEF (.def)")
    parser.add_argument("--top", help="top module of a Verilog netlist")
    parser.add_argument("--lef", nargs="*", default=None, help="LEF files (default: every LEF of the kit)")
    parser.add_argument("--chains", type=int, default=16)
    parser.add_argument("--constraints", default="constraints", help="folder of the mode constraints")
    parser.add_argument("--mbist-cycles", type=int, help="measured cycles from mbist_start to mbist_done")
    parser.add_argument("--order", help="also write each chain's flops, scan_in first, to this file")
    parser.add_argument("-o", "--output", required=True)
    return parser.parse_args(argv)


def read_mode(folder, mode):
    path = os.path.join(folder, f"{mode}.sdc")
    with layout.open_text(path) as stream:
        text = stream.read()
    period = re.search(r"^set core_period\s+([\d.]+)", text, re.M)
    if not period:
        raise layout.CheckError(f"{path}: no core_period")
    states = {}
    for value, ports in re.findall(r"^set_case_analysis\s+([01])\s+\[get_ports\s+\{?([\w\s]+?)\}?\]", text, re.M):
        for port in ports.split():
            states[port] = int(value)
    missing = [port for port in TEST_CONTROLS if port not in states]
    if missing:
        raise layout.CheckError(f"{path}: no case analysis on {', '.join(missing)}")
    return float(period.group(1)), states


def read_test_budget(folder):
    path = os.path.join(folder, "ports.sdc")
    with layout.open_text(path) as stream:
        text = stream.read()
    shares = {}
    for kind, share, group in re.findall(
            r"set_(input|output)_delay\s.*-max\s+\[expr\s+\{([\d.]+)\s*\*\s*\$core_period\}\]\s+\$(\w+)", text):
        shares[(kind, group)] = float(share)
    try:
        return shares[("input", "test_inputs")], shares[("output", "test_outputs")]
    except KeyError:
        raise layout.CheckError(f"{path}: no test-controller budgets")


def flop_inverts(library, master):
    macro = library.macros.get(master)
    outputs = macro.outputs() if macro else []
    if outputs == ["QN"]:
        return True
    if outputs == ["Q"]:
        return False
    raise layout.CheckError(f"scan flop {master} has outputs {outputs}, cannot tell its polarity")


def trace_chains(design, library, options):
    tracer = check_scan.Tracer(design, library, options)
    scan_re = re.compile(options.scan_cell)
    flops = sorted(inst for inst, master in design.masters.items() if scan_re.search(master))
    if not flops:
        raise layout.CheckError("no scan flop in the design")

    # predecessor of every scan input, with the inversion on the way
    successor = {}
    for flop in flops:
        kind, name, inverted, _ = tracer.source(flop, "SI")
        if kind not in ("flop", "port"):
            raise layout.CheckError(f"{flop}/SI is fed by {kind} {name}")
        if name in successor:
            raise layout.CheckError(f"{name} feeds both {successor[name][0]} and {flop}")
        successor[name] = (flop, inverted)

    chains = []
    for index in range(options.chains):
        start = f"{options.scan_in}[{index}]"
        end = f"{options.scan_out}[{index}]"
        kind, tail, inverted, _ = tracer.source(PORT, end)
        if kind != "flop":
            raise layout.CheckError(f"{end} is driven by {kind} {tail}")
        parity = int(inverted)
        order = []
        current = start
        while current != tail:
            if current not in successor or len(order) > len(flops):
                raise layout.CheckError(f"chain {index} stops after {len(order)} flops short of {end}")
            current, inverted = successor[current]
            parity ^= int(inverted) ^ int(flop_inverts(library, design.masters[current]))
            order.append(current)
        chains.append({"index": index, "in": start, "out": end, "order": order, "inversion": parity})

    chained = sum(len(chain["order"]) for chain in chains)
    if chained != len(flops):
        raise layout.CheckError(f"{len(flops) - chained} of {len(flops)} scan flops are on no chain")
    return flops, chains


def macro_bits(design):
    bits = {}
    for inst, master in design.masters.items():
        if not master.startswith("fake"):
            continue
        for group, pattern, bit_of in MBIST_GROUPS:
            match = re.search(rf"(?:^|[^A-Za-z0-9]){pattern}(?:[^A-Za-z0-9]|$)", inst)
            if match:
                bit = bit_of(*(int(value) for value in match.groups()))
                if bit in bits:
                    raise layout.CheckError(f"mbist_fail bit {bit} claimed by {bits[bit][0]} and {inst}")
                bits[bit] = (inst, master, group)
                break
        else:
            raise layout.CheckError(f"macro {inst} belongs to no memory group")
    missing = [bit for bit in range(MACROS) if bit not in bits]
    if missing:
        raise layout.CheckError(f"no macro for mbist_fail bits {missing}")
    return bits


def words_of(master):
    match = re.search(r"_(\d+)x(\d+)$", master)
    if not match:
        raise layout.CheckError(f"cannot read the size of macro {master}")
    return int(match.group(1)), int(match.group(2))


def write_description(stream, source, flops, chains, modes, budget, bits, mbist_cycles):
    shift_period, _ = modes["shift"]
    func_period, _ = modes["func"]
    lines = [
        "design precoder",
        f"source {source}",
        f"scan_flops {len(flops)}",
        f"chains {len(chains)}",
        f"shift_clock core_clk frequency_mhz {1e6 / shift_period:g} period_ns {shift_period / 1000:g}",
        f"test_clock core_clk frequency_mhz {1e6 / func_period:g} period_ns {func_period / 1000:g} modes func mbist",
        f"test_port_budget input_pct {100 * budget[0]:g} output_pct {100 * budget[1]:g}",
    ]

    # pin states by mode
    for mode in MODES:
        _, states = modes[mode]
        lines.append(f"mode {mode} " + " ".join(f"{port} {states[port]}" for port in TEST_CONTROLS))
    lines.append("hold shift rst_n 1 mbist_start 0")
    lines.append("hold capture scan_en 0 test_mode 1 mbist_mode 0 mbist_start 0")
    lines.append("reset_bypass test_mode 1 rst_n direct")

    # chains
    lengths = [len(chain["order"]) for chain in chains]
    lines.append(f"chain_lengths shortest {min(lengths)} longest {max(lengths)} "
                 f"spread_pct {100.0 * (max(lengths) - min(lengths)) / min(lengths):.2f}")
    for chain in chains:
        lines.append(f"chain {chain['index']} in {chain['in']} out {chain['out']} length {len(chain['order'])} "
                     f"inversion {chain['inversion']} first {layout.unescape(chain['order'][0])} "
                     f"last {layout.unescape(chain['order'][-1])}")

    # memory test
    lines.append("mbist_ports mode mbist_mode start mbist_start done mbist_done fail mbist_fail[35:0]")
    total = 2
    for order, (group, _, _) in enumerate(MBIST_GROUPS, start=1):
        masters = {master for _, master, kind in bits.values() if kind == group}
        if len(masters) != 1:
            raise layout.CheckError(f"group {group} mixes macros {sorted(masters)}")
        words, width = words_of(masters.pop())
        cycles = 10 * words + 8
        total += cycles
        lines.append(f"mbist_group {order} {group} words {words} bits {width} march_cycles {cycles}")
    lines.append(f"mbist_cycles planned {total} limit {MBIST_LIMIT_CYCLES}"
                 + (f" measured {mbist_cycles}" if mbist_cycles is not None else ""))
    for bit in sorted(bits):
        inst, master, group = bits[bit]
        lines.append(f"mbist_fail {bit} {group} {layout.unescape(inst)} {master}")
    stream.write("\n".join(lines) + "\n")


def main(argv=None):
    arguments = parse_arguments(argv if argv is not None else sys.argv[1:])
    tracer_options = check_scan.parse_arguments([arguments.design])
    tracer_options.chains = arguments.chains
    try:
        modes = {mode: read_mode(arguments.constraints, mode) for mode in MODES}
        budget = read_test_budget(arguments.constraints)
        library = layout.read_lef(arguments.lef if arguments.lef else layout.kit_lef_files())
        design = netlist.load(arguments.design, arguments.top)
        flops, chains = trace_chains(design, library, tracer_options)
        bits = macro_bits(design)
    except (layout.CheckError, OSError) as error:
        return layout.cannot_run(TITLE, error)

    folder = os.path.dirname(arguments.output)
    if folder:
        os.makedirs(folder, exist_ok=True)
    with open(arguments.output, "w") as stream:
        write_description(stream, arguments.design, flops, chains, modes, budget, bits, arguments.mbist_cycles)
    if arguments.order:
        with open(arguments.order, "w") as stream:
            for chain in chains:
                stream.write(f"chain {chain['index']} " + " ".join(layout.unescape(name) for name in chain["order"]) + "\n")

    for chain in chains:
        print(f"  chain {chain['index']:2d}: {len(chain['order']):6d} flops, inversion {chain['inversion']}")
    print(f"{TITLE}: wrote {arguments.output} ({len(chains)} chains, {len(flops)} scan flops)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
