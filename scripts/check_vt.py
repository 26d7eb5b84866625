#!/usr/bin/env python3
import argparse
import collections
import os
import re
import sys

import layout
import netlist

TITLE = "check_vt"
FLAVORS = (("_SL", "SLVT"), ("_L", "LVT"), ("_R", "RVT"))
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def parse_arguments(argv):
    parser = argparse.ArgumentParser(description="Share of SLVT cells in a netlist or DEF.")
    parser.add_argument("design", nargs="?", default=os.path.join("build", "precoder", "placed.def"),
                        help="netlist (.v) or DEF (.def) (default: %(default)s)")
    parser.add_argument("--top", help="top module of a Verilog netlist")
    parser.add_argument("--max-pct", type=float, default=25.0)
    parser.add_argument("--by-unit", action="store_true", help="also count by top-level instance")
    return parser.parse_args(argv)


def flavor(master):
    for suffix, name in FLAVORS:
        if master.endswith(suffix):
            return name
    return None


def masters_of(path, top):
    if path.endswith(".def") or path.endswith(".def.gz"):
        design = layout.read_def(path, want=("COMPONENTS",))
        return {name: component.master for name, component in design.components.items()}
    return netlist.from_verilog([path], top).masters


def main(argv=None):
    options = parse_arguments(argv if argv is not None else sys.argv[1:])
    try:
        masters = masters_of(options.design, options.top)
    except (layout.CheckError, OSError) as error:
        return layout.cannot_run(TITLE, error)

    counts = collections.Counter()
    units = collections.defaultdict(collections.Counter)
    others = collections.Counter()
    for inst, master in masters.items():
        kind = flavor(master)
        if kind is None:
            others[master] += 1
            continue
        if PHYSICAL.search(master):
            continue
        counts[kind] += 1
        unit = re.split(r"[/.]", inst, maxsplit=1)[0] if re.search(r"[/.]", inst) else "(top)"
        units[unit][kind] += 1

    report = layout.Report(TITLE)
    total = sum(counts.values())
    print(f"{options.design}: {total} standard cells without taps, fill and decap")
    for _, kind in FLAVORS:
        share = 100.0 * counts[kind] / total if total else 0.0
        print(f"  {kind:<5} {counts[kind]:8d}  {share:5.1f}%")
    if others:
        print(f"  other {sum(others.values()):8d}  ({', '.join(f'{name} x{count}' for name, count in others.most_common(4))})")
    if options.by_unit:
        print(f"  {'unit':<24} {'cells':>8} {'SLVT':>7}")
        for unit in sorted(units, key=lambda name: -sum(units[name].values())):
            cells = sum(units[unit].values())
            print(f"  {unit:<24} {cells:8d} {100.0 * units[unit]['SLVT'] / cells:6.1f}%")
    if total == 0:
        report.add("SLVT share", False, "no standard cell found", fatal=True)
        return report.finish()
    share = 100.0 * counts["SLVT"] / total
    report.add("SLVT share", share <= options.max_pct,
               f"{share:.1f}% of {total} cells (limit {options.max_pct:g}%)")
    return report.finish()


if __name__ == "__main__":
    sys.exit(main())
