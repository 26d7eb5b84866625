#!/usr/bin/env python3
import argparse
import fnmatch
import os
import re
import sys

import layout

TITLE = "check_slack"
ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
NUMBER = r"[-+]?(?:\d+\.?\d*|\.\d+)(?:[eE][-+]?\d+)?"


def parse_arguments(argv):
    parser = argparse.ArgumentParser(description="Negative slack of the flow's own timing report against the pending list.")
    parser.add_argument("reports", nargs="*", default=[os.path.join("build", "precoder", "reports", "place_timing.txt")],
                        help="timing reports of the flow with wns and tns lines (default: %(default)s)")
    parser.add_argument("--pending", default=os.path.join(ROOT, "signoff", "pending"))
    parser.add_argument("--design", default="precoder")
    parser.add_argument("--mode", default="func")
    parser.add_argument("--setup-corner", default="SS")
    parser.add_argument("--hold-corner", default="FF")
    return parser.parse_args(argv)


def read_figures(paths):
    figures = {}
    for path in paths:
        with layout.open_text(path) as stream:
            for line in stream:
                words = line.lower()
                match = re.match(rf"^\s*(wns|tns|worst slack)\b(.*?)({NUMBER})\s*$", words)
                if not match:
                    continue
                kind = "hold" if re.search(r"\b(min|hold)\b", match.group(2)) else "setup"
                figure = "tns" if match.group(1) == "tns" else "wns"
                figures[(kind, figure)] = float(match.group(3))
    return figures


def pending_rows(path):
    rows = []
    if not os.path.isfile(path):
        return rows
    with open(path) as stream:
        for line in stream:
            words = line.split("#", 1)[0].split(None, 1)
            if words:
                rows.append((words[0], words[1].strip() if len(words) > 1 else ""))
    return rows


def covered(rows, design, item):
    for key, reason in rows:
        parts = key.split(":", 2)
        if len(parts) < 2 or parts[1] != "slack":
            continue
        if not fnmatch.fnmatchcase(design, parts[0]) and not fnmatch.fnmatchcase(design, parts[0].split("-")[0]):
            continue
        if len(parts) == 2 or fnmatch.fnmatchcase(item, parts[2]):
            return key, reason
    return None


def main(argv=None):
    options = parse_arguments(argv if argv is not None else sys.argv[1:])
    try:
        figures = read_figures(options.reports)
    except (layout.CheckError, OSError) as error:
        return layout.cannot_run(TITLE, error)
    report = layout.Report(TITLE)
    rows = pending_rows(options.pending)
    if ("setup", "wns") not in figures:
        report.add("setup slack", False, f"no wns line in {', '.join(options.reports)}", fatal=True)
        return report.finish()
    for kind, corner in (("setup", options.setup_corner), ("hold", options.hold_corner)):
        if (kind, "wns") not in figures:
            if kind == "hold":
                report.note("no hold figure in the reports")
            continue
        wns = figures[(kind, "wns")]
        tns = figures.get((kind, "tns"))
        item = f"{kind}/{options.mode}/{corner}"
        detail = f"wns {wns:g}" + (f", tns {tns:g}" if tns is not None else "")
        if wns >= 0:
            report.add(f"{kind} slack", True, detail)
            continue
        row = covered(rows, options.design, item)
        if row:
            report.add(f"{kind} slack", True, f"{detail}, listed as {row[0]} ({row[1] or 'no reason'})")
        else:
            report.add(f"{kind} slack", False, f"{detail}, and no row of {os.path.basename(options.pending)} "
                                               f"covers {options.design}:slack:{item}")
    return report.finish()


if __name__ == "__main__":
    sys.exit(main())
