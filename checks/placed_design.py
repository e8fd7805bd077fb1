#!/usr/bin/env python3
import argparse
import fnmatch
import re

from layout_files import CheckError, cannot_run, fail, read_config, read_def, read_lef

# FLOORPLAN TARGETS
LEVELS = {
    "voq_port": {
        "utilization_pct": 52.0,
        "utilization_tolerance_pct": 2.0,
        "top_layer": "M6",
        "top_supply_layer": "M6",
        "chains": 4,
        "pins": [
            ("clk", "north", "middle"),
            ("port_*", "north", "middle"),
            ("xbar_*", "south", "middle"),
            ("*", "north", "sides"),
        ],
    },
    "solstice_voq": {
        "utilization_pct": None,
        "top_layer": "M7",
        "top_supply_layer": "M9",
        "chains": 16,
        "pins": [
            ("clk", "north", "middle"),
            ("rst_n", "north", "middle"),
            ("port_*", "north", "any"),
            ("xbar_*", "south", "any"),
            ("cong_*", "west", "any"),
            ("ahb_*", "east", "any"),
            ("scan_*", "east", "any"),
        ],
    },
}

MIDDLE_SHARE = 0.4          # central share of an edge that counts as its middle
EDGE_DISTANCE_UM = 1.0
SCAN_FLOP = re.compile(r"^SDF")
FLOP = re.compile(r"^(DFF|SDF)")
PASS_THROUGH = re.compile(r"^(BUF|INV|HB|DLL|DHL)")
PHYSICAL = re.compile(r"^(FILLER|DECAP)")
UPRIGHT = {"N", "S", "FN", "FS"}


class Report:
    def __init__(self):
        self.failures = 0

    def item(self, name, problems, summary):
        if problems:
            self.failures += 1
            print(f"FAIL  {name}: {summary}")
            for problem in problems[:20]:
                print(f"        {problem}")
            if len(problems) > 20:
                print(f"        and {len(problems) - 20} more")
        else:
            print(f"PASS  {name}: {summary}")


def layer_number(layer):
    match = re.fullmatch(r"M(\d+)", layer or "")
    if not match:
        raise CheckError(f"'{layer}' is not a metal layer")
    return int(match.group(1))


def box_of(component, masters):
    master = masters[component.master]
    if component.orient in UPRIGHT:
        width, height = master.width, master.height
    else:
        width, height = master.height, master.width
    return (component.x, component.y, component.x + width, component.y + height)


def overlap(first, second):
    return first[0] < second[2] - 1e-6 and second[0] < first[2] - 1e-6 and \
        first[1] < second[3] - 1e-6 and second[1] < first[3] - 1e-6


def core_box(design, settings):
    if "CORE_AREA" in settings:
        values = [float(value) for value in settings["CORE_AREA"].split()]
        return (min(values[0::2]), min(values[1::2]), max(values[0::2]), max(values[1::2]))
    if not design.rows:
        raise CheckError("the config has no CORE_AREA and the DEF has no rows")
    left = min(row[1] for row in design.rows)
    bottom = min(row[2] for row in design.rows)
    right = max(row[1] + row[3] * row[4] for row in design.rows)
    top = max(row[2] for row in design.rows) + 0.27
    return (left, bottom, right, top)


# UTILIZATION
def check_utilization(report, design, masters, core, rules, label):
    target = rules["utilization_pct"]
    if target is None:
        report.item(f"utilization ({label})", ["the utilization of the top's regions is not measured yet"], "not judged")
        return
    cell_area = 0.0
    macro_area = 0.0
    for component in design.components.values():
        master = masters[component.master]
        if PHYSICAL.match(master.name):
            continue
        area = master.width * master.height
        if master.kind.startswith("BLOCK"):
            macro_area += area
        else:
            cell_area += area
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    utilization = 100.0 * (cell_area + macro_area) / core_area
    tolerance = rules["utilization_tolerance_pct"]
    problems = []
    if abs(utilization - target) > tolerance:
        problems.append(f"{utilization:.1f}% is outside {target:g} +/- {tolerance:g}%")
    report.item(f"utilization ({label})", problems,
                f"{utilization:.1f}% (cells {cell_area:.0f} um2, macros {macro_area:.0f} um2, core {core_area:.0f} um2)")


# KEEP-OUTS
def check_keepouts(report, design, masters, core, settings):
    halo_x = float(settings.get("MACRO_ROWS_HALO_X", "0").split()[0])
    halo_y = float(settings.get("MACRO_ROWS_HALO_Y", "0").split()[0])
    macros = [component for component in design.components.values()
              if masters[component.master].kind.startswith("BLOCK")]
    problems = []
    boxes = {}
    for macro in macros:
        if macro.status not in ("PLACED", "FIXED"):
            problems.append(f"{macro.name} is not placed")
            continue
        box = box_of(macro, masters)
        boxes[macro.name] = box
        if box[0] < core[0] - 1e-6 or box[1] < core[1] - 1e-6 or box[2] > core[2] + 1e-6 or box[3] > core[3] + 1e-6:
            problems.append(f"{macro.name} lies outside the core")
    names = sorted(boxes)
    for index, first in enumerate(names):
        for second in names[index + 1:]:
            if overlap(boxes[first], boxes[second]):
                problems.append(f"{first} overlaps {second}")
    halos = [(name, (box[0] - halo_x, box[1] - halo_y, box[2] + halo_x, box[3] + halo_y)) for name, box in boxes.items()]
    intruders = 0
    for component in design.components.values():
        master = masters[component.master]
        if master.kind.startswith("BLOCK") or component.status not in ("PLACED", "FIXED"):
            continue
        box = box_of(component, masters)
        for name, halo in halos:
            if overlap(box, halo):
                intruders += 1
                if intruders <= 10:
                    problems.append(f"{component.name} ({component.master}) lies in the keep-out of {name}")
                break
    if intruders > 10:
        problems.append(f"{intruders} cells lie in macro keep-outs in all")
    report.item("keep-outs", problems,
                f"{len(boxes)} macros inside the core, no overlap, no cell within {halo_x:g} x {halo_y:g} um of a macro")


# PINS
def pin_edge(pin, die):
    distances = {
        "west": abs(pin.x - die[0]),
        "south": abs(pin.y - die[1]),
        "east": abs(die[2] - pin.x),
        "north": abs(die[3] - pin.y),
    }
    edge = min(distances, key=distances.get)
    return edge if distances[edge] <= EDGE_DISTANCE_UM else "inside"


def check_pins(report, design, rules):
    die = design.die
    width = die[2] - die[0]
    height = die[3] - die[1]
    signals = {name: pin for name, pin in design.pins.items() if pin.use not in ("POWER", "GROUND")}
    problems = [f"{name} is not placed" for name, pin in signals.items() if pin.x is None]
    placed = {name: pin for name, pin in signals.items() if pin.x is not None}

    assigned = {}
    for pattern, edge, place in rules["pins"]:
        for name in sorted(placed):
            if name not in assigned and fnmatch.fnmatchcase(name, pattern):
                assigned[name] = (pattern, edge, place)
    for pattern, _, _ in rules["pins"]:
        if pattern != "*" and not any(rule[0] == pattern for rule in assigned.values()):
            problems.append(f"no pin matches {pattern}")
    problems.extend(f"{name} has no rule of its side" for name in sorted(set(placed) - set(assigned)))

    middle_span = [name for name, rule in assigned.items() if rule[2] == "middle" and rule[1] == "north"]
    span = (min(placed[name].x for name in middle_span), max(placed[name].x for name in middle_span)) \
        if middle_span else None
    for name, (pattern, edge, place) in sorted(assigned.items()):
        pin = placed[name]
        found = pin_edge(pin, die)
        if found != edge:
            problems.append(f"{name} is on the {found} edge, not the {edge} edge")
            continue
        along = (pin.x - die[0]) / width if edge in ("north", "south") else (pin.y - die[1]) / height
        if place == "middle" and abs(along - 0.5) > MIDDLE_SHARE / 2:
            problems.append(f"{name} is {100 * along:.0f}% along the {edge} edge, outside its middle {100 * MIDDLE_SHARE:.0f}%")
        if place == "sides" and span and span[0] - 1e-6 <= pin.x <= span[1] + 1e-6:
            problems.append(f"{name} lies within the middle group at x = {pin.x:.2f} um")
    report.item("pin sides", problems, f"{len(assigned)} signal pins on their edges")


# MACROS
def pins_face(component, masters):
    master = masters[component.master]
    centres = [(rect[1] + rect[3]) / 2 for name, rects in master.pins.items()
               if master.pin_use.get(name, "SIGNAL") not in ("POWER", "GROUND") for rect in rects]
    if not centres:
        raise CheckError(f"the LEF of {master.name} has no signal pin shapes")
    centre = sum(centres) / len(centres)
    if component.orient in ("FN", "S"):
        centre = master.width - centre
    return "east" if centre > master.width / 2 else "west"


def check_partition_macros(report, design, masters, core):
    problems = []
    macros = [component for component in design.components.values() if masters[component.master].kind.startswith("BLOCK")]
    route_table = [macro for macro in macros if macro.master == "fakeram7_256x32"]
    map_banks = [macro for macro in macros if macro.master == "fakeregfile_64x64" and "u_map_store" in macro.name]
    voq_banks = [macro for macro in macros if macro.master == "fakeregfile_64x64" and "u_voq_manager" in macro.name]
    if len(route_table) != 1 or len(map_banks) != 2 or len(voq_banks) != 8 or len(macros) != 11:
        problems.append(f"{len(macros)} macros: {len(route_table)} route table, {len(map_banks)} map banks "
                        f"and {len(voq_banks)} VOQ banks, against 1, 2 and 8")
    middle = (core[0] + core[2]) / 2
    for macro in macros:
        if macro.orient not in UPRIGHT:
            problems.append(f"{macro.name} is turned ({macro.orient})")
    if not problems:
        west_column = route_table + map_banks
        if len({round(macro.x, 3) for macro in west_column}) != 1:
            problems.append("the route table and the map banks are not in one column")
        for macro in west_column:
            if box_of(macro, masters)[2] > middle:
                problems.append(f"{macro.name} is not in the west half")
            if pins_face(macro, masters) != "east":
                problems.append(f"{macro.name} ({macro.orient}) has its pins to the west, not the east")
        columns = {}
        for macro in voq_banks:
            columns.setdefault(round(macro.x, 3), []).append(macro)
        if sorted(len(column) for column in columns.values()) != [4, 4]:
            problems.append(f"the VOQ banks stand in columns of {sorted(len(column) for column in columns.values())}, not two of four")
        for macro in voq_banks:
            if macro.x < middle:
                problems.append(f"{macro.name} is not in the east half")
            if pins_face(macro, masters) != "west":
                problems.append(f"{macro.name} ({macro.orient}) has its pins to the east, not the west")
    report.item("macro orientation", problems,
                "route table and map banks in a west column facing east, VOQ banks in two columns of four facing west")


def check_top_partitions(report, design, masters):
    problems = []
    partitions = sorted((component for component in design.components.values() if component.master == "voq_port"),
                        key=lambda component: component.x)
    if len(partitions) != 8:
        problems.append(f"{len(partitions)} partitions, not 8")
    for component in partitions:
        if component.orient != "N":
            problems.append(f"{component.name} stands in {component.orient}, not R0")
    if len({round(component.y, 3) for component in partitions}) > 1:
        problems.append("the partitions are not in one row")
    names = [component.name for component in partitions]
    if names != sorted(names, key=lambda name: int(re.sub(r"\D", "", name) or 0)):
        problems.append("the partitions are not in order from u_port0 in the west: " + " ".join(names))
    report.item("macro orientation", problems, "eight partitions in one row in R0, u_port0 to u_port7 from the west")


# SCAN CHAINS
def check_chains(report, design, masters, rules):
    pins_of = {}
    for net, connections in design.nets.items():
        for instance, pin in connections:
            pins_of.setdefault(instance, {})[pin] = net

    def direction(instance, pin):
        if instance == "PIN":
            return design.pins[pin].direction if pin in design.pins else ""
        master = masters[design.components[instance].master]
        return master.pin_direction.get(pin, "")

    def next_steps(net):
        """Scan inputs and scan outputs reached from a net, through buffers and lockup latches."""
        found = []
        pending = [net]
        seen = set()
        while pending:
            current = pending.pop()
            if current in seen:
                continue
            seen.add(current)
            for instance, pin in design.nets.get(current, []):
                if instance == "PIN":
                    if pin.startswith("scan_out"):
                        found.append(("PIN", pin))
                    continue
                master = design.components[instance].master
                if SCAN_FLOP.match(master) and pin == "SI":
                    found.append((instance, pin))
                elif PASS_THROUGH.match(master) and direction(instance, pin) == "INPUT" and pin in ("A", "D"):
                    outputs = [name for name, net_name in pins_of[instance].items()
                               if direction(instance, name) == "OUTPUT"]
                    pending.extend(pins_of[instance][name] for name in outputs)
        return found

    scan_flops = {name for name, component in design.components.items() if SCAN_FLOP.match(component.master)}
    plain_flops = sorted(name for name, component in design.components.items()
                         if FLOP.match(component.master) and not SCAN_FLOP.match(component.master))
    problems = [f"{name} ({design.components[name].master}) is not a scan flop" for name in plain_flops]
    lengths = []
    on_chain = set()
    for chain in range(rules["chains"]):
        start = f"scan_in[{chain}]"
        net = design.pins[start].net if start in design.pins else ""
        if not net or net not in design.nets:
            problems.append(f"{start} is not connected")
            continue
        length = 0
        end = None
        while True:
            steps = next_steps(net)
            if len(steps) != 1:
                reached = ", ".join(f"{instance}/{pin}" for instance, pin in steps[:4]) or "nothing"
                problems.append(f"chain {chain} stops after {length} flops at net {net}, which reaches {reached}")
                break
            instance, pin = steps[0]
            if instance == "PIN":
                end = pin
                break
            if instance in on_chain:
                problems.append(f"chain {chain} meets {instance} a second time")
                break
            on_chain.add(instance)
            length += 1
            outputs = [name for name in ("QN", "Q") if name in pins_of.get(instance, {})]
            if not outputs:
                problems.append(f"chain {chain} ends at {instance}, whose output is not connected")
                break
            net = pins_of[instance][outputs[0]]
        if end is not None and end != f"scan_out[{chain}]":
            problems.append(f"chain {chain} ends at {end}")
        lengths.append(length)
    missing = scan_flops - on_chain
    if missing:
        problems.append(f"{len(missing)} scan flops are on no chain, such as {sorted(missing)[0]}")
    if lengths and max(lengths) - min(lengths) > max(1, 0.01 * sum(lengths) / len(lengths)):
        problems.append(f"chain lengths {lengths} differ by more than 1% of their mean")
    report.item("scan chains", problems, f"{rules['chains']} chains of {lengths} flops, {len(scan_flops)} scan flops")


# ROUTING LAYERS
def check_layers(report, design, settings, rules):
    top = layer_number(rules["top_layer"])
    supply_top = layer_number(rules["top_supply_layer"])
    problems = []
    for name in ("MIN_ROUTING_LAYER", "MAX_ROUTING_LAYER"):
        if name not in settings:
            problems.append(f"the config does not set {name}")
        elif layer_number(settings[name]) > top:
            problems.append(f"{name} = {settings[name]}, above {rules['top_layer']}")
    for name, pin in sorted(design.pins.items()):
        if pin.use in ("POWER", "GROUND"):
            if pin.layer and layer_number(pin.layer) > supply_top:
                problems.append(f"supply pin {name} is on {pin.layer}")
        elif pin.layer and layer_number(pin.layer) > top:
            problems.append(f"pin {name} is on {pin.layer}")
    for layer in sorted(design.signal_layers):
        if layer_number(layer) > top:
            problems.append(f"signal wires on {layer}")
    for layer in sorted(design.supply_layers):
        if layer_number(layer) > supply_top:
            problems.append(f"supply wires on {layer}")
    report.item("routing layers", problems,
                f"signals on M1 to {rules['top_layer']}, supply on M1 to {rules['top_supply_layer']} "
                f"(the config routes {settings.get('MIN_ROUTING_LAYER')} to {settings.get('MAX_ROUTING_LAYER')})")


def main():
    parser = argparse.ArgumentParser(description="Holds a placed design and its flow settings to the floorplan and scan targets.")
    parser.add_argument("--level", required=True, choices=sorted(LEVELS))
    parser.add_argument("--def", dest="placed", required=True, help="the placed DEF, with its scan chains stitched")
    parser.add_argument("--floorplan", help="the DEF at the floorplan, for utilization")
    parser.add_argument("--config", required=True, help="the flow's config.mk")
    parser.add_argument("--lef", nargs="+", required=True)
    arguments = parser.parse_args()

    rules = LEVELS[arguments.level]
    masters = read_lef(arguments.lef)
    settings = read_config(arguments.config)
    design = read_def(arguments.placed)
    if design.name != arguments.level:
        raise CheckError(f"{arguments.placed} holds {design.name}, not {arguments.level}")
    unknown = sorted({component.master for component in design.components.values()} - set(masters))
    if unknown:
        raise CheckError(f"no LEF for {', '.join(unknown[:5])}")
    core = core_box(design, settings)

    report = Report()
    if arguments.floorplan:
        floorplan = read_def(arguments.floorplan)
        check_utilization(report, floorplan, masters, core, rules, "floorplan")
    else:
        check_utilization(report, design, masters, core, rules, "placed")
    check_keepouts(report, design, masters, core, settings)
    check_pins(report, design, rules)
    if arguments.level == "voq_port":
        check_partition_macros(report, design, masters, core)
    else:
        check_top_partitions(report, design, masters)
    check_chains(report, design, masters, rules)
    check_layers(report, design, settings, rules)

    if report.failures:
        fail(f"{report.failures} placed-design items failed on {arguments.placed}")
    print(f"PASS: {arguments.placed} keeps to the floorplan and scan targets")


if __name__ == "__main__":
    try:
        main()
    except CheckError as error:
        cannot_run(str(error))
    except (KeyError, ValueError, IndexError) as error:
        cannot_run(f"cannot read the layout: {type(error).__name__} {error}")
