#!/usr/bin/env python3
import argparse
import collections
import os
import re
import sys

import layout

TITLE = "check_markers"
NUMBER = r"[-+]?\d+(?:\.\d*)?"
BOX = re.compile(rf"^bbox = \(\s*({NUMBER}),\s*({NUMBER})\s*\) - \(\s*({NUMBER}),\s*({NUMBER})\s*\) on Layer (\S+)$")


def parse_arguments(argv):
    parser = argparse.ArgumentParser(description="Router markers of the final layout, from the router's own DRC reports.")
    parser.add_argument("reports", nargs="?", default=os.path.join("build", "precoder", "reports"),
                        help="report folder of the layout flow (default: %(default)s)")
    return parser.parse_args(argv)


def read_markers(path):
    markers = []
    with layout.open_text(path) as stream:
        for number, line in enumerate(stream, 1):
            text = line.strip()
            if not text:
                continue
            if line.startswith("violation type:"):
                kind = text.split(":", 1)[1].strip()
                if not kind:
                    raise layout.CheckError(f"{path}:{number}: a violation without a type")
                markers.append({"type": kind, "layer": None})
                continue
            if not line[0].isspace() or not markers:
                raise layout.CheckError(f"{path}:{number}: unexpected line {text[:60]!r}")
            if text.startswith("bbox"):
                match = BOX.match(text)
                if not match:
                    raise layout.CheckError(f"{path}:{number}: unreadable box {text[:60]!r}")
                markers[-1]["layer"] = match.group(5)
            elif not re.match(r"^[a-z][a-z ]*(:| =)", text):
                raise layout.CheckError(f"{path}:{number}: unexpected line {text[:60]!r}")
    for marker in markers:
        if marker["layer"] is None:
            raise layout.CheckError(f"{path}: a {marker['type']} violation has no box")
    return markers


def rerouted_nets(path):
    with layout.open_text(path) as stream:
        for line in stream:
            match = re.match(r"^nets routed again:\s*(\d+)\s*$", line)
            if match:
                return int(match.group(1))
    raise layout.CheckError(f"no line 'nets routed again' in {path}")


def summary(markers):
    counts = collections.Counter(f"{marker['type']} on {marker['layer']}" for marker in markers)
    return ", ".join(f"{count} {name}" for name, count in counts.most_common(4))


def main(argv=None):
    options = parse_arguments(argv if argv is not None else sys.argv[1:])
    route_report = os.path.join(options.reports, "route_drc.rpt")
    eco_summary = os.path.join(options.reports, "eco.txt")
    eco_report = os.path.join(options.reports, "eco_drc.rpt")

    # The repair after routing writes its report only when it routed nets again. Then its markers
    # and those of the first route both count, since untouched nets keep their wires. A report older
    # than the routing report comes from an earlier layout and is not taken.
    try:
        reports = [("routing", route_report)]
        rerouted = rerouted_nets(eco_summary)
        routed_at = os.path.getmtime(route_report) if os.path.isfile(route_report) else 0
        if os.path.getmtime(eco_summary) < routed_at:
            raise layout.CheckError(f"{eco_summary} is older than {route_report}")
        if rerouted:
            if os.path.isfile(eco_report) and os.path.getmtime(eco_report) < routed_at:
                raise layout.CheckError(f"{eco_report} is older than {route_report}")
            reports.append(("ECO", eco_report))
        found = [(stage, path, read_markers(path)) for stage, path in reports]
    except (layout.CheckError, OSError) as error:
        return layout.cannot_run(TITLE, error)

    report = layout.Report(TITLE)
    for stage, path, markers in found:
        detail = f"{len(markers)} in {path}" + (f": {summary(markers)}" if markers else "")
        report.add(f"{stage} markers", not markers, detail)
    if not rerouted:
        report.note("the ECO routed no net again, so the routing report stands for the final layout")
    return report.finish()


if __name__ == "__main__":
    sys.exit(main())
