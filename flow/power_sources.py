#!/usr/bin/env python3
import argparse
import math
import re
import sys


def parse_arguments(argv):
    parser = argparse.ArgumentParser(description="Bump feed points on the top straps, as the [power] sources of the sign-off configuration.")
    parser.add_argument("def_file", help="DEF of the layout, with the supply straps")
    parser.add_argument("--layer", default="M9")
    parser.add_argument("--nets", nargs="+", default=["VDD", "VSS"])
    parser.add_argument("--pitch", type=float, default=50.0, help="bump pitch of each rail, um")
    parser.add_argument("--pad", type=float, default=16.0, help="side of a bump pad, um")
    parser.add_argument("--step", type=float, default=4.0, help="spacing of the feed points along a strap under a pad, um")
    return parser.parse_args(argv)


def read_straps(path, layer, nets):
    units = 1000.0
    die = None
    straps = {net: [] for net in nets}
    net = None
    in_special = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [float(value) for value in re.findall(r"-?\d+", line)]
                die = [value / units for value in numbers[:4]]
            elif line.startswith("SPECIALNETS"):
                in_special = True
            elif line.startswith("END SPECIALNETS"):
                break
            elif in_special:
                start = re.match(r"\s*-\s+(\S+)", line)
                if start:
                    net = start.group(1)
                    continue
                if net not in straps:
                    continue
                wire = re.search(r"(?:ROUTED|NEW)\s+(\S+)\s+(\d+)\s.*?\(\s*(\S+)\s+(\S+)\s*\)\s*\(\s*(\S+)\s+(\S+)\s*\)", line)
                if not wire or wire.group(1) != layer:
                    continue
                width = float(wire.group(2)) / units
                x1, y1 = float(wire.group(3)), float(wire.group(4))
                x2 = x1 if wire.group(5) == "*" else float(wire.group(5))
                y2 = y1 if wire.group(6) == "*" else float(wire.group(6))
                straps[net].append((x1 / units, y1 / units, x2 / units, y2 / units, width))
    if die is None:
        sys.exit(f"{path}: no DIEAREA")
    for name, found in straps.items():
        if not found:
            sys.exit(f"{path}: no {layer} straps on {name}")
    return die, straps


def lattice(low, high, spacing, pad):
    count = int(math.floor((high - low - pad) / spacing)) + 1
    first = low + (high - low - spacing * (count - 1)) / 2
    return [first + spacing * index for index in range(count)]


# Each rail has its own square bump grid, and the second rail sits half a pitch off in both directions.
# A bump is a pad, so it feeds every point of its rail's straps that the pad covers.
def feed_points(center_x, center_y, straps, half, step):
    points = []
    for x1, y1, x2, y2, width in straps:
        upright = abs(x2 - x1) < abs(y2 - y1)
        position = x1 if upright else y1
        along_low, along_high = (min(y1, y2), max(y1, y2)) if upright else (min(x1, x2), max(x1, x2))
        middle = center_x if upright else center_y
        if abs(position - middle) > half + width / 2:
            continue
        along_center = center_y if upright else center_x
        count = int(round(2 * half / step))
        for index in range(count + 1):
            along = along_center - half + index * step
            if along_low <= along <= along_high:
                points.append((position, along) if upright else (along, position))
    return points


def main(argv):
    options = parse_arguments(argv)
    die, straps = read_straps(options.def_file, options.layer, options.nets)
    half = options.pad / 2
    spacing = options.pitch / 2
    columns = lattice(die[0], die[2], spacing, options.pad)
    rows = lattice(die[1], die[3], spacing, options.pad)
    print("[power]")
    for offset, net in enumerate(options.nets):
        points = []
        bumps = 0
        for column, x in enumerate(columns):
            for row, y in enumerate(rows):
                if column % 2 != offset % 2 or row % 2 != offset % 2:
                    continue
                found = feed_points(x, y, straps[net], half, options.step)
                if found:
                    bumps += 1
                    points.extend(found)
        print(f"# {net}: {bumps} bumps of {options.pad:g} um at a {options.pitch:g} um pitch, {len(points)} feed points")
        print(f"sources.{net} = [")
        for x, y in points:
            print(f'  ["{options.layer}", {x:.3f}, {y:.3f}],')
        print("]")


if __name__ == "__main__":
    main(sys.argv[1:])
