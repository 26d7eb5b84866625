#!/usr/bin/env python3
import argparse
import os
import re
import sys
import tempfile

import layout
from check_floorplan import box_side, expected_side, pin_box

TITLE = "check_abstract"
TOLERANCE_UM = 0.001


def parse_arguments(argv):
    parser = argparse.ArgumentParser(description="Hold the LEF abstract of the block to its final DEF.")
    parser.add_argument("lef", nargs="?", default=os.path.join("build", "precoder", "handoff", "precoder.lef"))
    parser.add_argument("--def", dest="def_path", default=os.path.join("build", "precoder", "final.def"))
    parser.add_argument("--macro", default="precoder")
    parser.add_argument("--horizontal-layer", default="M4", help="layer of the pins on the west and east edges")
    parser.add_argument("--vertical-layer", default="M5", help="layer of the pins on the south and north edges")
    parser.add_argument("--supply-layer", default="M9")
    parser.add_argument("--blocked-layers", nargs="+", default=[f"M{index}" for index in range(1, 8)])
    parser.add_argument("--open-layers", nargs="+", default=["M8", "M9"],
                        help="layers that the top may cross, so no blockage may cover the die there")
    return parser.parse_args(argv)


def read_def_pins(path):
    # the final DEF runs to hundreds of MB, so only its header and PINS section are read
    kept = []
    section = None
    with layout.open_text(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if section is None and words[0] in layout.SECTIONS and len(words) >= 2 and words[0] != "DESIGN":
                section = words[0]
            if section in (None, "PINS"):
                kept.append(line)
            if section and words[:2] == ["END", section]:
                if section == "PINS":
                    break
                section = None
    kept.append("END DESIGN\n")
    with tempfile.NamedTemporaryFile("w", suffix=".def", delete=False) as stream:
        stream.writelines(kept)
        name = stream.name
    try:
        return layout.read_def(name, want=("PINS",))
    finally:
        os.unlink(name)


def read_obstructions(path, macro_name):
    shapes = []
    inside = False
    in_obs = False
    layer = None
    with layout.open_text(path) as stream:
        for raw in stream:
            words = raw.split("#", 1)[0].replace(";", " ").split()
            if not words:
                continue
            if words[:2] == ["MACRO", macro_name]:
                inside = True
            elif inside and words[:2] == ["END", macro_name]:
                break
            elif inside and words == ["OBS"]:
                in_obs = True
            elif in_obs and words == ["END"]:
                in_obs = False
            elif in_obs and words[0] == "LAYER":
                layer = words[1]
            elif in_obs and words[0] == "RECT":
                numbers = [float(word) for word in words[1:] if re.fullmatch(r"-?[\d.]+", word)]
                shapes.append((layer, numbers))
    return shapes


def near(first, second):
    return abs(first - second) <= TOLERANCE_UM


def main(argv=None):
    options = parse_arguments(argv if argv is not None else sys.argv[1:])
    try:
        library = layout.read_lef([options.lef])
        design = read_def_pins(options.def_path)
        obstructions = read_obstructions(options.lef, options.macro)
    except (layout.CheckError, OSError, ValueError, IndexError) as error:
        return layout.cannot_run(TITLE, error)
    if options.macro not in library.macros:
        return layout.cannot_run(TITLE, f"no MACRO {options.macro} in {options.lef}")
    macro = library.macros[options.macro]
    report = layout.Report(TITLE)
    units = design.units
    die = [design.um(value) for value in design.die]
    width = die[2] - die[0]
    height = die[3] - die[1]

    # size
    report.add("size", near(macro.width, width) and near(macro.height, height),
               f"LEF {macro.width:.3f} x {macro.height:.3f} um, DEF die {width:.3f} x {height:.3f} um")

    # signal pins
    frame = (0.0, 0.0, macro.width, macro.height)
    layers = {"west": options.horizontal_layer, "east": options.horizontal_layer,
              "south": options.vertical_layer, "north": options.vertical_layer}
    def_pins = {name: pin for name, pin in design.pins.items() if pin.use not in ("POWER", "GROUND")}
    lef_pins = {name: pin for name, pin in macro.pins.items() if pin.use not in ("POWER", "GROUND")}
    missing = sorted(set(def_pins) - set(lef_pins))
    extra = sorted(set(lef_pins) - set(def_pins))
    report.add("pin names", not missing and not extra,
               f"{len(lef_pins)} in the LEF, {len(def_pins)} in the DEF"
               + (f", first missing {missing[0]}" if missing else "") + (f", first extra {extra[0]}" if extra else ""))
    wrong = []
    for name in sorted(set(def_pins) & set(lef_pins)):
        pin = lef_pins[name]
        stated = expected_side(name)
        port = next((port for port in def_pins[name].ports if port["point"] is not None and port["layers"]), None)
        if not pin.shapes or port is None:
            wrong.append(f"{name} has no shape")
            continue
        layer, rect = pin.shapes[0]
        side, on_edge = box_side(rect, frame, TOLERANCE_UM)
        def_layer, def_rect = port["layers"][0]
        def_box = [design.um(value) - die[index % 2]
                   for index, value in enumerate(pin_box(port["point"], def_rect, port["orient"]))]
        if not on_edge or side != stated:
            wrong.append(f"{name} on {side if on_edge else 'no edge'}, stated {stated}")
        elif layer != layers[side] or layer != def_layer:
            wrong.append(f"{name} on {layer}, DEF {def_layer}, stated {layers[side]}")
        elif not all(near(first, second) for first, second in zip(rect, def_box)):
            wrong.append(f"{name} at {rect}, DEF {def_box}")
    report.add("pin sides and layers", bool(lef_pins) and not wrong,
               f"{len(lef_pins) - len(wrong)} of {len(lef_pins)} on their stated edge and layer and where the DEF has them"
               + (f", first {wrong[0]}" if wrong else ""))

    # supply
    for name, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        pin = macro.pins.get(name)
        def_pin = design.pins.get(name)
        if pin is None or def_pin is None:
            report.add(f"supply {name}", False, f"missing in the {'LEF' if pin is None else 'DEF'}")
            continue
        def_rects = []
        for port in def_pin.ports:
            for layer, rect in port["layers"]:
                box = pin_box(port["point"], rect, port["orient"])
                def_rects.append((layer, tuple(round(design.um(value) - die[index % 2], 3) for index, value in enumerate(box))))
        lef_rects = [(layer, tuple(round(value, 3) for value in rect)) for layer, rect in pin.shapes]
        layers_used = sorted({layer for layer, _ in lef_rects})
        report.add(f"supply {name}", pin.use == use and layers_used == [options.supply_layer]
                   and sorted(lef_rects) == sorted(def_rects),
                   f"USE {pin.use}, {len(lef_rects)} shapes on {', '.join(layers_used) or 'no layer'},"
                   f" {len(def_rects)} in the DEF")

    # blockages
    whole = (0.0, 0.0, macro.width, macro.height)
    covered = {layer for layer, rect in obstructions if all(near(first, second) for first, second in zip(rect, whole))}
    open_missing = [layer for layer in options.blocked_layers if layer not in covered]
    report.add("blockage over the die", not open_missing,
               f"{', '.join(layer for layer in options.blocked_layers if layer in covered) or 'none'} covered"
               + (f", {', '.join(open_missing)} open" if open_missing else ""))
    blocked = [layer for layer in options.open_layers if layer in covered]
    report.add("open top layers", not blocked,
               f"{', '.join(options.open_layers)} free for the top outside the block's straps"
               if not blocked else f"{', '.join(blocked)} blocked over the whole die")
    return report.finish()


if __name__ == "__main__":
    sys.exit(main())
