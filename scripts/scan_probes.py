#!/usr/bin/env python3
import argparse
import sys


def parse_arguments(argv):
    parser = argparse.ArgumentParser(
        description="Write the testbench's probes on the scan cells listed in a scan access description.")
    parser.add_argument("description", help="scan access description (scan_access.txt)")
    parser.add_argument("--instance", default="dut", help="instance of the design in the testbench")
    parser.add_argument("-o", "--output", required=True)
    return parser.parse_args(argv)


def main(argv=None):
    arguments = parse_arguments(argv if argv is not None else sys.argv[1:])
    probes = []
    with open(arguments.description) as stream:
        for line in stream:
            words = line.split()
            if len(words) == 6 and words[0] == "scan_cell":
                probes.append((words[5], words[4]))
    if not probes:
        print(f"scan_probes: no scan_cell line in {arguments.description}", file=sys.stderr)
        return 1

    # the probes follow the order of the scan_cell lines, which the testbench reads again
    with open(arguments.output, "w") as stream:
        stream.write(f"localparam int SCAN_CELLS = {len(probes)};\n")
        stream.write("logic [SCAN_CELLS-1:0] cell_out;\n")
        for index, (name, pin) in enumerate(probes):
            stream.write(f"assign cell_out[{index}] = {arguments.instance}.\\{name} .{pin};\n")
    print(f"scan_probes: {len(probes)} scan cells from {arguments.description}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
