#!/usr/bin/env python3
import argparse
import collections
import csv
import re
import sys

from layout_files import CheckError, cannot_run, fail, open_text

BESIDE_PITCHES = 3
AGGRESSOR_COUNT = 5
BIN_UM = 20.0
ORIENTATIONS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
ROUTE_STATUS = {"ROUTED", "FIXED", "COVER", "NOSHIELD"}
SKIPPED_NET_KEYWORDS = {"SOURCE", "WEIGHT", "ORIGINAL", "PATTERN", "ESTCAP", "FIXEDBUMP", "FREQUENCY",
                        "PROPERTY", "XTALK", "SHIELDNET", "USE"}
OTHER_CLOCK = "other clock"


def unescape(name):
    if "\\" not in name:
        return name
    return re.sub(r"\\(.)", r"\1", name)


def number(word):
    try:
        return float(word)
    except ValueError:
        raise CheckError(f"'{word}' is not a number")


# RUNS
class Run:
    def __init__(self, name, pattern, separate):
        self.name = name
        self.pattern = pattern
        self.separate = separate
        self.nets = []
        self.matched = 0
        self.ground = 0.0
        self.signal = 0.0
        self.clock = 0.0
        self.aggressors = collections.Counter()
        self.wire = collections.Counter()          # layer -> um
        self.beside = {}                           # aggressor -> {(clock layer, aggressor layer): um}

    @property
    def total(self):
        return self.ground + self.signal + self.clock

    @property
    def share(self):
        return 100.0 * self.signal / self.total if self.total > 0 else 0.0


def run_option(separate):
    def parse(text):
        name, equals, pattern = text.partition("=")
        if not equals or not name.strip() or not pattern:
            raise argparse.ArgumentTypeError(f"'{text}' is not NAME=REGEX")
        try:
            return Run(name.strip(), re.compile(pattern), separate)
        except re.error as error:
            raise argparse.ArgumentTypeError(f"bad pattern in '{text}': {error}")
    return parse


def assign_runs(runs, clock_nets):
    names = [run.name for run in runs]
    if len(set(names)) != len(names):
        raise CheckError("two runs have the same name")
    leftover = []
    for net in sorted(clock_nets):
        owner = None
        for run in runs:
            if run.pattern.match(net):
                run.matched += 1
                if owner is None:
                    owner = run
        if owner is None:
            leftover.append(net)
        else:
            owner.nets.append(net)
    for run in runs:
        if run.matched == 0:
            raise CheckError(f"run '{run.name}' ({run.pattern.pattern}) matches no clock net of the DEF")
        if not run.nets:
            raise CheckError(f"every clock net that run '{run.name}' matches went to an earlier run")
    if leftover:
        other = next((run for run in runs if run.name == OTHER_CLOCK), None)
        if other is None:
            other = Run(OTHER_CLOCK, None, True)
            runs.append(other)
        other.nets.extend(leftover)
    return runs


# DEF
class Wire:
    __slots__ = ("layer", "x1", "y1", "x2", "y2", "horizontal", "patch")

    def __init__(self, layer, x1, y1, x2, y2, horizontal, patch=False):
        self.layer = layer
        self.x1, self.y1, self.x2, self.y2 = x1, y1, x2, y2
        self.horizontal = horizontal
        self.patch = patch

    @property
    def length(self):
        if self.patch:
            return 0.0
        return self.x2 - self.x1 if self.horizontal else self.y2 - self.y1


class Layout:
    def __init__(self, path):
        self.path = path
        with open_text(path) as text:
            self.text = text.read()
        self.units = 1000.0
        self.tracks = collections.defaultdict(lambda: collections.defaultdict(list))   # layer -> axis -> [(start, step)]
        self.rules = collections.defaultdict(dict)                                      # rule -> layer -> width
        self.via_layers = {}
        self.nets = {}                                                                  # name -> (use, start, end)
        self.read_header()
        self.read_net_heads()

    def read_header(self):
        nets_at = re.search(r"^\s*NETS\s+\d+\s*;", self.text, re.M)
        if not nets_at:
            raise CheckError(f"{self.path} has no NETS section")
        header = self.text[:nets_at.start()]
        units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", header, re.M)
        if not units:
            raise CheckError(f"{self.path} has no UNITS DISTANCE MICRONS line")
        self.units = float(units.group(1))
        for match in re.finditer(r"^\s*TRACKS\s+([XY])\s+(-?\d+)\s+DO\s+\d+\s+STEP\s+(\d+)\s+LAYER\s+(.+?)\s*;", header, re.M):
            axis, start, step, layers = match.groups()
            for layer in layers.split():
                self.tracks[layer][axis].append((int(start), int(step)))
        section = re.search(r"^\s*NONDEFAULTRULES\s+\d+\s*;(.*?)^\s*END\s+NONDEFAULTRULES", header, re.M | re.S)
        if section:
            for rule in re.finditer(r"-\s+(\S+)(.*?);", section.group(1), re.S):
                for layer, width in re.findall(r"\+\s*LAYER\s+(\S+)\s+WIDTH\s+(\d+)", rule.group(2)):
                    self.rules[rule.group(1)][layer] = int(width)
        section = re.search(r"^\s*VIAS\s+\d+\s*;(.*?)^\s*END\s+VIAS", header, re.M | re.S)
        if section:
            for via in re.finditer(r"-\s+(\S+)(.*?);", section.group(1), re.S):
                body = via.group(2)
                layers = re.search(r"\+\s*LAYERS\s+(\S+)\s+\S+\s+(\S+)", body)
                if layers:
                    self.via_layers[via.group(1)] = {layers.group(1), layers.group(2)}
                else:
                    rect_layers = set(re.findall(r"\+\s*RECT\s+(\S+)", body))
                    self.via_layers[via.group(1)] = {layer for layer in rect_layers if layer in self.tracks}

    def read_net_heads(self):
        begin = re.search(r"^\s*NETS\s+\d+\s*;", self.text, re.M).end()
        end = re.compile(r"^\s*END\s+NETS\b", re.M).search(self.text, begin)
        if not end:
            raise CheckError(f"{self.path}: the NETS section has no END NETS")
        starts = [match.start() for match in re.compile(r"^\s*-\s", re.M).finditer(self.text, begin, end.start())]
        if not starts and self.text[begin:end.start()].strip():
            raise CheckError(f"{self.path}: unparsed NETS section")
        use_pattern = re.compile(r"\+\s+USE\s+(\w+)")
        for start, stop in zip(starts, starts[1:] + [end.start()]):
            statement = self.text[start:stop]
            words = statement.split(None, 2)
            if len(words) < 2 or not statement.rstrip().endswith(";"):
                line = self.text.count("\n", 0, start) + 1
                raise CheckError(f"{self.path}:{line}: unparsed net statement: {statement[:80].strip()}")
            use = use_pattern.search(statement)
            self.nets[unescape(words[1])] = (use.group(1) if use else "SIGNAL", start, stop)
        if not self.nets:
            raise CheckError(f"{self.path} has no nets")

    def clock_nets(self):
        return [name for name, (use, _, _) in self.nets.items() if use == "CLOCK"]

    def pitch(self, layer, axis):
        grids = self.tracks.get(layer, {}).get(axis) or [grid for grids in self.tracks.get(layer, {}).values() for grid in grids]
        if not grids:
            raise CheckError(f"{self.path} has no TRACKS for layer {layer}")
        steps = [step for _, step in grids]
        starts = sorted({start for start, _ in grids})
        steps += [later - earlier for earlier, later in zip(starts, starts[1:]) if later > earlier]
        return min(steps)

    def default_width(self, layer):
        axes = self.tracks.get(layer, {})
        if not axes:
            raise CheckError(f"{self.path} has no TRACKS for layer {layer}")
        return max(self.pitch(layer, axis) for axis in axes) / 2.0

    def wires(self, name):
        """The wires of a net in microns, each as a rectangle of its own width."""
        _, start, stop = self.nets[name]
        try:
            return self.read_wires(name, self.text[start:stop].split())
        except (CheckError, ValueError, IndexError) as error:
            line = self.text.count("\n", 0, start) + 1
            message = error if isinstance(error, CheckError) else "unparsed wiring"
            raise CheckError(f"{self.path}:{line} (net {name}): {message}")

    def read_wires(self, name, words):
        if words[-1].endswith(";") and words[-1] != ";":
            words[-1:] = [words[-1][:-1], ";"]
        index = 2
        while index < len(words) and words[index] == "(":
            close = words.index(")", index)
            index = close + 1
        net_rule = None
        paths = []
        while index < len(words) - 1:
            if words[index] != "+":
                raise CheckError(f"unparsed word '{words[index]}'")
            keyword = words[index + 1]
            index += 2
            if keyword in ROUTE_STATUS:
                index = self.read_wiring(words, index, paths)
            elif keyword == "NONDEFAULTRULE":
                net_rule = words[index]
                index += 1
            elif keyword in SKIPPED_NET_KEYWORDS:
                while index < len(words) - 1 and words[index] != "+":
                    index += 1
            else:
                raise CheckError(f"'+ {keyword}' is not handled")
        if net_rule is not None and net_rule not in self.rules:
            raise CheckError(f"non-default rule {net_rule} is not in the DEF")

        wires = []
        for layer, rule, points, patches in paths:
            rule = net_rule if rule is None else rule
            width = self.rules[rule].get(layer) if rule else None
            width = (width if width else self.default_width(layer)) / self.units
            for (x1, y1), (x2, y2) in points:
                if x1 == x2 and y1 == y2:
                    continue
                if x1 != x2 and y1 != y2:
                    raise CheckError(f"diagonal wire on {layer}")
                x1, x2 = sorted((x1 / self.units, x2 / self.units))
                y1, y2 = sorted((y1 / self.units, y2 / self.units))
                if y1 == y2:
                    wires.append(Wire(layer, x1, y1 - width / 2, x2, y2 + width / 2, True))
                else:
                    wires.append(Wire(layer, x1 - width / 2, y1, x2 + width / 2, y2, False))
            for x1, y1, x2, y2 in patches:
                wires.append(Wire(layer, x1 / self.units, y1 / self.units, x2 / self.units, y2 / self.units,
                                  x2 - x1 >= y2 - y1, patch=True))
        return wires

    def read_wiring(self, words, index, paths):
        def point(at):
            close = words.index(")", at)
            values = words[at + 1:close]
            if len(values) not in (2, 3):
                raise CheckError(f"unparsed point ( {' '.join(values)} )")
            return values, close + 1

        layer = None
        while index < len(words) - 1 and words[index] != "+":
            if layer is None or words[index] == "NEW":
                if words[index] == "NEW":
                    index += 1
                layer = words[index]
                segments = []
                patches = []
                paths.append((layer, None, segments, patches))
                current = None
                via = None
                index += 1
                continue
            word = words[index]
            if word == "TAPER":
                paths[-1] = (layer, "", segments, patches)
                index += 1
            elif word == "TAPERRULE":
                paths[-1] = (layer, words[index + 1], segments, patches)
                index += 2
            elif word in ("STYLE", "MASK"):
                index += 2
            elif word == "(":
                values, index = point(index)
                x = current[0] if values[0] == "*" else number(values[0])
                y = current[1] if values[1] == "*" else number(values[1])
                if via is not None:
                    other = self.via_layers.get(via, set()) - {layer}
                    if len(other) != 1:
                        raise CheckError(f"the layer after via {via} is not known")
                    layer = other.pop()
                    segments = []
                    patches = []
                    paths.append((layer, paths[-1][1], segments, patches))
                    via = None
                if current is not None:
                    segments.append((current, (x, y)))
                current = (x, y)
            elif word == "VIRTUAL":
                values, index = point(index + 1)
                current = (number(values[0]), number(values[1]))
            elif word == "RECT":
                close = words.index(")", index + 1)
                offsets = [number(value) for value in words[index + 2:close]]
                if len(offsets) != 4 or current is None:
                    raise CheckError("unparsed RECT")
                patches.append((current[0] + offsets[0], current[1] + offsets[1],
                                current[0] + offsets[2], current[1] + offsets[3]))
                index = close + 1
            elif word == ";":
                break
            elif re.fullmatch(r"[A-Za-z_][\w.\[\]]*", word) and current is not None:
                via = word
                index += 1
                if index < len(words) and words[index] in ORIENTATIONS:
                    index += 1
            else:
                raise CheckError(f"unparsed word '{word}' in the wiring")
        return index


# SPEF
class Parasitics:
    def __init__(self, path, wanted):
        self.path = path
        self.wanted = wanted                  # DEF clock nets
        self.scale = None                     # to fF
        self.delimiter = ":"
        self.names = {}
        self.net_of_token = {}
        self.net_of_pin = {}
        self.net_of_port = {}
        self.ground = collections.Counter()
        self.coupling = {}                    # (node, node) -> {section net: value}
        self.read(first=True)
        self.read(first=False)

    def net_name(self, token):
        return self.names.get(token) or unescape(token)

    def node_net(self, node, line):
        net = self.net_of_pin.get(node) or self.net_of_port.get(node)
        if net:
            return net
        prefix, found, _ = node.rpartition(self.delimiter)
        net = self.net_of_token.get(prefix) if found else self.net_of_token.get(node)
        if net is None:
            raise CheckError(f"{self.path}:{line}: node {node} belongs to no net of the SPEF")
        return net

    def value(self, word, line):
        if ":" in word:
            parts = word.split(":")
            word = parts[len(parts) // 2]
        try:
            return float(word) * self.scale
        except ValueError:
            raise CheckError(f"{self.path}:{line}: '{word}' is not a capacitance")

    def read(self, first):
        header_keywords = {"*SPEF", "*DESIGN", "*DATE", "*VENDOR", "*PROGRAM", "*VERSION", "*DESIGN_FLOW",
                           "*DIVIDER", "*BUS_DELIMITER", "*T_UNIT", "*R_UNIT", "*L_UNIT", "*POWER_NETS",
                           "*GROUND_NETS", "*DEFINE", "*PDEFINE"}
        mode = "header"
        net = None
        clock_section = False
        nets_seen = 0
        with open_text(self.path) as text:
            for line_number, line in enumerate(text, 1):
                words = line.split()
                if not words or words[0].startswith("//"):
                    continue
                head = words[0]
                if mode == "cap" and head[0].isdigit():
                    if first:
                        if len(words) not in (3, 4):
                            raise CheckError(f"{self.path}:{line_number}: unparsed line: {line.strip()}")
                        continue
                    if len(words) == 3:
                        if clock_section:
                            self.ground[net] += self.value(words[2], line_number)
                        continue
                    self.add_coupling(net, words[1], words[2], self.value(words[3], line_number), line_number)
                    continue
                if mode in ("res", "induc") and head[0].isdigit():
                    if first and len(words) < 4:
                        raise CheckError(f"{self.path}:{line_number}: unparsed line: {line.strip()}")
                    continue
                if mode == "conn" and head in ("*P", "*I", "*N"):
                    if len(words) < 3:
                        raise CheckError(f"{self.path}:{line_number}: unparsed line: {line.strip()}")
                    if first and head == "*P":
                        self.net_of_port[words[1]] = net
                    elif first and head == "*I":
                        self.net_of_pin[words[1]] = net
                    continue
                if mode == "name_map" and head.startswith("*") and head[1:].isdigit():
                    if len(words) != 2:
                        raise CheckError(f"{self.path}:{line_number}: unparsed line: {line.strip()}")
                    if first:
                        self.names[head] = unescape(words[1])
                    continue
                if mode == "ports" and not re.match(r"\*[A-Z]", head):
                    continue

                if head == "*D_NET":
                    if len(words) != 3:
                        raise CheckError(f"{self.path}:{line_number}: unparsed line: {line.strip()}")
                    net = self.net_name(words[1])
                    self.net_of_token[words[1]] = net
                    clock_section = net in self.wanted
                    nets_seen += 1
                    mode = "net"
                elif head == "*R_NET":
                    raise CheckError(f"{self.path}:{line_number}: reduced nets (*R_NET) are not handled")
                elif head in ("*CONN", "*CAP", "*RES", "*INDUC") and mode in ("net", "conn", "cap", "res", "induc"):
                    mode = head[1:].lower()
                elif head == "*END" and mode in ("net", "conn", "cap", "res", "induc"):
                    mode = "between"
                elif head == "*NAME_MAP" and mode == "header":
                    mode = "name_map"
                elif head in ("*PORTS", "*PHYSICAL_PORTS") and mode in ("header", "name_map", "ports"):
                    mode = "ports"
                elif head == "*C_UNIT" and mode == "header":
                    if len(words) != 3 or words[2].upper() not in ("FF", "PF"):
                        raise CheckError(f"{self.path}:{line_number}: unit '{' '.join(words[1:])}' is not FF or PF")
                    self.scale = self.value_of_unit(words, line_number)
                elif head == "*DELIMITER" and mode == "header" and len(words) == 2:
                    self.delimiter = words[1]
                elif head in header_keywords and mode in ("header", "name_map", "ports", "between"):
                    pass
                else:
                    raise CheckError(f"{self.path}:{line_number}: unparsed line: {line.strip()}")
        if mode not in ("between", "header") or (mode == "header" and nets_seen == 0):
            raise CheckError(f"{self.path}: ends inside a net section or holds no *D_NET")
        if self.scale is None:
            raise CheckError(f"{self.path} has no *C_UNIT")

    def value_of_unit(self, words, line):
        try:
            return float(words[1]) * (1000.0 if words[2].upper() == "PF" else 1.0)
        except ValueError:
            raise CheckError(f"{self.path}:{line}: unparsed *C_UNIT")

    def add_coupling(self, section, first_node, second_node, value, line):
        first_net = self.node_net(first_node, line)
        second_net = self.node_net(second_node, line)
        if section not in (first_net, second_net):
            raise CheckError(f"{self.path}:{line}: coupling {first_node} {second_node} lies in the section of "
                             f"{section}, which owns neither node")
        if first_net not in self.wanted and second_net not in self.wanted:
            return
        key = (first_node, second_node) if first_node < second_node else (second_node, first_node)
        by_section = self.coupling.setdefault(key, {})
        by_section[section] = by_section.get(section, 0.0) + value

    def net_couplings(self):
        """Per clock net, the coupling to each other net. An entry listed in both nets' sections counts once."""
        result = collections.defaultdict(collections.Counter)
        for (first_node, second_node), by_section in self.coupling.items():
            value = max(by_section.values())
            first_net = self.node_net(first_node, "end")
            second_net = self.node_net(second_node, "end")
            if first_net == second_net:
                self.ground[first_net] += value
                continue
            if first_net in self.wanted:
                result[first_net][second_net] += value
            if second_net in self.wanted:
                result[second_net][first_net] += value
        return result


# GEOMETRY
def interval_union(intervals):
    total = 0.0
    end = None
    for low, high in sorted(intervals):
        if end is None or low > end:
            total += high - low
            end = high
        elif high > end:
            total += high - end
            end = high
    return total


def beside_lengths(layout, clock_wires, aggressor_wires):
    """Length of the clock wires, per clock layer and aggressor layer, that an aggressor runs beside."""
    cells = collections.defaultdict(list)
    for wire_index, wire in enumerate(clock_wires):
        if wire.patch:
            continue
        reach = BESIDE_PITCHES * layout.pitch(wire.layer, "Y" if wire.horizontal else "X") / layout.units
        for column in range(int((wire.x1 - reach) // BIN_UM), int((wire.x2 + reach) // BIN_UM) + 1):
            for row in range(int((wire.y1 - reach) // BIN_UM), int((wire.y2 + reach) // BIN_UM) + 1):
                cells[column, row].append(wire_index)

    intervals = collections.defaultdict(list)
    for aggressor in aggressor_wires:
        candidates = set()
        for column in range(int(aggressor.x1 // BIN_UM), int(aggressor.x2 // BIN_UM) + 1):
            for row in range(int(aggressor.y1 // BIN_UM), int(aggressor.y2 // BIN_UM) + 1):
                candidates.update(cells.get((column, row), ()))
        for wire_index in candidates:
            wire = clock_wires[wire_index]
            if wire.layer == aggressor.layer:
                if aggressor.patch or aggressor.horizontal != wire.horizontal:
                    continue
                if wire.horizontal:
                    low, high = max(wire.x1, aggressor.x1), min(wire.x2, aggressor.x2)
                    distance = abs((wire.y1 + wire.y2) - (aggressor.y1 + aggressor.y2)) / 2
                else:
                    low, high = max(wire.y1, aggressor.y1), min(wire.y2, aggressor.y2)
                    distance = abs((wire.x1 + wire.x2) - (aggressor.x1 + aggressor.x2)) / 2
                reach = BESIDE_PITCHES * layout.pitch(wire.layer, "Y" if wire.horizontal else "X") / layout.units
                if high > low and distance <= reach + 1e-9:
                    intervals[wire_index, aggressor.layer].append((low, high))
            else:
                x1, x2 = max(wire.x1, aggressor.x1), min(wire.x2, aggressor.x2)
                y1, y2 = max(wire.y1, aggressor.y1), min(wire.y2, aggressor.y2)
                if x2 > x1 and y2 > y1:
                    intervals[wire_index, aggressor.layer].append((x1, x2) if wire.horizontal else (y1, y2))
    lengths = collections.Counter()
    for (wire_index, aggressor_layer), spans in intervals.items():
        lengths[clock_wires[wire_index].layer, aggressor_layer] += interval_union(spans)
    return lengths


# REPORT
def layer_key(layer):
    match = re.fullmatch(r"[A-Za-z]+(\d+)", layer)
    return (0, int(match.group(1))) if match else (1, layer)


def beside_text(lengths):
    shown = sorted(((pair, length) for pair, length in lengths.items() if length >= 0.05), key=lambda item: -item[1])
    short = len(lengths) - len(shown)
    text = ", ".join(f"{clock}/{other} {length:.1f}" for (clock, other), length in shown) or "none"
    return text + (f" (+{short} under 0.05)" if short else "")


def write_table(runs, uses, limit, design, out):
    print(f"Clock runs of {design}, capacitance in fF, lengths in um", file=out)
    print(f"Beside means parallel on the same layer, overlapping and at most {BESIDE_PITCHES} track pitches apart "
          "centre to centre, or overlapping in plan on another layer. Pairs read clock layer/aggressor layer.", file=out)
    print(file=out)
    status_width = 6 if limit is not None else 0
    heading = f"{'run':<14}{'nets':>6}{'total':>10}{'signal':>10}{'share %':>9}{'clock':>9}"
    if limit is not None:
        heading += f"  {'limit':<{status_width}}"
    for separate in (False, True):
        group = [run for run in runs if run.separate == separate]
        if not group:
            continue
        if separate:
            print("\nListed separately", file=out)
        print(heading, file=out)
        for run in group:
            line = (f"{run.name:<14}{len(run.nets):>6}{run.total:>10.1f}{run.signal:>10.1f}"
                    f"{run.share:>9.1f}{run.clock:>9.1f}")
            if limit is not None:
                line += "  " + ("MISS" if run.share > limit else "ok")
            print(line, file=out)
    if limit is not None:
        print(f"\nLimit: coupling to signal nets at most {limit:g}% of the run's total.", file=out)

    layers = sorted({layer for run in runs for layer in run.wire}, key=layer_key)
    print("\nWire length per layer (um)", file=out)
    print(f"{'run':<14}" + "".join(f"{layer:>9}" for layer in layers) + f"{'all':>10}", file=out)
    for run in runs:
        print(f"{run.name:<14}" + "".join(f"{run.wire[layer]:>9.1f}" for layer in layers)
              + f"{sum(run.wire.values()):>10.1f}", file=out)

    print("\nLargest aggressors", file=out)
    for run in runs:
        print(f"\n{run.name}", file=out)
        print(f"  {'net':<48}{'kind':<8}{'fF':>8}{'% total':>9}  beside (um)", file=out)
        for net, value in run.aggressors.most_common(AGGRESSOR_COUNT):
            kind = "clock" if uses.get(net) == "CLOCK" else "signal"
            print(f"  {net:<48}{kind:<8}{value:>8.2f}{100 * value / run.total:>9.1f}  "
                  f"{beside_text(run.beside[net])}", file=out)


def write_csv(runs, uses, limit, path):
    columns = ["run", "record", "nets", "total_ff", "signal_ff", "signal_pct", "clock_ff", "limit_pct", "status",
               "rank", "aggressor", "kind", "coupling_ff", "clock_layer", "other_layer", "length_um"]
    try:
        handle = open(path, "w", newline="")
    except OSError as error:
        raise CheckError(f"cannot write {path}: {error.strerror}")
    with handle:
        writer = csv.DictWriter(handle, columns)
        writer.writeheader()
        for run in runs:
            status = "" if limit is None else ("MISS" if run.share > limit else "ok")
            writer.writerow({"run": run.name, "record": "run", "nets": len(run.nets),
                             "total_ff": f"{run.total:.3f}", "signal_ff": f"{run.signal:.3f}",
                             "signal_pct": f"{run.share:.2f}", "clock_ff": f"{run.clock:.3f}",
                             "limit_pct": "" if limit is None else f"{limit:g}", "status": status})
            for layer in sorted(run.wire, key=layer_key):
                writer.writerow({"run": run.name, "record": "wire", "clock_layer": layer,
                                 "length_um": f"{run.wire[layer]:.3f}"})
            for rank, (net, value) in enumerate(run.aggressors.most_common(AGGRESSOR_COUNT), 1):
                row = {"run": run.name, "record": "aggressor", "rank": rank, "aggressor": net,
                       "kind": "clock" if uses.get(net) == "CLOCK" else "signal", "coupling_ff": f"{value:.3f}"}
                lengths = run.beside[net]
                if not lengths:
                    writer.writerow(row)
                for (clock_layer, other_layer), length in sorted(lengths.items()):
                    writer.writerow(dict(row, clock_layer=clock_layer, other_layer=other_layer,
                                         length_um=f"{length:.3f}"))


def main():
    parser = argparse.ArgumentParser(
        description="Capacitance of each clock run of one level, its coupling to signal and clock nets, and "
                    "the nets that couple most to it.",
        epilog="A wire is taken as wide as its non-default rule, or else as half the larger track pitch of its layer.")
    parser.add_argument("--spef", required=True)
    parser.add_argument("--def", dest="def_file", required=True, help="the routed DEF that matches the SPEF")
    parser.add_argument("--run", dest="runs", action="append", type=run_option(False), default=[],
                        metavar="NAME=REGEX",
                        help="clock nets whose names the pattern matches from their start; "
                             "a net goes to the first run that matches")
    parser.add_argument("--side-run", dest="runs", action="append", type=run_option(True), metavar="NAME=REGEX",
                        help="a run that the table lists separately")
    parser.add_argument("--limit", type=float, metavar="PERCENT",
                        help="marks a run MISS whose coupling to signal nets exceeds this share of its total")
    parser.add_argument("--check", action="store_true", help="exit 1 when a run misses the limit")
    parser.add_argument("--csv", metavar="FILE")
    arguments = parser.parse_args()
    if arguments.check and arguments.limit is None:
        parser.error("--check needs --limit")

    layout = Layout(arguments.def_file)
    clock_nets = layout.clock_nets()
    if not clock_nets:
        raise CheckError(f"{arguments.def_file} has no net with USE CLOCK")
    runs = assign_runs(arguments.runs, clock_nets)
    clock_set = set(clock_nets)
    parasitics = Parasitics(arguments.spef, clock_set)
    spef_nets = set(parasitics.net_of_token.values())
    missing = [(run.name, net) for run in runs for net in run.nets if net not in spef_nets]
    if missing:
        shown = ", ".join(f"{net} ({run})" for run, net in missing[:5])
        raise CheckError(f"{arguments.spef} has no *D_NET for {len(missing)} clock nets of the DEF: {shown}")
    couplings = parasitics.net_couplings()
    uses = {name: use for name, (use, _, _) in layout.nets.items()}

    run_of_net = {net: run for run in runs for net in run.nets}
    for net, others in couplings.items():
        run = run_of_net[net]
        for other, value in others.items():
            if other not in uses:
                raise CheckError(f"net {other} of {arguments.spef} is not in {arguments.def_file}")
            if uses[other] == "CLOCK":
                run.clock += value
            else:
                run.signal += value
            if run_of_net.get(other) is not run:
                run.aggressors[other] += value
    for run in runs:
        run.ground = sum(parasitics.ground[net] for net in run.nets)
        clock_wires = [wire for net in run.nets for wire in layout.wires(net)]
        for wire in clock_wires:
            run.wire[wire.layer] += wire.length
        for net, _ in run.aggressors.most_common(AGGRESSOR_COUNT):
            run.beside[net] = beside_lengths(layout, clock_wires, layout.wires(net))

    design = re.search(r"^\s*DESIGN\s+(\S+)\s*;", layout.text, re.M)
    write_table(runs, uses, arguments.limit, design.group(1) if design else arguments.def_file, sys.stdout)
    if arguments.csv:
        write_csv(runs, uses, arguments.limit, arguments.csv)

    over = [run for run in runs if arguments.limit is not None and run.share > arguments.limit]
    if arguments.check and over:
        fail("; ".join(f"run '{run.name}' couples {run.share:.1f}% of {run.total:.1f} fF to signal nets, "
                       f"above {arguments.limit:g}%" for run in over))


if __name__ == "__main__":
    try:
        main()
    except CheckError as error:
        cannot_run(str(error))
