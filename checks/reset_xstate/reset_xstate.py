#!/usr/bin/env python3
import argparse
import os
import shlex
import subprocess
import sys

MISSED = 1
CANNOT_RUN = 2
HERE = os.path.dirname(os.path.abspath(__file__))

# Every ready, request and valid output is low from the third rising edge after
# rst_n falls, so none may be unknown from then on.
FIRST_KNOWN_CYCLE = 3
MIN_RESET_CYCLES = 4

CONTROL_OUTPUTS = {
    "voq_port": ["port_ready", "port_throttle", "xbar_req", "xbar_req_more", "xbar_desc_valid",
                 "bl_enq_valid", "bl_enq_egress", "bl_deq_valid", "bl_deq_egress", "cfg_rvalid", "cfg_rdata"],
    "solstice_voq": ["port_ready", "port_throttle", "xbar_req", "xbar_req_more", "xbar_desc_valid",
                     "cong_in_ready", "cong_up_valid", "ahb_hreadyout", "ahb_hresp"],
}
RUNS = [("defined", "data inputs defined", []), ("data_x", "data inputs X", ["+data_x"])]


class CannotRun(Exception):
    pass


def fail(message, status):
    print(f"FAIL: {message}", file=sys.stderr)
    sys.exit(status)


# SIMULATION
def simulate(arguments, work, plusargs):
    os.makedirs(work, exist_ok=True)
    harness = os.path.join(HERE, f"{arguments.level}_reset_tb.sv")
    files = os.path.join(work, "files.f")
    with open(files, "w") as text:
        for source in arguments.source:
            text.write(os.path.abspath(source) + "\n")
        text.write(harness + "\n")
        for library in arguments.library:
            text.write(f"-v {os.path.abspath(library)}\n")

    top = f"{arguments.level}_reset_tb"
    command = shlex.split(arguments.simulator.format(top=top, files=files)) + plusargs
    log = os.path.join(work, "simulation.log")
    try:
        with open(log, "w") as output:
            result = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, stdin=subprocess.DEVNULL,
                                    timeout=arguments.timeout, cwd=work)
    except subprocess.TimeoutExpired:
        raise CannotRun(f"the simulation did not finish in {arguments.timeout} s (log {log})")
    except OSError as error:
        raise CannotRun(f"cannot start the simulator '{command[0]}': {error.strerror}")
    with open(log, errors="replace") as text:
        lines = text.read().splitlines()
    if result.returncode != 0:
        errors = [line for line in lines if "error" in line.lower() or "fatal" in line.lower()]
        tail = "\n".join(errors[:10] or lines[-15:])
        raise CannotRun(f"the simulator exited with {result.returncode} (log {log}):\n{tail}")
    return lines, log


def read_samples(lines, log, names):
    """Values of the control outputs after each rising edge, and the cycle after which reset ends."""
    samples = []
    release = None
    last = None
    for line in lines:
        fields = line.split()
        if not fields:
            continue
        if fields[:2] == ["release", "after"] and len(fields) == 4 and fields[3].isdigit():
            release = int(fields[3])
        elif fields[:2] == ["reset", "done"] and len(fields) == 3:
            last = int(fields[2])
        elif fields[0] == "cycle":
            try:
                cycle = int(fields[1])
                values = dict(field.split("=", 1) for field in fields[2:])
            except ValueError:
                raise CannotRun(f"cannot parse the simulator's line '{line}' (log {log})")
            missing = [name for name in names + ["rst_n"] if name not in values]
            if missing:
                raise CannotRun(f"the line of cycle {cycle} lacks {', '.join(missing)} (log {log})")
            if any(set(value) - set("01xzXZ") for value in values.values()):
                raise CannotRun(f"cannot parse the simulator's line '{line}' (log {log})")
            if samples and cycle != samples[-1][0] + 1:
                raise CannotRun(f"cycle {cycle} follows cycle {samples[-1][0]} (log {log})")
            samples.append((cycle, values))
    if release is None or last is None or not samples or samples[-1][0] != last:
        raise CannotRun(f"the simulation ended before its last cycle (log {log})")
    if release < MIN_RESET_CYCLES:
        raise CannotRun(f"rst_n is low for {release} cycles, the least is {MIN_RESET_CYCLES}")
    return samples, release


def unknown_bits(value):
    width = len(value)
    return [width - 1 - index for index, bit in enumerate(value) if bit not in "01"]


def bit_list(bits):
    shown = ", ".join(str(bit) for bit in bits[:8])
    return shown + (f" and {len(bits) - 8} more" if len(bits) > 8 else "")


# MAIN
def main():
    parser = argparse.ArgumentParser(description="Fails when a control output is unknown after reset.")
    parser.add_argument("--level", required=True, choices=sorted(CONTROL_OUTPUTS))
    parser.add_argument("--source", action="append", default=[], help="RTL, macro models or a netlist")
    parser.add_argument("--library", action="append", default=[], help="cell models")
    parser.add_argument("--simulator", required=True, help="command with {top} and {files}")
    parser.add_argument("--work", required=True)
    parser.add_argument("--timeout", type=int, default=50)
    arguments = parser.parse_args()

    if not arguments.source:
        raise CannotRun("no source given")
    for path in arguments.source + arguments.library:
        if not os.path.exists(path):
            raise CannotRun(f"cannot read {path}")

    names = CONTROL_OUTPUTS[arguments.level]
    problems = []
    for run, title, plusargs in RUNS:
        lines, log = simulate(arguments, os.path.join(os.path.abspath(arguments.work), run), plusargs)
        samples, release = read_samples(lines, log, names)
        print(f"{arguments.level}, {title}: rst_n low in cycles 1 to {release}, "
              f"checked from cycle {FIRST_KNOWN_CYCLE} to {samples[-1][0]}")
        for name in names:
            known_from = None
            for cycle, values in reversed(samples):
                if unknown_bits(values[name]):
                    break
                known_from = cycle
            late = [(cycle, values[name]) for cycle, values in samples
                    if cycle >= FIRST_KNOWN_CYCLE and unknown_bits(values[name])]
            if late:
                first_cycle, first_value = late[0]
                last_cycle = late[-1][0]
                problems.append(f"{name} ({title}) is unknown in {len(late)} cycles from cycle {first_cycle} "
                                f"to {last_cycle}, bits {bit_list(unknown_bits(first_value))} at first")
                print(f"  {name:<16} still unknown at cycle {last_cycle}")
            else:
                print(f"  {name:<16} known from cycle {known_from}")

    if problems:
        for problem in problems:
            print(f"FAIL  {problem}")
        fail(f"reset of {arguments.level}: control outputs unknown from cycle {FIRST_KNOWN_CYCLE} on", MISSED)
    print(f"PASS: every control output of {arguments.level} is known from cycle {FIRST_KNOWN_CYCLE} on, "
          f"with data inputs defined and X")


if __name__ == "__main__":
    try:
        main()
    except CannotRun as error:
        fail(str(error), CANNOT_RUN)
