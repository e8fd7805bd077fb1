import gzip
import re
import sys


class CheckError(Exception):
    pass


MISSED = 1
CANNOT_RUN = 2


def fail(message, status=MISSED):
    print(f"FAIL: {message}", file=sys.stderr)
    sys.exit(status)


def cannot_run(message):
    fail(message, CANNOT_RUN)


def open_text(path):
    try:
        if path.endswith(".gz"):
            return gzip.open(path, "rt", errors="replace")
        return open(path, errors="replace")
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error.strerror}")


def statements(path):
    """DEF text as lists of words, one list per statement. END lines have no semicolon."""
    with open_text(path) as text:
        words = []
        for line in text:
            line = line.split("#", 1)[0]
            parts = line.split()
            if not words and len(parts) == 2 and parts[0] == "END":
                yield parts
                continue
            for word in parts:
                if word == ";":
                    yield words
                    words = []
                elif word.endswith(";") and not word.startswith('"'):
                    words.append(word[:-1])
                    yield words
                    words = []
                else:
                    words.append(word)
        if words:
            yield words


# LEF
class Master:
    def __init__(self, name):
        self.name = name
        self.kind = ""
        self.width = 0.0
        self.height = 0.0
        self.pins = {}          # name -> list of (layer, x1, y1, x2, y2)
        self.pin_use = {}
        self.pin_direction = {}


def read_lef(paths):
    masters = {}
    for path in paths:
        master = None
        pin = None
        layer = None
        with open_text(path) as text:
            for line in text:
                words = line.split("#", 1)[0].replace(";", " ").split()
                if not words:
                    continue
                keyword = words[0]
                if keyword == "MACRO" and len(words) > 1:
                    master = Master(words[1])
                    masters[master.name] = master
                    pin = None
                elif master is None:
                    continue
                elif keyword == "END" and len(words) > 1 and words[1] == master.name:
                    master = None
                    pin = None
                elif keyword == "CLASS" and pin is None:
                    master.kind = " ".join(words[1:])
                elif keyword == "SIZE" and len(words) >= 4:
                    master.width = float(words[1])
                    master.height = float(words[3])
                elif keyword == "PIN" and len(words) > 1:
                    pin = words[1]
                    master.pins[pin] = []
                elif keyword == "END" and pin is not None and len(words) > 1 and words[1] == pin:
                    pin = None
                elif pin is not None and keyword == "USE":
                    master.pin_use[pin] = words[1]
                elif pin is not None and keyword == "DIRECTION":
                    master.pin_direction[pin] = words[1]
                elif pin is not None and keyword == "LAYER":
                    layer = words[1]
                elif pin is not None and keyword == "RECT" and len(words) >= 5:
                    x1, y1, x2, y2 = (float(value) for value in words[-4:])
                    master.pins[pin].append((layer, x1, y1, x2, y2))
    if not masters:
        raise CheckError("no MACRO in the LEF files " + " ".join(paths))
    return masters


# DEF
class Component:
    def __init__(self, name, master):
        self.name = name
        self.master = master
        self.status = "UNPLACED"
        self.x = 0.0
        self.y = 0.0
        self.orient = "N"


class Pin:
    def __init__(self, name):
        self.name = name
        self.net = ""
        self.direction = ""
        self.use = "SIGNAL"
        self.layer = ""
        self.x = None
        self.y = None


class Design:
    def __init__(self):
        self.name = ""
        self.units = 1000.0
        self.die = None
        self.rows = []
        self.components = {}
        self.pins = {}
        self.nets = {}          # name -> list of (instance or "PIN", pin)
        self.signal_layers = set()
        self.supply_layers = set()


def strip_escape(name):
    return name.replace("\\", "")


def route_layers(words):
    layers = set()
    for index, word in enumerate(words[:-1]):
        if word in ("ROUTED", "NEW", "FIXED", "COVER", "RECT", "POLYGON"):
            following = words[index + 1]
            if re.fullmatch(r"M\d+", following):
                layers.add(following)
    return layers


def read_def(path):
    design = Design()
    section = None
    for words in statements(path):
        if not words:
            continue
        head = words[0]
        if section is None:
            if head == "DESIGN" and len(words) > 1:
                design.name = words[1]
            elif head == "UNITS":
                design.units = float(words[-1])
            elif head == "DIEAREA":
                numbers = [float(word) / design.units for word in words if re.fullmatch(r"-?\d+(\.\d+)?", word)]
                xs, ys = numbers[0::2], numbers[1::2]
                design.die = (min(xs), min(ys), max(xs), max(ys))
            elif head == "ROW":
                design.rows.append(read_row(words, design.units))
            elif head in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS"):
                section = head
            continue
        if head == "END" and len(words) > 1 and words[1] == section:
            section = None
            continue
        if head != "-":
            continue
        if section == "COMPONENTS":
            component = read_component(words, design.units)
            design.components[component.name] = component
        elif section == "PINS":
            pin = read_pin(words, design.units)
            design.pins[pin.name] = pin
        elif section == "NETS":
            name = strip_escape(words[1])
            design.nets[name] = read_connections(words)
            design.signal_layers |= route_layers(words)
        elif section == "SPECIALNETS":
            design.supply_layers |= route_layers(words)
    if design.die is None:
        raise CheckError(f"{path} has no DIEAREA")
    if not design.components:
        raise CheckError(f"{path} has no COMPONENTS")
    return design


def read_row(words, units):
    x, y = float(words[3]) / units, float(words[4]) / units
    count = int(words[words.index("DO") + 1]) if "DO" in words else 1
    step = float(words[words.index("STEP") + 1]) / units if "STEP" in words else 0.0
    return (words[2], x, y, count, step)


def read_component(words, units):
    component = Component(strip_escape(words[1]), words[2])
    for status in ("PLACED", "FIXED", "COVER"):
        if status in words:
            at = words.index(status)
            component.status = status
            component.x = float(words[at + 2]) / units
            component.y = float(words[at + 3]) / units
            component.orient = words[at + 5]
    return component


def read_pin(words, units):
    pin = Pin(strip_escape(words[1]))
    index = 2
    while index < len(words):
        word = words[index]
        if word == "NET":
            pin.net = strip_escape(words[index + 1])
        elif word == "DIRECTION":
            pin.direction = words[index + 1]
        elif word == "USE":
            pin.use = words[index + 1]
        elif word == "LAYER" and not pin.layer:
            pin.layer = words[index + 1]
        elif word in ("PLACED", "FIXED", "COVER") and pin.x is None:
            pin.x = float(words[index + 2]) / units
            pin.y = float(words[index + 3]) / units
        index += 1
    return pin


def read_connections(words):
    connections = []
    index = 2
    while index + 3 < len(words) and words[index] == "(":
        connections.append((strip_escape(words[index + 1]), words[index + 2]))
        index += 4
        while index < len(words) and words[index] not in ("(", "+"):
            index += 1
    return connections


# FLOW CONFIGURATION
def read_config(path):
    """The plain NAME = VALUE settings of a make fragment, without expansion."""
    settings = {}
    try:
        text = open(path).read()
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error.strerror}")
    text = text.replace("\\\n", " ")
    for line in text.splitlines():
        line = line.split("#", 1)[0].strip()
        match = re.fullmatch(r"(?:override\s+)?(?:export\s+)?([A-Za-z_][A-Za-z0-9_]*)\s*[:?+]?=\s*(.*)", line)
        if match:
            settings[match.group(1)] = match.group(2).strip()
    return settings
