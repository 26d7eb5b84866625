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
CONTROL_HOLD_CLOCKS = 7
MBIST_RESET_CLOCKS = 8
MBIST_START_AFTER = 8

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
    parser.add_argument("--def", dest="placement", help="placed DEF of the same netlist, for the macro positions")
    parser.add_argument("--rtl", default=os.path.join("rtl", "precoder.sv"),
                        help="top RTL, for the factor sub-turn of each register file")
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


def flop_output(library, master):
    macro = library.macros.get(master)
    outputs = macro.outputs() if macro else []
    if outputs in (["QN"], ["Q"]):
        return outputs[0]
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

    # A cell's inversion is that of the path from scan_in to the state the flop takes, so it
    # counts the inverting outputs of the flops before it but not its own.
    chains = []
    for index in range(options.chains):
        start = f"{options.scan_in}[{index}]"
        end = f"{options.scan_out}[{index}]"
        kind, tail, tail_inverted, _ = tracer.source(PORT, end)
        if kind != "flop":
            raise layout.CheckError(f"{end} is driven by {kind} {tail}")
        parity = 0
        cells = []
        current = start
        while current != tail:
            if current not in successor or len(cells) > len(flops):
                raise layout.CheckError(f"chain {index} stops after {len(cells)} flops short of {end}")
            current, inverted = successor[current]
            parity ^= int(inverted)
            pin = flop_output(library, design.masters[current])
            cells.append((current, parity, pin))
            parity ^= int(pin == "QN")
        parity ^= int(tail_inverted)
        chains.append({"index": index, "in": start, "out": end, "order": [cell[0] for cell in cells],
                       "cells": cells, "inversion": parity})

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


# sub-turn of each factor register file, or None for a netlist that tests the group in one turn
def factor_parts(design, rtl_path):
    counter = re.compile(r"(^|\.)u_mbist\.factor_part\[\d+\]")
    counters = [inst for inst in design.masters if counter.search(layout.unescape(inst))]
    if not counters:
        return None
    with layout.open_text(rtl_path) as stream:
        text = stream.read()
    parts = {}
    for name, body in re.findall(r"\bsram_factor\s+(u_factor_\d+_\d+)\s*\((.*?)\);", text, re.S):
        select = re.search(r"\.bist_sel\s*\(\s*factor_bist_sel\[(\d+)\]\s*\)", body)
        if not select:
            raise layout.CheckError(f"{rtl_path}: {name} takes no bit of factor_bist_sel")
        parts[name] = int(select.group(1))
    count = 2 ** len(counters)
    if sorted(set(parts.values())) != list(range(count)):
        raise layout.CheckError(f"{rtl_path}: factor sub-turns {sorted(set(parts.values()))}, "
                                f"the netlist counts {count}")
    return parts


def mbist_turns(bits, parts):
    turns = []
    for group, _, _ in MBIST_GROUPS:
        members = sorted(bit for bit, (_, _, kind) in bits.items() if kind == group)
        masters = {bits[bit][1] for bit in members}
        if len(masters) != 1:
            raise layout.CheckError(f"group {group} mixes macros {sorted(masters)}")
        words, width = words_of(masters.pop())
        if group != "factor" or parts is None:
            turns.append({"group": group, "part": 0, "words": words, "bits": width, "members": members})
            continue
        for part in sorted(set(parts.values())):
            chosen = [bit for bit in members if parts.get(wrapper_of(bits[bit][0])) == part]
            turns.append({"group": group, "part": part, "words": words, "bits": width, "members": chosen})
    placed = sorted(bit for turn in turns for bit in turn["members"])
    if placed != sorted(bits):
        raise layout.CheckError("the factor sub-turns do not cover every register file once")
    edge = 1
    for turn in turns:
        turn["cycles"] = 10 * turn["words"] + 8
        turn["from"] = edge
        edge += turn["cycles"]
        turn["to"] = edge
    return turns


def wrapper_of(inst):
    match = re.search(r"(u_factor_\d+_\d+)", layout.unescape(inst))
    return match.group(1) if match else None


# The DEF of a routed block is large, so only its COMPONENTS section is read, line by line.
def macro_places(path, instances):
    wanted = {layout.unescape(inst) for inst in instances}
    units = 1000
    places = {}
    in_components = False
    with layout.open_text(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                units = int(float(words[-2] if words[-1] == ";" else words[-1]))
            elif words[0] == "COMPONENTS":
                in_components = True
            elif words[0] == "END" and in_components:
                break
            elif in_components and words[0] == "-" and layout.unescape(words[1]) in wanted:
                component = layout._parse_component([word for word in words if word != ";"])
                if component.status not in ("PLACED", "FIXED"):
                    raise layout.CheckError(f"{path}: macro {component.name} is not placed")
                places[component.name] = (component.x / units, component.y / units, component.orient)
    missing = sorted(wanted - set(places))
    if missing:
        raise layout.CheckError(f"{path}: no placement for {', '.join(missing)}")
    return places


def write_description(stream, source, placement, flops, chains, modes, budget, bits, turns, places, library,
                      mbist_cycles):
    shift_period, _ = modes["shift"]
    func_period, _ = modes["func"]
    lines = [
        "design precoder",
        f"source {source}",
        f"placement {placement}",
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
    lines.append(f"control_hold clocks {CONTROL_HOLD_CLOCKS} ports " + " ".join(TEST_CONTROLS))

    # chains
    lengths = [len(chain["order"]) for chain in chains]
    lines.append(f"chain_lengths shortest {min(lengths)} longest {max(lengths)} "
                 f"spread_pct {100.0 * (max(lengths) - min(lengths)) / min(lengths):.2f}")
    for chain in chains:
        lines.append(f"chain {chain['index']} in {chain['in']} out {chain['out']} length {len(chain['order'])} "
                     f"inversion {chain['inversion']} first {layout.unescape(chain['order'][0])} "
                     f"last {layout.unescape(chain['order'][-1])}")

    # memory test session
    lines.append("mbist_ports mode mbist_mode start mbist_start done mbist_done fail mbist_fail[35:0]")
    lines.append(f"mbist_entry 1 rst_n 0 scan_en 0 test_mode 0 mbist_start 0 clocks {MBIST_RESET_CLOCKS}")
    lines.append(f"mbist_entry 2 mbist_mode 1 clocks {MBIST_RESET_CLOCKS}")
    lines.append(f"mbist_entry 3 rst_n 1 clocks {MBIST_START_AFTER}")
    lines.append("mbist_entry 4 mbist_start 1 edge 0")
    for order, turn in enumerate(turns, start=1):
        lines.append(f"mbist_turn {order} {turn['group']} part {turn['part']} words {turn['words']} "
                     f"bits {turn['bits']} macros {len(turn['members'])} cycles {turn['cycles']} "
                     f"edges {turn['from']} {turn['to']}")
    total = turns[-1]["to"] + 1
    lines.append(f"mbist_cycles planned {total} limit {MBIST_LIMIT_CYCLES}"
                 + (f" measured {mbist_cycles}" if mbist_cycles is not None else ""))
    lines.append(f"mbist_done edge {total}")
    lines.append(f"mbist_exit 1 rst_n 0 mbist_start 0 clocks {MBIST_RESET_CLOCKS}")
    lines.append(f"mbist_exit 2 mbist_mode 0 clocks {MBIST_RESET_CLOCKS}")
    turn_of = {bit: order for order, turn in enumerate(turns, start=1) for bit in turn["members"]}
    for bit in sorted(bits):
        inst, master, group = bits[bit]
        name = layout.unescape(inst)
        x, y, orient = places[name]
        macro = library.macros.get(master)
        size = f" width_um {macro.width:g} height_um {macro.height:g}" if macro else ""
        lines.append(f"mbist_fail {bit} {group} turn {turn_of[bit]} {name} {master} "
                     f"x_um {x:.3f} y_um {y:.3f} orient {orient}{size}")

    # every scan cell in shift order
    for chain in chains:
        for position, (inst, inversion, pin) in enumerate(chain["cells"]):
            lines.append(f"scan_cell {chain['index']} {position} {inversion} {pin} {layout.unescape(inst)}")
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
        turns = mbist_turns(bits, factor_parts(design, arguments.rtl))
        placement = arguments.placement or (arguments.design if arguments.design.endswith(".def") else None)
        if placement is None:
            raise layout.CheckError("the macro positions need the placed DEF (--def)")
        places = macro_places(placement, [inst for inst, _, _ in bits.values()])
    except (layout.CheckError, OSError) as error:
        return layout.cannot_run(TITLE, error)

    folder = os.path.dirname(arguments.output)
    if folder:
        os.makedirs(folder, exist_ok=True)
    with open(arguments.output, "w") as stream:
        write_description(stream, arguments.design, placement, flops, chains, modes, budget, bits, turns, places,
                          library, arguments.mbist_cycles)
    if arguments.order:
        with open(arguments.order, "w") as stream:
            for chain in chains:
                stream.write(f"chain {chain['index']} " + " ".join(layout.unescape(name) for name in chain["order"]) + "\n")

    for chain in chains:
        print(f"  chain {chain['index']:2d}: {len(chain['order']):6d} flops, inversion {chain['inversion']}")
    for order, turn in enumerate(turns, start=1):
        print(f"  turn {order}: {turn['group']} part {turn['part']}, edges {turn['from']} to {turn['to']}, "
              f"mbist_fail bits {' '.join(str(bit) for bit in turn['members'])}")
    print(f"{TITLE}: wrote {arguments.output} ({len(chains)} chains, {len(flops)} scan flops, "
          f"{len(turns)} memory test turns, mbist_done at edge {turns[-1]['to'] + 1})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
