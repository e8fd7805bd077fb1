#!/usr/bin/env python3
import argparse
import json
import os
import re
import shlex
import subprocess
import sys
import time

MISSED = 1
CANNOT_RUN = 2
ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))


class CannotRun(Exception):
    pass


def fail(message, status):
    print(f"FAIL: {message}", file=sys.stderr)
    sys.exit(status)


def read_design(path):
    try:
        with open(path) as text:
            design = json.load(text)
        bench = design["bench"]
        return bench["top"], bench["files"], bench["plusargs"], design["clocks"][0]["period_ns"]
    except OSError:
        raise CannotRun(f"cannot read {path}")
    except (ValueError, KeyError, IndexError, TypeError) as error:
        raise CannotRun(f"cannot read the bench of {path} ({error})")


def run_name(plusargs):
    return ",".join(word.lstrip("+") for word in shlex.split(plusargs))


# ONE RUN
# The bench reads its cases relative to the project's root, so it runs there.
def simulate(command, plusargs, period_ns, log, timeout):
    words = command + shlex.split(plusargs) + [f"+period_ns={period_ns}"]
    start = time.monotonic()
    try:
        with open(log, "w") as output:
            result = subprocess.run(words, stdout=output, stderr=subprocess.STDOUT, stdin=subprocess.DEVNULL,
                                    timeout=timeout, cwd=ROOT)
    except subprocess.TimeoutExpired:
        return None, time.monotonic() - start
    except OSError as error:
        raise CannotRun(f"cannot start the simulator '{words[0]}': {error.strerror}")
    return result.returncode, time.monotonic() - start


def judge(status, log):
    """Reasons why a finished run fails, and its FIGURE lines."""
    with open(log, errors="replace") as text:
        lines = [line.rstrip() for line in text]
    # the bench names its run first, so a run without that line never started
    if not any(line.startswith("test ") for line in lines):
        tail = "\n".join(lines[-10:])
        raise CannotRun(f"the bench did not start (exit {status}, log {log}):\n{tail}")
    problems = []
    fired = [line.strip() for line in lines if re.search(r"assert", line, re.I) and re.search(r"fail", line, re.I)]
    if fired:
        problems.append(f"a design assertion fired {len(fired)} times, first: {fired[0]}")
    if status < 0:
        problems.append(f"the simulator was killed by signal {-status}")
    elif status != 0:
        errors = [line.strip() for line in lines if re.search(r"error|fatal", line, re.I)]
        problems.append(f"the simulator exited with {status}" + (f", first: {errors[0]}" if errors else ""))
    verdicts = [line.strip() for line in lines if line.strip() in ("BENCH PASS", "BENCH FAIL")]
    if "BENCH FAIL" in verdicts:
        problems.append("the bench prints BENCH FAIL")
    elif verdicts != ["BENCH PASS"]:
        problems.append(f"the bench prints BENCH PASS {verdicts.count('BENCH PASS')} times, expected once")
    figures = [line.strip() for line in lines if line.startswith("FIGURE ")]
    return problems, figures


# MAIN
def main():
    parser = argparse.ArgumentParser(description="Runs every bench run of the top with the design's assertions.")
    parser.add_argument("--design", default=os.path.join(ROOT, "design.json"))
    parser.add_argument("--source", action="append", default=[], help="RTL and macro models")
    parser.add_argument("--library", action="append", default=[], help="cell models")
    parser.add_argument("--simulator", required=True, help="command with {top} and {files}")
    parser.add_argument("--work", required=True)
    parser.add_argument("--run", action="append", default=[],
                        help="plusargs of one run, in place of the bench's own list")
    parser.add_argument("--timeout", type=int, default=300, help="seconds for each run")
    arguments = parser.parse_args()

    top, bench_files, runs, period_ns = read_design(arguments.design)
    runs = arguments.run or runs
    if not arguments.source:
        raise CannotRun("no source given")
    if not runs:
        raise CannotRun(f"{arguments.design} lists no bench run")
    bench_files = [os.path.join(ROOT, path) for path in bench_files]
    for path in arguments.source + arguments.library + bench_files:
        if not os.path.isfile(path):
            raise CannotRun(f"cannot read {path}")

    work = os.path.abspath(arguments.work)
    os.makedirs(work, exist_ok=True)
    files = os.path.join(work, "files.f")
    with open(files, "w") as text:
        for path in arguments.source + bench_files:
            text.write(os.path.abspath(path) + "\n")
        for library in arguments.library:
            text.write(f"-v {os.path.abspath(library)}\n")
    command = shlex.split(arguments.simulator.format(top=top, files=files))

    failed = []
    for plusargs in runs:
        name = run_name(plusargs)
        log = os.path.join(work, f"{name}.log")
        status, seconds = simulate(command, plusargs, period_ns, log, arguments.timeout)
        if status is None:
            problems, figures = [f"the run did not finish in {arguments.timeout} s"], []
        else:
            problems, figures = judge(status, log)
        if problems:
            failed.append(name)
            print(f"FAIL  {name} ({seconds:.1f} s, log {log})")
            for problem in problems:
                print(f"        {problem}")
        else:
            print(f"PASS  {name} ({seconds:.1f} s)" + "".join(f", {figure}" for figure in figures))

    if failed:
        fail(f"{len(failed)} of {len(runs)} runs of {top} fail with the design's assertions: {', '.join(failed)}",
             MISSED)
    print(f"PASS: all {len(runs)} runs of {top} pass with the design's assertions")


if __name__ == "__main__":
    try:
        main()
    except CannotRun as error:
        fail(str(error), CANNOT_RUN)
