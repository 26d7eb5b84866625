#!/usr/bin/env python3
import argparse
import collections
import os
import re
import statistics
import sys

import layout
import settings as flow_settings

TITLE = "check_floorplan"
ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

PIN_SIDES = (
    ("west", re.compile(r"^(s_axis_\w+|frame_error)$")),
    ("east", re.compile(r"^m_axis_\w+$")),
    ("south", re.compile(r"^(core_clk|rst_n|scan_\w+|test_mode|mbist_\w+)$")),
)
UTILIZATION_SKIP = re.compile(r"^(FILLER|DECAP)")
EDGE_TOLERANCE_UM = 0.05


def parse_arguments(argv):
    parser = argparse.ArgumentParser(description="Hold a DEF and the flow settings to the floorplan targets.")
    parser.add_argument("design", nargs="?", default=os.path.join("build", "precoder", "placed.def"),
                        help="DEF of the placed or routed design (default: %(default)s)")
    parser.add_argument("--stage", choices=("floorplan", "placed", "routed"), default="placed")
    parser.add_argument("--floorplan-def", help="DEF at the stage where utilization is fixed (default: the design)")
    parser.add_argument("--settings", nargs="*", default=None, help="flow settings (default: flow/ and the Makefile)")
    parser.add_argument("--lef", nargs="*", default=None, help="LEF files (default: every LEF of the kit)")
    parser.add_argument("--aspect", type=float, default=1.6)
    parser.add_argument("--aspect-tolerance-pct", type=float, default=2.0)
    parser.add_argument("--utilization-pct", type=float, default=62.0)
    parser.add_argument("--utilization-tolerance", type=float, default=2.0, help="in percentage points")
    parser.add_argument("--halo", type=float, nargs="+", help="macro halo in um (all, x y, or left bottom right top)")
    parser.add_argument("--halo-allow", default=r"^(TAPCELL|FILLER|DECAP)",
                        help="masters allowed inside a halo")
    parser.add_argument("--keepout-allow", default=r"^(TAPCELL|FILLER|DECAP|BUFx|HB\d)",
                        help="masters allowed in the soft keep-out before a pin edge")
    parser.add_argument("--sides", default=os.path.join(os.path.dirname(os.path.abspath(__file__)), "macro_sides.txt"),
                        help="lines of 'instance side' or '^pattern side': the pin edge each macro must face")
    parser.add_argument("--no-sides", action="store_true", help="judge the pin edges by placement alone")
    parser.add_argument("--pin-clearance", type=float,
                        help="free space in um before a pin edge (default: the halo and pin-edge keep-out of the flow)")
    parser.add_argument("--top-signal-layer", default="M7")
    parser.add_argument("--supply-layers", nargs="+", default=["M8", "M9"])
    parser.add_argument("--clock-corner-pct", type=float, default=15.0,
                        help="core_clk within this share of the width from the south-west corner")
    return parser.parse_args(argv)


def expected_side(name):
    base = re.sub(r"\[\d+\]$", "", name)
    for side, pattern in PIN_SIDES:
        if pattern.match(base):
            return side
    return None


def box_side(box, frame, tolerance):
    distances = {"west": box[0] - frame[0], "east": frame[2] - box[2],
                 "south": box[1] - frame[1], "north": frame[3] - box[3]}
    side = min(distances, key=distances.get)
    return side, distances[side] <= tolerance


def pin_box(point, rect, orient):
    a, b, c, d = layout.ORIENT_MATRIX[orient]
    corners = [(a * x + b * y, c * x + d * y) for x, y in ((rect[0], rect[1]), (rect[2], rect[3]))]
    return (point[0] + min(p[0] for p in corners), point[1] + min(p[1] for p in corners),
            point[0] + max(p[0] for p in corners), point[1] + max(p[1] for p in corners))


def halo_of(component, macro_halo, units):
    if component.halo is not None:
        return component.halo, "DEF"
    if macro_halo is None:
        return None, None
    values = [round(value * units) for value in macro_halo]
    if len(values) == 1:
        values = values * 4
    elif len(values) == 2:
        values = [values[0], values[1], values[0], values[1]]
    return tuple(values[:4]), "settings"


def region_of(center, core):
    width = core[2] - core[0]
    fraction = (center[0] - core[0]) / width
    band = "west" if fraction < 0.25 else "east" if fraction > 0.75 else "middle"
    half = "north" if center[1] > (core[1] + core[3]) / 2 else "south"
    return f"{band} {half}"


def macro_indexes(name, keys):
    numbers = [int(number) for number in re.findall(r"\d+", re.sub(r"fake\w+", "", layout.unescape(name)))]
    if len(numbers) < len(keys):
        return None
    return dict(zip(keys, numbers[len(numbers) - len(keys):]))


def read_sides(path, library, macro_index):
    rules = []
    with layout.open_text(path) as stream:
        for line in stream:
            words = line.split("#", 1)[0].split()
            if len(words) < 2:
                continue
            text = " ".join(words)
            side = words[-1]
            if words[0] in library.macros:
                master = words[0]
                wanted = dict(word.split("=", 1) for word in words[1:-1])
                keys = macro_index.get(master) if macro_index else None
                unknown = set(wanted) - set(keys or [])
                if keys and unknown:
                    raise layout.CheckError(f"side table line '{text}': {master} has no index {', '.join(unknown)}")

                def matches(name, component_master, master=master, wanted=wanted, keys=keys):
                    if component_master != master:
                        return False
                    if not wanted:
                        return True
                    if not keys:
                        return False
                    indexes = macro_indexes(name, keys)
                    return indexes is not None and all(str(indexes[key]) == value for key, value in wanted.items())
            else:
                pattern = re.compile(words[0] if words[0].startswith("^")
                                     else "^" + re.escape(layout.unescape(words[0])) + "$")

                def matches(name, component_master, pattern=pattern):
                    return bool(pattern.search(name))
            rules.append((text, side, matches))
    return rules


def main(argv=None):
    options = parse_arguments(argv if argv is not None else sys.argv[1:])
    try:
        library = layout.read_lef(options.lef if options.lef else layout.kit_lef_files())
        design = layout.read_def(options.design)
        floorplan = layout.read_def(options.floorplan_def) if options.floorplan_def else design
        files = options.settings if options.settings is not None else flow_settings.default_files(ROOT)
        flow = flow_settings.Settings(files)
        macro_index, _ = flow.tcl_dict("macro_index")
        sides_table = [] if options.no_sides else read_sides(options.sides, library, macro_index)
        core, _ = layout.core_box(design, library)
    except (layout.CheckError, OSError, ValueError) as error:
        return layout.cannot_run(TITLE, error)

    report = layout.Report(TITLE)
    units = design.units
    unknown = sorted({component.master for component in design.components.values()
                      if component.master not in library.macros})
    if unknown:
        return layout.cannot_run(TITLE, f"masters not in the LEF: {', '.join(unknown[:5])}")
    print(f"{options.design}: design {design.design}, stage {options.stage}, "
          f"{len(design.components)} components, settings from {len(flow.files)} files")

    # core shape
    core_width = design.um(core[2] - core[0])
    core_height = design.um(core[3] - core[1])
    aspect = core_width / core_height
    error_pct = 100.0 * abs(aspect - options.aspect) / options.aspect
    report.add("core aspect", error_pct <= options.aspect_tolerance_pct,
               f"{core_width:.2f} x {core_height:.2f} um, {aspect:.3f} : 1 "
               f"(target {options.aspect:g} within {options.aspect_tolerance_pct:g}%)")

    # utilization
    floorplan_core, _ = layout.core_box(floorplan, library) if floorplan is not design else (core, None)
    used = 0.0
    for component in floorplan.components.values():
        macro = library.macros.get(component.master)
        if macro is None:
            return layout.cannot_run(TITLE, f"master {component.master} not in the LEF")
        if UTILIZATION_SKIP.search(component.master):
            continue
        used += macro.width * macro.height
    core_area = floorplan.um(floorplan_core[2] - floorplan_core[0]) * floorplan.um(floorplan_core[3] - floorplan_core[1])
    utilization = 100.0 * used / core_area
    if floorplan is design and options.stage != "floorplan":
        report.note("the outline is sized before placement, so give that stage's DEF with --floorplan-def")
    report.add("utilization", abs(utilization - options.utilization_pct) <= options.utilization_tolerance,
               f"{utilization:.1f}% ({used:.0f} of {core_area:.0f} um2, in {os.path.basename(floorplan.path)}; "
               f"target {options.utilization_pct:g} +- {options.utilization_tolerance:g})")

    # macros
    blocks = {name: component for name, component in design.components.items()
              if library.macros[component.master].is_block}
    cells = {name: component for name, component in design.components.items()
             if not library.macros[component.master].is_block}
    placed_cells = [component for component in cells.values() if component.status in ("PLACED", "FIXED", "COVER")]
    print(f"  {len(blocks)} macros, {len(cells)} standard cells of which {len(placed_cells)} placed")
    footprints = {name: layout.footprint(component, library.macros[component.master], units)
                  for name, component in blocks.items()}

    # keep-outs
    halo_setting, halo_source = (options.halo, "command line") if options.halo else flow.halo()
    zones = []
    if not blocks:
        report.add("macro halos defined", False, "no macro in the DEF")
    else:
        without = []
        for name, component in blocks.items():
            halo, _ = halo_of(component, halo_setting, units)
            if halo is None or max(halo) <= 0:
                without.append(name)
                continue
            box = footprints[name]
            zones.append((name, "halo", (box[0] - halo[0], box[1] - halo[1], box[2] + halo[2], box[3] + halo[3]),
                          re.compile(options.halo_allow)))
        for blockage in design.placement_blockages:
            for rect in blockage["rects"]:
                owner = blockage["component"] or next(
                    (name for name, box in footprints.items()
                     if layout.overlap(rect, (box[0] - 1, box[1] - 1, box[2] + 1, box[3] + 1))), None)
                if owner in blocks and blockage["soft"]:
                    zones.append((owner, "keep-out", rect, re.compile(options.keepout_allow)))
                elif owner in blocks:
                    zones.append((owner, "blockage", rect, re.compile(options.halo_allow)))
        if without:
            report.add("macro halos defined", False,
                       f"{len(without)} of {len(blocks)} macros without a halo (none in the DEF or the settings), "
                       f"first {without[0]}")
        else:
            source = "DEF" if all(component.halo for component in blocks.values()) else halo_source
            keepouts = sum(1 for zone in zones if zone[1] == "keep-out")
            report.add("macro halos defined", True,
                       f"{len(blocks)} macros, halo from {source}, {keepouts} pin-edge keep-outs in the DEF")
    if options.stage == "floorplan":
        report.note("keep-outs are judged on a placed DEF")
    elif blocks and not placed_cells:
        report.add("macro keep-outs", False, "no placed standard cell in the DEF")
    elif blocks:
        grid = collections.defaultdict(list)
        bin_size = 20 * units
        for index, (_, _, rect, _) in enumerate(zones):
            for gx in range(rect[0] // bin_size, rect[2] // bin_size + 1):
                for gy in range(rect[1] // bin_size, rect[3] // bin_size + 1):
                    grid[(gx, gy)].append(index)
        # a tie cell may sit in the keep-out of the macro whose constant input it drives,
        # because that pin needs no hold buffer
        tied = collections.defaultdict(set)
        for net in design.nets.values():
            ties = [inst for inst, _ in net.connections if inst in cells and cells[inst].master.startswith("TIE")]
            for inst in ties:
                tied[inst].update(other for other, _ in net.connections if other in blocks)
        intruders = []
        for component in placed_cells:
            box = layout.footprint(component, library.macros[component.master], units)
            candidates = set()
            for gx in range(box[0] // bin_size, box[2] // bin_size + 1):
                for gy in range(box[1] // bin_size, box[3] // bin_size + 1):
                    candidates.update(grid.get((gx, gy), []))
            for index in sorted(candidates):
                owner, kind, rect, allow = zones[index]
                if layout.overlap(box, footprints[owner]):
                    intruders.append(f"{component.name} ({component.master}) over {owner}")
                    break
                if kind == "keep-out" and owner in tied.get(component.name, ()):
                    continue
                if layout.overlap(box, rect) and not allow.search(component.master):
                    intruders.append(f"{component.name} ({component.master}) in the {kind} of {owner}")
                    break
        if intruders:
            kinds = collections.Counter(text.split(") ", 1)[1].split(" of ")[0] for text in intruders)
            masters = collections.Counter(text.split("(", 1)[1].split(")")[0] for text in intruders)
            report.note("by zone: " + ", ".join(f"{kind} {count}" for kind, count in kinds.most_common()))
            report.note("by master: " + ", ".join(f"{name} {count}" for name, count in masters.most_common(5)))
        report.add("macro keep-outs", not intruders,
                   f"{len(intruders)} cells where the halos and keep-outs bar them"
                   + (f", first {intruders[0]}" if intruders else ""))

    # pin sides
    frame = design.die
    tolerance = round(1.0 * units)
    wrong = []
    unplaced = []
    unassigned = []
    boxes = {}
    for name, pin in design.pins.items():
        if pin.use in ("POWER", "GROUND") or pin.special:
            continue
        side = expected_side(name)
        if side is None:
            unassigned.append(name)
            continue
        placements = [port for port in pin.ports if port["point"] is not None]
        if not placements:
            unplaced.append(name)
            continue
        port = placements[0]
        rect = port["layers"][0][1] if port["layers"] else [0, 0, 0, 0]
        box = pin_box(port["point"], rect, port["orient"])
        boxes[name] = box
        found, on_edge = box_side(box, frame, tolerance)
        if not on_edge or found != side:
            wrong.append(f"{name} on {found if on_edge else 'no edge'}, wants {side}")
    checked = len(boxes)
    detail = f"{checked - len(wrong)} of {checked} signal pins on their side"
    if wrong:
        detail += f", first {wrong[0]}"
    if unplaced:
        detail += f", {len(unplaced)} unplaced (first {unplaced[0]})"
    if unassigned:
        detail += f", {len(unassigned)} with no side (first {unassigned[0]})"
    report.add("pin sides", checked > 0 and not wrong and not unplaced and not unassigned, detail)

    if "core_clk" in boxes:
        box = boxes["core_clk"]
        offset = 100.0 * (box[0] - frame[0]) / (frame[2] - frame[0])
        report.add("clock entry", offset <= options.clock_corner_pct and box_side(box, frame, tolerance)[0] == "south",
                   f"core_clk {design.um(box[0] - frame[0]):.1f} um from the south-west corner ({offset:.1f}% of the width)")
    else:
        report.add("clock entry", False, "core_clk has no placed pin")

    for side, prefix in (("west", "s_axis_"), ("east", "m_axis_")):
        heights = [(box[1] + box[3]) / 2 for name, box in boxes.items() if name.startswith(prefix)]
        if not heights:
            report.add(f"{side} stream at mid-height", False, f"no placed {prefix}* pin")
            continue
        middle = (statistics.median(heights) - frame[1]) / (frame[3] - frame[1])
        report.add(f"{side} stream at mid-height", 0.25 <= middle <= 0.75,
                   f"{prefix}* pins centred at {100 * middle:.0f}% of the height")

    # macro orientation
    by_inst = collections.defaultdict(dict)
    if options.stage != "floorplan":
        fanout = {name: len(net.connections) for name, net in design.nets.items()}
        for net in design.nets.values():
            if fanout[net.name] > 64:
                continue
            blocks_here = [inst for inst, _ in net.connections if inst in blocks]
            if not blocks_here:
                continue
            others = [(inst, cells[inst]) for inst, _ in net.connections if inst in cells]
            for inst in blocks_here:
                # A macro inside a wrapper is judged by the wrapper's own cells on its pins. Buffers
                # that the flow inserts or remaps are named outside every wrapper and may lie on
                # either side of the macro, so they would let a median pass a misplaced collar or
                # fail a well-placed one. A macro at the top is judged by every cell on its pins.
                scope = inst.rpartition(".")[0]
                by_inst[inst].update((other, component) for other, component in others
                                     if component.status in ("PLACED", "FIXED", "COVER")
                                     and (not scope or other.startswith(scope + ".")))
    clearance = options.pin_clearance
    if clearance is None:
        depth = flow.variable("pin_edge_halo")
        clearance = (halo_setting[0] if halo_setting else 0.0) + (float(depth[0]) if depth else 0.0)
        clearance = clearance or 2.0
    summary = collections.Counter()
    orientation_faults = []
    lef_faults = []
    for name, component in sorted(blocks.items()):
        macro = library.macros[component.master]
        if component.status not in ("PLACED", "FIXED", "COVER"):
            orientation_faults.append(f"{name} is not placed")
            continue
        signal = [pin for pin in macro.pins.values() if pin.use not in ("POWER", "GROUND")]
        layers = {shape[0] for pin in signal for shape in pin.shapes}
        if layers != {"M4"}:
            lef_faults.append(f"{macro.name} has signal pins on {', '.join(sorted(layers))}")
        rects = [[round(value * units) for value in shape[1]] for pin in signal for shape in pin.shapes]
        placed = layout.place_rects(rects, round(macro.width * units), round(macro.height * units),
                                    component.orient, component.x, component.y)
        box = footprints[name]
        edge_tolerance = round(EDGE_TOLERANCE_UM * units)
        edges = set()
        for rect in placed:
            touching = {side for side, distance in (("west", rect[0] - box[0]), ("east", box[2] - rect[2]),
                                                    ("south", rect[1] - box[1]), ("north", box[3] - rect[3]))
                        if distance <= edge_tolerance}
            edges.add(tuple(sorted(touching)))
        common = set.intersection(*(set(edge) for edge in edges)) if edges else set()
        pin_edge = next(iter(common)) if len(common) == 1 else None
        center = ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
        region = region_of(center, core)
        summary[(macro.name, region, component.orient, pin_edge or "mixed")] += 1
        if pin_edge not in ("west", "east"):
            orientation_faults.append(f"{name} has its pins on {pin_edge or 'several edges'}")
            continue
        if pin_edge == "east":
            walls = [core[2]] + [other[0] for key, other in footprints.items()
                                 if key != name and other[0] >= box[2] and other[1] < box[3] and other[3] > box[1]]
            room = min(walls) - box[2]
        else:
            walls = [core[0]] + [other[2] for key, other in footprints.items()
                                 if key != name and other[2] <= box[0] and other[1] < box[3] and other[3] > box[1]]
            room = box[0] - max(walls)
        if room < clearance * units:
            orientation_faults.append(f"{name} faces {pin_edge} with {design.um(room):.2f} um free "
                                      f"(needs {clearance:g})")
            continue
        intended = next((side for _, side, matches in sides_table if matches(name, component.master)), None)
        if intended is not None and intended != pin_edge:
            orientation_faults.append(f"{name} faces {pin_edge}, the flow intends {intended}")
            continue
        if options.stage == "floorplan":
            continue
        logic = list(by_inst.get(name, {}).values())
        scope = name.rpartition(".")[0]
        if not logic:
            orientation_faults.append(f"{name} has no placed cell " + (f"of {scope} " if scope else "")
                                      + "on its pins")
            continue
        east = sum(1 for component in logic if component.x > center[0])
        logic_side = "east" if statistics.median(component.x for component in logic) > center[0] else "west"
        if logic_side != pin_edge:
            counted = f"{east if logic_side == 'east' else len(logic) - east} of its {len(logic)} " \
                      + (f"{scope} cells" if scope else "cells") + " on its pins"
            orientation_faults.append(f"{name} faces {pin_edge}, {counted} lie {logic_side}")
    unused = [text for text, _, matches in sides_table
              if not any(matches(name, component.master) for name, component in blocks.items())]
    uncovered = [name for name, component in blocks.items()
                 if not any(matches(name, component.master) for _, _, matches in sides_table)]
    if sides_table:
        report.add("side table", not unused and not uncovered,
                   f"{len(sides_table)} lines for {len(blocks)} macros"
                   + (f", '{unused[0]}' matches no macro" if unused else "")
                   + (f", {len(uncovered)} macros without a line (first {uncovered[0]})" if uncovered else ""))
    print(f"  {'macro':<20} {'region':<14} {'orient':<6} {'pin edge':<9} count")
    for (kind, region, orient, edge), count in sorted(summary.items()):
        print(f"  {kind:<20} {region:<14} {orient:<6} {edge:<9} {count}")
    report.add("macro pins in the LEF", not lef_faults and bool(blocks),
               lef_faults[0] if lef_faults else "every macro has its signal pins on M4" if blocks else "no macro")
    judged = "placement and the side table" if sides_table else "placement"
    if options.stage == "floorplan" and not sides_table:
        judged = "pin edges only"
    report.add("macro orientation", not orientation_faults and bool(blocks),
               f"{len(blocks) - len(orientation_faults)} of {len(blocks)} macros face their logic ({judged})"
               + (f", first {orientation_faults[0]}" if orientation_faults else ""))
    for fault in orientation_faults[1:]:
        print(f"        also {fault}")

    # routing layers in the settings
    top = library.layer_index(options.top_signal_layer)
    signal = flow.routing_signal()
    if not signal:
        report.add("signal layers (settings)", False, "no routing layer setting found in the flow")
    else:
        high = [entry for entry in signal if library.layer_index(entry[1]) > top]
        report.add("signal layers (settings)", not high,
                   ", ".join(f"{low or '?'} to {up} at {where}" for low, up, where in signal))
    clock = flow.routing_clock()
    if clock:
        report.add("clock layers (settings)", all(library.layer_index(up) <= top for _, up, _ in clock),
                   ", ".join(f"{low} to {up} at {where}" for low, up, where in clock))
    supply = flow.supply_layers()
    missing = [layer for layer in options.supply_layers if layer not in supply]
    report.add("supply layers (settings)", not missing,
               f"grid straps on {', '.join(sorted(supply, key=library.layer_index)) or 'nothing'}"
               + (f", none on {', '.join(missing)}" if missing else ""))

    # routing layers in the DEF
    high_pins = [name for name, pin in design.pins.items() if pin.use not in ("POWER", "GROUND")
                 and any(library.layer_index(layer) > top for port in pin.ports for layer, _ in port["layers"])]
    report.add("pin layers", not high_pins,
               f"{len(high_pins)} signal pins above {options.top_signal_layer}" + (f", first {high_pins[0]}" if high_pins else ""))
    if options.stage != "floorplan":
        supply_nets = [net for net in design.special_nets.values() if net.use in ("POWER", "GROUND")]
        if not supply_nets:
            report.add("supply wires", False, "no power or ground net in SPECIALNETS")
        ceiling = max(library.layer_index(layer) for layer in options.supply_layers)
        for net in supply_nets:
            absent = [layer for layer in options.supply_layers if layer not in net.layers]
            above = [layer for layer in net.layers if library.layer_index(layer) > ceiling]
            report.add(f"supply wires {net.name}", not absent and not above,
                       f"on {', '.join(sorted(net.layers, key=library.layer_index))}"
                       + (f", none on {', '.join(absent)}" if absent else "")
                       + (f", above {options.supply_layers[-1]} on {', '.join(above)}" if above else ""))
    if options.stage == "routed":
        routed = [net for net in design.nets.values() if net.layers]
        high_nets = [net.name for net in routed if any(library.layer_index(layer) > top for layer in net.layers)]
        if not routed:
            report.add("signal wires", False, "no routed signal net in the DEF")
        else:
            report.add("signal wires", not high_nets,
                       f"{len(routed)} routed nets, {len(high_nets)} above {options.top_signal_layer}"
                       + (f", first {high_nets[0]}" if high_nets else ""))
    return report.finish()


if __name__ == "__main__":
    sys.exit(main())
