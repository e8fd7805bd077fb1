#!/usr/bin/env python3
import argparse
import collections
import datetime
import fnmatch
import hashlib
import json
import os
import re
import subprocess
import sys
import tomllib

LEVELS = ("voq_port", "solstice_voq")
CORNERS = ("slow", "typical", "fast")
CLOCK_SLEWS_PS = (20.0, 60.0)
SHIFT_PERIOD_NS = 10.0
MODES = ("func", "shift")


class InputError(Exception):
    pass


def results_dir(build, level):
    return os.path.join(build, level, "orfs", "results", "asap7", level, "base")


def read_text(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        raise InputError(f"cannot read {path}: {error.strerror}")


def need(match, path, what):
    if match is None:
        raise InputError(f"{path}: no {what}")
    return match


def sha256_file(path):
    digest = hashlib.sha256()
    try:
        with open(path, "rb") as handle:
            for block in iter(lambda: handle.read(1 << 20), b""):
                digest.update(block)
    except OSError as error:
        raise InputError(f"cannot read {path}: {error.strerror}")
    return digest.hexdigest()


def number(value):
    return f"{value:,.3f}".rstrip("0").rstrip(".")


# PROVENANCE
# Every repository file that a stage stamped must be the committed one, so
# that the commit named in the tables is the one that built the layout.
def commit_of_build(build, repo):
    head = subprocess.run(["git", "-C", repo, "rev-parse", "--short=7", "HEAD"],
                          capture_output=True, text=True)
    if head.returncode != 0:
        raise InputError(f"{repo} is not a git checkout: {head.stderr.strip()}")
    commit = head.stdout.strip()
    differing = []
    stamps = 0
    for level in LEVELS:
        folder = os.path.join(build, level)
        try:
            names = sorted(name for name in os.listdir(folder) if name.endswith(".inputs"))
        except OSError as error:
            raise InputError(f"cannot read {folder}: {error.strerror}")
        if not names:
            raise InputError(f"{folder} holds no stage stamps (*.inputs)")
        for name in names:
            path = os.path.join(folder, name)
            for line in read_text(path).splitlines():
                fields = line.split()
                if len(fields) != 2 or not re.fullmatch(r"[0-9a-f]{64}", fields[0]):
                    raise InputError(f"{path}: unparsed line '{line}'")
                digest, file_name = fields
                if file_name.startswith("build/"):
                    continue
                blob = subprocess.run(["git", "-C", repo, "show", f"HEAD:{file_name}"], capture_output=True)
                if blob.returncode != 0 or hashlib.sha256(blob.stdout).hexdigest() != digest:
                    differing.append(f"{file_name} ({level}/{name})")
                stamps += 1
    if differing:
        raise InputError(f"the build was not made from commit {commit}: " + ", ".join(sorted(set(differing))))
    if stamps == 0:
        raise InputError("no repository file is stamped in the build")
    return commit


def signoff_report(build, level, def_path, def_digest):
    path = os.path.join(build, "signoff", level, "report.json")
    try:
        report = json.loads(read_text(path))
    except json.JSONDecodeError as error:
        raise InputError(f"{path}: {error}")
    key = "build/" + os.path.relpath(def_path, build)
    inputs = report.get("inputs", {})
    if key not in inputs:
        raise InputError(f"{path} does not list {key} among its inputs")
    if inputs[key] != def_digest:
        raise InputError(f"{path} was run on another {key} than the one in the build")
    return path, report


def report_item(report, path, check, item):
    try:
        items = report["checks"][check]["items"]
    except KeyError:
        raise InputError(f"{path}: no check '{check}'")
    for entry in items:
        if entry.get("name") == item:
            return entry["text"]
    raise InputError(f"{path}: check '{check}' has no item '{item}'")


def report_figure(report, path, name):
    value = report.get("figures", {}).get(name)
    if not isinstance(value, (int, float)) or value <= 0:
        raise InputError(f"{path}: no positive figure {name}")
    return float(value)


# LEF
def read_lef(path):
    text = read_text(path)
    macro = need(re.search(r"^MACRO (\S+)", text, re.M), path, "MACRO")
    size = need(re.search(r"^\s*SIZE ([\d.]+) BY ([\d.]+) ;", text, re.M), path, "SIZE")
    pins = {}
    for name, body in re.findall(r"^  PIN (\S+)\n(.*?)^  END \1$", text, re.M | re.S):
        direction = need(re.search(r"DIRECTION (\w+)", body), path, f"direction of {name}").group(1)
        shapes = []
        layer = None
        for line in body.splitlines():
            layer_match = re.match(r"\s*LAYER (\S+) ;", line)
            if layer_match:
                layer = layer_match.group(1)
            rect = re.match(r"\s*RECT\s+(\S+) (\S+) (\S+) (\S+) ;", line)
            if rect:
                if layer is None:
                    raise InputError(f"{path}: RECT of {name} before any LAYER")
                shapes.append((layer, *[float(value) for value in rect.groups()]))
        if not shapes:
            raise InputError(f"{path}: pin {name} has no shape")
        pins[name] = (direction, shapes)
    obstruction = need(re.search(r"^  OBS\n(.*?)^  END$", text, re.M | re.S), path, "OBS")
    blocked = collections.defaultdict(list)
    layer = None
    for line in obstruction.group(1).splitlines():
        layer_match = re.match(r"\s*LAYER (\S+) ;", line)
        if layer_match:
            layer = layer_match.group(1)
        rect = re.match(r"\s*RECT\s+(\S+) (\S+) (\S+) (\S+) ;", line)
        if rect:
            blocked[layer].append(tuple(float(value) for value in rect.groups()))
    if not pins:
        raise InputError(f"{path}: no pins")
    return macro.group(1), float(size.group(1)), float(size.group(2)), pins, dict(blocked)


# DEF
PLACED_INSTANCE = re.compile(r"\s*- (u_port\d+|scan_lockup_\d+) (\S+) .*?\+ (?:FIXED|PLACED) "
                             r"\( (-?\d+) (-?\d+) \) (\S+)")


def read_def_outline(path):
    units = None
    die = None
    partitions = {}
    latches = {}
    pins = set()
    section = None
    try:
        handle = open(path)
    except OSError as error:
        raise InputError(f"cannot read {path}: {error.strerror}")
    with handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                die = [int(value) for value in re.findall(r"-?\d+", line)]
            elif line.startswith("COMPONENTS"):
                section = "components"
            elif line.startswith("PINS"):
                section = "pins"
            elif line.startswith("END "):
                section = None
                if line.startswith("END PINS"):
                    break
            elif section == "components":
                match = PLACED_INSTANCE.match(line)
                if match:
                    name, master, x, y, orientation = match.groups()
                    target = partitions if name.startswith("u_port") else latches
                    target[name] = (master, int(x), int(y), orientation)
            elif section == "pins":
                match = re.match(r"\s*- (\S+) \+ NET", line)
                if match:
                    pins.add(match.group(1))
    if units is None or die is None or len(die) != 4:
        raise InputError(f"{path}: no UNITS or DIEAREA line")
    if not partitions:
        raise InputError(f"{path}: no partition instance u_port*")
    if not pins:
        raise InputError(f"{path}: no PINS section")
    return units, die, partitions, latches, pins


# LIBERTY
def clock_tree_paths(path, pin_name):
    text = read_text(path)
    templates = {}
    for name, index in re.findall(r"lu_table_template\((\w+)\)\s*\{[^}]*?index_1\(\"([^\"]+)\"\)", text):
        templates[name] = [float(value) for value in index.split(",")]
    pin = need(re.search(r'pin\("?' + re.escape(pin_name) + r'"?\)\s*\{', text), path, f"pin {pin_name}")
    depth = 0
    end = None
    for position in range(pin.end() - 1, len(text)):
        if text[position] == "{":
            depth += 1
        elif text[position] == "}":
            depth -= 1
            if depth == 0:
                end = position
                break
    if end is None:
        raise InputError(f"{path}: pin {pin_name} is not closed")
    body = text[pin.end():end]
    nominal = need(re.search(r"nom_voltage : ([\d.]+);", text), path, "nom_voltage")
    paths = {}
    for kind in ("min_clock_tree_path", "max_clock_tree_path"):
        match = need(re.search(r"timing_type : " + kind + r";\s*cell_rise\((\w+)\)\s*\{\s*values\(\"([^\"]+)\"\)",
                               body), path, f"{kind} rise table on {pin_name}")
        template, values = match.groups()
        if template not in templates:
            raise InputError(f"{path}: no template {template}")
        index = templates[template]
        values = [float(value) for value in values.split(",")]
        if len(values) != len(index):
            raise InputError(f"{path}: {kind} has {len(values)} values for {len(index)} slews")
        paths[kind] = [interpolate(index, values, slew, path) for slew in CLOCK_SLEWS_PS]
    return paths, float(nominal.group(1))


def interpolate(index, values, slew, path):
    for low, high, low_value, high_value in zip(index, index[1:], values, values[1:]):
        if low <= slew <= high:
            return low_value + (high_value - low_value) * (slew - low) / (high - low)
    raise InputError(f"{path}: slew {slew} ps lies outside the table ({index[0]} to {index[-1]} ps)")


# PINS
def pin_centre(shapes):
    layer, x0, y0, x1, y1 = shapes[0]
    return layer, (x0 + x1) / 2, (y0 + y1) / 2


def pin_edge(x, y, width, height):
    distances = {"north": height - y, "south": y, "west": x, "east": width - x}
    edge = min(distances, key=distances.get)
    if distances[edge] > 0.1:
        raise InputError(f"pin at ({x:.3f}, {y:.3f}) is on no edge")
    return edge


def interface_of(name):
    tokens = name.split("_")
    return "_".join(tokens[:2]) if tokens[0] == "cong" else tokens[0]


def pin_groups(pins, width, height):
    groups = collections.defaultdict(list)
    for name, (direction, shapes) in pins.items():
        if name in ("VDD", "VSS"):
            continue
        layer, x, y = pin_centre(shapes)
        edge = pin_edge(x, y, width, height)
        along = x if edge in ("north", "south") else y
        groups[(edge, interface_of(name))].append((along, layer, direction, re.sub(r"\[\d+\]$", "", name)))
    return groups


def spacing(positions):
    steps = [round(b - a, 3) for a, b in zip(positions, positions[1:])]
    return min(steps) if steps else None


def edge_rows(groups):
    order = {"north": 0, "south": 1, "west": 2, "east": 3}
    rows = []
    for (edge, interface), members in sorted(groups.items(),
                                             key=lambda item: (order[item[0][0]], min(m[0] for m in item[1]))):
        layers = sorted({member[1] for member in members})
        positions = sorted(member[0] for member in members)
        buses = []
        for member in sorted(members):
            if member[3] not in buses:
                buses.append(member[3])
        inputs = sum(1 for member in members if member[2] == "INPUT")
        outputs = sum(1 for member in members if member[2] == "OUTPUT")
        if inputs + outputs != len(members):
            raise InputError(f"a {interface} pin is neither input nor output")
        pitch = spacing(positions)
        span = f"{number(positions[0])} to {number(positions[-1])}" if len(positions) > 1 else number(positions[0])
        rows.append([edge, ", ".join(f"``{bus}``" for bus in sorted(buses)), str(inputs), str(outputs),
                     ", ".join(layers), span, number(pitch) if pitch is not None else "single pin"])
    return rows


def partition_pin_spans(pins, width, height, partitions, units, partition_width):
    spans = {name: {"north": [], "south": []} for name in partitions}
    for name, (direction, shapes) in pins.items():
        if interface_of(name) not in ("port", "xbar"):
            continue
        layer, x, y = pin_centre(shapes)
        edge = pin_edge(x, y, width, height)
        owners = [instance for instance, (master, x0, y0, orientation) in partitions.items()
                  if x0 / units <= x <= x0 / units + partition_width]
        if len(owners) != 1 or edge not in ("north", "south"):
            raise InputError(f"pin {name} at x {x:.3f} faces no single partition")
        spans[owners[0]][edge].append(x)
    for instance, edges in spans.items():
        for edge, positions in edges.items():
            if not positions:
                raise InputError(f"{instance} has no pin on the {edge} edge of the die")
    return spans


# SCAN
def read_chains(path):
    chains = collections.defaultdict(list)
    lines = read_text(path).splitlines()
    if not lines or lines[0].split("\t") != ["chain", "position", "instance"]:
        raise InputError(f"{path}: no header 'chain position instance'")
    for line in lines[1:]:
        fields = line.split("\t")
        if len(fields) != 3 or not fields[0].isdigit() or not fields[1].isdigit():
            raise InputError(f"{path}: unparsed line '{line}'")
        chains[int(fields[0])].append(fields[2])
    if not chains:
        raise InputError(f"{path}: no chain")
    return chains


def scan_rows(top_chains, partition_chains, latches, path):
    by_first = {names[0]: chain for chain, names in partition_chains.items()}
    rows = []
    for chain in sorted(top_chains):
        names = top_chains[chain]
        own = [name for name in names if "/" not in name]
        parts = []
        for name in names[len(own):]:
            if "/" not in name:
                raise InputError(f"{path}: chain {chain} returns to top flops after a partition")
            instance, flop = name.split("/", 1)
            if not parts or parts[-1][0] != instance:
                parts.append((instance, []))
            parts[-1][1].append(flop)
        if len(parts) != 2:
            raise InputError(f"{path}: chain {chain} passes {len(parts)} partitions, not two")
        described = []
        for instance, flops in parts:
            partition_chain = by_first.get(flops[0])
            if partition_chain is None or partition_chains[partition_chain] != flops:
                raise InputError(f"{path}: chain {chain} does not hold a whole chain of {instance}")
            described.append(f"``{instance}`` chain {partition_chain} ({len(flops)})")
        latch = f"scan_lockup_{chain}"
        if latch not in latches:
            raise InputError(f"no lockup latch {latch} in the top's layout")
        rows.append([str(chain), str(len(own)), described[0], f"``{latch}`` ({latches[latch][0]})", described[1],
                     f"{len(names):,}", "yes" if len(names) % 2 else "no",
                     f"{len(names) * SHIFT_PERIOD_NS / 1000:.2f}"])
    return rows


# CONSTRAINTS
# The crosstalk allowance, the last argument of some budgets, is 0 outside the
# flow's own mode, so the hand-off budgets are the delays alone.
BUDGET = re.compile(r"^port_budget\s+\$outside\s+(\{[^}]*\}|\S+)\s+(\d+)(?:\s+(\d+))?"
                    r"(?:\s+\$(?:top|voq_port)_input_allowance)?$")
MODE_TEST = re.compile(r'^if \{\$sdc_mode eq "(\w+)"\} \{$')


def read_budgets(path):
    stack = []
    budgets = []
    for line_number, raw in enumerate(read_text(path).splitlines(), 1):
        line = raw.split(";#")[0].strip()
        if not line or line.startswith("#"):
            continue
        mode_test = MODE_TEST.match(line)
        if mode_test:
            stack.append(("is", mode_test.group(1)))
            continue
        if line == "} else {":
            if not stack or stack[-1][0] not in ("is", "not"):
                raise InputError(f"{path}:{line_number}: else without a mode test")
            kind, mode = stack.pop()
            stack.append(("not" if kind == "is" else "is", mode))
            continue
        if line == "}":
            if not stack:
                raise InputError(f"{path}:{line_number}: unbalanced brace")
            stack.pop()
            continue
        if line.endswith("{"):
            stack.append(("proc" if line.startswith("proc ") else "other", None))
            continue
        if line.startswith("port_budget"):
            if any(kind == "proc" for kind, _ in stack):
                continue
            match = BUDGET.match(line)
            if not match:
                raise InputError(f"{path}:{line_number}: unparsed budget '{line}'")
            patterns = match.group(1).strip("{}").split()
            input_delay = int(match.group(2))
            output_delay = int(match.group(3) or match.group(2))
            modes = [mode for mode in MODES if all(
                (kind == "is" and mode == value) or (kind == "not" and mode != value) or kind == "other"
                for kind, value in stack)]
            budgets.append((patterns, modes, input_delay, output_delay))
    if stack:
        raise InputError(f"{path}: unbalanced braces at the end")
    if not budgets:
        raise InputError(f"{path}: no port_budget line")
    return budgets


def budget_rows(budgets, pins, width, height, path):
    table = collections.OrderedDict()
    for patterns, modes, input_delay, output_delay in budgets:
        key = " ".join(patterns)
        matched = [name for name in pins if any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns)]
        if not matched:
            raise InputError(f"{path}: {key} matches no pin of the abstract")
        edges = sorted({pin_edge(*pin_centre(pins[name][1])[1:], width, height) for name in matched})
        entry = table.setdefault(key, {"edges": edges, "modes": {}})
        for mode in modes:
            inputs = any(pins[name][0] == "INPUT" for name in matched)
            outputs = any(pins[name][0] == "OUTPUT" for name in matched)
            entry["modes"][mode] = (input_delay if inputs else None, output_delay if outputs else None)
    rows = []
    for key, entry in table.items():
        cells = [", ".join(f"``{pattern}``" for pattern in key.split()), ", ".join(entry["edges"])]
        for mode in MODES:
            if mode not in entry["modes"]:
                raise InputError(f"{path}: {key} has no budget in {mode} mode")
            for value in entry["modes"][mode]:
                cells.append("" if value is None else f"{value:,}")
        rows.append(cells)
    return rows


# SUPPLY
def supply_rows(pins, path):
    rows = []
    for net in ("VDD", "VSS"):
        if net not in pins:
            raise InputError(f"{path}: no supply pin {net}")
        shapes = pins[net][1]
        layers = sorted({shape[0] for shape in shapes})
        widths = sorted({round(shape[3] - shape[1], 3) for shape in shapes})
        lengths = sorted({round(shape[4] - shape[2], 3) for shape in shapes})
        centres = sorted((shape[1] + shape[3]) / 2 for shape in shapes)
        pitch = spacing(centres)
        rows.append([net, ", ".join(layers), str(len(shapes)), " and ".join(number(width) for width in widths),
                     " and ".join(number(length) for length in lengths),
                     number(pitch) if pitch is not None else "single",
                     f"{number(centres[0])} to {number(centres[-1])}"])
    return rows


def bump_plan(path, make_path):
    text = read_text(path)
    header = need(re.search(r"# Written by \S+ from the floorplan: bumps on a ([\d.]+) um grid per rail, "
                            r"each a ([\d.]+) um pad over the (\w+) straps below it", text), path, "bump plan header")
    pitch, pad, layer = float(header.group(1)), float(header.group(2)), header.group(3)
    offsets = need(re.search(r"^BUMP_OFFSETS\s*:?=\s*(.+)$", read_text(make_path), re.M), make_path, "BUMP_OFFSETS")
    first_columns = dict(re.findall(r"--offset (\w+)=([\d.]+)", offsets.group(1)))
    try:
        configuration = tomllib.loads(text)
    except tomllib.TOMLDecodeError as error:
        raise InputError(f"{path}: {error}")
    sources = configuration.get("power", {}).get("sources", {})
    rails = {}
    for net in ("VDD", "VSS"):
        count = need(re.search(r"# " + net + r": (\d+) bumps, (\d+) points", text), path, f"bump count of {net}")
        points = sources.get(net)
        if not points or len(points) != int(count.group(2)):
            raise InputError(f"{path}: power.sources.{net} does not hold {count.group(2)} points")
        if net not in first_columns:
            raise InputError(f"{make_path}: BUMP_OFFSETS gives no first column for {net}")
        heights = sorted({point[2] for point in points})
        clusters = [[heights[0]]]
        for height in heights[1:]:
            if height - clusters[-1][-1] > pad:
                clusters.append([])
            clusters[-1].append(height)
        rows = [(cluster[0] + cluster[-1]) / 2 for cluster in clusters]
        rails[net] = (int(count.group(1)), len(points), float(first_columns[net]), rows)
    return pitch, pad, layer, rails


IR_ITEM = re.compile(r"^([\d.]+) % \(at most ([\d.]+)\), ([\d.]+) mV at (\S+) \(([\d.]+), ([\d.]+)\)$")


def ir_drop(report, path, net):
    text = report_item(report, path, "ir", f"drop/{net}")
    match = IR_ITEM.match(text)
    if not match:
        raise InputError(f"{path}: unparsed ir item '{text}'")
    percent, limit, millivolts, where, x, y = match.groups()
    return float(percent), float(limit), float(millivolts), where


POWER_ITEM = re.compile(r"^([\d.]+) mW on the run (\S+), mode (\w+), corner (\w+)$")


def workload_power(report, path):
    text = report_item(report, path, "power", "total")
    match = POWER_ITEM.match(text)
    if not match:
        raise InputError(f"{path}: unparsed power item '{text}'")
    return match.group(2), match.group(3), match.group(4)


RESET_LINE = re.compile(r"^reset: ahb_hreadyout high (\d+) cycles after rst_n rose$", re.M)


# OUTPUT
def table(name, header, rows):
    lines = [f".. begin {name}", "", ".. list-table::", "   :header-rows: 1", ""]
    for row in [header] + rows:
        if len(row) != len(header):
            raise InputError(f"table {name}: a row has {len(row)} cells for {len(header)} columns")
        for index, cell in enumerate(row):
            lines.append(("   * - " if index == 0 else "     - ") + cell)
    lines += ["", f".. end {name}", ""]
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", default="build")
    parser.add_argument("--repo", default=".")
    parser.add_argument("--output", default="doc/integration_tables.rst")
    arguments = parser.parse_args()
    build = arguments.build
    repo = arguments.repo

    commit = commit_of_build(build, repo)

    # LAYOUTS AND SIGN-OFF
    layouts = {}
    for level in LEVELS:
        def_path = os.path.join(results_dir(build, level), "6_final.def")
        digest = sha256_file(def_path)
        units, die, partitions, latches, def_pins = (None,) * 5
        if level == "solstice_voq":
            units, die, partitions, latches, def_pins = read_def_outline(def_path)
        report_path, report = signoff_report(build, level, def_path, digest)
        lef_path = os.path.join(build, level, "views", f"{level}.lef")
        macro, width, height, pins, blocked = read_lef(lef_path)
        if macro != level:
            raise InputError(f"{lef_path} describes {macro}, not {level}")
        stamp = datetime.datetime.fromtimestamp(os.path.getmtime(def_path), datetime.timezone.utc)
        layouts[level] = dict(def_path=def_path, digest=digest, report_path=report_path, report=report,
                              lef_path=lef_path, width=width, height=height, pins=pins, blocked=blocked,
                              stamp=stamp, units=units, die=die, partitions=partitions, latches=latches,
                              def_pins=def_pins)

    top = layouts["solstice_voq"]
    part = layouts["voq_port"]
    die_width = (top["die"][2] - top["die"][0]) / top["units"]
    die_height = (top["die"][3] - top["die"][1]) / top["units"]
    if (round(die_width, 3), round(die_height, 3)) != (round(top["width"], 3), round(top["height"], 3)):
        raise InputError(f"{top['lef_path']} is {top['width']} x {top['height']} um, "
                         f"the layout {die_width} x {die_height} um")
    if top["def_pins"] != set(top["pins"]):
        raise InputError(f"{top['lef_path']} and {top['def_path']} differ in their pins")
    for level in LEVELS:
        figure_w = report_figure(layouts[level]["report"], layouts[level]["report_path"], "die_width_um")
        figure_h = report_figure(layouts[level]["report"], layouts[level]["report_path"], "die_height_um")
        layout = layouts[level]
        if (round(figure_w, 3), round(figure_h, 3)) != (round(layout["width"], 3), round(layout["height"], 3)):
            raise InputError(f"{layout['report_path']} gives another outline than {layout['lef_path']}")

    lines = [".. Generated by doc/integration_tables.py from the build folder. Do not edit: run",
             "   python3 doc/integration_tables.py after the layout and sign-off runs.", ""]

    # RUN
    rows = []
    for level in LEVELS:
        layout = layouts[level]
        rows.append([f"``{level}``", f"``{layout['digest'][:12]}``", layout["stamp"].strftime("%Y-%m-%d %H:%M UTC"),
                     f"``{commit}``", layout["report"].get("verdict", "none")])
    lines += table("run", ["Level", "Final DEF (SHA-256)", "Written", "Commit", "Sign-off verdict"], rows)

    # FIGURES
    lines += [".. begin figures", "",
              f".. |die| replace:: {number(top['width'])} x {number(top['height'])} um",
              f".. |partition| replace:: {number(part['width'])} x {number(part['height'])} um"]

    # OUTLINE
    rows = []
    spans = partition_pin_spans(top["pins"], top["width"], top["height"], top["partitions"], top["units"],
                                part["width"])
    for name in sorted(top["partitions"], key=lambda item: int(item[6:])):
        master, x, y, orientation = top["partitions"][name]
        if master != "voq_port":
            raise InputError(f"{top['def_path']}: {name} is a {master}")
        x0, y0 = x / top["units"], y / top["units"]
        north = spans[name]["north"]
        south = spans[name]["south"]
        rows.append([f"``{name}``", f"{number(x0)}, {number(y0)}",
                     f"{number(x0 + part['width'])}, {number(y0 + part['height'])}", orientation,
                     f"{number(min(north))} to {number(max(north))}",
                     f"{number(min(south))} to {number(max(south))}"])
    outline_rows = rows

    # SCAN
    top_chains = read_chains(os.path.join(results_dir(build, "solstice_voq"), "scan_chains.txt"))
    partition_chains = read_chains(os.path.join(results_dir(build, "voq_port"), "scan_chains.txt"))
    scan = scan_rows(top_chains, partition_chains, top["latches"],
                     os.path.join(results_dir(build, "solstice_voq"), "scan_chains.txt"))
    lengths = [len(names) for names in top_chains.values()]
    lines += [f".. |chains| replace:: {len(top_chains)}",
              f".. |longest_chain| replace:: {max(lengths):,}",
              f".. |shortest_chain| replace:: {min(lengths):,}",
              f".. |scan_load| replace:: {max(lengths) * SHIFT_PERIOD_NS / 1000:.2f} us"]

    # RESET
    reset_log = os.path.join(build, "signoff", "solstice_voq", "bench", "run.test=reset.log")
    reset_text = read_text(reset_log)
    if not re.search(r"^BENCH PASS$", reset_text, re.M):
        raise InputError(f"{reset_log} does not end with BENCH PASS")
    reset_cycles = sorted({int(value) for value in RESET_LINE.findall(reset_text)})
    if not reset_cycles:
        raise InputError(f"{reset_log}: no line 'reset: ahb_hreadyout high N cycles after rst_n rose'")
    lines += [f".. |reset_ready| replace:: {' and '.join(str(value) for value in reset_cycles)}"]

    # POWER
    run_name, _, power_corner = workload_power(top["report"], top["report_path"])
    top_power = report_figure(top["report"], top["report_path"], "power_mw")
    blocks_power = report_figure(top["report"], top["report_path"], "macro_power_mw")
    part_power = report_figure(part["report"], part["report_path"], "power_mw")
    part_macros = report_figure(part["report"], part["report_path"], "macro_power_mw")
    part_run = workload_power(part["report"], part["report_path"])
    partitions = len(top["partitions"])
    if abs(blocks_power - partitions * part_power) > 0.01 * blocks_power:
        raise InputError(f"{top['report_path']}: the partitions' {blocks_power:.1f} mW is not "
                         f"{partitions} x {part_power:.2f} mW")
    _, voltage = clock_tree_paths(os.path.join(build, "solstice_voq", "views", "solstice_voq_typical.lib"), "clk")
    sdc_text = read_text(os.path.join(repo, "flow", "constraints", "solstice_voq.sdc"))
    driver = need(re.search(r"^set_driving_cell -lib_cell (\S+) -pin \S+ \[all_inputs\]$", sdc_text, re.M),
                  "flow/constraints/solstice_voq.sdc", "set_driving_cell on all inputs")
    load = need(re.search(r"^set_load ([\d.]+) \[all_outputs\]$", sdc_text, re.M),
                "flow/constraints/solstice_voq.sdc", "set_load on all outputs")
    lines += [f".. |driver| replace:: ``{driver.group(1)}``",
              f".. |load| replace:: {load.group(1)} fF"]

    lines += [f".. |power_run| replace:: ``{run_name}``",
              f".. |power_corner| replace:: {power_corner}",
              f".. |top_power| replace:: {top_power:.1f} mW",
              f".. |supply_current| replace:: {top_power / voltage:.0f} mA",
              f".. |voltage| replace:: {voltage:g} V",
              "", ".. end figures", ""]

    lines += table("outline", ["Instance", "Lower left (um)", "Upper right (um)", "Orientation",
                               "``port_*`` pins, x (um)", "``xbar_*`` pins, x (um)"], outline_rows)

    # PINS
    rows = edge_rows(pin_groups(top["pins"], top["width"], top["height"]))
    lines += table("pins", ["Edge", "Ports", "Inputs", "Outputs", "Layer", "Span along the edge (um)",
                            "Least pitch (um)"], rows)

    # LAYERS LEFT TO THE CHIP
    coverage = collections.OrderedDict()
    for layer, rects in top["blocked"].items():
        whole = any(abs(x0) < 1e-3 and abs(y0) < 1e-3 and abs(x1 - top["width"]) < 1e-3
                    and abs(y1 - top["height"]) < 1e-3 for x0, y0, x1, y1 in rects)
        coverage.setdefault("the whole outline" if whole else f"{len(rects)} rectangles", []).append(layer)
    rows = [[", ".join(layers), extent] for extent, layers in coverage.items()]
    lines += table("obstructions", ["Layers", "Obstructed in the abstract"], rows)

    # CLOCK
    rows = []
    for level in ("solstice_voq", "voq_port"):
        for corner in CORNERS:
            lib = os.path.join(build, level, "views", f"{level}_{corner}.lib")
            paths, _ = clock_tree_paths(lib, "clk")
            cells = [f"``{level}``", corner]
            for slew_index in range(len(CLOCK_SLEWS_PS)):
                cells.append(f"{paths['min_clock_tree_path'][slew_index]:.0f} to "
                             f"{paths['max_clock_tree_path'][slew_index]:.0f}")
            code = {"slow": "SS", "typical": "TT", "fast": "FF"}[corner]
            arrival = report_figure(layouts[level]["report"], layouts[level]["report_path"],
                                    f"clock_arrival_clk_func_{code}_ns")
            cells.append(f"{arrival * 1000:.0f}")
            rows.append(cells)
    lines += table("clock", ["Level", "Corner"] + [f"Liberty, {slew:g} ps slew (ps)" for slew in CLOCK_SLEWS_PS]
                   + ["Mean at port registers, sign-off (ps)"], rows)

    # BUDGETS
    sdc = os.path.join(repo, "flow", "constraints", "solstice_voq.sdc")
    rows = budget_rows(read_budgets(sdc), top["pins"], top["width"], top["height"], sdc)
    lines += table("budgets", ["Ports", "Edge", "func input (ps)", "func output (ps)",
                               "shift input (ps)", "shift output (ps)"], rows)

    # SUPPLY
    lines += table("supply", ["Net", "Layer", "Straps", "Width (um)", "Length (um)", "Pitch (um)",
                              "Centres from x (um)"], supply_rows(top["pins"], top["lef_path"]))
    toml_path = os.path.join(repo, "signoff", "solstice_voq.toml")
    bump_pitch, pad, bump_layer, rails = bump_plan(toml_path, os.path.join(repo, "checks", "checks.mk"))
    rows = []
    for net, (bumps, points, first, heights) in rails.items():
        columns = bumps // len(heights)
        if columns * len(heights) != bumps:
            raise InputError(f"{toml_path}: {bumps} bumps of {net} do not fill {len(heights)} rows")
        rows.append([net, str(bumps), f"x = {number(first)} + {number(bump_pitch)} k, k = 0 to {columns - 1}",
                     ", ".join(number(height) for height in heights), f"{number(pad)} um on {bump_layer}",
                     str(points), f"{top_power / voltage / bumps:.1f}"])
    lines += table("bumps", ["Rail", "Bumps", "Columns (um)", "Rows, y (um)", "Pad", "Source points",
                             "Mean current per bump (mA)"], rows)

    rows = []
    for net in ("VDD", "VSS"):
        partition_drop = ir_drop(part["report"], part["report_path"], net)
        top_drop = ir_drop(top["report"], top["report_path"], net)
        total = partition_drop[0] + top_drop[0]
        rows.append([net, f"{partition_drop[0]:.2f}% of {partition_drop[1]:g}%",
                     f"{top_drop[0]:.2f}% of {top_drop[1]:g}%", f"{total:.2f}% of 3%",
                     f"{top_drop[2]:.1f} mV at ``{top_drop[3]}``"])
    lines += table("ir", ["Rail", "Partition", "Top over the bump plan", "Sum", "Worst top drop"], rows)

    rows = [["one ``voq_port``", f"{part_power:.2f}", f"{part_macros:.2f}", f"{part_power - part_macros:.2f}",
             f"``{part_run[0]}``, {part_run[2]}"],
            [f"``solstice_voq`` with {partitions} partitions", f"{top_power:.1f}", f"{blocks_power:.1f}",
             f"{top_power - blocks_power:.1f}", f"``{run_name}``, {power_corner}"]]
    lines += table("power", ["Level", "Total (mW)", "Macros or partitions (mW)", "Own cells (mW)", "Run, corner"], rows)

    lines += table("scan", ["Chain", "Top flops", "First partition", "Lockup latch", "Second partition", "Flops",
                            "Inverted at ``scan_out``", "Load at 100 MHz (us)"], scan)

    text = "\n".join(lines).rstrip("\n") + "\n"
    with open(arguments.output, "w") as output:
        output.write(text)
    print(f"wrote {arguments.output} from the build at commit {commit}")


if __name__ == "__main__":
    try:
        main()
    except InputError as error:
        sys.exit(f"FAIL: {error}")
