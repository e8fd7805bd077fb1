#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys
import tomllib

import klayout.db as db
from layout_files import CheckError, cannot_run, fail, open_text, read_lef

CORNER_VOLTAGES = {"slow": 0.63, "typical": 0.70, "fast": 0.77}
READBACK_SCRIPT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "handoff_readback.tcl")
TIME_LIMIT_S = 900
MESSAGE = re.compile(r"\[(WARNING|ERROR) ([A-Z]+-\d+)\]")


# LAYOUT TOOL SESSIONS
class Session:
    def __init__(self, tool, scratch, allowed):
        self.tool = tool.split()
        self.scratch = scratch
        self.allowed = set(allowed)

    def run(self, name, step, settings):
        """Run one step of the read-back script and return its facts as lists of words."""
        environment = dict(os.environ, READBACK_STEP=step, READBACK_SCRATCH=self.scratch)
        environment.update(settings)
        log = os.path.join(self.scratch, name + ".log")
        try:
            result = subprocess.run(self.tool + [READBACK_SCRIPT], env=environment, stdin=subprocess.DEVNULL,
                                    stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                    timeout=TIME_LIMIT_S)
        except FileNotFoundError:
            raise CheckError(f"cannot start the layout tool '{self.tool[0]}'")
        except subprocess.TimeoutExpired:
            return [], [f"{name}: no answer within {TIME_LIMIT_S} s"]
        with open(log, "w") as out:
            out.write(result.stdout)
        problems = []
        facts = []
        for line in result.stdout.splitlines():
            if line.startswith("READBACK "):
                facts.append(line.split()[1:])
            match = MESSAGE.search(line)
            if match and (match.group(1) == "ERROR" or match.group(2) not in self.allowed):
                problems.append(f"{name}: {line.strip()}")
        if result.returncode != 0:
            problems.append(f"{name}: the layout tool ended with status {result.returncode} (log {log})")
        elif ["done"] not in [words[1:] for words in facts]:
            problems.append(f"{name}: the read-back did not finish (log {log})")
        return facts, problems


def fact(facts, *keys):
    for words in facts:
        if words[:len(keys)] == list(keys):
            return words[len(keys):]
    return None


# FILES
def present(path, problems):
    if not os.path.exists(path):
        problems.append(f"{os.path.basename(path)} is missing")
        return False
    if os.path.getsize(path) == 0:
        problems.append(f"{os.path.basename(path)} is empty")
        return False
    return True


# GDS
def check_gds(path, level, pin_names, problems):
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        problems.append(f"GDS {os.path.basename(path)} is unreadable: {error}")
        return
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [level]:
        problems.append(f"GDS has the top cells {tops}, not {level} alone")
        return
    empty = sorted(cell.name for cell in layout.each_cell()
                   if cell.child_cells() == 0 and all(cell.shapes(index).is_empty() for index in layout.layer_indexes()))
    if empty:
        problems.append(f"GDS cells without layout: {', '.join(empty)}")
    top = layout.cell(level)
    labels = set()
    for index in layout.layer_indexes():
        for shape in top.shapes(index).each(db.Shapes.STexts):
            labels.add(shape.text_string)
    unlabelled = sorted(set(pin_names) - labels)
    if unlabelled:
        problems.append(f"GDS has no label for {len(unlabelled)} pins of the abstract, such as {unlabelled[0]}")
    print(f"GDS: {layout.cells()} cells, {len(empty)} without layout, {len(labels)} labels on the top cell")


# LIBERTY
def check_liberty_text(path, level, corner, problems):
    with open_text(path) as text:
        content = text.read()
    name = os.path.basename(path)
    wanted = {
        "library name": rf'library\s*\(\s*"?{level}_{corner}"?\s*\)',
        "cell": rf'cell\s*\(\s*"?{level}"?\s*\)',
        "supply voltage": rf'voltage_map\s*\(\s*"?VDD"?\s*,\s*{CORNER_VOLTAGES[corner]:.2f}0*\s*\)',
        "VDD power pin": r'pg_pin\s*\(\s*"?VDD"?\s*\)\s*\{[^}]*pg_type\s*:\s*primary_power',
        "VSS ground pin": r'pg_pin\s*\(\s*"?VSS"?\s*\)\s*\{[^}]*pg_type\s*:\s*primary_ground',
        "clock pin": r'pin\s*\(\s*"?clk"?\s*\)\s*\{\s*direction\s*:\s*input\s*;\s*clock\s*:\s*true',
        "insertion delay (min)": r"timing_type\s*:\s*min_clock_tree_path",
        "insertion delay (max)": r"timing_type\s*:\s*max_clock_tree_path",
    }
    for what, pattern in wanted.items():
        if not re.search(pattern, content):
            problems.append(f"{name} has no {what}")


# READ-BACK OF ONE LEVEL
def signoff_modes(arguments):
    if arguments.modes:
        return arguments.modes
    try:
        with open(arguments.signoff_config, "rb") as source:
            modes = [mode["name"] for mode in tomllib.load(source).get("mode", [])]
    except (OSError, tomllib.TOMLDecodeError, KeyError) as error:
        raise CheckError(f"cannot read the modes of {arguments.signoff_config}: {error}")
    if not modes:
        raise CheckError(f"{arguments.signoff_config} names no mode")
    return modes


def readback(arguments):
    level = arguments.level
    folder = arguments.folder
    if not os.path.isdir(folder):
        cannot_run(f"{folder} is not a folder")
    os.makedirs(arguments.scratch, exist_ok=True)
    session = Session(arguments.tool, arguments.scratch, arguments.allow)
    problems = []

    view = {
        "gds": os.path.join(folder, f"{level}.gds"),
        "lef": os.path.join(folder, f"{level}.lef"),
        "netlist": os.path.join(folder, f"{level}.v"),
        "spef": os.path.join(folder, f"{level}.spef"),
    }
    libraries = {corner: os.path.join(folder, f"{level}_{corner}.lib") for corner in CORNER_VOLTAGES}
    constraints = {(mode, corner): os.path.join(folder, f"{level}_{mode}_{corner}.sdc")
                   for mode in signoff_modes(arguments) for corner in CORNER_VOLTAGES}
    found = {key: present(path, problems) for key, path in view.items()}
    found_libraries = {corner: present(path, problems) for corner, path in libraries.items()}
    found_constraints = {key: present(path, problems) for key, path in constraints.items()}

    # Abstract
    pin_names = []
    signal_pins = None
    if found["lef"]:
        try:
            master = read_lef([view["lef"]]).get(level)
        except CheckError as error:
            master = None
            problems.append(f"{level}.lef: {error}")
        if master is None:
            problems.append(f"{level}.lef holds no macro {level}")
        else:
            pin_names = list(master.pins)
            facts, session_problems = session.run("lef", "lef", {
                "READBACK_LEVEL": level, "READBACK_TECH_LEF": arguments.tech_lef, "READBACK_VIEW": view["lef"]})
            problems += session_problems
            size = fact(facts, "lef", "size")
            supplies = fact(facts, "lef", "supply_pins")
            signal_pins = fact(facts, "lef", "signal_pins")
            if fact(facts, "lef", "class") != ["BLOCK"]:
                problems.append(f"{level}.lef: the macro is not of class BLOCK")
            if size is None or abs(float(size[0]) - master.width) > 0.001 or abs(float(size[1]) - master.height) > 0.001:
                problems.append(f"{level}.lef: the instance read back is {size}, the abstract {master.width} x {master.height}")
            if supplies != ["VDD", "VSS"]:
                problems.append(f"{level}.lef: supply pins {supplies}, not VDD and VSS")
            if signal_pins is not None:
                signal_pins = int(signal_pins[0])
            print(f"LEF: {master.width} x {master.height} um, {signal_pins} signal pins, supply pins "
                  f"{' '.join(supplies or [])}, pins on {' '.join(fact(facts, 'lef', 'pin_layers') or [])}, "
                  f"obstructions on {' '.join(fact(facts, 'lef', 'obstruction_layers') or [])}")

    # GDS
    if found["gds"]:
        check_gds(view["gds"], level, pin_names, problems)

    # Timing models
    for corner, path in libraries.items():
        if not found_libraries[corner]:
            continue
        check_liberty_text(path, level, corner, problems)
        if not found["lef"]:
            continue
        facts, session_problems = session.run(f"liberty_{corner}", "liberty", {
            "READBACK_LEVEL": level, "READBACK_TECH_LEF": arguments.tech_lef, "READBACK_ABSTRACT": view["lef"],
            "READBACK_VIEW": path})
        problems += session_problems
        pins = fact(facts, "liberty", "pins")
        if signal_pins is not None and pins != [str(signal_pins)]:
            problems.append(f"{os.path.basename(path)}: {pins} pins, the abstract {signal_pins}")
        for kind in ("setup_paths", "hold_paths"):
            count = fact(facts, "liberty", kind)
            if count is None or int(count[0]) == 0:
                problems.append(f"{os.path.basename(path)}: the timer finds no {kind.replace('_', ' ')}")
        print(f"Liberty {corner}: {pins and pins[0]} pins, "
              f"{(fact(facts, 'liberty', 'setup_paths') or ['no'])[0]} setup and "
              f"{(fact(facts, 'liberty', 'hold_paths') or ['no'])[0]} hold paths timed")

    # Netlist, parasitics and the constraints of each mode
    if found["netlist"] and found["spef"]:
        corner_libraries = {"slow": arguments.libs_slow, "typical": arguments.libs_typical, "fast": arguments.libs_fast}
        for (mode, corner), path in constraints.items():
            if not found_constraints[(mode, corner)]:
                continue
            facts, session_problems = session.run(f"netlist_{mode}_{corner}", "netlist", {
                "READBACK_LEVEL": level, "READBACK_LIBS": " ".join(corner_libraries[corner]),
                "READBACK_LEFS": " ".join([arguments.tech_lef] + arguments.cell_lefs), "READBACK_VIEW": view["netlist"],
                "READBACK_SPEF": view["spef"], "READBACK_SDC": path})
            problems += session_problems
            unannotated = fact(facts, "netlist", "unannotated_loads")
            if unannotated is None or unannotated[0] != "0":
                problems.append(f"{os.path.basename(path)}: loaded nets without parasitics: {unannotated}")
            if fact(facts, "netlist", "clocks") != ["clk"]:
                problems.append(f"{os.path.basename(path)}: clocks {fact(facts, 'netlist', 'clocks')}, not clk")
            print(f"Netlist, SPEF and {mode} {corner}: {(fact(facts, 'netlist', 'instances') or ['no'])[0]} instances, "
                  f"setup slack {(fact(facts, 'netlist', 'setup_slack') or ['-'])[0]} ps, "
                  f"hold slack {(fact(facts, 'netlist', 'hold_slack') or ['-'])[0]} ps")

    for problem in problems:
        print(f"{level}: {problem}", file=sys.stderr)
    if problems:
        fail(f"faults in the hand-off views of {level}: {len(problems)}")
    print(f"PASS: every hand-off view of {level} reads back")


# MODEL AGAINST THE ROUTED LEVEL
def ports(arguments):
    for path in [arguments.db, arguments.spef, arguments.model, arguments.abstract, arguments.sdc]:
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            cannot_run(f"cannot read {path}")
    os.makedirs(arguments.scratch, exist_ok=True)
    session = Session(arguments.tool, arguments.scratch, arguments.allow)
    port_names = " ".join(arguments.ports).split()
    common = {"READBACK_LEVEL": arguments.level, "READBACK_SDC": arguments.sdc, "READBACK_PORTS": " ".join(port_names)}
    routed, problems = session.run("ports_routed", "ports_routed", dict(common, READBACK_LIBS=" ".join(arguments.libs),
                                                                       READBACK_DB=arguments.db,
                                                                       READBACK_SPEF=arguments.spef))
    model, model_problems = session.run("ports_model", "ports_model", dict(common, READBACK_LIBS=" ".join(arguments.model_libs),
                                                                         READBACK_TECH_LEF=arguments.tech_lef,
                                                                         READBACK_ABSTRACT=arguments.abstract,
                                                                         READBACK_VIEW=arguments.model))
    problems += model_problems

    print(f"{'port':<20} {'delay':<5} {'routed ps':>10} {'model ps':>10} {'difference':>10}  far end in the routed level")
    for port in port_names:
        for delay in ("max", "min"):
            routed_slack = fact(routed, "port", port, delay)
            model_slack = fact(model, "port", port, delay)
            if routed_slack in (None, ["none"]) or model_slack in (None, ["none"]):
                problems.append(f"{port} {delay}: no path (routed {routed_slack}, model {model_slack})")
                continue
            difference = float(model_slack[0]) - float(routed_slack[0])
            register = routed_slack[1] if len(routed_slack) > 1 else ""
            print(f"{port:<20} {delay:<5} {routed_slack[0]:>10} {model_slack[0]:>10} {difference:>10.2f}  {register}")
            if abs(difference) > arguments.tolerance_ps:
                problems.append(f"{port} {delay}: the model is {difference:+.2f} ps off the routed level")

    for problem in problems:
        print(f"{arguments.level}: {problem}", file=sys.stderr)
    if problems:
        fail(f"{len(problems)} port paths of the model miss the routed {arguments.level} by over "
             f"{arguments.tolerance_ps:g} ps")
    print(f"PASS: every compared port path of the model is within {arguments.tolerance_ps:g} ps of the routed level")


def main():
    parser = argparse.ArgumentParser(description="Reads the hand-off views of a level back, and compares its "
                                                 "timing model with the routed level.")
    commands = parser.add_subparsers(dest="command", required=True)

    level = commands.add_parser("readback", help="reads every view of one level back")
    level.add_argument("--level", required=True)
    level.add_argument("--folder", required=True, help="the level's hand-off folder")
    modes = level.add_mutually_exclusive_group(required=True)
    modes.add_argument("--modes", nargs="+", help="the sign-off modes")
    modes.add_argument("--signoff-config", help="the level's sign-off configuration, whose [[mode]] entries name the modes")
    level.add_argument("--tech-lef", required=True)
    level.add_argument("--cell-lefs", nargs="+", required=True, help="LEFs of every cell in the netlist")
    level.add_argument("--libs-slow", nargs="+", required=True, help="Liberty of every cell in the netlist")
    level.add_argument("--libs-typical", nargs="+", required=True)
    level.add_argument("--libs-fast", nargs="+", required=True)

    compare = commands.add_parser("ports", help="compares named port paths of the model and the routed level")
    compare.add_argument("--level", required=True)
    compare.add_argument("--db", required=True, help="routed database")
    compare.add_argument("--spef", required=True)
    compare.add_argument("--libs", nargs="+", required=True, help="Liberty of every cell in the routed level")
    compare.add_argument("--model", required=True, help="the level's timing model")
    compare.add_argument("--model-libs", nargs="*", default=[], help="Liberty of the macros that the SDC names")
    compare.add_argument("--abstract", required=True)
    compare.add_argument("--tech-lef", required=True)
    compare.add_argument("--sdc", required=True, help="the constraints that the model was written with")
    compare.add_argument("--ports", nargs="+", required=True, help="port names, also several in one word")
    compare.add_argument("--tolerance-ps", type=float, required=True)

    for command in (level, compare):
        command.add_argument("--tool", required=True, help="the layout tool's command line, without the script")
        command.add_argument("--scratch", required=True, help="folder for the sessions' logs")
        command.add_argument("--allow", nargs="*", default=[], help="warning codes that the sessions may give")

    arguments = parser.parse_args()
    if arguments.command == "readback":
        readback(arguments)
    else:
        ports(arguments)


if __name__ == "__main__":
    try:
        main()
    except CheckError as error:
        cannot_run(str(error))
