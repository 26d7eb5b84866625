#!/usr/bin/env python3
import argparse
import os
import re
import sys
import tomllib

import layout

TITLE = "check_routed_slack"
ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
NUMBER = r"[-+]?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?"
CHECKS = (("setup", "SS"), ("hold", "FF"))
KINDS = ("registers", "macro_pins", "outputs")
LINES = [
    ("mode", re.compile(r"^mode (\S+)$")),
    ("constraints", re.compile(r"^constraints (\S+)$")),
    ("worst", re.compile(rf"^(setup|hold) (\S+) worst ({NUMBER}) ps (\S+)$")),
    ("no_path", re.compile(r"^(setup|hold) (\S+) worst none$")),
    ("violating", re.compile(r"^(setup|hold) (\S+) violating (\d+)$")),
    ("unconstrained", re.compile(r"^(setup|hold) unconstrained (\S+) (\d+) of (\d+)$")),
    ("end", re.compile(r"^end$")),
]


def parse_arguments(argv):
    parser = argparse.ArgumentParser(description="Slack of the routed layout in every sign-off mode, from the flow's own timer.")
    parser.add_argument("reports", nargs="?", default=os.path.join("build", "precoder", "reports"),
                        help="folder with routed_timing_MODE.txt (default: %(default)s)")
    parser.add_argument("--config", default=os.path.join(ROOT, "signoff", "precoder.toml"),
                        help="sign-off configuration that names the modes (default: %(default)s)")
    parser.add_argument("--modes", help="modes to expect, with commas between them, in place of the configuration's")
    parser.add_argument("--most-unconstrained", type=int, default=10,
                        help="register data pins without a check that a mode may have (default: %(default)s)")
    return parser.parse_args(argv)


def read_config(path, seen):
    try:
        with open(path, "rb") as stream:
            config = tomllib.load(stream)
    except (OSError, tomllib.TOMLDecodeError) as error:
        raise layout.CheckError(f"cannot read the modes of {path}: {error}")
    modes = [entry.get("name") for entry in config.get("mode", [])]
    included = config.get("include", [])
    for name in [included] if isinstance(included, str) else included:
        child = os.path.join(ROOT, name)
        if child not in seen:
            seen.add(child)
            modes.extend(read_config(child, seen))
    return modes


# modes may stand in an included configuration, as in the sign-off command
def expected_modes(options):
    if options.modes:
        return [mode for mode in options.modes.split(",") if mode]
    modes = read_config(options.config, {options.config})
    if not modes or None in modes:
        raise layout.CheckError(f"{options.config} names no modes")
    return modes


def read_report(path, mode):
    figures = {"worst": {}, "violating": {}, "unconstrained": {}}
    seen = set()
    with layout.open_text(path) as stream:
        for number, line in enumerate(stream, 1):
            text = line.strip()
            if not text:
                continue
            for kind, pattern in LINES:
                match = pattern.match(text)
                if match:
                    break
            else:
                raise layout.CheckError(f"{path}:{number}: unreadable line {text[:60]!r}")
            seen.add(kind)
            if kind == "mode" and match.group(1) != mode:
                raise layout.CheckError(f"{path} is of mode {match.group(1)}, not {mode}")
            elif kind == "worst":
                figures["worst"][match.group(1), match.group(2)] = (float(match.group(3)), match.group(4))
            elif kind == "no_path":
                figures["worst"][match.group(1), match.group(2)] = None
            elif kind == "violating":
                figures["violating"][match.group(1), match.group(2)] = int(match.group(3))
            elif kind == "unconstrained":
                figures["unconstrained"][match.group(1), match.group(2)] = (int(match.group(3)), int(match.group(4)))
    for kind in ("mode", "constraints", "end"):
        if kind not in seen:
            raise layout.CheckError(f"{path} has no {kind} line")
    for check, corner in CHECKS:
        if (check, corner) not in figures["worst"] or (check, corner) not in figures["violating"]:
            raise layout.CheckError(f"{path} has no {check} figures at {corner}")
        for kind in KINDS:
            if (check, kind) not in figures["unconstrained"]:
                raise layout.CheckError(f"{path} has no count of {kind} without a {check} check")
    return figures


def main(argv=None):
    options = parse_arguments(argv if argv is not None else sys.argv[1:])
    try:
        modes = expected_modes(options)
        figures = {mode: read_report(os.path.join(options.reports, f"routed_timing_{mode}.txt"), mode) for mode in modes}
    except (layout.CheckError, OSError) as error:
        return layout.cannot_run(TITLE, error)

    report = layout.Report(TITLE)
    for mode in modes:
        found = figures[mode]

        # a clock that stops at a gate leaves its registers without checks, and a slack over the rest proves nothing
        for check, _ in CHECKS:
            count, total = found["unconstrained"][check, "registers"]
            detail = f"{count} of {total} register data pins without a {check} check"
            others = [f"{found['unconstrained'][check, kind][0]} {kind.replace('_', ' ')}" for kind in KINDS[1:]]
            report.add(f"{mode} {check} timed", count <= options.most_unconstrained,
                       f"{detail} (at most {options.most_unconstrained}); also {', '.join(others)}", fatal=True)

        for check, corner in CHECKS:
            worst = found["worst"][check, corner]
            violating = found["violating"][check, corner]
            name = f"{mode} {check} {corner}"
            if worst is None:
                report.add(name, False, "no timed path", fatal=True)
                continue
            slack, endpoint = worst
            if (slack < 0) != (violating > 0):
                report.add(name, False, f"worst {slack:+.2f} ps disagrees with {violating} violating endpoints", fatal=True)
                continue
            report.add(name, slack >= 0, f"worst {slack:+.2f} ps at {endpoint}, {violating} violating endpoints")
    return report.finish()


if __name__ == "__main__":
    sys.exit(main())
