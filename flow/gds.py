#!/usr/bin/env python3
import argparse
import glob
import os
import re
import sys

import klayout.db as db


def parse_arguments(argv):
    kit = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
    parser = argparse.ArgumentParser(description="Streams the routed layout with the kit's cell layouts.")
    parser.add_argument("def_file")
    parser.add_argument("output")
    parser.add_argument("--top", default="precoder")
    parser.add_argument("--tech", default=os.path.join(kit, "KLayout", "asap7.lyt"))
    parser.add_argument("--lef", nargs="+", default=[os.path.join(kit, "lef", "asap7_tech_1x_201209.lef")]
                        + sorted(glob.glob(os.path.join(kit, "lef", "asap7sc7p5t_28_*_1x_220121a.lef")))
                        + [os.path.join(kit, "lef", f"{name}.lef") for name in
                           ("fakeram7_128x64", "fakeregfile_32x46", "fakeregfile_64x64", "fakeram_256x64")])
    parser.add_argument("--gds", nargs="+", default=[os.path.join(kit, "gds", f"asap7sc7p5t_28_{flavor}_220121a.gds")
                                                     for flavor in ("L", "R", "SL")])
    parser.add_argument("--black-box", default=r"^fake(ram|regfile)",
                        help="cells that have no layout in the kit and stay empty, as black boxes")
    return parser.parse_args(argv)


def lef_macros(paths):
    names = set()
    for path in paths:
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    names.add(words[1])
    return names


def main(argv):
    options = parse_arguments(argv)
    for path in [options.def_file, options.tech] + options.lef + options.gds:
        if not os.path.isfile(path):
            sys.exit(f"missing file {path}")

    # The technology's LEF list is relative to the DEF's folder, so it is replaced by absolute paths.
    technology = db.Technology()
    technology.load(options.tech)
    load = technology.load_layout_options
    load.lefdef_config.lef_files = [os.path.abspath(path) for path in options.lef]
    load.lefdef_config.read_lef_with_def = False

    layout = db.Layout()
    layout.read(options.def_file, load)
    top = layout.cell(options.top)
    if top is None:
        sys.exit(f"{options.def_file}: no top cell {options.top}")

    # the LEF views of the cells give way to their drawn layouts; via cells stay
    masters = lef_macros(options.lef)
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and cell.name in masters:
            cell.clear()
    for path in options.gds:
        layout.read(path)

    # only the top's own tree is written, which leaves out the libraries' unused cells
    stream = db.Layout()
    stream.dbu = layout.dbu
    stream.create_cell(options.top).copy_tree(top)

    black_boxes = []
    missing = []
    black_box = re.compile(options.black_box)
    for cell in stream.each_cell():
        if cell.is_empty():
            (black_boxes if black_box.search(cell.name) else missing).append(cell.name)
    for name in sorted(black_boxes):
        print(f"{name}: no layout in the kit, kept as an empty black box")
    for name in sorted(missing):
        print(f"error: {name} has no layout in the cell libraries")
    orphans = [cell.name for cell in stream.each_cell() if cell.name != options.top and cell.parent_cells() == 0]
    for name in orphans:
        print(f"error: {name} is not placed under {options.top}")
    if missing or orphans:
        return 1

    stream.write(options.output)
    print(f"wrote {options.output}: {stream.cells()} cells, {len(black_boxes)} black boxes")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
