import glob
import os
import re


class CheckError(Exception):
    pass


def kit_lef_dir():
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    return os.path.join(flow_home, "platforms", "asap7", "lef")


def kit_lef_files():
    folder = kit_lef_dir()
    files = sorted(glob.glob(os.path.join(folder, "*.lef")))
    tech = [path for path in files if "_tech_" in os.path.basename(path)]
    return tech + [path for path in files if path not in tech]


def open_text(path):
    if not os.path.isfile(path):
        raise CheckError(f"missing file {path}")
    if path.endswith(".gz"):
        import gzip
        return gzip.open(path, "rt", errors="replace")
    return open(path, errors="replace")


def unescape(name):
    return name.replace("\\", "")


# lef

class Pin:
    def __init__(self, name):
        self.name = name
        self.direction = ""
        self.use = "SIGNAL"
        self.shapes = []


class Macro:
    def __init__(self, name):
        self.name = name
        self.cell_class = ""
        self.width = 0.0
        self.height = 0.0
        self.pins = {}

    @property
    def is_block(self):
        return self.cell_class.startswith("BLOCK")

    def inputs(self):
        return [pin.name for pin in self.pins.values()
                if pin.direction == "INPUT" and pin.use not in ("POWER", "GROUND")]

    def outputs(self):
        return [pin.name for pin in self.pins.values()
                if pin.direction == "OUTPUT" and pin.use not in ("POWER", "GROUND")]


class Library:
    def __init__(self):
        self.macros = {}
        self.sites = {}
        self.layers = []
        self.files = []

    def layer_index(self, name):
        if name in self.layers:
            return self.layers.index(name)
        match = re.fullmatch(r"M(\d+)", name)
        if match:
            return 100 + int(match.group(1))
        return -1


def read_lef(paths, library=None):
    library = library or Library()
    for path in paths:
        library.files.append(path)
        macro = None
        pin = None
        layer = None
        layer_name = None
        block = None
        with open_text(path) as stream:
            for raw in stream:
                line = raw.split("#", 1)[0].strip()
                if not line:
                    continue
                words = line.replace(";", " ; ").split()
                key = words[0]
                if macro is None and block is None:
                    if key == "MACRO":
                        macro = Macro(words[1])
                        library.macros[macro.name] = macro
                    elif key == "PROPERTYDEFINITIONS":
                        block = ("PROPERTYDEFINITIONS", "PROPERTYDEFINITIONS")
                    elif key == "SITE" and len(words) == 2:
                        block = ("SITE", words[1])
                    elif key == "LAYER" and len(words) == 2:
                        block = ("LAYER", words[1])
                        layer_name = words[1]
                    continue
                if block is not None:
                    if block[0] == "OBS":
                        if words == ["END"]:
                            block = None
                    elif key == "END" and len(words) > 1 and words[1] == block[1]:
                        block = None
                    elif block[0] == "SITE" and key == "SIZE":
                        library.sites[block[1]] = (float(words[1]), float(words[3]))
                    elif block[0] == "LAYER" and key == "TYPE" and words[1] == "ROUTING":
                        if layer_name not in library.layers:
                            library.layers.append(layer_name)
                    continue
                if pin is not None:
                    if key == "END" and len(words) > 1 and words[1] == pin.name:
                        pin = None
                    elif key == "DIRECTION":
                        pin.direction = words[1]
                    elif key == "USE":
                        pin.use = words[1]
                    elif key == "LAYER":
                        layer = words[1]
                    elif key == "RECT":
                        numbers = [float(word) for word in words[1:] if re.fullmatch(r"-?[\d.]+", word)]
                        if len(numbers) == 4:
                            pin.shapes.append((layer, numbers))
                    continue
                if key == "END" and len(words) > 1 and words[1] == macro.name:
                    macro = None
                elif key == "CLASS":
                    macro.cell_class = " ".join(word for word in words[1:] if word != ";")
                elif key == "SIZE":
                    macro.width = float(words[1])
                    macro.height = float(words[3])
                elif key == "PIN":
                    pin = Pin(unescape(words[1]))
                    macro.pins[pin.name] = pin
                elif key == "OBS":
                    block = ("OBS", "")
            if macro is not None:
                raise CheckError(f"{path}: MACRO {macro.name} not closed")
    return library


# def

def _tokens(stream):
    for raw in stream:
        if "#" in raw:
            raw = raw.split("#", 1)[0]
        if '"' in raw:
            parts = raw.split('"')
            for index, part in enumerate(parts):
                if index % 2:
                    yield '"' + part + '"'
                else:
                    for word in part.replace("(", " ( ").replace(")", " ) ").replace(";", " ; ").split():
                        yield word
            continue
        for word in raw.replace("(", " ( ").replace(")", " ) ").replace(";", " ; ").split():
            yield word


SECTIONS = {"COMPONENTS", "PINS", "NETS", "SPECIALNETS", "BLOCKAGES", "VIAS", "GROUPS",
            "REGIONS", "PROPERTYDEFINITIONS", "NONDEFAULTRULES", "FILLS", "PINPROPERTIES",
            "SCANCHAINS", "STYLES", "SLOTS", "DESIGN", "BEGINEXT"}


def statements(path):
    with open_text(path) as stream:
        buffer = []
        tokens = _tokens(stream)
        for token in tokens:
            if not buffer and token == "END":
                name = next(tokens, "")
                yield ["END", name]
                continue
            if token == ";":
                if buffer:
                    yield buffer
                buffer = []
                continue
            buffer.append(token)
        if buffer:
            yield buffer


class Component:
    __slots__ = ("name", "master", "status", "x", "y", "orient", "halo")

    def __init__(self, name, master):
        self.name = name
        self.master = master
        self.status = "UNPLACED"
        self.x = 0
        self.y = 0
        self.orient = "N"
        self.halo = None


class PortPin:
    def __init__(self, name):
        self.name = name
        self.net = name
        self.direction = ""
        self.use = "SIGNAL"
        self.special = False
        self.ports = []


class Net:
    __slots__ = ("name", "connections", "layers", "use")

    def __init__(self, name):
        self.name = name
        self.connections = []
        self.layers = set()
        self.use = "SIGNAL"


class Def:
    def __init__(self, path):
        self.path = path
        self.design = ""
        self.units = 1000
        self.die = None
        self.rows = []
        self.components = {}
        self.pins = {}
        self.nets = {}
        self.special_nets = {}
        self.placement_blockages = []
        self.sections = set()

    def um(self, value):
        return value / self.units


def _parens(words, start):
    if start < len(words) and words[start] == "(":
        end = words.index(")", start)
        return words[start + 1:end], end + 1
    return None, start


def _parse_component(words):
    component = Component(unescape(words[1]), words[2])
    index = 3
    while index < len(words):
        word = words[index]
        if word == "+" and index + 1 < len(words):
            option = words[index + 1]
            if option in ("PLACED", "FIXED", "COVER"):
                point, after = _parens(words, index + 2)
                component.status = option
                component.x = int(float(point[0]))
                component.y = int(float(point[1]))
                component.orient = words[after]
                index = after + 1
                continue
            if option == "UNPLACED":
                component.status = option
            if option == "HALO":
                values = words[index + 2:index + 7]
                soft = values and values[0] == "SOFT"
                if soft:
                    values = values[1:]
                component.halo = tuple(int(float(value)) for value in values[:4])
                index += 6 + (1 if soft else 0)
                continue
        index += 1
    return component


def _parse_pin(words):
    pin = PortPin(unescape(words[1]))
    port = None
    index = 2
    while index < len(words):
        word = words[index]
        if word != "+":
            index += 1
            continue
        option = words[index + 1] if index + 1 < len(words) else ""
        if option == "NET":
            pin.net = unescape(words[index + 2])
        elif option == "DIRECTION":
            pin.direction = words[index + 2]
        elif option == "USE":
            pin.use = words[index + 2]
        elif option == "SPECIAL":
            pin.special = True
        elif option == "PORT":
            port = {"layers": [], "point": None, "orient": "N"}
            pin.ports.append(port)
        elif option == "LAYER":
            if port is None:
                port = {"layers": [], "point": None, "orient": "N"}
                pin.ports.append(port)
            layer = words[index + 2]
            scan = index + 3
            while words[scan] != "(":
                scan += 2
            first, scan = _parens(words, scan)
            second, scan = _parens(words, scan)
            port["layers"].append((layer, [int(float(value)) for value in first + second]))
            index = scan
            continue
        elif option in ("PLACED", "FIXED", "COVER"):
            if port is None:
                port = {"layers": [], "point": None, "orient": "N"}
                pin.ports.append(port)
            point, after = _parens(words, index + 2)
            port["point"] = (int(float(point[0])), int(float(point[1])))
            port["orient"] = words[after]
            index = after + 1
            continue
        index += 2
    return pin


ROUTE_KEYS = {"ROUTED", "NEW", "FIXED", "COVER", "NOSHIELD"}


def _parse_net(words, special):
    net = Net(unescape(words[1]))
    index = 2
    while index < len(words) and words[index] == "(":
        group, index = _parens(words, index)
        if len(group) >= 2:
            net.connections.append((unescape(group[0]), unescape(group[1])))
    while index < len(words):
        word = words[index]
        if word in ROUTE_KEYS and index + 1 < len(words):
            layer = words[index + 1]
            if word == "NEW" or words[index - 1] == "+":
                if not layer.startswith("("):
                    net.layers.add(layer)
        elif word in ("RECT", "POLYGON") and words[index - 1] == "+":
            net.layers.add(words[index + 1])
        elif word == "USE" and words[index - 1] == "+":
            net.use = words[index + 1]
        index += 1
    return net


def read_def(path, want=("COMPONENTS", "PINS", "NETS", "SPECIALNETS", "BLOCKAGES")):
    design = Def(path)
    section = None
    for words in statements(path):
        key = words[0]
        if key == "END":
            section = None
            continue
        if section is not None:
            if key != "-":
                continue
            if section == "COMPONENTS":
                component = _parse_component(words)
                design.components[component.name] = component
            elif section == "PINS":
                pin = _parse_pin(words)
                design.pins[pin.name] = pin
            elif section == "NETS":
                net = _parse_net(words, False)
                design.nets[net.name] = net
            elif section == "SPECIALNETS":
                net = _parse_net(words, True)
                design.special_nets[net.name] = net
            elif section == "BLOCKAGES":
                if len(words) > 1 and words[1] == "PLACEMENT":
                    design.placement_blockages.append(_parse_blockage(words))
            continue
        if key in SECTIONS and len(words) >= 2:
            design.sections.add(key)
            section = key if key in want else "SKIP"
            if key == "DESIGN" and len(words) == 2 and not design.design:
                design.design = words[1]
                section = None
            continue
        if key == "DESIGN":
            design.design = words[1]
        elif key == "UNITS":
            design.units = int(float(words[-1]))
        elif key == "DIEAREA":
            numbers = [int(float(word)) for word in words[1:] if word not in ("(", ")")]
            xs = numbers[0::2]
            ys = numbers[1::2]
            design.die = (min(xs), min(ys), max(xs), max(ys))
        elif key == "ROW":
            row = {"name": words[1], "site": words[2], "x": int(float(words[3])),
                   "y": int(float(words[4])), "orient": words[5], "nx": 1, "ny": 1,
                   "sx": 0, "sy": 0}
            if "DO" in words:
                at = words.index("DO")
                row["nx"] = int(words[at + 1])
                row["ny"] = int(words[at + 3])
            if "STEP" in words:
                at = words.index("STEP")
                row["sx"] = int(float(words[at + 1]))
                row["sy"] = int(float(words[at + 2]))
            design.rows.append(row)
    if design.die is None:
        raise CheckError(f"{path}: no DIEAREA")
    return design


def _parse_blockage(words):
    blockage = {"component": None, "soft": False, "rects": []}
    index = 2
    while index < len(words):
        word = words[index]
        if word == "COMPONENT":
            blockage["component"] = unescape(words[index + 1])
        elif word == "SOFT" or word == "PARTIAL":
            blockage["soft"] = True
        elif word == "RECT":
            first, after = _parens(words, index + 1)
            second, after = _parens(words, after)
            numbers = [int(float(value)) for value in first + second]
            blockage["rects"].append((min(numbers[0], numbers[2]), min(numbers[1], numbers[3]),
                                      max(numbers[0], numbers[2]), max(numbers[1], numbers[3])))
            index = after
            continue
        index += 1
    return blockage


# geometry

ORIENT_MATRIX = {
    "N": (1, 0, 0, 1),
    "W": (0, -1, 1, 0),
    "S": (-1, 0, 0, -1),
    "E": (0, 1, -1, 0),
    "FN": (-1, 0, 0, 1),
    "FW": (0, -1, -1, 0),
    "FS": (1, 0, 0, -1),
    "FE": (0, 1, 1, 0),
}


def place_rects(rects, width, height, orient, x, y):
    a, b, c, d = ORIENT_MATRIX[orient]
    corners = [(0, 0), (width, 0), (0, height), (width, height)]
    turned = [(a * px + b * py, c * px + d * py) for px, py in corners]
    shift_x = x - min(point[0] for point in turned)
    shift_y = y - min(point[1] for point in turned)
    placed = []
    for x0, y0, x1, y1 in rects:
        points = [(a * px + b * py, c * px + d * py) for px, py in ((x0, y0), (x1, y1))]
        placed.append((min(p[0] for p in points) + shift_x, min(p[1] for p in points) + shift_y,
                       max(p[0] for p in points) + shift_x, max(p[1] for p in points) + shift_y))
    return placed


def footprint(component, macro, units):
    width = round(macro.width * units)
    height = round(macro.height * units)
    if component.orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (component.x, component.y, component.x + width, component.y + height)


def core_box(design, library):
    if not design.rows:
        raise CheckError(f"{design.path}: no ROWS")
    boxes = []
    for row in design.rows:
        site = library.sites.get(row["site"])
        if site is None:
            raise CheckError(f"site {row['site']} of row {row['name']} not in the LEF")
        site_w = round(site[0] * design.units)
        site_h = round(site[1] * design.units)
        step_x = row["sx"] or site_w
        step_y = row["sy"] or site_h
        width = step_x * (row["nx"] - 1) + site_w
        height = step_y * (row["ny"] - 1) + site_h
        boxes.append((row["x"], row["y"], row["x"] + width, row["y"] + height))
    return (min(box[0] for box in boxes), min(box[1] for box in boxes),
            max(box[2] for box in boxes), max(box[3] for box in boxes)), boxes


def overlap(first, second):
    return (min(first[2], second[2]) > max(first[0], second[0])
            and min(first[3], second[3]) > max(first[1], second[1]))


# exit 1 is a missed target, which the pending list may hold open, and exit 2 a check that could not run
MISSED = 1
CANNOT_RUN = 2


class Report:
    def __init__(self, title):
        self.title = title
        self.items = []
        self.broken = False

    def add(self, name, passed, detail="", fatal=False):
        self.items.append((name, passed, detail))
        self.broken = self.broken or (fatal and not passed)
        mark = "ok  " if passed else "FAIL"
        print(f"  {mark}  {name:<28} {detail}")

    def note(self, text):
        print(f"        {text}")

    def finish(self):
        failed = [item for item in self.items if not item[1]]
        if not self.items:
            print(f"{self.title}: FAIL (nothing was checked)")
            return CANNOT_RUN
        verdict = "PASS" if not failed else "FAIL"
        print(f"{self.title}: {verdict} ({len(self.items) - len(failed)} of {len(self.items)} items passed)")
        if self.broken:
            return CANNOT_RUN
        return 0 if not failed else MISSED


def cannot_run(title, error):
    print(f"{title}: FAIL (cannot run: {error})")
    return CANNOT_RUN
