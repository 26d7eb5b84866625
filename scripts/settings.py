import glob
import os
import re

from layout import open_text

MAKE_ASSIGN = re.compile(r"^\s*(?:export\s+)?([A-Za-z_][A-Za-z0-9_]*)\s*[:?+]?=\s*(.*)$")
TCL_SET = re.compile(r"^\s*set\s+(?:::)?(?:env\()?([A-Za-z_][A-Za-z0-9_]*)\)?\s+(.+)$")
LAYER_RANGE = re.compile(r"(M\d+)\s*-\s*(M\d+)")


def default_files(root):
    patterns = ["flow/*.tcl", "flow/*.mk", "flow/*.cfg", "flow/settings*", "flow/*/*.tcl", "Makefile"]
    files = []
    for pattern in patterns:
        for path in sorted(glob.glob(os.path.join(root, pattern))):
            if os.path.isfile(path) and path not in files:
                files.append(path)
    return files


def _clean(value):
    value = value.split(" #", 1)[0].split(";#", 1)[0].strip()
    if len(value) >= 2 and value[0] in "{\"" and value[-1] in "}\"":
        value = value[1:-1].strip()
    return value


class Settings:
    def __init__(self, files):
        self.files = list(files)
        self.variables = {}
        self.commands = []
        lines = []
        for path in self.files:
            with open_text(path) as stream:
                text = stream.read().replace("\\\n", " ")
            for number, line in enumerate(text.splitlines(), 1):
                stripped = line.strip()
                if stripped and not stripped.startswith("#"):
                    lines.append((stripped, line, f"{os.path.basename(path)}:{number}"))
        for stripped, line, where in lines:
            match = TCL_SET.match(stripped)
            if not match and not line.startswith("\t"):
                match = MAKE_ASSIGN.match(stripped)
            if match:
                self.variables[match.group(1)] = (_clean(match.group(2)), where)
        for stripped, line, where in lines:
            if TCL_SET.match(stripped) or (MAKE_ASSIGN.match(stripped) and not line.startswith("\t")):
                continue
            self.commands.append((stripped.split()[0], self._substitute(stripped), where))

    def _substitute(self, line):
        def value(match):
            name = match.group(1) or match.group(2)
            known = self.variables.get(name)
            return known[0] if known else match.group(0)
        return re.sub(r"\$\{(\w+)\}|\$(?:::)?(\w+)", value, line)

    def tcl_dict(self, name):
        for path in self.files:
            with open_text(path) as stream:
                text = stream.read()
            match = re.search(rf"^\s*set\s+{re.escape(name)}\s+{{", text, re.M)
            if not match:
                continue
            depth = 1
            at = match.end()
            while depth and at < len(text):
                depth += {"{": 1, "}": -1}.get(text[at], 0)
                at += 1
            body = re.sub(r"#[^\n]*", "", text[match.end():at - 1])
            words = re.findall(r"{([^}]*)}|(\S+)", body)
            items = [braced.split() if braced or not bare else bare for braced, bare in words]
            return dict(zip(items[0::2], items[1::2])), f"{os.path.basename(path)}"
        return None, None

    def variable(self, *names):
        for name in names:
            if name in self.variables:
                return self.variables[name]
        return None

    def routing_signal(self):
        found = []
        for command, line, where in self.commands:
            if command == "set_routing_layers":
                match = re.search(r"-signal\s+[{\"]?\s*(M\d+)\s*-\s*(M\d+)", line)
                if match:
                    found.append((match.group(1), match.group(2), where))
        for name in ("signal_layers", "SIGNAL_LAYERS"):
            found_variable = self.variable(name)
            if found_variable:
                match = LAYER_RANGE.search(found_variable[0])
                if match:
                    found.append((match.group(1), match.group(2), found_variable[1]))
        low = self.variable("MIN_ROUTING_LAYER")
        high = self.variable("MAX_ROUTING_LAYER")
        if high:
            found.append(((low or ("", ""))[0], high[0], high[1]))
        return found

    def routing_clock(self):
        found = []
        for command, line, where in self.commands:
            if command == "set_routing_layers":
                match = re.search(r"-clock\s+[{\"]?\s*(M\d+)\s*-\s*(M\d+)", line)
                if match:
                    found.append((match.group(1), match.group(2), where))
        for name in ("clock_layers", "CLOCK_LAYERS"):
            found_variable = self.variable(name)
            if found_variable:
                match = LAYER_RANGE.search(found_variable[0])
                if match:
                    found.append((match.group(1), match.group(2), found_variable[1]))
        return found

    def supply_layers(self):
        layers = {}
        for command, line, where in self.commands:
            if command in ("add_pdn_stripe", "add_pdn_ring"):
                for match in re.finditer(r"-layers?\s+[{\"]?([^}\"-]+)", line):
                    for layer in re.findall(r"M\d+", match.group(1)):
                        layers.setdefault(layer, where)
        return layers

    def halo(self):
        for name in ("macro_halo", "MACRO_PLACE_HALO", "MACRO_HALO", "HALO"):
            found = self.variable(name)
            if found:
                numbers = [float(value) for value in re.findall(r"-?\d+(?:\.\d+)?", found[0])]
                if numbers:
                    return numbers, f"{name} at {found[1]}"
        for command, line, where in self.commands:
            match = re.search(r"-halo(?:_width)?\s+[{\"]?\s*(-?\d+(?:\.\d+)?)(?:\s+(-?\d+(?:\.\d+)?))?", line)
            if match:
                numbers = [float(value) for value in match.groups() if value is not None]
                return numbers, f"{command} at {where}"
        return None, None
