import re

from layout import CheckError, open_text, read_def

PORT = "PIN"


class Connectivity:
    def __init__(self, source):
        self.source = source
        self.masters = {}
        self.pin_net = {}
        self.members = {}
        self.ports = {}
        self._drivers = None

    def connect(self, inst, pin, net):
        self._drivers = None
        self.pin_net[(inst, pin)] = net
        self.members.setdefault(net, []).append((inst, pin))

    def direction(self, library, inst, pin):
        if inst == PORT:
            return "OUTPUT" if self.ports.get(pin) == "INPUT" else "INPUT"
        macro = library.macros.get(self.masters.get(inst, ""))
        if macro is None or pin not in macro.pins:
            return ""
        return macro.pins[pin].direction

    def drivers(self, library, net):
        if self._drivers is None:
            self._drivers = {}
            for name, members in self.members.items():
                found = [member for member in members if self.direction(library, *member) == "OUTPUT"]
                if found:
                    self._drivers[name] = found
        return self._drivers.get(net, [])

    def loads(self, library, net):
        return [member for member in self.members.get(net, [])
                if self.direction(library, *member) in ("INPUT", "INOUT")]


def from_def(path):
    design = read_def(path, want=("COMPONENTS", "PINS", "NETS"))
    connectivity = Connectivity(path)
    for name, component in design.components.items():
        connectivity.masters[name] = component.master
    for name, pin in design.pins.items():
        if pin.use in ("POWER", "GROUND") or pin.special:
            continue
        connectivity.ports[name] = pin.direction
    for net in design.nets.values():
        for inst, pin in net.connections:
            connectivity.connect(inst, pin, net.name)
    connectivity.design = design
    return connectivity


# verilog

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_?]+|\d+|\(\*|\*\)|\S")


def _strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", " ", text)


class Module:
    def __init__(self, name):
        self.name = name
        self.port_order = []
        self.directions = {}
        self.ranges = {}
        self.assigns = []
        self.instances = []


def _constant_bits(token):
    size, _, rest = token.partition("'")
    rest = rest.lstrip("sS")
    base = rest[0].lower()
    digits = rest[1:].replace("_", "")
    if base == "b":
        bits = digits
    elif base == "h":
        bits = "".join(format(int(digit, 16), "04b") if digit not in "xXzZ?" else "xxxx" for digit in digits)
    elif base == "o":
        bits = "".join(format(int(digit, 8), "03b") for digit in digits)
    else:
        bits = format(int(digits), "b")
    width = int(size) if size else len(bits)
    bits = bits.rjust(width, "0")[-width:]
    return [f"<const{bit}>" for bit in bits]


class _Parser:
    def __init__(self, tokens):
        self.tokens = tokens
        self.at = 0

    def peek(self, offset=0):
        index = self.at + offset
        return self.tokens[index] if index < len(self.tokens) else ""

    def take(self, expected=None):
        token = self.peek()
        if expected is not None and token != expected:
            raise CheckError(f"netlist: expected '{expected}' near token {self.at} ('{token}')")
        self.at += 1
        return token

    def skip_attribute(self):
        while self.peek() == "(*":
            while self.take() != "*)":
                pass

    def until(self, stop):
        depth = 0
        while True:
            token = self.take()
            if token == "":
                raise CheckError("netlist: unexpected end of file")
            if token in "({[":
                depth += 1
            elif token in ")}]":
                depth -= 1
            if depth <= 0 and token == stop:
                return


def _name(token):
    return token[1:] if token.startswith("\\") else token


def _parse_range(parser):
    parser.take("[")
    high = int(parser.take())
    parser.take(":")
    low = int(parser.take())
    parser.take("]")
    return high, low


def _bits_of(module, name):
    if name in module.ranges:
        high, low = module.ranges[name]
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]
    return [name]


def _expression(parser, module):
    token = parser.peek()
    if token == "{":
        parser.take()
        if parser.peek(1) == "{" and re.fullmatch(r"\d+", parser.peek()):
            count = int(parser.take())
            parser.take("{")
            inner = _expression_list(parser, module, "}")
            parser.take("}")
            return inner * count
        bits = _expression_list(parser, module, "}")
        parser.take("}")
        return bits
    if "'" in token:
        parser.take()
        return _constant_bits(token)
    if re.fullmatch(r"\d+", token):
        parser.take()
        return _constant_bits(f"32'd{token}")
    name = _name(parser.take())
    if parser.peek() == "[":
        parser.take()
        high = int(parser.take())
        if parser.peek() == ":":
            parser.take()
            low = int(parser.take())
            parser.take("]")
            step = -1 if high >= low else 1
            return [f"{name}[{index}]" for index in range(high, low + step, step)]
        parser.take("]")
        return [f"{name}[{high}]"]
    return _bits_of(module, name)


def _expression_list(parser, module, stop):
    bits = []
    while parser.peek() != stop:
        bits.extend(_expression(parser, module))
        if parser.peek() == ",":
            parser.take()
    return bits


def _declaration(parser, module, kind):
    parser.take()
    while parser.peek() in ("wire", "reg", "logic", "signed", "tri", "supply0", "supply1"):
        parser.take()
    bounds = _parse_range(parser) if parser.peek() == "[" else None
    while True:
        name = _name(parser.take())
        if bounds:
            module.ranges[name] = bounds
        if kind in ("input", "output", "inout"):
            module.directions[name] = kind.upper()
            if name not in module.port_order:
                module.port_order.append(name)
        if parser.peek() == "=":
            parser.take()
            rhs = _expression(parser, module)
            module.assigns.append((_bits_of(module, name), rhs))
        token = parser.take()
        if token == ";" or token == ")":
            return token
        if token != ",":
            raise CheckError(f"netlist: bad declaration of {name}")
        if parser.peek() in ("input", "output", "inout"):
            return ","


def _module(parser):
    parser.take("module")
    module = Module(_name(parser.take()))
    if parser.peek() == "#":
        parser.take()
        parser.until(")")
    if parser.peek() == "(":
        parser.take()
        while parser.peek() != ")":
            parser.skip_attribute()
            if parser.peek() in ("input", "output", "inout"):
                if _declaration(parser, module, parser.peek()) == ")":
                    parser.at -= 1
                continue
            module.port_order.append(_name(parser.take()))
            if parser.peek() == ",":
                parser.take()
        parser.take(")")
    parser.take(";")
    while True:
        parser.skip_attribute()
        token = parser.peek()
        if token == "endmodule":
            parser.take()
            return module
        if token == "":
            raise CheckError(f"netlist: module {module.name} not closed")
        if token in ("input", "output", "inout", "wire", "reg", "logic", "tri", "supply0", "supply1"):
            _declaration(parser, module, token)
            continue
        if token == "assign":
            parser.take()
            lhs = _expression(parser, module)
            parser.take("=")
            rhs = _expression(parser, module)
            parser.take(";")
            module.assigns.append((lhs, rhs))
            continue
        if token in ("parameter", "localparam", "defparam", "specify", "timeunit", "timeprecision"):
            parser.until(";")
            continue
        master = _name(parser.take())
        if parser.peek() == "#":
            parser.take()
            parser.take("(")
            parser.at -= 1
            parser.until(")")
        inst = _name(parser.take())
        if parser.peek() == "[":
            _parse_range(parser)
        parser.take("(")
        connections = []
        position = 0
        while parser.peek() != ")":
            if parser.peek() == ".":
                parser.take()
                pin = _name(parser.take())
                parser.take("(")
                bits = [] if parser.peek() == ")" else _expression(parser, module)
                parser.take(")")
                connections.append((pin, bits))
            else:
                connections.append((position, _expression(parser, module)))
            position += 1
            if parser.peek() == ",":
                parser.take()
        parser.take(")")
        parser.take(";")
        module.instances.append((master, inst, connections))


def read_modules(paths):
    modules = {}
    for path in paths:
        with open_text(path) as stream:
            text = _strip_comments(stream.read())
        parser = _Parser(TOKEN.findall(text))
        while parser.peek():
            if parser.peek() == "module":
                module = _module(parser)
                modules[module.name] = module
            else:
                parser.take()
    return modules


class _Union:
    def __init__(self):
        self.parent = {}

    def find(self, item):
        parent = self.parent.setdefault(item, item)
        if parent != item:
            root = self.find(parent)
            self.parent[item] = root
            return root
        return item

    def join(self, first, second):
        first = self.find(first)
        second = self.find(second)
        if first == second:
            return
        if first.startswith("<const") or (not second.startswith("<const") and len(first) < len(second)):
            self.parent[second] = first
        else:
            self.parent[first] = second


def from_verilog(paths, top=None):
    modules = read_modules(paths)
    if not modules:
        raise CheckError(f"no module in {' '.join(paths)}")
    if top is None:
        used = {master for module in modules.values() for master, _, _ in module.instances}
        tops = [name for name in modules if name not in used]
        if len(tops) != 1:
            raise CheckError(f"cannot tell the top module among {', '.join(sorted(tops))}")
        top = tops[0]
    if top not in modules:
        raise CheckError(f"top module {top} not found")
    union = _Union()
    leaves = []
    _flatten(modules, modules[top], "", union, leaves)
    connectivity = Connectivity(" ".join(paths))
    module = modules[top]
    for name in module.port_order:
        for bit in _bits_of(module, name):
            connectivity.ports[bit] = module.directions.get(name, "")
            connectivity.connect(PORT, bit, union.find(bit))
    for master, inst, pins in leaves:
        connectivity.masters[inst] = master
        for pin, net in pins:
            connectivity.connect(inst, pin, union.find(net))
    return connectivity


def _flatten(modules, module, prefix, union, leaves):
    for lhs, rhs in module.assigns:
        for left, right in zip(reversed(lhs), reversed(rhs)):
            union.join(_local(prefix, left), _local(prefix, right))
    for master, inst, connections in module.instances:
        path = prefix + inst
        if master in modules:
            child = modules[master]
            for pin, bits in connections:
                name = child.port_order[pin] if isinstance(pin, int) else pin
                formal = _bits_of(child, name)
                for left, right in zip(reversed(formal), reversed(bits)):
                    union.join(path + "/" + left, _local(prefix, right))
            _flatten(modules, child, path + "/", union, leaves)
            continue
        pins = []
        for pin, bits in connections:
            if isinstance(pin, int):
                continue
            if len(bits) == 1:
                pins.append((pin, _local(prefix, bits[0])))
            else:
                for index, bit in enumerate(reversed(bits)):
                    pins.append((f"{pin}[{index}]", _local(prefix, bit)))
        leaves.append((master, path, pins))


def _local(prefix, net):
    if net.startswith("<const"):
        return net
    return prefix + net


def load(path, top=None):
    if path.endswith(".def") or path.endswith(".def.gz"):
        return from_def(path)
    return from_verilog([path], top)

