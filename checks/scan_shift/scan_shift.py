#!/usr/bin/env python3
import argparse
import collections
import os
import re
import shlex
import subprocess
import sys

MISSED = 1
CANNOT_RUN = 2
CHAIN_COUNTS = {"voq_port": 4, "solstice_voq": 16}
HARNESS = os.path.join(os.path.dirname(os.path.abspath(__file__)), "scan_shift_tb.sv")
HARNESS_TOP = "scan_shift_tb"

# CHAIN CELLS
FLOP = re.compile(r"^SDFH")
LATCH = re.compile(r"^(DLL|DHL)")
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^INV")


class CannotRun(Exception):
    pass


class Broken(Exception):
    pass


def fail(message, status):
    print(f"FAIL: {message}", file=sys.stderr)
    sys.exit(status)


# NETLIST
TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{},;:.=#])
""", re.VERBOSE | re.DOTALL)


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.instances = []
        self.aliases = []


class Instance:
    def __init__(self, cell, name, line):
        self.cell = cell
        self.name = name
        self.line = line
        self.pins = {}


def tokenize(text, path):
    tokens = []
    position = 0
    line = 1
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise CannotRun(f"{path}:{line}: cannot parse '{text[position:position + 20].split()[0]}'")
        kind = match.lastgroup
        value = match.group()
        if kind not in ("space", "comment"):
            if kind == "escaped":
                value = value.rstrip()
            tokens.append((kind, value, line))
        line += value.count("\n") if kind in ("space", "comment") else 0
        position = match.end()
    return tokens


class Parser:
    def __init__(self, tokens, path):
        self.tokens = tokens
        self.path = path
        self.index = 0

    def peek(self, offset=0):
        if self.index + offset < len(self.tokens):
            return self.tokens[self.index + offset]
        return ("end", "", self.tokens[-1][2] if self.tokens else 0)

    def take(self, expected=None):
        kind, value, line = self.peek()
        if kind == "end" or (expected is not None and value != expected):
            wanted = f"'{expected}'" if expected else "more text"
            raise CannotRun(f"{self.path}:{line}: expected {wanted}, found '{value}'")
        self.index += 1
        return value

    def unparsed(self):
        kind, value, line = self.peek()
        raise CannotRun(f"{self.path}:{line}: cannot parse the statement at '{value}'")

    def identifier(self):
        kind, value, line = self.peek()
        if kind not in ("name", "escaped"):
            self.unparsed()
        self.index += 1
        return value

    def integer(self):
        kind, value, line = self.peek()
        if kind != "number" or not value.isdigit():
            self.unparsed()
        self.index += 1
        return int(value)

    def range(self):
        if self.peek()[1] != "[":
            return None
        self.take("[")
        msb = self.integer()
        self.take(":")
        lsb = self.integer()
        self.take("]")
        return (msb, lsb)

    def expression(self):
        """A connection as a list of bits, most significant first."""
        kind, value, line = self.peek()
        if value == "{":
            self.take("{")
            bits = self.expression()
            while self.peek()[1] == ",":
                self.take(",")
                bits += self.expression()
            self.take("}")
            return [("bits", bits)]
        if kind == "number":
            self.index += 1
            return [("constant", value)]
        name = self.identifier()
        if self.peek()[1] != "[":
            return [("name", name)]
        self.take("[")
        msb = self.integer()
        if self.peek()[1] == ":":
            self.take(":")
            lsb = self.integer()
            self.take("]")
            return [("slice", name, msb, lsb)]
        self.take("]")
        return [("bit", name, msb)]

    def modules(self):
        modules = {}
        while self.peek()[0] != "end":
            if self.peek()[1] != "module":
                self.unparsed()
            module = self.module()
            modules[module.name] = module
        return modules

    def module(self):
        self.take("module")
        module = Module(self.identifier())
        self.take("(")
        while self.peek()[1] != ")":
            module.ports.append(self.identifier())
            if self.peek()[1] == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        while True:
            kind, value, line = self.peek()
            if value == "endmodule":
                self.take()
                return module
            if value in ("input", "output", "inout", "wire", "supply0", "supply1", "tri"):
                self.declaration(module)
            elif value == "assign":
                self.take()
                target = self.expression()
                self.take("=")
                source = self.expression()
                self.take(";")
                module.aliases.append((target, source, line))
            elif kind in ("name", "escaped"):
                self.instance(module)
            else:
                self.unparsed()

    def declaration(self, module):
        kind = self.take()
        if self.peek()[1] == "wire":
            self.take()
        width = self.range()
        while True:
            name = self.identifier()
            if width:
                module.ranges[name] = width
            if kind in ("input", "output", "inout"):
                module.directions[name] = kind
            if self.peek()[1] != ",":
                break
            self.take(",")
        self.take(";")

    def instance(self, module):
        line = self.peek()[2]
        cell = self.identifier()
        if self.peek()[1] == "#":
            self.unparsed()
        instance = Instance(cell, self.identifier(), line)
        self.take("(")
        while self.peek()[1] != ")":
            if self.peek()[1] != ".":
                self.unparsed()
            self.take(".")
            pin = self.identifier()
            self.take("(")
            instance.pins[pin] = [] if self.peek()[1] == ")" else self.expression()
            self.take(")")
            if self.peek()[1] == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        module.instances.append(instance)


def read_netlists(paths):
    modules = {}
    for path in paths:
        try:
            with open(path, errors="replace") as text:
                content = text.read()
        except OSError as error:
            raise CannotRun(f"cannot read {path}: {error.strerror}")
        modules.update(Parser(tokenize(content, path), path).modules())
    return modules


def bits_of(module, expression):
    bits = []
    for term in expression:
        if term[0] == "bits":
            bits += bits_of(module, term[1])
        elif term[0] == "constant":
            bits.append(term[1])
        elif term[0] == "name":
            name = term[1]
            if name in module.ranges:
                msb, lsb = module.ranges[name]
                step = -1 if msb >= lsb else 1
                bits += [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
            else:
                bits.append(name)
        elif term[0] == "slice":
            name, msb, lsb = term[1:]
            step = -1 if msb >= lsb else 1
            bits += [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
        else:
            bits.append(f"{term[1]}[{term[2]}]")
    return bits


def port_bits(module, port):
    return bits_of(module, [("name", port)])


# CHAIN TRACE
class Connectivity:
    """Loads of every net of one module, with assigned nets merged."""

    def __init__(self, module, modules):
        self.module = module
        self.modules = modules
        self.parent = {}
        for target, source, line in module.aliases:
            target_bits = bits_of(module, target)
            source_bits = bits_of(module, source)
            if len(target_bits) != len(source_bits):
                raise CannotRun(f"module {module.name}, line {line}: an assign of unequal widths")
            for left, right in zip(target_bits, source_bits):
                self.parent[self.root(left)] = self.root(right)
        self.loads = collections.defaultdict(list)
        for instance in module.instances:
            for pin, expression in instance.pins.items():
                for index, bit in enumerate(reversed(bits_of(module, expression))):
                    self.loads[self.root(bit)].append((instance, pin, index))
        self.output_ports = collections.defaultdict(list)
        for port in module.ports:
            if module.directions.get(port) == "output":
                for index, bit in enumerate(reversed(port_bits(module, port))):
                    self.output_ports[self.root(bit)].append((port, index))

    def root(self, bit):
        while bit in self.parent:
            bit = self.parent[bit]
        return bit

    def net_of(self, instance, pin, index=0):
        bits = bits_of(self.module, instance.pins.get(pin, []))
        if index >= len(bits):
            return None
        return self.root(bits[len(bits) - 1 - index])


class Link:
    """One element of a chain, with the shifts and inversions that it adds."""

    def __init__(self, name, shifts, inversions):
        self.name = name
        self.shifts = shifts
        self.inversions = inversions


def steps_from(connectivity, net):
    """Elements that take a scan value from this net, and the output net of each."""
    steps = []
    for instance, pin, index in connectivity.loads.get(net, []):
        cell = instance.cell
        if FLOP.match(cell) and pin == "SI":
            steps.append((instance, "QN", 0, "flop"))
        elif LATCH.match(cell) and pin == "D":
            steps.append((instance, "Q", 0, "latch"))
        elif BUFFER.match(cell) and pin == "A":
            steps.append((instance, "Y", 0, "buffer"))
        elif INVERTER.match(cell) and pin == "A":
            steps.append((instance, "Y", 0, "inverter"))
        elif pin == "scan_in":
            if cell not in connectivity.modules:
                raise CannotRun(f"{instance.name} is a {cell}, and no netlist of {cell} is given")
            steps.append((instance, "scan_out", index, "partition"))
    return steps


def trace_chain(modules, module_name, chain, cache):
    """The elements of chain `chain` of a module, from scan_in to scan_out."""
    key = (module_name, chain)
    if key in cache:
        return cache[key]
    module = modules[module_name]
    connectivity = cache.setdefault((module_name, None), Connectivity(module, modules))
    in_bits = list(reversed(port_bits(module, "scan_in")))
    net = connectivity.root(in_bits[chain])
    links = []
    seen = set()
    while True:
        if net in seen:
            raise Broken(f"chain {chain} of {module_name} loops back at net {net}")
        seen.add(net)
        ends = [(port, index) for port, index in connectivity.output_ports.get(net, []) if port == "scan_out"]
        steps = [step for step in steps_from(connectivity, net)
                 if step[3] not in ("buffer", "inverter") or reaches_chain(connectivity, step, set())]
        if ends and not steps:
            port, index = ends[0]
            if index != chain:
                raise Broken(f"chain {chain} of {module_name} ends at scan_out[{index}]")
            cache[key] = links
            return links
        last = plain(links[-1].name) if links else f"scan_in[{chain}]"
        if not steps:
            raise Broken(f"chain {chain} of {module_name} stops after {last} (position {count_flops(links) - 1}): "
                         f"its output reaches no scan input and no scan_out")
        if len(steps) > 1 or ends:
            names = ", ".join(plain(step[0].name) for step in steps)
            raise Broken(f"chain {chain} of {module_name} forks after {last} into {names}")
        instance, output, index, kind = steps[0]
        if kind == "partition":
            inner = trace_chain(modules, instance.cell, index, cache)
            links += [Link(f"{instance.name}/{link.name}", link.shifts, link.inversions) for link in inner]
        else:
            links.append(Link(instance.name, 1 if kind == "flop" else 0, 1 if kind in ("flop", "inverter") else 0))
        net = connectivity.net_of(instance, output, index)
        if net is None:
            raise Broken(f"chain {chain} of {module_name} stops at {instance.name}: {output} is not connected")


def reaches_chain(connectivity, step, seen):
    """Whether a buffer or inverter tree leads on to a scan input or a scan output."""
    instance, output, index, kind = step
    net = connectivity.net_of(instance, output, index)
    if net is None or net in seen:
        return False
    seen.add(net)
    if any(port == "scan_out" for port, _ in connectivity.output_ports.get(net, [])):
        return True
    for following in steps_from(connectivity, net):
        if following[3] not in ("buffer", "inverter") or reaches_chain(connectivity, following, seen):
            return True
    return False


def count_flops(links):
    return sum(link.shifts for link in links)


# CHAIN FILE
def read_chain_file(path):
    chains = collections.defaultdict(list)
    try:
        with open(path) as text:
            lines = text.read().splitlines()
    except OSError as error:
        raise CannotRun(f"cannot read {path}: {error.strerror}")
    if not lines or lines[0].split() != ["chain", "position", "instance"]:
        raise CannotRun(f"{path}:1: expected the header 'chain position instance'")
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != 3 or not fields[0].isdigit() or not fields[1].isdigit():
            raise CannotRun(f"{path}:{number}: cannot parse '{line}'")
        chain, position = int(fields[0]), int(fields[1])
        if position != len(chains[chain]):
            raise CannotRun(f"{path}:{number}: position {position} of chain {chain} is out of order")
        chains[chain].append(fields[2].replace("\\", ""))
    return chains


def plain(name):
    return name.lstrip("\\").replace("\\", "")


# SIMULATION
def write_dut(path, module, chains):
    lines = [f"{module.name} dut ("]
    connections = []
    for port in module.ports:
        direction = module.directions.get(port)
        if port == "scan_in":
            connections.append(f"    .scan_in  (scan_in[{chains - 1}:0])")
        elif port == "scan_out":
            connections.append(f"    .scan_out (scan_out[{chains - 1}:0])")
        elif port == "clk":
            connections.append("    .clk      (clk)")
        elif port == "scan_en":
            connections.append("    .scan_en  (scan_en)")
        elif direction == "input":
            connections.append(f"    .{port} ('0)")
        elif direction == "output":
            connections.append(f"    .{port} ()")
        else:
            raise CannotRun(f"port {port} of {module.name} has no direction")
    lines.append(",\n".join(connections))
    lines.append(");")
    with open(path, "w") as text:
        text.write("\n".join(lines) + "\n")


def simulate(arguments, module, chains, half, cycles):
    work = os.path.abspath(arguments.work)
    os.makedirs(work, exist_ok=True)
    write_dut(os.path.join(work, "scan_shift_dut.svh"), module, chains)
    files = os.path.join(work, "files.f")
    with open(files, "w") as text:
        text.write(f"+incdir+{work}\n{HARNESS}\n")
        for netlist in arguments.netlist:
            text.write(os.path.abspath(netlist) + "\n")
        for library in arguments.library:
            text.write(f"-v {os.path.abspath(library)}\n")

    command = shlex.split(arguments.simulator.format(top=HARNESS_TOP, files=files))
    command += [f"+chains={chains}", f"+half={half}", f"+cycles={cycles}"]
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

    samples = []
    finished = False
    for line in lines:
        fields = line.split()
        if not fields or fields[0] != "shift":
            continue
        if fields[1] == "done" and len(fields) == 3:
            finished = int(fields[2]) == cycles
            continue
        if len(fields) != 3 or not fields[1].isdigit() or len(fields[2]) != chains \
                or int(fields[1]) != len(samples) or set(fields[2]) - set("01xz"):
            raise CannotRun(f"cannot parse the simulator's line '{line}' (log {log})")
        samples.append(fields[2])
    if not finished or len(samples) != cycles:
        raise CannotRun(f"the simulation ended after {len(samples)} of {cycles} shifts (log {log})")
    return samples


def stream(chain, cycle, half):
    """0011 repeated, then 1100 repeated. Odd chains take the complement."""
    bit = (cycle % 4) >= 2
    if cycle >= half:
        bit = not bit
    return int(bit) ^ (chain % 2)


def judge_chain(chain, samples, length, inversions, half):
    """Problems seen at scan_out[chain], or none."""
    column = [sample[chain] for sample in samples]
    known = len(column)
    while known > 0 and column[known - 1] in "01":
        known -= 1
    if known == len(column):
        return f"chain {chain} never flushes: scan_out[{chain}] is {column[-1]} after {len(column)} shifts", None
    if known != length:
        return f"chain {chain} emerges after {known} shifts, expected {length}", known
    for offset in range(2 * half):
        expected = stream(chain, offset, half) ^ (inversions % 2)
        seen = int(column[length + offset])
        if seen != expected:
            return (f"chain {chain}: shift {length + offset} gave {seen} at scan_out[{chain}], "
                    f"expected {expected} (bit {offset} of the pattern)"), known
    return None, known


# MAIN
def main():
    parser = argparse.ArgumentParser(description="Shifts a pattern through every scan chain of a stitched netlist.")
    parser.add_argument("--level", required=True, choices=sorted(CHAIN_COUNTS))
    parser.add_argument("--netlist", action="append", default=[],
                        help="the level's stitched netlist first, then the netlists of its partitions")
    parser.add_argument("--chains", help="the chain order written by the stitching step")
    parser.add_argument("--library", action="append", default=[], help="cell and macro models")
    parser.add_argument("--simulator", required=True, help="command with {top} and {files}")
    parser.add_argument("--work", required=True)
    parser.add_argument("--timeout", type=int, default=110)
    arguments = parser.parse_args()

    level = arguments.level
    if not arguments.netlist:
        raise CannotRun("no netlist given")
    if not os.path.exists(arguments.netlist[0]):
        raise CannotRun(f"{level} is not stitched: its netlist {arguments.netlist[0]} does not exist")
    if arguments.chains and not os.path.exists(arguments.chains):
        raise CannotRun(f"{level} is not stitched: its chain file {arguments.chains} does not exist")
    for library in arguments.library:
        if not os.path.exists(library):
            raise CannotRun(f"cannot read {library}")

    modules = read_netlists(arguments.netlist)
    if level not in modules:
        raise CannotRun(f"{arguments.netlist[0]} has no module {level}")
    module = modules[level]
    chain_count = CHAIN_COUNTS[level]
    for port in ("clk", "scan_en", "scan_in", "scan_out"):
        if port not in module.ports:
            raise CannotRun(f"{level} has no port {port}")
    for port in ("scan_in", "scan_out"):
        width = len(port_bits(module, port))
        if width != chain_count:
            raise CannotRun(f"{level} has {width} {port} pins, expected {chain_count}")
    listed = read_chain_file(arguments.chains) if arguments.chains else {}
    if listed and sorted(listed) != list(range(chain_count)):
        raise CannotRun(f"{arguments.chains} lists chains {sorted(listed)}, expected 0 to {chain_count - 1}")

    # STRUCTURE
    problems = []
    lengths = {}
    inversions = {}
    cache = {}
    for chain in range(chain_count):
        try:
            links = trace_chain(modules, level, chain, cache)
        except Broken as error:
            problems.append(str(error))
            lengths[chain] = len(listed.get(chain, []))
            inversions[chain] = lengths[chain]
            continue
        flops = [plain(link.name) for link in links if link.shifts]
        lengths[chain] = len(flops)
        inversions[chain] = sum(link.inversions for link in links)
        if chain in listed:
            order = listed[chain]
            if len(order) != len(flops):
                problems.append(f"chain {chain} holds {len(flops)} flops in the netlist and {len(order)} in the chain file")
            else:
                for position, (found, written) in enumerate(zip(flops, order)):
                    if found != written:
                        problems.append(f"chain {chain}, position {position}: {found} in the netlist, "
                                        f"{written} in the chain file")
                        break
    if not any(lengths.values()):
        reason = f" ({problems[0]})" if problems else ""
        raise CannotRun(f"{level} is not stitched: no scan flop is reached from scan_in{reason}")

    # SHIFT
    longest = max(lengths.values())
    half = 4 * ((longest + 3) // 4)
    cycles = 2 * half + longest + 8
    samples = simulate(arguments, module, chain_count, half, cycles)

    for chain in range(chain_count):
        problem, emerged = judge_chain(chain, samples, lengths[chain], inversions[chain], half)
        if problem:
            problems.append(problem)
            continue
        print(f"chain {chain}: {lengths[chain]} flops, {inversions[chain]} inversions, "
              f"flushed after {emerged} shifts")

    if problems:
        for problem in problems:
            print(f"FAIL  {problem}")
        fail(f"scan shift of {level}: {len(problems)} problems in {chain_count} chains", MISSED)
    print(f"PASS: every chain of {level} flushed ({chain_count} chains, {sum(lengths.values())} flops, "
          f"0011 and 1100 shifted at 100 MHz)")


if __name__ == "__main__":
    try:
        main()
    except CannotRun as error:
        fail(str(error), CANNOT_RUN)
