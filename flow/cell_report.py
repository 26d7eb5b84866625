#!/usr/bin/env python3
"""Synthesized cells by top-level instance, with area and threshold-voltage shares."""

import argparse
import collections
import glob
import os
import re
import sys

VT_SUFFIX = {"L": "LVT", "R": "RVT", "SL": "SLVT", "SRAM": "SRAM"}


def read_sizes(lef_files):
    sizes = {}
    for path in lef_files:
        macro = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    sizes[macro] = float(words[1]) * float(words[3])
                    macro = None
    return sizes


def read_instances(netlist):
    cell_line = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$\[\].]*)\s*\(")
    skip = {"module", "input", "output", "wire", "assign", "inout", "endmodule"}
    with open(netlist) as text:
        for line in text:
            found = cell_line.match(line)
            if found and found.group(1) not in skip:
                yield found.group(1), found.group(2).lstrip("\\")


def unit_of(name):
    head = name.split(".", 1)[0]
    return head if "." in name else "(top)"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--lef", action="append", default=[], help="LEF files or patterns for cell areas")
    parser.add_argument("--group", action="append", default=[],
                        help="NAME=REGEX folds matching instances into one row (u_lane=u_lane_\\d+)")
    args = parser.parse_args()

    lefs = [path for pattern in args.lef for path in sorted(glob.glob(os.path.expandvars(pattern)))]
    sizes = read_sizes(lefs)
    groups = [(item.split("=", 1)[0], re.compile(item.split("=", 1)[1])) for item in args.group]

    counts = collections.Counter()
    areas = collections.Counter()
    registers = collections.Counter()
    vts = collections.Counter()
    macros = collections.Counter()
    members = collections.defaultdict(set)
    missing = set()
    for cell, name in read_instances(args.netlist):
        unit = unit_of(name)
        for label, pattern in groups:
            if pattern.fullmatch(unit):
                members[label].add(unit)
                unit = label
                break
        suffix = re.search(r"_ASAP7_75t_([A-Z]+)$", cell)
        if not suffix:
            macros[cell] += 1
            areas[unit] += sizes.get(cell, 0.0)
            continue
        if cell not in sizes:
            missing.add(cell)
        counts[unit] += 1
        areas[unit] += sizes.get(cell, 0.0)
        vts[VT_SUFFIX.get(suffix.group(1), suffix.group(1))] += 1
        if cell.startswith(("DFF", "SDF")):
            registers[unit] += 1

    total = sum(counts.values())
    print(f"{'unit':<24} {'cells':>8} {'registers':>10} {'area_um2':>10}")
    for unit in sorted(counts, key=lambda key: -counts[key]):
        label = unit if unit not in members else f"{unit} (x{len(members[unit])})"
        print(f"{label:<24} {counts[unit]:>8} {registers[unit]:>10} {areas[unit]:>10.1f}")
    print(f"{'total':<24} {total:>8} {sum(registers.values()):>10} {sum(areas.values()):>10.1f}")
    print()
    for vt in sorted(vts):
        print(f"{vt:<6} {vts[vt]:>8} {100.0 * vts[vt] / max(total, 1):6.1f} %")
    print()
    for cell in sorted(macros):
        print(f"macro {cell} {macros[cell]} {macros[cell] * sizes.get(cell, 0.0):.1f} um2")
    if missing:
        print(f"no LEF size for: {' '.join(sorted(missing))}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
