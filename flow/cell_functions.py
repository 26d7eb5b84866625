#!/usr/bin/env python3
"""Cells of one unit of a flat synthesized netlist, by function.

Registers are attributed by their names (kept by synthesis), through the groups of a rule file:
one line per group, a name and a regular expression matched against the register's name inside
the unit (without the unit's prefix, bit indices and the synthesis suffix). A combinational cell is
attributed to the registers, ports and macro pins that its output reaches before the next
register, and its count is shared equally between the groups that these belong to. A cell whose
output reaches nothing inside the unit is counted under "(unit outputs)". The hold multiplexer of a
register with an enable (the one cell that drives the register's D and takes the register's own
output back) is counted apart, under its register's group, as "hold".

Every instance of the unit must be matched: a register that no group names is an error, so that the
table always sums to the unit's cell count.
"""

import argparse
import collections
import re
import sys

OUTPUT_PINS = {"Y", "Q", "QN", "CON", "SN", "GCLK"}
CELL_LINE = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$\[\].]*)\s*\($")
PIN_LINE = re.compile(r"^\s*\.([A-Za-z0-9_]+)\((.*)\)\s*,?\s*$")


def read_cells(netlist, prefix):
    """Yield (cell type, instance name, {pin: net}) for the instances under prefix."""
    cell = None
    with open(netlist) as text:
        for line in text:
            if cell is None:
                found = CELL_LINE.match(line)
                if found and found.group(1) not in ("module", "input", "output", "wire", "assign"):
                    name = found.group(2).lstrip("\\")
                    cell = (found.group(1), name, {})
                continue
            if line.strip().startswith(");"):
                if cell[1].startswith(prefix):
                    yield cell
                cell = None
                continue
            pin = PIN_LINE.match(line)
            if pin:
                cell[2][pin.group(1)] = pin.group(2).strip()


def register_base(name, prefix):
    inner = name[len(prefix):]
    inner = inner.split("$", 1)[0]
    return re.sub(r"\[\d+\]", "", inner)


def read_rules(path):
    rules = []
    with open(path) as text:
        for line in text:
            line = line.split("#", 1)[0].strip()
            if not line:
                continue
            label, pattern = line.split(None, 1)
            rules.append((label, re.compile(pattern)))
    return rules


def group_of(base, rules):
    for label, pattern in rules:
        if pattern.fullmatch(base):
            return label if label is not None else base
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("netlist")
    parser.add_argument("prefix", help="instance prefix of the unit, e.g. 'lanes[0].u_lane.'")
    parser.add_argument("rules", help="file of group rules, or '-' to group by register name")
    parser.add_argument("--lef", action="append", default=[], help="LEF files for cell areas")
    args = parser.parse_args()

    sizes = {}
    for path in args.lef:
        macro = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    sizes[macro] = float(words[1]) * float(words[3])
                    macro = None

    rules = read_rules(args.rules) if args.rules != "-" else [(None, re.compile(".*"))]
    cells = list(read_cells(args.netlist, args.prefix))
    if not cells:
        sys.exit(f"no instance under '{args.prefix}'")

    driver = {}
    readers = collections.defaultdict(list)
    for index, (kind, name, pins) in enumerate(cells):
        for pin, net in pins.items():
            if pin in OUTPUT_PINS:
                driver[net] = index
            else:
                readers[net].append(index)

    is_register = [kind.startswith(("DFF", "SDF")) for kind, _, _ in cells]
    group = {}
    unnamed = []
    for index, (kind, name, pins) in enumerate(cells):
        if is_register[index] or kind.startswith("ICG"):
            label = group_of(register_base(name, args.prefix), rules)
            if label is None:
                unnamed.append(register_base(name, args.prefix))
            group[index] = label
    if unnamed:
        sys.exit("registers without a group: " + ", ".join(sorted(set(unnamed))[:40]))

    # hold multiplexers: the cell that drives a register's D and reads the register's own output,
    # directly or through one inverter
    hold = set()
    for index, (kind, name, pins) in enumerate(cells):
        if not is_register[index]:
            continue
        own = {net for pin, net in pins.items() if pin in OUTPUT_PINS}
        d_driver = driver.get(pins.get("D"))
        if d_driver is None:
            continue
        inputs = {net for pin, net in cells[d_driver][2].items() if pin not in OUTPUT_PINS}
        through = set(own)
        for net in own:
            for reader in readers.get(net, []):
                if cells[reader][0].startswith("INV"):
                    through |= {n for p, n in cells[reader][2].items() if p in OUTPUT_PINS}
        if inputs & through and not is_register[d_driver]:
            hold.add(d_driver)
            group.setdefault(("hold", d_driver), group[index])

    # combinational cells: the groups of the sinks that each reaches, found from the sinks back
    reach = collections.defaultdict(set)
    for index in range(len(cells)):
        if not is_register[index] and not cells[index][0].startswith("ICG"):
            continue
        label = group[index]
        stack = [net for pin, net in cells[index][2].items() if pin not in OUTPUT_PINS]
        seen = set()
        while stack:
            net = stack.pop()
            source = driver.get(net)
            if source is None or source in seen or is_register[source] or cells[source][0].startswith("ICG"):
                continue
            seen.add(source)
            reach[source].add(label)
            stack.extend(n for p, n in cells[source][2].items() if p not in OUTPUT_PINS)

    counts = collections.Counter()
    areas = collections.Counter()
    registers = collections.Counter()
    holds = collections.Counter()
    for index, (kind, name, pins) in enumerate(cells):
        area = sizes.get(kind, 0.0)
        if is_register[index] or kind.startswith("ICG"):
            counts[group[index]] += 1
            areas[group[index]] += area
            if is_register[index]:
                registers[group[index]] += 1
        elif index in hold:
            label = group[("hold", index)]
            counts[label] += 1
            areas[label] += area
            holds[label] += 1
        elif reach.get(index):
            share = 1.0 / len(reach[index])
            for label in reach[index]:
                counts[label] += share
                areas[label] += area * share
        else:
            counts["(unit outputs)"] += 1
            areas["(unit outputs)"] += area

    total = sum(counts.values())
    print(f"# {args.prefix}: {len(cells)} cells, {sum(registers.values())} registers, {sum(areas.values()):.1f} um2")
    print(f"{'group':<28}{'cells':>9}{'registers':>11}{'hold':>7}{'area um2':>11}{'share':>8}")
    for label, count in sorted(counts.items(), key=lambda item: -item[1]):
        print(f"{label:<28}{count:>9.0f}{registers[label]:>11}{holds[label]:>7}{areas[label]:>11.1f}{100 * count / total:>7.1f}%")


if __name__ == "__main__":
    main()
