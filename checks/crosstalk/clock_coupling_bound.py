#!/usr/bin/env python3
import argparse
import fnmatch
import re
import sys

CANNOT_RUN = 2
FEMTO = {"FF": 1.0, "PF": 1e3, "NF": 1e6, "UF": 1e9, "F": 1e15}
HEADER_KEYWORDS = {"*SPEF", "*DESIGN", "*DATE", "*VENDOR", "*PROGRAM", "*VERSION", "*DESIGN_FLOW", "*DIVIDER",
                   "*DELIMITER", "*BUS_DELIMITER", "*T_UNIT", "*C_UNIT", "*R_UNIT", "*L_UNIT"}
NAME_LISTS = {"*NAME_MAP", "*PORTS", "*POWER_NETS", "*GROUND_NETS"}
MAPPED = re.compile(r"^\*(\d+)(.*)$")
ESCAPE = re.compile(r"\\(.)")
NUMBER = re.compile(r"^[-+]?(\d+\.?\d*|\.\d+)([eE][-+]?\d+)?$")


class CannotRun(Exception):
    pass


def plain(name):
    return ESCAPE.sub(r"\1", name)


def last_unescaped(text, character):
    found = -1
    index = 0
    while index < len(text):
        if text[index] == "\\":
            index += 2
            continue
        if text[index] == character:
            found = index
        index += 1
    return found


def number(text, where):
    if not NUMBER.match(text):
        raise CannotRun(f"{where}: cannot parse {text!r} as a number")
    return float(text)


def value_text(value):
    return f"{value:.6g}"


# DEF
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


def read_def(path):
    """The DEF's design, divider, its nets as {name: [clock, wired]}, each component's master and each
    component's pins as {component: {pin: net}}."""
    design = None
    divider = "/"
    nets = {}
    masters = {}
    pins = {}
    name = None
    connecting = False
    section = None
    finished = False
    try:
        source = open(path, errors="replace")
    except OSError as error:
        raise CannotRun(f"cannot read {path}: {error.strerror}")
    with source:
        for number_, line in enumerate(source, 1):
            text = line.strip()
            if section is None:
                if text.startswith("DESIGN "):
                    design = text.split()[1]
                elif text.startswith("DIVIDERCHAR "):
                    divider = text.split()[1].strip('"')
                elif re.match(r"^COMPONENTS\s+\d+\s*;", text):
                    section = "COMPONENTS"
                elif re.match(r"^NETS\s+\d+\s*;", text):
                    section = "NETS"
                continue

            # COMPONENTS
            if section == "COMPONENTS":
                if text.startswith("END COMPONENTS"):
                    section = None
                elif text.startswith("- "):
                    fields = text.split()
                    if len(fields) < 3:
                        raise CannotRun(f"{path}:{number_}: cannot parse {text[:60]!r}")
                    masters[plain(fields[1])] = fields[2]
                continue

            # NETS
            if text.startswith("END NETS"):
                finished = True
                break
            if name is None:
                if not text:
                    continue
                if not text.startswith("- "):
                    raise CannotRun(f"{path}:{number_}: expected a net, found {text[:60]!r}")
                name = plain(text.split()[1])
                nets[name] = [False, False]
                connecting = True
                text = text.split(None, 2)[2] if len(text.split(None, 2)) > 2 else ""
            if connecting:
                plus = re.search(r"(^|\s)\+", text)
                for component, pin in CONNECTION.findall(text[:plus.start()] if plus else text):
                    if component != "PIN":
                        pins.setdefault(plain(component), {})[pin] = name
                if plus:
                    connecting = False
            if re.search(r"\+\s*USE\s+CLOCK\b", text):
                nets[name][0] = True
            if re.search(r"\+\s*(ROUTED|FIXED|COVER)\b", text):
                nets[name][1] = True
            if text.endswith(";"):
                name = None
    if design is None:
        raise CannotRun(f"{path}: no DESIGN line")
    if not finished:
        raise CannotRun(f"{path}: no complete NETS section")
    return design, divider, nets, masters, pins


def clock_network(nets, masters, pins, through):
    """The clock nets: those marked USE CLOCK, and those that a cell of a rule in 'through' drives from its
    input on a clock net. Returns the names and the number found through cells."""
    clocks = {name for name, (clock, wired) in nets.items() if clock}
    if not through:
        return sorted(clocks), 0
    loads = {}
    for component, component_pins in pins.items():
        for pin, net in component_pins.items():
            loads.setdefault(net, []).append((component, pin))
    waiting = sorted(clocks)
    traced = 0
    while waiting:
        net = waiting.pop()
        for component, pin in loads.get(net, []):
            master = masters.get(component)
            if master is None:
                raise CannotRun(f"component {component} on net {net} is not in the DEF's COMPONENTS")
            for pattern, input_pin, output_pin in through:
                if pin != input_pin or not fnmatch.fnmatchcase(master, pattern):
                    continue
                driven = pins[component].get(output_pin)
                if driven is not None and driven not in clocks:
                    clocks.add(driven)
                    waiting.append(driven)
                    traced += 1
    return sorted(clocks), traced


# SPEF
class Net:
    def __init__(self, token, total, line):
        self.token = token
        self.total = total
        self.line = line
        self.connections = []
        self.caps = []
        self.cap_lines = []
        self.rest = []


class Spef:
    def __init__(self, path):
        self.path = path
        self.header = []
        self.values = {}
        self.names = {}
        self.nets = {}
        self.pins = {}
        self.read()

    def resolve(self, token, where):
        match = MAPPED.match(token)
        if not match:
            return token
        key = "*" + match.group(1)
        if key not in self.names:
            raise CannotRun(f"{where}: {key} is not in the name map")
        return self.names[key] + match.group(2)

    def read(self):
        try:
            source = open(self.path, errors="replace")
        except OSError as error:
            raise CannotRun(f"cannot read {self.path}: {error.strerror}")
        section = None
        net = None
        with source:
            for count, line in enumerate(source, 1):
                where = f"{self.path}:{count}"
                fields = line.split()
                if not fields or fields[0].startswith("//"):
                    if net is None:
                        self.header.append(line)
                    continue
                keyword = fields[0]

                # HEADER
                if net is None and keyword != "*D_NET":
                    self.header.append(line)
                    if keyword in HEADER_KEYWORDS:
                        self.values[keyword] = fields[1:]
                        section = None
                    elif keyword in NAME_LISTS:
                        section = keyword
                    elif section == "*NAME_MAP" and len(fields) == 2 and MAPPED.match(keyword):
                        self.names[keyword] = fields[1]
                    elif section in ("*PORTS", "*POWER_NETS", "*GROUND_NETS") and not keyword.startswith("*"):
                        pass
                    else:
                        raise CannotRun(f"{where}: cannot parse {line.strip()[:80]!r}")
                    continue

                # NETS
                if keyword == "*D_NET":
                    if net is not None:
                        raise CannotRun(f"{where}: *D_NET inside the net above, which has no *END")
                    if len(fields) != 3:
                        raise CannotRun(f"{where}: cannot parse {line.strip()!r}")
                    net = Net(fields[1], fields[2], count)
                    number(fields[2], where)
                    section = None
                elif keyword in ("*CONN", "*CAP", "*RES", "*INDUC"):
                    section = keyword
                    if keyword in ("*RES", "*INDUC"):
                        net.rest.append(line)
                elif keyword == "*END":
                    net.rest.append(line)
                    name = plain(self.resolve(net.token, where))
                    if name in self.nets:
                        raise CannotRun(f"{where}: net {name} is given twice")
                    self.nets[name] = net
                    net = None
                elif section == "*CONN" and keyword in ("*P", "*I", "*N"):
                    net.connections.append(line)
                    if keyword != "*N":
                        if len(fields) < 3:
                            raise CannotRun(f"{where}: cannot parse {line.strip()!r}")
                        self.pins[plain(self.resolve(fields[1], where))] = net
                elif section == "*CAP" and len(fields) in (3, 4):
                    net.cap_lines.append(line)
                    nodes = [self.resolve(field, where) for field in fields[1:-1]]
                    net.caps.append((nodes[0], nodes[1] if len(nodes) == 2 else None,
                                     fields[1], fields[2] if len(nodes) == 2 else None,
                                     number(fields[-1], where)))
                elif section in ("*RES", "*INDUC") and len(fields) == 4:
                    net.rest.append(line)
                else:
                    raise CannotRun(f"{where}: cannot parse {line.strip()[:80]!r}")
        if net is not None:
            raise CannotRun(f"{self.path}: net {net.token} from line {net.line} has no *END")
        if not self.nets:
            raise CannotRun(f"{self.path}: no *D_NET")
        for keyword in ("*DESIGN", "*C_UNIT", "*DELIMITER", "*DIVIDER"):
            if keyword not in self.values:
                raise CannotRun(f"{self.path}: no {keyword} line")
        unit = self.values["*C_UNIT"]
        if len(unit) != 2 or unit[1].upper() not in FEMTO:
            raise CannotRun(f"{self.path}: cannot parse *C_UNIT {' '.join(unit)}")
        self.femto = number(unit[0], f"{self.path}: *C_UNIT") * FEMTO[unit[1].upper()]
        self.delimiter = self.values["*DELIMITER"][0]
        self.divider = self.values["*DIVIDER"][0]
        self.design = self.values["*DESIGN"][0].strip('"')

    def net_of(self, node):
        """The net that a node belongs to: a pin or port by the *CONN sections, else by its prefix."""
        name = plain(node)
        if name in self.pins:
            return self.pins[name]
        cut = last_unescaped(node, self.delimiter)
        if cut > 0:
            net = self.nets.get(plain(node[:cut]))
            if net is not None:
                return net
        if name in self.nets:
            return self.nets[name]
        raise CannotRun(f"{self.path}: node {node} is in no net's *CONN and is no net's node")


# BOUND
def bound(spef, clocks):
    """Per changed net: the coupling pairs to drop, the grounded capacitance to add late and early, and
    the coupling that its own *CAP section listed."""
    couplings = {}
    for net in spef.nets.values():
        for first, second, first_token, second_token, value in net.caps:
            if second is None:
                continue
            pair = (first, second) if first < second else (second, first)
            listed = couplings.setdefault(pair, {})
            if net in listed:
                raise CannotRun(f"{spef.path}: net {net.token} lists the capacitor {pair[0]} {pair[1]} twice")
            listed[net] = value

    changes = {}
    moved = 0.0
    changed = 0
    single = 0
    for (first, second), listed in couplings.items():
        first_net = spef.net_of(first)
        second_net = spef.net_of(second)
        if (first_net in clocks) == (second_net in clocks):
            continue
        values = set(listed.values())
        if len(values) != 1:
            raise CannotRun(f"{spef.path}: the capacitor {first} {second} has a different value in each net")
        value = values.pop()
        for net in listed:
            if net not in (first_net, second_net):
                raise CannotRun(f"{spef.path}: net {net.token} lists the capacitor {first} {second} "
                                "between two other nets")
        if len(listed) == 1:
            single += 1
        if first_net in clocks:
            sides = ((first, first_net, 2.0, 0.0), (second, second_net, 1.0, 1.0))
        else:
            sides = ((second, second_net, 2.0, 0.0), (first, first_net, 1.0, 1.0))
        for node, net, late, early in sides:
            change = changes.setdefault(net, {"drop": set(), "late": {}, "early": {}, "listed": 0.0})
            change["drop"].add((first, second))
            if net in listed:
                change["listed"] += value
            change["late"][node] = change["late"].get(node, 0.0) + late * value
            change["early"][node] = change["early"].get(node, 0.0) + early * value
        moved += value
        changed += 1
    return changes, changed, single, moved


def write_spef(spef, changes, side, path):
    try:
        out = open(path, "w")
    except OSError as error:
        raise CannotRun(f"cannot write {path}: {error.strerror}")
    with out:
        out.writelines(spef.header)
        for net in spef.nets.values():
            change = changes.get(net)
            if not change:
                out.write(f"*D_NET {net.token} {net.total}\n*CONN\n")
                out.writelines(net.connections)
                out.write("*CAP\n")
                out.writelines(net.cap_lines)
                out.writelines(net.rest)
                out.write("\n")
                continue

            total = float(net.total) + sum(change[side].values()) - change["listed"]
            out.write(f"*D_NET {net.token} {value_text(total)}\n*CONN\n")
            out.writelines(net.connections)
            out.write("*CAP\n")
            added = dict(change[side])
            tokens = {}
            entries = []
            for first, second, first_token, second_token, value in net.caps:
                tokens.setdefault(first, first_token)
                if second is None:
                    entries.append((first_token, value + added.pop(first, 0.0)))
                    continue
                tokens.setdefault(second, second_token)
                pair = (first, second) if first < second else (second, first)
                if pair not in change["drop"]:
                    entries.append((f"{first_token} {second_token}", value))
            entries += [(tokens.get(node, node), value) for node, value in added.items() if value]
            for index, (nodes, value) in enumerate(entries, 1):
                out.write(f"{index} {nodes} {value_text(value)}\n")
            out.writelines(net.rest)
            out.write("\n")


def main():
    parser = argparse.ArgumentParser(
        description="Writes a late and an early SPEF in which every coupling capacitor between a clock net "
                    "and a signal net is grounded, doubled on the clock node when late and dropped from it "
                    "when early, and kept at its value on the signal node.")
    parser.add_argument("--spef", required=True)
    parser.add_argument("--def", dest="layout", required=True, help="the routed DEF that marks the clock nets")
    parser.add_argument("--late", required=True, help="the SPEF to write for late arrival")
    parser.add_argument("--early", required=True, help="the SPEF to write for early arrival")
    parser.add_argument("--through", action="append", default=[], metavar="MASTER:INPUT:OUTPUT",
                        help="cells (a glob of their masters) that carry the clock from an input pin to an "
                             "output pin; the net that they drive from a clock net is a clock net too")
    arguments = parser.parse_args()
    through = []
    for rule in arguments.through:
        fields = rule.split(":")
        if len(fields) != 3 or not all(fields):
            raise CannotRun(f"cannot parse --through {rule!r}: MASTER:INPUT:OUTPUT")
        through.append(tuple(fields))

    # INPUTS
    design, divider, layout_nets, masters, pins = read_def(arguments.layout)
    if not any(clock for clock, wired in layout_nets.values()):
        raise CannotRun(f"{arguments.layout}: no net has USE CLOCK")
    clock_names, traced = clock_network(layout_nets, masters, pins, through)
    spef = Spef(arguments.spef)
    if spef.design != design:
        raise CannotRun(f"{arguments.spef} is of {spef.design}, {arguments.layout} of {design}")
    if spef.divider != divider:
        raise CannotRun(f"{arguments.spef} divides names with {spef.divider}, {arguments.layout} with {divider}")

    # CLOCK NETS
    # A net with no wire gets no parasitics from the extractor and has no
    # coupling to bound. One with wires must be in the SPEF.
    clocks = {}
    unwired = []
    for name in clock_names:
        net = spef.nets.get(name)
        if net is not None:
            clocks[net] = net
        elif layout_nets[name][1]:
            raise CannotRun(f"clock net {name} has wires in {arguments.layout} but no *D_NET in {arguments.spef}")
        else:
            unwired.append(name)

    changes, changed, single, moved = bound(spef, clocks)
    write_spef(spef, changes, "late", arguments.late)
    write_spef(spef, changes, "early", arguments.early)

    femto = moved * spef.femto
    if unwired:
        print(f"{arguments.spef}: {len(unwired)} clock nets have no wire and no parasitics: "
              + ", ".join(unwired[:8]) + (" ..." if len(unwired) > 8 else ""))
    if single:
        print(f"{arguments.spef}: {single} of the clock coupling capacitors are listed in one net only")
    nets_text = f"{len(clocks)} clock nets ({traced} driven through buffers or clock gates)"
    print(f"{arguments.late}: {nets_text}, {changed} coupling capacitors to signal nets grounded, "
          f"{femto:.3f} fF doubled on the clock nodes")
    print(f"{arguments.early}: {nets_text}, {changed} coupling capacitors to signal nets grounded, "
          f"{femto:.3f} fF removed from the clock nodes")


if __name__ == "__main__":
    try:
        main()
    except CannotRun as error:
        print(f"FAIL: {error}", file=sys.stderr)
        sys.exit(CANNOT_RUN)
