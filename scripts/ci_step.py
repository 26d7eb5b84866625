#!/usr/bin/env python3
import argparse
import fcntl
import os
import signal
import subprocess
import sys
import threading
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
FOLDER = os.environ.get("CI_STEP_DIR", os.path.join(ROOT, "build", "ci"))
RECORD = os.path.join(FOLDER, "steps.tsv")
PENDING = os.environ.get("CI_PENDING", os.path.join(ROOT, "signoff", "pending"))
MISSED = 1


def parse_arguments(argv):
    parser = argparse.ArgumentParser(
        description="Run one CI step and record its result, or print the closing count.",
        usage="%(prog)s NAME [--timeout S] -- COMMAND... | --reset | --summary")
    parser.add_argument("name", nargs="?")
    parser.add_argument("--reset", action="store_true", help="forget the steps recorded so far")
    parser.add_argument("--summary", action="store_true", help="print every step and the closing count")
    parser.add_argument("--fail", metavar="REASON", help="record NAME as failed without running anything")
    parser.add_argument("--timeout", type=float, default=None, help="seconds before the step is stopped")
    parser.add_argument("--pending", metavar="KEY",
                        help="a missed target (exit 1) passes while signoff/pending lists KEY")
    if "--" in argv:
        at = argv.index("--")
        options = parser.parse_args(argv[:at])
        options.command = argv[at + 1:]
    else:
        options = parser.parse_args(argv)
        options.command = []
    return options


# steps of the CI lanes end side by side, so each row is written whole under a lock
def record(name, passed, seconds, note=""):
    os.makedirs(FOLDER, exist_ok=True)
    row = f"{name}\t{'passed' if passed else 'failed'}\t{seconds:.0f}\t{' '.join(note.split())}\n"
    with open(RECORD, "a") as stream:
        fcntl.flock(stream, fcntl.LOCK_EX)
        stream.write(row)
        stream.flush()
        fcntl.flock(stream, fcntl.LOCK_UN)


def pending_reason(key):
    if not key or not os.path.isfile(PENDING):
        return None
    with open(PENDING) as stream:
        for line in stream:
            words = line.split("#", 1)[0].split(None, 1)
            if words and words[0] == key:
                return words[1].strip() if len(words) > 1 else "no reason given"
    return None


def run(name, command, timeout, pending_key=None):
    os.makedirs(FOLDER, exist_ok=True)
    log_path = os.path.join(FOLDER, f"{name}.log")
    print(f"==== {name}: {' '.join(command)}", flush=True)
    start = time.time()
    note = ""
    with open(log_path, "w") as log:
        try:
            process = subprocess.Popen(command, cwd=ROOT, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                       text=True, errors="replace", start_new_session=True)
        except OSError as error:
            print(f"cannot start: {error}")
            record(name, False, 0, f"cannot start: {error}")
            return 1
        stopped = threading.Event()

        def stop():
            stopped.set()
            os.killpg(process.pid, signal.SIGKILL)

        timer = threading.Timer(timeout, stop) if timeout else None
        if timer:
            timer.start()
        for line in process.stdout:
            sys.stdout.write(line)
            log.write(line)
        code = process.wait()
        if timer:
            timer.cancel()
        if stopped.is_set():
            code = 124
            note = f"stopped after {timeout:.0f} s"
    seconds = time.time() - start
    passed = code == 0
    reason = pending_reason(pending_key)
    if reason is not None and code == MISSED:
        passed = True
        note = f"pending: {reason}"
    elif reason is not None and code == 0:
        passed = False
        note = f"passes, so the row {pending_key} must leave signoff/pending"
    elif not passed and not note:
        note = f"exit {code}"
    record(name, passed, seconds, note)
    print(f"==== {name}: {'passed' if passed else 'FAILED'} ({seconds:.0f} s{', ' + note if note else ''})", flush=True)
    return 0 if passed else (code or 1)


def summary():
    steps = []
    if os.path.isfile(RECORD):
        with open(RECORD) as stream:
            steps = [line.rstrip("\n").split("\t") for line in stream if line.strip()]
    print("")
    for name, result, seconds, note in steps:
        print(f"  {result:<7} {name:<24} {seconds:>6} s  {note}")
    failed = sum(1 for step in steps if step[1] != "passed")
    print(f"{len(steps) - failed} passed, {failed} failed")
    return 0 if steps and not failed else 1


def main(argv=None):
    options = parse_arguments(argv if argv is not None else sys.argv[1:])
    if options.reset:
        if os.path.isfile(RECORD):
            os.remove(RECORD)
        return 0
    if options.summary:
        return summary()
    if not options.name:
        print("ci_step: a step needs a name")
        return 2
    if options.fail is not None:
        record(options.name, False, 0, options.fail)
        print(f"==== {options.name}: FAILED ({options.fail})")
        return 1
    if not options.command:
        print(f"ci_step: step {options.name} has no command")
        record(options.name, False, 0, "no command")
        return 1
    return run(options.name, options.command, options.timeout, options.pending)


if __name__ == "__main__":
    sys.exit(main())
