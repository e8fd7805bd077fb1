#!/usr/bin/env python3
import argparse
import concurrent.futures
import gzip
import os
import re
import subprocess
import sys

MISSED = 1
CANNOT_RUN = 2
HERE = os.path.dirname(os.path.abspath(__file__))
SESSION_SCRIPT = os.path.join(HERE, "flat_timing.tcl")
ESTIMATE_SCRIPT = os.path.join(HERE, "top_estimate.tcl")
SHOWN_PATHS = 3

# The timer passes no rising edge through a clock gate whose enable is held
# at 1 while this condition stands on the gate's clock arc. The session's
# copies of the libraries drop it, so that the registers behind are timed.
GATE_CONDITION = re.compile(r'^\s*when : "\(ENA\) \+ \(!ENA \* SE\)";\s*$')
COMBINATIONAL_ARC = re.compile(r"^\s*timing_type : combinational")

STARTPOINT = re.compile(r"^Startpoint: (\S+)")
ENDPOINT = re.compile(r"^Endpoint: (\S+)")
PATH_GROUP = re.compile(r"^Path Group: (\S+)")
PATH_TYPE = re.compile(r"^Path Type: (max|min)\b")
SLACK = re.compile(r"^\s*(-?\d+(?:\.\d+)?)\s+slack \((MET|VIOLATED)\)")


class CannotRun(Exception):
    pass


def fail(message, status):
    print(f"FAIL: {message}", file=sys.stderr)
    sys.exit(status)


def need(path):
    if not os.path.isfile(path):
        raise CannotRun(f"cannot read {path}: no such file")
    return path


def keyed(values, option):
    """{KEY: value} from arguments written KEY=VALUE, where a key may repeat."""
    found = {}
    for value in values:
        key, sign, rest = value.partition("=")
        if not sign or not key or not rest:
            raise CannotRun(f"{option} takes KEY=FILE, not {value!r}")
        found.setdefault(key, []).append(rest)
    return found


# LIBRARIES
def ungated_copy(path, folder):
    """A copy of a cell library without the clock gates' enable condition."""
    target = os.path.join(folder, os.path.basename(path).removesuffix(".gz"))
    opener = gzip.open if path.endswith(".gz") else open
    with opener(need(path), "rt") as source:
        lines = source.readlines()
    kept = []
    for line in lines:
        if kept and COMBINATIONAL_ARC.match(kept[-1]) and GATE_CONDITION.match(line):
            continue
        kept.append(line)
    with open(target, "w") as copy:
        copy.writelines(kept)
    return target


def session_libraries(paths, folder):
    os.makedirs(folder, exist_ok=True)
    return [ungated_copy(path, folder) if "_SEQ_" in os.path.basename(path) else need(path) for path in paths]


# SESSIONS
def run_tool(command, environment, log_path, timeout):
    with open(log_path, "w") as log:
        try:
            result = subprocess.run(command, env={**os.environ, **environment}, stdout=log,
                                    stderr=subprocess.STDOUT, stdin=subprocess.DEVNULL, timeout=timeout)
        except subprocess.TimeoutExpired:
            raise CannotRun(f"{command[0]} ran past {timeout} s (log {log_path})")
    with open(log_path, errors="replace") as log:
        text = log.read()
    errors = [line for line in text.splitlines() if re.match(r"^(\[ERROR|Error)", line)]
    if result.returncode != 0 or errors:
        detail = "\n".join(errors[-5:] or text.splitlines()[-5:])
        raise CannotRun(f"{command[0]} exited with {result.returncode} (log {log_path}):\n{detail}")


def estimate_top(arguments, libraries, folder):
    os.makedirs(folder, exist_ok=True)
    environment = {
        "FLAT_LEFS": " ".join(need(path) for path in arguments.lef),
        "FLAT_LIBS": " ".join(libraries),
        "FLAT_TOP_DEF": need(arguments.top_def),
        "FLAT_RC_SCRIPT": need(arguments.rc_script),
        "FLAT_OUT": folder,
    }
    command = [arguments.openroad, "-no_splash", "-no_init", "-exit", "-threads", str(arguments.threads),
               ESTIMATE_SCRIPT]
    run_tool(command, environment, os.path.join(folder, "estimate.log"), arguments.timeout)
    return os.path.join(folder, "top.v"), os.path.join(folder, "top.spef")


def read_report(path):
    """Each path of a report_checks text as (kind, group, slack, start, end), in the report's time unit."""
    paths = []
    current = {}
    with open(need(path), errors="replace") as report:
        for line in report:
            for key, pattern in (("start", STARTPOINT), ("end", ENDPOINT), ("group", PATH_GROUP),
                                 ("kind", PATH_TYPE)):
                match = pattern.match(line)
                if match:
                    if key in current:
                        raise CannotRun(f"{path}: a path ends with no slack line before {line.strip()!r}")
                    current[key] = match.group(1)
            match = SLACK.match(line)
            if match:
                if set(current) != {"start", "end", "group", "kind"}:
                    raise CannotRun(f"{path}: a slack line with no full path header above it")
                kind = "setup" if current["kind"] == "max" else "hold"
                paths.append((kind, current["group"], float(match.group(1)), current["start"], current["end"]))
                current = {}
    if current:
        raise CannotRun(f"{path}: the last path has no slack line")
    return paths


def read_results(path):
    rows = {}
    with open(need(path)) as results:
        for line in results:
            fields = line.rstrip("\n").split("\t")
            rows.setdefault(fields[0], []).append(fields[1:])
    if "done" not in rows:
        raise CannotRun(f"{path} ends before the session's last step")
    return rows


def time_session(arguments, session, top_netlist, top_spef, libraries):
    corner, mode, checks = session
    folder = os.path.join(arguments.work, f"{corner}_{mode}")
    os.makedirs(folder, exist_ok=True)
    for stale in ("results.tsv", "all.rpt", "crossing.rpt"):
        if os.path.exists(os.path.join(folder, stale)):
            os.remove(os.path.join(folder, stale))
    environment = {
        "FLAT_OUT": folder,
        "FLAT_LIBS": " ".join(libraries[corner]),
        "FLAT_TOP": arguments.top,
        "FLAT_BLOCK": arguments.block,
        "FLAT_TOP_NETLIST": top_netlist,
        "FLAT_BLOCK_NETLIST": arguments.block_netlist,
        "FLAT_TOP_SPEF": top_spef[corner],
        "FLAT_BLOCK_SPEF": arguments.block_spefs[corner],
        "FLAT_TOP_SPEF_EARLY": arguments.top_spefs_early.get(corner, ""),
        "FLAT_BLOCK_SPEF_EARLY": arguments.block_spefs_early.get(corner, ""),
        "FLAT_SDC": arguments.modes[mode],
        "FLAT_TYPICAL_MACROS": " ".join(arguments.typical_macro),
        "FLAT_CHECKS": " ".join(checks),
        "FLAT_PATH_COUNT": str(arguments.paths),
    }
    command = [arguments.sta, "-no_splash", "-exit", "-threads", str(arguments.threads), SESSION_SCRIPT]
    run_tool(command, environment, os.path.join(folder, "sta.log"), arguments.timeout)

    rows = read_results(os.path.join(folder, "results.tsv"))
    if arguments.top_spefs_early and rows.get("scenes") != [["bound"]]:
        raise CannotRun(f"the early parasitics were not put into a scene of their own (scenes {rows.get('scenes')})")
    to_ns = float(rows["time_unit"][0][0]) * 1e9
    paths = {}
    for scope, report in rows["report"]:
        found = [(kind, group, slack * to_ns, start, end) for kind, group, slack, start, end in read_report(report)]
        for kind in checks:
            paths[kind, scope] = sorted((path for path in found if path[0] == kind), key=lambda path: path[2])
    return {
        "partitions": rows["partitions"][0],
        "registers": {level: int(count) for level, count in rows["registers"]},
        "unannotated": rows.get("unannotated", []),
        "paths": paths,
    }


# SUMMARY
def describe(path):
    kind, group, slack, start, end = path
    return f"{slack:+.4f} ns  {start} -> {end}  ({group})"


def main():
    parser = argparse.ArgumentParser(
        description="Times the top and every copy of a hardened partition flat, from both levels' netlists "
                    "and parasitics, and fails on negative setup or hold slack.")
    parser.add_argument("--top", required=True, help="the top module")
    parser.add_argument("--block", required=True, help="the partition's module")
    parser.add_argument("--top-netlist", help="the top's routed netlist")
    parser.add_argument("--top-spef", action="append", default=[], metavar="CORNER=FILE",
                        help="the top's extracted parasitics at a corner")
    parser.add_argument("--top-def", help="time the top's placed DEF with estimated parasitics instead")
    parser.add_argument("--lef", action="append", default=[], help="a LEF for --top-def")
    parser.add_argument("--rc-script", help="the kit's wire RC settings for --top-def")
    parser.add_argument("--block-netlist", required=True)
    parser.add_argument("--block-spef", action="append", default=[], metavar="CORNER=FILE")
    parser.add_argument("--top-spef-early", action="append", default=[], metavar="CORNER=FILE",
                        help="the top's parasitics for early arrival, with --top-spef taken for late arrival")
    parser.add_argument("--block-spef-early", action="append", default=[], metavar="CORNER=FILE",
                        help="the partition's parasitics for early arrival")
    parser.add_argument("--lib", action="append", default=[], metavar="CORNER=FILE",
                        help="a cell or macro library of a corner")
    parser.add_argument("--mode", action="append", default=[], metavar="MODE=SDC")
    parser.add_argument("--setup", action="append", default=[], metavar="CORNER", help="a corner timed for setup")
    parser.add_argument("--hold", action="append", default=[], metavar="CORNER", help="a corner timed for hold")
    parser.add_argument("--typical-macro", action="append", default=[],
                        help="a macro with a typical view only, derated by 10%%")
    parser.add_argument("--work", required=True)
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--threads", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=3600, help="seconds for each session")
    parser.add_argument("--paths", type=int, default=10, help="paths reported per group and scope")
    parser.add_argument("--sta", default="sta")
    parser.add_argument("--openroad", default="openroad")
    arguments = parser.parse_args()

    # INPUTS
    estimate = arguments.top_def is not None
    if estimate == (arguments.top_netlist is not None):
        raise CannotRun("give the top as --top-netlist with --top-spef, or as --top-def")
    corners = list(dict.fromkeys(arguments.setup + arguments.hold))
    if not corners:
        raise CannotRun("no corner is timed: give --setup or --hold")
    arguments.modes = {mode: need(files[0]) for mode, files in keyed(arguments.mode, "--mode").items()}
    if not arguments.modes:
        raise CannotRun("no mode is timed: give --mode")
    libraries = keyed(arguments.lib, "--lib")
    block_spefs = keyed(arguments.block_spef, "--block-spef")
    top_spefs = keyed(arguments.top_spef, "--top-spef")
    for corner in corners:
        for option, files in (("--lib", libraries), ("--block-spef", block_spefs), ("--top-spef", top_spefs)):
            if corner not in files and not (estimate and option == "--top-spef"):
                raise CannotRun(f"no {option} for corner {corner}")
    if estimate:
        if not arguments.rc_script or not arguments.lef:
            raise CannotRun("--top-def needs --rc-script and --lef")
        for path in [arguments.top_def, arguments.rc_script] + arguments.lef:
            need(path)
    else:
        need(arguments.top_netlist)
        top_spef = {corner: need(top_spefs[corner][0]) for corner in corners}
    need(arguments.block_netlist)
    arguments.block_spefs = {corner: need(block_spefs[corner][0]) for corner in corners}

    # EARLY PARASITICS
    top_early = keyed(arguments.top_spef_early, "--top-spef-early")
    block_early = keyed(arguments.block_spef_early, "--block-spef-early")
    arguments.top_spefs_early = {}
    arguments.block_spefs_early = {}
    if top_early or block_early:
        if estimate:
            raise CannotRun("early parasitics need the top's extracted parasitics, not --top-def")
        for corner in corners:
            for option, files in (("--top-spef-early", top_early), ("--block-spef-early", block_early)):
                if corner not in files:
                    raise CannotRun(f"no {option} for corner {corner}")
        arguments.top_spefs_early = {corner: need(top_early[corner][0]) for corner in corners}
        arguments.block_spefs_early = {corner: need(block_early[corner][0]) for corner in corners}
    os.makedirs(arguments.work, exist_ok=True)
    libraries = {corner: session_libraries(libraries[corner], os.path.join(arguments.work, "liberty", corner))
                 for corner in corners}

    if estimate:
        # The wire estimate does not depend on the corner.
        top_netlist, spef = estimate_top(arguments, libraries[corners[0]], os.path.join(arguments.work, "estimate"))
        top_spef = {corner: spef for corner in corners}
        label = f"ESTIMATE: the top's wires are estimated from the placement in {arguments.top_def}"
        print(label)
    else:
        top_netlist = arguments.top_netlist
        label = f"extracted: {top_netlist} with {', '.join(sorted(set(top_spef.values())))}"
        if arguments.top_spefs_early:
            early = sorted(set(arguments.top_spefs_early.values()) | set(arguments.block_spefs_early.values()))
            label = (f"BOUND: late arrival from {', '.join(sorted(set(top_spef.values())))} and the partition's "
                     f"{', '.join(sorted(set(arguments.block_spefs.values())))}, early arrival from {', '.join(early)}")
            print(label)

    # TIMING
    sessions = []
    for corner in corners:
        checks = [kind for kind, chosen in (("setup", arguments.setup), ("hold", arguments.hold)) if corner in chosen]
        for mode in sorted(arguments.modes):
            sessions.append((corner, mode, tuple(checks)))
    with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        futures = {session: pool.submit(time_session, arguments, session, top_netlist, top_spef, libraries)
                   for session in sessions}
        outcomes = {}
        broken = []
        for session, future in futures.items():
            try:
                outcomes[session] = future.result()
            except CannotRun as error:
                broken.append(f"{session[0]} {session[1]}: {error}")

    # RESULTS
    problems = []
    misses = []
    first = next(iter(outcomes.values()), None)
    if first:
        print(f"{arguments.top} with {len(first['partitions'])} copies of {arguments.block}, registers: "
              + ", ".join(f"{level} {count}" for level, count in first["registers"].items()))
        for level, count in first["registers"].items():
            if count == 0:
                problems.append(f"{level} has no registers in the flat design")
        gaps = {(kind, name, net) for outcome in outcomes.values() for kind, name, net in outcome["unannotated"]}
        if gaps:
            shown = ", ".join(sorted(net for kind, name, net in gaps)[:8])
            problems.append(f"loaded nets with no or partial parasitics ({len(gaps)}): {shown}")

    print(f"\n{'corner':6} {'mode':6} {'check':6} {'worst':>10} {'crossing':>10}")
    for (corner, mode, checks), outcome in outcomes.items():
        for kind in checks:
            worst = [outcome["paths"][kind, scope][0][2] if outcome["paths"][kind, scope] else None
                     for scope in ("all", "crossing")]
            text = [f"{slack:+10.4f}" if slack is not None else f"{'none':>10}" for slack in worst]
            print(f"{corner:6} {mode:6} {kind:6} {text[0]} {text[1]}")
            if worst[0] is None:
                problems.append(f"{kind} at {corner} in {mode} mode found no path")
            elif worst[0] < 0:
                misses.append(f"{kind} at {corner} in {mode} mode: {describe(outcome['paths'][kind, 'all'][0])}")

    for (corner, mode, checks), outcome in outcomes.items():
        for kind in checks:
            crossing = outcome["paths"][kind, "crossing"][:SHOWN_PATHS]
            if crossing:
                print(f"\nWorst {kind} paths between the levels, {corner} {mode}:")
                for path in crossing:
                    print(f"  {describe(path)}")
    print(f"\nReports in {arguments.work}/CORNER_MODE/all.rpt and crossing.rpt")

    for miss in misses:
        print(f"FAIL  {miss}")
    for problem in broken + problems:
        print(f"FAIL  {problem}")
    if estimate:
        print(label)
    if broken or problems:
        fail("flat timing could not be judged: " + (broken + problems)[0].splitlines()[0], CANNOT_RUN)
    if misses:
        fail(f"negative slack in {len(misses)} of {sum(len(checks) for corner, mode, checks in sessions)} "
             f"checks ({label})", MISSED)
    print(f"PASS: no negative slack flat at {', '.join(corners)} in {', '.join(sorted(arguments.modes))} mode ({label})")


if __name__ == "__main__":
    try:
        main()
    except CannotRun as error:
        fail(str(error), CANNOT_RUN)
