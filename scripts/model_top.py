#!/usr/bin/env python3
import argparse
import re
import sys

import layout

TITLE = "model_top"


def parse_arguments(argv):
    parser = argparse.ArgumentParser(
        description="A chip top of one block instance with every signal port on a top port, and the block's "
                    "hand-off constraints restated against the edge at the top's clock port.")
    parser.add_argument("netlist", help="the block's final netlist")
    parser.add_argument("--design", default="precoder")
    parser.add_argument("--instance", default="u_precoder")
    parser.add_argument("--top", default="chip_top")
    parser.add_argument("--sdc", help="a hand-off SDC of the block")
    parser.add_argument("--corner", help="corner whose mean clock arrival the budgets move by")
    parser.add_argument("--out-verilog", required=True)
    parser.add_argument("--out-sdc")
    return parser.parse_args(argv)


def block_ports(path, design):
    """Ports of the block in header order, as (direction, range, name)."""
    declared = {}
    order = []
    with layout.open_text(path) as stream:
        header = ""
        for line in stream:
            header += line
            if header.count(";") and re.search(rf"\bmodule\s+{re.escape(design)}\b", header):
                break
        match = re.search(rf"\bmodule\s+{re.escape(design)}\s*\(([^)]*)\)\s*;", header, re.S)
        if not match:
            raise layout.CheckError(f"{path}: no header of module {design}")
        order = [name.strip() for name in match.group(1).split(",") if name.strip()]
        for line in stream:
            words = re.match(r"\s*(input|output|inout)\s*(\[\s*\d+\s*:\s*\d+\s*\])?\s*([\w$]+)\s*;", line)
            if words:
                declared[words.group(3)] = (words.group(1), (words.group(2) or "").replace(" ", ""))
            elif re.match(r"\s*(wire|[A-Za-z_]\w*\s+[\w\\])", line) and len(declared) == len(order):
                break
    missing = [name for name in order if name not in declared]
    if missing:
        raise layout.CheckError(f"{path}: no direction for ports {', '.join(missing)}")
    return [(declared[name][0], declared[name][1], name) for name in order]


def write_verilog(path, top, design, instance, ports):
    lines = [f"module {top} ("]
    lines.append(",\n".join(f"    {name}" for _, _, name in ports) + ");")
    for direction, width, name in ports:
        lines.append(f"  {direction} {width + ' ' if width else ''}{name};")
    lines.append("")
    lines.append(f"  {design} {instance} (")
    lines.append(",\n".join(f"    .{name}({name})" for _, _, name in ports))
    lines.append("  );")
    lines.append("endmodule")
    with open(path, "w") as stream:
        stream.write(f"// written by scripts/model_top.py from the ports of {design}\n")
        stream.write("\n".join(lines) + "\n")


REFERENCE = re.compile(r"^(set_(input|output)_delay .*?)-reference_pin\s+\[get_pins\s+\{[^}]*\}\]\s+-(max|min)\s+([-\d.]+)",
                       re.M)


def mean_arrival(text, corner):
    match = re.search(r"mean arrival of \S+ over\s+#?\s*the registers of this layout: ((?:[\d.]+ ps at \w+(?: and )?)+)\.",
                      text)
    if not match:
        raise layout.CheckError("the hand-off SDC names no mean clock arrival for its budgets")
    means = {corner: float(value) for value, corner in re.findall(r"([\d.]+) ps at (\w+)", match.group(1))}
    if corner not in means:
        raise layout.CheckError(f"the hand-off SDC gives no mean clock arrival at {corner}")
    return means[corner]


def write_sdc(path, source, corner):
    with layout.open_text(source) as stream:
        text = stream.read()
    mean = mean_arrival(text, corner)

    # Against the edge at the top's clock port, an input arrives the mean later and an output is
    # captured the mean later, so input budgets grow by it and output budgets shrink.
    def moved(match):
        sign = 1 if match.group(2) == "input" else -1
        return f"{match.group(1)}-{match.group(3)} {float(match.group(4)) + sign * mean:.3f}"

    restated, count = REFERENCE.subn(moved, text)
    if count == 0:
        raise layout.CheckError(f"{source}: no port budget against a reference pin")
    if "-reference_pin" in restated:
        raise layout.CheckError(f"{source}: a reference pin is left that this script cannot restate")
    with open(path, "w") as stream:
        stream.write(f"# written by scripts/model_top.py from {source} at {corner}: each budget moved by the "
                     f"mean clock arrival of {mean} ps\n")
        stream.write(restated)
    return count


def main(argv=None):
    options = parse_arguments(argv if argv is not None else sys.argv[1:])
    try:
        ports = block_ports(options.netlist, options.design)
        write_verilog(options.out_verilog, options.top, options.design, options.instance, ports)
        print(f"{options.out_verilog}: {options.top} with {len(ports)} ports of {options.design}")
        if options.sdc:
            if not (options.out_sdc and options.corner):
                raise layout.CheckError("--sdc needs --out-sdc and --corner")
            count = write_sdc(options.out_sdc, options.sdc, options.corner)
            print(f"{options.out_sdc}: {count} budgets restated at {options.corner}")
    except (layout.CheckError, OSError) as error:
        return layout.cannot_run(TITLE, error)
    return 0


if __name__ == "__main__":
    sys.exit(main())
